Clock trunks
============

.. figures from the final layouts of commit a847004

Copied by ``make trunk-report`` from the report of the trunk check (project
checks document, "Clock trunks"), run on the final layouts of commit a847004.

::

    level            clock      net                                rule          vias  wires by layer (um at width um)
    beam_partition   clk_core   clk_core                           trunk_2w2s       7  Metal5 9.2 at 0.40; pin access Metal2 4.2, Metal3 2.9, Metal4 0.8, Metal5 0.8
    beam_partition   clk_sample clk_sample                         trunk_2w2s       6  Metal5 6.8 at 0.40; pin access Metal2 0.8, Metal3 1.9, Metal5 0.8
    imaging_engine   clk_core   clk_core                           trunk_2w2s       7  Metal5 7.0 at 0.40; pin access Metal3 0.3, Metal4 5.9, Metal5 0.8
    imaging_engine   clk_core   clk_core_entry_out                 trunk_2w2s      24  Metal4 31.5 at 0.40, Metal5 1212.2 at 0.40; pin access Metal3 0.9, Metal4 2.9
    imaging_engine   clk_core   clk_core_north_out                 trunk_2w2s      44  Metal4 588.4 at 0.40, Metal5 156.0 at 0.40; pin access Metal3 0.8, Metal4 13.4, Metal5 7.9
    imaging_engine   clk_core   clk_core_partition_0_out           trunk_2w2s      13  Metal4 12.2 at 0.40, Metal5 15.4 at 0.40; pin access Metal3 0.5, Metal4 2.5, Metal5 1.2
    imaging_engine   clk_core   clk_core_partition_1_out           trunk_2w2s      11  Metal4 7.6 at 0.40, Metal5 19.5 at 0.40; pin access Metal3 0.5, Metal4 2.9
    imaging_engine   clk_core   clk_core_partition_2_out           trunk_2w2s      15  Metal5 15.8 at 0.40; pin access Metal3 0.3, Metal4 16.0, Metal5 4.6
    imaging_engine   clk_core   clk_core_partition_3_out           trunk_2w2s      13  ; pin access Metal3 0.6, Metal4 7.1, Metal5 19.1
    imaging_engine   clk_core   clk_core_root_out                  trunk_2w2s      17  Metal4 1171.8 at 0.40, Metal5 8.3 at 0.40; pin access Metal3 0.5, Metal4 0.4, Metal5 7.9
    imaging_engine   clk_core   clk_core_south_out                 trunk_2w2s      37  Metal4 583.4 at 0.40, Metal5 172.6 at 0.40; pin access Metal3 0.8, Metal4 10.5, Metal5 2.9
    imaging_engine   clk_core   clk_pad_g_part_0_u_part_clk_core_net59669 trunk_2w2s      10  Metal4 23.7 at 0.40; pin access Metal3 0.1, Metal4 5.2, Metal5 4.6
    imaging_engine   clk_core   clk_pad_g_part_0_u_part_clk_core_net59670 trunk_2w2s       8  ; pin access Metal3 0.1, Metal4 2.5, Metal5 1.7
    imaging_engine   clk_core   clk_pad_g_part_0_u_part_clk_core_net59671 trunk_2w2s      12  Metal4 12.6 at 0.40; pin access Metal3 0.1, Metal4 5.5, Metal5 20.3
    imaging_engine   clk_core   clk_pad_g_part_0_u_part_clk_core_net59828 trunk_2w2s       9  Metal4 13.2 at 0.40, Metal5 8.0 at 0.40; pin access Metal3 0.0, Metal4 0.6, Metal5 4.0
    imaging_engine   clk_core   clk_pad_g_part_1_u_part_clk_core_net59672 trunk_2w2s       8  ; pin access Metal3 0.2, Metal5 1.7
    imaging_engine   clk_core   clk_pad_g_part_1_u_part_clk_core_net59673 trunk_2w2s       8  Metal4 25.4 at 0.40; pin access Metal3 0.1, Metal4 0.2, Metal5 9.1
    imaging_engine   clk_core   clk_pad_g_part_1_u_part_clk_core_net59674 trunk_2w2s       8  ; pin access Metal3 0.1, Metal4 2.9, Metal5 2.5
    imaging_engine   clk_core   clk_pad_g_part_1_u_part_clk_core_net59829 trunk_2w2s       9  Metal4 17.0 at 0.40, Metal5 10.1 at 0.40; pin access Metal3 0.0, Metal4 4.0, Metal5 5.7
    imaging_engine   clk_core   clk_pad_g_part_2_u_part_clk_core_net59675 trunk_2w2s       8  ; pin access Metal3 0.1, Metal4 2.9, Metal5 2.5
    imaging_engine   clk_core   clk_pad_g_part_2_u_part_clk_core_net59676 trunk_2w2s       6  Metal4 9.9 at 0.40; pin access Metal3 0.3, Metal4 0.2
    imaging_engine   clk_core   clk_pad_g_part_2_u_part_clk_core_net59677 trunk_2w2s       8  ; pin access Metal3 0.2, Metal5 1.7
    imaging_engine   clk_core   clk_pad_g_part_2_u_part_clk_core_net59830 trunk_2w2s       9  Metal5 14.7 at 0.40; pin access Metal3 0.0, Metal4 9.7, Metal5 4.8
    imaging_engine   clk_core   clk_pad_g_part_3_u_part_clk_core_net59678 trunk_2w2s       8  ; pin access Metal3 0.1, Metal4 0.8, Metal5 1.7
    imaging_engine   clk_core   clk_pad_g_part_3_u_part_clk_core_net59679 trunk_2w2s       8  ; pin access Metal3 0.1, Metal4 2.5, Metal5 5.8
    imaging_engine   clk_core   clk_pad_g_part_3_u_part_clk_core_net59680 trunk_2w2s       8  ; pin access Metal3 0.1, Metal4 0.8, Metal5 1.7
    imaging_engine   clk_core   clk_pad_g_part_3_u_part_clk_core_net59831 trunk_2w2s       9  Metal5 17.1 at 0.40; pin access Metal3 0.0, Metal4 10.1, Metal5 1.5
    imaging_engine   clk_sample clk_sample                         trunk_2w2s       8  ; pin access Metal3 0.3, Metal4 2.5, Metal5 11.6
    imaging_engine   clk_sample clk_sample_north_out               trunk_2w2s      13  Metal4 592.8 at 0.40, Metal5 20.3 at 0.40; pin access Metal3 0.3, Metal4 9.0, Metal5 12.4
    imaging_engine   clk_sample clk_sample_root_out                trunk_2w2s      13  Metal4 1170.5 at 0.40, Metal5 8.7 at 0.40; pin access Metal3 0.2, Metal4 1.7, Metal5 8.3
    imaging_engine   clk_sample clk_sample_south_out               trunk_2w2s      15  Metal4 584.0 at 0.40, Metal5 40.7 at 0.40; pin access Metal3 0.3, Metal4 5.7, Metal5 12.4
    trunk check passed
