Record timeout from the shot request
====================================

A copy of the sequencer with one condition inverted passed every test of the
continuous integration: in the request state, on the acknowledge, the record
count was cleared when there was no error instead of when there was one. That
copy counts the record timeout from the acknowledge instead of the request,
and the guard after a timeout that falls in the acknowledge's cycle from the
request instead of the acknowledge. The specification ("Acquisition") counts
the timeout from the request and the guard from the acknowledge, and both
show at the ports: in whether a frame is streamed, in ``STATUS.timeout``, and
in when the next shot is requested. No RTL changed; the top unit bench gained
the ``record_timeout`` run (``doc/verification.rst``, Top unit bench).

Runs
----

The bench of ``tests/unit/top`` on commit e21f7df, both builds (stand-ins and
the units' RTL), seed 7, and a copy of ``rtl/`` outside the repository with
the one condition inverted, built and run the same way.

========================================== ================== ===================
figure                                     RTL                the copy
========================================== ================== ===================
sample 1,023 after the request,            3,674 cycles,      the same
acknowledge at 600, timeout 4,200          frame streamed
sample 1,023 after the request,            5,573 (5,572 on    frame not
acknowledge at 2,500                       the RTL build),    abandoned:
                                           frame abandoned,   ``STATUS``
                                           ``STATUS``         0x0001_0001 (busy,
                                           0x0001_0002        no timeout) after
                                                              100,000 cycles
timeouts in the acknowledge's cycle        1 of 9             1 of 9
(timeout 2,000, delays 1,994 to 2,002)
shortest acknowledge to next request       2,023 (2,024)      38 (41)
verdict                                    PASS, 67 checks    FAIL, 3 of 67
========================================== ================== ===================

The RTL also passes the run with seeds 1 to 5 on both builds. The run takes
4.1 s on the RTL build. The whole unit bench of the top, now 13 runs, passes
in 1 min 47 s (``bash tests/unit/top/run.sh``, building included).

Not run: the sign-off command, the top-level testbench and any layout, since
neither the RTL nor the locked bench changed; the figures of run record
"Function defects of release 1.3.1 and the new top layout" stand.
