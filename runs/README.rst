Runs
====

Each row is one run of the flow that decided something, on the RTL as it had
landed then. Up to run 10 the flow ended at placement: timing is at the slow
corner in end-of-life mode (the grade's 1.12 late derate on every cell), with
5% OCV, the clock uncertainties, scan flops and clock gates, and ideal clocks;
hold and DRC were not run, and the overflow column gives the global placer's
final density overflow. From run 11 on the partition is routed, and from
run 21 the top, and WNS, TNS and hold are the sign-off's worst over every
mode and corner on its own extraction, overflow is that of global routing,
and DRC counts the router's violations. Runs 30 and 31 give the flow's own
end-of-life slack on its own extraction, and runs 32 to 72 sign-off's (runs
37 to 39, 43, 44, 46, 48, 49, 51 to 57, 61, 62, 64 and 66 to 68 from its
slack and electrical checks alone, runs 45, 59 and 60 also from its clock and power
checks, run 41 from its mutant check alone). Run 70 gives the sizing
stage's own timing on sign-off's parasitics. Runs 47, 50 and 63 stopped being
judged at global routing.

===== ============== ======================================= ============ ========= ========== ====== =========== ===== ============= ===========================
run   level          change                                  stage        WNS (ns)  TNS (ns)   hold   overflow    DRC   cell area     record
===== ============== ======================================= ============ ========= ========== ====== =========== ===== ============= ===========================
1     beam_partition plan outline 1,610.4 x 661.5            detailed     +0.231    0          --     0.10        --    205,477       Partition outline from the landed RTL
                                                             placement
2     beam_partition all registers kept in synthesis         synthesis    --        --         --     --          --    166,951       Equivalence with all registers kept
                                                             (not equal)
3     beam_partition outline 1,610.4 x 555.66                detailed     -0.085    -0.81      --     0.10        --    206,825       Partition outline from the landed RTL
                                                             placement
4     imaging_engine first placement of the landed RTL       detailed     -10.690   -1,581.8   --     0.10        --    1,121,000     Top placement: logic in the channels
                                                             placement
5     imaging_engine soft blockages over the channels        detailed     -1.283    -51.1      --     0.10        --    not recorded  Top placement: logic in the channels
                                                             placement
6     imaging_engine memories in facing pairs, test budget   detailed     -0.812    -97.0      --     0.10        --    not recorded  Top memories in facing pairs
                                                             placement
7     beam_partition setup repair at placement               detailed     +0.416    0          --     0.10        --    206,125       Setup repair at placement
                                                             placement
8     imaging_engine setup repair at placement               detailed     -0.161    -3.8       --     0.10        --    1,228,600     Setup repair at placement
                                                             placement
9     imaging_engine column of 1,398.72 on the grown RTL     detailed     -0.099    -2.2       --     0.10        --    1,215,800     Top column from the top's own area
                                                             placement
10    imaging_engine east pins between the transmit grids    detailed     -0.043    -0.04      --     0.10        --    1,218,612     Global-route probe of the placements
                                                             placement
11    beam_partition first pass through routing              routed       +0.241    0          -0.295 0           0     not recorded  Partition route: loads, shift
                                                                                                                                         crossings and port buffers
12    beam_partition shift-mode crossing bounds, port nets   routed       +0.198    0          +0.053 0           0     not recorded  Partition route: loads, shift
                     kept, load and slew margins                                                                                         crossings and port buffers
13    beam_partition clock tree of buffers alone             routed       -0.185    -20.51     +0.081 0           0     not recorded  Partition clock tree: cells and
                                                                                                                                         latency
14    beam_partition clock tree inverters up to inv_4, 250   routed       +0.254    0          +0.038 0           0     227,219       Partition clock tree: cells and
                     um between its cells                                                                                                latency
15    beam_partition ECO on the routed database, stage       routed, ECO  +0.009    0          +0.052 0           0     227,890       Partition ECO on the routed
                     margins                                                                                                             database
16    beam_partition setup margin 0.15 ns in every stage     routed, ECO  -0.032    -0.03      +0.058 0           0     226,450       Partition ECO on the routed
                                                                                                                                         database
17    beam_partition ECO with its own margins; full sign-off routed, ECO  +0.167    0          +0.052 0           0     227,662       Partition sign-off
18    beam_partition clock pins on Metal5                    routed, ECO  +0.028    0          +0.073 0           0     228,620       Partition clock pins on Metal5
                                                                                                                                         and the tree's load limit
19    beam_partition tree cells 200 um apart, ECO setup      routed, ECO  +0.199    0          +0.084 0           0     227,510       Partition clock pins on Metal5
                     margin 0.25 ns                                                                                                      and the tree's load limit
