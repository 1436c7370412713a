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
  shadow registers and sends the weights and aperture at a frame start, six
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

Register-port crossing
----------------------

``reg_if`` accepts a request on ``clk_reg`` into the held registers
(``hold_write``, ``hold_addr``, ``hold_wdata``) and raises ``req_level``. The
core takes the held request into ``acc_*`` and sets ``pending`` when
``req_sync`` (``u_req_sync``) is high and ``core_ack`` low, carries it out,
and raises ``core_ack``, which returns through ``u_ack_sync``.

Where a reset clears a flop asynchronously and another flop of the same clock,
outside that reset, samples it, a skew of the reset tree against the clock
edge lets the second flop act on half a reset. The two ends are reset so that
this cannot reach ``pending`` or ``acc_*``:

============== ============================================ ==========================
group          flops                                        cleared by
============== ============================================ ==========================
core end       ``u_req_sync``, ``core_ack``, ``pending``    core reset
port state     ``port_state``, ``req_level``,               port reset
               ``ack_shown``, ``hold_open``
acknowledge    ``core_up``, ``u_ack_sync``, ``reg_ack``,    port or core reset
               ``reg_rdata``                                (``u_reg_link_rst``)
============== ============================================ ==========================

- A port reset reaches the core end only as the fall of ``req_level`` through
  ``u_req_sync``, so ``pending`` and ``acc_*`` see it on ``clk_core`` edges.
- The held registers load only while ``hold_open`` is high, in idle cycles out
  of the port reset. A port reset therefore never reloads them while the core
  may still take the request, up to three ``clk_core`` cycles after it.
- A core reset clears the whole core end together, and every core register
  behind it, so a partly cleared state at one edge is cleared at the next.
- On the register side a core reset does clear the acknowledge group while
  the port state, outside it, reads the group. Any mix of cleared and
  uncleared values there gives the outcome that the interface states: an
  access whose acknowledge was not shown is issued again after the core
  reset.
- One case remains. A core reset that clears ``reg_ack`` within the master's
  sampling window of the first edge that shows it can leave the master and
  ``ack_shown`` seeing different values. The master then takes an
  acknowledge that the port counts as not shown, and the access is issued
  again after the core reset if the master still holds ``reg_req`` then.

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

Every gate takes ``scan_en | test_mode`` as its test enable, so all gated
registers are clocked in shift and in test mode. A register that had a load
condition keeps it inside its process, so an open gate changes nothing. The
lane pipeline and the read data registers load in every cycle their gate is
open, and their valid bits, which stay on the free clock, mark what a later
stage uses.

In the partition, 1,610 of the 1,876 registers of the RTL sit behind fifteen
gates (1,595 of 1,858 once synthesis has merged the equal stage registers of
the two lanes):

========================= ================================= ========= =============================== ======================================
group                     gate                              registers enable                          the data is used
========================= ================================= ========= =============================== ======================================
lane pipeline, stages 1-6 ``u_lane_gate`` (both lanes)      264       a lane's ``busy``: its stage 0  by the next stage, while its valid bit
                                                                      or ``valid1`` to ``valid5``     is set
RF write data             ``u_rf.u_write_gate`` (each RF)   60 + 60   ``write_en``                    by the memory write one cycle later
RF read data              ``u_rf.u_read_gate`` (each RF)    60 + 60   ``port_read``: a read's word    in stage 3 of the lane (``valid3``)
                                                                      leaves the memory
grid port                 ``u_rx_interp.u_port_gate``       29        ``write_valid || read_req``     by the grid memory one cycle later
grid read data            ``u_rx_interp.u_node_gate``       64        ``node_next``: a granted read's in the walker's next cycle
                                                                      node leaves the memory          (``node_valid``)
grid node registers       ``u_walk.u_node_gate``            220       ``node_valid``                  at the next segment load
row stepping              ``u_walk.u_row_gate``             176       ``load || step``                by the times registers
receive times             ``u_walk.u_times_gate``           64        ``times_due``: a load or step   by the pixel slot while ``ready``
                                                                      in the cycle before
pixel slot                ``u_pixel_gate``                  29        ``px_valid_q``                  by the lanes while ``slot_valid``
receive-time slot         ``u_slot_gate``                   64        ``px_valid_q || slot_valid``    by the lanes in the slot's two cycles
configuration word        ``u_config_gate``                 28        ``cfg_valid``                   while ``cfg_valid_q`` is set
sample assembly           ``u_capture.u_assembly_gate``     192       ``record``                      by the held words
held words                ``u_capture.u_held_gate``         240       ``record && word_end``          by the RF writes after the toggle
========================= ================================= ========= =============================== ======================================

The weights, the aperture, the valid bits, the RF and grid port control,
the walker's control and the arming and crossing logic stay on the free
clock. The weights were tried behind a gate too: their reset, held from time
zero, then never reached them in the simulator, since the gate's latch is
not yet open. At the top, the transmit grid's walker (``u_tx_interp.u_walk``)
has the node, row and times gates of the same module.

Ray-marcher schedule and cycle budget
-------------------------------------

The four lanes share one refraction unit, and each lane keeps a queue of two
ray records so that the unit goes on serving the other lanes while one lane
deposits a long pair. The two lanes of a pair share one node interpolator,
which starts a node every four cycles. The turnaround requirement (40,000
cycles from the last RF read of angle 10 to the first RF read of angle 0)
holds only if the refracted march stays near the unit's floor. Its worst case
is measured by search and is not derived.

Service rate. The refraction unit takes one ray a beat and holds four rays, one
in each of its stages. A beat is 16 cycles, or 18 while stage A or B holds a
plane-wave ray. The refracted march has 512 plane-wave and 1,024 element rays.
With one long beat for each plane-wave ray the unit needs
512 x 18 + 1,024 x 16 = 25,600 cycles. A plane-wave ray lengthens both beats
in which it sits in stage A and in stage B, so when lanes on angle sources and
lanes on element sources take turns in the unit, a plane-wave ray can cost two
long beats and the floor rises by up to 1,024 cycles to 26,624. The design
review document (finding 24) counts 557 long beats for the 512 plane-wave rays
of ``wide_fan_refracted``. Sources are dealt to the four lanes in order, and
with the unit full each lane gets one record every four beats, 64 cycles (72
for plane waves), or 4,096 cycles for the 64 rays of an element source.

Water march. Each lane marches its own rays through water, one step a cycle
and at most 64 steps a ray, while its previous ray waits for the unit. With 64
steps a ray the lane's march is as slow as its share of the unit, and gaps
open whenever a lane also waits on its deposition. The deep profile, on which
every ray takes 64 steps, marches in 27,355 cycles, 1,755 above the floor. We
have not separated this term from the start and end of the march.

Deposition cost. A lane deposits each pair of consecutive rays in one pass over
the 16 node rows, once the record of the ray after the pair heads its queue,
so its work for a pair is

- 16 cycles, one for each node row,
- 1 cycle for each node column written as no path (mostly in the fill after
  the last ray, since only then is a column known to be left unbracketed),
- 8 cycles for an interpolated node (the issue, four divide steps, the last
  accumulation, the lane's result register and the write),
- 14 cycles for a surface node (a dtv pass, a time pass and the write of the
  node above it).

Every node of a grid is written once, so a source costs its lane at most
63 x 16 + 16 (the fill after the last ray) + 240 x 8 + 16 x 14 = 3,168 cycles,
against 4,096 of the unit's service. Two shared resources add waits to this
figure:

- The interpolator of a pair overlaps a node's first divide step with the last
  step of the node before, so both lanes get one node every eight cycles, their
  own latency. A surface node's dtv pass is never overlapped, because the time
  pass after it needs its result in its first cycle. It holds the interpolator
  for nine cycles while the other lane waits, up to 16 x 9 = 144 cycles of the
  other lane a source.
- One node write leaves the marcher a cycle for all lanes. When four lanes
  write at once (no-path columns, one a cycle), each write can wait up to three
  cycles, up to 768 cycles a source.

Worst burst. The cost is not spread evenly over the rays. When most rays of a
receive fan lie beyond the critical angle (about 13 degrees in water for
aluminium, ``SPEED_RATIO`` near 4.5), the eight to ten rays that refract carry
all 256 nodes of the grid between them, and one pair can take 2,000 cycles
while the unit offers the lane a record every 64. The elements dealt together
to the four lanes have the same fan, so all four lanes meet their burst within
a few rays of each other, and the unit then waits for all of them.

Record queue. A lane may have as many rays in the unit or in its queue as the
queue has entries, and a ray claims its entry when it enters the unit, so its
record always finds room. With one entry (the design before the queue) a lane
that ran one pair late lost its beat in the unit, and the lanes stayed in
step, so that their bursts came together. With two, the unit serves the other
lanes with a second ray each while one lane deposits a long pair, the lanes
drift apart in phase, and a lane behind takes up to two records in 64 cycles
once its burst is over. No queue of practical depth hides a whole burst (2,000
cycles would need about 32 entries). The queue has two entries. The
deposition's order test holds the record of the ray after the pair at the
queue's head for the whole pass, so a lane keeps only one ray in the unit
while it deposits, and the no-path columns, now written in the fill, no longer
overlap the passes. A third entry (125 register bits a lane) brought
``shelf_refracted`` from 35,857 to 35,022 cycles at four lanes and the random
scenes of the unit bench from up to 31,817 to 28,458, but it took 1,703 cells
of the top's synthesis, which put the top over its size limit of 48,000 cells
(one and a half times the planned 32,000). The march on two entries stays
within the turnaround, as the figures below show.

Written columns. Each lane keeps, for each node row, the set of node columns
written so far in a ring of sixteen 16-bit words that turns once a pass, with
the order bit of the pair before beside it. The ring is never cleared. A flag
marks the first pass of a source, in which the words and order bits that come
round still belong to the source before and are read as empty and in order.
Only row 0, which that pass wrote itself, comes back at its last row and is
read as it stands. A synchronous clear of the ring at each source cost about
490 cells a lane in the top's synthesis. A pair's bracketed columns come
from the floor and ceiling of each ray's X over the column pitch, and a
priority encoder picks the lowest of those not yet in the set. The look-ahead
ray's X is stepped down the rows beside the pair, and the rest of its record
is read from the queue's head. A quick synthesis of the marcher alone at four
lanes, with the flow's synthesis script and a bare clock constraint, gave
24,284 cells for the release's pointer deposition, 30,288 with the written
columns cleared at each source and the look-ahead on two queue entries, and
32,145 with three. With the ring left uncleared, three entries gave 30,920
and two entries, the present design, 28,833. The top's synthesis went from
48,560 to 46,592 and then 44,889 cells in the same two steps.

The pair's width (the higher X less the lower) is formed from the two rays'
X registers and sent to the interpolator as its divisor, and the exact-node
test compares the higher X with the column. Formed from the node offsets
instead, the divisor followed the column search through two subtractions,
and on the first layout with the written columns that path missed setup by
0.091 ns at the sign-off command's parasitics. With the width the top
synthesizes to 43,956 cells.

A lane counts as busy while it has records claimed in the unit or in its queue,
as well as while it deposits or has a write pending. The marcher signals done
only when every lane is idle and the unit is empty, so the last node write
comes before done and the angle 0 sweep reads complete grids.

Bound. With the four lanes in step, the loss in a round of four sources is at
most the cost of the longest pair less 64, since every other pair fits in its
beat: 3,168 - 62 x 16 - 64 = 2,112 cycles. Six rounds on the floor give
25,600 + 6 x 2,112 = 38,272 cycles of march. Adding the terms above that can be
stated (1,024 of long beats, and 144 and 768 a source in every round) gives
44,768, and the water march adds to that. The stated terms therefore exceed
the requirement, and they are upper limits that do not occur together, so
they neither prove the requirement nor show a failing profile. The margin
rests on the search below, and the true maximum is unknown.

Turnaround basis. The turnaround is the refracted march plus 2,252 cycles for
the tracker and the drains on either side of it. A probe that printed the
marcher's cycles from start to done in the testbench's ``workload`` and
``long_march`` runs gave exactly 2,252 less than ``turnaround_cycles`` in all
three frames (29,466 against 31,718, 29,273 against 31,525, and 33,420 against
35,672). The probe is not part of the repository. A march of 37,748 cycles
would thus reach 40,000.

Search. Two searches looked for the slowest march, both running the ray
marcher's RTL in the unit bench under Verilator outside the repository's runs:

- About 10,000 marches of random search with hill climbing covered receive
  fans of 5 to 70 degrees in water (spaced evenly in angle or in tangent),
  plane waves steered to 0 to 85 degrees in metal, water at 1,400 to
  1,560 m/s, metals at 4,700 to 6,320 m/s, and plane, curved, wavy and random
  profiles between 16 and 63 rows, with the tracker's normals. It gave the
  unit bench's ``wide_fan_refracted`` scene (a fan of 69.6 degrees onto
  aluminium over a curved profile of 16 to 59 rows) and, through the model's
  tracker, the testbench's ``long_march`` case (a fan of 55.8 degrees onto
  aluminium under 2.3 mm of water).
- About 11,600 marches of random search and hill climbing over flat, tilted,
  curved, ridge, valley, step, saw and random-walk profiles, fans to 80
  degrees and plane waves to 85 degrees gave the unit bench's
  ``shelf_refracted`` scene and its ``ridge_refracted`` scene. The shelf
  profile lies at 16 rows on most lines and falls to 31 rows at one edge,
  under a fan of -67.3 to +67.2 degrees spaced evenly in tangent, plane waves
  steered from 65.4 down to 24.1 degrees, water at 1,400 m/s and metal at
  5,234 m/s. On the ridge the RTL before the busy fix signalled done with 159
  node writes still to come.

Neither search script is in the repository.

Measured figures. The "before" column is the RTL before the queue (commit
5917b9c), the "after" column the RTL with the queue, the overlapped
interpolator and the busy fix (commit 0de6982). The "now" column is the
present RTL, with the mended deposition, the uncleared ring and two queue
entries. Unit bench figures come from ``tests/unit/ray/run.sh`` (with
``RAY_RTL`` set to an export of the older RTL for the first column). The
testbench figures of the "after" column come from ``signoff run
signoff/imaging_engine.toml --only design,bench`` on commit 046d7f5, in which
all ten runs pass, and those of the "now" column from the same command, in
which all twelve runs pass.

============================== ======== ======== ======== ==============================
figure                         before   after    now      run
============================== ======== ======== ======== ==============================
march, ``shelf_refracted``     37,365   35,011   35,857   unit bench, limit 36,500
march, ``wide_fan_refracted``  36,812   34,262   35,332   unit bench, limit 36,500
march, ``ridge_refracted``     29,243   26,935   29,233   unit bench, no write after done
march, every ray 64 steps      28,586   27,355   28,140   unit bench, deep profile
march, steep profile           31,245   30,045   30,637   unit bench
turnaround, ``long_march``     38,371   35,672   34,838   testbench, limits 37,263 and
                                                          40,000
turnaround, workload           34,452   31,718   32,481   testbench, ``FIGURE
                                                          turnaround_cycles``
============================== ======== ======== ======== ==============================

The worst march found is 35,857 cycles (``shelf_refracted``), about 38,109 of
turnaround and 1,891 below the requirement. The ``long_march`` and workload
figures of the "before" column were run at commit 5c0d772, whose RTL is that
of 5917b9c. The unit bench holds ``shelf_refracted`` and
``wide_fan_refracted`` to 36,500 cycles and fails on the RTL before the queue,
and it fails any node write in the cycle of done or later (159 such writes on
``ridge_refracted`` with the RTL of commit a7d2b4d, before the busy fix). The
testbench still holds every frame to 37,263 cycles, the turnaround of the
35,011-cycle march that was the slowest found before the deposition's mend,
and ``long_march`` stays 2,425 cycles under it.

The present RTL at six lanes marches ``shelf_refracted`` in 30,885 cycles and
``wide_fan_refracted`` in 30,053 in the unit bench (28,611 and 27,139 with
three queue entries). The testbench's ``long_march`` and workload runs, built
with six lanes under Verilator outside the sign-off command, give turnarounds
of 30,670 and 29,118 cycles (29,549 and 28,582 with three entries).

Cost. A quick synthesis of the top with the flow's synthesis script gave
39,255 cells before the queue (commit 5c0d772) and 40,585 with the queue and
the overlapped interpolator (RTL of commit a7d2b4d). The queue takes 1,212 of
the 1,330 added cells and the overlapped interpolator 118. The busy fix adds
one comparison a lane and was not synthesized separately. The refraction
unit's record registers now fan out to eight queue entries of 125 bits, and
the overlap launches the path from a lane's row test through ``pick`` into
``divisor`` in one more state. Neither path was timed in that quick
synthesis.
