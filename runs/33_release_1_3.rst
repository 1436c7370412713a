Release 1.3
===========

The release run is ``make signoff THREADS=8`` on a fresh clone of commit
f7fa66c, with an empty build folder (a link to an empty folder under
``/var/cache``) and an empty home folder. It started at 00:48:25 and ended
after 49 minutes (2,935 s wall clock) with exit status 2, since the
project's end-of-life view check failed; every other step passed. An
earlier start on commit da447ae stopped at the top's sizing stage, because
the project's own pending rows were keyed by a level's name, which the
sign-off command reads as one of its checks; the rows were keyed again
(f7fa66c) and the run was made again from an empty folder.

=============================================== ===================================
step                                            result
=============================================== ===================================
``make handoff``: both levels from RTL to GDS   every view written
and their hand-off views
``signoff run signoff/beam_partition.toml``     SIGNOFF PASS, 30 checks passed
``signoff run signoff/imaging_engine.toml``     SIGNOFF PASS, 31 checks passed
``make checks``                                 every check passed but the
                                                end-of-life view check
=============================================== ===================================

Both levels' final DEFs are the same files, by their MD5 sums, as those of
the layouts that the whole runs with ``--record`` were made on (run record
"Gated partition and top on main"), so the record check passed at both
levels.

Sign-off
--------

::

    PASS  bench        11 of 11 items passed, 288 s
    PASS  rtl          7 of 7 items passed, 287 s
            note: not a full proof: 64 of 6521 compare points rest on 20000 random cycles (g_lane[0].u_lane.s5[0], ...)
    PASS  mutants      2 of 2 items passed, 800 s
            note: all: 73.3% by the design's own bench alone, which is what binds at a release
            note: control: 45.0% by the design's own bench alone, which is what binds at a release
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS beam_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... cell_area_um2=2.2813e+05 power_mw=9.1246 period_ns=8.333 setup_slack_ns=0.1085 hold_slack_ns=0.067272 ...

    PASS  bench        15 of 15 items passed, 125 s
            note: the runs took 63 s in all; over 40 s makes gatesim and mutants slow
    PASS  rtl          7 of 7 items passed, 883 s
            note: not a full proof: 49 of 28344 compare points rest on 20000 random cycles (u_ray_marcher.u_refract.product[10], ...)
    PASS  mutants      2 of 2 items passed, 1209 s
    PASS  drc          3 of 3 items passed, 1661 s
    SIGNOFF PASS imaging_engine: 31 passed; not applicable: frozen, rebuilt, faults
    figures: ... cell_area_um2=1.0716e+06 power_mw=66.959 period_ns=8.333 setup_slack_ns=0.085636 hold_slack_ns=0.028141 ...

================================ ================== ==================
figure                           ``beam_partition`` ``imaging_engine``
================================ ================== ==================
lines covered                    99.52%             99.15%
branches covered                 99.43%             98.21%
mutants caught, all              26 of 30           26 of 30
mutants caught, control logic    17 of 20           19 of 20
bench simulation time (figure)   33.5 s             62.8 s
clock power                      1.930 mW           15.079 mW
sequential power                 3.761 mW           12.922 mW
combinational power              1.301 mW           2.198 mW
memory (and partition) power     2.133 mW           36.761 mW
power                            9.125 mW           66.959 mW
cell area                        228,128 um2        1,071,637 um2
routed standard cells            14,223             56,516
DRC violations                   0                  0
================================ ================== ==================

The bench times are sign-off's ``rtl_simulation_s`` figures of this run,
with both levels' runs sharing the machine; release 1.2's note read 45 s at
the top, and the partition's bench had no note. The top's time is over the
40 s aimed at. The partition's own bench alone, which sign-off notes would
bind at a release run with ``--release``, catches 73.3% of the partition's
mutants and 45.0% of its control mutants; the project's sign-off runs
without those bars.

Project checks
--------------

::

    eol    slow   clk_core         0.086      0.000     0.289     0.000
    eol    fast   clk_core         2.530      0.000     0.069     0.000
    clk_core slow: 13811 clock pins, arrivals 2.434 to 2.953 ns, skew 0.519 ns
    clk_core fast: 13811 clock pins, arrivals 1.095 to 1.317 ns, skew 0.222 ns
    flat timing passed
    utilization 55.70% of the core less macros, target at most 56.0%
    trunk check passed
    beam_partition VSS: worst drop 2.27 mV, 0.189% of 1.2 V
    imaging_engine VSS: worst drop 13.02 mV, 1.085% of 1.2 V
    power grid check passed
    scan flush passed (both levels)
    control output check passed (both levels)
    PASS func: the scan enable is held low on all 8249 scan flops
    PASS eol: the scan enable is held low on all 8249 scan flops
    FAIL imaging_engine scan_out[11] late at loaded: view 5.9451 ns against the level's 5.9544 ns (-0.0093 ns)
    checks failed: checks-eol-views

The end-of-life view check fails on one arc at its loaded point (0.2 ns of
clock transition, 0.05 pF), and stands on the project's pending row
``checks-eol-views``. Every other arc of both views, and every arc at the
table's first point, agrees within 1.1 ps. The top's own figures at the
neighbouring table points, taken in a session of its own on the layout of
this run, interpolate to within 0.5 ps of its figure at the loaded point,
so the miss lies in the entries that the timer writes for this arc between
its points. Two tries to write those entries from the top's own timing
were not kept: scaling each table's steps to meet the top at a second
point changed nothing, since the tables already met it there, and taking
every entry from the top's timing point by point failed, because the
tables of one output use different axes for their rising and falling
groups.

After the run, in the same clone, ``make eol-slack trunk-report
imaging_engine-eol-slack beam_partition-eol-slack runs imaging_engine-picture
beam_partition-picture`` wrote the run tables and pictures of ``runs/``;
``runs/eol_views.rst`` was written by the report step alone
(``make -o checks-eol-views eol-view-report``), since its rule stops on the
failed check.

CI
--

``.ci/run`` on a fresh clone of f7fa66c with an empty home folder passed
(``ci-signoff`` 728 s).
