Top hold and repair tables
==========================

The release 1.1 run (run 42, ``make signoff`` on a clean clone of 07ff69f)
left 11,922 hold cells (``hold<N>``) and 6,652 repair buffers in the top.
This record takes them apart by what they serve and by the stage that added
them, and ranks the causes. Every figure comes from that run's build folder:
its stage databases and DEFs, the flow's final extraction, and sign-off's
own layout and parasitics. Nothing of the flow was changed. The scripts are
in ``scripts/hold_census`` (``make hold-census CENSUS_BUILD=...``), and the
trials that run the router with options of its own are in ``tools/``, whose
notes give those options.

Two timers are used. The flow's timer is the router's, on the final
database, one mode and corner a session as the flow's routed timing runs it.
Sign-off's timer is OpenSTA in openroad, on sign-off's layout and
parasitics, read as its timing step reads them: that session gave sign-off's
own hold slack at every one of the 19,205 endpoints within 0.5 ps in
end-of-life mode at the fast corner, and within 3.7 ps in shift. Figures are
at the fast corner in end-of-life mode unless a table says otherwise.

Method
------

Each endpoint falls in one class, by its pin and its worst hold path:
memory inputs, partition inputs, output ports, registers behind input ports
(the path starts at a port), crossings (launch and capture clocks differ),
scan hops (a scan input, ``SCD``), clock gate enables, reset removal, and
the rest as register to register in their clock. Scan hops are timed in
end-of-life mode too, since the scan flops' Liberty puts no condition on the
scan input's hold check.

Hold before repair is read two ways. The first is the final database with
every ``hold<N>`` cell taken out by an explicit list of names, parasitics
estimated from the placement, in the flow's timer. The second is the final
extraction's slack less the delay through the hold cells on each endpoint's
worst path. The aim is the flow's: 0.06 ns, plus 0.15 ns at memory clock
pins in every stage, and in the top's ECO 0.15 ns at registers behind input
ports and 0.05 ns at the partitions' pins.

Each hold cell is traced forward through buffers, delay cells and inverters
(and through up to eight gates) to the endpoints that it serves; 10,393 of
the 11,922 serve a single endpoint. A cell goes to the class of the endpoint
with the least slack before repair among those it serves, and to the stage
whose database first holds it. The top's ECO repairs end-of-life mode and
then shift, so its last 7 cells by number are shift's.

Hold repair by class
--------------------

============ ============================ ========= =============== ================= ===== ======= ====== ======= ======
mode         class                        endpoints under aim,      worst before,     tree  global  routed top     cells
                                                    estimate/routed estimate/routed         route   ECO    ECO
============ ============================ ========= =============== ================= ===== ======= ====== ======= ======
eol          scan hops                    8,242     1,341 / 1,668   -0.065 / -0.050   1,287 2,945   2,753  6       6,991
eol          register to register,        8,155     483 / 701       -0.041 / -0.049   339   1,322   1,306  0       2,967
             clk_core
eol          memory inputs                584       526 / 546       -0.369 / -0.374   1,027 50      250    0       1,327
eol          partition inputs             404       168 / 137       -0.273 / -0.233   200   4       75     68      347
eol          output ports                 117       62 / 67         +0.029 / -0.004   63    149     25     0       237
eol          registers behind input ports 52        41 / 47         +0.147 / +0.112   2     0       7      36      45
eol          register to register,        39        0 / 0           +0.166 / +0.158   0     1       0      0       1
             clk_reg
eol          clock gate enables, reset    1,612     0 / 0           +0.248 / +0.245   0     0       0      0       0
             removal
shift        scan hops                    8,242     206 / 155       -0.003 / +0.016   0     0       0      3       3
shift        reset removal                1,529     1 / 2           +0.019 / -0.050   0     0       0      4       4
shift        crossings                    2         0 / 0           +25.07 / +25.01   0     0       0      0       0
all                                                                                   2,918 4,471   4,416  117     11,922
============ ============================ ========= =============== ================= ===== ======= ====== ======= ======

In shift, before repair, register to register reads 44 endpoints under the
aim (worst +0.029 ns), memory inputs 514 (-0.344 ns) and partition inputs
166 (-0.263 ns); the end-of-life repairs had already covered them. The
crossings in shift are the two lockup latches' paths.

The slow corner, which the stages time together with the fast one, is worse
only for the memory inputs (-0.874 ns before repair, against -0.369 at the
fast corner) and the partition inputs (-0.517 against -0.273); for every
other class the fast corner binds.

Why each stage adds thousands
-----------------------------

