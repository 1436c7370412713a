Power breakdown of release 1.1
==============================

Sign-off's power check splits each level's power by the kind of cell. The
figures below are from the check's reports of the release 1.1 run (a clean
``make signoff`` of 07ff69f, record 24), on its workload (``+test=workload``,
3.73 ms) at the typical corner, with activity from a run without cell delays.
They were read from the two reports after that run. No power check was run
for this record.

============================ ============== ==============
figure (mW)                  beam_partition imaging_engine
============================ ============== ==============
``power_mw``                 13.103         84.947
``clock_power_mw``           2.239          16.813
``sequential_power_mw``      7.493          13.270
``combinational_power_mw``   1.238          2.192
``macro_power_mw``           2.133          52.672
``internal_power_mw``        10.267         25.314
``switching_power_mw``       2.832          7.202
``leakage_power_mw``         0.004          0.020
============================ ============== ==============

The top's macro power holds its six memories and the four partitions, each
counted with the 13.1 mW of its own run, as the check notes. In the
partition, the registers and their clock take three quarters of the power
(9.73 of 13.10 mW). Its 1,855 registers have no clock gate, and most of them
load on every cycle whether their data is used or not, so their clock pins
switch for the whole workload.
