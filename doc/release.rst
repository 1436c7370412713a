Release 1.0
===========

Release 1.0 of the imaging engine is the block as it goes to chip
integration: the imaging engine top level (``imaging_engine``) with four
copies of the hardened partition (``beam_partition``) and 18 single-port
512x64 SRAMs, in IHP SG13G2 at 120 MHz, closed to the product's long-life
grade.

Release 1.0 is commit fe577a5. Its release run, ``make signoff`` on a clean
clone of that commit with an empty build folder and an empty home folder,
built both levels from the committed files to GDS with their hand-off views,
ran the sign-off command's whole run on each level, then the project's own
checks (run record "Release 1.0"). Later commits change only documents and
run records.

The release run gave SIGNOFF PASS for ``beam_partition`` and SIGNOFF OPEN
for ``imaging_engine``, whose only open check is the mutant check, so 1.0 is
not signed off at the top. The project's own checks all passed.

Nothing that the flow builds is committed, so the hand-off views come from a
rebuild of the release commit by ``make signoff`` or ``make handoff``.

Contents
--------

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

Verdict
-------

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

Open items
----------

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
- The end-of-life views hold the grade's derates in their checks, but not in
  their clock-to-output and clock tree arcs (integration notes, "Timing
  views and the flat check").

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
``make runs``              the cell counts and the placed timing tables
``make ci``                the test command, as CI runs it
========================== ===============================================================

For the release, ``make signoff`` runs first, then ``make eol-slack`` and
``make trunk-report``, whose files in ``runs/`` are committed with the
release figures.
