Reference model
===============

The reference model is the imaging engine's function written in Python, bit
for bit as the Imaging engine specification defines it. Every figure that the
RTL reproduces is computed with Python integers, so a mismatch in the testbench
points at the RTL or at the specification, never at rounding in the model. The
same package synthesizes the echoes of a scene and writes the testbench's
inputs and expected line stream into ``tests/cases/``.

Organisation
------------

================================ ===============================================================
file                             contents
================================ ===============================================================
``model/engine.py``              the function, one entry point per RTL unit, and the frame run
``model/scene.py``               ray table as software loads it, and synthetic echoes (floating point)
``model/gen_cases.py``           case definitions, file writers and the check of each case's claim
``model/test_model.py``          the model's own tests
================================ ===============================================================

The entry points of ``engine.py`` follow the units, so that a unit bench can
compare one unit at a time:

==================== ==============================================================
function             unit
==================== ==============================================================
``interp_time``      both interpolators, one pixel from 256 nodes indexed 16k+j
``lane_value``       one channel of a partition lane
``partial_sum``      the partition's partial sum from its two RF buffers
``compound_add``     the compound update
``track``            the tracker, returning ``zs``, ``sin_a`` and ``cos_a``
``march_grids``      one march of the ray marcher, water-only or refracted
``deposit``          deposition of one source's fan onto 256 nodes
``run_frames``       whole frames, with per-frame debug results
==================== ==============================================================

Each function's arguments are given in its docstring.

Registers are passed as a dict by name (``WATER_ROW_TIME``, ``APERTURE`` and so
on), with ``WEIGHT`` a list of 16. A record is ``record[channel][sample]`` of
signed 12-bit samples, and ``run_frames`` takes 11 records a frame in shot
order (angles 8, 9, 10, then 0 to 7). Its optional ``changes`` argument maps a
frame number to the register writes made while that frame runs. They reach the
shadow copies only, so they apply from the next frame on. The debug results of
a frame hold the interface image, the profile, the normals, the water-only and
refracted grids, the final image and counters (no-path nodes, dropped rays,
saturating adds, delays at the end of the record).

Running
-------

From the repository root::

    python3 -m model.gen_cases              # all cases into tests/cases/
    python3 -m model.gen_cases steep        # one case
    python3 -m unittest model.test_model    # the model's tests

The generator prints, for each frame, the profile range, the dropped rays, the
no-path nodes of each grid group, the delays with integer part 1,022, 1,023 and
beyond, and the saturating adds. It then checks that each case exercises what
it is meant to, and exits with an error if one does not. It is deterministic:
two runs give identical files. The model takes 1.2 to 1.9 s a frame on one
thread of the development machine, and the whole generation about 25 s.

Figures of the scene
--------------------

Only the synthetic scene needs figures that are not in the model's function.
They are typed in ``model/scene.py``:

======================== ============== ==========================================================
figure                   value          source
======================== ============== ==========================================================
line and row pitch       0.4, 0.1 mm    Imaging engine specification, Geometry and units
element pitch            0.8 mm         Imaging engine specification, Geometry and units
sample rate              40 MHz         Imaging engine specification, introduction
sample width             12 bits        Imaging engine specification, Acquisition
water and steel speed    1,480, 5,900   Interface, Registers (the reset values' basis), m/s
pulse                    5 MHz, 60 %    centre frequency and fractional bandwidth chosen for the scene
======================== ============== ==========================================================

The ray table is built as software would build it. The receive fan has 64 rays
with tangents evenly spaced over plus and minus 30 degrees in water. A wider
fan wastes rays beyond the critical angle (14.5 degrees in steel), and a
narrower one shrinks the water-only receive grids used for the interface image.
Angles 0 to 7 are the water directions whose refracted angles under a level
surface are evenly spaced from -30 to +30 degrees, and angles 8 to 10 are -5, 0
and +5 degrees. Row times and the speed ratio are rounded to the nearest code.

The echoes are first arrivals. The surface is a line of scatterers 0.02 mm
apart, lit by the plane wave where its launch point lies between ray 0 and ray
63. Flaw paths through the surface are found by Fermat's principle over the
same points. The time-zero offset delays every echo, as the pulser's delay
would. There is no attenuation, transmission loss or mode conversion, and the
noise is Gaussian with a fixed seed.

Rules the model fixes
---------------------

Where the specification leaves a choice open, the model takes the rule below.
The RTL must follow the same rule to match.

- The deposition's set of written columns and its order test are kept per
  node row, and a taken pair writes its columns lowest first. Which pair or
  the final fill writes a node above the surface node does not change its
  value, so the model leaves those to whichever comes first.
- In the water march, ``dzf`` can be negative. The crossing test uses the
  nearest line of the step, so when that line changes between steps the new
  line's profile can lie above the previous step (``n = 36``, ``p = 2220``,
  ``dzf = -20`` in the steep case). The formulas are applied unchanged, with
  every shift of a negative product rounding towards minus infinity.
