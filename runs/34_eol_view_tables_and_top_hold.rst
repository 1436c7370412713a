End-of-life view tables and top hold at missed ends
===================================================

Release 1.3 (commit f7fa66c) left two of the project's targets open on the
top: its end-of-life view read ``scan_out[11]`` 9.3 ps under the top's own
timing at the view check's loaded point, and it had 56,516 routed standard
cells against 56,000. This record finds the cause of each, and gives the
fix and the runs that measured it. It also records three tries at the
partition's view window of ``clk_core`` latency (0.355 ns against its
0.35 ns share), which were not kept.

All runs here are on the layouts of the release 1.3 run (run record
"Release 1.3"), copied into scratch build folders, at 8 threads.

End-of-life view tables
-----------------------

A session of its own on the release's top (its final database and
extraction, the slow corner's libraries, no derates) wrote the top's timing
view as the timer writes it, and timed ``scan_out[11]`` from ``clk_core``
at a grid of clock transitions and output loads. The written rising table
of that arc has only three loads (0.0015, 0.18 and 0.3 pF, the first being
the port's own capacitance) and five clock transitions (0, 0.097, 0.33,
0.64 and 1.0 ns); its falling table has four loads, with 0.039 pF as the
second. The timer chooses a table's points itself and leaves out those where
it judges the delay straight, but the top's own figures bend between them:

=============================== ========== ========== ==========
figure (underated, rising)      point A    point B    at 0.05 pF
                                                      or 0.2 ns
=============================== ========== ========== ==========
delay against load, 0 ns        5.0099     5.7922     5.2334
(A 0 pF, B 0.1785 pF external)
straight line between A and B                         5.2290
delay against transition,       5.0660     5.1581     5.1110
0 pF (A 0.097 ns, B 0.33 ns)
straight line between A and B                         5.1069
=============================== ========== ========== ==========

Between the table's points the straight lines fall 4.4 ps short on the load
axis and 4.1 ps on the transition axis, 8.5 ps together at the check's
loaded point (0.2 ns, 0.05 pF), and the grade's late cell factor of 1.12
makes that the 9.3 ps the view check found. The check's earlier reading,
that the top's figures interpolate to within 0.5 ps there, was taken
between the check's own points, not between the table's.

The view script (``flow/eol_view.tcl``) now writes every clock-to-output and
clock tree table again, on a grid of its own: clock transitions of 0, 0.0186,
0.0966, 0.174, 0.3294, 0.6408 and 1.0 ns (the standard cells' table points
up to the 1.0 ns transition limit) and, for an output, loads of its own
capacitance and then 0.0234, 0.039, 0.0648, 0.108, 0.18 and 0.3 pF. Each
entry is the level's own figure with the grade's derates at that point, the
latest for a late group and the earliest for an early one. The written
table's first entry must still equal the level's underated figure at the
first point (within 5 ps; every one was within 0.05 ps), which shows that the
arc is the level's path. The top's ``clk_sample`` reaches only partitions,
so its four clock tree tables keep the timer's points, moved as before. The
script took 6 s for the top and 3 s for the partition.

The view check gains a third condition between the table points on both
axes, 0.5 ns with 0.15 pF. On the release's layouts (``make
checks-eol-views`` after the views were written again):

==================== ========================= ======== ======== ========
level                figure, view - level (ps)  first    loaded   heavy
==================== ========================= ======== ======== ========
``beam_partition``   worst of all               0.0      -0.0     -0.6
``imaging_engine``   worst of all               0.0      -0.1     -0.4
``imaging_engine``   ``scan_out[11]`` late      0.0      -0.0     -0.1
==================== ========================= ======== ======== ========

The check passed (tolerance 5 ps). With the partition's slow view in place
of its end-of-life view, the self-test still fails as expected.

Top hold at missed ends
-----------------------

The release's top logs show where its 3,069 hold cells came from:

================ ============================= ============= ==========
stage            ends below the margin before  hold buffers  resized
                 the repair
