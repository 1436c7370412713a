Top closure on the final RTL
============================

The top was laid out again after the surface rule (review finding 16), the
arming time-out and the ray marcher's record queue (finding 17, with the
review's finding 21). Each run below is the whole flow from the stage that
changed, judged by the sign-off command's slack and electrical checks
(``signoff run ... --only slack,electrical``, about 3.5 minutes) on the
routed database; the flow's own figures are its end-of-life slack on its
own extraction.

The first sign-off of the queued ray marcher's layout read setup +0.035 ns
at the transmit-time grid's reads:

::

    u_txg_metal.u_mem/A_CLK       3.2124   (launch, southern band)
    metal_rdata[57]$_DFF_P_/CLK  11.0857   (capture, northern band)
    0.0352   slack (MET)

The grid's 64 capture registers lay across the line between the two middle
bands of the clock tree, so launch and capture parted at the root and the
grade's derates acted on 2.5 ns of unshared clock path. The tree now puts
each memory's capture registers in the band of most of them (7 of 64 moved)
and hangs the memory on the earliest leaf once the bands are padded.

The next layout missed recovery by 0.061 ns at a ray lane's counters: the
core reset's release ran through 45 buffers in series, which the placer's
repairs had strung on its 1,478 loads (299 buffers in all):

::

    u_core_rst.stage2$_DFF_PN0_/Q   3.5744
    _43278_/X (sg13g2_mux2_1)       3.8687
    ... 45 buffers ...
    u_ray_marcher...head[1]/RESET_B 7.8504

The tree's stage now takes those buffers out and builds the net again as a
tree of halves, 510 buffers deep enough for 1,478 loads; the flow's recovery
slack went from +0.161 to +1.702 ns.

Margins, then the last path. With the flow's setup margin of 0.05 ns at the
tree's repair the tracker divider stayed at +0.018 ns at sign-off; at 0.15 ns
(and 0.25 at the ECO) setup read +0.100 and hold +0.036 on the layout of the
queued RTL before the finding-21 fix. On the final RTL the divider's source
registers came 0.53 ns after their launch at end of life (their gate tree is
shallower than the one that feeds them) and missed by 0.033 ns, which
repair could only resize. The top's ECO now gives such a register a later
clock, up to two buffers, where its own outputs keep 0.30 ns more setup.

==== ============================================ ============== ============= =========== ============
run  change                                       flow setup /   sign-off      sign-off    other
                                                  hold (ns)      setup (ns)    hold (ns)
==== ============================================ ============== ============= =========== ============
a    queued ray marcher, density 0.50, 60 um      +0.062 /       +0.035        +0.032      --
     corners                                      +0.042
b    memories hung on the earliest leaf once      +0.051 /       +0.028        +0.029      --
     balanced                                     +0.036
c    one band for each memory's capture           +0.056 /       -0.047        +0.028      reset chain
     registers                                    +0.036
d    ECO setup margin 0.25 ns                     +0.070 /       -0.061        +0.029      reset chain
                                                  +0.036
e    core reset built as a tree                   +0.083 /       +0.018        +0.015      --
                                                  +0.023
f    setup margin 0.15 ns at the tree, hold       +0.146 /       +0.100        +0.036      --
     margin 0.06 ns                                +0.079
g    final RTL (done after the last write)        +0.006 /       -0.033        --          2 slew pins
                                                  +0.081
h    useful skew at the ECO                       +0.154 /       -0.029        +0.086      2 slew pins
                                                  +0.081
i    slew margin 20%, setup margin 0.25 ns        +0.150 /       --            --          slew 1.319,
                                                  +0.057                                   overflow 106
==== ============================================ ============== ============= =========== ============

Run i was dropped. The layout of run h is the one that the whole sign-off
runs read (commit 0102421). Its last setup path (u_tracker.profile[4] into
a lane's divisor[27], -0.029 ns) and one net whose slew reads 1.12 ns at
sign-off and under the limit on the router's extraction stay open in
``signoff/pending``. Hold at the partitions' sample inputs (+0.036 ns) stayed
where it was after the partitions' clock pins took 0.05 ns more margin in
the top's ECO: the flow read that path well above its margin.
