Verification
============

The top-level testbench drives the imaging engine at its ports only, as one
instance of ``imaging_engine`` named ``dut``, and compares every streamed word
with the reference model's case files. It was written from the specification
and the interface document, without reading the RTL. The four partitions are
tested where they stand: every stream word sums the partial sums of all four
copies, so each run exercises all of them.

Bench structure
---------------

The bench is five models around the design, each in its own file in ``tb/``:

===================================== ============================================================
file                                  role
===================================== ============================================================
``imaging_engine_tb.sv``              clocks, resets, case loading, the runs and their checks
``pulser_model.sv``                   answers ``shot_req``, checks the shot order and the handshake
``adc_model.sv``                      the deserializer: plays a record after each firing
``frame_memory_model.sv``             drives ``line_ready``, checks every word and the hold rule
``register_master.sv``                the four-phase register master and its port checks
``bench_pkg.sv``                      sizes, register map, error keeping
===================================== ============================================================

The clocks run at 8.333 ns (``clk_core``, taken from ``+period_ns``), 25 ns
and 40 ns from unrelated start phases. Since 8.333 ns is not a divisor of the
other two periods, the core clock drifts through every phase against both.
The pulser and the register master drive their signals on the falling edge of
their clock, half a cycle away from the edge on which the design samples.

Every run starts with all three resets falling together before the first
clock edge, so that they act on the initial state (random in the reset run),
and releases each after its minimum length (160, 100 and 160 ns). Port checks
start 60 ns into this first reset, after two edges of every clock, because a
random start can leave a synchronized reset low already and the registers
behind it then reset on a clock edge. The first register access is raised at
the release.

Case files
~~~~~~~~~~

A run loads one case folder of ``tests/cases/`` as the reference model
document describes it: ``meta.hex``, ``regs.hex``, ``records.hex``,
``lines.hex`` and, for the configuration change, ``frame_regs.hex``. A missing
or short file fails the run. The registers of ``regs.hex`` are written, read
back (the table data port excepted), and ``CTRL.run`` is set. ``CTRL.run`` is
cleared again once the last frame of the case has made its first request, so
that no frame follows it.

When a run abandons a frame on purpose, the bench fires and checks the same
frame again from angle 8, since a frame depends only on its own records and
configuration.

Models
~~~~~~

- The pulser answers each request after a random latency, checks that
  ``shot_angle`` follows 8, 9, 10, 0 to 7, and releases ``shot_ack`` a few
  cycles after ``shot_req`` falls.
- The deserializer starts the fired record 1 to 24 sample periods after the
  acknowledge (up to 60 in one run), holds ``sample_valid`` for its 1,024
  samples and drives noise with ``sample_valid`` low between records. A firing
  while a record, or its run-on, is still being sent is an error, because the
  capture must have seen ``sample_valid`` low after its arming.
- The frame memory takes words with a random ``line_ready`` and scheduled long
  stalls, and compares data, ``line_first`` and ``line_last`` with
  ``lines.hex``.
- The register master holds the request until ``reg_ack``, then changes
  address and data to random values. Each access must be acknowledged within
  4,000 ``clk_reg`` cycles.

Port checks
~~~~~~~~~~~

These hold in every run, as concurrent assertions or per-transfer checks:

=============================== ================================================================
port                            rule
=============================== ================================================================
shot handshake                  ``shot_req`` low during a core reset; held, with its angle, until
                                ``shot_ack``; raised only after ``shot_ack`` is low again; angle
                                order 8, 9, 10, 0 to 7; no request after the last frame
line stream                     ``line_valid`` low during a core reset; word and flags held while
                                stalled; every word and flag equal to ``lines.hex``; no word after
                                the last frame
register port                   ``reg_ack`` low while either the port or the core is in reset;
                                raised only for a request and held until the request falls;
                                ``reg_rdata`` zero between accesses and for writes
samples                         no firing while a record is being sent
``STATUS``                      ``busy`` set in mid-frame and clear after the last frame; error
                                flags set exactly when a run provokes them and cleared by a
                                write of one; completed-frame count equal to the frames streamed
                                since the last core reset
figures                         ``TURNAROUND`` within the bounds that the port timing gives and
                                at most 37,263 cycles, ``ANGLE_CYCLES`` at least the 16,383
                                cycles of 8,192 pixels
=============================== ================================================================

The port timing bounds the turnaround from both sides. Angle 0 is requested
only after the last interface read and read only after its record has arrived,
so ``TURNAROUND`` is at least the time from the request of angle 0 to the end
of its record. Angle 1 is requested only after the last read of angle 0, which
follows the last read of angle 10, so ``TURNAROUND`` is at most the time from
the end of the record of angle 10 to the request of angle 1.

The specification's cycle budget also bounds it from above. It gives the
turnaround as the march plus 2,252 cycles for the tracker and the drains. The
bench takes the march as at most 35,011 cycles, the slowest that a search over
scenes found before the deposition's mend, so no frame may report more than
37,263. The specification's upper end is now 35,857 (``shelf_refracted`` in
the ray marcher's unit bench, on two queue entries), which no case of this
bench reaches. Neither figure is a derived bound. A frame over 37,263 is
either a slower march than the search found, which the budget would have to
take up, or a fault that slows the march.

A run passes when its last line is ``BENCH PASS``. Any error is printed with
its time, the first eight word mismatches of a run with frame, line and word,
and the run ends with ``BENCH FAIL`` and the first error. A watchdog ends a
run that shows no shot, word or register access for 100,000 core cycles, or
that passes 6 ms of simulated time, and a run stops after 40 errors.

Runs
----

Each run is selected with ``+test=NAME``; ``+seed=N`` changes the random
choices (default 1).

