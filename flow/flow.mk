# KIT
# The kit's views as the flow platform ships them, which are the ones that
# sign-off reads.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
LIB_TYPICAL := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIB_TYPICAL := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_FAST := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
export PLATFORM_DIR TECH_LEF SC_LEF SRAM_LEF LIB_SLOW SRAM_LIB_SLOW

# LEVELS
# The RTL of a level is its design file's list, unless RTL_<level> names others.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RTL_beam_partition ?= $(call design_files,beam_partition)
RTL_imaging_engine ?= $(call design_files,imaging_engine)

BLACK_BOXES_beam_partition :=
BLACK_BOXES_imaging_engine := beam_partition

LEF_beam_partition := $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)
# The top reads the routed partition's hand-off views.
LEF_imaging_engine := $(LEF_beam_partition) build/beam_partition/views/beam_partition.lef
LIBERTY_beam_partition := $(LIB_SLOW) $(SRAM_LIB_SLOW)
LIBERTY_imaging_engine := $(LIBERTY_beam_partition) build/beam_partition/views/beam_partition_slow.lib

# Signals stay on Metal2 to Metal5 at both levels, as the sign-off limits ask.
MIN_ROUTING_LAYER_beam_partition := Metal2
MAX_ROUTING_LAYER_beam_partition := Metal5
MIN_ROUTING_LAYER_imaging_engine := Metal2
MAX_ROUTING_LAYER_imaging_engine := Metal5

# Detailed placement starts from the global placement, or from the stitched
# scan chains where a level has its own stitching step.
PLACED_beam_partition := build/beam_partition/3_1_scan_chains.odb
PLACED_imaging_engine := build/imaging_engine/3_1_scan_chains.odb

# Placement density leaves room for the clock tree and repair buffers.
PLACE_DENSITY_beam_partition := 0.62
PLACE_DENSITY_imaging_engine := 0.50

# The partition's placer keeps none of the buffers that its timing repair
# adds, about 19,700 um2 on the gated partition, more than the repairs after
# placement add back.
PLACE_KEEP_REPAIR_beam_partition := 0

GRADE := constraints/long_life_grade.tcl
PYTHON_EXE ?= python3
OPEN := flow/open.tcl flow/save.tcl

# STAGES OF ONE LEVEL
# Each stage has a stamp of its inputs' content and reruns only when that
# changes. The database and a DEF are saved after every stage.
define level_stages
$(1)_build := build/$(1)
$(1)_views = $$(filter build/%,$$(LEF_$(1)) $$(LIBERTY_$(1)))
$(1)_settings = $(1) $$(LEF_$(1)) $$(LIBERTY_$(1)) $$(PLACE_DENSITY_$(1)) $$(MIN_ROUTING_LAYER_$(1)) $$(MAX_ROUTING_LAYER_$(1))
$(1)_env = LEVEL=$(1) SDC=constraints/$(1).sdc LEF="$$(LEF_$(1))" LIBERTY="$$(LIBERTY_$(1))" PLACE_DENSITY=$$(PLACE_DENSITY_$(1)) MIN_ROUTING_LAYER=$$(MIN_ROUTING_LAYER_$(1)) MAX_ROUTING_LAYER=$$(MAX_ROUTING_LAYER_$(1))

build/$(1)/stamps/synth: FORCE
	@flow/stamp.sh $$@ "$$(BLACK_BOXES_$(1)) $$(LIBERTY_beam_partition) $$(LEF_beam_partition)" $$(RTL_$(1)) constraints/$(1).sdc $$(GRADE) $$(SYNTH_SCRIPT)
build/$(1)/1_synth.v: build/$(1)/stamps/synth
	@mkdir -p build/$(1)/synth
	printf '%s\n' $$(RTL_$(1)) > build/$(1)/synth/files.f
	$$(SYNTH) $(1) build/$(1)/synth/files.f constraints/$(1).sdc build/$(1)/synth "$$(BLACK_BOXES_$(1))" > build/$(1)/synth/log.txt 2>&1 || (tail -20 build/$(1)/synth/log.txt; exit 1)
	cp build/$(1)/synth/$(1).v $$@

build/$(1)/stamps/floorplan: FORCE build/$(1)/1_synth.v $$($(1)_views)
	@flow/stamp.sh $$@ "$$($(1)_settings)" build/$(1)/1_synth.v $$($(1)_views) $$(OPEN) flow/tracks.tcl flow/$(1)/floorplan.tcl constraints/$(1).sdc $$(GRADE)