- Register values are cut to their widths when a frame takes them: 16 bits for
  the row times, the speed ratio and ``T0_OFFSET``, 24 bits for
  ``RECORD_TIMEOUT``, 10 for ``APERTURE`` and 8 for each weight.

Case files
----------

Each case is a folder of ``tests/cases/`` holding hexadecimal files, one word a
line, without comments:

==================== ========= ==================================================================
file                 digits    contents
==================== ========= ==================================================================
``meta.hex``         8         frames F, register writes W, records (11 F), stream words (2,048 F)
``regs.hex``         10        ``{addr[7:0], data[31:0]}``, applied in order before ``CTRL.run``
``records.hex``      48        11 F records of 1,024 lines, channel c in bits 12c+11:12c
``lines.hex``        16        the expected stream, frame by frame, line 0 word 0 first
``frame_regs.hex``   12        ``{frame[7:0], addr[7:0], data[31:0]}``, last line all ones
==================== ========= ==================================================================

The register writes are the row times, the speed ratio, ``T0_OFFSET``,
``RECORD_TIMEOUT`` (0x8000, to leave room for a slow acknowledge),
``APERTURE``, the 16 weights, then ``TABLE_ADDR`` = 256 and 64 pairs of
``TABLE_DATA_LO`` and ``TABLE_DATA_HI``, then ``TABLE_ADDR`` = 320 and 11 pairs.
Records are in shot order, frame after frame.

``frame_regs.hex`` exists for the configuration-change case only. Each line is
a register write that the testbench makes while frame ``frame`` runs, after
that frame's first shot request and before its last stream word. The expected
stream has them take effect in the next frame. A line with all bits set ends
the list.

Cases
-----

All cases but ``level_pair``, ``long_march`` and ``crossing`` use the same
ray table, and all but the saturation, ``long_march`` and ``crossing`` cases
share the workload's registers: ``T0_OFFSET`` 320 (5 samples), ``APERTURE`` 64 and a
taper of weights from 64 at the array's ends to 128 in the middle. Figures are
those printed by the generator.

=================== ====== ========================================================================
case                frames what it exercises
=================== ====== ========================================================================
``workload``        2      A surface 3.5 mm deep, tilted 3 degrees on a 60 mm radius, moving to
                           3.8 mm and 4 degrees on a 50 mm radius in frame 1, with five point
                           flaws. Profiles span rows 34.2 to 39.1 and 36.1 to 43.3. Refracted
                           grids have 405 and 992 no-path transmit nodes and 508 and 556
                           no-path receive nodes. No pixel saturates.
``steep``           1      A surface tilted -18 degrees on an 80 mm radius that rises above row
                           16 at line 31, into the rows that the water-only receive grids cannot
                           reach. 327 of the 512 plane-wave rays and 688 of the 1,024 element rays
                           are dropped beyond the critical angle, leaving 1,244 of 2,048 transmit
                           nodes and 1,840 of 4,096 receive nodes with no path.
``empty_iface``     1      Interface records of zero. The interface image is zero, so every
                           line's peak is row 0 and the profile is zero. The metal shots come from
                           the scene of the workload's first frame.
``saturation``      1      Full-scale surface echoes, flaws at 1,500 and every weight at 255 with
                           ``APERTURE`` 0. 595 adds saturate high and 545 low, and 309 pixels end
                           at a limit.
``late_delays``     1      ``T0_OFFSET`` of 540 samples. Over the metal sweeps 2,408 channel
                           delays have integer part 1,022, 2,366 have 1,023 and 44,463 lie
                           beyond.
``config_change``   2      During frame 0 the water row time changes to that of 1,500 m/s and
                           eight weights change. Frame 1 is synthesized at 1,500 m/s. The
                           generator checks that frame 1 differs from a run without the writes
                           and that frame 0 differs from a run that takes them at once.
``node_row``        1      A level surface 3.2074 mm deep, which the tracker places exactly on
                           node row 2 (``zs`` of 2,048) in 8 of the 16 node columns and within
                           9 units (0.14 row) of it in the others. The generator checks that rows 32 to 47
                           between two such columns have receive times, which they lacked while
                           the surface node could lie on the surface.
``level_pair``      1      Its own ray table: the receive fan spans 26.5 degrees each way, and
                           its first two rays have the same tan (-0.5) and a secant one step
                           apart, so in the water-only march they meet node column ``e - k`` on
                           node row ``k`` at one X and at different times, the case where the
                           deposition takes ``f = 0``. Weights differ for every element (40 +
                           13e). Of the 120 such pairs, 54 lie on node rows 1 to 4, which the
                           interface sweep reads. The generator checks that there are at least
                           10 there and that swapping the two rays changes the frame.
