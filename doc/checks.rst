Project checks
==============

The sign-off command judges each level on its own. A handful of short
scripts of ours cover what it leaves out: timing of the two levels together,
the targets of the specification that it does not measure, and the scan and
reset behaviour of the netlists. Each script exits non-zero on a miss and on
anything that it cannot read, so a missing file, an unparsed line, a crash or
a time-out is a failure. Each was seen to fail on a small bad input of its
own in ``tests/checks/``, except the end-of-life view check, whose bad input is
the routed partition's slow view.

``make checks`` runs them all on the final files of both levels and names
those that failed; ``make checks-selftest`` runs each on its bad input. The
scripts are in ``scripts/checks/``, the make targets in ``flow/checks.mk``,
and the command lines of the timer and the simulator in ``tools/``. Output
goes to ``build/checks/``.

========================= ================================ ============================================
target                    what is checked                  limit
========================= ================================ ============================================
``checks-timing``         both levels timed flat, in       setup and hold slack of every clock at least
                          ``func``, ``eol`` and ``shift``  0; ``clk_core`` skew at most 0.6 ns at each
                          at the slow and fast corners     corner, insertion delay at most 5.1 ns at the
                                                           slow corner
``checks-utilization``    routed standard-cell area of     at most 56%
                          the partition over its core
                          less the memories
``checks-outline``        the top's outline and the        rectangle of aspect at most 1.5; channels at
                          channels beside the partitions   most 40 um
``checks-power``          drop of both levels added up     3% per rail; each piece within the kit's
                          at each partition, current       average current limit
                          density of both grids
``checks-trunks``         every clock trunk net with its   Metal4 and Metal5 only, at least twice the
                          layers, widths and rule          layer's width and spacing
``checks-scan``           a shift through every chain of   length and order as listed by the stitching
                          the stitched netlists            step, data intact
``checks-control``        RTL and netlists from x in four  no control output unknown after reset
                          states
``checks-eol-views``      each level's end-of-life view    every figure within 0.005 ns of the
                          against the level's own          level's own
                          end-of-life timing
``checks-scan-data``      the top's scan flops in the      every scan enable held at 0 by the
                          functional modes                 constraints' case analysis
========================= ================================ ============================================

Inputs
------

Each check reads the files that the flow and the sign-off runs leave in
``build/``: the final database and DEF of a level (``build/LEVEL/6_final.*``),
the netlist and parasitics that the level's own sign-off run writes under
``build/signoff/LEVEL/``, and the chain listings of the stitching steps.
``SIGNOFF_OUT_LEVEL`` points at another sign-off run, and ``CHECK_DEF_LEVEL``,
``CHECK_ODB_LEVEL``, ``CHECK_NETLIST_LEVEL`` and ``CHECK_SPEF_LEVEL`` at other
files, such as the flow's own final netlist and extraction. Until the routed files
exist, ``CHECK_STAGE=placed`` (or ``CHECK_STAGE_LEVEL=placed`` for one level)
points the checks at the detailed placement instead, and ``make
checks-placed-views`` writes the stand-ins that they then read: the placed
netlist and parasitics estimated from the placement. Figures from the
stand-ins are estimates and say nothing about sign-off.

Flat timing
-----------

The top's netlist is linked with the partition's, and each of the four
copies takes the partition's parasitics under its instance name. The top's
constraints and the grade are read for each mode at each corner, in a session
of its own, with propagated clocks and the tree taken as built, so that the
port budgets count from the mean clock arrival as at sign-off. For each of
the three clocks the script reports the worst setup and hold slack, their
totals over failing endpoints and the worst path; recovery and removal count
with setup and hold, and a clock with no setup or no hold path is a miss. It
also reports the worst read path of the eighteen memories in each session,
which the design review's SRAM read finding asks for; their slack counts with
``clk_core``.

Skew and insertion delay are measured on ``clk_core`` after the derates are
removed, as the Floorplan and clocking document defines them: the spread of
the rising arrivals over every register and memory clock pin at each corner,
and the latest arrival at the slow corner. A clock pin with no arrival is a
miss. Since the derates are the only difference between ``func`` and ``eol``,
the ``func`` sessions give these figures.

- A net that the parasitics leave out would be timed with no wire, so every
  net of two pins or more in each netlist must appear in that level's file
  at both corners. The placed stand-ins fail here, since the estimate leaves
  out the unbuffered clock nets (2,552 at the top); the routed partition's
  extracted files cover all 14,666 of its nets.
