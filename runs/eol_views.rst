End-of-life views
=================

.. figures from the final layouts of commit f7fa66c

Copied by ``make eol-view-report`` from the report of the end-of-life view check
(project checks document, "End-of-life views"), run on the final layouts of commit f7fa66c.

::

    ============== ============================== =============== =========== ========= ======== ============
    level          path                           port            condition   level, ns view, ns view - level
    ============== ============================== =============== =========== ========= ======== ============
    beam_partition port to register, setup        sample_valid    table_start 4.1942    4.1942   +0.0000     
    beam_partition port to register, hold         sample_valid    table_start 0.1391    0.1391   +0.0000     
    beam_partition port to register, setup        acq_abort       table_start 1.2915    1.2915   +0.0000     
    beam_partition port to register, hold         acq_abort       table_start -0.6832   -0.6832  +0.0000     
    beam_partition register to port, late         acq_ready       table_start 2.1521    2.1521   +0.0000     
    beam_partition register to port, early        acq_ready       table_start 1.8174    1.8174   +0.0000     
    beam_partition clock port to registers, early clk_core        table_start 1.0748    1.0748   +0.0000     
    beam_partition clock port to registers, late  clk_core        table_start 1.6620    1.6620   +0.0000     
    beam_partition port to register, setup        sample_valid    loaded      4.2252    4.2252   +0.0000     
    beam_partition port to register, hold         sample_valid    loaded      0.1359    0.1359   +0.0000     
    beam_partition port to register, setup        acq_abort       loaded      1.3252    1.3252   -0.0000     
    beam_partition port to register, hold         acq_abort       loaded      -0.6897   -0.6897  +0.0000     
    beam_partition register to port, late         acq_ready       loaded      2.4806    2.4805   -0.0001     
    beam_partition register to port, early        acq_ready       loaded      2.0678    2.0674   -0.0004     
    beam_partition clock port to registers, early clk_core        loaded      1.1415    1.1415   +0.0000     
    beam_partition clock port to registers, late  clk_core        loaded      1.7408    1.7408   +0.0000     
    imaging_engine port to register, setup        sample_data[68] table_start 1.4767    1.4767   +0.0000     
    imaging_engine port to register, hold         sample_data[68] table_start -0.6529   -0.6529  +0.0000     
    imaging_engine port to register, setup        line_ready      table_start 0.6812    0.6812   +0.0000     
    imaging_engine port to register, hold         line_ready      table_start 1.8042    1.8042   +0.0000     
    imaging_engine register to port, late         shot_angle[0]   table_start 3.8796    3.8796   +0.0000     
    imaging_engine register to port, early        shot_angle[0]   table_start 3.2948    3.2948   +0.0000     
    imaging_engine register to port, late         scan_out[11]    table_start 5.5911    5.5911   +0.0000     
    imaging_engine register to port, early        scan_out[11]    table_start 4.6828    4.6828   +0.0000     
    imaging_engine register to port, late         reg_rdata[4]    table_start 3.6325    3.6325   +0.0000     
    imaging_engine register to port, early        reg_rdata[4]    table_start 3.0584    3.0584   +0.0000     
    imaging_engine clock port to registers, early clk_core        table_start 2.1624    2.1624   +0.0000     
    imaging_engine clock port to registers, late  clk_core        table_start 3.0341    3.0341   +0.0000     
    imaging_engine port to register, setup        sample_data[68] loaded      1.4801    1.4801   -0.0001     
    imaging_engine port to register, hold         sample_data[68] loaded      -0.6262   -0.6262  -0.0000     
    imaging_engine port to register, setup        line_ready      loaded      0.6985    0.6985   +0.0000     
    imaging_engine port to register, hold         line_ready      loaded      1.8215    1.8215   -0.0000     
    imaging_engine register to port, late         shot_angle[0]   loaded      4.2455    4.2454   -0.0000     
    imaging_engine register to port, early        shot_angle[0]   loaded      3.5829    3.5818   -0.0011     
    imaging_engine register to port, late         scan_out[11]    loaded      5.9544    5.9451   -0.0093     
    imaging_engine register to port, early        scan_out[11]    loaded      4.9637    4.9597   -0.0040     
    imaging_engine register to port, late         reg_rdata[4]    loaded      3.9990    3.9989   -0.0001     
    imaging_engine register to port, early        reg_rdata[4]    loaded      3.3416    3.3410   -0.0006     
    imaging_engine clock port to registers, early clk_core        loaded      2.2584    2.2584   -0.0000     
    imaging_engine clock port to registers, late  clk_core        loaded      3.1473    3.1473   +0.0000     
    ============== ============================== =============== =========== ========= ======== ============
    
    FAIL imaging_engine scan_out[11] late at loaded: view 5.9451 ns against the level's 5.9544 ns (-0.0093 ns)
