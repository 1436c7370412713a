Clock trunks
============

.. figures from the final layouts of commit 0217f0c

Copied by ``make trunk-report`` from the report of the trunk check (project
checks document, "Clock trunks"), run on the final layouts of commit 0217f0c.

::

    level            clock      net                                rule          vias  wires by layer (um at width um)
    beam_partition   clk_core   clk_core                           trunk_2w2s       7  Metal5 9.2 at 0.40; pin access Metal2 4.2, Metal3 2.9, Metal4 0.8, Metal5 0.8
    beam_partition   clk_sample clk_sample                         trunk_2w2s       6  Metal5 6.8 at 0.40; pin access Metal2 0.8, Metal3 1.9, Metal5 0.8
    imaging_engine   clk_core   clk_core                           trunk_2w2s       7  Metal5 7.3 at 0.40; pin access Metal3 0.0, Metal4 2.5, Metal5 0.8
    imaging_engine   clk_core   clk_core_entry_out                 trunk_2w2s      14  Metal4 6.7 at 0.40, Metal5 1211.5 at 0.40
    imaging_engine   clk_core   clk_core_north_out                 trunk_2w2s      44  Metal4 609.5 at 0.40, Metal5 166.6 at 0.40; pin access Metal3 0.5, Metal4 9.2, Metal5 7.2
    imaging_engine   clk_core   clk_core_partition_0_out           trunk_2w2s      13  Metal5 16.8 at 0.40; pin access Metal4 7.6, Metal5 1.9
    imaging_engine   clk_core   clk_core_partition_1_out           trunk_2w2s      15  Metal4 10.9 at 0.40, Metal5 13.0 at 0.40; pin access Metal4 4.2, Metal5 7.2
    imaging_engine   clk_core   clk_core_partition_2_out           trunk_2w2s      15  Metal4 9.7 at 0.40, Metal5 9.1 at 0.40; pin access Metal3 0.5, Metal4 9.7, Metal5 11.0
    imaging_engine   clk_core   clk_core_partition_3_out           trunk_2w2s      13  Metal5 16.8 at 0.40; pin access Metal4 12.6, Metal5 1.9
    imaging_engine   clk_core   clk_core_root_out                  trunk_2w2s      32  Metal4 1172.3 at 0.40, Metal5 23.0 at 0.40; pin access Metal2 0.4, Metal4 2.9, Metal5 10.1
    imaging_engine   clk_core   clk_core_south_out                 trunk_2w2s      53  Metal4 587.2 at 0.40, Metal5 169.4 at 0.40; pin access Metal2 0.4, Metal3 1.9, Metal4 16.4, Metal5 7.7
    imaging_engine   clk_core   clk_pad_g_part_0_u_part_clk_core_net55435 trunk_2w2s       8  ; pin access Metal5 1.4
    imaging_engine   clk_core   clk_pad_g_part_0_u_part_clk_core_net55436 trunk_2w2s       8  Metal4 12.4 at 0.40; pin access Metal3 0.0, Metal4 5.7, Metal5 6.7
    imaging_engine   clk_core   clk_pad_g_part_0_u_part_clk_core_net55437 trunk_2w2s       8  ; pin access Metal4 4.2, Metal5 2.4
    imaging_engine   clk_core   clk_pad_g_part_0_u_part_clk_core_net55585 trunk_2w2s       9  Metal4 6.9 at 0.40, Metal5 9.9 at 0.40; pin access Metal3 0.0, Metal4 2.3, Metal5 10.2
    imaging_engine   clk_core   clk_pad_g_part_1_u_part_clk_core_net55438 trunk_2w2s       6  Metal4 25.5 at 0.40; pin access Metal3 0.0, Metal4 0.2
    imaging_engine   clk_core   clk_pad_g_part_1_u_part_clk_core_net55439 trunk_2w2s       6  ; pin access Metal3 0.0, Metal4 6.7
    imaging_engine   clk_core   clk_pad_g_part_1_u_part_clk_core_net55440 trunk_2w2s       8  Metal4 9.9 at 0.40; pin access Metal4 0.2, Metal5 6.7
    imaging_engine   clk_core   clk_pad_g_part_1_u_part_clk_core_net55586 trunk_2w2s       9  Metal4 17.0 at 0.40, Metal5 7.1 at 0.40; pin access Metal2 0.0, Metal3 0.0, Metal4 0.6, Metal5 3.0
    imaging_engine   clk_core   clk_pad_g_part_2_u_part_clk_core_net55441 trunk_2w2s       8  Metal4 9.0 at 0.40; pin access Metal3 0.0, Metal4 1.5, Metal5 4.8
    imaging_engine   clk_core   clk_pad_g_part_2_u_part_clk_core_net55442 trunk_2w2s       8  ; pin access Metal5 1.4
    imaging_engine   clk_core   clk_pad_g_part_2_u_part_clk_core_net55443 trunk_2w2s       8  ; pin access Metal3 0.0, Metal4 2.9, Metal5 6.7
    imaging_engine   clk_core   clk_pad_g_part_2_u_part_clk_core_net55587 trunk_2w2s       9  Metal4 7.6 at 0.40, Metal5 18.6 at 0.40; pin access Metal3 0.0, Metal4 2.5, Metal5 1.1
    imaging_engine   clk_core   clk_pad_g_part_3_u_part_clk_core_net55444 trunk_2w2s       8  ; pin access Metal3 0.0, Metal4 6.3, Metal5 3.4
    imaging_engine   clk_core   clk_pad_g_part_3_u_part_clk_core_net55445 trunk_2w2s       8  ; pin access Metal5 1.4
    imaging_engine   clk_core   clk_pad_g_part_3_u_part_clk_core_net55446 trunk_2w2s       8  ; pin access Metal5 1.4
    imaging_engine   clk_core   clk_pad_g_part_3_u_part_clk_core_net55588 trunk_2w2s       9  Metal4 16.8 at 0.40, Metal5 21.5 at 0.40; pin access Metal3 0.0, Metal4 0.4, Metal5 1.1
    imaging_engine   clk_sample clk_sample                         trunk_2w2s       9  ; pin access Metal3 0.0, Metal4 2.5, Metal5 11.0
    imaging_engine   clk_sample clk_sample_north_out               trunk_2w2s      13  Metal4 590.9 at 0.40, Metal5 20.6 at 0.40; pin access Metal3 0.0, Metal4 2.5, Metal5 12.5
    imaging_engine   clk_sample clk_sample_root_out                trunk_2w2s      15  Metal4 1171.0 at 0.40, Metal5 4.8 at 0.40; pin access Metal4 0.8, Metal5 10.6
    imaging_engine   clk_sample clk_sample_south_out               trunk_2w2s      13  Metal4 591.8 at 0.40, Metal5 20.6 at 0.40; pin access Metal3 0.0, Metal4 5.9, Metal5 12.5
    trunk check passed
