Top mutant proofs, equivalence and end-of-life views
====================================================

Work on commit c818670 (release 1.0 plus records) and the commits after it up
to 2fcbf3f. The layouts are unchanged: the flow rebuilt both levels from the
committed files into an empty build folder and gave the release's figures.

Top mutant proofs
-----------------

In the 1.0 release run every proof of a top survivor left an empty log, so no
survivor had been shown to be real. We set ``patience = 10`` in the top's
sign-off configuration and ran the mutant check alone, and the same check
without the setting beside it on a clean worktree:

=========================================== ========== ============ =========== ========
run                                         patience   caught, all  control     time
=========================================== ========== ============ =========== ========
``--only mutants -j 3``, c818670            stock      25 of 30     18 of 20    947 s
``--only mutants -j 4``, c818670 + setting  10         25 of 30     18 of 20    749 s
=========================================== ========== ============ =========== ========

Both runs proved the same two drawn mutants equivalent and left the same
survivors (tops 1, 3, 15, 16, 21, 93 and 97) with empty proof logs. The
command line of each survivor's proof is the same in both runs:

::

    prlimit --cpu=20 --core=0 ... 'read_blif proof3.blif; strash; miter proof.aig; scleanup;
        &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

So the proofs' CPU limit of 20 s does not grow with ``patience``. The same
check on a clean worktree of 54d9e6b, with the same version of the command,
proved top 3 equivalent within that limit (``3,all,equivalent`` in its
``mutants.csv``; 25 of 30 caught there with three proved equivalent, in
977 s). Top 3 lies in the partition's lanes, whose RTL is the same on both
commits; the top around it has the ray marcher's record queue since 046d7f5.

To learn whether more time would settle the survivors, a third run of the
check kept a copy of each survivor's proof input while it existed, and we
ran the same proof outside the command with a CPU limit of 1,800 s:

=========== ==================================================== ============
survivor    outcome with 1,800 s of CPU                          CPU time
=========== ==================================================== ============
top 1       stopped at the limit, undecided                      1,800 s
top 3       ended undecided (its induction engine timed out at   1,651 s
            frame 12)
top 15      stopped at the limit, undecided                      1,800 s
top 16      stopped at the limit, undecided                      1,800 s
top 21      stopped at the limit, undecided                      1,800 s
top 93      ended undecided (timed out at frame 165)             272 s
top 97      stopped at the limit, undecided                      1,800 s
=========== ==================================================== ============

