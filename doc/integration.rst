Integration notes
=================

The imaging engine is delivered as one hard block of 2,940.96 by 2,336.04 um
for the chip's top level. It holds its four partitions and its 18 SRAMs, so
nothing inside it is placed, routed or timed at the chip level beyond its
pins. The chip connects the pins on three edges, feeds the supply at the east
and west edges on TopMetal2, and routes nothing over the block.

Figures below come from the release run, ``make signoff`` on a clean clone
of commit fe577a5 (run record "Release 1.0"): the layouts it built, the
views that its ``make handoff`` wrote, the sign-off command's whole runs on
both levels and the project's own checks that followed. The release run of
commit 07ff69f (run record "Release 1.1") gave the same figures, and the
end-of-life views described here are its.

.. figures from the release run of commit fe577a5

Hand-off files
--------------

``make handoff`` gathers the files into ``build/handoff/``. ``LEVEL`` is
``imaging_engine`` for the block and ``beam_partition`` for the partition.
The chip needs the block's files alone for placement, routing and timing. The
partition's files complete the block's netlist, parasitics and layout, since
the top's netlist holds four instances of the partition's module.

=========================== ================================================ ================================================
file                        made by                                          used for
=========================== ================================================ ================================================
``LEVEL.gds``               the GDS merge of the final DEF with the kit's    the chip's layout; the block's GDS already
                            cells and memories, and at the top the           holds the partitions'
                            partition's GDS
``LEVEL.lef``               the abstract of the final database, every layer  chip placement and routing
                            from Metal1 to TopMetal2 obstructed over the
                            outline
``LEVEL_slow.lib``,         a timing model of the final database at each     chip timing; the chip applies its own derates
``LEVEL_typical.lib``,      corner, each in a session of its own with that
``LEVEL_fast.lib``          corner's libraries alone, on the flow's
                            extraction, without derates or a boundary driver
``LEVEL_eol_slow.lib``      the slow model with the grade's end-of-life      end-of-life timing at the slow corner,
                            derates in every arc                             without further derates (see "Timing views")
``LEVEL.v``                 the final netlist, with scan flops, chains,      the chip's netlist, gate-level simulation, LVS
                            clock tree and repair cells, without fill
``LEVEL_synth.v``           synthesis, before the scan flops are swapped in; a reference for equivalence with the RTL
                            the top's holds the partitions as black boxes
``LEVEL.spef``              the flow's extraction of the final database      timing with the final netlist
``LEVEL_func.sdc``,         the timer, from the level's constraints read on  timing the block with its netlist and
``LEVEL_eol.sdc``,          the final database in that mode, with the port   parasitics
``LEVEL_shift.sdc``         budgets written out as numbers
``long_life_grade.tcl``     a copy of the grade script                       derates, transition limits and the trunk rule
=========================== ================================================ ================================================

- The final stage extracts one RC corner, at nominal capacitance, so one
  parasitics file serves all three corners. Sign-off extracts the layout
  again with the same rules and scales the capacitance by 1.12 at the slow
  corner and by 0.88 at the fast one. The chip should time the netlists with the same
  scale. The Liberty views were written at nominal capacitance.
- The top's parasitics cover its own nets. Each copy of the partition takes
  ``beam_partition.spef`` under its instance name (``g_part[0].u_part`` to
  ``g_part[3].u_part``).
- The written constraints carry the derates of the slow corner. At the fast
  corner in ``eol``, the grade derates only the clock path, so the chip reads
  the level's own constraints with the grade there, as sign-off does, or
  applies the grade's fast-corner derates itself.
- Both the boundary driver (``sg13g2_buf_2`` on every input) and the output
  load (20 fF) of the block's closure are in the written constraints.

Pins
----

Signal pins are rectangles of 0.72 by 0.20 um at the die edge (0.20 by 0.72
on the north edge). Positions are in um from the block's lower left corner.
The south edge has no pins.

======= ==================================================== ======== ==========================================
edge    pins                                                 layer    position
======= ==================================================== ======== ==========================================
west    ``sample_data[47:0]``, ``[95:48]``, ``[143:96]``,    Metal3   each group level with its partition: y
        ``[191:144]``                                                 1,984 to 2,024, 1,398 to 1,438, 812 to
                                                                      853 and 226 to 267
