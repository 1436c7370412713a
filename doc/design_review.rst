Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second reading of the plan followed later.
Each finding below was worked through a concrete case; the table gives the
case, its severity, the fix that is now in the specification, and the test or
run that would fail without it. Bench runs are named by their plusargs
(``+test=NAME``); model tests are in the reference model's test suite; flow
runs are recorded under ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Nodes spaced 2 lines and 16 rows end at line 30 and row 240, so pixel
       (31, 100) needs node column 16 and pixel (5, 250) node row 16. Both
       addresses belong to another angle or grid half: 721 of 8,192 pixels wrong
       every angle.
     - high
     - Node indices stop at 14 for the cell, and line 31 and rows 241 to 255
       are extrapolated from the last cell, the same in the marcher, both
       interpolators and the model.
     - Model ``EdgePixelTest`` (fails without the limit); every bench run
       compares line 31 and rows 241 to 255 bit for bit.
   * - 2
     - With a surface slope of 10 degrees a 5 degree ray is past the
       critical angle. Columns beyond the last live ray are never written, and
       an empty interface image can leave a whole grid unwritten, so lanes read
       last frame's times or X after reset.
     - high
     - Every node is written in every march, with 0xFFFF where no pair of
       adjacent live rays brackets it; a channel with a no-path time gets zero
       weight.
     - ``+test=steep`` (1,244 of 2,048 transmit nodes without a path),
       ``+test=empty_iface``; model ``NoPathTest``.
   * - 3
     - ``rst_core_n`` alone after an odd number of register requests clears
       the core's copy of the toggle, so the held request is served again and
       the last write is replayed. ``rst_sample_n`` at sample 500 leaves the
       core waiting for words that never come.
     - high
     - Each end of a crossing is also cleared by the other domain's reset,
       synchronized. A request in flight gets the outcome stated in the
       interface document and is never replayed. A sample-domain reset during
       a capture ends the shot with ``STATUS.sample_fault``.
     - ``+test=resets`` (each reset alone, core, port and both swept over 44
       cycles of a table write, sample resets over a word transfer and over
       the arming), ``+test=saturation``, ``+test=late_delays``,
       ``+test=steep``, each with an access in the first cycle after release.
   * - 4
     - The partition was sized at 56% on synthesized area, but tree, repair
       and hold buffers add 15 to 20%, so it would route at 65 to 67% after the
       outline is frozen.
     - high
     - Utilization is measured on the routed standard-cell area, and the
       outline at freeze comes from the first full pass. ``RAY_LANES`` is set
       from the placed cell count.
     - The floorplan check in CI; ``runs/cell_counts.rst``; the first full
       pass (open).
   * - 5
     - Word 255 would need sample 1,024 in bits 59:48, which is never
       captured: a hang, or a read of an undefined sample at a delay of
       1,023.5 samples.
     - medium
     - Word 255 repeats sample 1,023, and the range check accepts integer
       parts 0 to 1,022 only.
     - ``+test=late_delays`` (2,408 delays at 1,022 and 2,366 at 1,023);
       model ``LaneTest``.
   * - 6
     - Rows 0 to 3 share a word and arrive two cycles apart, so a whole-word
       write-back restores row 0's old field. Grid writes of one element race
       the same way.
     - medium
     - The compound unit gathers a word's four pixels and reads and writes it
       once per angle; grid writes use the bit mask.
     - Every bench run, bit for bit; ``+test=workload`` over two frames.
   * - 7
     - With ``line_ready`` low for 1,500 cycles angle 7 reaches line 11 of
       bank 3 while the stream still reads line 7 of bank 3.
     - medium
     - The update owns fixed slots of each bank's port and the stream reads
       in the others through a skid buffer.
     - ``+test=workload`` (stalls of 3,000 and 8,000 cycles, checked to exceed
       1,536 cycles with a word waiting).
   * - 8
     - Time zero at the arming varies with the crossing and the shot
       handshake; one sample of jitter is 45 degrees at 5 MHz.
     - medium
     - ``sample_valid`` rises with the first sample after firing, and the
       transmit grids include a configured time-zero offset.
     - Every bench run (random shot latency and record start);
       ``+test=late_delays`` with the widest spread.
   * - 9
     - Angle 8 of frame 2 adds onto frame 1's compound, and after reset the
       banks are unknown.
     - medium
     - The first shot of each phase writes; the tracker starts after angle
       10's last write-back.
     - ``+test=workload`` and ``+test=config_change`` (two frames each);
       model ``FirstShotTest``.
   * - 10
     - The die width did not add up, and the spine beside an SRAM needed
       about 392 vertical nets on 522 tracks.
     - medium
     - Each bank's update logic sits beside its bank, so only the summed
       partial and its address run to the banks; die about 2,600 by 2,760 um
       with edge margins.
     - Floorplan check in CI; congestion at global route (open).
   * - 11
     - With about 4.6 ns of unshared tree the derate alone spreads arrivals
       by 0.78 ns, so a 0.6 ns flat skew cannot hold with it.
     - medium
     - Skew is the spread of propagated arrivals without OCV derates at each
       corner; OCV is carried in setup and hold.
     - The flat-timing script's skew report (open, with the clock tree).
   * - 12
     - At 0.5 ns clock slew the SRAM read is 7.49 ns derated, so a stock tree
       that puts the SRAMs on their own branch misses by up to 0.19 ns.
     - medium
     - Each SRAM clock pin is hung on the buffer that drives its capture
       registers; clock slew under 0.3 ns.
     - Routed slack of every SRAM read path in eol at the slow corner (open,
       with the clock tree).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - Flat surface at row 40 and a vertical path: metal row 41 lies in the
       cell of node rows 2 (water) and 3 (metal). With only the metal march
       writing nodes, row 32 has no path and rows 41 to 47 are blanked; with
       its water time, row 41 is interpolated across the change of speed,
       about 14 samples wrong two-way.
     - high
     - The node above the surface in each column is written with the first
       metal node below it, from the pair's vertical metal time gradient, so
       the cell interpolates on metal times only. Extending each ray
       backwards at its metal direction was tried first and rejected: rays
       near the critical angle land many lines to the side and break the fan
       order, leaving 223 of 256 receive nodes of that row without a path.
     - Model ``SurfaceExtrapolationTest`` (fails without the surface node);
       ``+test=workload`` and ``+test=steep`` bit for bit.
   * - 14
     - The pulser fires late and the record times out at sample 500; the
       deserializer still sends 524 samples, and the next frame's capture
       takes them as samples 0 to 523 of angle 8, so the profile is false.
     - high
     - After arming, a capture reports ready only once it has seen
       ``sample_valid`` low, the shot is requested only when all four are
       ready, and the record starts at the next valid sample.
     - ``+test=late_delays`` (records running on after a sample fault),
       ``+test=resets`` (sample resets over the arming).
   * - 15
     - A water-speed write during angle 8's acquisition makes the sweep read a
       mix of old and new nodes, and a rebuild started just before the last
       interface pixel pushes the turnaround to about 45,600 cycles.
     - high
     - Registers are shadowed and taken only at a frame start, where a
       changed geometry register or table first rebuilds the water-only grids;
       table writes are refused during a frame.
     - ``+test=config_change``; ``+test=workload`` (weight write and refused
       table write in mid-frame).

