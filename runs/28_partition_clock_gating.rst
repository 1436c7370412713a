Partition clock gating
======================

The requirements ask for clock gating, and release 1.1's partition had none.
Its lane pipeline, the RF and grid read registers, the pixel slot and the
configuration word loaded in every cycle, and the registers with a load
condition kept it as a multiplexer, so synthesis had no enable to gate from.
On the workload the registers and the tree took 9.73 of the partition's
13.10 mW. This is an RTL change after freeze (design review, "Review of the
release 1.2 plan").

The commits of this record (70ed4c1 to 3aa0d69, the trial merge ad24023 and
the trial top 623fe65) were lost with the branch that held them, and none of
them is in the repository. The gated RTL was written again on main
(049fc37): the partition's top file from the unmutated copy that a sign-off
build folder of the trial top had kept, and the submodules from this record
and from that build's elaborated netlist, which gives every gate, its enable
and its registers. The flow was written again from the sections Layout
closure and Clock skew below. The figures of this record belong to the lost
RTL and flow; on main the partition's mutants and coverage were measured
again (26 of 30, control 17 of 20, lines 99.52%, branches 99.43%, the same
as here), and the layout figures are those of the run record "Gated
partition and top on main". The rest of this record is kept as it was
written.

The changes were on the branch ``partition-clock-gating`` and not in
release 1.2, whose partition is release 1.1's. The gated
RTL met every bar of the locked bench. Its layout closed on the branch after
the release layouts had been fixed (Layout closure and Clock skew, below),
and a first top built on its views failed sign-off (Top on the gated views,
below). The branch's runs were made at 4 threads; the partition built at 8
threads from the trial merge below gave the same figures.

RTL
---

Fifteen register groups, 1,595 of the 1,858 registers, now sit behind
``clock_gate``, each opened by the state that marks its data as used, with
``scan_en | test_mode`` as the test enable. Registers that had a load
condition keep it inside their process, so an open gate changes nothing. The
lane pipeline and the read data registers load in every cycle their gate is
open, and their valid bits mark what a later stage uses. The groups and
their enables are in the microarchitecture document (Clock gating).

The first version had three gates a lane and gates on the RF address, the
pixel input word and the partial sum (24 gates). With a gate of its own in
each lane, synthesis no longer merged the lanes' equal stage registers (16
more flops), and the routed partition came to 57.57% utilization. The second
version shares one pipeline gate between the lanes and drops the four small
groups, which saved under 0.2 mW together. A first try gated the weights
too; their reset, held from time zero, then never reached them in the
simulator, and the partition bench failed from a zero start, so they stay on
the free clock.

Sign-off on the RTL with the locked bench, before any layout:

::

    build/so-gate2 (0d2fcbb)
    PASS  bench        11 of 11 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 109 s
            lines 99.517 % (412 of 414), branches 99.425 % (173 of 174)
    PASS  mutants      2 of 2 items passed, 893 s
            all 26 of 30 caught (3 others proved equivalent), control 17 of 20
            survivor 107 (control): rtl/beam_partition.sv:70: u_core_reset.test_mode
            stuck at 1 in 'scan_en | test_mode', in the logic of g_lane[0].u_rf.u_read_gate.test_en

    build/so-top-bench (imaging_engine, same RTL)
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed

========================== ============ ============ ============
figure                     release 1.1  70ed4c1      0d2fcbb
========================== ============ ============ ============
lines covered              99.50%       99.52%       99.52%
branches covered           99.40%       99.43%       99.43%
mutants, all               26 of 30     26 of 30     26 of 30
mutants, control logic     17 of 20     18 of 20     17 of 20
========================== ============ ============ ============

Survivor 107 opens every gate. The lanes then compute in cycles without a
pixel, which changes ``psum_data`` only where ``psum_valid`` is low, and the
interface document leaves the bus undefined there. No test at the ports can
catch it under the current specification; a bench would need a rule for
``psum_data`` in those cycles (for example that it holds), or a check of
clock activity, which only the power check gives. The other survivors are
release 1.1's. The bench runs took 52 s in the partition's bench check
against 40 s for release 1.1, since every gated clock is a clock of its own
in the simulator.

