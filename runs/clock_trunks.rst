Clock trunks
============

.. figures from the final layouts of commit 0102421

Copied by ``make trunk-report`` from the report of the trunk check (project
checks document, "Clock trunks"), run on the final layouts of commit 0102421.

::

    level            clock      net                                rule          vias  wires by layer (um at width um)
    beam_partition   clk_core   clk_core                           trunk_2w2s       6  Metal5 17.4 at 0.40; pin access Metal3 2.4, Metal4 3.4, Metal5 0.8
    beam_partition   clk_sample clk_sample                         trunk_2w2s       6  Metal4 7.3 at 0.40, Metal5 6.8 at 0.40; pin access Metal2 0.8, Metal3 1.4, Metal4 0.2, Metal5 0.8
    imaging_engine   clk_core   clk_core                           trunk_2w2s       7  Metal5 7.3 at 0.40; pin access Metal3 0.0, Metal4 5.9, Metal5 0.8
    imaging_engine   clk_core   clk_core_entry_out                 trunk_2w2s      22  Metal4 8.0 at 0.40, Metal5 0.1 at 0.20, Metal5 1211.9 at 0.40; pin access Metal4 0.8
    imaging_engine   clk_core   clk_core_north_out                 trunk_2w2s      38  Metal4 598.6 at 0.40, Metal5 153.6 at 0.40; pin access Metal2 0.4, Metal3 1.9, Metal4 16.0, Metal5 9.1
    imaging_engine   clk_core   clk_core_partition_0_out           trunk_2w2s      15  Metal4 19.1 at 0.40, Metal5 25.3 at 0.40; pin access Metal2 0.8, Metal3 1.9, Metal4 10.3, Metal5 12.6
    imaging_engine   clk_core   clk_core_partition_1_out           trunk_2w2s      14  Metal4 16.8 at 0.40, Metal5 18.6 at 0.40; pin access Metal3 0.5, Metal4 1.7, Metal5 7.3
    imaging_engine   clk_core   clk_core_partition_2_out           trunk_2w2s      14  Metal4 5.5 at 0.40, Metal5 20.2 at 0.40; pin access Metal2 0.1, Metal3 1.0, Metal4 6.3, Metal5 5.3
    imaging_engine   clk_core   clk_core_partition_3_out           trunk_2w2s      14  Metal5 16.8 at 0.40; pin access Metal3 0.0, Metal4 5.9, Metal5 8.6
    imaging_engine   clk_core   clk_core_root_out                  trunk_2w2s      21  Metal4 1172.8 at 0.40, Metal5 24.0 at 0.40; pin access Metal3 1.0, Metal5 6.2
    imaging_engine   clk_core   clk_core_south_out                 trunk_2w2s      41  Metal4 592.7 at 0.40, Metal5 176.6 at 0.40; pin access Metal2 0.8, Metal3 1.4, Metal4 8.9
    imaging_engine   clk_core   clk_pad_g_part_0_u_part_clk_core_net12950 trunk_2w2s       8  Metal4 11.8 at 0.40; pin access Metal5 4.3
    imaging_engine   clk_core   clk_pad_g_part_0_u_part_clk_core_net12951 trunk_2w2s       8  ; pin access Metal3 0.0, Metal4 6.3, Metal5 9.6
    imaging_engine   clk_core   clk_pad_g_part_0_u_part_clk_core_net12952 trunk_2w2s       8  Metal4 21.2 at 0.40; pin access Metal3 0.0, Metal4 0.2, Metal5 2.4
    imaging_engine   clk_core   clk_pad_g_part_0_u_part_clk_core_net13104 trunk_2w2s       6  Metal4 21.6 at 0.40; pin access Metal3 0.5, Metal4 1.1
    imaging_engine   clk_core   clk_pad_g_part_0_u_part_clk_core_net13105 trunk_2w2s       6  Metal4 21.2 at 0.40; pin access Metal3 0.5, Metal4 0.2
    imaging_engine   clk_core   clk_pad_g_part_1_u_part_clk_core_net12953 trunk_2w2s       6  ; pin access Metal4 3.4
    imaging_engine   clk_core   clk_pad_g_part_1_u_part_clk_core_net12954 trunk_2w2s       8  Metal4 9.9 at 0.40; pin access Metal4 0.2, Metal5 4.8
    imaging_engine   clk_core   clk_pad_g_part_1_u_part_clk_core_net12955 trunk_2w2s       8  ; pin access Metal3 0.0, Metal4 10.1, Metal5 5.3
    imaging_engine   clk_core   clk_pad_g_part_1_u_part_clk_core_net13106 trunk_2w2s       8  ; pin access Metal4 6.7, Metal5 9.1
    imaging_engine   clk_core   clk_pad_g_part_1_u_part_clk_core_net13107 trunk_2w2s       8  ; pin access Metal5 1.4
    imaging_engine   clk_core   clk_pad_g_part_2_u_part_clk_core_net12956 trunk_2w2s       8  Metal4 7.6 at 0.40; pin access Metal5 1.4
    imaging_engine   clk_core   clk_pad_g_part_2_u_part_clk_core_net12957 trunk_2w2s       8  Metal4 8.8 at 0.40; pin access Metal4 1.3, Metal5 6.7
    imaging_engine   clk_core   clk_pad_g_part_2_u_part_clk_core_net12958 trunk_2w2s       6  ; pin access Metal2 0.0, Metal4 6.7
    imaging_engine   clk_core   clk_pad_g_part_2_u_part_clk_core_net13108 trunk_2w2s       8  ; pin access Metal5 1.4
    imaging_engine   clk_core   clk_pad_g_part_2_u_part_clk_core_net13109 trunk_2w2s       8  ; pin access Metal3 0.0, Metal4 6.3, Metal5 4.8
    imaging_engine   clk_core   clk_pad_g_part_3_u_part_clk_core_net12959 trunk_2w2s       8  ; pin access Metal4 3.4, Metal5 1.9
    imaging_engine   clk_core   clk_pad_g_part_3_u_part_clk_core_net12960 trunk_2w2s       8  ; pin access Metal4 7.6, Metal5 1.0
    imaging_engine   clk_core   clk_pad_g_part_3_u_part_clk_core_net12961 trunk_2w2s       6  ; pin access Metal3 0.5, Metal4 6.3
    imaging_engine   clk_core   clk_pad_g_part_3_u_part_clk_core_net13110 trunk_2w2s       8  Metal4 9.9 at 0.40; pin access Metal4 0.2, Metal5 1.4
    imaging_engine   clk_core   clk_pad_g_part_3_u_part_clk_core_net13111 trunk_2w2s       6  ; pin access Metal3 1.0, Metal4 2.5
    imaging_engine   clk_sample clk_sample                         trunk_2w2s       9  ; pin access Metal3 0.0, Metal4 2.5, Metal5 11.0
    imaging_engine   clk_sample clk_sample_north_out               trunk_2w2s      13  Metal4 590.9 at 0.40, Metal5 20.2 at 0.40; pin access Metal3 0.1, Metal4 2.5, Metal5 13.4
    imaging_engine   clk_sample clk_sample_root_out                trunk_2w2s      15  Metal4 1170.5 at 0.40, Metal5 6.2 at 0.40; pin access Metal4 1.3, Metal5 9.1
    imaging_engine   clk_sample clk_sample_south_out               trunk_2w2s      13  Metal4 595.1 at 0.40, Metal5 20.2 at 0.40; pin access Metal3 0.1, Metal4 2.5, Metal5 13.4
    FAIL imaging_engine clk_core_entry_out: 0.07 um on Metal5 at width 0.20 um, under 0.40 um, at (2137.92, 1168.86) to (2137.99, 1168.86)
    trunk check failed
