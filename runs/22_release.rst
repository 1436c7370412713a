Release 1.0
===========

The release run is ``make signoff THREADS=8`` on a fresh clone of commit
fe577a5, with an empty build folder (a link to an empty folder under
``/var/cache``) and an empty home folder. It started at 23:39 and ended at
00:42 after 63 minutes (3,784 s wall clock, 7.1 GB peak memory), with exit
status 0.

=============================================== ============ ===================================
step                                            time         result
=============================================== ============ ===================================
``make handoff``: both levels from RTL to GDS   7 min        every view written
and their hand-off views
``signoff run signoff/beam_partition.toml``     16 min       SIGNOFF PASS, 30 checks passed
``signoff run signoff/imaging_engine.toml``     38.5 min     SIGNOFF OPEN, 30 checks passed,
                                                             mutants open
``make checks``                                 1.6 min      every check passed
=============================================== ============ ===================================

The top's final DEF is byte for byte the one that run 39 of the run table
was judged on, and its sizing stage sized one cell:

::

    sizing: setup before 0.051 ns
    sizing: _53176_ sg13g2_a21oi_1 to sg13g2_a21oi_2, u_ray_marcher.g_pair[0].u_lane.delta[28]$_DFF_P_/D 0.051 to 0.118 ns
    sizing: setup at the end 0.092 ns, 1 cells to size

Sign-off
--------

::

    SIGNOFF PASS beam_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_angle_cycles=16399 bench_turnaround_cycles=31718 synth_cells=10042 die_area_um2=8.9483e+05 core_area_um2=5.366e+05 cell_area_um2=2.2871e+05 wire_length_um=6.2814e+05 power_mw=13.103 period_ns=8.333 setup_slack_ns=0.11284 hold_slack_ns=0.072213 timed_endpoints=16218 exceptions=13 excepted_endpoints=2616 max_delays_ns=8

    OPEN  mutants      1 of 2 items passed, 1764 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2307 s
    SIGNOFF OPEN imaging_engine (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    figures: bench_angle_cycles=16399 bench_turnaround_cycles=31718 synth_cells=40576 die_area_um2=6.8702e+06 core_area_um2=6.8278e+06 cell_area_um2=1.1545e+06 wire_length_um=3.9936e+06 power_mw=84.947 period_ns=8.333 setup_slack_ns=0.091769 hold_slack_ns=0.047323 timed_endpoints=57705 exceptions=11 excepted_endpoints=646 max_delays_ns=14.8

Other figures of the two reports:

================================ ================== ==================
figure                           ``beam_partition`` ``imaging_engine``
================================ ================== ==================
lines covered                    99.50%             99.15%
branches covered                 99.40%             98.31%
mutants caught, all              26 of 30           25 of 30
mutants caught, control logic    17 of 20           18 of 20
bench simulation time            37.8 s             55.7 s
static drop (report figure)      0.030%             0.227%
DRC violations                   0                  0
================================ ================== ==================

The top's survivors are the five of the verification document (tops 1, 3,
15, 16 and 21); its control survivors are tops 93 and 97.

Project checks
--------------

::

    eol    slow   clk_core         0.091      0.000     0.153     0.000
    eol    fast   clk_core         2.668      0.000     0.047     0.000
    clk_core slow: 13798 clock pins, arrivals 2.696 to 3.071 ns, skew 0.375 ns
    clk_core fast: 13798 clock pins, arrivals 1.158 to 1.413 ns, skew 0.255 ns
    flat timing passed
    trunk check passed
    imaging_engine VDD: worst drop 13.81 mV, 1.151% of 1.2 V, over 157653 pins
    imaging_engine VSS: worst drop 20.65 mV, 1.721% of 1.2 V, over 157647 pins
    power grid check passed
    chain 8: the pattern comes out after 2128 shifts
    scan flush passed
    control output check passed
    checks passed

After the run, ``make eol-slack trunk-report runs beam_partition-eol-slack
imaging_engine-eol-slack beam_partition-picture imaging_engine-picture`` in
the same clone wrote the run tables of this commit ("End-of-life slack",
"Clock trunks", "Cell counts", the placed and routed timing tables and the
layout pictures) in one minute.

Antennas at the partitions' edges
---------------------------------

Sign-off's antenna check and the kit's antenna deck count a net as
protected by any diode on it, so a partition input that only a higher metal
joins to its diode can pass them. After the run we ran a run-time copy of
the kit's antenna deck (outside the repository) in which a diode protects
only the wires that reach it at or below the layer under test, on the release run's merged
top GDS, partitions included. It took 16 minutes in KLayout and reported no
violation (an empty report).

Not covered
-----------

- The run rebuilt the views and sign-off read them; no chip-level use of
  the views was tried.
- The continuous integration's own steps (``make ci``) are not part of
  ``make signoff``; a fresh clone of commit e43559e, which differs from
  fe577a5 only in the recorded sign-off figures, passed ``.ci/run`` with an
  empty home folder in 14.5 minutes beside this work.