=========================================== ================ =======================================================
plusargs                                    case             what it checks beyond the port checks
=========================================== ================ =======================================================
``+test=workload``                          workload, 2      Sustained run. Two frames with a moving interface,
                                                             shot latencies of 1 to 120 cycles, ``line_ready`` at
                                                             85% with stalls of 3,000 cycles at line 5 and 8,000
                                                             cycles at line 30 of frame 0. The next frame's first
                                                             record must arrive while frame 0 still streams. A
                                                             weight written during frame 0 reads back at once and is
                                                             restored; a ray table write during the frame is refused
                                                             with ``STATUS.table_reject`` and ``TABLE_ADDR`` kept.
                                                             Prints the figures.
``+test=steep``                             steep, 1         Rays beyond the critical angle. A sample reset between
                                                             records changes nothing; a register-port reset at a
                                                             random point of a ``TABLE_ADDR`` write in mid-frame,
                                                             then a read in the first cycle after the release.
``+test=empty_iface``                       empty_iface, 1   Empty interface image. Record timeout three times, with
                                                             ``RECORD_TIMEOUT`` at 3,584 cycles: the record of angle
                                                             9 withheld, the record of angle 10 cut at 600 samples,
                                                             and angle 9 acknowledged 500 cycles after its timeout
                                                             with its record sent. Each gives ``STATUS.timeout``, an
                                                             abandoned frame and nothing streamed, and after the
                                                             late acknowledge no request may come for
                                                             ``RECORD_TIMEOUT`` cycles.
``+test=saturation``                        saturation, 1    Compound saturation. A core reset in the middle of line
                                                             10 of the stream, a register read in the first cycle
                                                             after release, reset values, then the whole frame again.
``+test=late_delays``                       late_delays, 1   Delays at and beyond the end of the record. With
                                                             ``CTRL.run`` already clear, a sample reset in the
                                                             middle of the record of angle 9 gives
                                                             ``STATUS.sample_fault`` while the deserializer goes on
                                                             sending the rest of that record; no frame may follow
                                                             for 10,000 cycles and ``busy`` must clear, until
                                                             ``CTRL.run`` is set again. ``RECORD_TIMEOUT`` is at
                                                             its reset value (8,192 cycles), so a frame that
                                                             ignored ``CTRL.run`` would arm within that wait.
                                                             Shot latencies up to 3,000
                                                             cycles, record starts up to 60 sample periods late,
                                                             records running on by up to 40 samples, and
                                                             acknowledges with no request during records.
``+test=config_change``                     config_change, 2 The writes of ``frame_regs.hex`` made during frame 0
                                                             read back at once and take effect at frame 1, with the
                                                             water-only rebuild.
``+test=resets +verilator+rand+reset+2``    workload, 1      From a random start state: all three resets together,
                                                             every reset value, writes to unlisted and read-only
                                                             addresses; each reset alone while idle; a read raised at
                                                             the release of the core and port resets, which must be
                                                             acknowledged exactly two ``clk_reg`` edges earlier with
                                                             ``test_mode`` high; core, port and
                                                             both resets swept over 44 core cycles of a ray table
                                                             write; a sample reset in each of eight sample cycles
                                                             (two word transfers) of a record; twelve sample resets
                                                             swept over the arming of a capture; a core reset while
                                                             a request waits for its acknowledge; a core reset at
                                                             sample 60 to 200 of the record of angle 8, whose rest is
                                                             still sent; the frame in full.
``+test=stuck_valid``                       level_pair, 1    ``sample_valid`` held high from before the first arming:
                                                             the frame stays busy with no request, and
                                                             ``STATUS.arm_timeout`` is set once. With ``CTRL.run``
                                                             clear, a sample-domain reset ends the wait with
                                                             ``STATUS.sample_fault`` and no frame follows. Then the
                                                             record of angle 8 runs on to 4,096 samples; the wait
                                                             of angle 9 is reported once and angle 9 is requested
                                                             within 100 cycles of the fall of ``sample_valid``.
                                                             The clocks stop while that shot waits for its
                                                             acknowledge and all three resets fall together:
                                                             ``shot_req``, ``line_valid``, ``reg_ack`` and
                                                             ``reg_rdata`` must be clear before any clock edge. The
                                                             clocks run again for the resets' minimum lengths,
                                                             ``STATUS`` reads zero, and the frame is configured,
                                                             fired and streamed bit for bit.
``+test=late_shot``                         node_row, 1      Shots that end before their acknowledge. With
                                                             ``RECORD_TIMEOUT`` at 0 every frame is abandoned at its
                                                             request, and the acknowledge latency grows from 1 to 12
                                                             cycles, so that the next frame's first start meets each
                                                             cycle of the captures' disarm; each next frame must
                                                             request its shot within 100 cycles of the late record's
                                                             end, with no ``STATUS.arm_timeout``. Then
                                                             ``RECORD_TIMEOUT`` is 2 for one frame and 0x2000 for the
                                                             next, written during the first one's rebuild, with a
                                                             56-cycle acknowledge and sample 0 eleven sample periods
                                                             after firing: the next frame may request nothing for
                                                             0x2000 cycles after the acknowledge, and is streamed
                                                             bit for bit.
``+test=node_row``                          node_row, 1      A level surface exactly on node row 2, bit for bit.
``+test=crossing``                          crossing, 1      A nearly flat steel surface whose tracked profile
                                                             ripples, so that refracted rays cross within the fan,
                                                             bit for bit.
``+test=long_march``                        long_march, 1    The slowest ray march that a search over scenes
                                                             found (most receive rays beyond the critical
                                                             angle), bit for bit. Fails when
                                                             ``turnaround_cycles`` exceeds 40,000, or when
                                                             ``TURNAROUND`` exceeds 35,700, 2.5% over the
                                                             34,838 that the refraction unit's beats give
                                                             this case.
=========================================== ================ =======================================================

Outcomes of the reset sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sweep writes ``TABLE_DATA_HI`` with ``TABLE_ADDR`` at 448, so that a
repeated write would show as an address two higher. The reset arrives 0 to 43
core cycles after the request, at a random phase within the cycle, and each
reset lasts its minimum length. After the release the bench reads
``WATER_ROW_TIME`` in the first cycle, which must give a value and not a late
acknowledge of the cut write, and then ``TABLE_ADDR``:

====================== ==================================== ===================================
reset                  write acknowledged before the reset  write still in flight
====================== ==================================== ===================================
core                   0 (reset value)                      1: carried out once after release
register port          449                                  448 or 449: dropped or carried out
both                   0                                    0 or 1
====================== ==================================== ===================================

The arming sweep measures, in the first attempt of the frame, how long after
the end of the record of angle 8 the engine requests angle 9. In each of 12
later attempts a sample reset arrives 46 to 2 core cycles (in steps of 4)
before that request, and the record of angle 9 is withheld. Each attempt must
end the frame and start it again from angle 8: with ``STATUS.sample_fault``
when the reset met an armed capture, and with ``STATUS.timeout`` otherwise
(``RECORD_TIMEOUT`` is 3,584 cycles in this run). A reset after the request
must give the sample fault, and the sweep must see both outcomes, so that it
is known to straddle the arming. A design that loses the arming in the reset
and waits for a ready capture would stop the run at the watchdog.

Review findings
---------------

The plan's design review asks for a run for each of these findings:

====================================================== ===========================================
finding                                                covered by
====================================================== ===========================================
1, node lattice stops at line 30 and row 240           every run: line 31 and rows 241 to 255 are
                                                       compared bit for bit
2, grid nodes that no ray reaches                      ``steep``, ``empty_iface``
3, a reset of one domain loses or replays transfers    ``resets`` (sweeps, each reset alone),
                                                       ``saturation`` (core), ``late_delays``
                                                       (sample), ``steep`` (register port), each
                                                       with an access in the first cycle after
                                                       release
5, the last RF word needs a 1,025th sample             ``late_delays``
6, a whole-word write-back loses the other fields      every run, bit for bit; ``workload`` over
                                                       two frames
7, stream back-pressure meets the bank update          ``workload``: stalls of 3,000 and 8,000
                                                       cycles, checked to exceed 1,536 cycles with
                                                       a word waiting
8, time zero at the arming instead of the firing       every run: random shot latency and record
                                                       start; ``late_delays`` with the widest spread
9, first interface shot adds onto the last frame       ``workload`` and ``config_change``, two
                                                       frames each, the interface moving in
                                                       ``workload``
metal pixels just below the surface                    ``workload``, ``steep``, bit for bit against
                                                       the model's surface nodes
an aborted shot's leftover samples                     ``late_delays``, ``resets`` (eight sample
                                                       resets in mid-record)
a configuration write during a frame                   ``config_change``; ``workload`` (weight)
20 and 37, ``sample_valid`` high after an arming       ``stuck_valid``
38, the guard after a late shot                        ``late_shot``
39, a start on the captures' dropped disarm edge       ``late_shot``
40, crossing rays take other rays' node columns        ``crossing``, bit for bit
41, a register-port reset replays an access            the register port's unit bench
17 and 22, the ray march longer than its budget        ``long_march``, held to 37,263 cycles of
                                                       turnaround (every run is)
====================================================== ===========================================

Findings 4 and 10 to 12 concern area, floorplan and timing, not function.

Rules the bench applies
-----------------------

Where the documents leave a choice, the bench takes these rules:

- The first access after a reset is raised at the release itself. The request
  is a held level, so the design sees it in its first cycle out of reset,
  whatever the depth of its synchronizer.
- ``reg_ack`` must already be low on a ``clk_reg`` edge at which either reset
  is low, since both resets assert asynchronously.
- A read of a row time, the speed ratio or ``T0_OFFSET`` is compared in its low
  16 bits, the width the reference model takes. Other registers are compared
  whole, so their unused bits must read zero.
- ``TURNAROUND`` and ``ANGLE_CYCLES`` are read once the completed-frame count
  has counted the streamed frame. An abandoned frame is not counted.
- ``TABLE_DATA_HI`` is write-only and is never read back.
- Acknowledges with no request are sent only while a record is being sent,
  when no request can be due. Earlier, one could meet a request raised in the
  same cycle and look like its acknowledge.
- In the arming sweep the record of angle 9 is withheld in every step, so
  that each step ends the frame whichever side of the arming the reset fell.

Results
-------

The ten runs were run under the sign-off command
(``signoff run signoff/imaging_engine.toml --only design,bench``) on commit
046d7f5, the RTL with the ray marcher's record queue. All ten print ``BENCH
PASS``, in 60.8 s of simulation together against the 40 s allowed (see Gaps).
The reset run ends at 5.01 ms of simulated time, under the bench's own limit
of 6 ms.

============================================ ========= ============================================
run                                          time      result
============================================ ========= ============================================
``test=workload``                            5.8 s     pass, 4,096 words; ``angle_cycles`` 16,399,
                                                       ``turnaround_cycles`` 31,718 (frames 0 and 1:
                                                       31,718 and 31,525)
``test=steep``                               4.4 s     pass, 2,048 words, turnaround 30,589
``test=empty_iface``                         6.1 s     pass, 2,048 words
``test=saturation``                          8.5 s     pass, 2,709 words
``test=late_delays``                         5.3 s     pass, 2,048 words
``test=config_change``                       7.7 s     pass, 4,096 words
``test=node_row``                            4.4 s     pass, 2,048 words
``test=long_march``                          4.6 s     pass, 2,048 words, turnaround 35,672 against
                                                       40,000
``test=resets,verilator+rand+reset+2``       8.8 s     pass, 2,048 words, 1,237 register accesses;
                                                       arming sweep 9 sample faults and 7 timeouts
``test=stuck_valid``                         5.3 s     pass, 2,048 words; ``STATUS.arm_timeout``
                                                       read 4,090 cycles after the reference in the
                                                       next frame
============================================ ========= ============================================

On commit a1736aa, which adds the turnaround's upper bound of 37,263 cycles,
the ten runs pass again with the figures and turnaround readings above
(``signoff run signoff/imaging_engine.toml --only design,bench -j 6 --out
build/bench_3``), in 48.7 s of simulation. The runs simulate the same time as
before, and long_march, at 35,672, comes closest to the bound.

