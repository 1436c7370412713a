Floorplan and clocking
======================

The imaging engine is laid out as four copies of the hardened partition
``beam_partition``, stacked on the west edge of the die, and the top's own
column to their east. The partition's samples enter straight from the west
pins, and everything else that a partition exchanges with the top crosses its
east edge into a spine of logic beside it. The top's six memories stand along
the east edge of the die.

All sizes below are in micrometres. A placement site is 0.48 wide and a row
3.78 high, so outlines are multiples of both.

Partition
---------

Outline
~~~~~~~

The width is set by the two RF buffers, which sit side by side on the north
edge. Each memory is 784.48 by 191.34, so the two need 1,568.96; a gap of
25.76 between them and a margin of 7.68 at each side give a core 1,595.04
wide and a die 1,610.40 wide.

The height follows from the area at 56% routed utilization, counted as the
routed standard-cell area over the core less the memories. Tree, repair and
hold buffers are not in the synthesized netlist, so the routed area is taken
as the synthesized area with scan, plus 15 to 20%.

================================================ ============
item                                             area (um2)
================================================ ============
synthesized cells, 9,917 with 1,855 flops        165,391
scan flops in place of plain ones (+14.5 each)   26,900
with scan                                        192,300
routed, at +20% for tree and repair              230,800
core less memories at 56%                        412,100
three memories                                   450,300
core                                             862,400
================================================ ============

A core of 862,400 over 1,595.04 is 540.7 high, which rounds to a core of
143 rows (540.54) and the die, with two rows of margin at the north and south edges,
147 rows (555.66). The partition is therefore 1,610.40 by 555.66. The plan's
1,610 by 660 rested on an estimate of 290,000 synthesized; the landed RTL
needs 104 less height. At detailed placement the cells take 206,200, which is 50.3%
of the core less memories. Routed, with the clock trees, repair and hold
buffers and the port diodes, and without fill, they take 228,700 in 14,698
cells, which is 55.5% of the core less memories against the 56% planned.

The outline is fixed at RTL freeze from the first routed pass, by the same
rule.

Memories
~~~~~~~~

- RF buffer 0 and RF buffer 1 sit on the north edge, flush with the core's
  west and east sides, upright (R0), so their pins face south onto the lanes.
- The receive-time grid sits in the middle of the south edge, mirrored (MX),
  so its pins face north onto the interpolator.
- Rows stop 10 short of a memory's pin edge and 5 short of its sides. The
  gap between the RF buffers is a placement blockage, since a cell there
  could reach the logic only across a pin edge.

The scripts find the memories by query: the two under an ``rf`` instance are
the RF buffers, and the other is the grid.

Between the memories runs a band 136 high, from 208.9 to 345.3, which holds
the two lanes under their RF buffers; the interpolator and the capture fill
the areas west and east of the grid.

Pins
~~~~

=========== ============================================================= ========
edge        pins                                                          layer
=========== ============================================================= ========
west        ``sample_data``, ``sample_valid``, ``rst_sample_n``           Metal3
west        ``clk_sample``                                                Metal5
east        ``rst_core_n``, ``acq_*``, ``px_*``, ``psum_*``, ``cfg_*``,   Metal3
            ``part_id``, ``scan_*``, ``test_mode``
east        ``clk_core``                                                  Metal5
=========== ============================================================= ========

All signal pins lie in the band between the memories, 214 to 340 from the
south edge, and both clocks enter at its middle (277.2), between two Metal5
supply stripes. The clocks are on Metal5 so that the trunks of both levels
meet on the grade's layers and never drop to Metal3 at the pin. The supply
pins are the partition's TopMetal1 stripes.

Power grid
~~~~~~~~~~

- Metal1 rails on every row, 0.44 wide.
- TopMetal1 stripes, vertical, 2.2 wide at a pitch of 49.2 for each net,
  stacked down to the rails. These are the partition's supply pins, which the
  top crosses on TopMetal2.
