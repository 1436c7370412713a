# PROJECT CHECKS
# What the sign-off command does not measure. Each check reads files that the
# flow and the sign-off runs leave in build/, and fails when one is missing.
# CHECK_STAGE=placed points the layout checks at the placed databases, with
# wires estimated from the placement, until the routed views exist. The file
# is read once, however it is named on make's command line.
ifndef CHECKS_READ
CHECKS_READ := 1
include tools/checks.mk

CHECK_STAGE ?= final
CHECK_STAGE_beam_partition ?= $(CHECK_STAGE)
CHECK_STAGE_imaging_engine ?= $(CHECK_STAGE)
SIGNOFF_OUT_beam_partition ?= build/signoff/beam_partition
SIGNOFF_OUT_imaging_engine ?= build/signoff/imaging_engine
CHECK_LEVELS := beam_partition imaging_engine
CHECK_MODES := func eol shift
CHECK_CORNERS := slow fast
CHECK_LIBERTY_slow := $(LIB_SLOW) $(SRAM_LIB_SLOW)
CHECK_LIBERTY_fast := $(LIB_FAST) $(SRAM_LIB_FAST)
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

# INPUTS OF A LEVEL
# The final layout and the sign-off run's netlist and parasitics, or the
# placed layout with the stand-ins below. CHECK_DEF_LEVEL, CHECK_ODB_LEVEL,
# CHECK_NETLIST_LEVEL and CHECK_SPEF_LEVEL name other files, the last for
# every corner. The drop analysis is our own unless CHECK_POWER_SOURCE=signoff;
# both take the typical corner.
CHECK_POWER_SOURCE ?= own
placed = $(filter placed,$(CHECK_STAGE_$(1)))
check_def = $(or $(CHECK_DEF_$(1)),$(if $(call placed,$(1)),build/$(1)/3_2_detail_place.def,build/$(1)/6_final.def))
check_netlist = $(or $(CHECK_NETLIST_$(1)),$(if $(call placed,$(1)),build/checks/placed/$(1).v,$(SIGNOFF_OUT_$(1))/layout/final.v))
check_spef = $(or $(CHECK_SPEF_$(1)),$(if $(call placed,$(1)),build/checks/placed/$(1).spef,$(SIGNOFF_OUT_$(1))/parasitics/$(SIGNOFF_CORNER_$(2)).spef))
check_odb = $(or $(CHECK_ODB_$(1)),$(if $(call placed,$(1)),build/$(1)/3_2_detail_place.odb,build/$(1)/6_final.odb))
check_ir = $(if $(filter signoff,$(CHECK_POWER_SOURCE)),$(SIGNOFF_OUT_$(1))/ir,build/checks/power/$(1))
CHECK_PARTITION_LEF = $(if $(call placed,beam_partition),build/beam_partition/abstract/beam_partition.lef,build/beam_partition/views/beam_partition.lef)
CHECK_RAILS := VDD=1.2 VSS=0

# A report is kept beside the check's other output, and its exit status is
# the check's.
check_report = (python3 $(2) > $(1); status=$$?; cat $(1); exit $$status)

CHECKS := checks-timing checks-utilization checks-outline checks-trunks checks-power checks-scan checks-control \
    checks-eol-views checks-scan-data
.PHONY: checks checks-selftest checks-placed-views checks-power-analysis $(CHECKS)