No proof found a counterexample, and none ended with a proof. The causes of
the survivors therefore still rest on reading the RTL and on the hand-made
copies of the verification document, not on proofs. The top stays at 25 of
30. This is the third attempt at the bar (the bench's turnaround bound, the
white-box checks, and now the proofs' time), and the pending row keeps that
figure with a reason that starts with 'tool:', since a survivor that the
command proves equivalent on 54d9e6b is left undecided here only by the
proofs' fixed limit.

Equivalence of the top
----------------------

A rerun of 1.0 noted that 49 of the top's 28,341 compare points (the
refraction unit's ``product`` bits) rest on 20,000 random cycles. That note
comes from the command's ``rtl`` check, which proves the RTL as its two
readers read it, not from its ``equiv`` check of the netlist. We ran each
alone on the rebuilt top, with and without ``patience = 10``:

============= ========== ======== ==================================================
check         patience   time     outcome
============= ========== ======== ==================================================
``equiv``     stock      34 s     pass, no open compare point, no random-cycle note
``equiv``     10         34 s     pass, no open compare point, no random-cycle note
``rtl``       stock      365 s    pass, "not a full proof: 49 of 28341 compare points
                                  rest on 20000 random cycles"
``rtl``       10         360 s    pass, the same note and the same 49 points
============= ========== ======== ==================================================

The rtl check's proof runs with the same conflict limits in both runs
(``&fraig -x -C 3000; &sat -a -z -C 3000``), so the setting does not reach
it, and the 49 points stay on random simulation. The release run gives the
same note (run record "Release 1.1").

End-of-life views
-----------------

The views' writer derates the checks that it derives from paths but writes
clock-to-output and clock tree arcs from underated delays. Setting the
derates on instances or library cells changed nothing, and delays annotated
from a derated SDF reached those arcs but turned every table into a scalar.
The view script now rewrites those arcs from the level's own end-of-life
timing (integration notes, "Timing views and the flat check"), and the
project check "End-of-life views" times each view in a harness against its
level. Excerpt, 1.0 views against the new ones, the level's own end-of-life
timing as reference:

=============== ================================ ============ ========= ========= =========
level           figure                           condition    level     1.0 view  new view
=============== ================================ ============ ========= ========= =========
beam_partition  ``acq_ready``, late              first point  3.4754    3.1060    3.4754
beam_partition  ``acq_ready``, early             first point  2.9380    3.0926    2.9380
beam_partition  ``acq_ready``, late              loaded       3.6801    3.2886    3.6800
beam_partition  ``clk_core`` tree, late          first point  1.6600    1.4832    1.6600
beam_partition  ``acq_abort`` setup              loaded       0.5280    0.5272    0.5272
imaging_engine  ``shot_angle[0]``, late          first point  4.3051    3.8500    4.3051
imaging_engine  ``shot_angle[0]``, late          loaded       4.6879    4.1897    4.6847
imaging_engine  ``reg_rdata[4]``, late           first point  3.7756    3.3740    3.7756
imaging_engine  ``clk_core`` tree, late          first point  3.1363    2.8042    3.1363
imaging_engine  ``line_ready`` setup             first point  0.1745    0.1745    0.1745
=============== ================================ ============ ========= ========= =========

Times in ns. The 1.0 views read the outputs up to 0.50 ns early and their
earliest times up to 0.22 ns late; the checks were right already. Every new
figure is within 3.3 ps of the level's (run record "End-of-life views").
The check fails on the partition's slow view in place of its end-of-life
view (``make checks-selftest-eol-views``). The 1.0 views for this table
were written again by the 1.0 script into a scratch folder.

Top bench time
--------------

Wall time of each run of the top's bench, the median of three alternate runs
of the bench built before and after the change on the same machine (load
average about 9), and simulated time:

================ ============== ============= ============ ===========
run              simulated, ms  simulated, ms wall, s      wall, s
                 before         after         before       after
================ ============== ============= ============ ===========
config_change    3.858          3.858         6.82         7.00
empty_iface      2.523          2.395         4.69         4.20
late_delays      2.446          2.272         3.21         2.85
long_march       2.011          2.011         4.09         3.71
node_row         1.963          1.963         3.52         3.34
resets           5.014          3.979         9.26         7.99
saturation       3.809          3.809         5.57         6.23
steep            1.962          1.962         3.66         3.44
stuck_valid      2.378          2.378         4.01         4.20
workload         3.732          3.732         5.89         6.51
total            29.70          28.36         50.7         49.5
================ ============== ============= ============ ===========

The cuts are idle waits (``RECORD_TIMEOUT`` of 3,584 cycles in two runs,
the wait after late_delays' sample fault) and four arming-sweep steps that
repeated the timeout outcome of the steps after them. late_delays now runs at
the reset value of ``RECORD_TIMEOUT``: before, the case's 32,768 cycles held
the next frame off longer than the run waited, so its check that no frame
follows with ``CTRL.run`` clear could not fail. A copy of the bench that never
clears ``CTRL.run`` passed before and fails now. The mutant check
(``--only bench,coverage,mutants -j 4``) gave 25 of 30 and 18 of 20 with the
same draw, verdicts and catching runs as before, and coverage stayed at
99.15% of lines and 98.3% of branches with the same uncovered list. The
sign-off command's note read 55 and 53 s before and 55 and 52 s after in
back-to-back runs, so the gain is below the machine's noise. What is left is
about twelve full frames of about 1.95 ms each that carry checks of their
own, so the 40 s stays out of reach without dropping a check.