On the RTL with the repairs of release 1.3.1 the twelve runs pass in the
top's whole sign-off run of run record "Function defects of release 1.3.1 and
the new top layout", in 57 s of simulation. The metal sweep stays at 16,399
cycles, and the turnaround of each run is:

=============== ========== =============== ========== =============== ==========
run             turnaround run             turnaround run             turnaround
=============== ========== =============== ========== =============== ==========
workload        32,481     late_delays     32,458     long_march      34,838
steep           34,448     config_change   33,568     resets          32,447
empty_iface     32,865     node_row        32,073     stuck_valid     31,823
saturation      32,394     crossing        31,768     late_shot       32,073
=============== ========== =============== ========== =============== ==========

The turnaround grew from 24,711 to 35,758 cycles with the ray marcher's
shared refraction engine and was 34,452 cycles on 54d9e6b. With the record
queue and the overlapped node interpolator it is 31,718 on the workload,
which leaves 8,282 of the 40,000, and 35,672 on the long_march case, the
slowest march that a search over scenes found. The workload run was repeated
with ``test_mode`` high outside the sign-off command and stopped at the
watchdog before the first shot, which is why the interface document leaves
frames in test mode undefined. Earlier, the stream comparison failed on rows
32 to 47 of every line (128 of 2,048 words a frame) while the RTL still
wrote the surface nodes of the previous rule.

The sign-off command's coverage check over the nine runs of commit 54d9e6b
(``--only design,bench,coverage``) gives 99.15% of lines (1,983 of 2,000)
and 98.3% of branches (923 of 939), against 90%, up from 98.9% and 97.9%.
Coverage over the ten runs of 046d7f5 is given with the mutant check below.
The details of the empty_iface, saturation, late_delays and stuck_valid runs
in the paragraphs below were read on 54d9e6b. The run logs of 046d7f5 were
read only for the lines in the table.

In the reset sweep the core reset found 25 writes acknowledged first and 19
carried out after release; the register-port reset 25, 14 carried out and 5
dropped; both together 25 and 19 dropped. In the arming sweep 7 resets ended
in a timeout and 9 in a sample fault; on the commit before, the boundary lay
between 34 and 30 cycles before the request. Since 2fcbf3f the sweep starts
46 cycles before the request, and 3 resets end in a timeout and 9 in a
sample fault, with seeds 1 to 6 alike.

Each check was seen to fail once on a behavioural stand-in of the ports with a
fault switched in: a request withdrawn before its acknowledge, a wrong angle,
a word changed while stalled, a wrong ``line_first``, an acknowledge with no
request, read data between accesses, a table write replayed after a core
reset, a capture that took a leftover record, a missing timeout flag, an
impossible ``TURNAROUND``, ``busy`` clear in mid-frame, a table write accepted
in mid-frame, a frame started after ``CTRL.run`` was cleared, a sequencer that
waits for a capture cleared in mid-arming, and missing or short case files.
The stand-in is not part of the repository. On the RTL itself, the stream
comparison failed before the surface nodes landed (rows 32 to 47 of every line
streamed as zero), and the late acknowledge check failed before the sequencer
held the next capture off (angle 8 was requested 30 cycles after the
acknowledge). The new checks were run on copies of the RTL outside the
repository: the stuck_valid run fails on the sequencer before the arming
time-out (no ``STATUS.arm_timeout`` 60,000 cycles after the run starts), on a
ray lane that treats two rays at one X as an exact hit (1,704 of 2,048 words
differ), and on a reset synchronizer whose second stage has no reset
(``shot_req`` still high with the clocks stopped). The reset run fails on a
reset synchronizer with its test-mode selection inverted (8 edges in test
mode against 6 in functional mode). The turnaround's upper bound fails the
long_march run on a copy of the RTL in which element rays in stage B take the
refraction unit's long beat (top mutant 4): ``TURNAROUND`` reads 37,448
against 35,672. Eight other runs on that copy read 1,402 to 1,664 cycles more
than on the RTL and stay under the bound. The reset run was not tried on it.

Mutant check
------------

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, at each level. The partition's mutants lie in ``g_part[0]`` and are
caught through this bench. The draw follows each expression's text, so the
survivors below stay the same until the RTL changes.

=============== ============== ============== ==========================================
level           all            control        run
=============== ============== ============== ==========================================
imaging_engine  22 of 30       18 of 20       RTL of 521b675, bench before this change
imaging_engine  23 of 30       18 of 20       bench of 5cb22ce
imaging_engine  24 of 30       18 of 20       commit 9e217da (RTL with the new surface rule)
imaging_engine  25 of 30       18 of 20       commit 54d9e6b
imaging_engine  24 of 30       18 of 20       commit 046d7f5 (ray marcher with the record queue)
imaging_engine  25 of 30       18 of 20       commit a1736aa (turnaround held to 37,263 cycles)
imaging_engine  25 of 30       18 of 20       release run of commit fe577a5 (whole sign-off)
imaging_engine  25 of 30       18 of 20       commit c818670, with and without ``patience = 10``
imaging_engine  25 of 30       18 of 20       bench of 2fcbf3f (shorter idle waits)
beam_partition  22 of 30       9 of 20        RTL of 521b675, bench before this change
beam_partition  22 of 30       9 of 20        bench of 5cb22ce
beam_partition  25 of 30       16 of 20       with the partition bench of 5b26dd4
beam_partition  26 of 30       17 of 20       with the partition bench of b768876
beam_partition  26 of 30       17 of 20       release run of commit fe577a5 (whole sign-off)
beam_partition  26 of 30       17 of 20       clock-gated RTL of 049fc37 (``--only mutants``)
beam_partition  26 of 30       17 of 20       whole sign-off with ``--record``, 97e33f6
imaging_engine  26 of 30       19 of 20       whole sign-off with ``--record``, 97e33f6
imaging_engine  25 of 30       19 of 20       RTL of 38c4449 (the repairs of release 1.3.1),
                                              ``--only coverage,mutants``