- Metal5 stripes, horizontal, 2.2 wide at a pitch of 30.24, joined to
  TopMetal1. Over each memory they cross its upright Metal4 supply pins
  (``VDD!``, ``VDDARRAY!`` and ``VSS!``, spaced 11.24) and join every one of
  them. ``VDDARRAY!`` joins ``VDD``.

Every stripe that crosses a memory joins all of its supply pins of its net,
and six pairs cross each memory. The stripes take about 15% of Metal5's
horizontal tracks over the logic. Signals use Metal2 to
Metal5. The partition's share of the static drop is only 1.0%, so the
TopMetal1 pitch is two thirds of the kit platform's 75.6, which puts every
rail within 25 of a feed. Sign-off measured a static drop of 0.029% on
``VDD`` and 0.028% on ``VSS`` at the workload's 12.75 mW, fed over the
TopMetal1 pins.

Clock tree
~~~~~~~~~~

Each clock has one tree from its pin, built after detailed placement with
the slow and the fast corner loaded.

- The trunk of each clock is the net from its pin to the first cell of the
  tree. It takes the grade's rule ``trunk_2w2s`` (twice the width and the
  spacing on Metal4 and Metal5), and the router keeps every clock net that
  does not reach a register or a memory on Metal4 and Metal5. Both roots
  stand within 20 of their pins, so the trunks are short: 21 of Metal4 and
  Metal5 for ``clk_core`` and 14 for ``clk_sample``, with 2 to 3 more of
  Metal2 and Metal3 in the via stack onto the root cell's pin. The long runs
  lie in the top's trunk up to the pins.
- Leaf clusters hold at most 7 registers, so that a memory's clock pin can
  join one under the kit's fanout limit of 8. The tree uses the kit's
  buffers and its inverters up to ``sg13g2_inv_4``, since the larger
  inverters load a net with 21 fF or more. Its cells stand at most 200
  apart, and it is built to a load limit of 51 fF, 80% of the constraints'
  64 fF, because sign-off's slow corner reads 12% more capacitance than the
  extraction rules and no repair touches a clock net afterwards.
- The tree aims at a register clock slew of 0.2 at the slow corner and a
  skew of at most 0.15. It came out at 1.34 to 1.39 ns of latency for
  ``clk_core`` (49 ps of skew) and 0.71 to 0.73 ns for ``clk_sample`` (27
  ps), on placed wires.
- Each memory's clock pin is taken off before the tree is built and then
  hung on the nearest of the leaf cells that clock its capture registers,
  52 to 54 away. That cell would grow, within its kind, until the memory's
  clock slew is at most 0.25 at the slow corner, under the 0.3 that the read
  path allows; all three memories got 0.18 to 0.20 from an ``sg13g2_inv_2``
  as built.
- Timing is repaired after the tree with a setup margin of 0.05 and a hold
  margin of 0.03, and 0.13 into the memories, whose hold times grow steeply
  with the clock slew. The ECO on the routed database keeps 0.25 of setup.

Scan chains
~~~~~~~~~~~

The two chains are stitched by location after global placement.

=========== ================ ============ ===================================================
chain       ports            flops        order
=========== ================ ============ ===================================================
0           ``scan_in[0]``,  928          235 core flops westward, a lockup latch, the 452
            ``scan_out[0]``               ``clk_sample`` flops, a lockup latch, 241 core
                                          flops eastward
1           ``scan_in[1]``,  927          the northern core flops, westward and back east
            ``scan_out[1]``
=========== ================ ============ ===================================================

- Both ports of a chain are on the east edge, so each chain runs west over
  the northern half of its flops and back over the southern half, in columns
  40 wide, up one column and down the next.
- A lockup latch (``sg13g2_dllrq_1``, reset tied high) follows the last flop
  of each clock. It is clocked by that flop's clock and open while it is
  low, so both clocks can be pulsed together in shift.
- The first stage of every synchronizer is placed in its chain right ahead
  of its own second stage, so no chain ends on a first stage and a first
  stage feeds no other flop.
