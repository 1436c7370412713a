Microarchitecture
=================

This document fixes the modules, their files and the signals between them. The
function of each unit is in the specification, and the ports of the two levels
in the interface document.

Modules and files
-----------------

RTL is SystemVerilog in ``rtl/``, one module per file named after the module.

================= ================================ =========================================
level             module                           role
================= ================================ =========================================
top               ``imaging_engine``               ports, reset synchronizers, memory port
                                                   registers and their selection, spine
                                                   pipeline, four partitions
top               ``reg_if``                       register port, clk_reg side and core side,
                                                   shadow and working registers
top               ``frame_seq``                    frame and shot sequencing, acquisition,
                                                   sweep start, memory phase, status counters
top               ``tracker``                      envelope, peak, fit, smoothing, normals
top               ``ray_marcher``                  lanes, source dealing, write arbitration
top               ``ray_lane``                     two lanes (water march and deposition
                                                   each) and their shared node
                                                   interpolator
top               ``ray_lane_refract``             the refraction unit that every lane
                                                   shares
top               ``ray_lane_root``                the refraction unit's square root and
                                                   reciprocal
top               ``tx_interp``                    transmit-time interpolation and broadcast
top               ``compound``                     partial-sum adder, four banks, update
                                                   slots, read ports for stream and tracker
top               ``line_stream``                  line stream with skid buffer
partition         ``beam_partition``               ports, reset synchronizers, boundary
                                                   registers, configuration registers
partition         ``sample_capture``               packing, held-word crossing, arming
partition         ``rf_buffer``                    one RF SRAM and its port registers
partition         ``rx_interp``                    receive-time interpolation, four elements
partition         ``part_lane``                    one lane of two channels
shared            ``sram_512x64``                  SRAM wrapper
shared            ``clock_gate``                   clock gate wrapper
shared            ``sync_bit``                     two-stage synchronizer
shared            ``reset_sync``                   reset synchronizer
================= ================================ =========================================

A unit may have helper modules of its own (a divider, a square root), each in
its own file and named after the unit (``ray_lane_divider``).

Common conventions
------------------

- Every unit has ``clk``, ``rst_n`` (the synchronized reset of its domain,
  asynchronous assert) and, where it has clock gates, ``test_en``
  (``scan_en | test_mode``), which opens every gate.
- Registers reset asynchronously only where a reset value matters (control,
  valid bits, counters, status). Wide datapath registers need no reset.
- No latches, no combinational loops, no ``initial`` blocks in RTL, no system
  tasks but assertions.
- A memory read presented on a master's port in cycle c returns data on
  ``rdata`` in cycle c+2, held until the next read. Masters drive their
  requests from registers, and at the top these reach the SRAM through the
  selection of the memory's master by phase. Each top SRAM's output goes
  straight into one register of the top, which every master of that memory
  reads. The selection sits on the input side because the input paths have
  several nanoseconds of slack, while the read itself takes 6.45 of the 8.33 ns
  and leaves no room for a multiplexer between the SRAM and its register.
- ``frame_seq`` holds register accesses (``config_hold``) while it copies the
  shadow registers and sends the weights and aperture at a frame start, five
  cycles, so that a frame never starts on half of a write.

Top-level memory ownership
--------------------------

The sequencer's phase selects which master owns each top memory, so that no
port ever has two masters in one cycle:

============================ ====================== ======================================
memory                       phase                  master
============================ ====================== ======================================
interface transmit grid      idle                   ``reg_if`` (ray table writes)
(``u_txg_iface``)            water-only march       ``ray_marcher`` (table reads, grid
                                                    writes)
                             tracking               ``tracker`` (normal writes)
                             refracted march        ``ray_marcher`` (table and normal
                                                    reads)
                             interface sweep        ``tx_interp``
metal transmit grid          refracted march        ``ray_marcher`` (writes)
(``u_txg_metal``)            metal sweep            ``tx_interp``
compound banks               always                 ``compound``, which serves the stream
                                                    and the tracker through its own slots
receive grids (partitions)   marches                ``ray_marcher`` through the cfg buses
                             frame start            ``frame_seq`` (weights, aperture)
============================ ====================== ======================================

``frame_seq`` output ``phase`` (3 bits): 0 idle, 1 water-only march, 2 tracking,
3 refracted march, 4 interface sweep, 5 metal sweep. A metal sweep can run while
the marcher is idle only, and the tracker and the marches never overlap a sweep,
so one code is enough. Note that the phase 4 and 5 codes cover the whole
interval from the sweep start to its last write-back.

Signals between top units
-------------------------

Memory ports (per master, per memory), all from registers of the master::

    <p>_en, <p>_we, <p>_addr[8:0], <p>_wdata[63:0], <p>_wmask[63:0]  ->
    <p>_rdata[63:0]                                                  <-

``tracker``::

    start              in   pulse: the compound image rows 0..63 are final
    done               out  pulse: profile and normals written
    bank_req           out  read request to compound
    bank_sel[1:0]      out  bank (= line & 3)
    bank_addr[8:0]     out  word
    bank_rvalid        in   pulse: bank_rdata holds the word of a request;
                            answers come in request order
    bank_rdata[63:0]   in
    profile[383:0]     out  zs of line l in bits 12l+11:12l, held until the next start
    nrm_* port              to u_txg_iface (writes of words 384..415; nrm_rdata unused)