build/$(1)/2_1_floorplan.odb: build/$(1)/stamps/floorplan
	$$($(1)_env) STAGE_INPUT=build/$(1)/1_synth.v STAGE_OUTPUT=build/$(1)/2_1_floorplan $$(PNR) -log build/$(1)/2_1_floorplan.log flow/$(1)/floorplan.tcl

build/$(1)/stamps/scan: FORCE build/$(1)/2_1_floorplan.odb $$($(1)_views)
	@flow/stamp.sh $$@ "$$($(1)_settings)" build/$(1)/2_1_floorplan.odb $$($(1)_views) $$(OPEN) flow/scan_swap.tcl
build/$(1)/2_2_scan.odb: build/$(1)/stamps/scan
	$$($(1)_env) STAGE_INPUT=build/$(1)/2_1_floorplan.odb STAGE_OUTPUT=build/$(1)/2_2_scan $$(PNR) -log build/$(1)/2_2_scan.log flow/scan_swap.tcl

build/$(1)/stamps/pdn: FORCE build/$(1)/2_2_scan.odb $$($(1)_views)
	@flow/stamp.sh $$@ "$$($(1)_settings)" build/$(1)/2_2_scan.odb $$($(1)_views) $$(OPEN) flow/$(1)/pdn.tcl
build/$(1)/2_3_pdn.odb: build/$(1)/stamps/pdn
	$$($(1)_env) STAGE_INPUT=build/$(1)/2_2_scan.odb STAGE_OUTPUT=build/$(1)/2_3_pdn $$(PNR) -log build/$(1)/2_3_pdn.log flow/$(1)/pdn.tcl

build/$(1)/stamps/global_place: FORCE build/$(1)/2_3_pdn.odb $$($(1)_views)
	@flow/stamp.sh $$@ "$$($(1)_settings)$$(if $$(PLACE_KEEP_REPAIR_$(1)), $$(PLACE_KEEP_REPAIR_$(1)))$$(if $$(MEMORY_REACH_$(1)), $$(MEMORY_REACH_$(1)))" build/$(1)/2_3_pdn.odb $$($(1)_views) $$(OPEN) flow/global_place.tcl
build/$(1)/3_1_global_place.odb: build/$(1)/stamps/global_place
	$$($(1)_env) PLACE_KEEP_REPAIR=$$(PLACE_KEEP_REPAIR_$(1)) MEMORY_REACH=$$(MEMORY_REACH_$(1)) STAGE_INPUT=build/$(1)/2_3_pdn.odb STAGE_OUTPUT=build/$(1)/3_1_global_place $$(PNR) -log build/$(1)/3_1_global_place.log flow/global_place.tcl

build/$(1)/stamps/detail_place: FORCE $$(PLACED_$(1)) $$($(1)_views)
	@flow/stamp.sh $$@ "$$($(1)_settings)" $$(PLACED_$(1)) $$($(1)_views) $$(OPEN) flow/detail_place.tcl
build/$(1)/3_2_detail_place.odb: build/$(1)/stamps/detail_place
	$$($(1)_env) STAGE_INPUT=$$(PLACED_$(1)) STAGE_OUTPUT=build/$(1)/3_2_detail_place $$(PNR) -log build/$(1)/3_2_detail_place.log flow/detail_place.tcl

build/$(1)/stamps/timing: FORCE build/$(1)/3_2_detail_place.odb $$($(1)_views)
	@flow/stamp.sh $$@ "$$($(1)_settings)" build/$(1)/3_2_detail_place.odb $$($(1)_views) $$(OPEN) flow/placed_timing.tcl constraints/$(1).sdc $$(GRADE)
build/$(1)/3_3_timing.paths.json: build/$(1)/stamps/timing
	$$($(1)_env) SIGNOFF_MODE=eol SIGNOFF_ROLE=slow STAGE_INPUT=build/$(1)/3_2_detail_place.odb STAGE_OUTPUT=build/$(1)/3_3_timing $$(PNR) -log build/$(1)/3_3_timing.log flow/placed_timing.tcl

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-timing
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_3_pdn.odb
$(1)-place: build/$(1)/3_2_detail_place.odb
$(1)-timing: build/$(1)/3_3_timing.paths.json
endef

$(eval $(call level_stages,beam_partition))

# PARTITION SCAN CHAINS
# Two chains stitched by location after global placement. The chain order
# is written for the scan shift simulation. Registers that drive an output
# port are first pulled to within OUTPUT_REACH um of it.
SCAN_CHAINS := build/beam_partition/scan_chains.tsv
OUTPUT_REACH_beam_partition := 150
build/beam_partition/stamps/scan_chains: FORCE build/beam_partition/3_1_global_place.odb
	@flow/stamp.sh $@ "$(beam_partition_settings) $(OUTPUT_REACH_beam_partition)" build/beam_partition/3_1_global_place.odb $(OPEN) flow/beam_partition/scan_chains.tcl flow/tie_groups.tcl
