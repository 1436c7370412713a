Release 1.0
===========

Release 1.0 of the imaging engine is the block as it goes to chip
integration: the imaging engine top level (``imaging_engine``) with four
copies of the hardened partition (``beam_partition``) and 18 single-port
512x64 SRAMs, in IHP SG13G2 at 120 MHz, closed to the product's long-life
grade.

.. release commit: to be filled in by the release run

The release is the commit named above, rebuilt from a clean checkout by
``make signoff``. Nothing that the flow builds is committed, so the hand-off
views come from that rebuild.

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

.. figures from the last whole sign-off runs, on the layouts of commit 9a6989d

Neither level is signed off yet.

=================== ================== =====================================================
level               verdict            open checks
=================== ================== =====================================================
``beam_partition``  FAIL               mutants: 25 of 30 caught, 26 needed; the run also
                                       failed on a pending row for its mutant run, which has
                                       since been removed
``imaging_engine``  OPEN               mutants: 23 of 30 caught, 26 needed; levels, which
                                       reads the partition's last whole run
=================== ================== =====================================================

Every other check of both levels passed in those runs: timing in every mode
and corner, clocks, electrical rules, placement, routing, antennas, grid,
static drop, DRC, LVS, equivalence with the RTL, crossings and gate-level
simulation. Every one of the project's own checks passed on the same
layouts, the flat timing check with the constraints of commit f255971
(integration notes, "Timing views and the flat check").

Open items
----------

Each open check has its row in the pending list (``signoff/pending``):

========================================= ========================================================
pending row                               item
========================================= ========================================================
``beam_partition:mutants:all``            25 of 30 mutants caught at the partition, 26 needed; the
                                          survivors and their reasons are in the verification
                                          document
``imaging_engine:mutants:all``            23 of 30 caught at the top, 26 needed
``imaging_engine:levels``                 open until the partition's own whole run passes
``checks-timing``                         flat timing misses on the layouts of commit d48d9ae; the
                                          check passed on the layouts of commit 9a6989d with the
                                          constraints of commit f255971, which the layouts were
                                          not built with
========================================= ========================================================

Also open, outside the pending list:

- The RTL has changed since the layouts of commit 9a6989d (review finding
  16, the surface node row; the arming time-out with ``STATUS.arm_timeout``),
  and so have the top's constraints. The layouts must be rebuilt before
  release, and every figure of this note is refreshed from that run.
- Review finding 17, the turnaround floor of the shared refraction unit.
- The design is larger than planned: 115,330 routed cells and 18 SRAMs
  against the requirements' 68,000 placed instances (floorplan document,
  "Planned size").
- The top's global route leaves an overflow of 10 tracks, though detailed
  routing, DRC and LVS are clean (run record "Top routing past the memory
  column", and run 29 in the run table).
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