Layout
------

Each gate adds 0.25 to 0.35 ns at its loads, and the tree builder then gave
``clk_core`` 1.73 to 1.81 ns of latency on placed wires, against 1.34 to 1.39
for release 1.1. Copying each gate for every 28 to 36 of its registers moved
the latency by up to 0.3 ns either way from one setting to the next and cost
up to 2,300 um2 of gates, so the gates are not copied. A tree whose levels
are ``sg13g2_inv_4`` alone is 0.2 to 0.4 ns faster and takes the gates'
delay back, but the tree builder builds it for 1.6 times the load limit, as
its log says. The flow now builds that
tree and gives every clock net over 51 fF or 8 loads a second driver of the
same cell, beside the first and from the same input, with half of its loads.
The gates are placed in the middle of their registers. The memories' capture
registers are behind the read gates, so a memory takes a copy, beside its
clock pin, of the tree cell that drives the gate. The trunk check failed on
10.5 um of Metal4 at single width at the ``clk_core`` pin, where the inverter
tree left its first cell 230 um away; the first cells are now moved beside
the pins. The scan chains follow a register's clock back through its gate.

Sign-off of the routed partition (``make beam_partition-views THREADS=4``,
then ``--only slack,electrical,clocks,power``, build/so-gate-lay):

::

    PASS  slack        63 of 63 items passed, 57 s
    FAIL  electrical   22 of 28 items passed, 57 s
            fail capacitance/eol/slow_1p08V_125C: 2 pins over; worst clkbuf_0_clk_core/Y 70.79 fF (at most 64),
                 clkbuf_0__00199_/Y 69.01 fF (at most 64)
    PASS  clocks       24 of 24 items passed, 83 s
    PASS  power        4 of 4 items passed, 112 s
    figures: power_mw=8.8638 period_ns=8.333 setup_slack_ns=0.27342 hold_slack_ns=0.035239

On the same layout the gate-level simulation (14 of 14, synthesized and
final netlists), equivalence, structure and crossing checks pass
(build/so-gate-logic); so do size, placement, macros, grid, routing,
antenna, drop, corners, parasitics, sdc, constrained, exceptions and rtl
(build/so-gate-rest), and DRC and LVS on a GDS written by ``make
beam_partition-gds`` (build/so-gate-decks). CI's equivalence step proves the
placed netlist equal to the RTL.

================================== ============ ============
figure                             release 1.1  gated
================================== ============ ============
clock power                        2.239 mW     1.737 mW
sequential power                   7.493 mW     3.736 mW
clock and sequential               9.731 mW     5.473 mW
combinational power                1.238 mW     1.258 mW
memory power                       2.133 mW     2.133 mW
total power                        13.103 mW    8.864 mW
setup slack, eol slow              +0.113 ns    +0.273 ns
hold slack, worst mode             +0.072 ns    +0.035 ns
``clk_core`` latency (sign-off)    1.593 ns     1.460 ns
``clk_core`` skew (sign-off)       0.132 ns     0.423 ns
port skew                          0.070 ns     0.268 ns
``clk_sample`` arrival, eol slow   0.766 ns     0.898 ns
view ``clk_core`` latency, slow,   1.491,       1.436,
at 0.019 / 0.097 / 0.329 ns slew   1.526, 1.592 1.485, 1.602
view ``clk_core`` latency, fast,   0.553        0.306
earliest, at 0 slew
utilization (project check)        55.5%        56.52%
routed cell area                   228,711 um2  231,476 um2
trunk check                        pass         pass
================================== ============ ============

Clock and sequential power fell by 44%, under the 7.30 mW that a quarter
less asks, and the total by 32%.

Enable duty
-----------

The duty is the share of the workload's cycles in which a gate's enable is
high, from the activity that the power check wrote (GATE pin of each gate,
build/so-gate-lay/activity). The bound is the group's release 1.1 register
power times its duty, which is what the group would take if its registers
drew power only when clocked.