- The bad input is a top with two copies of a small block, one clocked
  behind twelve delay cells, and a path too long for its 1 ns clock, with the
  fast corner's block parasitics missing and one net a level in the others.
  The check failed on the skew (6.80 ns), the insertion delay (6.94 ns), the
  setup slack (-6.78 ns), the missing session and the 25 nets without
  parasitics.

Utilization
-----------

Every placed cell counts but fill and decap, so tree, repair, hold and
antenna cells are in. The core is the box of the rows and the memories, which
the rows were cut around, and the memories' area is taken off it. An unplaced
cell is a miss. The specification gives 56% without a lower bound, so the
check fails only above it.

The bad input is two rows of 40 sites with twelve buffers, a fill cell, a
decap cell and one unplaced buffer. The check failed at 65.00% and named the
unplaced cell.

Outline and channels
--------------------

The die must be two corners, or four points that close an axis-aligned
rectangle. The four partition copies are sorted by height, and each channel
is the gap from one copy's top to the next one's bottom; the west channel is
the gap from the die edge to the copies. An overlap, a copy that does not
stand above the one below it, and a count other than four are misses.

The bad input is an L-shaped die of aspect 2 with three copies, one channel of
50 um, two copies overlapping by 10 um and a west channel of 60 um. The check
named each of the six.

Supply drop and current density
-------------------------------

The sign-off command measures the drop of each level against its own share
of the specification's 3% (1.0% in the partition, 2.0% in the top), through
the limits of each level. It does not add the two levels up, and it does not
judge current density. This check reads the pin voltages and the current of
every piece of both grids from a drop analysis of each level:

- At each copy of the partition, the top's worst drop at the copy's supply
  pins and the partition's own worst drop are added, for each rail, and must
  stay within 3%. A ground rail's rise counts as its drop.
- Each wire piece is matched to the grid wire or memory supply pin that holds
  it, and carries at most the layer's ``DCCURRENTDENSITY`` times its width.
  Each via carries at most the cut layer's limit times its cuts. A piece that
  matches no shape of the layout is a miss, since it cannot be judged.

The analysis is our own, at the typical corner, fed at the real supply
points. The partition is fed where the top's TopMetal2 straps cross its
TopMetal1 pins, taken at the copy with the fewest crossings; the top is fed
at the ends of its TopMetal2 straps on the die edge, as the Floorplan and
clocking document places its feed. Each copy of the partition at the top
draws the partition's own total power, since its timing view has none. The
power comes from the timer's default switching activity, not from the
bench's workload, so the drops are estimates that scale with the real power.
``CHECK_POWER_SOURCE=signoff`` reads the sign-off command's own drop analysis
instead (``ir/NET.voltage.csv`` and ``NET.current.csv``), which takes the
workload's activity but feeds each level as its configuration says.

The bad input is a small block and a top with one copy of it. The block's
rail carries 1 mA on 0.44 um (limit 0.44 mA) and through a via of two cuts
(limit 0.80 mA), its analysis has a piece on Metal3 where the grid has none,
and its 2.5% of drop with the top's 0.93% comes to 3.43%. The check named all
four. A top whose only strap stops short of the die edge has no feed point,
and the analysis stops there.

Clock trunks
------------

This is the trunk report that the requirements ask for. A trunk net at the
top is every net from a partition copy's ``clk_core`` or ``clk_sample`` pin
back through buffers and inverters to the clock port; a cell of any other
kind on that path is a miss. In the partition the trunk is the net from each
clock pin to the first buffer level. For every trunk net the report gives
its rule, its vias and its wire length by layer and width.

A wire must lie on Metal4 or Metal5 at least twice the layer's width (0.40 um),
and the net's rule must space both layers at twice the layer's spacing
(0.42 um). The router narrows a rule's wires to the default width, and leaves
the rule's layers, where they enter a pin, so a wire whose ends both lie
within 5 um of the same cell, memory pin or port of the net is listed as pin
access and not judged. A trunk net without a rule, or without wires, is a
miss.

The bad input is a top and a block whose trunks have 51 um on Metal3, 31 um
on Metal5 tapered to the default width, a rule of 0.30 um width, and a trunk
with no rule. The check named each, and it passed a Metal4 wire of 4 um at a
buffer as pin access.

End-of-life views
-----------------

A chip reads a level's end-of-life view with no derate of its own, so the
view must give what the level's own timing gives at the slow corner with the
grade's end-of-life derates. Two sessions time the same ports. One reads the
routed level with its extraction and the grade. The other instantiates the
view alone in a harness written from the level's port list, with propagated
clocks. Both take out the clock uncertainty and put a zero input or output
delay on the port under test, at three conditions: the view's first table
point (no transition, no load), 0.2 ns on the port and its clock with
0.05 pF on an output, and 0.5 ns with 0.15 pF. The last two lie between the
view's table points on both axes, so that they test the table's points as
well as its entries.

