End-of-life views
=================

.. figures from the release run of commit 07ff69f

Copied by ``make eol-view-report`` from the report of the end-of-life view check
(project checks document, "End-of-life views"), run on the release run of commit 07ff69f.

::

    ============== ============================== =============== =========== ========= ======== ============
    level          path                           port            condition   level, ns view, ns view - level
    ============== ============================== =============== =========== ========= ======== ============
    beam_partition port to register, setup        sample_valid    table_start 5.1396    5.1396   +0.0000     
    beam_partition port to register, hold         sample_valid    table_start 0.1839    0.1839   +0.0000     
    beam_partition port to register, setup        acq_abort       table_start 0.4987    0.4987   +0.0000     
    beam_partition port to register, hold         acq_abort       table_start 0.0893    0.0893   +0.0000     
    beam_partition register to port, late         acq_ready       table_start 3.4754    3.4754   +0.0000     
    beam_partition register to port, early        acq_ready       table_start 2.9380    2.9380   +0.0000     
    beam_partition clock port to registers, early clk_core        table_start 1.2504    1.2504   +0.0000     
    beam_partition clock port to registers, late  clk_core        table_start 1.6600    1.6600   +0.0000     
    beam_partition port to register, setup        sample_valid    loaded      5.1461    5.1452   -0.0009     
    beam_partition port to register, hold         sample_valid    loaded      0.2103    0.2103   +0.0000     
    beam_partition port to register, setup        acq_abort       loaded      0.5280    0.5272   -0.0007     
    beam_partition port to register, hold         acq_abort       loaded      0.0896    0.0896   +0.0000     
    beam_partition register to port, late         acq_ready       loaded      3.6801    3.6800   -0.0002     
    beam_partition register to port, early        acq_ready       loaded      3.1221    3.1220   -0.0001     
    beam_partition clock port to registers, early clk_core        loaded      1.3216    1.3216   +0.0000     
    beam_partition clock port to registers, late  clk_core        loaded      1.7441    1.7441   +0.0000     
    imaging_engine port to register, setup        sample_data[68] table_start 1.8294    1.8294   +0.0000     
    imaging_engine port to register, hold         sample_data[68] table_start -0.8468   -0.8468  +0.0000     
    imaging_engine port to register, setup        line_ready      table_start 0.1745    0.1745   +0.0000     
    imaging_engine port to register, hold         line_ready      table_start 1.9470    1.9470   +0.0000     
    imaging_engine register to port, late         shot_angle[0]   table_start 4.3051    4.3051   +0.0000     
    imaging_engine register to port, early        shot_angle[0]   table_start 3.6480    3.6480   +0.0000     
    imaging_engine register to port, late         reg_rdata[4]    table_start 3.7756    3.7756   +0.0000     
    imaging_engine register to port, early        reg_rdata[4]    table_start 3.1872    3.1872   +0.0000     
    imaging_engine clock port to registers, early clk_core        table_start 2.4130    2.4130   +0.0000     
    imaging_engine clock port to registers, late  clk_core        table_start 3.1363    3.1363   +0.0000     
    imaging_engine port to register, setup        sample_data[68] loaded      1.8328    1.8328   +0.0000     
    imaging_engine port to register, hold         sample_data[68] loaded      -0.8204   -0.8204  -0.0000     
    imaging_engine port to register, setup        line_ready      loaded      0.2026    0.2026   +0.0000     
    imaging_engine port to register, hold         line_ready      loaded      1.9596    1.9596   -0.0000     
    imaging_engine register to port, late         shot_angle[0]   loaded      4.6879    4.6847   -0.0033     
    imaging_engine register to port, early        shot_angle[0]   loaded      3.9749    3.9736   -0.0013     
    imaging_engine register to port, late         reg_rdata[4]    loaded      4.1403    4.1402   -0.0002     
    imaging_engine register to port, early        reg_rdata[4]    loaded      3.4688    3.4682   -0.0005     
    imaging_engine clock port to registers, early clk_core        loaded      2.5089    2.5089   -0.0000     
    imaging_engine clock port to registers, late  clk_core        loaded      3.2494    3.2494   +0.0000     
    ============== ============================== =============== =========== ========= ======== ============
    
    PASS every view figure within 0.010 ns of its level's own end-of-life timing