build/beam_partition/3_1_scan_chains.odb: build/beam_partition/stamps/scan_chains
	$(beam_partition_env) OUTPUT_REACH=$(OUTPUT_REACH_beam_partition) SCAN_CHAINS=$(SCAN_CHAINS) STAGE_INPUT=build/beam_partition/3_1_global_place.odb STAGE_OUTPUT=build/beam_partition/3_1_scan_chains $(PNR) -log build/beam_partition/3_1_scan_chains.log flow/beam_partition/scan_chains.tcl

# STAGES AFTER PLACEMENT
# From the clock tree on, every stage times the slow and the fast corner
# together in end-of-life mode: the grade's late derate on every cell covers
# setup at the slow corner, and on the capture clock hold at the fast one.
LIBERTY_FAST_beam_partition := $(LIB_FAST) $(SRAM_LIB_FAST)

LIBERTY_SLOW_beam_partition := $(LIB_SLOW) $(SRAM_LIB_SLOW)
LIBERTY_TYPICAL_beam_partition := $(LIB_TYPICAL) $(SRAM_LIB_TYPICAL)

# The final database is the one after the ECO on the routed database.
ROUTED_beam_partition := build/beam_partition/5_4_eco.odb

# Cell layouts for the GDS.
GDS_beam_partition := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

# The database that global routing starts from.
TREE_beam_partition := build/beam_partition/4_1_clock_tree.odb

# The clock tree and global route scripts of each level; the top has its own.
CLOCK_TREE_SCRIPT_beam_partition := flow/clock_tree.tcl
GLOBAL_ROUTE_SCRIPT_beam_partition := flow/global_route.tcl

# Clock tree settings. Each memory takes a clock cell of its own, so leaf
# clusters take 8 registers, the kit's fanout limit. The tree is built of
# sg13g2_inv_4 to 80% of the design's load limit of 64 fF, and its levels
# that clock 80% of the core clock's registers or more take sg13g2_inv_8.
# A clock net over the load or the fanout limit is split afterwards, and a
# far single load gets a repeater halfway.
CTS_CLUSTER_SIZE_beam_partition := 8
CTS_MAX_SKEW_beam_partition := 0.15
CTS_MAX_SLEW_beam_partition := 0.2
CTS_BUFFER_DISTANCE_beam_partition := 200
CTS_MAX_LOAD_beam_partition := 0.051
CTS_CELLS_beam_partition := sg13g2_inv_4
CTS_WIDE_CELL_beam_partition := sg13g2_inv_8
CTS_WIDE_SHARE_beam_partition := 0.8
CTS_MAX_FANOUT_beam_partition := 8
CTS_REPEATER_beam_partition := sg13g2_buf_8
CTS_ESTIMATE_FACTOR_beam_partition := 1.3
CLOCK_TREE_FILES_beam_partition := flow/clock_nets.tcl
MEMORY_CLOCK_SLEW_beam_partition := 0.25
TRUNK_LAYERS_beam_partition := Metal4-Metal5

# Repair margins, in ns, and in percent of the load and slew limits.
SETUP_MARGIN_beam_partition := 0.05
HOLD_MARGIN_beam_partition := 0.03
MEMORY_HOLD_MARGIN_beam_partition := 0.1
CAP_MARGIN_beam_partition := 20
SLEW_MARGIN_beam_partition := 10

# The ECO on the routed database sees extracted wires, which read up to
# 0.12 ns better than sign-off's slow corner on the scan enable's longest
# branches, so it keeps more setup margin and less load margin than the
# estimates before it.
ECO_SETUP_MARGIN_beam_partition := 0.25
ECO_CAP_MARGIN_beam_partition := 10

# The ECO balances the clock trees on the extracted wires to a window of
# 0.30 ns below the latest sink, with the cells below in order of delay.
# It then splits each clock net whose extracted load, times sign-off's 1.12
# at the slow corner, is over 57 fF, and repairs hold only at the ends that
# miss 0.1 ns.
CLOCK_BALANCE_WINDOW_beam_partition := 0.30
CLOCK_BALANCE_CELLS_beam_partition := sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
ECO_CLOCK_LOAD_beam_partition := 0.057
ECO_CLOCK_FACTOR_beam_partition := 1.12
ECO_CLOCK_ESTIMATE_beam_partition := 1.4
ECO_HOLD_MARGIN_beam_partition := 0.1
CONSTANT_PORTS_beam_partition := test_mode
ECO_FILES_beam_partition := flow/clock_nets.tcl tools/route_hooks.tcl