``ray_marcher`` (parameter ``RAY_LANES``, default 4)::

    start              in   pulse
    water_only         in   with start: 1 water-only march, 0 refracted march
    done               out  pulse: every grid of the march is written
    water_row_time[15:0], metal_row_time[15:0], speed_ratio[15:0], t0_offset[15:0]  in
    profile[383:0]     in
    ifg_* port              to u_txg_iface (table and normal reads, interface grid writes)
    mtg_* port              to u_txg_metal (writes only)
    rxw_valid[3:0]     out  receive-grid write to partition p (address and data are the
                            same in every field; the valid bit picks the partition)
    rxw_addr[43:0]     out  partition p in bits 11p+10:11p: {half, node[7:0], field[1:0]}
    rxw_data[63:0]     out  partition p in bits 16p+15:16p

``tx_interp``::

    start              in   pulse: begin a sweep
    metal              in   with start: 1 metal sweep (rows 0..255, angle 0..7 grid),
                            0 interface sweep (rows 0..63, angle 8..10)
    angle[3:0]         in   with start
    grd_* port              to the grid memory of the sweep (the top selects)
    px_start, px_metal, px_valid, px_tx[15:0]   out  the broadcast, as at the partition
    first_px           out  pulse with the sweep's first px_valid
    last_px            out  pulse with the sweep's last px_valid

``compound``::

    start              in   pulse: a sweep begins
    metal              in   with start
    first_angle        in   with start: write, do not add
    psum_valid         in   from the boundary registers of partition 0
    psum_data[63:0]    in   partition p in bits 16p+15:16p
    wb_done            out  pulse: the sweep's last write-back is done
    line_done          out  pulse: a line's last word of this sweep is written
    line_num[4:0]      out  with line_done
    st_req, st_bank[1:0], st_addr[8:0]  in   stream reads (served in stream slots)
    st_rvalid, st_rdata[63:0]           out  answers in request order
    st_ready           out  a stream request is taken in this cycle
    trk_req, trk_bank[1:0], trk_addr[8:0], trk_rvalid, trk_rdata[63:0]
                                        the tracker's port (ignored during a sweep,
                                        otherwise served before the stream)

``line_done`` and ``wb_done`` pulse in the cycle of the write, so a read decided
in that cycle or later sees the new word.

``line_stream``::

    frame_start        in   pulse: the sweep of angle 7 begins; clears the line count
    line_done, line_num[4:0]  in   from compound, during the sweep of angle 7 only
    st_* port               to compound
    line_data[63:0], line_valid, line_first, line_last   out (registered)
    line_ready         in
    drained            out  level: falls with the frame's first finished line and rises
                            when the last word of line 31 has left (1 after reset)