- The chains start and end on core flops, since the scan ports are timed
  against ``clk_core``.

Routing
~~~~~~~

Signals use Metal2 to Metal5. Global routing reduces the capacity of Metal2
by 65%, of Metal3 by 50% and of Metal4 and Metal5 by 15%, to keep room for
the cells' pins, and ends with no overflow. Before it, a diode
(``sg13g2_antennanp``) goes on every input net beside its first gate, since
the top sees the partition through an abstract and can charge those gates
through its own long wires. Repairs on global routes, detailed routing and
fill with plain fill cells follow, and a last round of repair runs on the
extracted wires of the routed database, rerouting only what it touched.

Files for the checks
~~~~~~~~~~~~~~~~~~~~

==================================================== ===================================================
file (under ``build/beam_partition/``)               contents
==================================================== ===================================================
``scan_chains.tsv``                                  each chain in shift order: chain, position (flops
                                                     ahead, for a lockup latch), kind, clock, instance
``6_final.odb``, ``6_final.def``                     the routed, filled database
``6_final.v``                                        the final netlist, without fill cells
``6_final.spef``                                     the flow's own extraction of the final database
``6_final.gds``                                      the layout, with the kit's cells and memories
``views/``                                           abstract, timing views at three corners, the
                                                     constraints of each mode, netlist, parasitics
==================================================== ===================================================

Trunk nets carry the non-default rule ``trunk_2w2s`` in the database, which
is how a report can find them.

Top
---

Outline
~~~~~~~

The height holds the four partitions, three channels between them and a
margin at the north and south edges:

    2 x 11.34 + 4 x 555.66 + 3 x 30.24 = 2,336.04 (618 rows)

The width is a channel of 30.24 west of the partitions, the partitions'
1,610.40, and the top's column. The column must hold the top's own cells at
the partition's 56% routed utilization, and it must carry every wire that
runs north or south past the memory column, since no vertical layer is free
over a memory. The first condition is an area sum:

================================================ ============
item                                             area (um2)
================================================ ============
synthesized cells, 37,860 with 7,618 flops       658,900
scan flops in place of plain ones (+14.5 each)   110,500
routed, at +15% for tree and repair              884,800
column less memories at 56%                      1,579,900
six memories                                     900,600
column                                           2,480,500
================================================ ============

Over the core height of 2,328.48 this is 1,065.6 wide. That leaves about 270
of logic west of the memories, and that logic is the one way north and south
for the spine's buses, the scan chains, the clock trunk and every net
between two strips. At a column of 1,147.68, global routing of a netlist of
the same size overflowed by 3,429 tracks, nearly all vertical and all in
that logic. The second condition therefore sets the width: the column is
widened until global routing is clean, and at 1,300.32 it leaves 8 to 12
tracks over, all at the corners where a strip opens to the west, which
detailed routing clears. The die is then 2,940.96 by 2,336.04, 6.87 mm2,
with an aspect of 1.26.

The plan's 2,600 by 2,760 rested on a top of 16,000 cells of its own. The
top first landed with four times that, and its column was 1,398.72 wide;
after the ray marcher was rebuilt the outline was derived again by the
rule above.

Channels
~~~~~~~~

- The channels between partitions are 30.24, within the 40 allowed, and the
  channel west of them 30.24. It carries ``clk_sample``, ``sample_valid`` and
  ``rst_sample_n`` to the four partitions' west pins, and the sample bits
  cross it straight.
- The channels and the margins above and below the partitions keep their
  rows, for the sample clock's tree and for repeaters, under soft placement
  blockages. Without them the global placer put ray-marcher logic in the west
  channel, 1.6 mm from its fan-in.

Memories
~~~~~~~~

The six memories stand flush with the core's east edge in three pairs. The
upper one of each pair is upright with its pins facing south, the lower one
mirrored with its pins facing north, so both face the logic strip between
them, and the pairs meet back to back, at least 1.8 apart: the memories'
n-wells run to their edges, and the kit asks that much p-well between the
n-wells of two nets (260 markers where they stood 1.44 apart). Each pair
has 776.2 of height, which leaves a strip of about 390 between its
memories.

