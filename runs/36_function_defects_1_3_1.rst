Function defects of release 1.3.1 and the new top layout
========================================================

Release 1.3.1 failed five cases, all in the top level's RTL: records longer
than the arming time-out, the guard after a late shot, a start on the
captures' dropped disarm edge, refracted rays that cross, and a register-port
reset that replays an access. This record gives the runs that showed each
fault on release 1.3.1 and its repair, the cost of the deposition's repair
and how it was cut, and the two layouts of the top that followed. The
partition's RTL and layout are unchanged. Design review items 37 to 41 hold
each case, its fix and the run that covers it.

Tests that fail on release 1.3.1
--------------------------------

Each new test was run once on the release's RTL file (taken from commit
0217f0c into a scratch copy) and once on the repaired one.

=============================== ============================================ ===========================
test                            on release 1.3.1                             repaired
=============================== ============================================ ===========================
``+test=stuck_valid``           ``STATUS`` error flags 0x10 4,354 cycles     pass
                                after the report; angle 8 requested again
                                where angle 9 belongs
``+test=late_shot``, first part next frame requested 1,063 cycles after the  pass, 13 cycles
                                late record ended; flags 0x12
``+test=late_shot``, second     next frame requested 34 cycles after a late  pass, 8,217 cycles; the
part                            acknowledge, inside its ``RECORD_TIMEOUT``   frame bit for bit
                                of 8,192; the late record taken
``+test=crossing``              1,752 of 2,048 words differ                  pass, bit for bit
ray unit bench,                 1,562 nodes wrong                            pass at 4, 5 and 6 lanes
``crossing_refracted``
model, crossing-ray tests       8,328 of 16,160 transmit times more than 3   none; the flaw at row 170
                                samples off Fermat's; the flaw at row 166
register port unit bench        60 of 3,781 checks wrong (``TABLE_ADDR``     pass, 3,835 checks
                                ends at 7, a ``STATUS`` clear replayed)
=============================== ============================================ ===========================

The deposition's repair changes the expected streams. The generator
(``python3 -m model.gen_cases``) wrote ``lines.hex`` again for config_change,
late_delays, level_pair, long_march, node_row, saturation, steep and workload,
and the new crossing case; no other case file changed, and the partition's
cases are untouched.

Deposition cost
---------------

The written-column sets, the order test and the look-ahead ray took the
top's synthesis from 40,329 to 48,560 cells, over the sign-off command's
limit of 48,000 (1.5 times the planned 32,000). Three steps brought it back:

================================================ ============ ================== =================
step                                             top cells    shelf march, 4     long_march
                                                 (synthesis)  lanes (unit bench) turnaround (top)
================================================ ============ ================== =================
release 1.3.1                                    40,329       35,011             35,672
written columns cleared at each source, three    48,560       35,022             34,013
record entries
ring left uncleared, a flag on the first pass    46,592       35,022             34,013
two record entries                               44,889       35,857             34,838
divisor from the pair's width (below)            43,956       35,857             34,838
================================================ ============ ================== =================

The slowest march found, 35,857 cycles, with the tracker and the drains
(2,252) gives a turnaround of 38,109 against the 40,000 budget, and the
specification's budget row now reads so. The ray unit bench holds its two
slowest scenes to 36,500.

Layouts of the top
------------------

The first layout on the repaired RTL (44,889 cells) overflowed global
routing by 1,415 tracks on 1,290 gcell edges, against 86 on 79 in release
1.3.1, in the strip between the transmit grids at the memory column's west
face, where the ray marcher's lanes stand. Global routing read -1.08 ns of
setup, and the sizing stage on the sign-off command's parasitics started at
-0.824 ns and ended at -0.091 ns after its 40 changes. Every path left was
from a lane's X registers into the shared interpolator's ``divisor``: the
written columns put a priority search for the column ahead of the two
subtractions that formed the divisor from the node's offsets.

The divisor is now the pair's width, formed from the two rays' X registers,
and the exact-node test compares the higher X with the column. Within the
columns a pair brackets both give the old values, and the ray unit bench
showed the same nodes at 4, 5 and 6 lanes. On the second layout:

==================================== =================== ===================
figure                               first layout        second layout
==================================== =================== ===================
synthesized cells                    44,889              43,956
global route overflow after its      1,415 on 1,290      531 on 527 (58
own repair (tracks on edges)                             short of tracks)
after the stage's timing repairs                         692 on 654, all
                                                         with free tracks
setup at global route                -1.082 ns           +0.202 ns
setup after the routed ECO           -0.341 ns           +0.026 ns
sizing stage on sign-off's           -0.824 to -0.091 ns +0.133 ns, no change
parasitics                                               for setup
detailed routing violations          0                   0
routed standard cells                not counted         59,684
==================================== =================== ===================

