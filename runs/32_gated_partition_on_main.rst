Gated partition and top on main
===============================

Release 1.2's partition has no clock gate. The gated partition of run record
"Partition clock gating" stood on a branch whose commits were lost, so its
RTL and flow were written again on main, the partition was closed on them,
and the top was built and closed on its views. Every figure here was
measured on main; the builds were made at 8 threads unless a line says
otherwise.

RTL
---

The partition's top file came back unchanged from the unmutated copy that a
sign-off build folder of the trial top had kept. The submodules were written
again from the elaborated netlist of that build, which names every gate,
the net on its enable and the registers behind it, and from the run record.
The groups, enables and test enable are in the microarchitecture document
(Clock gating). The transmit grid shares the walker's module and takes its
three gates at the top (049fc37).

Sign-off on the RTL with the locked bench (``--only
lock,design,bench,coverage,mutants``, build/so-rtl-part):

::

    PASS  lock         3 of 3 items passed
    PASS  bench        11 of 11 items passed, 34 s
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed, 416 s
    figures: bench_angle_cycles=16399 bench_turnaround_cycles=31718
             lines_percent=99.517 branches_percent=99.425
             mutants_percent=86.67 control_mutants_percent=85.0

That is 26 of 30 and 17 of 20, with coverage at or above release 1.1's
(99.50% and 99.40%). The survivors, by their place in the RTL, are in the
verification document's survivor table; the one new since release 1.1 is
``test_mode`` stuck at 1 in the test enable (``beam_partition.sv:70``),
which opens every gate and changes ``psum_data`` only where ``psum_valid``
is low. The bench is locked, so no rule for that bus is added, and the
survivor stays a listed weakness. The top's design and bench checks pass on
the same RTL (build/so-rtl-top, 44 s of bench runs).

Sign-off notes that at a release (``--release``) the partition's own bench
alone binds its coverage and mutants: 97.1% of lines, 96.6% of branches,
73.3% of all mutants and 45.0% of the control mutants. The project's sign-off
runs without ``--release``, as release 1.2's did; this is listed as open.

Partition layout
----------------

The flow of the run record (sections Layout closure and Clock skew) was
written again: an inverter tree with ``sg13g2_inv_8`` on its first five
levels, the gates among their registers, a copy of the gate's driving cell
beside each memory's clock pin, clock net splits from the registers up, the
output registers pulled within 150 um of their ports, and in the routed ECO
a clock balance, a second split on extracted wires and hold repair only at
the ends that miss 0.1 ns. Two departures from the record: the memory clock
pins are sinks of the balance, which the 0.35 ns share needs, and the scan
enable takes a tree with its root beside the port, since left to repair it
became a string of up to 27 buffers and missed its 8 ns bound by 0.66 ns.