========= ================================ ===================================
pair      memories, north first            logic in the strip
========= ================================ ===================================
north     compound banks 0 and 1           their update slots
middle    interface and metal grids        transmit interpolator, partial sums
south     compound banks 2 and 3           their update slots
========= ================================ ===================================

The scripts find the grids by the ``txg`` in their names and take the others
as banks. Over a memory only Metal5 is free, and it runs horizontally, so a
strip can reach the rest of the top only through its opening to the west.
West of the memories lies a column of logic about 500 wide over the full
height, whose western 150 beside the partitions is the spine that carries the
partition buses. The global placer still spreads some units over more than
one strip, and their nets then go round a memory pair through this logic.

- The core ends at the memories' east side, 7.68 short of the die edge.
  Metal2 and Metal4 are closed in that margin. It is the shortest way
  between two strips, but holds too few tracks for those nets: with it open,
  83% of the global routing overflow lay there.
- We tried to keep each unit to one strip by placement regions, with the
  other cells following their flops. A region here is closed to every cell
  outside it, so buffers that placement adds could not follow, and units
  split between a strip and the west crowded the strip's opening; the wire
  grew by 54% and the overflow tenfold, so the regions were dropped.

Pins
~~~~

=========== ============================================================= ========
edge        pins                                                          layer
=========== ============================================================= ========
west        ``sample_data``, each partition's 48 bits level with that     Metal3
            partition's own pins; ``sample_valid`` and ``rst_sample_n``
            at mid-height
west        ``clk_sample`` at mid-height                                  Metal5
east        ``rst_core_n``, ``line_*``, within the strip between the      Metal3
            transmit grids
east        ``clk_core``, at the middle of that strip                     Metal5
north       ``shot_*``, ``clk_reg``, ``rst_reg_n``, ``reg_*``,            Metal2
            ``scan_*``, ``test_mode``, over the logic west of the
            memories
=========== ============================================================= ========

The north pins stay west of the memories, since a pin above a memory can
leave only along the narrow margin at the die edge. The clock pins are on
Metal5, the layer of the trunk that leaves them.

Power grid
~~~~~~~~~~