west    ``sample_valid``, ``rst_sample_n``                   Metal3   y 1,157.5 and 1,156.7
west    ``clk_sample``                                       Metal5   y 1,168.0
east    ``clk_core``                                         Metal5   y 1,167.2
east    ``line_data[63:0]``, ``line_valid``,                 Metal3   y 1,179 to 1,290
        ``line_first``, ``line_last``, ``line_ready``
east    ``rst_core_n``                                       Metal3   y 1,339.8
north   ``scan_en``, ``test_mode``, ``scan_in[11:0]``,       Metal2   x 1,701 to 2,127
        ``scan_out[11:0]``
north   ``shot_req``, ``shot_angle[3:0]``, ``shot_ack``      Metal2   x 1,845 to 1,900
north   ``clk_reg``, ``rst_reg_n``, ``reg_req``,             Metal2   x 1,956 to 2,098
        ``reg_write``, ``reg_addr[7:0]``,
        ``reg_wdata[31:0]``, ``reg_ack``,
        ``reg_rdata[31:0]``
======= ==================================================== ======== ==========================================

The scan pins and the register port share the north span and interleave
within it. The interface document gives the function of every pin.

Clocks
------

The three clocks are asynchronous to one another, and the block assumes no
phase between them. Each enters on its own edge and is buffered inside the
block, so the chip drives each pin with a single clock net.

.. figures from the views of the release run of commit fe577a5

=============== ========== ========= ===================== ===================== =====================
clock           pin        period    insertion, slow       insertion, typical    insertion, fast
=============== ========== ========= ===================== ===================== =====================
``clk_core``    east,      8.333 ns  2.53 to 2.87 ns       1.62 to 1.85 ns       1.11 to 1.27 ns
                Metal5
``clk_sample``  west,      25 ns     0.99 to 1.05 ns       0.64 to 0.68 ns       0.43 to 0.46 ns
                Metal5
``clk_reg``     north,     40 ns     2.77 to 2.78 ns       1.76 ns               1.22 ns
                Metal2
=============== ========== ========= ===================== ===================== =====================