The routed ECO saw 7 endpoints under 0 (with the memory margin) and added
4,416 cells. Read in the flow's timer on the ECO's own input and extraction,
the lesser of both corners, no scan hop and no register path was under the
aim of 0.06 ns, yet most of those within about 0.12 ns above it were
padded:

========================= ============================= ==============================
slack before the ECO (ns) scan hops padded              register to register padded
========================= ============================= ==============================
0.06 to 0.10              103 of 107                    24 of 28
0.10 to 0.14              920 of 1,195                  595 of 685
0.14 to 0.16              657 of 887                    575 of 631
0.16 to 0.18              346 of 1,115                  447 of 630
0.18 to 0.20              7 of 1,762                    64 of 548
========================= ============================= ==============================

Memory pins were padded up to 0.30 ns against their aim of 0.21. Measured on
the final extraction, the ECO's cells went to scan hops at a median of
+0.136 ns before them and left them at +0.195. The router's hold repair keeps
such a window above its margin unless told not to. Rerun on the ECO's input
with the same settings, it added the same 4,416 cells; told to repair only
the endpoints under the margin, it added 4.

The whole chain from the tree to the final database was then run again from
the release's placed database in a scratch copy of the flow, with that
setting on every hold repair (runs 43 and 44):

======================================== ===== ====== ====== === ====== ======= ======== ========= ==================
run                                      tree  global routed top hold   repair  route    sign-off  sign-off
                                               route  ECO    ECO cells  buffers overflow hold (ns) setup (ns)
======================================== ===== ====== ====== === ====== ======= ======== ========= ==================
release 1.1                              2,918 4,471  4,416  117 11,922 6,652   63       +0.047    +0.092
no window, margins as released           2,812 417    182    373 3,784  7,125   49       -0.015    +0.012 (not sized)
no window, margin 0.13, memory 0.08 more 4,619 800    266    301 5,986  6,713   91       +0.018    +0.129
======================================== ===== ====== ====== === ====== ======= ======== ========= ==================

By class, with each cell attributed as above (the trials' endpoints are the
release's, so their classes and slack before repair are the release's):

============================== =========== ============== ===================
class                          release 1.1 no window      no window, margin
                                                          0.13
============================== =========== ============== ===================
scan hops                      6,991       1,773          3,217
register to register, clk_core 2,967       511            1,305
memory inputs                  1,327       1,038          978
partition inputs               347         321            429
output ports                   237         90             2
registers behind input ports   45          42             45
other                          8           9              10
all                            11,922      3,784          5,986
============================== =========== ============== ===================

The overflow is global routing's, in tracks over the adjusted capacity, and
the sign-off figures come from its slack and electrical checks alone on each
trial's final DEF. The first trial failed sign-off's hold by up to 0.015 ns
at 20 endpoints (12 scan hops, 7 register paths and one memory address pin),
all in end-of-life mode at the fast corner, where sign-off reads the clock
trunk slower than the flow does (section "Flow against sign-off"); it was
not taken through the sizing stage. The second trial keeps 0.13 ns, the
largest gap measured below plus 0.01 ns, and the memories' total aim of
0.21 ns. Before its sizing stage it missed the 1.0 ns transition at six
pins at the slow corner (1.389 ns at worst); the sizing stage sized four
cells, and both checks then passed with hold at +0.018 ns and setup at
+0.129 ns, with half the release's hold cells.

Paths taken apart
-----------------

The three largest classes, each by its worst endpoints before repair.
Arrivals are the flow's, derated, before repair; "own" is the clock path
after the last shared cell, launch and capture; the spread is what the
grade's derates (clock cells late 1.12, early 0.95) add on those own parts,
against the paths without derates; CRPR is what common-path pessimism
removal gives back, in the flow's timer before and after repair and in
sign-off's. The hold column is the check's own hold time with the 0.05 ns
uncertainty.

==================================== ================ =========== ============= ========= ====== ===================== ====== ====== =============== ==========
endpoint                             launch / capture last shared own, launch / own cells spread CRPR, before /        hold   slack  after, flow /   hold cells
                                     (ns)             cell        capture (ns)            (ns)   flow / sign-off       (ns)   before sign-off (ns)   on path
