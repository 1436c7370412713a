Clock trunks
============

.. figures from the release run of commit 07ff69f

Copied by ``make trunk-report`` from the report of the trunk check (project
checks document, "Clock trunks"), run on the release run of commit 07ff69f.

::

    level            clock      net                                rule          vias  wires by layer (um at width um)
    beam_partition   clk_core   clk_core                           trunk_2w2s       6  Metal5 17.4 at 0.40; pin access Metal3 2.4, Metal4 3.4, Metal5 0.8
    beam_partition   clk_sample clk_sample                         trunk_2w2s       6  Metal4 7.3 at 0.40, Metal5 6.8 at 0.40; pin access Metal2 0.8, Metal3 1.4, Metal4 0.2, Metal5 0.8
    imaging_engine   clk_core   clk_core                           trunk_2w2s       7  Metal5 7.3 at 0.40; pin access Metal3 0.0, Metal4 6.7, Metal5 0.8
    imaging_engine   clk_core   clk_core_entry_out                 trunk_2w2s      18  Metal4 15.1 at 0.40, Metal5 1212.0 at 0.40; pin access Metal2 0.4, Metal4 0.4
    imaging_engine   clk_core   clk_core_north_out                 trunk_2w2s      36  Metal4 596.5 at 0.40, Metal5 154.6 at 0.40; pin access Metal2 0.4, Metal3 1.0, Metal4 12.2, Metal5 1.0
    imaging_engine   clk_core   clk_core_partition_0_out           trunk_2w2s      12  Metal4 12.8 at 0.40, Metal5 18.7 at 0.40; pin access Metal3 0.1, Metal4 3.1, Metal5 6.7
    imaging_engine   clk_core   clk_core_partition_1_out           trunk_2w2s      14  Metal5 18.7 at 0.40; pin access Metal3 0.0, Metal4 8.4, Metal5 8.2
    imaging_engine   clk_core   clk_core_partition_2_out           trunk_2w2s      15  Metal5 16.3 at 0.40; pin access Metal3 0.0, Metal4 8.0, Metal5 10.6
    imaging_engine   clk_core   clk_core_partition_3_out           trunk_2w2s      16  Metal5 24.3 at 0.40; pin access Metal3 0.0, Metal4 8.4, Metal5 17.4
    imaging_engine   clk_core   clk_core_root_out                  trunk_2w2s      27  Metal4 1171.9 at 0.40, Metal5 24.5 at 0.40; pin access Metal2 0.4, Metal3 0.5, Metal5 4.3
    imaging_engine   clk_core   clk_core_south_out                 trunk_2w2s      39  Metal4 601.6 at 0.40, Metal5 154.0 at 0.40; pin access Metal4 13.0, Metal5 1.0
    imaging_engine   clk_core   clk_pad_g_part_0_u_part_clk_core_net12224 trunk_2w2s       8  Metal4 11.8 at 0.40; pin access Metal5 1.9
    imaging_engine   clk_core   clk_pad_g_part_0_u_part_clk_core_net12225 trunk_2w2s       6  ; pin access Metal3 0.5, Metal4 2.9
    imaging_engine   clk_core   clk_pad_g_part_0_u_part_clk_core_net12226 trunk_2w2s       6  ; pin access Metal3 0.0, Metal4 2.9
    imaging_engine   clk_core   clk_pad_g_part_0_u_part_clk_core_net12227 trunk_2w2s       8  Metal4 17.9 at 0.40; pin access Metal3 0.0, Metal4 0.2, Metal5 1.4
    imaging_engine   clk_core   clk_pad_g_part_0_u_part_clk_core_net12699 trunk_2w2s       8  Metal4 17.9 at 0.40; pin access Metal3 0.0, Metal4 0.2, Metal5 2.9
    imaging_engine   clk_core   clk_pad_g_part_1_u_part_clk_core_net12228 trunk_2w2s       6  Metal4 7.6 at 0.40
    imaging_engine   clk_core   clk_pad_g_part_1_u_part_clk_core_net12229 trunk_2w2s       8  Metal4 10.3 at 0.40; pin access Metal3 0.0, Metal4 0.2, Metal5 5.8
    imaging_engine   clk_core   clk_pad_g_part_1_u_part_clk_core_net12230 trunk_2w2s       6  ; pin access Metal2 0.1, Metal4 6.3
    imaging_engine   clk_core   clk_pad_g_part_1_u_part_clk_core_net12231 trunk_2w2s       6  ; pin access Metal3 1.5, Metal4 6.7
    imaging_engine   clk_core   clk_pad_g_part_1_u_part_clk_core_net12700 trunk_2w2s       8  ; pin access Metal5 1.4
    imaging_engine   clk_core   clk_pad_g_part_2_u_part_clk_core_net12232 trunk_2w2s       6  ; pin access Metal4 4.2
    imaging_engine   clk_core   clk_pad_g_part_2_u_part_clk_core_net12233 trunk_2w2s       8  ; pin access Metal3 0.0, Metal4 6.3, Metal5 6.2
    imaging_engine   clk_core   clk_pad_g_part_2_u_part_clk_core_net12234 trunk_2w2s       8  ; pin access Metal5 1.4
    imaging_engine   clk_core   clk_pad_g_part_2_u_part_clk_core_net12235 trunk_2w2s       8  ; pin access Metal3 0.0, Metal4 2.9, Metal5 6.2
    imaging_engine   clk_core   clk_pad_g_part_2_u_part_clk_core_net12701 trunk_2w2s       8  ; pin access Metal4 4.2, Metal5 4.3
    imaging_engine   clk_core   clk_pad_g_part_3_u_part_clk_core_net12236 trunk_2w2s       6  Metal4 7.6 at 0.40; pin access Metal3 0.5
    imaging_engine   clk_core   clk_pad_g_part_3_u_part_clk_core_net12237 trunk_2w2s       8  Metal4 10.3 at 0.40; pin access Metal3 0.0, Metal4 0.2, Metal5 6.7
    imaging_engine   clk_core   clk_pad_g_part_3_u_part_clk_core_net12238 trunk_2w2s       8  ; pin access Metal4 3.4, Metal5 1.0
    imaging_engine   clk_core   clk_pad_g_part_3_u_part_clk_core_net12239 trunk_2w2s       8  ; pin access Metal2 1.3, Metal4 1.3, Metal5 1.9
    imaging_engine   clk_core   clk_pad_g_part_3_u_part_clk_core_net12702 trunk_2w2s       8  ; pin access Metal5 1.4
    imaging_engine   clk_sample clk_sample                         trunk_2w2s       9  ; pin access Metal3 0.0, Metal4 2.5, Metal5 11.0
    imaging_engine   clk_sample clk_sample_north_out               trunk_2w2s      13  Metal4 590.9 at 0.40, Metal5 20.2 at 0.40; pin access Metal3 0.1, Metal4 2.5, Metal5 13.4
    imaging_engine   clk_sample clk_sample_root_out                trunk_2w2s      15  Metal4 1170.5 at 0.40, Metal5 6.2 at 0.40; pin access Metal4 1.3, Metal5 9.1
    imaging_engine   clk_sample clk_sample_south_out               trunk_2w2s      13  Metal4 595.1 at 0.40, Metal5 20.2 at 0.40; pin access Metal3 0.1, Metal4 2.5, Metal5 13.4
    trunk check passed
