Clock trunks
============

.. figures from the final layouts of commit 9a6989d

Copied by ``make trunk-report`` from the report of the trunk check (project
checks document, "Clock trunks"), run on the final layouts of commit 9a6989d.

::

    level            clock      net                                rule          vias  wires by layer (um at width um)
    beam_partition   clk_core   clk_core                           trunk_2w2s       6  Metal5 17.4 at 0.40; pin access Metal3 2.4, Metal4 3.4, Metal5 0.8
    beam_partition   clk_sample clk_sample                         trunk_2w2s       6  Metal4 7.3 at 0.40, Metal5 6.8 at 0.40; pin access Metal2 0.8, Metal3 1.4, Metal4 0.2, Metal5 0.8
    imaging_engine   clk_core   clk_core                           trunk_2w2s       7  Metal5 7.3 at 0.40; pin access Metal3 0.0, Metal4 6.7, Metal5 0.8
    imaging_engine   clk_core   clk_core_entry_out                 trunk_2w2s      18  Metal4 6.7 at 0.40, Metal5 1211.9 at 0.40; pin access Metal4 0.4
    imaging_engine   clk_core   clk_core_north_out                 trunk_2w2s      39  Metal4 598.6 at 0.40, Metal5 152.2 at 0.40; pin access Metal2 0.8, Metal3 1.4, Metal4 12.7
    imaging_engine   clk_core   clk_core_partition_0_out           trunk_2w2s      17  Metal5 28.2 at 0.40; pin access Metal3 0.5, Metal4 10.9, Metal5 6.9
    imaging_engine   clk_core   clk_core_partition_1_out           trunk_2w2s      16  Metal4 5.5 at 0.40, Metal5 19.2 at 0.40; pin access Metal3 0.0, Metal4 13.0, Metal5 6.2
    imaging_engine   clk_core   clk_core_partition_2_out           trunk_2w2s      15  Metal5 21.0 at 0.40; pin access Metal3 0.0, Metal4 5.9, Metal5 5.9
    imaging_engine   clk_core   clk_core_partition_3_out           trunk_2w2s      14  Metal5 9.6 at 0.40; pin access Metal2 0.4, Metal3 0.0, Metal4 10.5, Metal5 15.8
    imaging_engine   clk_core   clk_core_root_out                  trunk_2w2s      19  Metal4 1170.5 at 0.40, Metal5 11.5 at 0.40; pin access Metal4 1.3, Metal5 11.5
    imaging_engine   clk_core   clk_core_south_out                 trunk_2w2s      39  Metal4 595.6 at 0.40, Metal5 180.5 at 0.40; pin access Metal3 0.5, Metal4 11.4, Metal5 5.8
    imaging_engine   clk_core   clk_pad_g_part_0_u_part_clk_core_net11205 trunk_2w2s       8  ; pin access Metal5 10.1
    imaging_engine   clk_core   clk_pad_g_part_0_u_part_clk_core_net11395 trunk_2w2s       8  ; pin access Metal5 1.4
    imaging_engine   clk_core   clk_pad_g_part_1_u_part_clk_core_net11206 trunk_2w2s       8  ; pin access Metal4 3.4, Metal5 1.4
    imaging_engine   clk_core   clk_pad_g_part_1_u_part_clk_core_net11396 trunk_2w2s       8  ; pin access Metal5 1.4
    imaging_engine   clk_core   clk_pad_g_part_2_u_part_clk_core_net11207 trunk_2w2s       6  ; pin access Metal4 4.2
    imaging_engine   clk_core   clk_pad_g_part_2_u_part_clk_core_net11397 trunk_2w2s       8  ; pin access Metal3 0.0, Metal4 6.3, Metal5 1.4
    imaging_engine   clk_core   clk_pad_g_part_3_u_part_clk_core_net11208 trunk_2w2s       6  ; pin access Metal3 0.5, Metal4 3.4
    imaging_engine   clk_core   clk_pad_g_part_3_u_part_clk_core_net11398 trunk_2w2s       6  ; pin access Metal3 0.5, Metal4 6.7
    imaging_engine   clk_sample clk_sample                         trunk_2w2s       9  ; pin access Metal3 0.0, Metal4 2.5, Metal5 11.0
    imaging_engine   clk_sample clk_sample_north_out               trunk_2w2s      13  Metal4 590.9 at 0.40, Metal5 20.2 at 0.40; pin access Metal3 0.1, Metal4 2.5, Metal5 13.4
    imaging_engine   clk_sample clk_sample_root_out                trunk_2w2s      15  Metal4 1170.5 at 0.40, Metal5 6.2 at 0.40; pin access Metal4 1.3, Metal5 9.1
    imaging_engine   clk_sample clk_sample_south_out               trunk_2w2s      13  Metal4 595.1 at 0.40, Metal5 20.2 at 0.40; pin access Metal3 0.1, Metal4 2.5, Metal5 13.4
    trunk check passed
