Top global route: memory corners and placement density
======================================================

After the first pass the top's global route ended 10 tracks over on 9 gcell
edges, with detailed routing clean. The congestion report put every edge
within 60 um of a memory's west side, at the end of its pin edge:

::

    capacity:19 usage:20 = (2131.2000, 547.2000) - (2138.4000, 554.4000)
    capacity:17 usage:18 = (2088.0000, 576.0000) - (2095.2000, 583.2000)
    capacity:19 usage:20 = (2109.6000, 1742.4000) - (2116.8000, 1749.6000)

The memories' west sides lie at x = 2,148.48 and their pin edges at y =
198.90, 585.90, 973.80, 1,360.80, 1,748.70 and 2,135.70. A density map of
the placed cells read 60% in 100 um around these corners against 45% in the
rest of the logic west of the memories. The nets on the crowded edges were
mostly the column's own logic, clock and scan-enable nets, passing the
corners that the nets to the memories' first pins also turn.

Every run below goes to global route (about 90 s) unless it says routed;
routed runs end with the ECO and give the flow's end-of-life slack on its
own extraction.

==== =============================== ============================================ ============ ============== =============
run  RTL                             change                                       overflow     setup (ns)     hold (ns)
==== =============================== ============================================ ============ ============== =============
a    f255971 (first pass RTL)        constraints of f255971 only                  27 on 26     --             --
b    f255971                         cells kept out of 40 um corner boxes         12 on 11     --             --
c    f255971                         60 um boxes                                  5 on 5       +0.078 routed  +0.020
d    f255971                         80 um boxes                                  20 on 18     --             --
e    f255971                         partial blockages (35%) of 80 um, in place   stopped in   --             --
                                     of the boxes                                 scan stitch
f    4df0c34 (surface rule, arming   60 um boxes                                  88 on 85     +0.111 routed  +0.030
     time-out)
g    4df0c34                         no boxes                                     69 on 61     --             --
h    4df0c34                         no boxes, memories 40 um off the east edge   2,403        --             --
i    4df0c34                         60 um boxes, placement density 0.50          19 on 19     +0.089 routed  -0.059
j    ray-marcher queue (branch)      60 um boxes, density 0.50                    20 on 20     +0.062 routed  +0.042
k    ray-marcher queue (branch)      boxes only west of the memories              31 on 31     --             --
==== =============================== ============================================ ============ ============== =============

What the runs show:

- The boxes help where the cells crowd the corners (b, c), but not beyond
  the size of that crowding: at 80 um the strip-side box pushed the logic
  east and the crowding followed its edge (d).
- A channel between the memories and the east edge draws the nets that join
  the strips, as it did on the first outline (h): 83% of the overflow lay in
  it.
- A lower target density spreads the logic that repair adds around the
  corners (i): from 88 to 19 tracks on the same RTL, for 0.02 ns of setup.
  The hold miss of run i, at ``scan_in[10]`` into a line-stream register,
  went with the next layout.
- Run e stopped because the placer's timing repair put a buffer between the
  two stages of the core reset synchronizer, which the scan stitching
  refuses. Those nets are now kept from repair while the placer runs
  (commit da4e341); the partition's placement came out identical.

Kept: 60 um boxes (commit 4df0c34) and density 0.50 (commit da4e341). What
is left (runs j and the final layout) lies in the strip between the two
transmit-time grids, under the upper grid's pin edge, where the ray
marcher's writes to that memory run along the edge from the west. All of it
is one or two tracks on an edge with free tracks, and detailed routing
ends with no violation.
