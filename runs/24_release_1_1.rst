Release 1.1
===========

The release run is ``make signoff THREADS=8`` on a fresh clone of commit
07ff69f, with an empty build folder (a link to an empty folder under
``/var/cache``) and an empty home folder. It started at 03:39:54 and ended
after 72 minutes (4,319 s wall clock) with exit status 0. The top's mutant
check ran with ``patience = 10``.

=============================================== ============ ===================================
step                                            time         result
=============================================== ============ ===================================
``make handoff``: both levels from RTL to GDS   10 min       every view written, the
and their hand-off views                                     end-of-life views with derated arcs
``signoff run signoff/beam_partition.toml``     14 min       SIGNOFF PASS, 30 checks passed
``signoff run signoff/imaging_engine.toml``     45 min       SIGNOFF OPEN, 30 checks passed,
                                                             mutants open
``make checks``                                 3 min        every check passed, the end-of-life
                                                             view check included
=============================================== ============ ===================================

The layouts are those of release 1.0: the top's sizing stage again sized one
cell (``_53176_`` to ``sg13g2_a21oi_2``, setup 0.051 to 0.092 ns), and every
figure of both reports below equals the 1.0 run's.

Sign-off
--------

::

    PASS  bench        11 of 11 items passed, 162 s
            note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
    PASS  rtl          7 of 7 items passed, 447 s
            note: not a full proof: 64 of 6512 compare points rest on 20000 random cycles (g_lane[0].u_lane.s5[0], ...)
    PASS  mutants      2 of 2 items passed, 857 s
    SIGNOFF PASS beam_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... power_mw=13.103 period_ns=8.333 setup_slack_ns=0.11284 hold_slack_ns=0.072213 ...

    PASS  bench        15 of 15 items passed, 128 s
            note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
    PASS  rtl          7 of 7 items passed, 1185 s
            note: not a full proof: 49 of 28341 compare points rest on 20000 random cycles (u_ray_marcher.u_refract.product[10], ...)
    OPEN  mutants      1 of 2 items passed, 1624 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2715 s
    SIGNOFF OPEN imaging_engine (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    figures: ... power_mw=84.947 period_ns=8.333 setup_slack_ns=0.091769 hold_slack_ns=0.047323 ...

================================ ================== ==================
figure                           ``beam_partition`` ``imaging_engine``
================================ ================== ==================
lines covered                    99.50%             99.15%
branches covered                 99.40%             98.31%
mutants caught, all              26 of 30           25 of 30
mutants caught, control logic    17 of 20           18 of 20
bench simulation time (note)     40 s               54 s
static drop (report figure)      0.030%             0.227%
DRC violations                   0                  0
================================ ================== ==================

The top's survivors are tops 1, 3, 15, 16 and 21, and tops 93 and 97 in
control logic, as in 1.0; each proof of them again left an empty log at the
command's CPU limit of 20 s (run record "Top mutant proofs, equivalence and
end-of-life views").

The note of 49 compare points on 20,000 random cycles comes from the
command's ``rtl`` check, which proves the RTL as its two readers read it,
and not from its ``equiv`` check of the netlist, which passed with no such
note. Its conflict limits are 3,000 with ``patience = 10`` as without it,
and the note stays, so the setting does not prove those points. The same check
on the partition leaves 64 of 6,512 points (a lane's ``s5`` register) on
random cycles too.

Project checks
--------------

::

    eol    slow   clk_core         0.091      0.000     0.153     0.000
    eol    fast   clk_core         2.668      0.000     0.047     0.000
    clk_core slow: 13798 clock pins, arrivals 2.696 to 3.071 ns, skew 0.375 ns
    clk_core fast: 13798 clock pins, arrivals 1.158 to 1.413 ns, skew 0.255 ns
    flat timing passed
    trunk check passed
    imaging_engine VDD: worst drop 13.81 mV, 1.151% of 1.2 V, over 157653 pins
    imaging_engine VSS: worst drop 20.65 mV, 1.721% of 1.2 V, over 157647 pins
    power grid check passed
    chain 8: the pattern comes out after 2128 shifts
    scan flush passed
    control output check passed
    PASS every view figure within 0.010 ns of its level's own end-of-life timing
    checks passed

After the run, ``make eol-slack trunk-report eol-view-report`` in the same
clone wrote the run records "End-of-life slack", "Clock trunks" and
"End-of-life views"; their figures equal the 1.0 tables where those exist.

Top bench time
--------------

The sign-off note gives 54 s for the top's ten runs. Run one after another
from their command files on the release build, with the machine otherwise
idle (load average 1.0), they took:

================ ======== ================ ========
run              wall, s  run              wall, s
================ ======== ================ ========
config_change    6.98     resets           7.68
empty_iface      4.03     saturation       7.57
late_delays      3.93     steep            3.03
long_march       4.00     stuck_valid      4.16
node_row         3.37     workload         6.33
total            51.1
================ ======== ================ ========

The gap to 40 s stays open (verification document, "Gaps").
