Release 1.0
===========

Release 1.0 of the imaging engine is the block as it goes to chip
integration: the imaging engine top level (``imaging_engine``) with four
copies of the hardened partition (``beam_partition``) and 18 single-port
512x64 SRAMs, in IHP SG13G2 at 120 MHz, closed to the product's long-life
grade.

The RTL and the layouts of both levels are those of commit 0102421. Later
commits change only documents and the pending list.

The whole sign-off runs on these layouts (``signoff run --record``, into
``build/signoff/<level>``) gave SIGNOFF PASS for ``beam_partition`` and
SIGNOFF OPEN for ``imaging_engine``, so 1.0 is not signed off at the top.
``make signoff`` from a clean clone was not run on the release commit.

Nothing that the flow builds is committed, so the hand-off views come from a
rebuild of the release commit from a clean checkout by ``make signoff``.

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
``beam_partition`` SIGNOFF PASS  29 passed; setup +0.113 ns, hold +0.072 ns
``imaging_engine`` SIGNOFF OPEN  27 passed; open: mutants (24 of 30), slack
                                 (setup -0.029 ns at end of life, slow), electrical
                                 (one net at 1.118 ns of slew); hold +0.086 ns
================== ============= ==============================================

The project's own checks (``make checks``) pass for utilization, outline and
channels, the scan flush of all 12 chains and the four-state control
outputs, and fail for flat timing, the trunk report and the top's drop on
our own analysis, each with its row below.

Open items
----------

Each open check has its row in the pending list (``signoff/pending``):

================================================ ========================================================
pending row                                      item
================================================ ========================================================
``imaging_engine:mutants:all``                   24 of 30 mutants caught at the top, 26 needed (18 of 20
                                                 in control logic), from the mutant check on commit
                                                 046d7f5; the survivors and their reasons are in the
                                                 verification document
``imaging_engine:electrical:slew/MODE/slow``     one net from a repair buffer into a slew buffer reads
                                                 1.099 and 1.118 ns against 1.0 ns at the slow corner
                                                 in the ``func``, ``eol`` and ``shift`` modes, from the
                                                 top's whole run on the layout of commit 0102421
``imaging_engine:slack:setup/eol/slow``          -0.029 ns on 3 of 17,594 endpoints (``u_tracker``'s
                                                 profile into a ray lane's divisor), from the same run
``checks-timing``                                flat timing over both levels meets every mode and
                                                 corner but end-of-life slow, where it reads the top's
                                                 -0.029 ns path above (final layouts, ``make checks``)
``checks-trunks``                                one 0.07 um piece of the core clock's entry net on
                                                 Metal5 at 0.20 um, under the trunk width of 0.40 um
``checks-power``                                 the top's VSS drop reads 2.389% on our own analysis
                                                 against its share of 2.0%; sign-off's analysis passes
================================================ ========================================================

``MODE`` stands for each of the three modes, which have a row each, and the
corner keys are shortened to ``slow``. The partition has no row left. Its
bench catches 27 of 30 mutants and 17 of 20 in control logic (``signoff run
signoff/beam_partition.toml --only mutants`` on commit 54f9ec1), with 99.5%
of lines and 99.4% of branches covered, and its whole sign-off run on the
final partition layout gave SIGNOFF PASS.

Also open, outside the pending list:

- The design is larger than planned: 123,182 routed cells and 18 SRAMs
  against the requirements' 68,000 placed instances (floorplan document,
  "Planned size", counted on the final layouts of commit 0102421).
- The top's bench takes 60.8 s of simulation for its ten runs on commit
  046d7f5, against 40 s (verification document, "Gaps").
- The top's global route ends 32 tracks over on 32 gcell edges after its
  repair (42 on 40 before it), read from the step's log; detailed routing
  ends with no violation.
- The end-of-life views hold the grade's derates in their checks, but not in
  their clock-to-output and clock tree arcs (integration notes, "Timing
  views and the flat check").
- The integration notes still give the figures of the layouts of commit
  9a6989d where a paragraph says so (scan chains, drop, hand-off views and
  flat timing). The release run refreshes them.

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
