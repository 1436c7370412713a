Register access bound at a frame start
======================================

The interface document bounded a register access at 5 ``clk_reg`` edges, 7 for
the first access after a release, counted from the first edge that samples
``reg_req`` high to the first that samples ``reg_ack`` high. That count left
out the configuration send at a frame start, while the sequencer holds
accesses (``config_hold``). When every frame is abandoned at its record time-out,
frames start often and accesses meet the send often. The wait is sound, so
the fix is to the documents alone. The interface document's bound now names
the send, and the microarchitecture document gives the hold as six cycles,
not five.

Derivation
----------

Let A be the ``clk_reg`` edge at which the port takes the request, with
``Tc`` = 8.333 ns and ``Tr`` = 40 ns, each within 0.2%.

- ``req_level`` rises after A. The first core edge after it, c1, comes at
  most ``Tc`` later, ``u_req_sync`` shows the request one edge after c1,
  ``pending`` is set on the next, and ``core_ack`` rises on the next edge
  with ``config_hold`` low. ``config_hold`` is high at six edges in a row
  (``FRAME_CONFIG``, ``config_index`` 0 to 5), so it adds w of 0 to 6 cycles.
- ``core_ack`` therefore rises at most ``(4 + w) Tc`` after A: 33.4 ns with
  no send, under one ``Tr`` (39.92 ns), and 83.5 ns with the whole send,
  under three (119.76 ns). Since ``10 Tc`` (at least 83.17 ns) exceeds
  ``2 Tr`` (at most 80.16 ns), the third edge can be reached.
- ``u_ack_sync`` takes it on A+1, or on A+3 at the latest, shows it one edge
  later, ``reg_ack`` is set on the next and sampled on the one after: A+4
  with no send and A+6 with it.
- A request raised at once after ``reg_ack`` falls (edge A'+4 of the access
  before) is first sampled at A'+5, while ``u_ack_sync`` still shows the
  earlier acknowledge, which fell in the core by A'+3 + ``3 Tc``. It is taken
  at A'+6, one edge after it was first sampled: 5 edges, or 7 with the send.
- After a release, both clk_reg reset synchronizers let go on the second
  edge, and ``core_up`` and ``hold_open`` rise on the third, so a request
  sampled on the first edge is taken on the fourth: 7 edges, or 9 with the
  send. A core reset clears ``CTRL.run``, and no frame starts before it is
  written again, so only a release of ``rst_reg_n`` alone can meet the send.

These counts take each crossing as reaching its synchronizer before the next
edge. Without the send, an access needs its two crossings (``req_level`` into
the core and ``core_ack`` back) to take under 6.5 ns together, and a
back-to-back access also needs the fall of the earlier pair to take under
14.8 ns. With the send the access itself has 36 ns. In the top's whole
sign-off run of run record "Function defects of release 1.3.1 and the new top
layout", at the slow corner in end-of-life mode, the two paths have 7.190 and
7.162 ns of slack against their 8 ns limits, so they take 1.65 ns together.

Scratch simulation
------------------

A scratch bench, not kept in the repository, ran ``reg_if`` with the top's
three reset synchronizers against a 6-cycle ``config_hold`` set at a random
core edge 0 to 20 cycles after the request (one access in four without it).
The master raised each request at once after the edge it acts on, and a
back-to-back request at once after it saw ``reg_ack`` low. Core periods of
8.317, 8.333 and 8.350 ns, ``clk_reg`` periods of 39.92, 40.00 and 40.08 ns
and five starting phases gave 45 runs of 4,000 cases.

======================================= ========= ========= ===================================
access                                  send      accesses  edges (count)
======================================= ========= ========= ===================================
single                                  no        40,310    4 (40,310)
single                                  yes       48,565    4 (34,496), 5 (12,955), 6 (1,114)
back to back                            no        11,956    4 (685), 5 (11,271)
back to back                            yes       29,174    4 (660), 5 (20,269), 6 (7,651),
                                                            7 (594)
first after a release of ``rst_reg_n``  no        11,790    7 (11,790)
first after a release of ``rst_reg_n``  yes       32,220    7 (24,912), 8 (6,866), 9 (442)
first after a release of ``rst_core_n`` no        47,115    7 (47,115)
======================================= ========= ========= ===================================

Every bound is reached and none is exceeded. The bench modelled the
sequencer's hold, not the sequencer itself, and the crossings had no delay.
No test was added, and no layout or sign-off run was made.
