Release 1.3.1
=============

The release run is ``make signoff THREADS=8`` on a fresh clone of commit
0217f0c, with an empty build folder (a link to an empty folder under
``/var/cache``) and an empty home folder. It started at 06:37:42 and ended
after 59 minutes (3,557 s wall clock) with exit status 0.

=============================================== ===================================
step                                            result
=============================================== ===================================
``make handoff``: both levels from RTL to GDS   every view written
and their hand-off views
``signoff run signoff/beam_partition.toml``     SIGNOFF PASS, 30 checks passed
``signoff run signoff/imaging_engine.toml``     SIGNOFF PASS, 31 checks passed
``make checks``                                 every check passed
=============================================== ===================================

Both levels' final DEFs are the same files, by their MD5 sums, as those of
the layouts that the whole runs with ``--record`` were made on (run record
"End-of-life view tables and top hold at missed ends"; the partition's
layout is that of release 1.3), so the record check compares this run with
runs of the same layouts.

Sign-off
--------

::

    PASS  bench        11 of 11 items passed, 201 s
            note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
    PASS  rtl          7 of 7 items passed, 434 s
            note: not a full proof: 64 of 6521 compare points rest on 20000 random cycles (g_lane[0].u_lane.s5[0], ...)
    PASS  mutants      2 of 2 items passed, 928 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS beam_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... cell_area_um2=2.2813e+05 power_mw=9.1246 period_ns=8.333 setup_slack_ns=0.1085 hold_slack_ns=0.067272 ...

    PASS  bench        15 of 15 items passed, 90 s
            note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
    PASS  rtl          7 of 7 items passed, 1273 s
            note: not a full proof: 49 of 28344 compare points rest on 20000 random cycles (u_ray_marcher.u_refract.product[10], ...)
    PASS  mutants      2 of 2 items passed, 1590 s
    PASS  drc          3 of 3 items passed, 2005 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS imaging_engine: 31 passed; not applicable: frozen, rebuilt, faults
    figures: ... cell_area_um2=1.0526e+06 power_mw=66.899 period_ns=8.333 setup_slack_ns=0.099284 hold_slack_ns=0.016204 ...

================================ ================== ==================
figure                           ``beam_partition`` ``imaging_engine``
================================ ================== ==================
lines covered                    99.52%             99.15%
branches covered                 99.43%             98.21%
mutants caught, all              26 of 30           26 of 30
mutants caught, control logic    17 of 20           19 of 20
bench simulation time (figure)   51.7 s             49.8 s
clock power                      1.930 mW           15.066 mW
sequential power                 3.761 mW           12.922 mW
combinational power              1.301 mW           2.151 mW
memory (and partition) power     2.133 mW           36.761 mW
power                            9.125 mW           66.899 mW
cell area                        228,128 um2        1,052,608 um2
routed standard cells            14,223             55,257
hold buffers and delay cells     359                1,853
DRC violations                   0                  0
================================ ================== ==================

The bench times are sign-off's ``rtl_simulation_s`` figures of this run,
with both levels' runs and the flow sharing the machine; in the release 1.3
run they read 33.5 s and 62.8 s. Both are over the 40 s aimed at. The
partition's own bench alone, which sign-off notes would bind at a release
run with ``--release``, still catches 73.3% of the partition's mutants; the
project's sign-off runs without those bars.

Project checks
--------------

::

    eol    slow   clk_core         0.100      0.000     0.117     0.000
    eol    fast   clk_core         2.482      0.000     0.016     0.000
    shift  fast   clk_core         6.890      0.000     0.022     0.000
    clk_core slow: 13811 clock pins, arrivals 2.435 to 2.915 ns, skew 0.480 ns
    clk_core insertion delay 2.915 ns at the slow corner
    clk_core fast: 13811 clock pins, arrivals 1.094 to 1.324 ns, skew 0.230 ns
    flat timing passed
    utilization 55.70% of the core less macros, target at most 56.0%
    trunk check passed
    beam_partition VSS: worst drop 2.27 mV, 0.189% of 1.2 V
    imaging_engine VSS: worst drop 12.97 mV, 1.081% of 1.2 V
    power grid check passed
    scan flush passed (both levels)
    control output check passed (both levels)
    PASS every view figure within 0.005 ns of its level's own end-of-life timing
    PASS func: the scan enable is held low on all 8249 scan flops
    PASS eol: the scan enable is held low on all 8249 scan flops
    checks passed

The end-of-life view check, which failed in release 1.3, passes at its
three points; ``runs/eol_views.rst`` holds every figure. The flat hold at
the fast corner in end of life is +0.016 ns, against +0.069 ns in 1.3: the
top no longer pads the ends that met its hold margin narrowly.

After the run, in the same clone, ``make eol-slack trunk-report
imaging_engine-eol-slack beam_partition-eol-slack runs imaging_engine-picture
beam_partition-picture eol-view-report`` wrote the run tables and pictures of
``runs/``.

CI
--

``.ci/run`` on a fresh clone of d98a3fd, which differs from 0217f0c only in
run records and the recorded figures, with an empty home folder passed
(``ci-signoff`` 695 s, 14 minutes in all).