======================= ========= ======= ========== ========== ==========
group                   registers duty    1.1 (mW)   bound (mW) gated (mW)
======================= ========= ======= ========== ========== ==========
lane pipeline           249       0.641   1.450      0.929      1.099
RF write data           120       0.025   0.497      0.013      0.035
RF read data            120       0.317   0.640      0.203      0.343
grid node registers     220       0.076   0.917      0.069      0.088
row stepping            176       0.320   0.834      0.267      0.337
receive times           64        0.320   0.296      0.095      0.129
grid read data          64        0.076   0.268      0.020      0.034
grid port               29        0.082   0.141      0.012      0.016
pixel slot              29        0.320   0.133      0.043      0.057
receive-time slot       64        0.640   0.329      0.211      0.242
configuration word      28        0.007   0.136      0.001      0.006
sample assembly         192       0.151   0.267      0.040      0.051
held words              240       0.038   0.334      0.013      0.028
all gated groups        1,595             6.242      1.914      2.465
======================= ========= ======= ========== ========== ==========

The second RF's read gate is open 0.332 of the cycles. The 263 registers
that stay ungated take 1.270 mW and the gates 0.047 mW, so the sequential
power cannot fall below about 3.23 mW with these groups; the lanes, busy
in 64% of the cycles, bound the largest group.

Layout closure
--------------

The first layout missed three bars: two clock nets over 64 fF, a
utilization of 56.52% and the end-of-life view. After a merge of main
(f912b0c), which changes nothing in the partition, we read the reports and
found four causes.

- Clock net loads. The flow split overloaded clock nets on placement
  estimates, which read the long nets between tree levels 1.3 to 1.4 times
  low against extraction (``clknet_5_1_0_clk_core``: 43.9 fF estimated,
  61.6 fF extracted, build/flow-cg2.log), and it left nets with one load
  alone. The root net was one of these: with its first cell beside the
  pin, it ran 515 um to the next level (70.8 fF at the slow corner). A leaf
  in a later layout reached a lone register of the RF write gate 545 um
  away (81.1 fF, build/so-cg2).
- Area. The timing-driven placer kept about 19,700 um2 of its own buffers
  (17,914 and 1,814 um2 at its two timing passes, in the first layout's
  placement log), more than the repairs after placement add back. Against
  the first layout, the repair buffers fell from 34,491 to 27,421 um2 once
  the placer kept none.
- End-of-life view. ``acq_ready`` and ``acq_fault`` were placed 1,265 and
  1,222 um from their ports, beside the capture logic that feeds them, and
  left through thirteen single-drive buffers and inverters (3.28 ns from
  the register to ``acq_ready`` on the first layout).
- Latency. With the new placement the view's ``clk_core`` latency rose to
  1.586 ns at 0.019 ns of slew (the views of build/flow-cg2.log). The levels above the clock
  gates were single ``sg13g2_inv_4`` cells driving 36 to 53 fF, and through
  them the pin's slew moved the latency by 0.15 ns over the table.

The fixes are in the partition's flow:

- The placer keeps none of its repair buffers, and registers that drive an
  output port are pulled within 150 um of it after global placement.
- Leaf clusters take 8 registers, since each memory has a clock cell of its
  own.
- The levels of ``clk_core`` that clock at least 80% of its registers (the
  first four, root included) are ``sg13g2_inv_8``.
- The split of clock nets works from the registers up, counts the input of
  each new driver into the net above, and gives a net with one load a
  buffer halfway.
- The routed ECO splits again each clock net whose extracted load, times
  1.12 for sign-off's slow corner, is over 57 fF.
- The routed ECO repairs hold only at the ends that miss its margin, which
  is 0.1 ns. Padding every end near the margin had taken 184 to 320 hold
  buffers for 1 to 14 misses (build/flow-cg5.log, build/flow-cg7.log), and
  with 0.03 ns sign-off read the hold from ``scan_in[1]`` at -0.028 ns
  (build/so-cg8), since the flow's two corners in one session pick another
  reference register for the port budgets.

Tried and dropped: a split threshold of 42 fF at the tree (204 drivers
copied or repeated, utilization 56.38%, build/flow-cg3.log). Two trials of
the tree stage alone, whose databases were not kept, were dropped too: the
shared levels taken up before the split, which then put a buffer halfway
into every level, and a copy of each clock gate for every 900 um of its
registers, which made the tree's latest latency later, so the gates are
still not copied.