``long_march``      1      The slowest ray march that a search over scenes found, with its own
                           ray table and speeds: a receive fan of 55.8 degrees onto aluminium
                           (6,320 m/s) under 2.3 mm of water (1,409 m/s), on a surface tilted
                           -0.7 degrees. The generator checks that over three quarters of the
                           receive rays lie beyond the critical angle and that the surface lies
                           at least 16 rows deep on every line. The testbench holds its
                           turnaround to 40,000 cycles (35,672 on commit 046d7f5).
``crossing``        1      Its own ray table and the reset registers: steel 3.978 mm deep at line
                           0 and 3.594 mm at line 31, a receive fan even in angle over plus and
                           minus 30 degrees, every metal-path angle at 1.1 degrees in water,
                           interface angles -10, 0 and 10 degrees, and one flaw at line 26, row
                           170. The tracked profile ripples by up to a row, which turned the
                           normals by up to 10 degrees when the slope was taken across two lines.
                           The generator checks that the profile spans at most 5 rows and that
                           node rows 7 to 12, columns 3 to 12 of every transmit grid hold a time.
=================== ====== ========================================================================

Model tests
-----------

Each test also runs its check on a deliberately wrong input and asserts that
the check fails there, so every check is seen to fail on every run.

============================ ============================================= ===================================
test                         checks                                        deliberately wrong input
============================ ============================================= ===================================
``EdgePixelTest``            line 31 and rows 241 to 255 against a         an interpolator without the node
                             linear field (exact) and a point source's     limit of 14, reading past the
                             water times (within one sample), and the      lattice
                             incremental form along the rows
``NoPathTest``               water-only receive grids against the fan's    the same grids with their no-path
                             cone, a fan wholly beyond the critical        nodes read as stale zeros
                             angle, and a hand-made fan with a dropped
                             ray
``RefractionTest``           refracted grids under a level surface, 3 mm   the march with the metal row time
                             and more below it, within half a sample of    of 6,200 m/s
                             Fermat's times (transmit and receive)
``SurfaceExtrapolationTest`` pixels 1 to 7 rows below a level              the march without the surface
                             surface at row 40 on the vertical angle,      extrapolation, which leaves them
                             against water plus metal row times (within    with no path
                             2/64 sample)
``SurfaceNodeRowTest``       level surfaces at 16.0, 16.25 and 32.0 rows:  the surface node on the surface
                             every element has receive times within 8      (``(zs + 1023) >> 10``), which
                             lines of its own in the 16 rows below; at     leaves rows 16 to 31 and 32 to 47
                             17 and 24 rows at most 10% of the receive     with no receive time; a margin
                             times inside the aperture lie over 2 samples  of 16 rows, which puts 24% and
                             from Fermat's                                 19% over 2 samples
``CrossingRayTest``          a fan whose first three rays cross it takes   the deposition with one advancing
                             no column of the straight rays, a crossing    pointer a node row and the slope
                             of half a line still carries its column,      across two lines with a doubled
                             and on the crossing case's surface and on     edge difference (over 8,000 of
                             nine plain surfaces (3.0, 3.78 and 4.3 mm,    16,160 times wrong, flaw at row
                             slopes 0, -0.031 and 0.05, metal-path         166); the order test without its
                             angles -8 to 8 degrees in water) the          margin, which leaves the crossing
                             transmit times in lines 6 to 25, rows 100     of half a line with no path
                             to 200 lie within 3 samples of Fermat's
                             (all on the first, 99% on the others) and
                             the flaw is imaged within a pixel of line
                             26 (rows within 1 and 3)
``FlatEnvelopeTest``         flat and symmetric envelopes give the peak    a fit that takes the last of equal
                             row, a two-row plateau its middle, and an     maxima
                             empty image a zero profile and level normals
``FirstShotTest``            angles 8 and 0 give the same image over any   a compound update that always adds
                             stored values, and a later angle does not
``LaneTest``                 word 255 repeats sample 1,023, integer part
                             1,022 is read, and 1,023 is out of range
``WorkloadCaseTest``         the committed workload files equal a fresh    the expected files with one bit
                             generation, and prints the case's figures     flipped
============================ ============================================= ===================================

The generator's claim checks stopped the first settings of three cases, which
were then changed: the steep case at a 14 degree tilt (1,002 no-path receive
nodes against a limit of 1,500), the saturation case with flaws shallow enough
to pull the tracked profile down to row 62 (no saturation at all), and the
late-delay case at a 480-sample offset (no integer part of 1,022 or more).

What the model does not check
-----------------------------

The model gives the function only. It has no cycles, so it does not check the
sweep and turnaround budgets, the order of grid writes, the handshakes, the
resets, record timeouts and abandoned frames, stream back-pressure, the
rejection of table writes during a frame, or the status and cycle registers.
The testbench covers those against the interface document.

The scene's physics is approximate, and its floating-point synthesis could
round a sample differently on another platform. This changes only the records,
never the agreement between the model and the RTL, because records and expected
lines are generated together. ``WorkloadCaseTest`` would then report the
difference. Images are checked by eye for
plausibility only: the flaws appear at their positions in the workload, and no
figure of image quality is claimed.
