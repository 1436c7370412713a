Releases
========

The imaging engine goes to chip integration as the top level
(``imaging_engine``) with four copies of the hardened partition
(``beam_partition``) and 18 single-port 512x64 SRAMs, in IHP SG13G2 at
120 MHz, closed to the product's long-life grade. Nothing that the flow
builds is committed, so the hand-off views of a release come from a rebuild
of its commit by ``make signoff`` or ``make handoff``.

Release 1.3.1
-------------

Release 1.3.1 is commit 0217f0c. Its release run, ``make signoff`` on a
clean clone of that commit with an empty build folder and an empty home
folder, took 59 minutes and ended with exit status 0 (run record
"Release 1.3.1"). It completes release 1.3, whose run had failed the
project's end-of-life view check, and brings the top's routed cells under
the 56,000 aimed at. The partition's layout is that of 1.3 (the same DEF);
of its views only the end-of-life view's tables differ.

What changed since 1.3, and why:

- The end-of-life view writes each clock-to-output and clock tree table
  again on a grid of seven clock transitions and seven loads, each entry
  from the level's own timing with the grade's derates. The timer chooses a
  table's points itself and leaves out those where it judges the delay
  straight; between the points it kept for the top's ``scan_out[11]`` the
  top's own delay bends by about 4 ps on each axis, so the 1.3 view read
  9.3 ps short at the check's loaded point. The view check gains a third
  point between the table points (0.5 ns, 0.15 pF).