==================================== ================ =========== ============= ========= ====== ===================== ====== ====== =============== ==========
scan hop into u_tracker.profile[133] 1.171 / 1.469    north half  0.879 / 1.131 16 / 17   0.167  0.046 / 0.042 / 0.045 -0.044 -0.065 +0.268 / +0.165 2
scan hop into u_tracker.slope_mag[7] 1.192 / 1.488    north half  0.900 / 1.150 19 / 18   0.171  0.046 / 0.042 / 0.045 -0.045 -0.061 +0.229 / +0.149 1
g_part[2].in_acq_fault D             1.185 / 1.447    root        0.990 / 1.222 20 / 21   0.183  0.030 / 0.028 / 0.030 -0.045 -0.041 +0.202 / +0.166 1
march_ray[4] D, pair 0, lane 1       1.189 / 1.430    north half  0.897 / 1.092 17 / 18   0.164  0.046 / 0.042 / 0.045 -0.047 -0.017 +0.239 / +0.209 1
memory u_bank3 A_DIN[41]             1.196 / 1.429    band 3 tree 0.328 / 0.416 7 / 7     0.062  0.145 / 0.139 / 0.145 +0.429 -0.369 +0.333 / +0.333 3
memory u_bank3 A_DIN[47]             1.190 / 1.429    band 3 leaf 0.065 / 0.113 1 / 1     0.016  0.191 / 0.185 / 0.191 +0.424 -0.325 +0.290 / +0.284 4
==================================== ================ =========== ============= ========= ====== ===================== ====== ====== =============== ==========

A scan hop is a flop's output wired to the next flop's scan input, about
0.14 ns of clock to output and wire. Where the two flops hang on different
sink groups their clock paths share only the trunk: at
``u_tracker.profile[133]`` the capture clock comes 0.298 ns after the launch,
0.167 ns of it the grade's spread on 2 ns of unshared tree, and the removal
of common-path pessimism gives back 0.046 ns for the 0.29 ns that both
share. The 0.05 ns uncertainty and the flow's 0.06 ns margin come on top, so
the hop needs 0.125 ns, and the release left it at +0.268 ns (flow) and
+0.165 ns (sign-off). Register paths between groups are the same case with
some logic between. The memory inputs are not a clock case: their paths
share three quarters of the tree and the spread is 0.02 to 0.06 ns, but the
memory's own hold time is about 0.38 ns at the fast corner (0.43 ns with the
uncertainty) and deeper at the slow one, and the flow asks 0.15 ns more.

Both timers remove common-path pessimism alike: on the same endpoints the
flow's credit is 0.042 and sign-off's 0.045 ns at the north half, and 0.139
against 0.145 ns at a memory leaf.

Shared clock path
-----------------

The top's tree pads every sink group (band tap, boundary tap, gate tap and
gate, partition branch) at its own root, so registers in different groups
share the trunk alone. For the paths under the aim before repair, medians in
ns: total and common latency without derates (launch side), the own parts
derated, and the spread and CRPR as above:

============================== ===== ===== ====== ====== ====== ======= ========= ====== =====
class                          paths total common common own,   own,    own cells spread CRPR
                                                  share  launch capture
============================== ===== ===== ====== ====== ====== ======= ========= ====== =====
register to register, clk_core 483   1.260 0.307  25%    0.889  1.081   33        0.164  0.046
scan hops                      1,341 1.284 0.393  30%    0.872  1.031   32        0.156  0.059
memory inputs                  526   1.261 0.954  74%    0.323  0.416   12        0.062  0.153
registers behind input ports   41    1.229 1.174  95%    0.053  0.063   2         0.010  0
============================== ===== ===== ====== ====== ====== ======= ========= ====== =====

Where the two clock paths part, for all endpoints of the two largest
classes:

============================== ============== ========= ============== ====================
class                          parting point  paths     under aim      median slack before
============================== ============== ========= ============== ====================
scan hops                      trunk          1,178     626            +0.055
scan hops                      group tap      998       559            +0.055
scan hops                      padding        143       25             +0.124
scan hops                      leaf tree      5,923     131            +0.199
register to register, clk_core trunk          1,691     312            +0.215
register to register, clk_core group tap      1,325     78             +0.154
register to register, clk_core padding        225       0              +0.205
register to register, clk_core leaf tree      4,914     93             +0.238 to +0.299
============================== ============== ========= ============== ====================

A quarter of the scan hops cross from one sink group to another, and they
hold 88% of the scan hops under the aim. The chains are stitched by
location, and a neighbour on the next row is often in another band or
behind another gate.

Flow against sign-off
---------------------

Hold slack after repair on the same endpoints, sign-off less flow, in ns.
"Timer alone" is the least difference when the flow's timer reads sign-off's
own parasitics.

===== ============================== ========= ========== ============== ========== ========== ========= ===========
mode  class                          endpoints flow worst sign-off worst gap median gap, 5th   gap least timer alone
                                                                                    percentile