The routed layout of this flow (build/flow-cg10.log, the same DEF as
build/flow-cg9.log), with ``--only slack,electrical,clocks,power,size``
(build/so-cg9):

::

    PASS  size         2 of 2 items passed, 1 s
    PASS  electrical   28 of 28 items passed, 72 s
    PASS  slack        63 of 63 items passed, 72 s
    PASS  clocks       24 of 24 items passed, 99 s
    PASS  power        4 of 4 items passed, 132 s
    figures: synth_cells=10106 power_mw=8.9171 period_ns=8.333 setup_slack_ns=0.23094 hold_slack_ns=0.047898

    make checks-utilization
    14430 cells without fill and decap, 228883 um2
    utilization 55.88% of the core less macros, target at most 56.0%

    build/beam_partition/views/beam_partition_eol_slow.log
    end-of-life view: derated 96 delay tables; the written view's first entries were within 0.0020 ns of the level's own timing

================================== ============= ============== =============
figure                             release 1.1   first layout   closed
                                                 (so-gate-lay)  (so-cg9)
================================== ============= ============== =============
worst clock net, slow corner       under 64 fF   70.79 fF       61.8 fF
setup slack, eol slow              +0.113 ns     +0.273 ns      +0.231 ns
hold slack, worst mode             +0.072 ns     +0.035 ns      +0.048 ns
utilization (project check)        55.5%         56.52%         55.88%
routed cell area                   228,711 um2   231,476 um2    228,883 um2
clock tree cells                   3,438 um2     5,766 um2      6,525 um2
hold cells                                       2,546 um2      3,703 um2
clock power                        2.239 mW      1.737 mW       1.755 mW
sequential power                   7.493 mW      3.736 mW       3.743 mW
clock and sequential               9.731 mW      5.473 mW       5.498 mW
total power                        13.103 mW     8.864 mW       8.917 mW
``clk_core`` latency (sign-off)    1.593 ns      1.460 ns       1.558 ns
``clk_core`` skew (sign-off)       0.132 ns      0.423 ns       0.624 ns
port skew                          0.070 ns      0.268 ns       0.407 ns
``clk_sample`` arrival, eol slow   0.766 ns      0.898 ns       1.180 ns
view ``clk_core`` latency, slow,   1.491,        1.436,         1.467,
at 0.019 / 0.097 / 0.329 ns slew   1.526, 1.592  1.485, 1.602   1.500, 1.563
view ``clk_core`` latency, fast,   0.553 ns      0.306 ns       0.270 ns
earliest, at 0 slew
end-of-life view, first entries    2.4 ps        6.4 ps,        2.0 ps
against the level's own timing                   stopped
================================== ============= ============== =============

The whole sign-off without ``--record`` on the same layout
(build/so-gate-whole, 31 minutes at 4 threads) passed 29 checks, DRC, LVS,
equivalence, gate-level simulation and mutants among them (26 of 30, control
17 of 20, as on the RTL), and failed only the record check, whose figures
are still release 1.1's:

::

    FAIL  record       14 of 17 items passed, 0 s
            fail excepted_endpoints: 2624, recorded as 2616 (within 0.02)
            fail power_mw: 8.9171, recorded as 13.103 (within 0.262)
            fail wire_length_um: 6.7354e+05, recorded as 6.2814e+05 (within 1.26e+04)
    SIGNOFF FAIL beam_partition (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The worst clock net is read from sign-off's slow parasitics of build/so-cg9
in the flow's timer, and the tree and hold areas are counted by cell on the
final database. The view latencies are the rising ``max_clock_tree_path``
entries of the slow view, and the falling ones stay below them (1.453,
1.485 and 1.546 ns). Clock and sequential power is 43.5% below release
1.1's. The tree itself is larger than before, by the ``inv_8`` levels, the
split drivers and the buffers halfway; the area came back from the placer's
buffers.

Clock skew
----------

The closed layout's register skew at sign-off's end-of-life slow corner was
0.618 ns on ``clk_core`` and 0.624 ns on ``clk_sample`` (build/so-cg9; the
0.624 ns in the table above is sign-off's ``clock_skew_ns``, the larger of
the two). The tree builder balances the branches behind the gates against
the free registers only coarsely, and the flow's own edits after it (the
split of clock nets, the ``inv_8`` levels) are not balanced at all. On
placement estimates the registers of ``clk_core`` already spread from
1.111 to 1.599 ns at the tree (build/flow-cg14.log). Routing then moved the
gated branches more than the free ones. Against the tree, sign-off put the
free registers 0.05 ns later on average and the gated groups 0.10 to 0.36 ns
later (build/so-cg9 against the tree of build/flow-cg10.log), since the
routed ECO's clock net splits add a driver's input at every level above a
split net and load the gates' weak outputs: the ``GCLK`` nets of the RF read
gates rose from 11.7 to 25.3 fF, read in the flow's timer on the tree's
estimates and on sign-off's slow parasitics. Most of the early registers
were ungated ones and those of the three small gates, and most of the late
ones sat behind the lane, RF and slot gates:

========================== ========= =============== ===============
group                      registers before (so-cg9) after (so-cg14)
========================== ========= =============== ===============
ungated, ``clk_core``      243       1.151 - 1.427   1.444 - 1.747
pixel, port, config gates  86        1.413 - 1.458   1.555 - 1.598
grid node and row gates    396       1.506 - 1.586   1.501 - 1.579
lane gate                  249       1.550 - 1.768   1.518 - 1.709
RF write gates             120       1.602 - 1.769   1.576 - 1.769
RF read gates              120       1.606 - 1.734   1.536 - 1.682
times, node, slot gates    192       1.584 - 1.749   1.535 - 1.750
ungated, ``clk_sample``    20        0.783 - 0.808   1.161 - 1.185
assembly and held gates    432       1.115 - 1.407   1.104 - 1.406
========================== ========= =============== ===============

Arrivals are in ns at the registers' clock pins, from sign-off's timing of
the end-of-life mode at the slow corner.