imaging_engine  26 of 30       19 of 20       whole sign-off with ``--record``, 117c2b5
                                              (the long march's own bound)
=============== ============== ============== ==========================================

On the clock-gated RTL the top meets its bar of 26 of 30, and its pending
row is gone. The draw follows the RTL's text, so its survivors differ from
the earlier ones, and they are named here by their place in the RTL. Each
has the reason given below for the mutant of the same kind:

- ``imaging_engine.sv:636``, ``g_part[0].spine_acq_done`` inverted (as
  top 1).
- ``sync_bit.sv:14``, the second stage of the capture's toggle synchronizer
  in ``g_part[2]`` never reset, and ``tracker_fir.sv:47``, the FIR's
  ``envelope_valid`` never reset (as tops 15 and 21).
- ``tracker.sv:257``, the tracker's fit count never reset (as top 16).
- In control logic, ``compound.sv:86``, the value of ``collecting`` at a
  sweep start inverted (as top 97).

Before the clock gating the top missed its bar by one. The rows of 54d9e6b and
046d7f5 come from
``signoff run signoff/imaging_engine.toml --only mutants -j 6`` on clean
checkouts of those commits, in 10.2 and 8.7 minutes. With the new surface rule the
draw changed in a few mutants of the deposition, all caught, and the survivors
stayed the same. Top 3 is now proved equivalent by the sign-off command, and the
``level_pair`` case of the stuck_valid run catches top 12. On commit 046d7f5,
with the ray marcher's record queue and the long_march run, the draw changed
only in one clock gate's test enable, proved equivalent. Top 3 survived all
ten runs there instead of being proved equivalent, so that check gives 24 of
30; its reason below is unchanged. Coverage on that commit
(``--only coverage,mutants -j 6``) is 99.15% of lines (1,979 of 1,996) and
98.3% of branches (928 of 944), and the mutant check took 11.5 minutes. The earlier top
checks took 6.7 and 5.8 minutes at six jobs, and the partition's 3.6 minutes
with its own bench.

The row of a1736aa comes from ``signoff run signoff/imaging_engine.toml --only
mutants -j 6 --out build/mut_2`` on the working tree of that commit with
nothing uncommitted, in 8.9 minutes (530 s for the check). Its RTL is that of
046d7f5 and its bench differs only by the turnaround's upper bound, so the
draw is the same. The bound catches top 4 in the long_march run, where that
mutant reads more than 37,263 cycles. The check proved two drawn mutants
equivalent and replaced them. Control logic stays at 18 of 20, with tops 93
and 97 left. Coverage was not run on that commit.

We also tried to catch tops 1, 15, 16 and 21 with checks that read registers
inside the design (commit 44b1565). In that build the stuck_valid run placed a
sample reset in the record of angle 8 while every partition's word toggle read
1 at the core end, and stopped the clocks for all three resets while the
tracker streamed and angle 0 waited for its acknowledge. The crossing
registers of each capture, and after the second step the tracker's registers,
had to read their reset values before any clock edge. Every refraction beat
had to last 16 or 18 slots as its stage registers gave, and the four
partitions' ``acq_ready``, ``acq_done``, ``acq_fault`` and ``psum_valid`` had
to agree in every cycle. The sign-off configuration gave this build, with
``WHITE_BOX`` defined, as a second bench, since its design check rejects a
bench that reaches inside the design. Built by hand with the simulator outside
the sign-off command, the white-box run passed on the RTL in all ten tests,
and with seeds 2 to 7 in stuck_valid, and it failed on hand-made copies of the
RTL for each mutant: ``u_toggle.stage2`` still 1 in all four partitions after the sample
reset (top 15, made in every partition), ``u_tracker.fits`` at 3 (top 16) and
``u_fir.envelope_valid`` at 1 (top 21) after the resets with the clocks
stopped, ``acq_done`` reading 0001 from the first cycle after the first reset
(top 1), and slot 16 in a beat of 16 slots (top 4). The sign-off's mutant
check, however, builds every bench against one flattened netlist of the
mutated RTL whose internal nets carry generated names, so the white-box build
did not compile there (``build/mut_1``: "Can't find definition of 'g_part' in
dotted scope") and the check ended with an error. No check that reads inside
the design can count towards the bar, and the white-box build was taken out
again (commit dbcd8ff).

The partition now meets both bars. Its last row comes from
``signoff run signoff/beam_partition.toml --only design,bench,coverage,mutants
-j 6`` on a clean clone of commit 54f9ec1, whose partition bench is that of
b768876. The capture run catches part 27 and part 108. The mutant check took
7.0 minutes there, against 8.5 minutes for the bench before it on commit
0213959 in the same session, so the machine's load and not the new cases sets
most of the difference from the 3.6 minutes above. That check ended FAIL only
because the pending row for the partition's mutants then had nothing under
it. The row has since been removed, and the partition's whole sign-off run on
its final layout gives SIGNOFF PASS.
The reset run now adds a core reset early in a record. It was written for the
mutant that leaves partition 3's core reset stuck high: that capture stays
armed through the reset with its word count, so it writes the next record of
angle 8 at shifted addresses. A reset later than about sample 400 is not
enough, because the words that the interface sweep reads are then those of
the same record taken before the reset. The first placement of the step, before
the arming of the slow shot, also missed it, since the sample reset of that
step cleared the capture.

Top 4, element rays that take the refraction unit's long beat, grows the
march by about 1,400 to 1,800 cycles in each of the runs tried. From a1736aa
long_march, the slowest case, then exceeded 37,263. The deposition's repair
made that case faster (34,838 cycles), so on the repaired RTL the mutant
read 36,597 there in a scratch run with the change made by hand, and the
draw's top 4 survived (25 of 30). The long march run now holds
``TURNAROUND`` to 35,700, 2.5% over its own figure, and fails with the
mutant; the whole sign-off run then catches it.

The command proves each survivor under a CPU limit of 20 s, and that limit
stays the same with ``patience = 10`` in the top's configuration. None of the
top's proofs ends within it. Run outside the command with 1,800 s of CPU,
the proofs of tops 3 and 93 ended undecided and the others were stopped at
the limit, none with a counterexample (run record "Top mutant proofs,
equivalence and end-of-life views"). The same command proves top 3
equivalent on 54d9e6b. No survivor of the top is therefore shown real or
equivalent by a proof. That row went with release 1.3, where the gated RTL
gives the top 26 of 30 without any proof.

The survivors that are left, with the reason for each. The reasons come from
reading the RTL against the documents. Every top survivor passed all runs in
the mutant check itself (nine on 54d9e6b, ten on 046d7f5 and a1736aa). The
white-box run above showed on hand-made copies that tops 15, 16 and 21 keep
their values through a reset with the clocks stopped and that top 1 puts
partition 0 out of step, where the ports show nothing. Beyond that the top's
reasons were not checked by simulation, except for top 97 as noted below. Each
partition survivor was also made by hand in a copy of the RTL outside the
repository, and every partition run passes with it, from a zero, an all-ones
and a random start. "Masked" means that the sequencer waits for all four
partitions, so a capture in ``g_part[0]`` that is ready or done early changes
nothing while the other three are right.

=========== ================================================ ==========================================
mutant      change                                           reason it survives
=========== ================================================ ==========================================
top 1       ``spine_acq_done`` of partition 0 inverted       The four captures see the same clocks,
                                                             ``sample_valid`` and control and report
                                                             done in the same cycle, whatever their
                                                             samples, so the top's own view of
                                                             partition 0 is never needed. Different
                                                             samples and a weight for every element
                                                             (``level_pair``) do not change that.
top 3       ``odd3`` stuck low in a lane of partition 2      The pair sum is still right in every cycle
                                                             that ``psum_valid`` marks; only
                                                             ``psum_data`` between pixels changes, and
                                                             the compound unit adds it only with
                                                             ``psum_valid``. The sign-off command
                                                             proves it equivalent on 54d9e6b; on the
                                                             current top its proof ends undecided.
top 15,     a synchronizer stage or a valid bit that is      With the clocks stopped such a register
top 21,     never reset (in the partition on the gated RTL:  keeps its value while the reset is
partition   ``sync_bit.sv:14``, ``u_capture.u_busy.stage1``) asserted, where a reset register clears at
                                                             once. The clocks must then run for the
                                                             reset's minimum length, and the register
                                                             takes its input's reset value, which the
                                                             same reset clears, at the first edge.
                                                             Every reset of its domain comes through a
                                                             synchronizer that holds the domain in
                                                             reset for two edges after the release, so
                                                             the register reads its reset value before
                                                             the domain runs. Only test mode releases
                                                             at once, and frames are not defined there.
top 15      (sample reset alone)                             A sample reset leaves the core domain
                                                             running, so as we read the RTL the unreset
                                                             stage can show the core end one false word
                                                             in the first core cycle after the reset
                                                             falls, and a write into the RF buffer.
                                                             That needs an armed capture, which the
                                                             same reset ends with a sample fault, and
                                                             the frame is fired again from angle 8,
                                                             whose records write every RF word again
                                                             before a sweep reads it.
top 16      the tracker's fit count is never reset           It is cleared when the tracker starts and
                                                             read only after that. A second frame with
                                                             other data (workload) does not show it
                                                             either, since each start clears it. It
                                                             also keeps its count through a reset, with
                                                             the clocks stopped or running, for the
                                                             same reason unseen.
partition   ``reset_sync.sv:23``, ``test_mode`` stuck at 0   In test mode the core end of the crossings
            in the selection of the capture's cross reset    then leaves reset two core cycles after
                                                             the ports. Both ends are cleared by the
                                                             same reset, and the sample end needs at
                                                             least two sample periods after a release
                                                             before any flag that crosses can change,
                                                             so the longer hold is never seen. The
                                                             capture run's test-mode cases pass with it.
partition   ``sample_capture.sv:194``, the case match of     The capture disarms about five sample
            ``if (record)`` stuck at 0: the sample end never
            leaves the ready state
                                                             periods after sample 1,023, before a further
                                                             word could complete at the stated clock
                                                             rates.
partition   ``grid_bilinear.sv:130``, ``head_row ==          The walker then wraps to line 0 after the
            last_row`` stuck at 0 in ``head_last``: the
            sweep's last pixel never found
                                                             last pixel with no segment loaded, and the
                                                             next ``px_start`` clears it. Only pixels
                                                             beyond the sweep's count would show it,
                                                             which the interface document forbids and
                                                             the RTL's own assertion flags.
partition   ``part_lane.sv:47``, ``active`` stuck at 1 in    Change only ``psum_data`` between valid
            ``active && inrange`` of lane 1: RF reads        pixels, as for top 3. Between beats the
            between pixels
                                                             lanes go on computing on the held pixel
                                                             and the last RF word read, so the bus
                                                             holds no value worth a rule, and the
                                                             interface document says to ignore it
                                                             there. A rule that shows this mutant,
                                                             such as holding the last beat, would need
                                                             the lanes to hold their sum between
                                                             pixels, which the RTL does not do.
partition   ``grid_bilinear.sv:118``, ``fetch_k !=           Only reads after the sweep's last pixel,
            last_k`` stuck at 1 in ``filling``: the walker
            fetches past the last segment
                                                             whose data no output uses. A grid write
                                                             still takes the port first. Only a pixel
                                                             beyond the sweep's count would use them.
partition   ``beam_partition.sv:70``, ``test_mode`` stuck at This opens every clock gate. The lanes then
            1 in ``scan_en | test_mode``, the test enable of compute in cycles without a pixel, which
            every gate                                       changes ``psum_data`` only where
                                                             ``psum_valid`` is low, and the interface
                                                             document leaves the bus undefined there.
                                                             A rule for ``psum_data`` while
                                                             ``psum_valid`` is low (for example that it
                                                             holds) would catch it, or a check of clock
                                                             activity, which only the power check
                                                             gives. The bench is locked, so that rule
                                                             is not added, and the survivor stays a
                                                             listed weakness.
=========== ================================================ ==========================================

The two control survivors of the top, whose draw passes:

- Top 93, ``record`` stuck high where a capture loads its held words. The
  packing then also loads in sample periods outside a record, but the count
  moves only with valid samples, so a slot so written is written again by the
  next valid sample, and a held word is reloaded without a toggle, which the
  core never reads. The next arming starts the count again at zero.
- Top 97, the compound unit's ``collecting`` at a sweep start. As far as we read
  the changed netlist, ``collecting`` then stays high outside sweeps. A copy of
  the RTL in which ``collecting`` stays high after the last pixel passes the
  workload and configuration-change runs, because ``psum_valid`` never comes
  outside a sweep.

Partition bench
~~~~~~~~~~~~~~~

Most partition survivors needed the partition's own ports, which the top's
sequencer never drives into these cases. ``tb/beam_partition_tb.sv`` drives one
``beam_partition`` alone and is run as the extra bench of the partition's
sign-off configuration, where it counts for coverage and mutants. It was
written from the interface document, with expected values from the reference
model. Its case files in ``tests/cases/partition`` are generated by
``python3 -m model.partition_cases``: a receive grid of both halves, two
records, an interface sweep with the registers at their reset values on each
record, and a metal sweep on the second record with ``WEIGHT`` 0xC8, 0x01,
0x80 and 0xFF and ``APERTURE`` 45, over the grid as the sweep's own writes
leave it.

=================================================== =====================================================
plusargs                                            what it runs
=================================================== =====================================================
``+test=sweeps``                                    Copy 0. The grid load, a capture armed with
                                                    ``sample_valid`` held high, an interface sweep with
                                                    the reset values and its first pixel 10 cycles after
                                                    ``px_start``. Then the five register writes, a second
                                                    capture and a metal sweep in which node column 15
                                                    gets 62 new times during line 0 (they change 521 of
                                                    the 8,192 partial sums) while other fields are
                                                    rewritten with their own values in about one cycle
                                                    in five.
``+test=capture``                                   Copy 2. A sample reset while idle and a start during
                                                    one; a start while armed and a record that runs on
                                                    by 8 samples; a start in the disarm after done; abort
                                                    and start in one cycle, armed and idle, with a full
                                                    record after each; a start in the disarm after an
                                                    abort, and one during a sample reset in that disarm;
                                                    starts on the disarm's boundary edges (15 and 16
                                                    after an abort, 13 and 14 after a done); a sample
                                                    reset at sample 500; a capture again. Then in test
                                                    mode, records cut after sample 301 by a core reset
                                                    and by both resets, each with a start at the
                                                    release, and a sample reset at sample 301. Each
                                                    record taken is checked by an interface sweep.
both again with ``+seed=2 +verilator+rand+reset+2`` From a random start state, with other pixel gaps.
=================================================== =====================================================

Every run checks that each ``psum_valid`` comes exactly 11 cycles after its
``px_valid`` with the model's ``psum_data``, that ``acq_done`` and
``acq_fault`` last one cycle, that ``acq_done`` comes only after sample 1,023
has been sent, and that ``acq_ready`` rises only for a start that no done,
fault or abort has answered, falls only within six cycles of a done, a fault,
an abort or the start of a sample reset, and stays low while ``sample_valid``
has been high since the start. Each capture case also checks its own outcome:
one fault, a held start served, or no ready, no done and no fault for a record
or a dropped start. A missing or short case file fails the run, and a run ends
at 2 ms.

The test-mode cut after sample 301 leaves an odd number of words crossed
(75), so a sample end that kept its word toggle through the reset would hand
the core a word that was never recorded, and the start at the release puts the
capture in the armed state before the core's synchronizer has caught up.

Where the documents leave a choice, the bench takes these rules:

- ``acq_ready`` may fall as a sample reset begins, two or three cycles before
  the ``acq_fault`` that the reset causes, since the core end of the crossing
  is cleared by that reset at once.
- Besides the boundary edges that the interface document gives, a start in
  the disarm is sent four cycles after ``acq_done`` is seen and two cycles
  after an abort.
- ``psum_data`` is read only with ``psum_valid``.

In the run of commit 54f9ec1 named under the mutant check, the four runs took
0.05 to 0.22 s each (0.48 s together) under the coverage check, beside 29.5 s
for the top's seven runs, so 30.0 s of the 40 s allowed. The capture run ends
at 726 us of simulated time. Coverage of the partition is 99.5% of lines (400
of 402) and 99.4% of branches (167 of 168), against 97.0% and 96.4% by the
top's bench alone. The only code not reached is the walker's loss of its
loaded segment at a segment end with the next one not yet fetched
(``rtl/grid_bilinear.sv`` lines 153 and 154), which the prefetch is meant to
prevent at the stated pixel rate. The partition bench catches part 5 and 17 (the
metal sweep's aperture of 45), 10, 27 and 108 (capture run), and 93, 94, 95,
102, 103, 106 and 107 (sweeps run).

Each check was seen to fail. The disarm checks failed with the start moved by
one edge (the dropped start on edge 15 or 17 after an abort and 13 or 15 after
a done, the held start on edge 16 after an abort and 14 after a done). Copies
of the RTL with part 27 and part 108 made by hand fail the capture run with
``acq_done before sample 1,023 of a record was sent`` and ``acq_ready rose
after a start 16 edges after an abort``. Earlier, a short ``psum_metal.hex`` and a
missing ``grid.hex`` fail the run, and copies of the RTL outside the
repository with a fault made by hand (``low_flag`` stuck high, a start in the
disarm taken as a fault, the grid read granted during a write, register writes
taken into the grid, row bit 1 low, a pending start kept, done at word 255)
each failed a run.

Top unit bench
--------------

``tests/unit/top`` drives ``imaging_engine`` at its ports with a pulser, a
sample source and a line sink of its own. It is built twice, on stand-ins of
the six units and on their RTL, and each run starts from a random state
(seed 7). ``make ci`` runs it in its unit step. Most checks are at the ports;
a few read the sequencer's state or the partitions' registers.

===================== ======================================================================
``+test=``            what it runs
===================== ======================================================================
``registers``         every register against the vectors of ``reg_golden.py``, and a
                      ``STATUS`` bit cleared in the cycle that the engine sets it
``frames``            three frames: a rebuild after reset, a table word rejected in a
                      frame, a new row time for the next frame, a stream stalled into the
                      next frame and ``CTRL.run`` cleared in the last; shot angles and
                      memory phases of every frame
``timeout``           a record that never comes, acknowledged after its timeout: frame
                      abandoned, ``STATUS.timeout``, no shot for 1,000 cycles after the
                      next frame's start, then a good frame
``record_timeout``    the record timeout counted from the shot request, and the guard
                      after a timeout that meets its acknowledge counted from that
                      acknowledge (below)
``fault``             a sample-domain reset during a capture and one outside a capture
``resets``            a core reset at each of 36 offsets in a write, a port reset at 48,
                      no replay after a core reset, a sample reset alone, a core reset in
                      mid-handshake and in mid-line, all three together, then a frame
``case``              the workload case's frames through the units' RTL, word for word
                      against the model (RTL build only)
===================== ======================================================================

The ``record_timeout`` run has ``RECORD_TIMEOUT`` at 4,200 cycles. With the
first shot acknowledged 600 cycles after its request, sample 1,023 of the
record is sent 3,674 cycles after the request and the frame is streamed
(32 lines, ``STATUS`` 0x0001_0000). With the acknowledge 2,500 cycles after
the request, sample 1,023 comes 5,573 cycles after the request (5,572 on
the RTL build) but inside 4,200 after the acknowledge, and the frame must be
abandoned with ``STATUS.timeout`` and no line. Then, with ``RECORD_TIMEOUT``
at 2,000 and no records, nine frames each end at their first shot, whose
acknowledge the pulser delays by 1,994 to 2,002 cycles, so that the timeout
falls before the acknowledge, in its cycle (one of the nine, counted from the
sequencer's state as a cover that must be reached) and after it. Each next
request must come at least 2,000 cycles after the last acknowledge; the
shortest is 2,023 cycles (2,024 on the RTL build). The run passes on both
builds with seeds 1 to 5. A copy of the sequencer outside the repository
that clears the record count on an acknowledge without an error, instead of
with one, fails it on both builds: the late record's frame is not
abandoned (``STATUS`` reads 0x0001_0001, busy with no timeout, for
0x0001_0002), and a frame requests its
shot 38 cycles after the last acknowledge (41 on the RTL build). The
sign-off command's bench, coverage and mutant checks do not run this bench;
they run the top-level testbench alone.

RTL and netlist equivalence
---------------------------

The sign-off command's ``equiv`` check proves each level's synthesized
netlist against the RTL with ``scan_en`` held at 0, and its ``rtl`` check
proves the RTL as its two readers read it. On the top the rtl check passes
with the note that 49 of 28,341 compare points (the refraction unit's
``product`` bits) rest on 20,000 random cycles and not on a proof; on the
partition 64 of 6,512 points (a lane's ``s5`` register) do. We ran the top's
rtl check with and without ``patience = 10``: its proof runs with the same
conflict limits either way and leaves the same 49 points, so the setting
does not settle them, and they stay checked by simulation only. The equiv
check of the top leaves no compare point open with either setting (run
record "Top mutant proofs, equivalence and end-of-life views"; release run
in "Release 1.1").

Gaps
----

- A record cut by a sample reset is followed by the rest of that record, but
  a shot fired just before a sample reset, whose record starts only after the
  reset, is run only with its record withheld. The hold-off of
  ``RECORD_TIMEOUT`` cycles after such a shot is checked only after a late
  acknowledge.
- A ``CTRL.run`` clear before a frame's first request is not run, since the
  documents do not say whether the water-only rebuild belongs to the frame.
- The top's twelve runs take longer than the 40 s that the sign-off command
  asks for: 57 s in the whole run of run record "Function defects of release
  1.3.1 and the new top layout". In the release 1.1 run its note gave 54 s, and run one after
  another on an idle machine they took 51.1 s, from 3.0 s (steep) to 7.7 s
  (resets) (run record "Release 1.1"). Shortening the idle waits on 2fcbf3f
  took the simulated time from 29.70 to 28.36 ms. About twelve full frames
  of about 1.95 ms each carry checks of their own, and shortening them would
  drop a check, so the gap stays.
- Only one seed is run for each test. The test-mode latency check was also
  run with seeds 2 to 5 outside the sign-off command and gave 8 and 6 edges
  each time.
- No frame is run in test mode, since frames are not defined there.
- The top's mutant check meets its bar of 26 of 30 exactly. Of the four
  survivors of the "all" draw, tops 1, 15, 16 and 21 have no consequence at
  the ports that the documents allow. They show only inside
  the design, where the mutant check's flattened netlist lets no check look
  (see the mutant check above). None of the seven top survivors is settled
  by a proof, since the command's proofs stop at 20 s of CPU and did not end
  in 1,800 s outside it.
- Top 4 is caught only by the long march's own bound of 35,700 cycles, 2.5%
  over the case's figure and 897 under the mutant's; a faster or slower
  march of that case must move the bound with it. The generic bound still
  rests on the locked bench's 35,011 cycles, while the specification's
  slowest march found is now 35,857 (``shelf_refracted`` in the ray unit
  bench), so a top-level case whose march lies between the two would fail
  its run though it meets the budget.
- A sample reset with the core clock stopped is not run. The core end of the
  capture would not see it, so its outcome is not the one that the interface
  document gives, and the rule that the clocks run for a reset's minimum
  length excludes it.