================ ============================= ============= ==========
clock tree       1,113                         1,378         318
shift hold       256                           203           50
global route     129                           700           1,202
routed ECO       17                            625           755
top ECO          88, then 52                   68 + 37
================ ============================= ============= ==========

At global route and in the routed ECO the repair padded hundreds of ends
that already met the 0.06 ns margin narrowly: 1,325 buffers for 146 ends
that missed it. The partition's routed ECO already repairs only the missed
ends. The top now names those two stages in ``HOLD_MISSED_STAGES`` (flow
file of the top's stages), and ``flow/repair.tcl`` repairs only the ends
that miss the margin there; the margins stay as they were.

The change touches ``flow/repair.tcl``, which every routed stage of the
partition reads, so the partition's clock tree, global route and routed ECO
ran again: its final DEF and its timing views came out the same files by
their MD5 sums, so the top's inputs were unchanged up to its clock tree.

================================ ============== ==============
figure (top)                     release 1.3    missed ends
================================ ============== ==============
hold buffers, global route       716            63
hold buffers, routed ECO         625            36
hold buffers, top ECO            105            131
hold buffers and delay cells     3,069          1,853
routed standard cells            56,516         55,257
global route overflow, tracks /  86 / 79        86 / 79
edges, at its end
overflow after the stage's       73 / 73        84 / 83
repairs, rerouted
detailed route violations        0              0
sign-off setup slack             +0.086 ns      +0.099 ns
sign-off hold slack              +0.028 ns      +0.016 ns
================================ ============== ==============

Sign-off's slack and electrical checks on the new top (``signoff run
--only slack,electrical``, its own output folder) passed: 72 of 72 and 28 of
28 items. Hold at sign-off is 12 ps nearer its limit, from ends that the
repair no longer pads. The whole sign-off run of this top, with
``--record``, is in the run record "Release 1.3.1".

The partition's view window
---------------------------

The partition's views give ``clk_core`` a latency of 1.131 to 1.486 ns at
the slow corner, 0.355 ns against the 0.35 ns share of the floorplan
document. Timed on the release's partition, the earliest pin is the clock
pin of lane 0's memory and the latest ``u_rx_interp.rdata_q[63]``; the
routed ECO's balance had left the tree at 0.299 ns. The cause: after the
balance, the same ECO splits clock nets whose extracted load is over its
limit, and three inverters of those splits stand behind the gate in front
of the latest register, which moved 0.08 ns later.

Three tries were not kept:

- A balance window of 0.25 ns left the view window at 0.351 ns: lane 0's
  memory takes the second of the balance's delay cells, and the third would
  have put it past the latest register as the balance saw it.
- The splits before the balance, with their new nets on placement
  estimates and the extraction read again over the rest, and a window of
  0.25 ns: the view window fell to 0.318 ns (0.368 ns with the window at
  0.30), utilization 55.73%. But sign-off's end-of-life setup check then
  failed by 0.026 ns on ``scan_en`` into ``u_capture.assembly[3][6]`` (the
  partition's worst path, +0.109 ns in 1.3), since the ECO's hold repair
  had made five cells of the scan enable tree smaller (``sg13g2_buf_8`` to
  ``sg13g2_buf_2`` among them).

- A second balance after the splits, on the same extraction with the new
  nets on placement estimates, and the window at 0.30 ns: the view window
  fell to 0.317 ns at the slow corner (0.127 ns fast), utilization 55.69%,
  and sign-off's slack and electrical checks of the partition passed (setup
  +0.060 ns, hold +0.056 ns). The top built again from its floorplan on
  these views (54,283 routed cells, global route 121 tracks over on 115
  edges) failed sign-off's electrical check at five reset pins of
  ``u_compound.u_update2`` held by one tie group (1.536 ns of slew against
  1.0; the tie nets are held from repair) and its shift hold at the fast
  corner by 0.024 ns (``g_part[3]`` to ``g_part[2]`` on the spine's scan
  data). Closing that top was not tried here.

The window stays open at 0.355 ns. The flat skew over both levels, which the
share serves, is 0.519 ns against 0.6.
