Partition clock gating
======================

The requirements ask for clock gating, and release 1.1's partition had none.
Its lane pipeline, the RF and grid read registers, the pixel slot and the
configuration word loaded in every cycle, and the registers with a load
condition kept it as a multiplexer, so synthesis had no enable to gate from.
On the workload the registers and the tree took 9.73 of the partition's
13.10 mW. This is an RTL change after freeze (design review, "Review of the
release 1.2 plan").

The changes are on the branch ``partition-clock-gating`` (commits 70ed4c1 to
9189ca9) and not in release 1.2, whose partition is release 1.1's: the gated
RTL met every bar of the locked bench, but its layout was not closed when the
release was cut (Open, below), and the top was not built on its views.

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

Open
----

- Two clock nets are over the 64 fF limit at the slow corner (70.8 and 69.0
  fF). Their drivers are split on placed wire estimates, which read long
  clock nets up to 1.5 times low; a lower split threshold (43 fF) cleared
  them but moved the scan enable's path into the sample flops to -0.65 ns.
- The skew of ``clk_core`` is 0.42 ns against 0.13, and the view's earliest
  latency at the fast corner 0.31 ns against 0.55. The latest latency stays
  below release 1.1's for input slews up to 0.17 ns and is up to 0.11 ns
  above it from 0.33 ns. The top's flat skew (0.6 ns) and its hold into the
  partitions must be judged again on these views.
- Utilization is 56.52%, over the requirement's 56%: the inverter tree and
  its second drivers take 5,766 um2 against 3,438, and the gates 463.
- The sample clock's arrival rose by 0.13 ns. The top has no sample-domain
  register, so no tree of the top is padded to it.
- ``make beam_partition-views`` stops at the end-of-life view: its first
  entry for ``acq_ready`` differs from the level's own timing by 6.4 ps,
  against the script's 5 ps (``acq_fault`` 4.5 ps; release 1.1's largest was
  2.4 ps). Both outputs leave their registers through chains of about ten
  single-drive buffers, since the placer puts the registers near the capture
  logic, not the port. Every other view is written; the top's flow reads the
  slow one. The tolerance was not changed. The stop also leaves the GDS
  unwritten, so it was written by ``make beam_partition-gds``.
- Not run on the gated layout: the project's flat timing, scan flush and
  control-output checks (they need the top), the top's layout on the new
  views, and a whole sign-off run with ``--record``.