20    beam_partition tree built to 51 fF; full sign-off      routed, ECO  +0.113    0          +0.072 0           0     228,711       Partition clock pins on Metal5
                                                                                                                                         and the tree's load limit
21    imaging_engine first route, first landed top, column   routed       -0.304    -2.79      -2.115 977         0     not recorded  Top routing past the memory
                     1,398.72                                                                                                         column
22    imaging_engine rebuilt ray marcher, column 1,300.32,   routed, ECO  +0.044    0          -1.388 37          0     not recorded  Top routing past the memory
                     east margin closed                                                                                               column
23    imaging_engine weak drivers sized up; gate taps given  routed, ECO  -0.530    -9.00      -2.515 36          0     not recorded  Top clock tree: trunk, taps and
                     to the tree builder                                                                                              balance
24    imaging_engine gate taps split by script, shared       routed, ECO  +0.037    0          -1.634 46          0     not recorded  Top clock tree: trunk, taps and
                     padding                                                                                                          balance
25    imaging_engine register clock padded, Metal2 at half   routed, ECO  +0.017    0          -0.007 8           0     971,570       Top sign-off
                     its tracks; full sign-off
26    imaging_engine memory pairs 1.8 apart, long-net        routed, ECO  -0.092    -0.19      -0.020 10          0     not recorded  Top sign-off
                     repeaters, memory hold margin 0.15
27    imaging_engine memories on the earliest leaf, hold in  routed, ECO  -0.253    -8.30      -0.026 12          0     not recorded  Top sign-off
                     shift
28    imaging_engine scan enable tree, buffers behind delay  routed, ECO  +0.075    0          +0.010 10          0     1,013,738     Top sign-off
                     cells; full sign-off
29    imaging_engine shift hold on its own constraints,      routed, ECO  +0.071    0          +0.038 10          0     1,014,135     Top sign-off
                     port registers 0.15 ns more hold; full
                     sign-off
30    imaging_engine 60 um memory corners, constraints       routed, ECO  +0.078    0          +0.020 5           0     not recorded  Top global route: memory
                     of the flat check; RTL of f255971                                                                                corners and placement
                                                                                                                                      density
31    imaging_engine surface rule and arming time-out;       routed, ECO  +0.089    0          -0.059 19          0     not recorded  Top global route: memory
                     placement density 0.50                                                                                           corners and placement
                                                                                                                                      density
32    imaging_engine record queue (branch); sign-off         routed, ECO  +0.035    0          +0.032 20          0     not recorded  Top closure on the final
                     slack and electrical                                                                                             RTL
33    imaging_engine memory bands, reset tree, setup         routed, ECO  +0.100    0          +0.036 20          0     not recorded  Top closure on the final
                     0.15 and hold 0.06 ns margins                                                                                    RTL
34    imaging_engine final RTL, useful skew at the ECO;      routed, ECO  -0.029    -0.04      +0.086 32          0     1,133,900     Top closure on the final
                     full sign-off                                                                                                    RTL
35    beam_partition layout unchanged; full sign-off         routed, ECO  +0.113    0          +0.072 0           0     228,711       Top closure on the final
                     with --record                                                                                                    RTL
36    imaging_engine clean clone of 4d51255, make signoff;   routed, ECO  -0.029    -0.04      +0.086 32          0     1,133,900     Top sizing on sign-off's
                     same layout as run 34                                                                                            parasitics
37    imaging_engine sizing on sign-off's parasitics, trunk  routed,      +0.093    0          +0.086 32          0     not recorded  Top sizing on sign-off's
                     stubs widened                           sizing                                                                   parasitics
38    imaging_engine TopMetal1 pitch 36.9 in the top         routed,      +0.122    0          +0.063 147         0     not recorded  Top sizing on sign-off's
                                                             sizing                                                                   parasitics
39    imaging_engine reset ports bounded to 6.8 ns into the  routed,      +0.092    0          +0.047 63          0     not recorded  Top sizing on sign-off's
                     partitions' reset pins                  sizing                                                                   parasitics
40    both levels    release run: make signoff on a clean    routed,      +0.092    0          +0.047 63          0     1,154,540     Release 1.0
                     clone of fe577a5 (top; partition        sizing
                     +0.113 / +0.072)
41    imaging_engine mutant check alone with patience 10:    sign-off     --        --         --     --          --    --            Top mutant proofs,
                     25 of 30, proofs still stopped at 20 s  mutants                                                                  equivalence and end-of-life
                     of CPU                                                                                                           views
42    both levels    release run: make signoff on a clean    routed,      +0.092    0          +0.047 63          0     1,154,540     Release 1.1
                     clone of 07ff69f, derated end-of-life   sizing
                     views, patience 10 (top; partition
                     +0.113 / +0.072)