- Metal1 rails, stacked up to TopMetal1 stripes 2.2 wide at a pitch of 36.9.
  At the partition's pitch of 49.2 our own drop analysis read 2.39% on
  ``VSS`` in the dense logic west of the memory column, against the top's
  share of 2.0%. The rails carry most of that drop, so the stripes are
  denser here; 36.9 reads 1.84%, and denser pitches cost global routing more
  than they gain (run record "Top sizing on sign-off's parasitics, trunk
  stubs and grid pitch"). The stripes start at an offset of 21.5, so that
  the VSS stripe beside the partitions' east edge clears the grid's
  keep-out of 3.28 from their TopMetal1 obstruction and runs the full
  height of the core (run record "Top drop, clock balance and setup
  margin").
- TopMetal2 stripes, horizontal, 4.0 wide at a pitch of 60 for each net,
  over the whole die and out to its east and west edges, where the top is
  fed. Over the partitions they join the partitions' TopMetal1 pins.
- Over each memory, Metal5 stripes at 30.24 join its Metal4 supply pins and
  climb to the top's TopMetal1. The plan's grid for the top has TopMetal1
  and TopMetal2 only, which cannot reach those pins: a memory's supply pins
  are upright Metal4 bars under its obstruction of Metal1 to Metal4, so a
  connection needs a Metal5 shape over each of them.
- The top's share of the static drop is 2.0%.

Clock tree
~~~~~~~~~~

``clk_core`` has a trunk of our own, built by script after detailed
placement, and trees that the tree builder grows below its taps.

- The pin (Metal5, east edge, in the middle strip) feeds a repeater at the
  core's edge, which drives the root buffer in the middle of the spine,
  60 east of the partitions, across the middle strip on Metal5.
- The root drives an H: one level up and down on Metal4 to the middle of
  each pair of partitions (586), and one more to the height of each
  partition's clock pin (293). There stand four buffers: one for the
  partition's pin, one behind it for the spine registers that talk to that
  partition, one for the top's own registers of that band and one for its
  clock gates. All are ``sg13g2_buf_16`` but the boundary buffer.
- The spine registers that drive a partition's input pins or take its
  outputs, through buffers alone, are clocked behind that partition's own
  buffer, so launch and capture share the trunk to there.
- The tree builder grows trees below the band and boundary taps and below
  every gated clock, with leaf clusters of at most 7. It leaves a net of a
  few dozen loads unbuffered when its slew allows, above the kit's fanout
  limit of 8, and it balances a tap of clock gates with chains of its
  smallest buffers. Every such net therefore gets a buffer for each cluster
  of up to 7 nearby loads, and the gate taps are split so alone.
- The partitions' registers see 1.3 to 2.0 of latency inside the
  partition, which its timing view gives, on top of the arrival at its pin.
  Each group of sinks (a partition, a band's registers, a boundary tap's
  registers, the registers behind one gate) is padded with
  ``sg13g2_buf_8`` at its root until its mean arrival at the slow corner,
  without derates, meets the latest group's. A gate tap takes the padding
  that its latest gate needs, and each gate only the rest. A partition's
  padding goes on its clock pin, below its boundary tap, so that padding a
  partition never moves a boundary tap that is itself the latest group.
- Every net on a pin of a trunk or padding cell, port nets too, takes the
  grade's rule ``trunk_2w2s`` and stays on Metal4 and Metal5. The pin
  access into the partitions' Metal3 clock pins is Metal3 for up to 2.4.
- Each memory's clock pin is taken off before the tree is built and, once
  the tree is timed, hung on the earliest of the 14 to 18 leaf nets that
  clock its capture registers, so that no capture register is clocked
  before the memory; the read may take that skew, and the memory's own
  clock to output keeps its hold. The leaf's driver grows within its kind
  until the memory's clock slew is under 0.25 at the slow corner (0.09 to
  0.24 as built).
- ``clk_sample`` reaches only the partitions. Its root stands at the west
  pin, and an H in the west channel leads to each partition's pin on
  Metal4 and Metal5. ``clk_reg`` has one tree from its pin, padded like a
  group to the core clock's insertion: in shift every clock runs from one
  tester edge, and the register port's crossings into the core missed hold
  by up to 1.6 with the register tree 2 shorter.

On the routed design, flat across both levels on the sign-off's parasitics,
the skew of ``clk_core`` without derates is 0.38 at the slow corner and
0.23 at the fast one, at an insertion delay of 2.78, against 0.6 and 5.1.

Scan chains
~~~~~~~~~~~

The top's four chains hold its own flops and are stitched by location after
global placement. Chains 0 to 7 pass through the partitions, two each, as
the RTL wires them.

=========== ================== ============================================================
chain       ports              order
=========== ================== ============================================================
8           ``scan_in[8]``,    the northern quarter of the core flops, with the register
            ``scan_out[8]``    port's flops as one run between two lockup latches
9 to 11     ``scan_in[9:11]``, the next quarters to the south
            ``scan_out[9:11]``
=========== ================== ============================================================

- Each chain runs west over the northern half of its band and back east
  over the southern half, in columns 40 wide, down one column and up the
  next, since all scan ports are on the north edge.
- The register clock's flops enter chain 8 at the place nearest their
  middle, behind a lockup latch clocked by the core flop before them, and
  leave it through one clocked by the last of them.
- The first stage of every synchronizer, data or reset, is placed in its
  chain right ahead of its own second stage.
- The partitions take ``scan_en`` on a net of their own on Metal4 and
  Metal5, behind a buffer at the port, because that run of up to 2 mm has
  under a quarter of the period.
- The top's own 7,600 scan enables take it through a tree of our own,
  built bottom up in clusters of up to 7 nearby loads, never across two
  strips or a strip and the west logic, five levels of ``sg13g2_buf_8`` and
  ``sg13g2_buf_16``. Its even depth keeps the far scan enables within the
  pin's budget and the near ones clear of hold without padding at the port;
  the buffer tree of repair had a 0.89 delay cell there, and missed setup
  by up to 0.25.

Routing
~~~~~~~

Signals use Metal2 to Metal5. Global routing keeps half the tracks of Metal2
and Metal3 for the cells' pins, and 15% of Metal4 and Metal5; the top's
column less its memories holds 37% cells when placed and 48% when routed,
against the partition's 56%, so Metal2 keeps less than in the partition.
Before global routing a diode (``sg13g2_antennanp``) goes beside each input
pin of every partition, beside each gate that a partition drives and beside
each input port, since both the partitions and the top are seen through
abstracts without antenna values.

At global route and in the routed ECO the top repairs hold only at the ends
that miss its margin of 0.06 (0.15 more into the memories): the repair's
stock call also pads the ends that meet the margin narrowly, which in
release 1.3 took 1,325 hold buffers at those two stages for 146 ends that
missed (run record "End-of-life view tables and top hold at missed ends").

The shared repair on the routed database is followed by an ECO of the top's
own on the same database:

- Every routed net of over 2 mm gets a repeater at its middle, west of the
  memory column for a net between two strips, whose route goes round a
  memory pair.
- Every driver on a routed net of over 250 is sized up to drive 4, or 8
  over 500, and a delay cell gets a buffer behind it: the router's timer
  reads the slew of a weak driver on a long net far sharper than sign-off
  does (an ``sg13g2_buf_1`` on 672 of Metal3 read 0.19 here and 1.39 at
  sign-off).
- Hold is repaired once more under the shift constraints, read on their
  own, in which the reset ports and crossings have hold checks that the
  end-of-life mode leaves out.
- A register that an input port reaches keeps 0.15 more hold in both
  modes. A port is timed from the register whose clock arrives nearest the
  core clock's mean, and that register is not the same in the flow, at
  sign-off and in the flat check over both levels, which also counts the
  partitions' registers: the hold of ``shot_ack`` into its first register
  read 0.112, 0.034 and 0.000 in the three.

Hold into the memories keeps 0.15 more margin than elsewhere, since with
0.1 one address pin missed by 7 ps at sign-off's fast corner.

Files for the checks
~~~~~~~~~~~~~~~~~~~~

The top leaves the same files as the partition under ``build/imaging_engine/``,
with ``scan_chains.tsv`` listing chains 8 to 11; the views of the whole block
for chip integration are under ``views/``, and ``make handoff`` gathers both
levels' GDS, abstracts, timing views, netlists, parasitics and constraints
into ``build/handoff/``.

Clocking
--------

============== ============== ======== ==============================================
clock          port           period   tree
============== ============== ======== ==============================================
``clk_core``   east           8.333    root in the middle of the spine, H-shaped
                                       trunk to the four partitions' pins and to the
                                       top's taps, trees below them
``clk_sample`` west, middle   25       root at the west pin, H in the west channel
                                       to each partition's west pin
``clk_reg``    north          40       one tree in the top, padded to the core
                                       clock's insertion
============== ============== ======== ==============================================

- Inside each partition the trunk runs from the pin to the first buffer level.
  Every trunk net is routed on Metal4 and Metal5 at twice the width (0.40)
  and twice the spacing (0.42), by the rule that ``long_life_trunk_rule`` in
  the grade script creates.
- The targets on ``clk_core`` are a skew of 0.6 and an insertion delay of 5.1,
  measured flat across the levels without OCV derates, over every register
  and memory clock pin of both levels.
- The skew is split between the levels, and each level's flow is held to
  its share at the slow and the fast corner. The partition takes 0.35 over
  its registers and memory clock pins, read from its views' least and
  greatest clock tree latency. The top takes 0.25: the balance's tolerance
  of 0.06 and the useful-skew offsets, which are capped at 0.19 (one
  buffer of about 0.10). In the partition a memory hangs ahead of the
  read gate that clocks its capture registers, so its clock pin is early,
  and the routed ECO's clock balance counts the memory clock pins among
  its sinks. Sign-off's skew figure leaves macro clock pins out, so the
  memories are judged on the views' latencies and on the flat check.
- Each memory's clock pin is taken off before the tree is built and hung
  afterwards on the buffer that drives its capture registers.
- The top's boundary registers in the spine are clocked from the branch of
  the partition that they talk to.

Each level's own section gives its tree as built.

Scan
----

Every flop is swapped for the multiplexed scan flop of the same drive after
the floorplan, with its scan enable on ``scan_en`` through a buffer tree.
The partition takes two chains and the top four of its own, all stitched by
location after global placement, as each level's own section describes.

Planned size
------------

.. figures from python3 flow/cell_counts.py (make runs) on the layouts of run record "Function defects of release 1.3.1 and the new top layout"

The requirements estimate about 68,000 placed instances for the whole block,
about 13,000 cells for each partition and 16,000 for the top's own logic.
The design as built is about 70% larger at the least number of ray-marcher
lanes that the requirements accept (``RAY_LANES`` = 4), so we plan with the
sizes counted on the layouts of the run record "Function defects of release
1.3.1 and the new top layout". Counts are standard
cells, without fill, decap cells and macros. The routed counts include the
clock trees, repair, hold and antenna cells.

=================== ============ ============ ====== ======================
level               synthesized  routed       copies routed, all copies
=================== ============ ============ ====== ======================
``beam_partition``  10,106       14,223       4      56,892
``imaging_engine``  43,946       59,684       1      59,684
block               84,370                           116,576 and 18 SRAMs
=================== ============ ============ ====== ======================

The partition is near its estimate. The gap lies in the top's own logic, for
two reasons:

- The ray marcher takes 28,259 of the top's 43,946 synthesized cells. It
  computes at the specification's widths (positions of 26 bits, times of 30
  bits, 28-bit divisions) in four lanes with one shared refraction unit, a
  record queue of two entries a lane and, for the deposition, a set of
  written node columns for each node row and a look-ahead ray. The tracker
  follows with 5,350, compounding with 3,518 and the register port with
  2,137. A cell counts with the unit whose registers or memories its outputs
  reach through logic alone, and 387 that reach more than one unit are
  counted apart.