# Every check runs, and the target fails if any of them failed.
checks:
	@failed=""; \
	for check in $(CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f flow/checks.mk $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"

# PLACED STAND-INS
# The netlist and the parasitics estimated from the placement.
checks-placed-views:
	@mkdir -p build/checks/placed
	$(foreach level,$(CHECK_LEVELS),$($(level)_env) STAGE_INPUT=build/$(level)/3_2_detail_place.odb STAGE_OUTPUT=build/checks/placed/$(level) \
	    $(CHECK_TIMER) -log build/checks/placed/$(level).log scripts/checks/placed_views.tcl &&) true

# FLAT TIMING
# One session for each mode and corner. A session that fails leaves no result,
# and the report then fails on it.
define flat_session
build/checks/timing/$(1)-$(2).txt: FORCE
	@mkdir -p build/checks/timing
	rm -f $$@
	CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_RESULT=$$@ TOP=imaging_engine BLOCK=beam_partition MEMORY_CELLS=RM_IHPSG13_* \
	    LIBERTY="$$(CHECK_LIBERTY_$(2))" SDC=constraints/imaging_engine.sdc \
	    NETLISTS="$$(call check_netlist,beam_partition) $$(call check_netlist,imaging_engine)" \
	    TOP_SPEF=$$(call check_spef,imaging_engine,$(2)) BLOCK_SPEF=$$(call check_spef,beam_partition,$(2)) \
	    $$(CHECK_TIMER) -log build/checks/timing/$(1)-$(2).log scripts/checks/flat_timing.tcl > /dev/null \
	    || echo "$(1) $(2) session failed"
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# A net that the parasitics leave out would be timed with no wire, so every
# net of two pins or more must be in each corner's file.
checks-timing: $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),build/checks/timing/$(mode)-$(corner).txt))
	$(call check_report,build/checks/timing/parasitics.txt,scripts/checks/parasitics_coverage.py \
	    $(foreach corner,$(CHECK_CORNERS),$(foreach level,$(CHECK_LEVELS),--level $(level) $(call check_netlist,$(level)) $(call check_spef,$(level),$(corner))))); \
	coverage=$$?; \
	$(call check_report,build/checks/timing/report.txt,scripts/checks/flat_timing_report.py build/checks/timing --modes $(CHECK_MODES) --corners $(CHECK_CORNERS) \
	    --clocks clk_core clk_sample clk_reg) \
	    && exit $$coverage

# PARTITION UTILIZATION
checks-utilization:
	@mkdir -p build/checks/utilization
	$(call check_report,build/checks/utilization/report.txt,scripts/checks/utilization.py \
	    --def $(call check_def,beam_partition) --lef $(LEF_beam_partition) --max-pct 56)

# OUTLINE AND CHANNELS
checks-outline:
	@mkdir -p build/checks/outline
	$(call check_report,build/checks/outline/report.txt,scripts/checks/outline.py \
	    --def $(call check_def,imaging_engine) --lef $(LEF_beam_partition) $(CHECK_PARTITION_LEF) \
	    --block beam_partition --copies 4 --max-aspect 1.5 --max-channel-um 40)

# CLOCK TRUNKS
checks-trunks:
	@mkdir -p build/checks/trunks
	$(call check_report,build/checks/trunks/report.txt,scripts/checks/trunk_report.py \
	    --top-def $(call check_def,imaging_engine) --block-def $(call check_def,beam_partition) \
	    --lef $(LEF_beam_partition) $(CHECK_PARTITION_LEF) --block beam_partition --clocks clk_core clk_sample)

# CONTROL OUTPUTS AFTER RESET
# The RTL and the netlists of both levels in four states, from x, with every
# reset at its minimum length. The partitions' control outputs are probed in
# all four copies.
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS := $(PLATFORM_DIR)/verilog/sg13g2_stdcell.v
CONTROL_ARGUMENTS := --top imaging_engine --clock clk_core=8.333 clk_sample=25 clk_reg=40 \
    --reset rst_core_n=160 rst_sample_n=100 rst_reg_n=160 --outputs shot_req line_valid line_first line_last reg_ack \
    --probe $(foreach copy,0 1 2 3,$(foreach port,acq_ready acq_done acq_fault psum_valid,g_part[$(copy)].u_part.$(port))) \
    --random sample_valid sample_data line_ready
checks-control:
	@mkdir -p build/checks/control
	$(call check_report,build/checks/control/rtl.txt,scripts/checks/control_x.py $(CONTROL_ARGUMENTS) \
	    --files $(RTL_imaging_engine) --models $(CELL_MODELS) $(SRAM_MODELS) --out build/checks/control/rtl) && \
	$(call check_report,build/checks/control/netlist.txt,scripts/checks/control_x.py $(CONTROL_ARGUMENTS) --flat-names \
	    --files $(call check_netlist,beam_partition) $(call check_netlist,imaging_engine) --models $(CELL_MODELS) $(SRAM_MODELS) \
	    --out build/checks/control/netlist)