The flow also gained three dependencies that a clean build of the top
needs: the partition's fast view for the stages from the clock tree on,
and the partition's hand-off views and GDS for the sizing stage's run of
the sign-off command. Without them ``make imaging_engine-final`` stopped in
an empty build folder.

Mutants
-------

The repaired RTL gives the top a new draw. On it the mutant check caught 25
of 30: the plane waves' long beat taken by element rays (top mutant 4) no
longer failed any run, because the long march, at 34,838 cycles, stays under
the bench's bound of 37,263 with the mutant too (36,597 in a scratch run with
that change made by hand). The long march run now holds ``TURNAROUND`` to
35,700, 2.5% over its own figure, and fails with the mutant. The whole run
below caught 26 of 30, 19 of 20 in control logic. The survivors are partition
0's ``acq_done`` inverted at the spine (the four captures finish together, so
it cannot differ at the ports), three registers left without reset (a
partition's toggle synchronizer, the tracker's ``fits`` and its filter's
``envelope_valid``) and the compound unit's ``collecting`` at a sweep start.

Sign-off
--------

The top's first whole run (``signoff run -j 14 signoff/imaging_engine.toml
--record``, 19:20 to 19:50) passed every check but ``levels``: the
partition's report had been written before the top's RTL changed, and the
levels check reads the files each run saw. The partition's whole run was
then made again on its unchanged layout (``signoff run -j 15
signoff/beam_partition.toml --record``, 9 minutes), and the top's after it
(``-j 15``, 20:01 to 20:33). Both runs were on the working tree of commit
117c2b5 with only documents and run records changed; the commits after it up
to a847004 change only the test command and documents, so the layouts and
figures are those of a847004 too.

::

    SIGNOFF PASS beam_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=2.2813e+05 power_mw=9.6256 period_ns=8.333 setup_slack_ns=0.1085 hold_slack_ns=0.067272 ...

    PASS  bench        17 of 17 items passed, 45 s
            note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 633 s
    PASS  rtl          7 of 7 items passed, 686 s
            note: not a full proof: 51 of 31013 compare points rest on 20000 random cycles (u_ray_marcher.u_refract.product[10], ...)
    PASS  drc          3 of 3 items passed, 1637 s
    SIGNOFF PASS imaging_engine: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: ... synth_cells=43946 cell_area_um2=1.1443e+06 power_mw=68.564 period_ns=8.333 setup_slack_ns=0.13512 hold_slack_ns=0.024595 ...

================================ ================== ================== ==================
figure                           ``beam_partition`` ``imaging_engine`` release 1.3.1, top
================================ ================== ================== ==================
setup slack, slow, end of life   +0.109 ns          +0.135 ns          +0.099 ns
hold slack, fast                 +0.067 ns          +0.025 ns          +0.016 ns
lines covered                    99.52%             98.78%             99.15%
branches covered                 99.43%             97.85%             98.21%
mutants caught, all              26 of 30           26 of 30           26 of 30
mutants caught, control logic    17 of 20           19 of 20           19 of 20
clock power                      1.933 mW           14.319 mW          15.066 mW
sequential power                 3.801 mW           13.169 mW          12.922 mW
combinational power              1.325 mW           2.316 mW           2.151 mW
memory (and partition) power     2.566 mW           38.760 mW          36.761 mW
power                            9.626 mW           68.564 mW          66.899 mW
cell area                        228,128 um2        1,144,310 um2      1,052,608 um2
================================ ================== ================== ==================

The partition's power rose from 9.125 to 9.626 mW with the same layout,
because sign-off takes its activity from the top's workload run, whose march
and records now differ; its memories take most of the rise.

The project's own checks (``make handoff`` and then ``make checks`` on the
same build) all passed: flat end-of-life setup +0.134 ns and hold +0.026 ns,
shift hold +0.025 ns, flat ``clk_core`` skew 0.502 ns slow and 0.238 ns fast
with an insertion delay of 2.952 ns, drop 0.189% in the partition and
1.104% in the top, every trunk net at its width, the flush of all 12 chains,
and the end-of-life views within 0.6 ps of each level's own timing. The
first ``make checks`` had run while the top's sign-off folder was being
written again and without the top's hand-off views, and failed on the flat
timing and the views for that reason.

Not run
-------

- No release run on a clean clone; the figures come from the runs in the
  working build named above.
- The top bench at six lanes under the sign-off command. Six-lane figures
  come from the simulator outside it (``long_march`` 30,670 cycles of
  turnaround, the workload 29,118).
- The partition was not laid out again; its whole run is on the layout of
  release 1.3.