- At the top's global route and in its routed ECO, hold is repaired only at
  the ends that miss the margin. The stock repair had padded 1,325 hold
  buffers there for 146 ends that missed it (run record "End-of-life view
  tables and top hold at missed ends").

================================== ============= ============= =============
figure                             1.3           1.3.1         change
================================== ============= ============= =============
top routed standard cells          56,516        55,257        -2.2%
top hold buffers and delay cells   3,069         1,853         -39.6%
top cell area                      1,071,637 um2 1,052,608 um2 -1.8%
top power                          66.959 mW     66.899 mW     -0.1%
top clock power                    15.079 mW     15.066 mW     -0.1%
top sequential power               12.922 mW     12.922 mW     0
top combinational power            2.198 mW      2.151 mW      -2.1%
top memory and partition power     36.761 mW     36.761 mW     0
top setup / hold slack             +0.086/+0.028 +0.099/+0.016
flat ``clk_core`` skew, slow       0.519 ns      0.480 ns
flat end-of-life hold, fast        +0.069 ns     +0.016 ns
end-of-life views, worst figure    -9.3 ps       -0.6 ps
against the level
================================== ============= ============= =============

The partition's figures are those of 1.3: setup +0.109 ns, hold +0.067 ns,
9.125 mW, 55.70% utilization.

================== ============= ==============================================
level              verdict       checks
================== ============= ==============================================
``beam_partition`` SIGNOFF PASS  30 passed; setup +0.109 ns, hold +0.067 ns
``imaging_engine`` SIGNOFF PASS  31 passed; mutants 26 of 30 (19 of 20 in
                                 control logic); setup +0.099 ns, hold
                                 +0.016 ns
================== ============= ==============================================

Every project check passes, so the pending rows ``checks-eol-views`` and
``routed-cells`` are gone. Open: the top's route overflow (its pending row
``route-overflow``: 86 tracks on 79 edges at the end of the router's own
repair, 84 on 83 after the stage's timing repairs), and, as in 1.3, the
partition's view window of 0.355 ns against its 0.35 ns share, the rtl
check's 49 top compare points on random simulation, the partition's own
bench alone at a release's bars, the test-enable mutant of the partition,
the instance count and the bench time. Tie groups have no bound on their
spread: on a trial top that was not kept, one group of reset pins broke the
slew limit.

Release 1.3
-----------

Release 1.3 is commit f7fa66c. Its release run, ``make signoff`` on a clean
clone of that commit with an empty build folder and an empty home folder,
took 49 minutes and ended with exit status 2, since the project's
end-of-life view check failed (run record "Release 1.3"). It puts clock gating into the
partition, which the requirements ask for, and signs both levels off on it.

What changed since 1.2, and why:

- The partition's RTL puts 1,595 of its 1,858 registers behind fifteen
  clock gates, each opened by the state that marks its group's data as
  used, with ``scan_en | test_mode`` as the test enable; the transmit grid
  at the top shares the walker's three gates. The groups and enables are in
  the microarchitecture document (Clock gating). Its registers and clock
  took three quarters of the partition's power in 1.2.
- The partition's clock tree is an inverter tree, with its gates among their
  registers and a clock cell beside each memory, and its routed ECO balances
  the tree to 0.30 ns over registers and memory clock pins, splits clock
  nets that sign-off would read over 57 fF and repairs hold only at the
  ends that miss 0.1 ns. Its output registers are pulled to their ports and
  its scan enable gets a tree of its own (run record "Gated partition and
  top on main").
- Tied pins share their ties in groups of up to 8 at both levels. Repair had
  given each tied memory pin a tie of its own: the partition came back under
  its 56% utilization and the top's overflow fell from 215 to 86 tracks.
  ``test_mode``, constant in every mode, gets a buffer beside its port.
- The flat 0.6 ns core clock skew is split between the levels (floorplan
  document, Clocking): the top's useful skew takes one step at most, and the
  partitions are balanced 0.10 ns later at the top, which centres their
  window in the top's.
- A memory capture register behind its memory is mirrored to the pin's side
  before the pull at the top, which had left one on the far side at 537 fF.
- The end-of-life view script proves clock-to-output arcs on their early
  group, since the timer writes the late group as the early one moved by an
  amount it never carries into the view. The project's view check holds the
  script's 5 ps and times ``scan_out[11]`` at the top.

================================== ============= ============= =============
figure                             1.2           1.3           change
================================== ============= ============= =============
partition clock power              2.239 mW      1.930 mW      -13.8%
partition sequential power         7.493 mW      3.761 mW      -49.8%
partition clock and sequential     9.731 mW      5.691 mW      -41.5%
partition combinational power      1.238 mW      1.301 mW      +5.1%
partition memory power             2.133 mW      2.133 mW      0
partition power                    13.103 mW     9.125 mW      -30.4%
partition cell area                228,711 um2   228,128 um2   -0.3%
partition utilization              55.5%         55.70%
top power                          82.029 mW     66.959 mW     -18.4%
top clock power                    13.795 mW     15.079 mW     +9.3%
top sequential power               13.292 mW     12.922 mW     -2.8%
top combinational power            2.270 mW      2.198 mW      -3.2%
top memory and partition power     52.673 mW     36.761 mW     -30.2%
top cell area                      1,055,680 um2 1,071,637 um2 +1.5%
top routed standard cells          55,980        56,516        +1.0%
top hold buffers and delay cells   2,429         3,069         +26.3%
top setup / hold slack             +0.049/+0.001 +0.086/+0.028
top route overflow, tracks / edges 229 / 225     86 / 79
flat ``clk_core`` skew, slow       0.409 ns      0.519 ns
================================== ============= ============= =============

The partitions take 15.9 mW less. The top's own clock power rises by 1.28
mW, with three more clock gates at the transmit grid, the partitions'
padding and a different tree; how much each adds was not taken apart.

================== ============= ==============================================
level              verdict       checks
================== ============= ==============================================
``beam_partition`` SIGNOFF PASS  30 passed; setup +0.109 ns, hold +0.067 ns
``imaging_engine`` SIGNOFF PASS  31 passed; mutants 26 of 30 (19 of 20 in
                                 control logic); setup +0.086 ns, hold
                                 +0.028 ns
================== ============= ==============================================

The top's mutant check passes on the gated RTL, so its 'tool:' row is gone.
The project's own checks pass but the end-of-life view check (below).

Open items of 1.3, on the project's own rows of ``signoff/pending``:

================================================ ========================================================
pending row                                      item
================================================ ========================================================
``checks-eol-views``                             The top's view reads ``scan_out[11]`` 9.3 ps under the
                                                 top's own timing at the check's loaded point, against
                                                 5 ps. The miss lies in the entries that the timer writes
                                                 between its table points, on a path with two long
                                                 coupled nets.
``routed-cells``                                 56,516 routed standard cells at the top against 56,000.
``route-overflow``                               86 tracks over on 79 gcell edges after repair at the top,
                                                 none short of tracks; detailed routing is clean.
================================================ ========================================================

Also open: the partition's view window of ``clk_core`` latency is 0.355 ns
against its 0.35 ns share (the flat skew over both levels is 0.519 ns
against 0.6); the rtl check's 49 top compare points on random simulation;
the partition's own bench alone at a release's bars; the test-enable
mutant of the partition, which the locked bench cannot catch; the instance
count; and the bench time.

Release 1.2
-----------

Release 1.2 is commit ed7e7e8. Its release run, ``make signoff`` on a clean
clone of that commit with an empty build folder and an empty home folder,
took 53 minutes and ended with exit status 0 (run record "Release 1.2").
Later commits change only documents and run records. It recovers area and power at the top. The
partition, its RTL and its views are those of 1.1.

What changed since 1.1, and why:

- The top's constraints cut hold from registers to its scan data pins in
  ``func`` and ``eol``, where the scan enable is held low, and a new project
  check confirms that case on all 8,248 scan flops. Hops along the chains are
  repaired in ``shift`` alone, by a stage of their own with a margin of
  0.08 ns taken from the measured gap between the flow's timer and
  sign-off's. Half of 1.1's hold cells had padded these hops.
- Hold repair at the top uses delay cells in place of chains of the two
  smallest buffers, the placer keeps none of its own buffers, the scan
  enable tree is cut into runs of 8, and memory capture registers are
  pulled to within 250 um of their pins. The partitions' core reset runs on
  a trunk of ``sg13g2_buf_16`` (run record "Top hold cells, repair buffers
  and route overflow").
- The routed ECO and the useful skew step read sign-off's corner
  capacitances, and setup repair before routing keeps 0.15 ns.
- The top's TopMetal1 stripes start at an offset of 21.5, which keeps the
  VSS stripe beside the partitions' east edge; our drop analysis read VSS
  2.200% against the top's 2.0% share without it. A partition's clock
  padding goes on its pin, below its boundary tap, which ended a balance
  that took the core clock to 4.06 ns on one layout (run record "Top drop,
  clock balance and setup margin").

================================== ============= ============= =============
figure                             1.1           1.2           change
================================== ============= ============= =============
top routed standard cells          66,402        55,980        -15.7%
top hold buffers and delay cells   11,922        2,429         -79.6%
top repair buffers                 6,652         5,374         -19.2%
top cell area                      1,154,540 um2 1,055,680 um2 -8.6%
top power                          84.947 mW     82.029 mW     -3.4%
top clock power                    16.813 mW     13.795 mW     -18.0%
top sequential power               13.270 mW     13.292 mW     +0.2%
top combinational power            2.192 mW      2.270 mW      +3.6%
top memory power                   52.672 mW     52.673 mW     0
top setup slack, eol slow          +0.092 ns     +0.049 ns
top hold slack, worst mode         +0.047 ns     +0.001 ns
top route overflow, tracks / edges 63 / 62       229 / 225
partition figures                  as 1.1        as 1.1
================================== ============= ============= =============

================== ============= ==============================================
level              verdict       checks
================== ============= ==============================================
``beam_partition`` SIGNOFF PASS  30 passed; setup +0.113 ns, hold +0.072 ns
``imaging_engine`` SIGNOFF OPEN  30 passed; open: mutants (25 of 30);
                                 setup +0.049 ns, hold +0.001 ns
================== ============= ==============================================

The project's own checks (``make checks``) all pass, the top's drop among
them (VDD 1.456%, VSS 1.434% against its 2.0% share). The top is therefore
not signed off in 1.2.

Open items of 1.2:

================================================ ========================================================
pending row                                      item
================================================ ========================================================
``imaging_engine:mutants:all``                   tool: 25 of 30 mutants caught at the top, 26 needed
                                                 (18 of 20 in control logic). Run again on the sign-off
                                                 command's version 1.6d, as its notes ask of every
                                                 'tool:' row: the proofs still stop at 20 s of CPU, and
                                                 the count is unchanged
================================================ ========================================================

Also open, outside the pending list:

- Clock gating in the partition is not released. The gated RTL, built
  apart from this release, meets every bar of the locked bench, and the gated partition passes its own whole sign-off but for the
  record of 1.1's figures, with its clock and sequential power 44% below
  1.1's (5.455 against 9.731 mW) and a ``clk_core`` skew of 0.325 ns. A top
  built on its views passes sign-off's slack and electrical checks, at
  65.07 mW, but its flat ``clk_core`` skew over both levels is 1.072 ns
  against 0.6 ns and its end-of-life view is not written (run record
  "Partition clock gating").
- The top's global route ends 229 tracks over on 225 gcell edges after its
  repair, worse than 1.1's 63 on 62, with free tracks on every edge and a
  clean detailed route. The best layout of the series reached 41 edges.
- The slack left at the top is smaller than in 1.1: setup +0.049 ns and
  hold +0.001 ns at sign-off.
- The design is larger than planned: 114,772 routed cells and 18 SRAMs
  against the requirements' 68,000 placed instances (floorplan document,
  "Planned size").
- The top's ten bench runs take 45 s by the sign-off command's note in the
  release run, against 40 s (verification document, "Gaps").
- The sign-off command's rtl check leaves 49 of the top's compare points and
  64 of the partition's on 20,000 random cycles rather than a proof.

Release 1.1
-----------

Release 1.1 is commit 07ff69f. Its release run, ``make signoff`` on a clean
clone of that commit with an empty build folder and an empty home folder,
took 72 minutes (run record "Release 1.1"). Later commits change only
documents and run records.

What changed since 1.0, and why:

- The end-of-life views carry the grade's end-of-life derates in every arc.
  The 1.0 views derated only their checks, so a chip timing end of life with
  them read the block's outputs up to 0.50 ns early and had to derate them
  itself. A new project check times each view against its level's own
  end-of-life timing, within 3.3 ps (run record "End-of-life views").
- The top's sign-off configuration sets ``patience = 10``, so that the top's
  checks get ten times the stock time-outs. The mutant proofs' own CPU limit
  of 20 s does not follow it, so the top's survivors are still not settled
  by a proof, and the pending row's reason now starts with 'tool:' (run
  record "Top mutant proofs, equivalence and end-of-life views").
- The top's bench waits less where it only idled, and its late_delays run
  now checks with a timeout that lets the check fail; mutant and coverage
  figures are unchanged.

The RTL, the constraints and both layouts are those of 1.0, and every
figure of both sign-off reports equals 1.0's.

================== ============= ==============================================
level              verdict       checks
================== ============= ==============================================
``beam_partition`` SIGNOFF PASS  30 passed; setup +0.113 ns, hold +0.072 ns
``imaging_engine`` SIGNOFF OPEN  30 passed; open: mutants (25 of 30);
                                 setup +0.092 ns, hold +0.047 ns
================== ============= ==============================================

The project's own checks (``make checks``) all pass: flat timing over both
levels in every mode and corner, utilization, outline and channels, the
trunk report, the drop of both levels, the scan flush of all 12 chains, the
four-state control outputs and the end-of-life views. The top is therefore
not signed off in 1.1.

Open items of 1.1:

================================================ ========================================================
pending row                                      item
================================================ ========================================================
``imaging_engine:mutants:all``                   tool: 25 of 30 mutants caught at the top, 26 needed
                                                 (18 of 20 in control logic). The command's proofs of
                                                 survivors stop at 20 s of CPU whatever the patience,
                                                 so top 3, which it proves equivalent on 54d9e6b, stays a
                                                 survivor; given 1,800 s outside the command no proof
                                                 of a survivor ended with a proof or a counterexample
================================================ ========================================================

Also open, outside the pending list:

- The design is larger than planned: 125,194 routed cells and 18 SRAMs
  against the requirements' 68,000 placed instances (floorplan document,
  "Planned size").
- The top's ten bench runs take 54 s by the sign-off command's note, and
  51.1 s on an idle machine, against 40 s (verification document, "Gaps").
- The top's global route ends 63 tracks over on 62 gcell edges after its
  repair, read from the step's log; detailed routing ends with no violation.
- The sign-off command's rtl check leaves 49 of the top's 28,341 compare
  points, and 64 of the partition's 6,512, on 20,000 random cycles rather
  than a proof, with or without ``patience`` (verification document, "RTL
  and netlist equivalence").

Release 1.0
-----------

Release 1.0 of the imaging engine is the block as it goes to chip
integration: the imaging engine top level (``imaging_engine``) with four
copies of the hardened partition (``beam_partition``) and 18 single-port
512x64 SRAMs, in IHP SG13G2 at 120 MHz, closed to the product's long-life
grade.

Release 1.0 is commit fe577a5. Its release run, ``make signoff`` on a clean
clone of that commit with an empty build folder and an empty home folder,
built both levels from the committed files to GDS with their hand-off views,
ran the sign-off command's whole run on each level, then the project's own
checks (run record "Release 1.0"). The commits after it up to c818670
changed only documents and run records.

The release run gave SIGNOFF PASS for ``beam_partition`` and SIGNOFF OPEN
for ``imaging_engine``, whose only open check is the mutant check, so 1.0 is
not signed off at the top. The project's own checks all passed.

Contents of 1.0
~~~~~~~~~~~~~~~

- The RTL of both levels, the reference model with its cases, the top-level
  testbench and the partition's own bench.
- The constraints of both levels for the ``func``, ``eol`` and ``shift``
  modes, and the long-life grade script.
- The flow: synthesis, scan, floorplan, power grid, placement, clock tree,
  routing and ECO scripts of both levels, and the sign-off configuration.
- The project's own checks, which time both levels flat and measure what
  sign-off leaves out.
- The documents: specification, interface, microarchitecture, floorplan and
  clocking, integration notes, design review, verification, reference model
  and checks.
- The run records, with the end-of-life slack by clock (run record
  "End-of-life slack"), the clock trunk report (run record "Clock trunks") and
  the cell counts (run record "Cell counts").
- The hand-off views that ``make handoff`` writes for both levels: GDS, LEF,
  Liberty at the slow, typical and fast corners and an end-of-life slow view,
  the synthesized and the final netlists, SPEF and the constraints of each
  mode, with the grade script beside them. The integration notes list them.

Verdict of 1.0
~~~~~~~~~~~~~~

================== ============= ==============================================
level              verdict       checks
================== ============= ==============================================
``beam_partition`` SIGNOFF PASS  30 passed; setup +0.113 ns, hold +0.072 ns
``imaging_engine`` SIGNOFF OPEN  30 passed; open: mutants (25 of 30);
                                 setup +0.092 ns, hold +0.047 ns
================== ============= ==============================================

The project's own checks (``make checks``) all pass: flat timing over both
levels in every mode and corner, utilization, outline and channels, the
trunk report, the drop of both levels, the scan flush of all 12 chains and
the four-state control outputs.

Open items of 1.0
~~~~~~~~~~~~~~~~~

One check is open, on its row in the pending list (``signoff/pending``):

================================================ ========================================================
pending row                                      item
================================================ ========================================================
``imaging_engine:mutants:all``                   25 of 30 mutants caught at the top, 26 needed (18 of 20
                                                 in control logic), from the release run; the survivors
                                                 and their reasons are in the verification document
================================================ ========================================================

The partition has no row. Its bench catches 26 of 30 mutants and
17 of 20 in control logic in the release run, with 99.5% of
lines and 99.4% of branches covered.

Also open, outside the pending list:

- The design is larger than planned: 125,194 routed cells and 18 SRAMs
  against the requirements' 68,000 placed instances (floorplan document,
  "Planned size").
- The top's bench takes 55.7 s of simulation for its ten runs in the
  release run, against 40 s (verification document, "Gaps").
- The top's global route ends 63 tracks over on 62 gcell edges after its
  repair (50 on 45 before it), read from the step's log; detailed routing
  ends with no violation.
- The end-of-life views held the grade's derates in their checks, but not in
  their clock-to-output and clock tree arcs. Release 1.1 derates every arc.

Rebuilding
----------

Everything is built from the committed files into ``build/``. The tools and
their versions are listed in the tools folder's README.

========================== ===============================================================
command                    what it does
========================== ===============================================================
``make signoff``           both levels from a clean checkout to GDS with their hand-off
                           views, the sign-off command on each level, then the project's
                           own checks; it fails at the end if any step failed
``make handoff``           the hand-off views of both levels in ``build/handoff/``
``make checks``            the project's own checks on the last build, flat timing
                           included
``make eol-slack``         the run record "End-of-life slack" from both levels' routed
                           timing and the flat check's sessions
``make trunk-report``      the trunk check, and its report into the run record "Clock
                           trunks"
``make eol-view-report``   the end-of-life view check, and its report into the run
                           record "End-of-life views"
``make runs``              the cell counts and the placed timing tables
``make ci``                the test command, as CI runs it
========================== ===============================================================

For a release, ``make signoff`` runs first, then ``make eol-slack``,
``make trunk-report`` and ``make eol-view-report``, whose files in ``runs/``
are committed with the release figures.