That layout passed sign-off's slack, electrical, clocks, power and size
checks but came to 57.15% utilization against 56%. Against the lost
layout (the trial's build folder still held it, 55.88%) it had 2,400 um2
more clock tree, 1,500 um2 of scan enable tree, and the same 902 ties. The
ties were the cause that could be removed: repair gave each of the 568 tied
memory pins a tie of its own and split the registers' tied resets into ties
of about five. Tied pins now go in groups of up to 8 behind one tie each,
held from repair (9e0b524): 291 ties in place of 902, 2,112 um2 in place of
6,546. The next layout read 1.009 ns of slew on ``test_mode`` (limit 1.0),
a 1.5 mm net that repair never sees because case analysis holds it constant
in every mode; the routed ECO now puts an ``sg13g2_buf_8`` beside its port
(869af8b).

Sign-off of the final partition (``--only slack,electrical,clocks,power,size``,
build of 869af8b):

::

    PASS  size         2 of 2 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       24 of 24 items passed
    PASS  power        4 of 4 items passed
    figures: power_mw=9.1246 setup_slack_ns=0.1085 hold_slack_ns=0.067272

    make checks-utilization
    utilization 55.70% of the core less macros, target at most 56.0%

================================== ============= ============= =============
figure                             release 1.1   lost layout   main
                                   and 1.2       (record 28)
================================== ============= ============= =============
clock power                        2.239 mW      1.711 mW      1.930 mW
sequential power                   7.493 mW      3.744 mW      3.761 mW
clock and sequential               9.731 mW      5.455 mW      5.691 mW
combinational power                1.238 mW      --            1.301 mW
memory power                       2.133 mW      2.133 mW      2.133 mW
total power                        13.103 mW     8.871 mW      9.125 mW
setup slack, worst mode            +0.113 ns     +0.190 ns     +0.109 ns
hold slack, worst mode             +0.072 ns     +0.070 ns     +0.067 ns
sign-off clock skew (registers)    0.132 ns      0.325 ns      0.353 ns
utilization (project check)        55.5%         55.88%        55.70%
routed cell area                   228,711 um2   228,859 um2   228,128 um2
clock tree cells                   3,438 um2     6,445 um2     7,958 um2
hold cells                         5,795 um2     4,413 um2     4,607 um2
ties                               4,122 um2     6,554 um2     2,112 um2
routed standard cells              14,698        --            14,226
================================== ============= ============= =============

Clock and sequential power is 41.5% below release 1.1's, against the 25%
asked. The clock tree is larger than the lost layout's, since every level
is an ``sg13g2_inv_4`` where that tree had smaller cells at its leaves.

The views give ``clk_core`` a latency of 1.131 to 1.486 ns at the slow
corner (``min_clock_tree_path`` and ``max_clock_tree_path`` at zero slew),
a window of 0.355 ns against the partition's 0.35 ns share, and 0.491 to
0.642 ns at the fast corner (0.151 ns). The earliest sink is the first RF's
memory clock pin. The flat check below judges both levels together.

Top on the gated views
----------------------

The top was built on these views with the mirrored memory pull (fd02bdc)
and the useful skew capped at one step (a5d4c96). The first build passed
sign-off's slack and electrical checks (setup +0.089 ns, hold +0.027 ns)
and the flat timing in every mode, but the flat ``clk_core`` skew came to
0.600 ns at the slow corner, just over the limit, from the first RF's
memory clock in ``g_part[3]`` (2.223 ns) to the tracker's FIR window
registers (2.823 ns). Those registers are the latest group that the top's
balance pads everything to, and they lie 0.18 ns above the top's mean at
sign-off, while the balance set each partition's latest register at that
mean, so the partitions' whole window sat low. The partitions are now
balanced 0.10 ns later (9cafaba):

======================================== ============== ==============
flat figure, own check                   first build    9cafaba
======================================== ============== ==============
``clk_core`` skew, slow                  0.600 ns       0.503 ns
``clk_core`` skew, fast                  0.309 ns       0.256 ns
insertion delay, slow                    2.823 ns       2.828 ns
end-of-life setup, ``clk_core``          +0.088 ns      +0.084 ns
hold, every mode (worst, shift fast)     +0.027 ns      +0.027 ns
sign-off setup / hold (slack check)      +0.089/+0.027  +0.085/+0.022
routed standard cells                    56,073         56,784
hold and delay cells                     3,075          3,063
global route overflow after repair       215 / 206      215 / 211
======================================== ============== ==============

The useful skew step moved 26 registers by one buffer each; none is now the
latest sink. The routed cell count is over the 56,000 target on both
builds. Between them only the partitions' padding differs, and the cell
count moved by 711, most of it in logic that repair remapped (1,743 and
3,335 cells), as it has moved before between layouts that differ in one
margin.

The top had the partition's tie fault too: repair gave each of the 1,130
tied pins of its six memories a tie of its own, and those ties stood in
the strips in front of the memories, where the overflow is. The tie
grouping now runs at both levels from one script (97e33f6); the
partition's layout came out the same (same DEF, same views):

======================================== ============== ==============
top figure                               9cafaba        97e33f6
======================================== ============== ==============
ties at placement                        1,977          995
routed standard cells                    56,784         56,516
repair buffers                           5,076          5,985
hold and delay cells                     3,063          3,069
global route overflow after repair       215 / 211      86 / 79
sign-off setup / hold (slack check)      +0.085/+0.022  +0.086/+0.028
flat ``clk_core`` skew, slow / fast      0.503 / 0.256  0.519 / 0.222
insertion delay, slow                    2.828 ns       2.953 ns
======================================== ============== ==============

The ties fell by 982, but repair after placement added 909 more buffers
than on the build before, so the count fell by only 268. Against release
1.2 the top's clock tree stage adds about 800 cells more (hold cells and
repair behind the new gate groups) and its global route stage about 800
more (700 hold cells against 364), most of them on register-to-register
paths between gate groups whose clocks part at the trunk.