# HOLD REPAIR AT MISSED ENDS ONLY
# A level lists in HOLD_MISSED_STAGES_level the stages (global_route, eco)
# whose hold repair mends only the ends that miss its margin; see
# flow/repair.tcl.
hold_missed_only = $(if $(filter $(2),$(HOLD_MISSED_STAGES_$(1))),1)
hold_missed_setting = $(if $(filter $(2),$(HOLD_MISSED_STAGES_$(1))), hold-missed-only)
hold_missed_files = $(if $(filter $(2),$(HOLD_MISSED_STAGES_$(1))), tools/route_hooks.tcl)

define routed_stages
$(1)_routed_views = $$($(1)_views) $$(filter build/%,$$(LIBERTY_FAST_$(1)))
$(1)_routed_settings = $$($(1)_settings) $$(LIBERTY_FAST_$(1)) $$(CTS_CLUSTER_SIZE_$(1)) $$(CTS_MAX_SKEW_$(1)) $$(CTS_MAX_SLEW_$(1)) $$(CTS_BUFFER_DISTANCE_$(1)) $$(CTS_MAX_LOAD_$(1)) $$(CTS_CELLS_$(1)) $$(TRUNK_LAYERS_$(1)) $$(MEMORY_CLOCK_SLEW_$(1)) $$(SETUP_MARGIN_$(1)) $$(HOLD_MARGIN_$(1)) $$(MEMORY_HOLD_MARGIN_$(1)) $$(CAP_MARGIN_$(1)) $$(SLEW_MARGIN_$(1))$$(if $$(HOLD_DONT_USE_$(1)), $$(HOLD_DONT_USE_$(1)))$$(if $$(CTS_WIDE_CELL_$(1)), $$(CTS_WIDE_CELL_$(1)) $$(CTS_WIDE_SHARE_$(1)) $$(CTS_MAX_FANOUT_$(1)) $$(CTS_REPEATER_$(1)) $$(CTS_ESTIMATE_FACTOR_$(1)))
$(1)_routed_env = $$($(1)_env) LIBERTY_FAST="$$(LIBERTY_FAST_$(1))" SIGNOFF_MODE=eol SIGNOFF_ROLE=slow \
    CTS_CLUSTER_SIZE=$$(CTS_CLUSTER_SIZE_$(1)) CTS_MAX_SKEW=$$(CTS_MAX_SKEW_$(1)) CTS_MAX_SLEW=$$(CTS_MAX_SLEW_$(1)) CTS_BUFFER_DISTANCE=$$(CTS_BUFFER_DISTANCE_$(1)) CTS_MAX_LOAD=$$(CTS_MAX_LOAD_$(1)) CTS_CELLS="$$(CTS_CELLS_$(1))" \
    TRUNK_LAYERS=$$(TRUNK_LAYERS_$(1)) MEMORY_CLOCK_SLEW=$$(MEMORY_CLOCK_SLEW_$(1)) SETUP_MARGIN=$$(SETUP_MARGIN_$(1)) HOLD_MARGIN=$$(HOLD_MARGIN_$(1)) \
    MEMORY_HOLD_MARGIN=$$(MEMORY_HOLD_MARGIN_$(1)) CAP_MARGIN=$$(CAP_MARGIN_$(1)) SLEW_MARGIN=$$(SLEW_MARGIN_$(1)) HOLD_DONT_USE="$$(HOLD_DONT_USE_$(1))" \
    CTS_WIDE_CELL=$$(CTS_WIDE_CELL_$(1)) CTS_WIDE_SHARE=$$(CTS_WIDE_SHARE_$(1)) CTS_MAX_FANOUT=$$(CTS_MAX_FANOUT_$(1)) CTS_REPEATER=$$(CTS_REPEATER_$(1)) CTS_ESTIMATE_FACTOR=$$(CTS_ESTIMATE_FACTOR_$(1)) \
    PARTITION_CLOCK_OFFSET=$$(PARTITION_CLOCK_OFFSET_$(1))