The insertion delays are the clock tree arcs (shortest and longest) of the
block's Liberty view at each corner, for a rising edge with a 0.1 ns
transition at the pin. They grow by about 0.3 ns at the slow corner as the
transition at the pin grows to 1 ns. Flat over both levels, on sign-off's
parasitics and without derates, ``clk_core`` reaches its 13,798 register,
latch and memory clock pins between 2.696 and 3.071 ns at the slow corner
and between 1.158 and 1.413 ns at the fast one (``make checks-timing``, see "Timing
views").

The chip's own trunk to ``clk_core`` and ``clk_sample`` must follow the
long-life grade's trunk rule, as every trunk net inside the block does: it is
routed on Metal4 and Metal5 only, at twice the layer's width (0.40 um) and
twice its spacing (0.42 um). The grade script creates that rule as
``trunk_2w2s`` (``long_life_trunk_rule``), and the block's pins are on Metal5
so that the chip's trunk meets them without leaving those layers. Inside the
block the trunks run on Metal4 and Metal5 at 0.40 um from the pins to the
partitions' pins and to each partition's first buffer level (run record
"Clock trunks"). ``clk_reg`` drives one tree inside the top from its Metal2
pin and has no trunk.

Resets
------

Each reset is asserted asynchronously and released inside the block through
a synchronizer in every clock that it reaches. Every clock must run while its
reset is low.

================== ============ ==================================================================
reset              min. length  effect alone, in short (the interface document, "Resets", in full)
================== ============ ==================================================================
``rst_core_n``     160 ns       every core register returns to reset and the frame is abandoned;
                                the captures are cleared too; the ray table must be reloaded
``rst_sample_n``   100 ns       the captures are cleared; a capture in progress ends the shot
                                with ``STATUS.sample_fault``
``rst_reg_n``      160 ns       the register port's front end is cleared; core state is kept
================== ============ ==================================================================

Outside shift the constraints time the reset ports from ``clk_core`` with no
outside delay and bound them to 8 ns without clock latency, with no hold
check. In shift, ``test_mode`` takes the resets straight to the registers,
and they are timed like any test input (below).

Port timing
-----------

Each budget is the share of the period that lies outside the block. An input
budget is the latest arrival at the pin after the clock edge, and an output
budget is the time that the pin's path needs outside before the next edge.
Both count from the clock edge as the block's registers see it, at their mean
insertion delay (2.93 ns for ``clk_core`` at the slow corner in ``func``, 3.02
ns in ``eol``, 1.90 ns typical and 1.33 ns fast; 2.85 ns for ``clk_reg`` at
the slow corner, from the top's sign-off run in the release run). The minimum delay of every
port is 0. The block was closed to these budgets:

=========================================================== ============== =============== ==========
ports                                                       clock          ``func``,       ``shift``
                                                                           ``eol``
=========================================================== ============== =============== ==========
``sample_data``, ``sample_valid`` (in)                      ``clk_sample`` 10.0 ns         15.0 ns
``line_ready`` (in), ``line_data``, ``line_valid``,         ``clk_core``   4.2 ns          15.0 ns
``line_first``, ``line_last`` (out)
``shot_ack`` (in), ``shot_req``, ``shot_angle`` (out)       ``clk_core``   3.75 ns         15.0 ns
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``     ``clk_reg``    16.0 ns         15.0 ns
(in), ``reg_ack``, ``reg_rdata`` (out)
``scan_in`` (in), ``scan_out`` (out)                        ``clk_core``   2.5 ns          15.0 ns
``scan_en``, ``test_mode`` (in)                             ``clk_core``   held at 0       15.0 ns
``rst_core_n``, ``rst_sample_n``, ``rst_reg_n`` (in)        ``clk_core``   0, bounded to   15.0 ns
                                                                           8 ns
=========================================================== ============== =============== ==========

In ``shift`` every clock has a period of 50 ns and ``scan_en`` and
``test_mode`` are held at 1. ``eol`` differs from ``func`` only in the grade's
end-of-life derates.

Start-up sequence
-----------------

The firmware must:

1. release the three resets, in any order;
2. write the row times, the speed ratio, the time-zero offset, the record
   timeout, the aperture and the 16 element weights, if the reset values do not
   fit the probe and the part;
3. load the ray table (receive fan, 64 words from address 256, and the 11
   plane-wave directions from address 320) through ``TABLE_ADDR``,
   ``TABLE_DATA_LO`` and ``TABLE_DATA_HI``;
4. set ``CTRL.run``.

The first frame then rebuilds the water-only grids before it requests its
first shot. Later changes to the geometry registers take effect at the next
frame start, with a rebuild first. The ray table can only be changed while
``STATUS.busy`` is clear, and it must be loaded again after every core reset.

Rules for the surroundings
--------------------------

- The pulser must hold ``shot_ack`` low until it fires the requested angle, and
  may take any time to do so; the record timeout counts from the request.
- The ADC deserializer must raise ``sample_valid`` with the first sample after
  firing, hold it for at least 1,024 samples, and drop it for at least one
  sample period before the next firing. The engine requests a shot only once
  every capture has seen ``sample_valid`` low, so a record may be of any
  length. If ``sample_valid`` does not fall, the frame waits with its captures
  armed and no shot requested, and ``STATUS.busy`` stays set. When no shot has
  been requested 4,096 core cycles (34.1 us) after an arming, because the
  captures are not all ready or ``shot_ack`` has not fallen since the last
  shot, the sequencer sets ``STATUS.arm_timeout`` once and gives the start
  again, but the frame is not abandoned. It goes on as soon as the captures
  see ``sample_valid`` low. A sample-domain reset ends the wait with
  ``STATUS.sample_fault`` and an abandoned frame, and a core reset ends it as
  it ends any frame. To end the wait with no frame after it, the surroundings
  clear ``CTRL.run`` before the sample-domain reset.
- The frame memory may hold ``line_ready`` low for any time. A frame's lines are
  sent in order, and the next frame's image is not started until the last word
  has left.
- The register master keeps to the four-phase handshake of the interface
  document and drops ``reg_req`` while ``rst_reg_n`` is low. ``clk_reg`` may
  stop while ``reg_req`` and ``reg_ack`` are low.
- ``scan_en`` and ``test_mode`` must be held low outside test. The
  functional constraints take both as constant 0.

Test
----

Scan has twelve chains, shifted with ``scan_en`` and ``test_mode`` high and
all three clocks pulsed together from one tester clock of up to 20 MHz. Every
chain starts and ends on a ``clk_core`` flop, and where a chain passes from
one clock to another a lockup latch (``sg13g2_dllrq_1``) follows the last
flop of the first clock; the latches add no shift. ``test_mode`` also opens
every clock gate and takes the raw reset ports to the registers. Chains
``2p`` and ``2p+1`` run through partition copy ``g_part[p].u_part``; copy 0
is the northern one.

.. chain figures from the chain listings of the release run of commit fe577a5

================ ============================== ============ =============================== =================
chains           ports                          flops        clocks                          lockup latches
================ ============================== ============ =============================== =================
0, 2, 4, 6       ``scan_in``/``scan_out`` of    928 each     476 ``clk_core``, 452           2, after flops
                 the chain                                   ``clk_sample``                  235 and 687
1, 3, 5, 7       the same                       927 each     ``clk_core``                    none
8                ``scan_in[8]``,                2,128        2,043 ``clk_core``, 85          2, after flops
                 ``scan_out[8]``                             ``clk_reg``                     453 and 538
9, 10, 11        the same                       2,040 each   ``clk_core``                    none
================ ============================== ============ =============================== =================

The longest chain, 2,128 flops, sets the shift length. The lengths and the
order come from the stitching steps' listings (``build/LEVEL/scan_chains.tsv``).
The project's scan flush check shifted a pattern through all twelve chains of
the block's final netlists in the simulator; each came out after exactly its
listed length, with every flop in its listed place (``make checks-scan`` in
the release run).

Power
-----

The block's supply pins are its TopMetal2 straps, 4.0 um wide at a pitch of
60 um for each net, running over the whole width: 38 of ``VDD`` (y 63.78 to
2,283.78) and 39 of ``VSS`` (y 33.78 to 2,313.78). The chip feeds them at
both ends, on the east and west edges, where each strap ends in a pin shape
of 2.0 by 4.0 um at x 0 and at x 2,938.96. The top's sign-off analyzed the
drop with its supplies at exactly these 76 ``VDD`` and 78 ``VSS`` points
(``[power]`` of the top's sign-off configuration). The TopMetal1 stripes
below are part of the pins but lie under the obstruction, so the chip
reaches them only through the straps.

The specification allows 3% of static drop per rail through both levels,
1.0% in the partition and 2.0% in the top, measured from ideal supplies at
the feed points:

.. figures from the sign-off runs and make checks-power in the release run of commit fe577a5

=========================================== ============= ============= ======================
analysis                                    ``VDD``       ``VSS``       power
=========================================== ============= ============= ======================
sign-off, partition                         0.030%        0.028%        13.10 mW, workload
sign-off, top                               0.181%        0.227%        84.95 mW, workload
our own, top alone                          1.151%        1.721%        default activity
our own, both levels added at the worst     1.012%        1.216%        default activity
partition copy (``g_part[2]``)
=========================================== ============= ============= ======================

The block therefore uses at most 1.72% of the 3% on our own analysis, whose
default activity draws more power than the workload, and about 0.26% on
sign-off's. If the chip holds the whole path from its pads to the cells to
3%, its own grid up to the strap ends has about 1.28% per rail left. Our own
analysis is the project checks document's supply check (``make
checks-power``), at the typical corner. The top's TopMetal1 stripes lie at a
pitch of 36.9 um, denser than the partition's 49.2 um, since at 49.2 the
top alone read 2.389% on ``VSS`` in its dense logic (run record "Top sizing
on sign-off's parasitics, trunk stubs and grid pitch").

Sign-off puts the block's power on the workload's activity at 84.95 mW
(typical corner): 52.67 mW in the memories and the partitions, each partition
counted at the 13.10 mW of its own run, 16.81 mW in the clock network, and
0.02 mW of leakage. The activity comes from a simulation without cell
delays, so glitch power is left out.

Routing and blockages
---------------------

The abstract obstructs every layer from Metal1 to TopMetal2 over the whole
outline, so the chip runs no wire and no strap over the block. Inside, the
signals use Metal2 to Metal5 at both levels, and the grids use Metal5 (over
the memories), TopMetal1 and TopMetal2. The chip's wires reach the signal
pins from outside the edge: Metal2 on the north edge, Metal3 on the east and
west edges, and Metal5 for the two clock pins. Each input port has an antenna
diode beside its first gate inside the block, and the LEF gives the antenna
areas of every pin.

Timing views and the flat check
-------------------------------

The top was closed, at sign-off and in the flow, with each partition seen
through the partition's Liberty views. Sign-off does not compare those views
with the partition's layout, so a path that runs through both levels, or a
clock arrival that the views round off, is timed only as far as the views
describe it. The project's flat timing check covers that gap (project checks
document, "Flat timing"): it links both levels' sign-off netlists, gives each
of the four copies the partition's parasitics, and times every mode at the
slow and fast corners with the top's constraints and the grade. In the
release run it passed in every session:

.. figures from make checks in the release run of commit fe577a5

====== ======== ============== ============= =====================================
mode   corner   worst setup    worst hold    where
====== ======== ============== ============= =====================================
func   slow     +0.680 ns      +0.302 ns
func   fast     +2.743 ns      +0.113 ns
eol    slow     +0.091 ns      +0.153 ns     setup: the tracker's slope into its
                                             divider
eol    fast     +2.668 ns      +0.047 ns     hold: a scan input of the tracker's
                                             divider, from a memory's capture
                                             register
shift  slow     +6.471 ns      +0.302 ns
shift  fast     +7.427 ns      +0.113 ns
====== ======== ============== ============= =====================================

Its ``clk_core`` skew was 0.375 ns at the slow corner and 0.255 ns at the fast
one, with an insertion delay of 3.071 ns, against 0.6 ns and 5.1 ns. The
check also covers the one place where the views are known to read short:
a partition's view takes the partition's own clock latency off the arcs of
its reset pins, which the reset ports' bound without clock latency does not
credit. Flat, the path from ``rst_core_n`` into a partition's reset
synchronizers read 1.0 ns longer than through the view, so the top's
constraints bound the reset ports to 6.8 ns into the partitions' reset pins
and to 8 ns elsewhere (run record "Top sizing on sign-off's parasitics,
trunk stubs and grid pitch"). A chip that times the block by its views
should keep that tighter bound.

End-of-life slack by clock, for each level and flat, is tabled in the run
record "End-of-life slack" (``make eol-slack``).

The end-of-life view (``LEVEL_eol_slow.lib``) carries the grade's
end-of-life derates in every arc, so a chip times end of life with it as
delivered and applies no derate of its own to the block. The timer that
writes the views derates the checks it derives from paths (setup, hold,
pulse width, period) but not the clock-to-output and clock tree arcs, and
it writes each delay table on points of its own choosing, leaving out those
where it judges the delay straight (on the top's ``scan_out[11]`` the level's
own delay bends by 4 ps on each axis between the points it kept). The view
script therefore writes those arcs again from the level's own end-of-life
timing, on a grid of seven clock transitions (0 ns, then the standard
cells' table points up to 1.0 ns) and, for an output, seven loads (the
output's own capacitance, then the standard cells' points from 0.0234 to
0.3 pF): each entry is the level's derated figure at that point. The
written arc must first start where the level's own timing without derates
starts, which shows that it is the same path. At the top, the part of a
clock tree arc inside a partition is the partition view's latency, which the
top's own timing does not derate either. A clock that reaches only
partitions (the top's ``clk_sample``) is not in the level's latency report,
so its clock tree arcs keep the timer's points, moved by the derates' change
at the latest or earliest partition and with their steps scaled by the
grade's cell factor (1.12 late, 0.95 early).

The project check "End-of-life views" times each view alone, with
propagated clocks and no derate, against its level at the slow corner with
the grade, on input-to-register, register-to-output and clock tree paths at
three loads and transitions. The views agree within 0.6 ps (run record
"End-of-life view tables"). The 1.0 views read the outputs up to 0.50 ns early at
end of life. Note that the timer reads a view's arcs relative to the block's
clock pins only with propagated clocks: with ideal clocks it takes the
view's clock tree latency off every arc. Neither level has a path from an
input to an output.

Grade script
------------

``long_life_grade.tcl`` is the product's long-life grade, which both levels'
constraints source and the flow reads too. It takes the mode from
``SIGNOFF_MODE`` (``func``, ``eol`` or ``shift``) and the corner from
``SIGNOFF_ROLE`` (``slow`` or ``fast``), as a Tcl variable or from the
environment, and defaults to ``func`` at the slow corner.

- On-chip variation: early 0.95 and late 1.05 on cell and net delays in every
  mode.
- End of life: at the slow corner a late derate of 1.12 on every cell, at the
  fast corner 1.12 late on the clock path's cells only, since clock cells age
  while they are gated.
- Transition limits in every mode: 1.0 ns on data nets and 0.5 ns on clock
  nets.
- ``long_life_trunk_rule`` creates the non-default rule ``trunk_2w2s``, twice
  the width and spacing on Metal4 and Metal5, for the clock trunks. The clock
  tree step calls it; the timers never do.
- With ``SDC_TIMING_VIEW`` set in the environment, no derate is applied, so
  that a timing view is written without them and the level that reads it
  derates its arcs once.