End-of-life view
----------------

The trial top's view stopped at ``scan_out[11]``: its late table started
9.8 ps above the top's own figure. The path has one flop, twelve buffers and
two long nets (0.228 and 0.245 pF, 157 and 182 fF of it coupling). The
timer writes each clock-to-output arc's late group as its early group
moved by one amount, and that amount grows with the path's delay and its
coupled capacitance: 0.2 ps on a lone flop, 0.6 to 4 ps on the other
outputs, 4.5 ps on ``scan_out[11]`` with the coupling removed and 3.2 ps
with no parasitics; it is the same with no derate set. Its mechanism
inside the timer was not found. The script's stop compared that first
entry, which it never writes into the view, since it takes only the late
table's steps. The script now holds the early group's first entry to the
level's earliest figure within 5 ps, and the late group to be its early
table moved by one amount, no shorter than the level's latest figure
(da56303). The written view is the same as before for every arc.

The project's view check now holds 5 ps, as the script does, and times
``scan_out[11]`` at the top as a register-to-output arc (471f560). On the
trial's view with the timer's late position kept, it fails:

::

    FAIL imaging_engine scan_out[11] late at table_start: view 6.2392 ns against the level's 6.2294 ns (+0.0098 ns)
    FAIL imaging_engine scan_out[11] late at loaded: view 6.5976 ns against the level's 6.5925 ns (+0.0051 ns)

and on the view that the script writes it passes (+0.0000 and -0.0047 ns).
The late groups' first entries are now bounded only from below in the
script; the check catches an upward offset only on the ports it lists.

Route overflow levers
---------------------

Two suspects at the same hot spot, the strip between the transmit grids and
the west face of the memory column, were tried as separate levers, each
over three layouts that differ only in the setup margin before routing.
They were built on the lost partition's views up to global routing, from
the top flow of a5d4c96 (build folders ``/var/cache/sutherlin-tr-*``, not
kept in the repository):

- Mirrored pull off: capture registers behind their memory are pulled
  straight as before.
- Via stacks off: no rail via stacks on the two TopMetal1 stripes within
  30 um west of the memory column (2,468 vias).

================================ ======================= ======================= =======================
global route overflow, cells     margin 0.10 ns          margin 0.15 ns          margin 0.20 ns
================================ ======================= ======================= =======================
as on main (mirrored pull)       192 edges, 54,704       1,094 edges, 55,479     164 edges, 54,861
mirrored pull off                88 edges, 54,822        160 edges, 54,629       82 edges, 55,371
via stacks off                   123 edges, 54,340       1,189 edges, 55,435     476 edges, 54,730
================================ ======================= ======================= =======================

Cells are the standard cells at global routing. At 0.15 ns the layouts
with the mirrored pull fell into a state with 861 and 864 edges short of
tracks, which the layouts of main (215 edges, none short) did not repeat.
The via stacks gave no consistent gain, so they stay and the drop was not
measured again. The mirrored pull off halves the overflow on every layout,
but it is what keeps the capture registers off the far side of their
memories: without it the trial top failed sign-off on 33 memory outputs
(537 fF at worst, run record "Partition clock gating"). Neither lever
changes the cell count beyond the spread between layouts. The overflow
stays listed with its cause: the capture registers mirrored in front of the
memories crowd the strip between the transmit grids. Every layout's
detailed route is clean.

Open
----

- Routed standard cells of the top: 56,516 against 56,000 (hold and delay
  cells 3,069, within 4,000).
- Global route overflow after repair: 86 tracks on 79 edges, none short of
  tracks; the best before was 41 edges (layout 5).
- The partition's view window is 0.355 ns against its 0.35 ns share; the
  flat skew over both levels is 0.519 ns.