# SCAN SHIFT
# The stitched netlist in shift, every clock on the tester clock, against the
# chain listing that the stitching step writes. The top's chains 0 to 7 are
# the partitions' chains, two for each copy.
PARTITION_CHAINS = $(or $(SCAN_CHAINS),build/beam_partition/scan_chains.tsv)
TOP_CHAINS = $(or $(TOP_SCAN_CHAINS),build/imaging_engine/scan_chains.tsv)
checks-scan:
	@mkdir -p build/checks/scan
	$(call check_report,build/checks/scan/beam_partition.txt,scripts/checks/scan_flush.py --top beam_partition \
	    --files $(call check_netlist,beam_partition) --models $(CELL_MODELS) $(SRAM_MODELS) \
	    --chains $(PARTITION_CHAINS) --clocks clk_core clk_sample \
	    --hold scan_en=1 test_mode=1 rst_core_n=1 rst_sample_n=1 --out build/checks/scan/beam_partition) && \
	$(call check_report,build/checks/scan/imaging_engine.txt,scripts/checks/scan_flush.py --top imaging_engine \
	    --files $(call check_netlist,beam_partition) $(call check_netlist,imaging_engine) --models $(CELL_MODELS) $(SRAM_MODELS) \
	    --chains $(TOP_CHAINS) --block beam_partition=$(PARTITION_CHAINS) \
	    --copies $(foreach copy,0 1 2 3,g_part[$(copy)].u_part=$(shell echo $$((2 * $(copy))))) \
	    --clocks clk_core clk_sample clk_reg --hold scan_en=1 test_mode=1 rst_core_n=1 rst_sample_n=1 rst_reg_n=1 \
	    --out build/checks/scan/imaging_engine)

# SCAN DATA IN THE FUNCTIONAL MODES
# The top's constraints cut hold from registers to its scan data pins in
# the functional modes. Each scan flop of the final netlist must then have
# its scan enable held low there by the constraints' case analysis.
checks-scan-data:
	@mkdir -p build/checks/scan_data
	LIBERTY="$(CHECK_LIBERTY_slow) build/beam_partition/views/beam_partition_slow.lib" NETLISTS=$(call check_netlist,imaging_engine) \
	    TOP=imaging_engine CHECK_MODES="func eol" SDC=constraints/imaging_engine.sdc \
	    $(CHECK_TIMER) -log build/checks/scan_data/imaging_engine.log scripts/checks/scan_data_case.tcl > /dev/null; \
	status=$$?; grep -E '^(PASS|FAIL|  )' build/checks/scan_data/imaging_engine.log > build/checks/scan_data/report.txt; \
	cat build/checks/scan_data/report.txt; exit $$status

# END-OF-LIFE VIEWS
# Each level's end-of-life view, instantiated alone and timed with no derate,
# against the level itself at the slow corner with the grade's end-of-life
# derates, on the same ports and constraints: the view's first table point
# (no transition, no load) and two points between the view's table points
# (0.2 ns with 0.05 pF, and 0.5 ns with 0.15 pF). The ports come from a
# level's longest input-to-register and register-to-output arcs; neither
# level has a path from input to output.
EOL_CONDITIONS := table_start 0 0 loaded 0.2 0.05 heavy 0.5 0.15
EOL_PATHS_beam_partition := input sample_valid clk_sample input acq_abort clk_core output acq_ready clk_core clock clk_core clk_core
EOL_PATHS_imaging_engine := input sample_data[68] clk_sample input line_ready clk_core output shot_angle[0] clk_core \
    output scan_out[11] clk_core output reg_rdata[4] clk_reg clock clk_core clk_core
EOL_TOLERANCE_NS := 0.005
check_eol_view = $(or $(CHECK_EOL_VIEW_$(1)),build/$(1)/views/$(1)_eol_slow.lib)
define eol_view_sessions
build/checks/eol_views/$(1)-level.txt: FORCE
	@mkdir -p build/checks/eol_views
	rm -f $$@
	$$($(1)_env) LIBERTY="$$(LIBERTY_SLOW_$(1))" GRADE=$$(GRADE) SIGNOFF_MODE=eol SIGNOFF_ROLE=slow SDC_TIMING_VIEW=1 \
	    SPEF=build/$(1)/6_final.spef STAGE_INPUT=build/$(1)/6_final.odb EOL_SIDE=level EOL_OUTPUT=$$@ \
	    EOL_PATHS="$$(EOL_PATHS_$(1))" EOL_CONDITIONS="$$(EOL_CONDITIONS)" \
	    $$(CHECK_TIMER) -log build/checks/eol_views/$(1)-level.log scripts/checks/eol_view_figures.tcl > /dev/null || true
build/checks/eol_views/$(1)-view.txt: FORCE
	@mkdir -p build/checks/eol_views
	rm -f $$@
	LEVEL=$(1) EOL_VIEW=$$(call check_eol_view,$(1)) LEVEL_NETLIST=build/$(1)/views/$(1).v EOL_SIDE=view EOL_OUTPUT=$$@ \
	    EOL_PATHS="$$(EOL_PATHS_$(1))" EOL_CONDITIONS="$$(EOL_CONDITIONS)" \
	    $$(CHECK_TIMER) -log build/checks/eol_views/$(1)-view.log scripts/checks/eol_view_figures.tcl > /dev/null || true
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call eol_view_sessions,$(level))))

checks-eol-views: $(foreach level,$(CHECK_LEVELS),build/checks/eol_views/$(level)-level.txt build/checks/eol_views/$(level)-view.txt)
	$(call check_report,build/checks/eol_views/report.txt,scripts/checks/eol_view_report.py \
	    $(foreach level,$(CHECK_LEVELS),--level $(level) build/checks/eol_views/$(level)-level.txt build/checks/eol_views/$(level)-view.txt) \
	    --tolerance-ns $(EOL_TOLERANCE_NS))

# SUPPLY DROP AND CURRENT DENSITY
# The drop of both levels added up at each copy of the partition, against the
# specification's 3% per rail, and every piece of both grids against the
# kit's average current limits. On our own analysis each level is also held
# to its share, 1.0% in the partition and 2.0% in the top; on the sign-off
# command's analysis that share is its own check.
#
# Our own analysis feeds the partition where the top's straps cross its pins,
# and the top at the die edge, with the default activity at the typical
# corner. The partition goes first, since each copy at the top draws its
# power.
TYPICAL_LIBERTY_beam_partition := $(LIB_TYPICAL) $(SRAM_LIB_TYPICAL)
TYPICAL_LIBERTY_imaging_engine := $(LIB_TYPICAL) $(SRAM_LIB_TYPICAL) build/beam_partition/views/beam_partition_typical.lib
POWER_LEF := $(LEF_beam_partition) $(CHECK_PARTITION_LEF)
checks-power-analysis:
	@mkdir -p build/checks/power/beam_partition build/checks/power/imaging_engine
	python3 scripts/checks/power_sources.py --top-def $(call check_def,imaging_engine) --block-def $(call check_def,beam_partition) \
	    --block beam_partition --lef $(POWER_LEF) --rails $(CHECK_RAILS) --out build/checks/power/beam_partition
	$(beam_partition_env) LIBERTY="$(TYPICAL_LIBERTY_beam_partition)" STAGE_INPUT=$(call check_odb,beam_partition) \
	    STAGE_OUTPUT=build/checks/power/beam_partition $(CHECK_TIMER) -log build/checks/power/beam_partition.log scripts/checks/power_grid.tcl > /dev/null
	python3 scripts/checks/power_sources.py --top-def $(call check_def,imaging_engine) \
	    --lef $(POWER_LEF) --rails $(CHECK_RAILS) --out build/checks/power/imaging_engine
	$(imaging_engine_env) LIBERTY="$(TYPICAL_LIBERTY_imaging_engine)" BLOCK=beam_partition BLOCK_POWER=build/checks/power/beam_partition/power.txt \
	    STAGE_INPUT=$(call check_odb,imaging_engine) STAGE_OUTPUT=build/checks/power/imaging_engine \
	    $(CHECK_TIMER) -log build/checks/power/imaging_engine.log scripts/checks/power_grid.tcl > /dev/null

checks-power: $(if $(filter signoff,$(CHECK_POWER_SOURCE)),,checks-power-analysis)
	$(call check_report,build/checks/power/report.txt,scripts/checks/power_grid_report.py \
	    $(foreach level,$(CHECK_LEVELS),--level $(level) $(call check_def,$(level)) $(call check_ir,$(level))) \
	    --lef $(POWER_LEF) --rails $(CHECK_RAILS) --block beam_partition --total-pct 3.0 \
	    $(if $(filter signoff,$(CHECK_POWER_SOURCE)),,--share beam_partition=1.0 imaging_engine=2.0))

# SELF-TESTS
# Each check runs once on its own bad input from tests/checks/ and must fail
# with the expected lines.
CHECK_SELFTESTS := checks-selftest-timing checks-selftest-utilization checks-selftest-outline checks-selftest-trunks \
    checks-selftest-power checks-selftest-scan checks-selftest-control checks-selftest-eol-views checks-selftest-scan-data
EXPECT_FAILURE = sh scripts/checks/expect_failure.sh
SELFTEST := build/checks/selftest
.PHONY: $(CHECK_SELFTESTS)
checks-selftest: $(CHECK_SELFTESTS)