Review of the ray-marcher change
--------------------------------

The ray marcher was changed after the plan (one shared refraction unit, lanes
that step ray records, the surface node written from the vertical time
gradient). The change was reviewed in the same way, by a reader who had no part
in it and who ran its cases on copies of the unit bench and the model.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - A level surface at exactly 16.0 or 32.0 rows: node row ``k1`` lies on
       the surface, where the receive fan has not yet spread, so node
       (``k1``, ``j``) has no bracketing pair and the node above it, which is
       built from it, has no path either. Rows 16 to 31 (or 32 to 47) then get
       no receive time on any element, against 352 of 512 at 16.25 rows; this
       recurs every 1.6 mm of water path.
     - high
     - The surface node row is ``k1 = (zs + 1279) >> 10``, the first node
       row at least 4 rows below the surface, and the two nodes above it are
       written from the pair's vertical time gradient (``T - 16 dtv`` and
       ``T - 32 dtv``). At 16.0 rows, rows 16 to 31 now get 5,632 of 8,192
       receive times. The suggested margin of 16 rows was not taken: it
       extrapolates up to 32 rows, and below a surface at 17 rows it puts
       24.4% of the receive times inside the aperture more than 2 samples
       from Fermat's, against 4.2% with 4 rows (``python3 -m unittest
       model.test_model`` at ffe7da5). The rows just below the surface
       now have the fewest receive times when it lies 4 rows above a node row.
     - Model ``SurfaceNodeRowTest`` (fails on the old rule and on a 16-row
       margin); ``+test=node_row`` bit for bit (240 of 2,048 words differ
       on the old RTL); the ray unit bench's ``node_row_refracted`` scene.
   * - 17
     - The turnaround budget rested on the water march, but the shared
       refraction unit sets a floor of 25,600 cycles and deposition stalls add
       to it. A searched profile with a receive fan of plus and minus 60 degrees
       and plane waves steered to 70 degrees in metal marched in 37,753
       cycles, about 40,004 of turnaround with the measured 2,251 of tracker and
       drains; with the workload's fan the worst found was about 38,700.
     - high
     - Fixed. A record queue of two entries a lane (ce8653f) and a node
       interpolator that overlaps each node's first divide step with the last
       step of the node before (a7d2b4d) bring the slowest march found
       from 37,365 to 35,011 cycles, and the workload's turnaround from 34,452
       to 31,718. The worst case is measured by search, not derived. The
       specification (Ray marcher, Lanes) and the microarchitecture document
       (Ray-marcher schedule and cycle budget) say so.
     - The ray unit bench's ``shelf_refracted`` and
       ``wide_fan_refracted`` scenes, each held to 35,700 cycles (35,011 and
       34,262, against 37,365 and 36,812 on the RTL before the queue), and
       ``+test=long_march`` held to 40,000 cycles of turnaround (35,672).
   * - 21
     - The marcher pulses ``done`` while a lane is still depositing. A
       lane's busy flag leaves out the records in its queue, so a lane that
       sits for its one idle cycle between two pairs reads as idle once the
       refraction unit has emptied. Refracted march with the profile ``zs`` =
       1024, 1024, 1048, 1138, 1293, 1469, 1645, 1820, 1996, 2172, 2348, 2523,
       2699, 2875, 3050, 3226, 3402, 3528, 3515, 3376, 3201, 3025, 2849, 2673,
       2498, 2322, 2146, 1971, 1795, 1619, 1443, 1312 (normals by the
       tracker's rule), ``WATER_ROW_TIME`` 42109, ``METAL_ROW_TIME`` 10785,
       ``SPEED_RATIO`` 15993, ``T0_OFFSET`` 244, a receive fan spaced evenly
       in angle from -18.7 to +14.4 degrees and plane waves steered 0.2 to
       71.9 degrees in metal: ``done`` comes at cycle 26,629 with lane 1 in a
       pair of element 15, and 159 node writes follow, the last 306 cycles
       later. The unit bench fails (98 nodes of grid 23 unwritten 200 cycles
       after ``done``). The RTL on main passes this scene but fails a similar
       one (ridge profile, fan of 19 degrees, 84 late writes), so the hazard
       is older than the queue, which makes it more likely by holding two
       records after the unit empties. The sequencer starts the angle 0 sweep
       on ``march_done``, so the late writes race its grid reads, and the
       march and turnaround figures taken at ``done`` read short.
     - high
     - Fixed in 44f4904. A lane is busy while it has records claimed in
       the refraction unit or its queue, besides its state and a pending
       write. The other sources of pending work (the lane's water march and
       the refraction unit) were already in the done condition.
     - The ray unit bench fails on any node write in the cycle of
       ``done`` or later, watched for 4,000 cycles. Its ``ridge_refracted``
       scene (the profile above) fails on the RTL before the fix with 159
       such writes and passes after it at 26,935 cycles. The second scene of
       this row (main's RTL, 84 late writes) passes at 29,296 cycles but is
       not in the bench.
   * - 22
     - The worst case of the new schedule is not derived, and a search
       exceeds the figure that the specification gives. The profile ``zs`` =
       1993, 1942, 1766, 1620, 1528, 1394, 1260, 1146, 1059, 1026, 1069, 1115,
       1069, then 1024 on lines 13 to 31, with ``WATER_ROW_TIME`` 46811,
       ``METAL_ROW_TIME`` 12521, ``SPEED_RATIO`` 15313 (water 1,400 m/s, metal
       5,234 m/s), ``T0_OFFSET`` 25, a receive fan of -67.4 to +67.2 degrees
       spaced evenly in tangent and plane waves steered 65.4 down to 24.1
       degrees in metal, marches in 35,011 cycles (37,365 on main), against
       34,262 in the Frame budget table and as the worst found. That is about
       37,260 of turnaround, a margin of 2,740 rather than 3,500. It came from
       about 11,600 marches of random search and hill climbing in the unit
       bench, so the true maximum is unknown. The stated bound of 38,272 plus
       2,251 is itself 40,523, above the requirement, and it leaves out the
       write port (four lanes filling at once share one write a cycle), the
       water march, the long beats of item 24 and the surface node's dtv pass,
       which is never overlapped and so holds the shared interpolator for nine
       cycles while the other lane waits.
     - medium
     - The specification and the microarchitecture document give 35,011
       cycles as the worst march found, measured by search and not derived,
       and the microarchitecture document states the missing terms as far as
       they can be bounded: long beats (up to 1,024), the surface node's
       unoverlapped dtv pass (up to 144 a source), the shared write port (up
       to 768 a source) and the water march (1,755 above the floor on the
       deep profile, not separated). With them the stated terms reach 44,768,
       so no bound is derived (b05b3bc). The search scripts are not
       committed.
     - The ray unit bench's ``shelf_refracted`` scene (this row's
       profile, 35,011 cycles) under the 35,700 limit. With a limit of
       35,000 the same run fails.
   * - 23
     - The turnaround basis disagrees with itself. The Frame budget table
       gives tracker 2,214 and drain 500 (2,714), the Ray marcher section
       says about 2,250 more than the march, and the microarchitecture
       document uses a measured 2,251.
     - low
     - One basis, 2,252 cycles of tracker and drains, in the Frame budget
       table, the Lanes paragraph and the microarchitecture document
       (b05b3bc). It is ``turnaround_cycles`` less the marcher's cycles
       from start to done, alike in three frames of ``+test=workload`` and
       ``+test=long_march``.
     - None. The march cycles came from a probe bound into the
       testbench outside the repository, so no committed run repeats the
       measurement.
   * - 24
     - The floor of 25,600 cycles counts one long beat for each plane-wave
       ray. A plane-wave ray lengthens every beat in which it sits in stage A
       or B, so when lanes on angle sources and lanes on element sources
       interleave in the refraction unit, each plane-wave ray can cost two
       long beats, up to 1,024 cycles more. ``wide_fan_refracted`` has 557
       long beats for 512 plane-wave rays (counted on a copy of the unit bench).
     - low
     - The floor is stated with the long-beat term, up to 1,024 cycles
       more when plane-wave and element rays take turns in the unit
       (b05b3bc).
     - None. No test counts long beats, and the 557 of
       ``wide_fan_refracted`` are this row's count, not repeated.
   * - 25
     - Cost and timing of the change. The record queue adds 1,212 cells
       (two 125-bit entries a lane), and the refraction unit's record
       registers now fan out to eight entries of 125 bits across the marcher.
       The overlap also starts a node at count 3, which launches the existing
       path from a lane's row test through ``pick`` and the 28-bit ``n - m``
       into ``divisor`` in one more state. Synthesis was not run in this
       review, so neither was timed.
     - low
     - No change. The cell cost (1,330 cells for the queue and the
       overlap, 1,212 of them in the queue) is in the microarchitecture
       document. The busy fix adds one comparison a lane.
     - Not timed in this change. The two paths are left to the
       top's slow-corner timing in the layout runs.
   * - 26
     - Style. In ``ray_lane.sv`` ``result_write`` is a two-term statement of
       about 130 characters. ``RECORD_BITS`` is the literal 125 rather than
       the sum of the record fields, so a field width change breaks the queue
       silently. The new microarchitecture section opens with an outline of
       itself.
     - low
     - Fixed in 0de6982 (``result_write`` from two terms of one
       statement each, ``RECORD_BITS`` summed from the record fields) and
       b05b3bc (the section opens with the design).
     - Read, not tested. Style is not checked in CI, and the ray unit
       bench passes with the derived width.


Review of the release 1.2 plan
------------------------------

The plan for the first job after release (clock gating in the partition,
and fewer hold and repair cells and no route overflow at the top, with the
bench locked) was read by one reader against the requirements and the
released project, for faults between its parts. Each finding was checked
against the project's files before work began.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 27
     - ``make signoff`` runs without ``--record``, and the record check holds
       the main figures within 2% of ``runs/signoff.csv``. Cell area, power
       and cell counts move by more than that in this job, so both levels
       would fail on figures that only moved as intended.
     - high
     - Each level is run whole with ``--record`` on the final layouts, and
       ``runs/signoff.csv`` is committed before the clean release run.
     - The committed ``runs/signoff.csv`` and the release 1.2 run's record
       check (run record "Release 1.2").
   * - 28
     - The top pads every sink group up to the partitions' latency. A clock
       gate and the branches behind it raise that latency, so every top group
       gets more unshared padding and more end-of-life spread on its hold
       paths. A top baseline taken first would rest on views that are then
       replaced.
     - high
     - The partition is gated first, with its view latency no higher than
       release 1.1's, and the top's hold and overflow work is repeated on
       the new views. The gated partition did not close in time (row 29),
       so release 1.2's top is built on release 1.1's views and its hold
       table is taken on those.
     - The partition's view latency against 1.1's (run record "Partition
       clock gating"); the top's hold table on 1.1's views (run record "Top
       hold and repair tables of release 1.2").
   * - 29
     - The lane pipeline (``part_lane.sv``) and ``rx_interp.sv`` load every
       cycle with no enable, so synthesis has nothing to infer gates from.
       Added enables change the RTL after freeze with the bench locked, and
       the partition stood at 26 of 30 mutants against a bar of 26.
     - high
     - Enables come from the state that marks data as used, with gates
       through ``clock_gate.sv`` and ``scan_en | test_mode`` as their test
       enable. Mutants and coverage are run on that RTL before any layout,
       and it lands only if the locked bench meets every bar. It met them
       (26 of 30, 17 of 20, 99.52% of lines and 99.43% of branches). Its
       layout closed only after the release layouts were fixed, and the
       first top built on its views failed sign-off at a memory's outputs,
       so it is not in release 1.2. Release 1.3 carries it (rows 32 to 36).
     - ``signoff run --only mutants,coverage`` on the gated RTL and the
       enable duty of each group (run record "Partition clock gating").
   * - 30
     - Repair adds only about 13 of the top's 63 overflow tracks, and the
       overflow moves from layout to layout, so zero overflow cannot come
       from fewer repair buffers alone.
     - medium
     - Each hot spot is read from the congestion map and given its own
       lever, judged over several layouts. The overflow is not closed:
       see run record "Top hold cells, repair buffers and route overflow".
     - Congestion pictures before and after (``runs/``) and the runs of
       that record.
   * - 31
     - The router's timer reads long nets' slew and the last paths better
       than sign-off does, so a buffer that looks spare to it can fail the
       1.0 ns transition at sign-off. Turning off the router's crosstalk
       repair is an option of that tool.
     - medium
     - Each change to the top's repair and hold cells is judged by sign-off's
       slack and electrical checks on a routed layout. The router's
       crosstalk repair was measured, kept on, and its notes stay in
       ``tools/``.
     - ``signoff run --only slack,electrical`` after each change (run record
       "Top hold cells, repair buffers and route overflow").

Review of the release 1.3 plan
------------------------------

The plan for the second job after release (the gated partition in the
release, and both levels signed off on it) was read by one reader against
the requirements and the released project, for faults between its parts.
Each finding was checked against the project's files before work began.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 32
     - The gating's commits were not in the repository, and the
       microarchitecture document described only the top's gates. A rebuilt
       RTL gets a new mutant draw, so the figures of the gating's run record
       may describe RTL that no longer exists.
     - high
     - The groups, enables and test enable are written into the
       microarchitecture document (Clock gating), the RTL is written again
       from them, and every figure is measured again on main, survivors
       named by their place in the RTL.
     - ``signoff run --only lock,design,bench,coverage,mutants`` on the gated
       RTL: 26 of 30, 17 of 20, 99.52% and 99.43% (run record "Gated
       partition and top on main"); the note in run record "Partition clock
       gating" of what was measured again.
   * - 33
     - The flat 0.6 ns skew window has no room for both levels' spreads: the
       partition's balance window of 0.30 ns, the top's 0.06 ns tolerance and
       up to three 0.10 ns useful-skew buffers fill it before any leaf
       spread, and sign-off's skew leaves the memory pins out.
     - high
     - The 0.6 ns is split in the floorplan document (Clocking): the
       partition 0.35 ns over registers and memory pins, the top 0.25 ns.
       The partition's balance counts the memory pins, the useful skew takes
       at most one step, and the partitions are balanced 0.10 ns later at
       the top.
     - The flat check at both corners on the final views (0.503 and 0.256
       ns) and the partition's view latencies (0.355 and 0.151 ns), run
       record "Gated partition and top on main".
   * - 34
     - Landing the gating mid-job leaves main failing with nothing pending.
     - medium
     - Whatever lands carries a pending row for each miss with its figure,
       and a README status line; each row goes when its miss closes.
     - The pending list and the README at each landing.
   * - 35
     - The top's mutant bar for landing sat exactly on the bar: a rebuilt RTL
       at 25 of 30 would block the gating while the release keeps its
       'tool:' row.
     - medium
     - The top's landing bar is release 1.2's 25 of 30 with the 'tool:' row
       still true; 26 decides only whether the row goes.
     - The top's mutant check on the gated RTL (release run).
   * - 36
     - The overflow lever was judged on too few layouts, and the mirrored
       memory pull was a suspect that was not tried.
     - medium
     - The mirrored pull and the TopMetal1 via stacks are tried as separate
       levers, each over three layouts. The pull off halves the overflow but
       fails the memory outputs; the stacks off give no consistent gain.
     - The overflow lever table of run record "Gated partition and top on
       main".

Found during verification
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - A shot acknowledged after its record timeout, or whose record a
       sample-domain reset cut, still sends its record; the engine armed the
       next capture, saw ``sample_valid`` low before that record began, and
       took it as angle 8 of the next frame.
     - high
     - No capture is armed until ``RECORD_TIMEOUT`` cycles after such a shot.
     - The top unit bench's timeout run (fails without the guard);
       ``+test=empty_iface`` (a late acknowledge).
   * - 19
     - A write to a variable part-select (``a[12*i +: 12] <= d``) is read by
       the front end of the mutation and RTL checks as a write to index 0 only,
       so the RTL as that front end reads it lost three samples of every RF
       word and fifteen of the sixteen weights.
     - medium
     - Every such write is a loop over constant indices.
     - The mutant check's run with no mutant on, at both levels.
   * - 20
     - A deserializer that never drops ``sample_valid`` leaves every capture
       waiting for a low sample, so none reports ready and no shot is
       requested. The record timeout counts from the request and never starts,
       and the frame stalls with ``busy`` set and no error status.
     - medium
     - The sequencer reports the wait in ``STATUS.arm_timeout`` at the
       arming time-out of the specification (Acquisition), gives the start
       again and keeps waiting (item 37). A sample-domain or core reset ends
       the wait. The partition is unchanged.
     - ``+test=stuck_valid`` (on the RTL before the fix the flag is still clear
       60,000 cycles after the run starts).

Found in release 1.3.1
----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 37
     - A deserializer that holds ``sample_valid`` for 4,096 samples, within
       the rules for the surroundings, outlasts the 4,096-cycle arming
       time-out of the next interface angle. Records of more than about 3,750
       samples (7,850 for the metal angles) abandoned every frame, and
       ``STATUS`` read 0x11.
     - high
     - The arming time-out ends no shot and no frame. It sets
       ``STATUS.arm_timeout`` once and gives the start again, and the frame
       goes on when the captures see ``sample_valid`` low.
     - ``+test=stuck_valid``: the record of angle 8 runs on to 4,096 samples
       and angle 9 is requested 10 cycles after ``sample_valid`` falls; the
       wait is reported once; a sample-domain reset ends it. Fails on the
       sequencer of release 1.3.1.
   * - 38
     - The guard after a late shot ended on the abandoned frame's
       ``RECORD_TIMEOUT`` (2 cycles), and the next frame, which took 0x2000,
       imaged the late shot's record (sample 0 eleven sample periods after
       firing) and streamed a wrong image with no status bit.
     - high
     - The next frame may take its configuration while the guard runs, and
       the guard ends on that frame's own ``RECORD_TIMEOUT`` counted from the
       acknowledge, on every path into it; the first arming waits for it.
     - ``+test=late_shot``, second part: the next frame is requested 8,217
       cycles after the late acknowledge and streams bit for bit. Fails on
       the sequencer of release 1.3.1.
   * - 39
     - After an abort the sequencer could raise ``acq_start`` so that the
       captures sampled it on edge 16 of their disarm and dropped it. The
       frame then waited 4,096 cycles for the arming time-out and set
       ``STATUS.arm_timeout`` with ``sample_valid`` low.
     - medium
     - ``acq_start`` is held off for 16 cycles after an abort or a done, so a
       start reaches the captures on edge 17 or later. This holds for sample
       periods up to 4.33 core periods. The start is also given again at the
       arming time-out.
     - ``+test=late_shot``, first part: ``RECORD_TIMEOUT`` 0 and acknowledge
       latencies of 1 to 12 cycles; each next frame is requested 13 cycles
       after the late record ends. Fails on the sequencer of release 1.3.1.
   * - 40
     - Refracted rays that cross wrote the node columns of other rays. The
       deposition took the rays in fan order with one advancing pointer a
       node row, so a crossing pair took the columns of later rays. The
       tracked profile's ripple and its doubled edge slope made crossings
       common: on a nearly flat steel surface (3.98 to 3.59 mm deep), 8,328
       of 16,160 metal transmit times in lines 6 to 25, rows 100 to 200 were
       more than 3 samples off Fermat's, and a flaw at row 170 was imaged at
       row 166.
     - high
     - A pair is taken at a node row only where it and its neighbours keep
       their order in X within one line (one ray of look-ahead), and writes
       only the columns not yet written in that row; columns left over are
       written as no path after the last ray. The tracker's slope is taken
       across eight lines and held over the four lines at each edge. Where
       two ordered branches of a fold bracket a node, the earlier in fan
       order writes it (specification, Ray marcher).
     - The model's crossing-ray tests (none of those times off by more than
       3 samples, the flaw at row 170); the ray unit bench's
       ``crossing_refracted`` scene at four and six lanes (1,562 nodes wrong
       on the lane of release 1.3.1); ``+test=crossing`` (1,752 of 2,048
       words differ on release 1.3.1).
   * - 41
     - A register-port reset whose tree reaches the request synchronizer
       50 ps after ``core_ack``, 20 ps before a ``clk_core`` edge, carried the
       last access out a second time (a ``TABLE_DATA_HI`` write stored twice
       and ``TABLE_ADDR`` ending at 7, or a ``STATUS`` clear replayed),
       because the port reset cleared the core end of the crossing
       asynchronously while ``pending`` and the held access sampled it.
     - high
     - The core end of the crossing is cleared by the core reset only. The
       port reset reaches the core as the fall of the request through its
       synchronizer, and the held access loads only while the port is open
       for a new request.
     - The register port's unit bench (``tests/unit/reg_if``): port resets at
       32 offsets and four phases against ``clk_core``, with and without a
       50 ps late reset at the synchronizer, 3,835 checks. It fails on the
       register interface of release 1.3.1 with the access replayed.

Open weaknesses
---------------

These were found by reasoning or by the unit engineers and are not fixed:

- A partition accepts its first ``px_valid`` no earlier than 10 cycles after
  ``px_start``. The transmit interpolator waits 16, and an assertion in the
  partition watches the rule.
- A frame held by a ``sample_valid`` that never falls stays busy until a
  sample-domain or core reset, and rejects ray table writes meanwhile. Legal
  records that run on past the arming time-out set ``STATUS.arm_timeout``
  too, so firmware must read it as a report, not as an error.
- The hold-off of ``acq_start`` after an abort has no margin: starts land on
  edge 17 of the disarm, and the rule rests on ``acq_start`` and
  ``acq_abort`` passing register chains of equal depth. No bench run drops a
  start, so the second start at the arming time-out is exercised only by a
  hand-made variant with a 15-cycle hold-off.
- After a late shot the next frame's first arming waits up to its own
  ``RECORD_TIMEOUT``, at most 0xFFFFFF cycles (140 ms).
- The tracked profile sags at its edge lines (1.5 rows shallow at line 0 on
  the crossing case's surface), which tilts the edge normals, and the slope
  across eight lines blurs changes of slope narrower than that; the four
  lines at each edge take their neighbour's slope. On the model's plain
  surfaces 8 to 26% of the transmit times that a geometric ray has are left
  without a path, against 4 to 9% on the true surface.
- Where two ordered branches of a fold both bracket a node, the earlier in
  fan order writes it, which need not be the first arrival.
- The written-column sets and the look-ahead ray add about 1,000 cells to
  each ray-marcher lane, and the record queue went back to two entries, which
  slows the slowest march found from 35,022 to 35,857 cycles.
- A core reset that clears ``reg_ack`` inside the master's sampling window
  can let the master see an acknowledge that the port's own state misses; a
  master that still holds ``reg_req`` after the core reset then has the
  access carried out again.
- The register access bounds need the two crossings of an access to take
  under 6.5 ns together (1.65 ns in the current layout). The constraints
  allow 8 ns each, and no check holds their sum, so a later layout could add
  an edge unnoticed.
- In the partition's capture, the core or sample reset clears the sample
  end's toggle and status synchronizers asynchronously while core-reset-only
  registers sample them. A sample-domain reset with skew can give one extra
  RF write before the fault is seen; the shot then ends with
  ``STATUS.sample_fault`` and the frame is abandoned. The partition is
  unchanged.