43    imaging_engine trial from the 1.1 placement: hold      routed, ECO  +0.012    0          -0.015 49          0     not recorded  Top hold and repair tables
                     repair without its window above the
                     margin, margins as released
44    imaging_engine trial from the 1.1 placement: no hold   routed,      +0.129    0          +0.018 91          0     not recorded  Top hold and repair tables
                     window, hold margin 0.13, memory hold   sizing
                     margin 0.08 (5,986 hold cells)
45    beam_partition clock gates in 15 register groups       routed, ECO  +0.273    0          +0.035 1           0     231,476       Partition clock gating
                     (lost with its commits);
                     slack, electrical, clocks, power
46    imaging_engine scan data cut in func and eol, shift    routed,      +0.019    0          +0.010 39          0     not recorded  Top hold cells, repair
                     hold stage, delay cells, no placer      sizing                                                                   buffers and route overflow
                     buffers (layout 1)
47    imaging_engine channel along the memory column,        global       --        --         --     523         --    --            Top hold cells, repair
                     region adjustment (layout 4)            route                                                                    buffers and route overflow
48    imaging_engine capture registers pulled to 250 um      routed,      -0.195    -0.43      +0.019 41          0     not recorded  Top hold cells, repair
                     (layout 5)                              sizing                                                                   buffers and route overflow
49    imaging_engine trunk for the partitions' core reset    routed,      +0.090    0          +0.022 193         0     not recorded  Top hold cells, repair
                     (layout 6)                              sizing                                                                   buffers and route overflow
50    imaging_engine placer aims at 90% of the tracks        global       --        --         --     280         --    --            Top hold cells, repair
                     (layout 7)                              route                                                                    buffers and route overflow
51    imaging_engine hold in shift with 0.12 ns (layout 8)   routed,      +0.053    0          +0.039 292         0     not recorded  Top hold cells, repair
                                                             sizing                                                                   buffers and route overflow
52    imaging_engine hold in shift with 0.08 ns (layout 9)   routed,      -0.038    -0.04      +0.025 73          0     not recorded  Top hold cells, repair
                                                             sizing                                                                   buffers and route overflow
53    imaging_engine ECO at the corners' capacitance, setup  routed,      +0.102    0          +0.031 192         0     not recorded  Top hold cells, repair
                     margin 0.30, skew step for any launch   sizing                                                                   buffers and route overflow
                     (layout 13)
54    imaging_engine TopMetal1 offset 21.5 (layout 14)       routed,      -0.915    -8.17      +0.043 283         0     not recorded  Top drop, clock balance
                                                             sizing                                                                   and setup margin
55    imaging_engine a partition's clock padding on its pin  routed,      +0.042    0          +0.009 265         0     not recorded  Top drop, clock balance
                     alone (layout 15)                       sizing                                                                   and setup margin
56    imaging_engine setup margin 0.15 before routing        routed,      +0.061    0          -0.002 225         0     not recorded  Top drop, clock balance
                     (layout 16)                             sizing                                                                   and setup margin
57    imaging_engine top ECO's shift hold repair at 0.08     routed,      +0.049    0          +0.001 225         0     not recorded  Top drop, clock balance
                     (layout 17)                             sizing                                                                   and setup margin
58    imaging_engine whole sign-off with --record, then the  routed,      +0.049    0          +0.001 225         0     1,055,680     Release 1.2
                     release run of ed7e7e8 (layout 17)      sizing
59    beam_partition clock gates, flow written again:        routed, ECO  +0.146    0          +0.065 0           0     234,087       Gated partition and top on
                     inverter tree, balance, splits                                                                                   main
60    beam_partition tied pins in groups of 8, test_mode     routed, ECO  +0.109    0          +0.067 0           0     228,128       Gated partition and top on
                     buffer (869af8b)                                                                                                 main
61    imaging_engine first top on the gated views, useful    routed,      +0.089    0          +0.027 206         0     not recorded  Gated partition and top on
                     skew capped, mirrored pull              sizing                                                                   main
62    imaging_engine partitions balanced 0.10 ns later       routed,      +0.085    0          +0.022 211         0     not recorded  Gated partition and top on
                     (9cafaba)                               sizing                                                                   main
63    imaging_engine overflow levers: mirrored pull off,     global       --        --         --     82 to 1,189 --    not recorded  Gated partition and top on
                     via stacks off, three margins each      route                                                                    main
64    imaging_engine tied pins in groups of 8 at the top     routed,      +0.086    0          +0.028 79          0     not recorded  Gated partition and top on
                     (97e33f6)                               sizing                                                                   main