``frame_seq``::

    run                in   CTRL.run
    rebuild            in   the water-only grids are out of date
    rebuild_done       out  pulse: the rebuild finished
    take_config        out  pulse at frame start: copy shadow into working registers
    record_timeout[23:0] in
    acq_start, acq_abort out (to all four partitions)
    acq_ready[3:0], acq_done[3:0], acq_fault[3:0]   in
    shot_req, shot_angle[3:0], shot_ack            (ports)
    phase[2:0]         out
    marcher, tracker, tx_interp, compound, line_stream controls as listed above
    cfg_* to the partitions at frame start (through the top's cfg selection)
    busy, err_timeout, err_sample_fault, frames_done[15:0],
    turnaround[31:0], angle_cycles[31:0]          out, to reg_if

Boundary and spine pipeline
---------------------------

Every signal between the top and a partition is registered at the partition's
edge on both sides, and passes one register stage in the spine: output
register in the sender, spine register, input register in the receiver. The
stage count is the same for all four partitions, so their partial sums arrive
in one cycle. Control pulses between ``frame_seq`` and the partitions take the
same path.

Clock gating
------------

Units that are idle most of a frame (the ray marcher's lanes and refraction
unit, the tracker) put their datapath registers behind ``clock_gate``
instances, one for each register group, that open while the group is busy.
Control registers stay on the free-running clock.

Ray-marcher schedule and cycle budget
-------------------------------------

The turnaround requirement (40,000 cycles from the last RF read of angle 10 to
the first RF read of angle 0) holds for every profile that the specification
accepts only if the refracted march stays near its floor. This section gives
the schedule of the marcher, where its cycles go, and the figures measured on
the slowest profiles that we found.

Service rate. The refraction unit takes one ray a beat and holds four rays, one
in each of its stages. A beat is 16 cycles, or 18 while stage A or B holds a
plane-wave ray. The refracted march has 512 plane-wave and 1,024 element rays,
so the unit alone needs 512 x 18 + 1,024 x 16 = 25,600 cycles. Sources are dealt
to the four lanes in order, and with the unit full each lane gets one record
every four beats, 64 cycles (72 for plane waves), or 4,096 cycles for the 64
rays of an element source.

Deposition cost. A lane deposits each pair of consecutive rays in one pass over
the 16 node rows, so its work for a pair is

- 16 cycles, one for each node row,
- 1 cycle for each node column written as no path,
- 8 cycles for an interpolated node (the issue, four divide steps, the last
  accumulation, the lane's result register and the write),
- 14 cycles for a surface node (a dtv pass, a time pass and the write of the
  node above it).

Every node of a grid is written once, so a source costs its lane at most
63 x 16 + 16 (the fill after the last ray) + 240 x 8 + 16 x 14 = 3,168 cycles,
against 4,096 of the unit's service. On average a lane keeps up with a quarter
to spare. The two lanes of a pair share one node interpolator. It starts the
next node in the last divide step of the node before, so a node occupies it
for four cycles and both lanes get one node every eight cycles, their own
latency, even when both interpolate at once. A dtv pass is never overlapped,
since the time pass that follows needs its result in its first cycle.

Worst burst. The cost is not spread evenly over the rays. When most rays of a
receive fan lie beyond the critical angle (about 13 degrees in water for
aluminium, ``SPEED_RATIO`` near 4.5), the eight to ten rays that refract carry
all 256 nodes of the grid between them, and one pair can take 2,000 cycles
while the unit offers the lane a record every 64. The elements dealt together
to the four lanes have the same fan, so all four lanes meet their burst within
a few rays of each other, and the unit then waits for all of them.

Record queue. Each lane has a queue of two ray records, and a lane may have as
many rays in the unit or in its queue as the queue has entries. A ray claims
its entry when it enters the unit, so its record always finds room. With one
entry (the design before the queue) a lane that ran one pair late lost its
beat in the unit, and the lanes stayed in step, so that their bursts came
together. With two, the unit serves the other lanes with a second ray each
while one lane deposits a long pair, the lanes drift apart in phase, and a
lane behind takes up to two records in 64 cycles once its burst is over. No
queue of practical depth hides a whole burst (2,000 cycles would need about 32
entries), so the gain is not derived but measured. A third entry measured
about 600 cycles better on the searched worst profile (before the interpolator
change) for another 125 register bits a lane, and was left out.

Bound. With the four lanes in step, the loss in a round of four sources is at
most the cost of the longest pair less 64, since every other pair fits in its
beat: 3,168 - 62 x 16 - 64 = 2,112 cycles. Six rounds give
25,600 + 6 x 2,112 = 38,272 cycles of march, which with the measured 2,251
cycles of tracker and drains is about 40,500 of turnaround. This bound leaves
out the write port, which one write a cycle serves for all lanes, and the water
march, so it does not prove the requirement. The RTL before the queue came
within 100 cycles of the bound. The margin with the queue rests on the search
below.

Search. We searched for the slowest march with the ray marcher's RTL in the
unit bench's harness under Verilator, outside the repository's runs, with
about 10,000 marches. A random search covered receive fans of 5 to 70 degrees
in water (spaced evenly in angle or in tangent), plane waves steered to 0 to 85
degrees in metal, water at 1,400 to 1,560 m/s, metals at 4,700 to 6,320 m/s,
and plane, curved, wavy and random profiles between 16 and 63 rows, with the
tracker's normals. The worst cases were then improved by hill climbing on the
fan, the steering, the speeds, the offset and tilt of the profile and on runs
of single lines. A second search took scenes of the model (water path, tilt and
curvature of the surface) through the model's tracker, so that the top-level
testbench can run the result. The worst cases found are the unit bench's
``wide_fan_refracted`` scene (a fan of 69.6 degrees in water onto aluminium
over a curved profile of 16 to 59 rows) and the testbench's ``long_march`` case
(a fan of 55.8 degrees onto aluminium under 2.3 mm of water).

Measured figures, before (RTL of commit 5c0d772) and after (branch commit
273c3c4, whose RTL is that of bc235ab):

============================== ======== ======== =========================================
figure                         before   after    run
============================== ======== ======== =========================================
march, ``wide_fan_refracted``  36,812   34,262   ``tests/unit/ray/run.sh``
march, every ray 64 steps      28,586   27,355   ``tests/unit/ray/run.sh``, deep profile
march, steep profile           31,245   30,045   ``tests/unit/ray/run.sh``
turnaround, ``long_march``     38,371   35,672   ``signoff run signoff/imaging_engine.toml
                                                 --only design,bench``
turnaround, workload           34,452   31,718   the same run, ``FIGURE turnaround_cycles``
top cells, quick synthesis     39,255   40,585   the flow's synthesis script on the top
============================== ======== ======== =========================================

The worst march found is 34,262 cycles, about 36,500 of turnaround, 3,500
below the requirement. The queue takes 1,212 of the 1,330 added cells and the
overlapped interpolator 118. The unit bench holds ``wide_fan_refracted`` to
35,700 cycles and the testbench holds ``long_march`` to 40,000 cycles of
turnaround, and both fail on the RTL before the change (36,812 against 35,700
in the unit bench, and 38,371 against a limit set to 38,000 for that one run in
the testbench).