The fix is in the routed ECO (the clock balance in the flow's ECO script).
On the extracted wires, before the clock nets are split again, each clock
tree is walked from the top. Every branch whose registers all lie more than
0.30 ns below the latest register gets a buffer or delay cell ahead of its
first cell, the smallest that lifts it to that floor, and the cell stays
only if the branch's last register stays by the latest one as the timer
reads it. The latest register sets the view latency and is not moved. Seven
cells went in (80 um2), six on ``clk_core`` and one on ``clk_sample``, in
the ECO log of build/flow-cg14.log:

::

    clk_core before balance: 1406 registers at 1.239 to 1.780 ns, skew 0.541, mean 1.537
    clk_core: 6 delay cells ahead of early branches
    clk_core after balance: 1406 registers at 1.483 to 1.780 ns, skew 0.297, mean 1.569
    clk_sample before balance: 452 registers at 0.819 to 1.410 ns, skew 0.591, mean 1.198
    clk_sample: 1 delay cells ahead of early branches
    clk_sample after balance: 452 registers at 1.106 to 1.410 ns, skew 0.304, mean 1.209

The tree stage now reports the registers' spread but leaves it as it is.
Sign-off of the layout of build/flow-cg14.log, with ``--only
slack,electrical,clocks,power,size`` (build/so-cg14):

::

    PASS  size         2 of 2 items passed, 1 s
    PASS  slack        63 of 63 items passed, 108 s
    PASS  electrical   28 of 28 items passed, 108 s
    PASS  clocks       24 of 24 items passed, 151 s
    PASS  power        4 of 4 items passed, 182 s
    figures: synth_cells=10106 power_mw=8.8709 period_ns=8.333 setup_slack_ns=0.18951 hold_slack_ns=0.070234

    make checks-utilization
    14414 cells without fill and decap, 228859 um2
    utilization 55.88% of the core less macros, target at most 56.0%

    build/beam_partition/views/beam_partition_eol_slow.log
    end-of-life view: derated 96 delay tables; the written view's first entries were within 0.0020 ns of the level's own timing

================================== ============= ============== ==============
figure                             release 1.1   before         after
                                                 (so-cg9)       (so-cg14)
================================== ============= ============== ==============
``clk_core`` skew                  0.132 ns      0.618 ns       0.325 ns
``clk_sample`` skew                              0.624 ns       0.302 ns
port skew                          0.070 ns      0.407 ns       0.214 ns
``clk_core`` latency (sign-off)    1.593 ns      1.558 ns       1.578 ns
``clk_sample`` arrival, eol slow   0.766 ns      1.180 ns       1.192 ns
view ``clk_core`` latency, slow,   1.491,        1.467,         1.469,
at 0.019 / 0.097 / 0.329 ns slew   1.526, 1.592  1.500, 1.563   1.502, 1.565
view ``clk_core`` latency, fast,   0.553 ns      0.270 ns       0.266 ns
earliest, at 0 slew
setup slack, eol slow              +0.113 ns     +0.231 ns      +0.190 ns
hold slack, worst mode             +0.072 ns     +0.048 ns      +0.070 ns
worst clock net, slow corner       under 64 fF   61.8 fF        61.8 fF
utilization (project check)        55.5%         55.88%         55.88%
routed cell area                   228,711 um2   228,883 um2    228,859 um2
hold cells                                       3,703 um2      3,420 um2
delay cells ahead of branches                                   80 um2
clock power                        2.239 mW      1.755 mW       1.711 mW
sequential power                   7.493 mW      3.743 mW       3.744 mW
clock and sequential               9.731 mW      5.498 mW       5.455 mW
total power                        13.103 mW     8.917 mW       8.871 mW
================================== ============= ============== ==============

Skews are the spread of the registers' clock arrival in sign-off's
end-of-life mode at the slow corner, and the worst clock net is read from
sign-off's slow parasitics in the flow's timer. Clock and sequential power
is 43.9% below release 1.1's. The flow gives the same DEF when run twice
from the placed partition (build/flow-cg14.log, build/flow-cg15.log).

The whole sign-off without ``--record`` on this layout
(build/so-gate-whole2, 31 minutes at 4 threads) passed 29 checks, DRC, LVS,
equivalence, gate-level simulation and mutants among them (26 of 30, control
17 of 20), and failed only the record check, whose figures are still
release 1.1's:

::

    FAIL  record       14 of 17 items passed, 0 s
            fail excepted_endpoints: 2624, recorded as 2616 (within 0.02)
            fail power_mw: 8.8709, recorded as 13.103 (within 0.262)
            fail wire_length_um: 6.7319e+05, recorded as 6.2814e+05 (within 1.26e+04)
    SIGNOFF FAIL beam_partition (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Tried and dropped, judged at the tree first:

- Gates hung higher up the tree. No net of ``clk_core`` above a gate, of
  the same sense, had its driver within 120 um of the gate. Hung from the
  nets above regardless, 14 gates moved, and the long new wires loaded the
  shared levels: the registers' mean latency at the tree rose from 1.406
  to 1.563 ns. The database of this trial was not kept.
- The router's own tree evening command, on the tree stage's database,
  delayed the tree as a whole: skew 0.381 ns at the tree, with the mean
  1.508 ns against 1.406. Its database was not kept either.
- Delay cells at the tree stage as well as in the ECO. On estimates the
  tree's spread fell to 0.27 to 0.34 ns, but the routed gated branches then
  moved later again, and the repairs after the tree took other ways on the
  changed tree. With a window of 0.25 ns (build/flow-cg12.log, build/so-cg12)
  the skew came to 0.357 ns, with utilization at 56.12% and a clock net at
  64.42 fF. With 0.30 ns (build/flow-cg13.log, build/so-cg13) utilization
  was 55.92%, a clock net reached 74.46 fF, and the scan enable's path to
  the sample assembly registers missed by 0.369 ns. The first trial
  (build/flow-cg11.log, build/so-cg11) delayed branches that the ECO had
  just split, whose new nets had no extracted wires and read early.

Top on the gated views
----------------------

A trial merge of the branch onto release 1.2 (ad24023, not on main) was
built from an empty folder with ``make handoff THREADS=8``. The partition
gave the branch's figures (``--only slack,electrical,clocks,power,size``:
setup +0.190 ns, hold +0.070 ns, ``clk_core`` skew 0.325 ns, 8.871 mW, of it
1.711 mW clock and 3.744 mW sequential; utilization 55.88%). The gated RTL
also changes the top, since ``grid_bilinear`` serves the transmit grid too:
three more clock gates and one more register. The top routed 56,094
standard cells with 3,189 hold cells and 96 overflow tracks on 92 edges, but
failed sign-off's slack and electrical checks:

::

    fail capacitance/eol/slow_1p08V_125C: 33 pins over; worst u_compound.u_bank2.u_mem/A_DOUT[52] 537.4 fF (at most 64)
    fail setup/eol/slow_1p08V_125C: -1.534 ns (at least 0), u_compound.u_bank2.u_mem/A_DOUT[52] to u_compound.u_update2.read_word[52]$_DFF_P_/D
    fail hold/shift/fast_1p32V_m40C: -0.080329 ns (at least 0), u_compound.u_update2.mem_wdata[61]$_DFFE_PP_/Q to u_compound.u_update2.read_word[60]$_DFF_P_/SCD

The memory's output pins are on its south edge (``A_DOUT[52]`` at 2798.6,
585.9), and global placement had put the capture register ``read_word[52]``
north of the memory. The flow's pull towards the pin measures the straight
distance, through the memory, so it stopped at (2792, 830), 53 um above the
memory's north edge, and detailed placement legalized it to (2782, 987).
Its net then runs round the memory.