- From synthesis to the routed database the top grows by 15,738 cells (36%)
  and the partition by 4,117 (41%), mostly in repair and hold buffers and
  the clock trees:

=================================== ================== ==================
cells added after synthesis         ``beam_partition`` ``imaging_engine``
=================================== ================== ==================
hold buffers and delay cells        359                1,584
repair buffers                      2,794              6,412
clock tree                          703                2,834
logic remapped by repair            37                 3,836
scan enable tree and scan outputs   169                1,313
antenna diodes                      109                778
repeaters on long routed nets       0                  606
lockup latches and their ties       4                  4
=================================== ================== ==================

Repair also removes or replaces synthesized cells, so the rows add up to
more than the growth: 10,048 of the partition's synthesized cells and 42,317
of the top's remain in the routed databases. The added cells are known by
the names that the flow's steps give them. The run record "Ray-marcher lanes
and the cell count" measured about 5,500 synthesized cells for each further
lane, before the record queue was added, so ``RAY_LANES`` stays at 4.
Nothing was padded or cut to move the count. The run record "Cell counts"
holds the counts by kind and by unit, and ``make runs`` writes it again from
the last build.

Checks
------

``scripts/check_floorplan.py`` holds each placed level to this plan:
utilization, keep-outs around memories and blockages, memory orientations and
edges, channel widths, repeaters alone in the channels, pin edges and layers,
grid layers, the flow's top routing layer, and scan flops on the scan enable. ``make ci-floorplan-fault`` plants a
turned RF buffer and a sample pin on the east edge, and the check must name
both.
