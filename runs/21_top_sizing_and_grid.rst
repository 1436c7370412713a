Top sizing on sign-off's parasitics, trunk stubs and grid pitch
================================================================

A clean clone of commit 4d51255 rebuilt the layouts of commit 0102421 bit
for bit and ran ``make signoff`` in 44 minutes: the partition gave SIGNOFF
PASS (30 checks), the top SIGNOFF OPEN on the same three items as before
(mutants 24 of 30, setup -0.029 ns at end of life, one net at 1.118 ns of
slew), and the project's own checks failed on flat timing (the same path),
one trunk stub and the top's drop on our own analysis (2.389% on VSS). This
record covers the four changes to the top's flow and constraints that
followed.

Sizing on sign-off's parasitics
-------------------------------

The router's timer read the last setup path at +0.154 ns on its own
extraction, and sign-off at -0.029 ns. Sign-off times the slow corner with
1.12 times the capacitance of the nominal extraction that the flow times
with, and the router's timer reads slew on long nets more sharply than the
open timer that sign-off runs. In the open timer, on the parasitics that
sign-off's own parasitics check wrote for the same layout, with the
end-of-life constraints at the slow corner loaded alone, the path read
-0.029 ns, exactly sign-off's figure:

::

    sizing: setup before -0.029 ns
    sizing: remap17393 sg13g2_nand2_1 to sg13g2_nand2_2, u_ray_marcher.g_pair[0].u_lane.divisor[27]$_DFFE_PP_/D -0.029 to 0.134 ns
    sizing: _52283_ sg13g2_a21oi_1 to sg13g2_a21oi_2, u_ray_marcher.g_pair[1].u_lane.divisor[22]$_DFFE_PP_/D 0.071 to 0.143 ns
    sizing: rebuffer5749 sg13g2_buf_1 to sg13g2_buf_2 for the transition at load_slew11106/A
    sizing: rebuffer5749 sg13g2_buf_2 to sg13g2_buf_4 for the transition at rebuffer5749/X

The top's flow therefore has a sizing stage after its ECO. Sign-off's
parasitics check runs alone on the DEF of the ECO's layout, the open timer
tries every larger size of each cell on the worst path below 0.08 ns and
keeps the one that gains most without lowering the design's worst slack,
then sizes up the driver of every load over 0.95 ns of transition, and the
router applies the list on the routed database and routes only the nets
that it touched. On the layout above it sized three cells, and sign-off's
slack and electrical checks then read setup +0.093 ns and hold +0.086 ns
with no slew miss.

Trunk stubs
-----------

The one trunk piece under the trunk width was a stub that the router left at
the default width between a via and the next wide segment of the core
clock's entry net::

    NEW Metal5 ( 2137985 1168860 ) ( 2164320 * )
    NEW Metal5 TAPER ( 2137920 1168860 ) ( 2137985 * )

Rerouting the net alone gave the same stub. The sizing stage now gives such
a stub, a plain two-point segment on Metal4 or Metal5 of a net with the
trunk rule and more than 5 um from any of its pins, the rule's width; it lies
within the end extension of the wide segment beside it. On the layout above
that widened one stub of the entry net and three on leaf nets that carry the
rule. Sign-off's routing check (router checker, opens and shorts) passed on
the result.

Grid pitch
----------

Our own drop analysis, at the timer's default activity, read the top's VSS
at 2.389% against its share of 2.0%, worst in the dense ray-marcher logic
west of the column at (1651, 1342), about 16 mV over its surroundings. The
cell rails carry that current to the TopMetal1 stripes, so we tried denser
stripes. Each stripe adds a via stack through Metal2 to Metal5 on every
rail, which global routing pays for:

============ ========= ========= ================= ========= ==============
TopMetal1    own drop  own drop  global route      sizing    sign-off setup
pitch (um)   VDD (%)   VSS (%)   overflow          changes   after (ns)
============ ========= ========= ================= ========= ==============
49.2         1.767     2.389     42/40, 32/32      3         +0.093
36.9 (1)     1.565     1.840     123/121, 147/145  4         +0.122
36.9 (2)     1.151     1.721     50/45, 63/62      1         +0.092
32.8         1.784     1.427     194/191, 171/169  1         not run
24.6         1.182     1.249     215/214, 346/344  25        not run
============ ========= ========= ================= ========= ==============

The overflow is given as tracks over on gcell edges, before and after the
global route stage's repairs; every layout then routed with no violation. (1) is sign-off's
slack and electrical checks on a build at 4 threads (hold +0.063 ns); a
build at 8 threads gave the same figures. (2) is the layout with the reset
bound below (hold +0.047 ns), from the flow that the release run repeats;
its overflow shows how far that figure moves between layouts of the same
grid. We took 36.9 um, the widest pitch that meets the share. The sizing column shows the stage
at work on layouts it was not tuned on: at 24.6 um the layout came out of
the ECO at -0.443 ns and left the stage at +0.080 ns on sign-off's
parasitics, with 25 cells sized.

Reset bound into the partitions
-------------------------------

On the first layout with the 36.9 um grid, sign-off passed but the flat
check failed: ``rst_core_n`` reached partition 0's reset synchronizers
0.652 ns late at end of life against the ports' 8 ns bound (-0.157 ns in
``func``), through 13 slew buffers in the top where the layout before had
needed 1.19 ns for the same stretch:

::

    FAIL eol slow clk_core: setup WNS -0.652 ns, TNS -2.373 ns, worst from rst_core_n to g_part[0].u_part/u_cross_reset.stage1$_DFF_PN0_/RESET_B

Through the partition's view the same path read +0.332 ns, since the view's
arc at the reset pin already takes the partition's own clock latency off,
and a bound without clock latency gives no such credit. The layout before
had passed the flat check there by 0.003 ns only. The top's constraints now
bound the reset ports into the partitions' reset pins to 6.8 ns where the
partitions are timed by their views, 1.2 ns less than the ports' bound, so
that the flow and sign-off see what the flat check sees. The flat check
itself reads the partitions' netlists and keeps the 8 ns bound. On the next
layout the flat check passed in every mode and corner (end of life: setup
+0.091 ns, hold +0.047 ns), and so did the trunk, drop, scan and control
checks.

Not checked
-----------

- The 32.8 and 24.6 um layouts were judged on the drop and the global route
  alone; sign-off did not run on them.
- The widened trunk stubs passed sign-off's routing check on the layout
  with the 49.2 um grid, but its DRC run there was stopped before it ended.
  The release layout has no stub, so the widening has not been through
  DRC.
- The sizing stage takes sign-off's slow-corner parasitics only and times
  the end-of-life mode only; hold at the fast corner and the other modes are
  left to sign-off's run on the result.