# A block clocked twelve delay cells late, a path too long for 1 ns, a fast
# corner whose block parasitics are missing, and parasitics of one net a
# level.
FLAT_TEST := tests/checks/flat_timing
checks-selftest-timing:
	@mkdir -p $(SELFTEST)/timing
	rm -f $(SELFTEST)/timing/*.txt
	$(foreach corner,slow fast,CHECK_MODE=func CHECK_CORNER=$(corner) CHECK_RESULT=$(SELFTEST)/timing/func-$(corner).txt \
	    TOP=tiny_top BLOCK=tiny_block MEMORY_CELLS=RM_IHPSG13_* LIBERTY="$(CHECK_LIBERTY_$(corner))" SDC=$(FLAT_TEST)/top.sdc \
	    NETLISTS="$(FLAT_TEST)/block.v $(FLAT_TEST)/top.v" TOP_SPEF=$(FLAT_TEST)/top.spef \
	    BLOCK_SPEF=$(if $(filter fast,$(corner)),$(FLAT_TEST)/missing.spef,$(FLAT_TEST)/block.spef) \
	    $(CHECK_TIMER) -log $(SELFTEST)/timing/func-$(corner).log scripts/checks/flat_timing.tcl > /dev/null \
	    || echo "func $(corner) session failed";)
	$(EXPECT_FAILURE) $(SELFTEST)/timing.txt "FAIL slow: clk_core skew" "FAIL clk_core insertion delay" \
	    "FAIL func slow clk_core: setup WNS" "FAIL func fast: no result" \
	    -- python3 scripts/checks/flat_timing_report.py $(SELFTEST)/timing --modes func --corners slow fast --clocks clk_core
	$(EXPECT_FAILURE) $(SELFTEST)/parasitics.txt "FAIL tiny_top: 17 nets have no parasitics" "FAIL tiny_block: 8 nets have no parasitics" \
	    -- python3 scripts/checks/parasitics_coverage.py --level tiny_top $(FLAT_TEST)/top.v $(FLAT_TEST)/top.spef \
	    --level tiny_block $(FLAT_TEST)/block.v $(FLAT_TEST)/block.spef

# Twelve buffers on two rows of forty sites, and one cell left unplaced.
checks-selftest-utilization:
	$(EXPECT_FAILURE) $(SELFTEST)/utilization.txt "FAIL utilization 65.00% above 56.0%" "FAIL stray is not placed" \
	    -- python3 scripts/checks/utilization.py --def tests/checks/utilization/dense.def --lef $(TECH_LEF) $(SC_LEF) --max-pct 56

# An L-shaped die of aspect 2, three copies of a block where four belong, a
# channel of 50 um, two copies overlapping and a west channel of 60 um.
checks-selftest-outline:
	$(EXPECT_FAILURE) $(SELFTEST)/outline.txt "FAIL the die outline has 6 points" "FAIL aspect 2.000 above 1.5" \
	    "FAIL 3 copies of tiny_block, not 4" "FAIL channel of 50.00 um" "FAIL u_top overlaps u_middle" "FAIL west channel of 60.00 um" \
	    -- python3 scripts/checks/outline.py --def tests/checks/outline/stretched.def --lef tests/checks/outline/block.lef \
	    --block tiny_block --copies 4 --max-aspect 1.5 --max-channel-um 40

# A trunk segment on Metal3, a tapered one at default width, a rule of 0.30 um
# width and a trunk with no rule at all.
TRUNK_TEST := tests/checks/trunks
checks-selftest-trunks:
	$(EXPECT_FAILURE) $(SELFTEST)/trunks.txt "FAIL tiny_top root_out: 51.00 um on Metal3" \
	    "FAIL tiny_top branch_out: 31.00 um on Metal5 at width 0.20 um" "FAIL tiny_block clk_sample: 11.00 um on Metal5 at width 0.30 um" \
	    "FAIL tiny_top clk_sample: no routing rule" \
	    -- python3 scripts/checks/trunk_report.py --top-def $(TRUNK_TEST)/top.def --block-def $(TRUNK_TEST)/block.def \
	    --lef $(TECH_LEF) $(SC_LEF) $(TRUNK_TEST)/block.lef --block tiny_block --clocks clk_core clk_sample

# A request register that reset leaves unknown.
checks-selftest-control:
	$(EXPECT_FAILURE) $(SELFTEST)/control.txt "UNKNOWN shot_req = x" "FAIL 200 unknown control output samples" \
	    -- python3 scripts/checks/control_x.py --top unreset_request --files tests/checks/control_x/unreset_request.sv \
	    --clock clk_core=8.333 --reset rst_core_n=160 --outputs shot_req line_valid --random shot_ack --out $(SELFTEST)/control

# Two chains whose listing swaps two flops of chain 0, an inverter ahead of
# the output of chain 1, and a scan flop on no chain.
checks-selftest-scan:
	$(EXPECT_FAILURE) $(SELFTEST)/scan.txt "FAIL 1 scan flops are on no chain, such as stray" \
	    "FAIL chain 0: 2 flops hold another bit than their listed position gives" \
	    "FAIL chain 1: the pattern does not come out at any length" \
	    -- python3 scripts/checks/scan_flush.py --top two_chains --files tests/checks/scan_flush/two_chains.v \
	    --models $(CELL_MODELS) --chains tests/checks/scan_flush/chains.tsv --clocks clk_core \
	    --hold scan_en=1 rst_core_n=1 --out $(SELFTEST)/scan

# Two scan flops, the second with its scan enable on an input that the
# constraints leave free.
checks-selftest-scan-data:
	$(EXPECT_FAILURE) $(SELFTEST)/scan_data.txt "FAIL func: 1 of 2 scan flops have no scan enable held low" "  second" \
	    -- env LIBERTY="$(CHECK_LIBERTY_slow)" NETLISTS=tests/checks/scan_data/two_flops.v TOP=two_flops CHECK_MODES=func \
	    SDC=tests/checks/scan_data/two_flops.sdc $(CHECK_TIMER) scripts/checks/scan_data_case.tcl

# A block whose rail carries 1 mA on 0.44 um and 1 mA through a via of two
# cuts, whose analysis holds a piece on a layer that the grid does not use,
# and whose drop of 2.5% with the top's 0.93% comes to 3.43%; and a top whose
# only strap stops short of the die edge, so it has no feed point.
POWER_TEST := tests/checks/power_grid
checks-selftest-power:
	$(EXPECT_FAILURE) $(SELFTEST)/power.txt "FAIL tiny_block VDD: 1.000 mA on Metal1 at 0.44 um" \
	    "FAIL tiny_block VDD: drop 2.500% above the level's share of 1.0%" \
	    "FAIL tiny_block VDD: 1.000 mA on Via1 of 2 cuts" "FAIL tiny_block VDD: 1 pieces of the analysis match no shape" \
	    "FAIL VDD at u_block: 3.426% of drop, above 3.0%" \
	    -- python3 scripts/checks/power_grid_report.py --level tiny_block $(POWER_TEST)/block.def $(POWER_TEST)/block \
	    --level tiny_top $(POWER_TEST)/top.def $(POWER_TEST)/top --lef $(TECH_LEF) $(POWER_TEST)/block.lef \
	    --rails VDD=1.08 --block tiny_block --total-pct 3.0 --share tiny_block=1.0 tiny_top=2.0
	$(EXPECT_FAILURE) $(SELFTEST)/power_sources.txt "FAIL cannot read the inputs: ValueError: no feed point for VDD" \
	    -- python3 scripts/checks/power_sources.py --top-def $(POWER_TEST)/island.def --lef $(TECH_LEF) $(POWER_TEST)/block.lef \
	    --rails VDD=1.08 --out $(SELFTEST)/power_sources

# The partition's slow view in place of its end-of-life view: timed with no
# derate it reads the slow corner's figures, so every late figure is short.
# This needs the routed partition and its views.
checks-selftest-eol-views: build/checks/eol_views/beam_partition-level.txt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f flow/checks.mk \
	    CHECK_EOL_VIEW_beam_partition=build/beam_partition/views/beam_partition_slow.lib build/checks/eol_views/beam_partition-view.txt
	$(EXPECT_FAILURE) $(SELFTEST)/eol_views.txt "FAIL beam_partition acq_ready late at table_start" \
	    "FAIL beam_partition acq_abort setup at loaded" "FAIL beam_partition clk_core tree_late at table_start" \
	    -- python3 scripts/checks/eol_view_report.py --level beam_partition build/checks/eol_views/beam_partition-level.txt \
	    build/checks/eol_views/beam_partition-view.txt --tolerance-ns $(EOL_TOLERANCE_NS)
	rm -f build/checks/eol_views/beam_partition-view.txt

endif