build/$(1)/stamps/clock_tree: FORCE build/$(1)/3_2_detail_place.odb $$($(1)_routed_views)
	@flow/stamp.sh $$@ "$$($(1)_routed_settings)$$(if $$(PARTITION_CLOCK_OFFSET_$(1)), $$(PARTITION_CLOCK_OFFSET_$(1)))" build/$(1)/3_2_detail_place.odb $$($(1)_routed_views) $$(OPEN) $$(CLOCK_TREE_SCRIPT_$(1)) $$(CLOCK_TREE_FILES_$(1)) flow/repair.tcl constraints/$(1).sdc $$(GRADE)
build/$(1)/4_1_clock_tree.odb: build/$(1)/stamps/clock_tree
	$$($(1)_routed_env) STAGE_INPUT=build/$(1)/3_2_detail_place.odb STAGE_OUTPUT=build/$(1)/4_1_clock_tree $$(PNR) -log build/$(1)/4_1_clock_tree.log $$(CLOCK_TREE_SCRIPT_$(1))

build/$(1)/stamps/global_route: FORCE $$(TREE_$(1)) $$($(1)_routed_views)
	@flow/stamp.sh $$@ "$$($(1)_routed_settings)$$(call hold_missed_setting,$(1),global_route)" $$(TREE_$(1)) $$($(1)_routed_views) $$(OPEN) $$(GLOBAL_ROUTE_SCRIPT_$(1)) flow/repair.tcl constraints/$(1).sdc $$(GRADE)$$(call hold_missed_files,$(1),global_route)
build/$(1)/5_1_global_route.odb: build/$(1)/stamps/global_route
	$$($(1)_routed_env) HOLD_MISSED_ONLY=$$(call hold_missed_only,$(1),global_route) STAGE_INPUT=$$(TREE_$(1)) STAGE_OUTPUT=build/$(1)/5_1_global_route $$(PNR) -log build/$(1)/5_1_global_route.log $$(GLOBAL_ROUTE_SCRIPT_$(1))

build/$(1)/stamps/detail_route: FORCE build/$(1)/5_1_global_route.odb $$($(1)_routed_views)
	@flow/stamp.sh $$@ "$$($(1)_routed_settings)" build/$(1)/5_1_global_route.odb $$($(1)_routed_views) $$(OPEN) flow/detail_route.tcl
build/$(1)/5_2_detail_route.odb: build/$(1)/stamps/detail_route
	$$($(1)_routed_env) STAGE_INPUT=build/$(1)/5_1_global_route.odb STAGE_OUTPUT=build/$(1)/5_2_detail_route $$(PNR) -log build/$(1)/5_2_detail_route.log flow/detail_route.tcl

build/$(1)/stamps/fill: FORCE build/$(1)/5_2_detail_route.odb $$($(1)_routed_views)
	@flow/stamp.sh $$@ "$$($(1)_routed_settings)" build/$(1)/5_2_detail_route.odb $$($(1)_routed_views) $$(OPEN) flow/fill.tcl
build/$(1)/5_3_fill.odb: build/$(1)/stamps/fill
	$$($(1)_routed_env) STAGE_INPUT=build/$(1)/5_2_detail_route.odb STAGE_OUTPUT=build/$(1)/5_3_fill $$(PNR) -log build/$(1)/5_3_fill.log flow/fill.tcl

build/$(1)/stamps/eco: FORCE build/$(1)/5_3_fill.odb $$($(1)_routed_views)
	@flow/stamp.sh $$@ "$$($(1)_routed_settings) $$(ECO_SETUP_MARGIN_$(1)) $$(ECO_CAP_MARGIN_$(1))$$(if $$(RC_CORNERS_$(1)), $$(RC_CORNERS_$(1)))$$(if $$(CLOCK_BALANCE_WINDOW_$(1)), $$(CLOCK_BALANCE_WINDOW_$(1)) $$(CLOCK_BALANCE_CELLS_$(1)) $$(ECO_CLOCK_LOAD_$(1)) $$(ECO_CLOCK_FACTOR_$(1)) $$(ECO_CLOCK_ESTIMATE_$(1)) $$(ECO_HOLD_MARGIN_$(1)) $$(CONSTANT_PORTS_$(1)))$$(call hold_missed_setting,$(1),eco)" build/$(1)/5_3_fill.odb $$($(1)_routed_views) $$(OPEN) flow/eco.tcl $$(ECO_FILES_$(1)) flow/repair.tcl constraints/$(1).sdc $$(GRADE)$$(if $$(RC_CORNERS_$(1)), flow/spef_corner.py)$$(call hold_missed_files,$(1),eco)