65    imaging_engine whole sign-off with --record, then the  routed,      +0.086    0          +0.028 79          0     1,071,637     Release 1.3
                     release run of f7fa66c                  sizing
66    imaging_engine hold repair at missed ends at global    routed,      +0.099    0          +0.016 79          0     not recorded  End-of-life view tables and
                     route and routed ECO (4207ce7)          sizing                                                                   top hold at missed ends
67    beam_partition second clock balance after the ECO's    routed, ECO  +0.060    0          +0.056 0           0     not recorded  End-of-life view tables and
                     splits (trial)                                                                                                   top hold at missed ends
68    imaging_engine top on the second balance's partition   routed,      +0.095    0          -0.024 115         0     not recorded  End-of-life view tables and
                     views, built from its floorplan         sizing                                                                   top hold at missed ends
69    imaging_engine whole sign-off with --record, then the  routed,      +0.099    0          +0.016 79          0     1,052,608     Release 1.3.1
                     release run of 0217f0c                  sizing
70    imaging_engine RTL with the repairs of release 1.3.1   routed,      -0.091    --         --     1,290       0     not recorded  Function defects of release
                     (written columns, two record entries)   sizing                                                                   1.3.1 and the new top layout
71    imaging_engine divisor from the pair's width; whole    routed,      +0.135    0          +0.025 527         0     1,144,310     Function defects of release
                     sign-off with --record                  sizing                                                                   1.3.1 and the new top layout
72    beam_partition whole sign-off with --record again on   routed, ECO  +0.109    0          +0.067 0           0     228,128       Function defects of release
                     the unchanged layout, before run 71                                                                              1.3.1 and the new top layout
===== ============== ======================================= ============ ========= ========== ====== =========== ===== ============= ===========================

WNS and TNS are the worst over all path groups of the level. Cell area is the
placed standard-cell area without the memories and partitions; run 2 gives
the synthesized area.

Generated tables, rewritten by ``make runs`` from the last build of each
level:

- "Cell counts": cells at synthesis and at placement, by kind.
- "Placed timing of beam_partition" and "Placed timing of imaging_engine":
  placed timing by path group, and the worst path of each unit, for the RTL
  owners.

Generated from the routed partition by their own make targets:

- "End-of-life slack of beam_partition" (``make beam_partition-eol-slack``):
  setup at the slow corner and hold at the fast corner by clock, on the
  flow's extraction.
- ``beam_partition_routed.png`` (``make beam_partition-picture``): the
  routed partition at 3 um a pixel.
- ``signoff.csv``: the sign-off's main figures, written by its record run.

Generated from the routed top by its own make targets:

- "End-of-life slack of imaging_engine" (``make imaging_engine-eol-slack``):
  setup at the slow corner and hold at the fast corner by clock, on the
  flow's extraction, with the partition's views.
- ``imaging_engine_routed.png`` (``make imaging_engine-picture``): the
  routed top at 6 um a pixel.
- ``imaging_engine_congestion.png`` (``make imaging_engine-picture``): the
  gcell edges over their adjusted capacity after the global-route stage's
  repairs, horizontal in red and vertical in orange, over the partitions and
  memories. ``imaging_engine_congestion_1_1.png`` is the same picture of
  release 1.1's layout.

Generated from both routed levels and their views:

- "End-of-life slack" (``make eol-slack``): both levels and flat, by clock.
- "Clock trunks" (``make trunk-report``): the trunk check's report.
- "End-of-life views" (``make eol-view-report``): each level's end-of-life
  view against the level's own end-of-life timing.

CI steps
--------

``make ci`` runs the six steps in order from an empty build folder; the
durations below are from one run of ``.ci/run`` in a fresh clone with an empty
home folder (commit 43a4e27), at 6 threads for the flow and 12 jobs for the
sign-off command, with the machine otherwise idle. The flow step includes
synthesis and placement of the partition. The early step routes the
partition and writes its hand-off views, which the top's placement reads,
and synthesizes the top.

================ ======== ===================================================================
step             time (s) what it checks
================ ======== ===================================================================
``ci-units``     195      the reference model's tests and the unit benches of the top, the
                          register port, the ray marcher, the tracker and the compound unit
``ci-signoff``   641      the sign-off's lock, design, bench, coverage and mutant checks of
                          both levels
``ci-flow``      6        the partition through global placement: unconstrained endpoints,
                          names that match nothing, macro legality, supplies and every macro
                          supply pin reached
``ci-equiv``     3        the netlist after global placement proved equal to the RTL (scan
                          enable held low)
``ci-early``     104      early sign-off of the placed partition and of the synthesized top
``ci-floorplan`` 39       both placed levels held to the floorplan and scan targets; this
                          step places the top
all              988
================ ======== ===================================================================
