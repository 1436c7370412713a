include = "signoff/imaging_engine.limits.toml"
design = "designs/imaging_engine.json"

# The top is about five times the partition in logic, and its netlist for the
# mutant proofs holds all four partitions flattened. At the stock time-outs
# each proof of a top survivor was stopped at its CPU limit and left an empty
# log (release run of the 1.0 record), so every time-out of the top's checks
# is ten times the stock one. The proofs' own CPU limit of 20 s does not
# follow this setting (runs record "Top mutant proofs and end-of-life views").
patience = 10

# The partition's final views; an early run points this at the views of the
# placed partition.
[vars]
partition_views = "build/beam_partition/views"
# The routed top's DEF; the sizing stage on sign-off's parasitics points
# this at the layout before it.
routed_def = "build/imaging_engine/6_final.def"

[files]
synth = "build/imaging_engine/1_synth.v"
def = "$routed_def"
gds = "build/imaging_engine/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "beam_partition"
lef = "$partition_views/beam_partition.lef"
gds = "build/beam_partition/6_final.gds"
lib = { slow = "$partition_views/beam_partition_slow.lib", typical = "$partition_views/beam_partition_typical.lib", fast = "$partition_views/beam_partition_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/imaging_engine.sdc"]

[[mode]]
name = "eol"
sdc = ["constraints/imaging_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/imaging_engine.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the top's chain 8 enters and leaves the register clock's flops, added by the scan stitching"

# MEMORY OUTPUT LOAD
[[timing.macro_pin]]
name = ["*u_mem/A_DOUT*"]
reason = "the memory's Liberty gives the output load limit as 6.4e-14 in a picofarad library, which reads as zero; each output drives one register beside it"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.req_level"]
reason = "register request, register clock to core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.core_ack"]
reason = "register acknowledge, core clock to register clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.hold_write", "u_reg_if.hold_addr", "u_reg_if.hold_wdata"]
reason = "held request, loaded only while hold_open is high (idle and out of the port reset) and taken by the core only after the request has passed the synchronizer, so it holds from acceptance until the core has taken it"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.core_rdata"]
reason = "held read data, shown on the port only after the acknowledge has passed the synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_sample_n"]
to = ["g_part[*].u_part.rst_core_n", "g_part[*].u_part.rst_sample_n"]
modes = ["func", "eol"]
reason = "each partition releases the raw resets through its own synchronizers, checked at the partition's level"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func", "eol"]
reason = "asserted asynchronously and released through a two-stage synchronizer in each clock. rst_reg_n clears only clk_reg flops (u_reg_rst, u_reg_link_rst) and reaches the core only as the fall of req_level through u_req_sync, so pending and the acc registers see it on clk_core edges alone. rst_core_n clears every clk_core flop together (u_core_rst) and, through u_reg_link_rst, the acknowledge path on the clk_reg side, where the port state takes a cleared acknowledge for an access still in flight. The sample reset goes only to the partitions"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_sample_n", "rst_reg_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that the tester drives the resets"