build/$(1)/5_4_eco.odb: build/$(1)/stamps/eco
	$$($(1)_routed_env) HOLD_MISSED_ONLY=$$(call hold_missed_only,$(1),eco) SETUP_MARGIN=$$(ECO_SETUP_MARGIN_$(1)) CAP_MARGIN=$$(ECO_CAP_MARGIN_$(1)) RC_CORNERS="$$(RC_CORNERS_$(1))" \
	    CLOCK_BALANCE_WINDOW=$$(CLOCK_BALANCE_WINDOW_$(1)) CLOCK_BALANCE_CELLS="$$(CLOCK_BALANCE_CELLS_$(1))" ECO_CLOCK_LOAD=$$(ECO_CLOCK_LOAD_$(1)) \
	    ECO_CLOCK_FACTOR=$$(ECO_CLOCK_FACTOR_$(1)) ECO_CLOCK_ESTIMATE=$$(ECO_CLOCK_ESTIMATE_$(1)) ECO_HOLD_MARGIN=$$(ECO_HOLD_MARGIN_$(1)) CONSTANT_PORTS="$$(CONSTANT_PORTS_$(1))" STAGE_INPUT=build/$(1)/5_3_fill.odb STAGE_OUTPUT=build/$(1)/5_4_eco $$(PNR) -log build/$(1)/5_4_eco.log flow/eco.tcl

build/$(1)/stamps/final: FORCE $$(ROUTED_$(1)) $$($(1)_routed_views)
	@flow/stamp.sh $$@ "$$($(1)_routed_settings)" $$(ROUTED_$(1)) $$($(1)_routed_views) $$(OPEN) flow/final.tcl
build/$(1)/6_final.odb: build/$(1)/stamps/final
	$$($(1)_routed_env) STAGE_INPUT=$$(ROUTED_$(1)) STAGE_OUTPUT=build/$(1)/6_final $$(PNR) -log build/$(1)/6_final.log flow/final.tcl

build/$(1)/6_final.gds: build/$(1)/6_final.odb flow/gds_merge.py
	$$(PYTHON_EXE) flow/gds_merge.py --def build/$(1)/6_final.def --top $(1) \
	    --technology $$(PLATFORM_DIR)/sg13g2.lyt --map $$(PLATFORM_DIR)/sg13g2.map \
	    $$(foreach lef,$$(LEF_$(1)),--lef $$(abspath $$(lef))) $$(foreach gds,$$(GDS_$(1)),--gds $$(gds)) \
	    --out $$@ > build/$(1)/6_final_gds.log 2>&1 || (tail -20 build/$(1)/6_final_gds.log; exit 1)
	@cat build/$(1)/6_final_gds.log

# HAND-OFF VIEWS
# The abstract, a timing view at each corner, each in a session of its own
# with that corner's libraries alone and without derates or a boundary
# driver, the constraints of each mode, the netlist and the parasitics. The
# end-of-life view is the slow corner's with the grade's derates in its
# checks. The final stage extracts one nominal RC corner, so one parasitics
# file serves every corner.
build/$(1)/views/$(1).lef: build/$(1)/6_final.odb flow/abstract.tcl
	@mkdir -p build/$(1)/views
	$$($(1)_env) STAGE_INPUT=build/$(1)/6_final.odb STAGE_OUTPUT=build/$(1)/views/$(1) $$(PNR) -log build/$(1)/views/abstract.log flow/abstract.tcl
build/$(1)/views/$(1)_slow.lib: build/$(1)/6_final.odb flow/timing_view.tcl
	@mkdir -p build/$(1)/views
	$$($(1)_env) LIBERTY="$$(LIBERTY_SLOW_$(1))" SIGNOFF_ROLE=slow SDC_TIMING_VIEW=1 SPEF=build/$(1)/6_final.spef STAGE_INPUT=build/$(1)/6_final.odb STAGE_OUTPUT=$$(basename $$@) $$(PNR) -log $$(basename $$@).log flow/timing_view.tcl
build/$(1)/views/$(1)_typical.lib: build/$(1)/6_final.odb flow/timing_view.tcl
	@mkdir -p build/$(1)/views
	$$($(1)_env) LIBERTY="$$(LIBERTY_TYPICAL_$(1))" SIGNOFF_ROLE=typical SDC_TIMING_VIEW=1 SPEF=build/$(1)/6_final.spef STAGE_INPUT=build/$(1)/6_final.odb STAGE_OUTPUT=$$(basename $$@) $$(PNR) -log $$(basename $$@).log flow/timing_view.tcl