===== ============================== ========= ========== ============== ========== ========== ========= ===========
eol   register to register, clk_core 8,155     +0.105     +0.077         -0.006     -0.053     -0.107    -0.003
eol   scan hops                      8,242     +0.109     +0.047         -0.004     -0.046     -0.118    -0.001
eol   memory inputs                  584       +0.009     +0.072         -0.012     -0.034     -0.053    -0.001
eol   partition inputs               404       +0.154     +0.142         +0.003     -0.015     -0.017    -0.023
eol   output ports                   117       +0.147     +0.174         +0.132     +0.002     +0.001    +0.007
eol   registers behind input ports   52        +0.112     +0.153         -0.005     -0.008     -0.009    -0.023
eol   clock gate enables             91        +0.278     +0.185         -0.030     -0.087     -0.097    -0.001
eol   reset removal                  1,521     +0.245     +0.241         -0.031     -0.077     -0.091    -0.001
shift scan hops                      8,242     +0.130     +0.113         -0.004     -0.047     -0.117    --
shift memory inputs                  584       +0.072     +0.129         -0.013     -0.034     -0.054    --
shift partition inputs               404       +0.163     +0.150         +0.003     -0.015     -0.018    --
===== ============================== ========= ========== ============== ========== ========== ========= ===========

At the slow corner in end-of-life mode (sign-off's own per-endpoint slack
against the flow's) the least gaps are -0.014 ns at the memory inputs,
-0.148 at scan hops and -0.126 at register paths.

The gap is the parasitics, not the timer. On the worst one, a scan hop into
``u_tracker.profile[225]``, sign-off's launch clock reaches the register
0.072 ns later than the flow's and the capture clock 0.181 ns later: each
trunk buffer's step reads 0.02 to 0.03 ns longer, and the step from the
gate tap of band 0 through the first padding buffer of the profile gate
reads 0.203 ns against 0.124. These are the trunk's long nets on Metal4 and
Metal5 under the wide rule, and the capture side is derated by 1.12. Only
paths that part at the trunk see it, which is why the median gap is a few
picoseconds and the tail is 0.12 ns.

Repair buffers
--------------

Each of the 6,652 repair buffers is traced back through the others to the
cell or port that drives its net as synthesis left it. With every repair
buffer taken out by name, each such root net is judged on the placement's
wires at the slow corner in end-of-life mode, and the buffer counted under
the first that holds: port buffer by name, the tie cells' loads, fanout over
8, the capacitance limit, the slew limit (1.0 ns data, 0.5 ns clock), an
extent over 1 mm, setup slack under 0.15 ns at the driver, loads on reset
pins or blocks, none of these. The removal leaves inverters in place, so
the setup repair's inverter pairs keep a row of their own.

============================ ========= ========= ===== ======= =======
root net without the repairs global    placement tree  global  buffers
                             placement repair          route
============================ ========= ========= ===== ======= =======
port buffer                  0         360       0     0       360
tie cell loads               1,037     0         0     21      1,058
fanout over 8                1,513     167       193   77      1,950
capacitance                  5         1         0     0       6
slew                         360       137       5     46      548
long wire                    62        15        1     35      113
setup                        393       139       161   95      788
reset or block loads         24        0         0     10      34
none of these                561       124       38    92      815
inverter pairs, kept         0         0         839   139     978
buffer, kept                 0         0         0     2       2
all                          3,955     943       1,237 517     6,652
============================ ========= ========= ===== ======= =======

By name, 5,524 are ``rebuffer``, 422 ``load_slew``, 345 ``fanout``, 243
``input``, 117 ``output`` and one ``max_cap``; no ``wire`` or ``split``
buffer stands. The names do not tell the cause: 3,955 of the
``rebuffer`` cells come from global placement, whose timing-driven mode
keeps the buffers of its own repair of slew, load and fanout. The tie cell
rows are the constant 1 of the reset pins of registers without a reset:
one tie cell drives 6,718 reset pins through 1,048 buffers.

The router's repair also buffers nets into reset pins and blocks against
switching neighbours without any sign-off aim set. Its logs name 25 and 28
such nets at placement, 17 and 3 at the tree and 2 and 1 at global route,
and none in the routed ECO. Rerun from each stage's own input with those
cures off, the stage's design repair added 57 buffers fewer at placement and
32 fewer at the tree, but 139 more at global route, global placement kept 683
more and setup repair at placement added 1,177 more. The cures add about 90
buffers, and turning them off is no lever on this design.

Causes, ranked by cells
-----------------------

1. The hold repair's window above its margin: 8,138 of the 11,922 hold
   cells (68%) were not added when the chain was rerun without it, 5,218 of
   them on scan hops, 2,456 on register paths, 289 on memory pins and 147
   on output ports.
2. Sink groups that share only the trunk, under the grade's derates: 2,284
   of the 3,784 cells left without the window (1,773 on scan hops, 511 on
   register paths). Before repair 1,185 of the 1,341 scan hops under the
   aim and 390 of the 483 register paths part at the trunk or a group tap,
   with a median spread of 0.16 ns against 0.05 ns of CRPR. Of these, the
   scan hops would not be timed in end-of-life mode with an exception on
   the scan inputs: 1,341 are under the aim there against 206 in shift.
3. The memories' own hold time (about 0.38 ns at the fast corner), the slow
   corner and the extra 0.15 ns margin: 1,038 cells without the window,
   1,327 with it, on 584 pins.
4. Port paths with no shared clock path to credit: the sample ports into
   the partitions (all 168 partition inputs under the aim start at
   ``sample_data``), output ports and registers behind input ports, 453
   cells without the window and 629 with it.

Of the repair buffers, 3,008 answer the fanout limit of 8 (1,058 of them on
the tie cell's net), 548 the slew limit, 113 long wires and 6 the
capacitance limit; 788 serve setup, with the 978 inverters of the tree's
and global route's setup repair; 360 are the port buffers, and 849 break
nothing measured once removed, reset and block loads included.

Recommendations
---------------

The flow change that the trials support, for the owners of the top's flow:
hold repair without the window above its margin (the option is in the tools
notes), HOLD_MARGIN 0.13 ns and MEMORY_HOLD_MARGIN 0.08 ns for the top. On
the release's placement that gave 5,986 hold cells in place of 11,922, and
sign-off's slack and electrical checks passed (hold +0.018 ns, setup
+0.129 ns). By class:

- Scan hops: stitch the chains within a sink group (a band tap's registers,
  a gate's registers) and cross groups only at a few hops that take the hold
  cells. Until then, repair without the window (tools notes). The spec's
  end-of-life mode is the functional mode with the grade's derates, in which
  the scan input is never captured; a hold exception on the scan inputs in
  func and eol, with its reason, would leave scan hops to shift, which needs
  206 endpoints' repair. That exception is the constraint owners' to judge
  against sign-off's exception rules.
- Register to register: pad the sink groups in the trunk, at the halves or
  the root, where groups can share it, rather than each at its own root, and
  take the window off. Keep 0.13 ns of margin for these paths while sign-off
  reads the trunk up to 0.118 ns later than the flow; the better cure is the
  flow timing hold on sign-off's parasitics at the ECO, as the sizing stage
  already does for setup.
- Memory inputs: the measured gap is 0.053 ns at the fast corner and 0.014
  at the slow one, so the extra 0.15 ns can come down to 0.08 ns (total aim
  0.21 ns with a 0.13 ns margin, 0.14 ns with 0.06), at which sign-off would
  still read +0.09 ns or more. The cells that the memories need for their
  own hold time stay.
- Partition inputs: the gap is 0.017 ns, so PARTITION_HOLD_MARGIN could go
  from 0.05 to 0.02 ns, but only 68 cells ride on it. The class is the
  sample ports, whose input delay of 0 counts from the clock edge while the
  partitions' views hold their inner clock latency; that is the interface's
  budget to set, not a margin.
- Registers behind input ports: sign-off reads them 0.009 ns lower at most,
  so PORT_HOLD_MARGIN (0.15 ns) is not justified by sign-off. It stands for
  the flat check's launch of ``shot_ack``, which this record did not rerun;
  45 cells ride on it.
- Output ports: no margin of their own; sign-off reads them better than the
  flow (median +0.132 ns).
- Repair buffers: of the 815 whose nets break nothing once removed, the
  global placement's are the first to try, each removal judged on
  sign-off's parasitics with its slack and electrical checks, as the design
  review of the release 1.2 plan asks.

Not run
-------

- The sizing stage on the first trial's layout, whose setup is before it.
- Sign-off's other checks on the trials' layouts (routing, DRC, antennas,
  drop, clocks); only its slack and electrical checks ran.
- The flat timing check across both levels, which sets the port margin.
- A trial with the scan chains stitched by sink group, or with shared
  padding in the trunk; both change the flow and are proposals here.
- The slow corner in shift, and the typical corner.
- The partitions' views after their clock gating, which move the top's
  padding; these tables rest on release 1.1's views.