# SUPPLY FEED
# The top is fed at the die edge: both ends of every TopMetal2 strap, whose
# heights follow from the grid (60 um pitch, VSS at 33.78 and VDD at 63.78).
# The east ends move with the column width.
[power]
sources.VDD = [
    ["TopMetal2", 2.0, 63.78], ["TopMetal2", 2938.96, 63.78], ["TopMetal2", 2.0, 123.78], ["TopMetal2", 2938.96, 123.78],
    ["TopMetal2", 2.0, 183.78], ["TopMetal2", 2938.96, 183.78], ["TopMetal2", 2.0, 243.78], ["TopMetal2", 2938.96, 243.78],
    ["TopMetal2", 2.0, 303.78], ["TopMetal2", 2938.96, 303.78], ["TopMetal2", 2.0, 363.78], ["TopMetal2", 2938.96, 363.78],
    ["TopMetal2", 2.0, 423.78], ["TopMetal2", 2938.96, 423.78], ["TopMetal2", 2.0, 483.78], ["TopMetal2", 2938.96, 483.78],
    ["TopMetal2", 2.0, 543.78], ["TopMetal2", 2938.96, 543.78], ["TopMetal2", 2.0, 603.78], ["TopMetal2", 2938.96, 603.78],
    ["TopMetal2", 2.0, 663.78], ["TopMetal2", 2938.96, 663.78], ["TopMetal2", 2.0, 723.78], ["TopMetal2", 2938.96, 723.78],
    ["TopMetal2", 2.0, 783.78], ["TopMetal2", 2938.96, 783.78], ["TopMetal2", 2.0, 843.78], ["TopMetal2", 2938.96, 843.78],
    ["TopMetal2", 2.0, 903.78], ["TopMetal2", 2938.96, 903.78], ["TopMetal2", 2.0, 963.78], ["TopMetal2", 2938.96, 963.78],
    ["TopMetal2", 2.0, 1023.78], ["TopMetal2", 2938.96, 1023.78], ["TopMetal2", 2.0, 1083.78], ["TopMetal2", 2938.96, 1083.78],
    ["TopMetal2", 2.0, 1143.78], ["TopMetal2", 2938.96, 1143.78], ["TopMetal2", 2.0, 1203.78], ["TopMetal2", 2938.96, 1203.78],
    ["TopMetal2", 2.0, 1263.78], ["TopMetal2", 2938.96, 1263.78], ["TopMetal2", 2.0, 1323.78], ["TopMetal2", 2938.96, 1323.78],
    ["TopMetal2", 2.0, 1383.78], ["TopMetal2", 2938.96, 1383.78], ["TopMetal2", 2.0, 1443.78], ["TopMetal2", 2938.96, 1443.78],
    ["TopMetal2", 2.0, 1503.78], ["TopMetal2", 2938.96, 1503.78], ["TopMetal2", 2.0, 1563.78], ["TopMetal2", 2938.96, 1563.78],
    ["TopMetal2", 2.0, 1623.78], ["TopMetal2", 2938.96, 1623.78], ["TopMetal2", 2.0, 1683.78], ["TopMetal2", 2938.96, 1683.78],
    ["TopMetal2", 2.0, 1743.78], ["TopMetal2", 2938.96, 1743.78], ["TopMetal2", 2.0, 1803.78], ["TopMetal2", 2938.96, 1803.78],
    ["TopMetal2", 2.0, 1863.78], ["TopMetal2", 2938.96, 1863.78], ["TopMetal2", 2.0, 1923.78], ["TopMetal2", 2938.96, 1923.78],
    ["TopMetal2", 2.0, 1983.78], ["TopMetal2", 2938.96, 1983.78], ["TopMetal2", 2.0, 2043.78], ["TopMetal2", 2938.96, 2043.78],
    ["TopMetal2", 2.0, 2103.78], ["TopMetal2", 2938.96, 2103.78], ["TopMetal2", 2.0, 2163.78], ["TopMetal2", 2938.96, 2163.78],
    ["TopMetal2", 2.0, 2223.78], ["TopMetal2", 2938.96, 2223.78], ["TopMetal2", 2.0, 2283.78], ["TopMetal2", 2938.96, 2283.78],
]
sources.VSS = [
    ["TopMetal2", 2.0, 33.78], ["TopMetal2", 2938.96, 33.78], ["TopMetal2", 2.0, 93.78], ["TopMetal2", 2938.96, 93.78],
    ["TopMetal2", 2.0, 153.78], ["TopMetal2", 2938.96, 153.78], ["TopMetal2", 2.0, 213.78], ["TopMetal2", 2938.96, 213.78],
    ["TopMetal2", 2.0, 273.78], ["TopMetal2", 2938.96, 273.78], ["TopMetal2", 2.0, 333.78], ["TopMetal2", 2938.96, 333.78],
    ["TopMetal2", 2.0, 393.78], ["TopMetal2", 2938.96, 393.78], ["TopMetal2", 2.0, 453.78], ["TopMetal2", 2938.96, 453.78],
    ["TopMetal2", 2.0, 513.78], ["TopMetal2", 2938.96, 513.78], ["TopMetal2", 2.0, 573.78], ["TopMetal2", 2938.96, 573.78],
    ["TopMetal2", 2.0, 633.78], ["TopMetal2", 2938.96, 633.78], ["TopMetal2", 2.0, 693.78], ["TopMetal2", 2938.96, 693.78],
    ["TopMetal2", 2.0, 753.78], ["TopMetal2", 2938.96, 753.78], ["TopMetal2", 2.0, 813.78], ["TopMetal2", 2938.96, 813.78],
    ["TopMetal2", 2.0, 873.78], ["TopMetal2", 2938.96, 873.78], ["TopMetal2", 2.0, 933.78], ["TopMetal2", 2938.96, 933.78],
    ["TopMetal2", 2.0, 993.78], ["TopMetal2", 2938.96, 993.78], ["TopMetal2", 2.0, 1053.78], ["TopMetal2", 2938.96, 1053.78],
    ["TopMetal2", 2.0, 1113.78], ["TopMetal2", 2938.96, 1113.78], ["TopMetal2", 2.0, 1173.78], ["TopMetal2", 2938.96, 1173.78],
    ["TopMetal2", 2.0, 1233.78], ["TopMetal2", 2938.96, 1233.78], ["TopMetal2", 2.0, 1293.78], ["TopMetal2", 2938.96, 1293.78],
    ["TopMetal2", 2.0, 1353.78], ["TopMetal2", 2938.96, 1353.78], ["TopMetal2", 2.0, 1413.78], ["TopMetal2", 2938.96, 1413.78],
    ["TopMetal2", 2.0, 1473.78], ["TopMetal2", 2938.96, 1473.78], ["TopMetal2", 2.0, 1533.78], ["TopMetal2", 2938.96, 1533.78],
    ["TopMetal2", 2.0, 1593.78], ["TopMetal2", 2938.96, 1593.78], ["TopMetal2", 2.0, 1653.78], ["TopMetal2", 2938.96, 1653.78],
    ["TopMetal2", 2.0, 1713.78], ["TopMetal2", 2938.96, 1713.78], ["TopMetal2", 2.0, 1773.78], ["TopMetal2", 2938.96, 1773.78],
    ["TopMetal2", 2.0, 1833.78], ["TopMetal2", 2938.96, 1833.78], ["TopMetal2", 2.0, 1893.78], ["TopMetal2", 2938.96, 1893.78],
    ["TopMetal2", 2.0, 1953.78], ["TopMetal2", 2938.96, 1953.78], ["TopMetal2", 2.0, 2013.78], ["TopMetal2", 2938.96, 2013.78],
    ["TopMetal2", 2.0, 2073.78], ["TopMetal2", 2938.96, 2073.78], ["TopMetal2", 2.0, 2133.78], ["TopMetal2", 2938.96, 2133.78],
    ["TopMetal2", 2.0, 2193.78], ["TopMetal2", 2938.96, 2193.78], ["TopMetal2", 2.0, 2253.78], ["TopMetal2", 2938.96, 2253.78],
    ["TopMetal2", 2.0, 2313.78], ["TopMetal2", 2938.96, 2313.78],
]