build/$(1)/views/$(1)_fast.lib: build/$(1)/6_final.odb flow/timing_view.tcl
	@mkdir -p build/$(1)/views
	$$($(1)_env) LIBERTY="$$(LIBERTY_FAST_$(1))" SIGNOFF_ROLE=fast SDC_TIMING_VIEW=1 SPEF=build/$(1)/6_final.spef STAGE_INPUT=build/$(1)/6_final.odb STAGE_OUTPUT=$$(basename $$@) $$(PNR) -log $$(basename $$@).log flow/timing_view.tcl
build/$(1)/views/$(1)_eol_slow.lib: build/$(1)/6_final.odb flow/eol_view.tcl $$(GRADE)
	@mkdir -p build/$(1)/views
	$$($(1)_env) LIBERTY="$$(LIBERTY_SLOW_$(1))" GRADE=$$(GRADE) SIGNOFF_MODE=eol SIGNOFF_ROLE=slow SDC_TIMING_VIEW=1 SPEF=build/$(1)/6_final.spef STAGE_INPUT=build/$(1)/6_final.odb STAGE_OUTPUT=$$(basename $$@) $$(PNR) -log $$(basename $$@).log flow/eol_view.tcl
build/$(1)/views/$(1)_%.sdc: build/$(1)/6_final.odb flow/mode_sdc.tcl
	@mkdir -p build/$(1)/views
	$$($(1)_env) SIGNOFF_MODE=$$* SPEF=build/$(1)/6_final.spef STAGE_INPUT=build/$(1)/6_final.odb STAGE_OUTPUT=$$(basename $$@) $$(PNR) -log $$(basename $$@).log flow/mode_sdc.tcl
build/$(1)/views/$(1).v: build/$(1)/6_final.odb
	@mkdir -p build/$(1)/views
	cp build/$(1)/6_final.v $$@
build/$(1)/views/$(1).spef: build/$(1)/6_final.odb
	@mkdir -p build/$(1)/views
	cp build/$(1)/6_final.spef $$@

$(1)_VIEWS := $$(addprefix build/$(1)/views/$(1),.lef _slow.lib _typical.lib _fast.lib _eol_slow.lib _func.sdc _eol.sdc _shift.sdc .v .spef)

.PHONY: $(1)-lef $(1)-liberty $(1)-sdc $(1)-netlist $(1)-spef $(1)-gds
$(1)-lef: build/$(1)/views/$(1).lef
$(1)-liberty: $$(addprefix build/$(1)/views/$(1)_,slow.lib typical.lib fast.lib eol_slow.lib)
$(1)-sdc: $$(addprefix build/$(1)/views/$(1)_,func.sdc eol.sdc shift.sdc)
$(1)-netlist: build/$(1)/views/$(1).v
$(1)-spef: build/$(1)/views/$(1).spef
$(1)-gds: build/$(1)/6_final.gds

.PHONY: $(1)-clock-tree $(1)-global-route $(1)-route $(1)-final
$(1)-clock-tree: build/$(1)/4_1_clock_tree.odb
$(1)-global-route: build/$(1)/5_1_global_route.odb
$(1)-route: build/$(1)/5_3_fill.odb
$(1)-final: build/$(1)/6_final.gds
endef

$(eval $(call routed_stages,beam_partition))

# PLACED PARTITION VIEWS
# Views of the placed partition, which the early sign-off of the top reads.
# Each timing view is written in a session of its own with that corner's
# libraries alone, without derates or a boundary driver, since the top
# applies its own.
PARTITION_VIEWS := $(foreach corner,slow typical fast,build/beam_partition/abstract/beam_partition_$(corner).lib)
build/beam_partition/stamps/abstract: FORCE build/beam_partition/3_2_detail_place.odb
	@flow/stamp.sh $@ "$(beam_partition_settings) $(LIB_TYPICAL) $(LIB_FAST)" build/beam_partition/3_2_detail_place.odb $(OPEN) flow/abstract.tcl constraints/beam_partition.sdc $(GRADE)
build/beam_partition/abstract/beam_partition.lef: build/beam_partition/stamps/abstract
	@mkdir -p build/beam_partition/abstract
	$(beam_partition_env) SDC_TIMING_VIEW=1 STAGE_INPUT=build/beam_partition/3_2_detail_place.odb STAGE_OUTPUT=build/beam_partition/abstract/beam_partition $(PNR) -log build/beam_partition/abstract/abstract.log flow/abstract.tcl
build/beam_partition/abstract/beam_partition_slow.lib: build/beam_partition/abstract/beam_partition.lef
	$(beam_partition_env) LIBERTY="$(LIB_SLOW) $(SRAM_LIB_SLOW)" SIGNOFF_ROLE=slow SDC_TIMING_VIEW=1 STAGE_INPUT=build/beam_partition/3_2_detail_place.odb STAGE_OUTPUT=$(basename $@) $(PNR) -log $(basename $@).log flow/timing_view.tcl
