End-of-life views
=================

.. figures from the final layouts of commit 0217f0c

Copied by ``make eol-view-report`` from the report of the end-of-life view check
(project checks document, "End-of-life views"), run on the final layouts of commit 0217f0c.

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
    beam_partition register to port, late         acq_ready       loaded      2.4806    2.4806   -0.0000     
    beam_partition register to port, early        acq_ready       loaded      2.0678    2.0678   +0.0000     
    beam_partition clock port to registers, early clk_core        loaded      1.1415    1.1415   -0.0000     
    beam_partition clock port to registers, late  clk_core        loaded      1.7408    1.7408   -0.0000     
    beam_partition port to register, setup        sample_valid    heavy       4.2525    4.2530   +0.0005     
    beam_partition port to register, hold         sample_valid    heavy       0.1353    0.1347   -0.0006     
    beam_partition port to register, setup        acq_abort       heavy       1.3536    1.3541   +0.0005     
    beam_partition port to register, hold         acq_abort       heavy       -0.6951   -0.6957  -0.0006     
    beam_partition register to port, late         acq_ready       heavy       3.0345    3.0338   -0.0006     
    beam_partition register to port, early        acq_ready       heavy       2.4760    2.4755   -0.0005     
    beam_partition clock port to registers, early clk_core        heavy       1.1979    1.1974   -0.0005     
    beam_partition clock port to registers, late  clk_core        heavy       1.8077    1.8071   -0.0006     
    imaging_engine port to register, setup        sample_data[68] table_start 1.4727    1.4727   +0.0000     
    imaging_engine port to register, hold         sample_data[68] table_start -0.6487   -0.6487  +0.0000     
    imaging_engine port to register, setup        line_ready      table_start 0.7585    0.7585   +0.0000     
    imaging_engine port to register, hold         line_ready      table_start 1.7642    1.7642   +0.0000     
    imaging_engine register to port, late         shot_angle[0]   table_start 3.6632    3.6632   +0.0000     
    imaging_engine register to port, early        shot_angle[0]   table_start 3.0789    3.0789   +0.0000     
    imaging_engine register to port, late         scan_out[11]    table_start 5.5671    5.5671   +0.0000     
    imaging_engine register to port, early        scan_out[11]    table_start 4.6684    4.6684   +0.0000     
    imaging_engine register to port, late         reg_rdata[4]    table_start 3.6314    3.6314   +0.0000     
    imaging_engine register to port, early        reg_rdata[4]    table_start 3.0575    3.0575   +0.0000     
    imaging_engine clock port to registers, early clk_core        table_start 2.1638    2.1638   +0.0000     
    imaging_engine clock port to registers, late  clk_core        table_start 2.9803    2.9803   +0.0000     
    imaging_engine port to register, setup        sample_data[68] loaded      1.4761    1.4760   -0.0000     
    imaging_engine port to register, hold         sample_data[68] loaded      -0.6221   -0.6221  +0.0000     
    imaging_engine port to register, setup        line_ready      loaded      0.7712    0.7712   +0.0000     
    imaging_engine port to register, hold         line_ready      loaded      1.7823    1.7823   -0.0000     
    imaging_engine register to port, late         shot_angle[0]   loaded      4.0265    4.0265   -0.0000     
    imaging_engine register to port, early        shot_angle[0]   loaded      3.3592    3.3592   -0.0000     
    imaging_engine register to port, late         scan_out[11]    loaded      5.9305    5.9305   -0.0000     
    imaging_engine register to port, early        scan_out[11]    loaded      4.9493    4.9493   -0.0000     
    imaging_engine register to port, late         reg_rdata[4]    loaded      3.9979    3.9979   -0.0000     
    imaging_engine register to port, early        reg_rdata[4]    loaded      3.3407    3.3406   -0.0000     
    imaging_engine clock port to registers, early clk_core        loaded      2.2598    2.2597   -0.0000     
    imaging_engine clock port to registers, late  clk_core        loaded      3.0934    3.0934   -0.0000     
    imaging_engine port to register, setup        sample_data[68] heavy       1.4721    1.4724   +0.0003     
    imaging_engine port to register, hold         sample_data[68] heavy       -0.5934   -0.5937  -0.0004     
    imaging_engine port to register, setup        line_ready      heavy       0.7833    0.7834   +0.0001     
    imaging_engine port to register, hold         line_ready      heavy       1.7998    1.7997   -0.0001     
    imaging_engine register to port, late         shot_angle[0]   heavy       4.6157    4.6156   -0.0001     
    imaging_engine register to port, early        shot_angle[0]   heavy       3.7974    3.7973   -0.0001     
    imaging_engine register to port, late         scan_out[11]    heavy       6.5196    6.5195   -0.0001     
    imaging_engine register to port, early        scan_out[11]    heavy       5.3875    5.3874   -0.0001     
    imaging_engine register to port, late         reg_rdata[4]    heavy       4.5866    4.5866   -0.0000     
    imaging_engine register to port, early        reg_rdata[4]    heavy       3.7782    3.7782   -0.0000     
    imaging_engine clock port to registers, early clk_core        heavy       2.3464    2.3464   -0.0000     
    imaging_engine clock port to registers, late  clk_core        heavy       3.1955    3.1955   -0.0001     
    ============== ============================== =============== =========== ========= ======== ============
    
    PASS every view figure within 0.005 ns of its level's own end-of-life timing
