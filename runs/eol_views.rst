End-of-life views
=================

.. figures from the final layouts of commit a847004

Copied by ``make eol-view-report`` from the report of the end-of-life view check
(project checks document, "End-of-life views"), run on the final layouts of commit a847004.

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
    imaging_engine port to register, setup        sample_data[68] table_start 1.4766    1.4766   +0.0000     
    imaging_engine port to register, hold         sample_data[68] table_start -0.6525   -0.6525  +0.0000     
    imaging_engine port to register, setup        line_ready      table_start 0.7813    0.7813   +0.0000     
    imaging_engine port to register, hold         line_ready      table_start 1.6033    1.6033   +0.0000     
    imaging_engine register to port, late         shot_angle[0]   table_start 3.5454    3.5454   +0.0000     
    imaging_engine register to port, early        shot_angle[0]   table_start 3.0059    3.0059   +0.0000     
    imaging_engine register to port, late         scan_out[11]    table_start 4.4161    4.4161   +0.0000     
    imaging_engine register to port, early        scan_out[11]    table_start 3.7414    3.7414   +0.0000     
    imaging_engine register to port, late         reg_rdata[4]    table_start 3.5547    3.5547   +0.0000     
    imaging_engine register to port, early        reg_rdata[4]    table_start 2.9998    2.9998   +0.0000     
    imaging_engine clock port to registers, early clk_core        table_start 2.1694    2.1694   +0.0000     
    imaging_engine clock port to registers, late  clk_core        table_start 3.0260    3.0260   +0.0000     
    imaging_engine port to register, setup        sample_data[68] loaded      1.4800    1.4800   -0.0000     
    imaging_engine port to register, hold         sample_data[68] loaded      -0.6257   -0.6257  +0.0000     
    imaging_engine port to register, setup        line_ready      loaded      0.7940    0.7940   +0.0000     
    imaging_engine port to register, hold         line_ready      loaded      1.6207    1.6206   -0.0000     
    imaging_engine register to port, late         shot_angle[0]   loaded      3.9090    3.9090   -0.0000     
    imaging_engine register to port, early        shot_angle[0]   loaded      3.2871    3.2871   -0.0000     
    imaging_engine register to port, late         scan_out[11]    loaded      4.7788    4.7788   -0.0000     
    imaging_engine register to port, early        scan_out[11]    loaded      4.0209    4.0209   -0.0000     
    imaging_engine register to port, late         reg_rdata[4]    loaded      3.9196    3.9196   -0.0000     
    imaging_engine register to port, early        reg_rdata[4]    loaded      3.2816    3.2816   -0.0000     
    imaging_engine clock port to registers, early clk_core        loaded      2.2654    2.2654   -0.0000     
    imaging_engine clock port to registers, late  clk_core        loaded      3.1391    3.1391   -0.0000     
    imaging_engine port to register, setup        sample_data[68] heavy       1.4761    1.4764   +0.0003     
    imaging_engine port to register, hold         sample_data[68] heavy       -0.5969   -0.5973  -0.0004     
    imaging_engine port to register, setup        line_ready      heavy       0.8058    0.8059   +0.0000     
    imaging_engine port to register, hold         line_ready      heavy       1.6370    1.6369   -0.0001     
    imaging_engine register to port, late         shot_angle[0]   heavy       4.4984    4.4984   -0.0000     
    imaging_engine register to port, early        shot_angle[0]   heavy       3.7255    3.7254   -0.0000     
    imaging_engine register to port, late         scan_out[11]    heavy       5.3685    5.3685   -0.0000     
    imaging_engine register to port, early        scan_out[11]    heavy       4.4595    4.4595   -0.0000     
    imaging_engine register to port, late         reg_rdata[4]    heavy       4.5083    4.5083   -0.0000     
    imaging_engine register to port, early        reg_rdata[4]    heavy       3.7193    3.7192   -0.0000     
    imaging_engine clock port to registers, early clk_core        heavy       2.3524    2.3524   -0.0000     
    imaging_engine clock port to registers, late  clk_core        heavy       3.2417    3.2416   -0.0000     
    ============== ============================== =============== =========== ========= ======== ============
    
    PASS every view figure within 0.005 ns of its level's own end-of-life timing
