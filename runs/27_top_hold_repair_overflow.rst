Top hold cells, repair buffers and route overflow
=================================================

Release 1.1 left 11,922 hold cells and 6,652 repair buffers in the top, and
global routing after repair 63 tracks over on 62 gcell edges (record 25).
This record follows the top's flow changes, one layout after another, all
on the partition views of release 1.1 and from one build folder, each built
with ``make imaging_engine-views THREADS=8`` (the first with 6 threads). A
layout was judged by sign-off's ``--only slack,electrical`` where the table
gives a slack; the others were judged by the flow's logs and the sizing
stage, which times sign-off's parasitics at the slow corner. Cell counts are
those of ``flow/cell_counts.py`` without fill and decap. The overflow is the
global router's count after the repairs of the global-route stage. Layout 13
then went through every check of sign-off (below).

Causes and fixes
----------------

Scan hops. Half of the hold cells padded the top's scan hops (``Q`` to the
next flop's ``SCD``) under the end-of-life derates, in ``func`` and ``eol``,
where the scan enable is held low and the scan data pin captures nothing.
The constraints now cut hold from registers to those pins in the functional
modes, ``make checks-scan-data`` confirms that every one of the 8,248 scan
flops has its enable held at 0 there, and the hops are repaired in
``shift`` on the placed tree by a stage of their own (``4_2_shift_hold``).
Its margin of 0.08 ns comes from layout 8: sign-off read the hops within
0.15 ns of failing up to 0.075 ns tighter than the flow's placement estimate
of that same layout (median 0.012).

Hold cells. Hold repair at the top leaves out ``sg13g2_buf_1`` and
``sg13g2_buf_2``, so a delay cell stands where chains of up to six small
buffers stood.

Placer buffers. The timing-driven global placement kept 7,203 buffers of its
own at a worst placed slack of +0.49 ns; it now keeps none, and the repairs
after placement add what the placed design needs (3,276 at detailed
placement). One of its buffer trees had taken a tie cell to 6,718 reset pins
through 1,048 buffers; the ties are now cloned.

Scan enable tree. Each level's loads, taken in rows of 30 um, are cut into
runs of 8 (the kit's fanout limit) instead of being halved down to 7 or
fewer: 1,187 buffers in place of 2,201.

Memory outputs. With the placer's buffers gone, a capture register of
``u_txg_metal`` landed far from its memory, and the unbuffered
``A_DOUT[14]`` loaded 67.81 fF against 64 (layout 1). A capture register
beyond 250 um of its pin is now pulled straight towards it to 250 um.
Moving such registers in front of the pins (layouts 2 and 3) crowded the
strip between the transmit grids.

Setup. Three paths decided the top's setup: the core reset into the
partitions, the divider's last path of the tracker
(``u_tracker.u_divider.source[23]``) and the compound banks' write data.

- The reset into the partitions read -0.195 ns at sign-off on layout 5,
  strung by repair with small buffers and inverter pairs. It is now a
  trunk of ``sg13g2_buf_16`` on Metal4 and Metal5 that repair leaves alone.
- The divider path swung from +0.090 to -0.038 ns between layouts. Sign-off
  reads the slow corner at 1.12 times the extracted capacitance and the
  fast one at 0.88, while the routed ECO read the nominal extraction, on
  which this path kept its 0.25 ns margin. The routed ECO and the top ECO's
  skew step now read the extraction scaled so (``flow/spef_corner.py``);
  the router then read the path at -0.07 ns as sign-off did, but could only
  size. The skew step gave it no clock buffer, since its clock came 7 ps
  after its launch's and the step took only registers clocked before their
  launch. That rule went: the source registers have 6 ns of setup beyond
  their outputs, and now take three buffers each.
- Setup repair before routing keeps 0.30 ns (was 0.15).

Runs
----

====== ============================================== ======== ======= ========= ============ ===================================
layout change                                         standard hold    overflow  sign-off     notes
                                                      cells    cells   (tracks/  setup, hold
                                                                       edges)    (ns)
====== ============================================== ======== ======= ========= ============ ===================================
1.1    release 1.1                                    66,402   11,922  63 / 62   +0.092,      every check
                                                                                 +0.047
1      scan data cut in func and eol, shift hold      56,620   2,738   39 / 39   +0.019,      ``A_DOUT[14]`` 67.81 fF
       stage, delay cells, no placer buffers                                     +0.010
2      scan enable runs of 8, capture registers       55,433   2,358   225 / 221 not run      sizing stage +0.084
       moved to their pins (150 um)
3      the same at 250 um                             55,153   2,432   156 / 154 not run      sizing stage +0.019
4      a 24 um channel along the memory column,       not      not     687 / 523 not run      taken back
       Metal2 and Metal3 adjusted to 0.15 over hard   counted  counted
       blockages
5      capture registers pulled to 250 um, not to     not      not     41 / 41   -0.195,      reset into ``g_part[3]``;
       the pin                                        counted  counted           +0.019       electrical passes
6      trunk for the partitions' core reset           55,101   2,523   195 / 193 +0.090,
                                                                                 +0.022
7      placer aims its routes at 90% of the tracks    not      not     293 / 280 not run      taken back
                                                      counted  counted
8      hold in shift with 0.12 ns                     56,439   3,182   297 / 292 +0.053,      hop gap measured here
                                                                                 +0.039
9      hold in shift with 0.08 ns                     55,295   2,620   77 / 73   -0.038,      divider path
                                                                                 +0.025
10     skew step for paths within 0.40 ns             not      not     77 / 73   not run      sizing stage -0.047;
                                                      counted  counted                        taken back
11     routed ECO and skew step at the corners'       not      not     77 / 73   not run      sizing stage -0.058
       capacitance                                    counted  counted
12     setup margin 0.30 ns before routing            not      not     196 / 192 not run      sizing stage -0.014
                                                      counted  counted
13     skew step whatever the launch clock            55,310   2,673   196 / 192 +0.102,      full sign-off below
                                                                                 +0.031
====== ============================================== ======== ======= ========= ============ ===================================

Route overflow
--------------

The overflow stayed open. Every layout put it in the same places (the
congestion pictures ``runs/imaging_engine_congestion_1_1.png`` and
``runs/imaging_engine_congestion.png``): vertical congestion west of the
upper transmit grid, where nets between the strips of the memory column
pass it, and horizontal congestion at the mouth of the strip between the
transmit grids and in front of the lower grid's output pins, on a column of
TopMetal1 via stacks. Every edge over its adjusted capacity still had free
tracks, and detailed routing ended clean each time. Three levers were
tried:

- A channel of 24 um kept free of cells along the memory column, with
  Metal2 and Metal3 given the upper layers' adjustment over hard
  blockages (layout 4): 523 edges, since the region's adjustment came on
  top of the layer's. Taken back.
- Capture registers pulled to their reach rather than moved in front of
  the memories (layout 5): 41 edges, the best, from 154.
- The placer's routability aim at 90% of the tracks (layout 7): 280 edges.
  Taken back.

The count moves by a factor of five between layouts that differ only in a
margin (layouts 9 and 12), so the count of one layout says little about a
lever. Fewer via stacks in front of the memories were not tried.