The figures are the setup and hold requirement of an input against its
clock, the latest and earliest clock-to-output time of an output, and the
earliest and latest clock latency with the partitions' own latency added.
The ports were picked from each level's longest input-to-register and
register-to-output arcs in its slow view, one or two a clock. At the top,
``scan_out[11]`` is also checked: its path from the last flop of chain 11
crosses the top on two long nets, and it is the arc on which the timer's
written late group reads furthest from the level's own timing. Neither level
has a path from an input to an output. Every figure of the level must come
back from the view within 0.005 ns, the same tolerance that the view's own
script holds the written arcs to. The top's ``clk_sample`` reaches only the
partitions, so the level's latency report leaves it out and its clock tree
arcs are not checked here.

The view written as the timer writes its tables, with only their steps
scaled (release 1.3), failed the check on the top's ``scan_out[11]``: late at
the loaded point the view read 9.3 ps under the level (run record "Release
1.3").

The bad input is the partition's slow view in place of its end-of-life view.
The check named the short late figures, among them ``acq_ready`` at the first
table point (0.37 ns) and the clock tree (0.18 ns).

Scan data in the functional modes
---------------------------------

In ``func`` and ``eol`` the top's constraints cut hold from registers to the
scan data pins (``SCD``) of its own flops, since a scan flop loads ``D``
while its scan enable is low. That exception is true only where the enable
is low in those modes. The check reads the final netlist and the
constraints in each functional mode and asks the timer for the logic value
of every scan flop's ``SCE`` pin. Each of the 8,248 must be a constant 0 from
the case analysis on ``scan_en``. The hops are timed for hold in ``shift``.

The bad input is two scan flops whose second takes its enable from an input
that the constraints leave free. The check names that flop.

Scan shift
----------

The stitching step lists every chain, a row for each flop and lockup latch,
in shift order from the scan input. The check first holds the listing against
the netlist: one chain for each scan input, every scan flop on exactly one
chain. At the top, chains 0 to 7 are the partitions' chains, two for each
copy, and their flops are named below the copy's instance.

The netlist then runs in the simulator from x, in shift with test mode on and
the resets held off, every clock on one 20 MHz tester clock. Each chain takes a
random pattern of twice the longest chain and 16 bits more:

- The output must repeat the input after exactly as many shifts as the chain
  lists flops; lockup latches add none.
- Once the longest chain is full, each listed flop must hold the bit that its
  position gives, in 16 snapshots one shift apart, so a flop out of its listed
  place is found unless it matches all 16 by chance.

The bad input has two chains. The listing swaps two flops of chain 0, an
inverter stands before the output of chain 1, and a scan flop is on no chain.
The check named all three.

Control outputs after reset
---------------------------

The script writes a testbench from the level's ports. The clocks run at their
periods, every reset is asserted from the start and released after its
minimum length from the interface document, and the other inputs are held at
0, but for ``sample_valid``, ``sample_data`` and ``line_ready``, which take
random known values after reset. From the last release on, every control
output is sampled at each falling edge of ``clk_core`` for 200 cycles:
``shot_req``, ``line_valid``, ``line_first``, ``line_last`` and ``reg_ack`` at
the top, and ``acq_ready``, ``acq_done``, ``acq_fault`` and ``psum_valid`` in
each of the four partitions. Any x or z is a miss. The RTL runs with the
kit's memory and cell models, and the netlists with the kit's cell models
without timing.

The inputs are quiet, since a random register access could start a frame on
a ray table that no one has loaded. So the check shows that reset sets every
control output, not that each stays known under traffic.

The bad input is a module whose request register reset does not clear. The
check reported it unknown in all 200 samples.

Results
-------

The figures below come from one consistent pair of routed levels, both from
the flow's own final netlist and extraction, since no sign-off run of the top
with its parasitics existed at the time. The row on the sign-off command's
own drop analysis reads the partition's sign-off run of an earlier routing.

=================== ===================================================== ===============
check               finding                                               result
=================== ===================================================== ===============
flat timing         ``clk_core`` skew 0.550 ns slow and 0.193 ns fast,    fail
                    insertion 3.665 ns; the misses are listed below
utilization         228,711 um2 of cells over 409,579 um2, 55.84%         pass
outline             2,940.96 by 2,336.04 um, aspect 1.259; channels and   pass
                    west channel 30.24 um
trunks              every trunk net of both levels on Metal4 and Metal5   pass
                    at 0.40 um under the trunk rule, but for pin access
supply              sum at most 2.645% (VSS at ``g_part[2]``); the top    fail, estimate
                    alone 3.466% (VDD), above its 2.0%; largest current
                    18.6% of a via's limit
supply, sign-off's  partition 0.035% at 12.7 mW of workload power;        pass
analysis            largest current 6.5% of a limit
scan                all 12 chains of the whole block, 928 to 1,971 flops, pass
                    length, data and order as listed
control outputs     21 outputs known in 200 samples, RTL and netlist      pass
=================== ===================================================== ===============

Flat timing misses, worst path of each:

======== ======== ============== ========== ============================================================
mode     corner   clock          slack (ns) worst path
======== ======== ============== ========== ============================================================
func     slow     ``clk_sample`` -0.745     ``scan_en`` to a partition's sample register (scan enable)
eol      slow     ``clk_sample`` -1.119     the same
eol      slow     ``clk_core``   -0.132     tracker slope to its divider
eol      slow     ``clk_reg``    -0.087     ``scan_en`` to a register port read register (scan enable)
shift    slow     ``clk_core``   -2.431     hold, register request to its synchronizer's first stage
shift    fast     ``clk_core``   -1.118     hold, the same
======== ======== ============== ========== ============================================================

The worst memory read is 0.088 ns short in ``eol`` at the slow corner, into
the metal transmit grid's read register. The scan enable reaches the
partitions' sample registers from the top's pin, through the top and into
each partition, which neither level's own timing sees whole. The top's drop
at the default activity (136 mW of its own, and 31.8 mW for each partition)
is above its share; the partition drew 12.7 mW in the bench's workload
against 31.8 mW here, so the real drop is likely lower, and needs the
workload's activity to settle.

An excerpt of the trunk report of the same layouts:

::

    level            clock      net                                rule          vias  wires by layer (um at width um)
    beam_partition   clk_core   clk_core                           trunk_2w2s       6  Metal5 17.4 at 0.40; pin access Metal3 2.4, Metal4 3.4, Metal5 0.8
    beam_partition   clk_sample clk_sample                         trunk_2w2s       6  Metal4 7.3 at 0.40, Metal5 6.8 at 0.40; pin access Metal2 0.8, Metal3 1.4, Metal4 0.2, Metal5 0.8
    imaging_engine   clk_core   clk_core                           trunk_2w2s       7  Metal5 7.3 at 0.40; pin access Metal3 0.0, Metal4 6.7, Metal5 0.8
    imaging_engine   clk_core   clk_core_entry_out                 trunk_2w2s      14  Metal4 5.0 at 0.40, Metal5 1211.5 at 0.40; pin access Metal4 0.4
    imaging_engine   clk_core   clk_core_root_out                  trunk_2w2s      21  Metal4 1173.2 at 0.40, Metal5 10.6 at 0.40; pin access Metal3 0.5, Metal5 8.2
    imaging_engine   clk_core   clk_core_north_out                 trunk_2w2s      37  Metal4 600.2 at 0.40, Metal5 149.7 at 0.40; pin access Metal2 0.8, Metal4 14.3, Metal5 2.9
    imaging_engine   clk_core   clk_core_partition_0_out           trunk_2w2s      15  Metal4 11.1 at 0.40, Metal5 43.5 at 0.40; pin access Metal2 0.1, Metal4 5.2, Metal5 2.5
    imaging_engine   clk_sample clk_sample_root_out                trunk_2w2s      15  Metal4 1170.5 at 0.40, Metal5 6.2 at 0.40; pin access Metal4 1.3, Metal5 9.1
    imaging_engine   clk_sample clk_sample_north_out               trunk_2w2s      13  Metal4 590.9 at 0.40, Metal5 20.2 at 0.40; pin access Metal3 0.1, Metal4 2.5, Metal5 13.4
    trunk check passed

The full report also lists the 48 padding nets of the top's ``clk_core``
branches. On an earlier routing the same report failed: the partition's
``clk_sample`` ran on 18.36 um of Metal2 and 7.80 um of Metal3, its
``clk_core`` left the pin on 6.72 um of Metal4 at 0.20 um, and at the top the
clock port nets and the last padding net before each partition pin carried
no rule.

The sign-off command's own analysis of the top and a sign-off run of the top
with extracted parasitics were not available, so the supply figures of the
top and the flat timing rest on our own analysis and on the flow's
extraction.
