Flat timing: what the top's constraints state in each mode
===========================================================

The flat check over both levels (``make checks-timing``) reads the top's
constraints with the partitions' final netlists and parasitics. On the
layouts of commit 9a6989d it failed in two places that neither level's own
sign-off sees whole:

::

    FAIL eol slow clk_sample: setup WNS -0.599 ns, TNS -115.324 ns, worst from scan_en
         to g_part[3].u_part/u_capture.assembly[0][20]$_DFFE_PP_/SCE
    FAIL shift slow clk_core: hold WNS -1.049 ns, TNS -315.184 ns, worst from
         g_part[0].u_part/u_capture.busy_flag$_DFF_PP0_/Q to
         g_part[0].u_part/u_capture.u_busy.stage1$_DFF_PP0_/D

Causes:

- In func and eol the top timed ``scan_en`` as a port, 2.5 ns after the core
  clock, through the top's scan-enable tree and each partition's own tree
  into the sample flops' scan enables under the 8 ns crossing bound. The
  tester holds ``scan_en`` low in these modes, so the path carries a
  constant. The top's constraints now say so by case analysis, with the
  reason beside it; shift mode still times the enable, held high.
- In shift the partition's constraints bound the crossings into data pins
  and drop their hold check, because the scan enable selects every scan
  flop's scan input and a data pin captures nothing that a chain shifts. The
  top's constraints had no such rule, so the flat run checked hold on the
  partitions' synchronizer inputs between two clocks whose trees differ by
  a nanosecond. The top now states the same rule for every pair of its
  clocks, on the data pins of the registers that the netlist holds (none at
  the top alone for ``clk_sample``, so the rule is skipped there).

The constraints are those of the flow, the sign-off command and the flat
check alike (commit f255971). On the same layouts, before the top was laid
out again:

=================================== ============== ==============
flat check, worst slack (ns)        before         after
=================================== ============== ==============
func slow, clk_sample setup         -0.272         +0.987
eol slow, clk_sample setup          -0.599         +0.564
shift slow, clk_core hold           -1.049         +0.306
shift fast, clk_core hold           -0.520         +0.093
clk_core skew slow / fast           0.376 / 0.228  0.376 / 0.228
=================================== ============== ==============

Shift-mode setup on the crossings now reads the 8 ns bound (+6.47 ns slow)
in place of the 50 ns tester period. The two misses of a few picoseconds
seen before the top's last ECO (``rst_reg_n`` in shift, ``shot_ack`` in eol)
were already gone on these layouts.