build/beam_partition/abstract/beam_partition_typical.lib: build/beam_partition/abstract/beam_partition.lef
	$(beam_partition_env) LIBERTY="$(LIB_TYPICAL) $(SRAM_LIB_TYPICAL)" SIGNOFF_ROLE=typical SDC_TIMING_VIEW=1 STAGE_INPUT=build/beam_partition/3_2_detail_place.odb STAGE_OUTPUT=$(basename $@) $(PNR) -log $(basename $@).log flow/timing_view.tcl
build/beam_partition/abstract/beam_partition_fast.lib: build/beam_partition/abstract/beam_partition.lef
	$(beam_partition_env) LIBERTY="$(LIB_FAST) $(SRAM_LIB_FAST)" SIGNOFF_ROLE=fast SDC_TIMING_VIEW=1 STAGE_INPUT=build/beam_partition/3_2_detail_place.odb STAGE_OUTPUT=$(basename $@) $(PNR) -log $(basename $@).log flow/timing_view.tcl

.PHONY: beam_partition-views
beam_partition-views: $(beam_partition_VIEWS) build/beam_partition/6_final.gds build/beam_partition/abstract/beam_partition.lef $(PARTITION_VIEWS)

$(eval $(call level_stages,imaging_engine))
include flow/imaging_engine/stages.mk

# END-OF-LIFE SLACK
# Setup at the slow corner and hold at the fast one, each corner in a session
# of its own, tabled by capture clock in runs/.
build/beam_partition/timing/eol_slow.json: build/beam_partition/6_final.odb flow/routed_timing.tcl
	@mkdir -p build/beam_partition/timing
	$(beam_partition_env) LIBERTY="$(LIBERTY_SLOW_beam_partition)" SIGNOFF_MODE=eol SIGNOFF_ROLE=slow PATH_DELAY=max SPEF=build/beam_partition/6_final.spef STAGE_INPUT=build/beam_partition/6_final.odb STAGE_OUTPUT=$(basename $@) $(PNR) -log $(basename $@).log flow/routed_timing.tcl
build/beam_partition/timing/eol_fast.json: build/beam_partition/6_final.odb flow/routed_timing.tcl
	@mkdir -p build/beam_partition/timing
	$(beam_partition_env) LIBERTY="$(LIBERTY_FAST_beam_partition)" SIGNOFF_MODE=eol SIGNOFF_ROLE=fast PATH_DELAY=min SPEF=build/beam_partition/6_final.spef STAGE_INPUT=build/beam_partition/6_final.odb STAGE_OUTPUT=$(basename $@) $(PNR) -log $(basename $@).log flow/routed_timing.tcl
runs/beam_partition_eol_slack.rst: build/beam_partition/timing/eol_slow.json build/beam_partition/timing/eol_fast.json flow/eol_slack.py
	python3 flow/eol_slack.py beam_partition $(filter %.json,$^) > $@

.PHONY: beam_partition-eol-slack
beam_partition-eol-slack: runs/beam_partition_eol_slack.rst

# LAYOUT PICTURE
# The routed partition, drawn by the open router's viewer at 3 um a pixel.
runs/beam_partition_routed.png: build/beam_partition/6_final.odb flow/picture.tcl
	@mkdir -p build/beam_partition/picture
	QT_QPA_PLATFORM=offscreen LEF="$(LEF_beam_partition)" PICTURE_DEF=build/beam_partition/6_final.def PICTURE_PNG=$@ \
	    PICTURE_RESOLUTION=3 openroad -no_splash -exit flow/picture.tcl > build/beam_partition/picture/log.txt 2>&1

.PHONY: beam_partition-picture
beam_partition-picture: runs/beam_partition_routed.png

# RUN TABLES
# The cell counts and the placed timing by unit, written into runs/ from the
# last build of each level.
.PHONY: runs
runs: build/beam_partition/3_3_timing.paths.json build/imaging_engine/3_3_timing.paths.json
	python3 flow/cell_counts.py beam_partition imaging_engine > runs/cell_counts.rst
	python3 flow/path_report.py build/beam_partition/3_3_timing.paths.json beam_partition "Placed timing of beam_partition" > runs/beam_partition_placed_timing.rst
	python3 flow/path_report.py build/imaging_engine/3_3_timing.paths.json imaging_engine "Placed timing of imaging_engine" > runs/imaging_engine_placed_timing.rst

.PHONY: FORCE
FORCE:
