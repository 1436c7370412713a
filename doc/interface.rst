Interface
=========

This document gives what is seen at the ports of the imaging engine and of its
partition, the register map, and the outcome wherever two requests can meet on
one address or resource. The function behind the ports is in the
specification.

Top-level ports
---------------

All outputs are registered. Timing budgets are counted from the mean clock
arrival at the block's registers.

======= ====================== ===== ======= ============= ==========================================
edge    port                   dir   width   clock         use
======= ====================== ===== ======= ============= ==========================================
west    ``clk_sample``         in    1                     sample clock, 40 MHz
west    ``rst_sample_n``       in    1       async         sample-domain reset, active low
west    ``sample_data``        in    192     clk_sample    channel c in bits 12c+11:12c, input 10 ns
west    ``sample_valid``       in    1       clk_sample    sample is part of a record, input 10 ns
east    ``clk_core``           in    1                     core clock, 120 MHz
east    ``rst_core_n``         in    1       async         core-domain reset, active low
east    ``line_ready``         in    1       clk_core      the frame memory takes a word, 4.2 ns
east    ``line_data``          out   64      clk_core      four pixels, row 4w in bits 15:0, 4.2 ns
east    ``line_valid``         out   1       clk_core      word valid, 4.2 ns
east    ``line_first``         out   1       clk_core      first word of a line, 4.2 ns
east    ``line_last``          out   1       clk_core      last word of a line, 4.2 ns
north   ``shot_req``           out   1       clk_core      shot request, 3.75 ns
north   ``shot_angle``         out   4       clk_core      angle of the requested shot, 3.75 ns
north   ``shot_ack``           in    1       clk_core      the pulser has fired, 3.75 ns
north   ``clk_reg``            in    1                     register clock, 25 MHz
north   ``rst_reg_n``          in    1       async         register-port reset, active low
north   ``reg_req``            in    1       clk_reg       access request, 16 ns
north   ``reg_write``          in    1       clk_reg       1 write, 0 read, 16 ns
north   ``reg_addr``           in    8       clk_reg       word address, 16 ns
north   ``reg_wdata``          in    32      clk_reg       write data, 16 ns
north   ``reg_ack``            out   1       clk_reg       access done, 16 ns
north   ``reg_rdata``          out   32      clk_reg       read data, valid with reg_ack, 16 ns
north   ``scan_en``            in    1                     scan shift enable
north   ``test_mode``          in    1                     test mode: clock gates open, resets direct
north   ``scan_in``            in    12      shift         chain inputs, 15 ns in shift
north   ``scan_out``           out   12      shift         chain outputs, 15 ns in shift
======= ====================== ===== ======= ============= ==========================================

Shot handshake
~~~~~~~~~~~~~~

``shot_req`` rises with ``shot_angle`` and both hold until ``shot_ack`` is high.
``shot_req`` then falls, and the next request waits until ``shot_ack`` is low
again. ``shot_ack`` may be high for a single ``clk_core`` cycle. The pulser
raises ``shot_ack`` when it fires. The request is never
withdrawn before its acknowledge, even when the record has timed out. The
engine raises a request only when all four captures are armed and have seen
``sample_valid`` low, so the acknowledge may come in any cycle after the
request and the record starts with the next rise of ``sample_valid``.

Line stream
~~~~~~~~~~~

A word moves when ``line_valid`` and ``line_ready`` are both high at a rising
edge of ``clk_core``. While ``line_valid`` is high and ``line_ready`` low, the
word and its flags hold. A line is 64 words, the first with ``line_first`` and
the last with ``line_last``; lines leave in order 0 to 31 once per frame.
``line_ready`` may stay low for any time. The metal sweeps go on meanwhile, and
the next frame's interface sweep waits until the last line has left.

Register port
~~~~~~~~~~~~~

A four-phase handshake on ``clk_reg``. The master raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack``
is high. The engine carries out the access in the core domain and then raises
``reg_ack``, with ``reg_rdata`` valid for a read. The master lowers ``reg_req``,
and the engine lowers ``reg_ack`` on the first ``clk_reg`` edge that samples
``reg_req`` low. At the specified clocks, counted from the first ``clk_reg``
edge that samples ``reg_req`` high to the first that samples ``reg_ack`` high,
an access takes at most 5 edges, or 7 when it meets the configuration send at a
frame start, and the first access after the release of ``rst_reg_n``,
``rst_core_n`` or both at most 7, or 9 when it meets that send. The send holds
accesses for 6 ``clk_core`` cycles, which moves the acknowledge by up to two
edges. After a release of ``rst_core_n`` no frame runs before ``CTRL.run`` is
written, so only the first access after ``rst_reg_n`` alone can meet it.
``reg_rdata`` is zero for a write and between accesses.

Partition ports
---------------

``beam_partition`` has no parameters. Its copy number comes on ``part_id``. All
east-edge outputs are registered at the boundary, and the top registers every
east-edge input at the boundary too.

====== =================== ===== ===== ========== =================================================
edge   port                dir   width clock      use
====== =================== ===== ===== ========== =================================================
west   ``clk_sample``      in    1                sample clock
west   ``rst_sample_n``    in    1     async      sample-domain reset
west   ``sample_data``     in    48    clk_sample channels 0 to 3 of this partition
west   ``sample_valid``    in    1     clk_sample as at the top
east   ``clk_core``        in    1                core clock
east   ``rst_core_n``      in    1     async      core-domain reset
east   ``acq_start``       in    1     clk_core   one-cycle pulse: arm the capture
east   ``acq_abort``       in    1     clk_core   one-cycle pulse: cancel the capture
east   ``acq_ready``       out   1     clk_core   armed and ``sample_valid`` seen low
east   ``acq_done``        out   1     clk_core   one-cycle pulse: all 1,024 samples are in the RF buffers
east   ``acq_fault``       out   1     clk_core   one-cycle pulse: sample-domain reset during a capture
east   ``px_start``        in    1     clk_core   one-cycle pulse: a sweep begins
east   ``px_metal``        in    1     clk_core   with px_start: 1 metal sweep, 0 interface sweep
east   ``px_valid``        in    1     clk_core   one pixel's transmit time
east   ``px_tx``           in    16    clk_core   transmit time, 0xFFFF for no path
east   ``psum_valid``      out   1     clk_core   one pixel's partial sum
east   ``psum_data``       out   16    clk_core   partial sum, signed
east   ``cfg_valid``       in    1     clk_core   configuration write
east   ``cfg_reg``         in    1     clk_core   1 register, 0 receive grid
east   ``cfg_addr``        in    11    clk_core   grid {word[8:0], field[1:0]}, or register
east   ``cfg_data``        in    16    clk_core   value
east   ``part_id``         in    2     static     copy number, tied at the top
east   ``scan_en``         in    1                scan shift enable
east   ``test_mode``       in    1                test mode
east   ``scan_in``         in    2     shift      chain inputs
east   ``scan_out``        out   2     shift      chain outputs
====== =================== ===== ===== ========== =================================================

Partition registers, written over the configuration bus with ``cfg_reg`` set:

======= ============ ===============================================
address name         use
======= ============ ===============================================
0 to 3  ``WEIGHT``   apodization weight of channel 0 to 3, 8 bits, unsigned, reset 0x80
4       ``APERTURE`` aperture slope, 10 bits, reset 0
======= ============ ===============================================

After ``px_start`` the partition counts the sweep's pixels and interpolates
their receive times ahead of time. A sweep has exactly 2,048 pixels (interface)
or 8,192 (metal), and no ``px_valid`` may follow its last pixel before the next
``px_start``. The first ``px_valid`` must come at least 10 cycles after
``px_start`` (the transmit interpolator waits 16), later ones once every two
cycles at the earliest, and each ``psum_valid`` follows its ``px_valid`` after
11 cycles in every copy.

``psum_data`` is defined only while ``psum_valid`` is high. In other cycles the
lanes go on computing on the held pixel and on the last RF word that each lane
read, so the bus changes without ``psum_valid`` and must be ignored there.

A grid write on the configuration bus takes the grid memory's port in its
cycle; a grid read of the interpolator that meets it is made in a later cycle,
and the sweep does not slow down. The sequencer writes no grid during a sweep.

The capture takes these cases as follows:

========================================== =============================================
case                                       outcome
========================================== =============================================
``acq_start`` while armed                  ignored
``acq_start`` during a sample-domain reset ``acq_fault``
``acq_abort`` and ``acq_start`` together   the abort wins
``acq_start`` while the capture disarms    held, and armed when the disarm ends, except
                                           in the disarm's last cycle (see below)
========================================== =============================================

``acq_ready`` stays high through the record until done, abort or fault. It may
fall from the start of a sample-domain reset, a few cycles ahead of the fault.

After ``acq_done`` or an abort the capture disarms for 16 core cycles, so that
the sample end sees the arming fall before it is armed again. The disarm also
waits for the sample end to go idle, which at the stated clock rates happens
within those 16 cycles, so the length is fixed. A start sampled in the
disarm's last cycle is dropped: the capture stays idle and gives neither
``acq_ready`` nor ``acq_fault``. The sequencer must place no start there, or
must start again when ``acq_ready`` does not come. Counted in ``clk_core``
edges from the edge that samples ``acq_abort`` or the one that raises
``acq_done``, a start sampled on edge n has this outcome:

================================= ============== ==============
outcome                           n, abort       n, done
================================= ============== ==============
held, armed as the disarm ends    1 to 15        0 to 13
dropped                           16             14
taken as an ordinary start        17 and later   15 and later
================================= ============== ==============

The disarm keeps its 16 cycles while the sample end goes idle within 15 of
them. The fall of the arming idles the sample end within three sample periods,
and the idle flag takes two core cycles back, so the length is fixed for
sample periods of up to 4.33 core periods (3 at the specified clocks).

The engine's sequencer raises no start within 16 cycles after it has raised
``acq_abort`` or seen ``acq_done``. Start and abort pass the same registers on
their way to the partitions, so its starts reach a capture on edge 17 or later
after an abort, and later still after a done, whose report comes back through
the boundary registers. If no shot has been requested 4,096 cycles after a
start, the sequencer gives the start once more, which an armed capture
ignores.

With ``test_mode`` high the partition's reset synchronizers are bypassed. Each
reset then acts and releases at the port itself, so the logic behind a port
leaves reset at the release, and a start given with the release is taken on
the next edge. The capture and the sweeps otherwise work as in functional mode.

Registers
---------

Registers are 32 bits wide; unused bits read as zero. Unlisted addresses read as
zero and ignore writes. Writes go to shadow copies, which the engine takes at
the start of each frame; a read returns the shadow copy.

======= =================== ====== ========= ==================================================
address name                access reset     use
======= =================== ====== ========= ==================================================
0x00    ``CTRL``            rw     0         bit 0 ``run``: frames follow one another while set
0x01    ``STATUS``          r/w1c  0         bit 0 ``busy`` (r; frame start to last write-back,
                                             or to the end of an abandoned frame; the
                                             stream's drain not included), bit 1
                                             ``timeout``, bit 2 ``sample_fault``, bit 3
                                             ``table_reject``, bit 4 ``arm_timeout`` (no
                                             request 4,096 cycles after an arming, while
                                             the frame goes on waiting), bits 31:16
                                             completed frames (r), counted at the last
                                             compound write-back of angle 7, before the
                                             stream has drained, modulo 65,536; an
                                             abandoned frame is not counted
0x02    ``WATER_ROW_TIME``  rw     0xACF9    one-way time across a row in water, Q8.8 of 1/64 sample
0x03    ``METAL_ROW_TIME``  rw     0x2B64    the same in metal
0x04    ``SPEED_RATIO``     rw     0x3FC9    metal speed over water speed, Q4.12
0x05    ``T0_OFFSET``       rw     0         time-zero offset added to every transmit time, 1/64 sample
0x06    ``RECORD_TIMEOUT``  rw     0x2000    core cycles from shot request to complete record, 24 bits
0x07    ``APERTURE``        rw     0         aperture slope, 10 bits (0: every element in aperture)
0x08    ``TABLE_ADDR``      rw     0         ray table word address, 9 bits
0x09    ``TABLE_DATA_LO``   rw     0         bits 31:0 of the next table word
0x0A    ``TABLE_DATA_HI``   w      0         bits 63:32; an accepted write stores the word and
                                             increments ``TABLE_ADDR``, wrapping from 511 to 0;
                                             reads as zero
0x0C    ``TURNAROUND``      r      0         turnaround cycles of the last complete frame
0x0D    ``ANGLE_CYCLES``    r      0         longest metal sweep of the last complete frame
0x10    ``WEIGHT[0..15]``   rw     0x80      apodization weight of element 0 to 15, 8 bits,
                                             unsigned
to 0x1F
======= =================== ====== ========= ==================================================

The reset values of the row times and the speed ratio are those of water at
1,480 m/s and steel at 5,900 m/s. The ray table has no reset; it must be loaded
before the first frame after power-up.

Where requests meet
-------------------

============================================ ==========================================================
case                                         outcome
============================================ ==========================================================
register write during a frame                goes to the shadow copy; takes effect at the next frame
                                             start, with a water-only rebuild first when a row time, the
                                             speed ratio, the offset or the table changed
``TABLE_DATA_HI`` write during a frame       ignored; ``STATUS.table_reject`` is set. ``TABLE_ADDR`` and
                                             ``TABLE_DATA_LO`` are written at any time
``CTRL.run`` cleared during a frame          the frame runs to its end, streaming included
``STATUS`` bit cleared as the engine sets it the set wins
shot acknowledge before the capture is armed cannot happen: the request follows the arming
``shot_ack`` high with no request            ignored
record not complete in time                  frame abandoned, ``STATUS.timeout``; the pending handshake
                                             still completes, and no capture is armed until
                                             ``RECORD_TIMEOUT`` cycles after its acknowledge, so a late
                                             shot's record cannot start the next frame. The value that
                                             counts is the ``RECORD_TIMEOUT`` that the next frame takes
                                             at its start, and that frame may start during the guard.
sample-domain reset after the request        as a record not complete in time, with
                                             ``STATUS.sample_fault``
end of an abandoned frame                    An abandoned frame ends once its shot handshake has
                                             completed and any sweep, tracker or march that it started
                                             has finished. The next frame starts when ``CTRL.run`` is
                                             set after that, and it arms its first capture once the
                                             guard after a late shot has ended.
``sample_valid`` not low after an arming     If ``sample_valid`` does not fall, the frame waits with
                                             its captures armed and no shot requested, and
                                             ``STATUS.busy`` stays set. When no shot has been requested
                                             4,096 core cycles (34.1 us) after an arming, because the
                                             captures are not all ready or ``shot_ack`` has not fallen
                                             since the last shot, the sequencer sets
                                             ``STATUS.arm_timeout`` once and gives the start again, but
                                             the frame is not abandoned. It goes on as soon as the
                                             captures see ``sample_valid`` low. A sample-domain reset
                                             ends the wait with ``STATUS.sample_fault`` and an
                                             abandoned frame, and a core reset ends it as it ends any
                                             frame. To end the wait with no frame after it, the
                                             surroundings clear ``CTRL.run`` before the sample-domain
                                             reset.
line stream stalled into the next frame      next frame's acquisitions go on; its first sweep waits for
                                             the last word of the previous frame
grid write meets a grid read in a partition  the write goes first; the read follows, without a stall
============================================ ==========================================================

Resets
------

Each reset asserts asynchronously and releases through a synchronizer. An
output that a reset clears takes its reset value as the reset falls, without a
clock edge, even while the clocks are stopped. The clocks must then run for the
reset's minimum length before its release. No port accepts a transfer while the
logic behind it is in reset: ``reg_ack`` stays low while either the register
port or the core domain is in reset, ``line_valid`` and ``shot_req`` are low
during a core reset, and samples are not taken during a sample-domain reset.

================= ============ ==============================================================
reset             min. length  effect of this reset alone
================= ============ ==============================================================
``rst_core_n``    160 ns       Every core register returns to its reset value and the frame
                               is abandoned. ``shot_req`` falls even in mid-handshake, and
                               ``line_valid`` falls in mid-line. The captures are cleared in
                               the sample domain as well. A register access in flight is
                               acknowledged only after the core leaves reset and is then
                               carried out once on the reset registers. For a write to
                               ``TABLE_DATA_HI`` this stores the word at the reset address 0
                               as well, since the ray table memory has no reset; the
                               firmware must reload the table after a core reset.
``rst_sample_n``  100 ns       The captures are cleared. A capture that was armed or running
                               ends the shot with ``STATUS.sample_fault`` and the frame is
                               abandoned; otherwise nothing else changes. A fault during the
                               record holds off the next arming for ``RECORD_TIMEOUT`` cycles
                               after the fault, a fault with a request pending for
                               ``RECORD_TIMEOUT`` cycles after its acknowledge, and a fault
                               before the request not at all, with the ``RECORD_TIMEOUT`` that
                               the next frame takes.
``rst_reg_n``     160 ns       The register port front end is cleared and ``reg_ack`` falls.
                               An access in flight is carried out exactly once if its
                               request had reached the core's synchronizer before the reset,
                               and otherwise dropped. It is never acknowledged and never
                               carried out again, whatever the phase of the reset against
                               ``clk_core``. The reset clears no core register, so core
                               state is otherwise unchanged. A request that the master still
                               holds after the release is taken as a new access, so the
                               master must drop ``reg_req`` during the reset.
================= ============ ==============================================================

The minimum length is four periods of the slowest clock that must see the
reset: ``rst_core_n`` and ``rst_reg_n`` are seen by ``clk_reg`` (40 ns), and
``rst_sample_n`` by ``clk_sample`` (25 ns). After release, the first access at
each port is allowed in the first cycle in which that port's logic is out of
reset.

With ``test_mode`` high every clock gate is open and every reset bypasses its
synchronizer, so that scan controls the resets. A domain then leaves reset at
the release itself, and the register port acknowledges a read raised with the
release of ``rst_core_n`` and ``rst_reg_n`` two ``clk_reg`` edges earlier than
in functional mode. The engine's frames are not defined in test mode, because
the registers behind the open gates load in every cycle, so ``test_mode``
must stay low in operation.