On the branch (623fe65) a capture register that lies behind its pin's edge
of the memory is first mirrored across that edge, and then pulled as before.
At global placement 39 registers were mirrored, and after detailed placement
none of the 384 capture registers lies behind its memory; the partition's
views kept their MD5 sums. The top then passed sign-off's slack and
electrical checks (setup +0.044 ns, hold +0.025 ns), and the whole runs
without ``--record`` failed only the record check (both levels) and, at the
top, the levels check that follows the partition's verdict. On the gated
RTL the top catches 26 of 30 mutants (19 of 20 in control logic), and the
top's power is 65.07 mW against release 1.2's 82.03. It is not closed:

- The flat ``clk_core`` skew over both levels is 1.072 ns at the slow
  corner against 0.6 ns, from a memory clock pin inside ``g_part[2]``
  (1.938 ns) to a register that the top's useful skew step clocks late
  (``u_tracker.u_divider.source[23]``, 3.010 ns).
- ``make handoff`` stops at the top's end-of-life view: ``scan_out[11]``
  differs from the top's own timing by 9.8 ps against the script's 5 ps.
- The top routes 56,743 standard cells against 56,000, and global routing
  ends 240 tracks over on 236 edges.

Open
----

- The skew inside the partition is now 0.325 ns on ``clk_core`` and 0.302
  ns on ``clk_sample`` (build/so-cg14). The top's flat skew over both
  levels has not been judged on these views.
- The view's earliest latency at the fast corner is 0.27 ns against 0.55
  (the memories' clock pins, which the balance leaves alone), and the
  sample clock's arrival rose by 0.43 ns (the top has no
  sample-domain register, so no tree of the top is padded to it). The
  top's hold into the partitions must be judged again on these views.
- The trunk check was run on the partition's own DEF alone, on the layout
  before the clock balance: its rows passed (``clk_core`` on Metal5 at 0.40
  um). It was not run again, since the delay cells stand below the trunks,
  and the top's part was not run, since this clone has no routed top.
- The record check fails until ``runs/signoff.csv`` is written by a run
  with ``--record`` on the layout that is released.
- The top on the gated views passes sign-off's slack and electrical checks
  with the mirrored pull, but misses the flat skew limit (1.072 ns), its
  end-of-life view and the cell target (above).
- Not run on the balanced layout: the project's flat timing, scan flush
  and control-output checks (they need a top that passes), the top's mutant
  and coverage checks on the gated RTL, and a whole sign-off run with
  ``--record``.
