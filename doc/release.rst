Releases
========

The imaging engine goes to chip integration as the top level
(``imaging_engine``) with four copies of the hardened partition
(``beam_partition``) and 18 single-port 512x64 SRAMs, in IHP SG13G2 at
120 MHz, closed to the product's long-life grade. Nothing that the flow
builds is committed, so the hand-off views of a release come from a rebuild
of its commit by ``make signoff`` or ``make handoff``.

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
