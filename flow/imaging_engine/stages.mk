# TOP SCAN CHAINS
# Four chains of the top's own flops, stitched by location after global
# placement. Chains 0 to 7 pass through the partitions as the RTL wires them.
# The chain order is written for the scan shift simulation.
TOP_SCAN_CHAINS := build/imaging_engine/scan_chains.tsv
PLACED_imaging_engine := build/imaging_engine/3_1_scan_chains.odb
build/imaging_engine/stamps/scan_chains: FORCE build/imaging_engine/3_1_global_place.odb $(imaging_engine_views)
	@flow/stamp.sh $@ "$(imaging_engine_settings)" build/imaging_engine/3_1_global_place.odb $(imaging_engine_views) $(OPEN) flow/top_scan_chains.tcl flow/tie_groups.tcl
build/imaging_engine/3_1_scan_chains.odb: build/imaging_engine/stamps/scan_chains
	$(imaging_engine_env) SCAN_CHAINS=$(TOP_SCAN_CHAINS) STAGE_INPUT=build/imaging_engine/3_1_global_place.odb STAGE_OUTPUT=build/imaging_engine/3_1_scan_chains $(PNR) -log build/imaging_engine/3_1_scan_chains.log flow/top_scan_chains.tcl

# STAGES AFTER PLACEMENT
# The top is timed with the routed partition's views at both corners. Its
# own clock tree and global route replace the shared steps: an H-shaped
# trunk with leaf trees balanced against the partitions' insides, and
# antenna diodes at the partitions' pins.
LIBERTY_FAST_imaging_engine := $(LIB_FAST) $(SRAM_LIB_FAST) build/beam_partition/views/beam_partition_fast.lib
LIBERTY_SLOW_imaging_engine := $(LIBERTY_imaging_engine)
LIBERTY_TYPICAL_imaging_engine := $(LIB_TYPICAL) $(SRAM_LIB_TYPICAL) build/beam_partition/views/beam_partition_typical.lib
ROUTED_imaging_engine := build/imaging_engine/5_6_sizing.odb
GDS_imaging_engine := $(GDS_beam_partition) build/beam_partition/6_final.gds
CLOCK_TREE_SCRIPT_imaging_engine := flow/top_clock_tree.tcl

# The balance sets a partition's latest register, as its view gives it, at
# the mean of the top's groups, while the top's latest registers lie up to
# 0.18 ns above their group's mean at sign-off and the partition's earliest
# memory clock 0.39 ns below its latest register. The partitions are
# therefore balanced PARTITION_CLOCK_OFFSET later, which centres their
# window in the top's for the flat core clock skew.
PARTITION_CLOCK_OFFSET_imaging_engine := 0.10
GLOBAL_ROUTE_SCRIPT_imaging_engine := flow/top_global_route.tcl

# Clock tree settings: leaf clusters of 7 leave room for a memory's clock pin
# under the kit's fanout limit of 8, and the leaf trees take buffers and the
# smaller inverters.
CTS_CLUSTER_SIZE_imaging_engine := 7
CTS_MAX_SKEW_imaging_engine := 0.15
CTS_MAX_SLEW_imaging_engine := 0.2
CTS_BUFFER_DISTANCE_imaging_engine := 250
CTS_CELLS_imaging_engine := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4
MEMORY_CLOCK_SLEW_imaging_engine := 0.25
TRUNK_LAYERS_imaging_engine := Metal4-Metal5

# Repair margins, in ns, and in percent of the load and slew limits. Hold
# into the memories keeps 0.15 ns more than elsewhere: with 0.1 one address
# pin missed by 7 ps at sign-off's fast corner, whose capacitance is 0.88
# of the flow's extraction.
# Setup keeps 0.15 ns before routing. The divider's last path of the
# tracker and the compound banks' write data read up to 0.64 ns worse on
# sign-off's parasitics than the repairs on estimated wires had left them;
# the top ECO's useful skew step now takes those paths, and a margin of 0.30
# cost about 500 more cells for no better slack at sign-off.
SETUP_MARGIN_imaging_engine := 0.15
HOLD_MARGIN_imaging_engine := 0.06
# Global route and the routed ECO mend only the ends that miss: padding the
# ends that meet the margin narrowly took 700 and 625 hold buffers there
# for 129 and 17 ends (release 1.3).
HOLD_MISSED_STAGES_imaging_engine := global_route eco
MEMORY_HOLD_MARGIN_imaging_engine := 0.15
CAP_MARGIN_imaging_engine := 20
SLEW_MARGIN_imaging_engine := 10

# The ECO on the routed database sees extracted wires, as at the partition,
# with the capacitance of each corner as sign-off reads it. The divider's
# last path of the tracker read 0.24 ns short on sign-off's parasitics at
# the slow corner, where the router, on the nominal extraction, kept its
# 0.25 ns margin.
RC_CORNERS_imaging_engine := slow 1.12 fast 0.88
ECO_SETUP_MARGIN_imaging_engine := 0.25
ECO_CAP_MARGIN_imaging_engine := 10

# Hold in shift is repaired on the placed tree, before global routing,
# with delay cells rather than chains of the smallest buffers.
TREE_imaging_engine := build/imaging_engine/4_2_shift_hold.odb
HOLD_DONT_USE_imaging_engine := sg13g2_buf_1 sg13g2_buf_2

# The placer's timing repair keeps none of its buffers at the top, and the
# memories' capture registers stay within 250 um of their pins.
PLACE_KEEP_REPAIR_imaging_engine := 0
MEMORY_REACH_imaging_engine := 250

$(eval $(call routed_stages,imaging_engine))

# HOLD IN SHIFT
# Sign-off read the hold of the scan hops that it found within 0.15 ns up to
# 0.075 ns tighter than the flow's placement estimate of the same layout,
# so the hops take 0.08 ns of margin here.
SHIFT_HOLD_MARGIN_imaging_engine := 0.08
build/imaging_engine/stamps/shift_hold: FORCE build/imaging_engine/4_1_clock_tree.odb $(imaging_engine_routed_views)
	@flow/stamp.sh $@ "$(imaging_engine_routed_settings) $(SHIFT_HOLD_MARGIN_imaging_engine)" build/imaging_engine/4_1_clock_tree.odb $(imaging_engine_routed_views) $(OPEN) flow/shift_hold.tcl constraints/imaging_engine.sdc $(GRADE)
build/imaging_engine/4_2_shift_hold.odb: build/imaging_engine/stamps/shift_hold
	$(imaging_engine_routed_env) SIGNOFF_MODE=shift HOLD_MARGIN=$(SHIFT_HOLD_MARGIN_imaging_engine) STAGE_INPUT=build/imaging_engine/4_1_clock_tree.odb STAGE_OUTPUT=build/imaging_engine/4_2_shift_hold $(PNR) -log build/imaging_engine/4_2_shift_hold.log flow/shift_hold.tcl

# TOP ECO
# After the shared repairs on extracted wires, weak drivers of long routed
# nets are sized up, since the router's timer reads their slew far sharper
# than sign-off does. Registers that an input port reaches keep 0.15 ns more
# hold, since the port's launch moves by up to 0.11 ns between the flow,
# sign-off and the flat check.
PORT_HOLD_MARGIN_imaging_engine := 0.15
# Sign-off read hold into the partitions' inputs 0.04 ns tighter than the
# flow did, so those inputs take more margin.
PARTITION_HOLD_MARGIN_imaging_engine := 0.05
# Registers clocked before their launch on paths within SKEW_SLACK of
# failing take a clock buffer of about SKEW_STEP, while their own outputs
# keep SKEW_ROOM more setup. The offsets stay within SKEW_LIMIT, which is
# the top's 0.25 ns share of the flat core clock skew less the clock
# balance's 0.06 ns tolerance.
SKEW_SLACK_imaging_engine := 0.15
SKEW_STEP_imaging_engine := 0.10
SKEW_ROOM_imaging_engine := 0.30
SKEW_LIMIT_imaging_engine := 0.19
build/imaging_engine/stamps/top_eco: FORCE build/imaging_engine/5_4_eco.odb $(imaging_engine_routed_views)
	@flow/stamp.sh $@ "$(imaging_engine_routed_settings) $(PORT_HOLD_MARGIN_imaging_engine) $(PARTITION_HOLD_MARGIN_imaging_engine) $(SKEW_SLACK_imaging_engine) $(SKEW_STEP_imaging_engine) $(SKEW_ROOM_imaging_engine) $(SKEW_LIMIT_imaging_engine) $(RC_CORNERS_imaging_engine) $(SHIFT_HOLD_MARGIN_imaging_engine)" build/imaging_engine/5_4_eco.odb $(imaging_engine_routed_views) $(OPEN) flow/top_eco.tcl
build/imaging_engine/5_5_top_eco.odb: build/imaging_engine/stamps/top_eco
	$(imaging_engine_routed_env) RC_CORNERS="$(RC_CORNERS_imaging_engine)" PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN_imaging_engine) PARTITION_HOLD_MARGIN=$(PARTITION_HOLD_MARGIN_imaging_engine) SKEW_SLACK=$(SKEW_SLACK_imaging_engine) SKEW_STEP=$(SKEW_STEP_imaging_engine) SKEW_ROOM=$(SKEW_ROOM_imaging_engine) SKEW_LIMIT=$(SKEW_LIMIT_imaging_engine) SHIFT_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN_imaging_engine) ROUTED_SPEF=build/imaging_engine/5_4_eco.routed.spef STAGE_INPUT=build/imaging_engine/5_4_eco.odb STAGE_OUTPUT=build/imaging_engine/5_5_top_eco $(PNR) -log build/imaging_engine/5_5_top_eco.log flow/top_eco.tcl

# SIZING ON SIGN-OFF'S PARASITICS
# The router's timer reads the top's last setup path and one long net up to
# 0.18 ns better than sign-off does. Sign-off extracts the parasitics of the
# layout after the top's ECO (its parasitics check alone, on that layout's
# DEF), the open timer that sign-off runs chooses larger sizes on them in
# end-of-life mode at the slow corner, until setup reaches SIZING_SETUP and
# every load's transition stays under SIZING_SLEW, and the router applies
# them on the routed database.
SIZING_SETUP_imaging_engine := 0.08
SIZING_SLEW_imaging_engine := 0.95
SIZING_MAX_CHANGES_imaging_engine := 40
SIZING_DIR := build/imaging_engine/sizing
SIZING_SPEF := $(SIZING_DIR)/signoff/parasitics/slow_1p08V_125C.spef
# The sign-off command reads the partition's hand-off views at every corner.
build/imaging_engine/stamps/sizing_parasitics: FORCE build/imaging_engine/5_5_top_eco.odb $(imaging_engine_routed_views) $(beam_partition_VIEWS) build/beam_partition/6_final.gds
	@flow/stamp.sh $@ "$(imaging_engine_routed_settings)" build/imaging_engine/5_5_top_eco.def $(imaging_engine_routed_views) $(beam_partition_VIEWS) build/beam_partition/6_final.gds signoff/imaging_engine.toml
$(SIZING_SPEF): build/imaging_engine/stamps/sizing_parasitics
	@mkdir -p $(SIZING_DIR)
	signoff run signoff/imaging_engine.toml --only parasitics -j $(THREADS) -D routed_def=build/imaging_engine/5_5_top_eco.def \
	    --out $(SIZING_DIR)/signoff > $(SIZING_DIR)/signoff.log 2>&1 || (tail -20 $(SIZING_DIR)/signoff.log; exit 1)
	@grep -q '^PASS  parasitics' $(SIZING_DIR)/signoff.log || (tail -20 $(SIZING_DIR)/signoff.log; exit 1)
	@test -s $@
$(SIZING_DIR)/changes.txt: $(SIZING_SPEF) flow/signoff_sizing.tcl constraints/imaging_engine.sdc $(GRADE)
	LEF="$(LEF_imaging_engine)" LIBERTY="$(LIBERTY_SLOW_imaging_engine)" STAGE_INPUT=build/imaging_engine/5_5_top_eco.def \
	    SDC=constraints/imaging_engine.sdc SPEF=$(SIZING_SPEF) SIGNOFF_MODE=eol SIGNOFF_ROLE=slow \
	    SETUP_TARGET=$(SIZING_SETUP_imaging_engine) SLEW_TARGET=$(SIZING_SLEW_imaging_engine) MAX_CHANGES=$(SIZING_MAX_CHANGES_imaging_engine) \
	    CHANGES=$@.new openroad -no_splash -exit flow/signoff_sizing.tcl > $(SIZING_DIR)/sizing.log 2>&1 || (tail -20 $(SIZING_DIR)/sizing.log; exit 1)
	@grep '^sizing:' $(SIZING_DIR)/sizing.log
	mv $@.new $@
build/imaging_engine/stamps/sizing: FORCE $(SIZING_DIR)/changes.txt build/imaging_engine/5_5_top_eco.odb $(imaging_engine_routed_views)
	@flow/stamp.sh $@ "$(imaging_engine_routed_settings)" $(SIZING_DIR)/changes.txt build/imaging_engine/5_5_top_eco.odb $(imaging_engine_routed_views) $(OPEN) flow/sizing_eco.tcl
build/imaging_engine/5_6_sizing.odb: build/imaging_engine/stamps/sizing
	$(imaging_engine_routed_env) CHANGES=$(SIZING_DIR)/changes.txt STAGE_INPUT=build/imaging_engine/5_5_top_eco.odb STAGE_OUTPUT=build/imaging_engine/5_6_sizing $(PNR) -log build/imaging_engine/5_6_sizing.log flow/sizing_eco.tcl

# The merged layout holds the partitions' own.
build/imaging_engine/6_final.gds: build/beam_partition/6_final.gds

# HAND-OFF
# The views of the whole block for chip integration, and of both levels
# gathered in one folder with their layouts and synthesized netlists.
.PHONY: imaging_engine-views handoff
imaging_engine-views: $(imaging_engine_VIEWS) build/imaging_engine/6_final.gds

HANDOFF_LEVELS := beam_partition imaging_engine
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$($(level)_VIEWS) build/$(level)/6_final.gds build/$(level)/1_synth.v) $(GRADE)
handoff: $(HANDOFF_FILES)
	@mkdir -p build/handoff
	cp $(GRADE) build/handoff/
	$(foreach level,$(HANDOFF_LEVELS),cp build/$(level)/6_final.gds build/handoff/$(level).gds && \
	    cp build/$(level)/1_synth.v build/handoff/$(level)_synth.v && cp $($(level)_VIEWS) build/handoff/ &&) true
	@ls -l build/handoff

# END-OF-LIFE SLACK
# Setup at the slow corner and hold at the fast one, each corner in a session
# of its own with the partition's view of that corner, tabled by capture
# clock in runs/.
build/imaging_engine/timing/eol_slow.json: build/imaging_engine/6_final.odb flow/routed_timing.tcl
	@mkdir -p build/imaging_engine/timing
	$(imaging_engine_env) LIBERTY="$(LIBERTY_SLOW_imaging_engine)" SIGNOFF_MODE=eol SIGNOFF_ROLE=slow PATH_DELAY=max SPEF=build/imaging_engine/6_final.spef STAGE_INPUT=build/imaging_engine/6_final.odb STAGE_OUTPUT=$(basename $@) $(PNR) -log $(basename $@).log flow/routed_timing.tcl
build/imaging_engine/timing/eol_fast.json: build/imaging_engine/6_final.odb flow/routed_timing.tcl
	@mkdir -p build/imaging_engine/timing
	$(imaging_engine_env) LIBERTY="$(LIBERTY_FAST_imaging_engine)" SIGNOFF_MODE=eol SIGNOFF_ROLE=fast PATH_DELAY=min SPEF=build/imaging_engine/6_final.spef STAGE_INPUT=build/imaging_engine/6_final.odb STAGE_OUTPUT=$(basename $@) $(PNR) -log $(basename $@).log flow/routed_timing.tcl
runs/imaging_engine_eol_slack.rst: build/imaging_engine/timing/eol_slow.json build/imaging_engine/timing/eol_fast.json flow/eol_slack.py
	python3 flow/eol_slack.py imaging_engine $(filter %.json,$^) > $@

.PHONY: imaging_engine-eol-slack
imaging_engine-eol-slack: runs/imaging_engine_eol_slack.rst

# RELEASE TABLES
# End-of-life slack of both levels and flat, and the clock trunk report,
# written into runs/ with the run that made them. The flat sessions come
# from make checks-timing, which takes long, so they are read as they stand
# and a missing or unfinished one fails the target.
RUN_SOURCE ?= the final layouts of commit $(shell git rev-parse --short HEAD)
EOL_LEVELS := beam_partition imaging_engine
EOL_TIMING := $(foreach level,$(EOL_LEVELS),build/$(level)/timing/eol_slow.json build/$(level)/timing/eol_fast.json)
.PHONY: eol-slack trunk-report eol-view-report
eol-slack: $(EOL_TIMING) flow/eol_slack_levels.py flow/eol_slack.py
	python3 flow/eol_slack_levels.py $(foreach level,$(EOL_LEVELS),--level $(level) build/$(level)/timing/eol_slow.json build/$(level)/timing/eol_fast.json) \
	    --flat build/checks/timing --source "$(RUN_SOURCE)" --out runs/eol_slack.rst

trunk-report: checks-trunks
	{ printf 'Clock trunks\n============\n\n.. figures from %s\n\n' "$(RUN_SOURCE)"; \
	  printf 'Copied by ``make trunk-report`` from the report of the trunk check (project\n'; \
	  printf 'checks document, "Clock trunks"), run on %s.\n\n::\n\n' "$(RUN_SOURCE)"; \
	  sed 's/^/    /' build/checks/trunks/report.txt; } > build/checks/trunks/report.rst
	cp build/checks/trunks/report.rst runs/clock_trunks.rst

eol-view-report: checks-eol-views
	{ printf 'End-of-life views\n=================\n\n.. figures from %s\n\n' "$(RUN_SOURCE)"; \
	  printf 'Copied by ``make eol-view-report`` from the report of the end-of-life view check\n'; \
	  printf '(project checks document, "End-of-life views"), run on %s.\n\n::\n\n' "$(RUN_SOURCE)"; \
	  sed 's/^/    /' build/checks/eol_views/report.txt; } > build/checks/eol_views/report.rst
	cp build/checks/eol_views/report.rst runs/eol_views.rst

# LAYOUT PICTURE
# The routed top, drawn by the open router's viewer at 6 um a pixel.
runs/imaging_engine_routed.png: build/imaging_engine/6_final.odb flow/picture.tcl
	@mkdir -p build/imaging_engine/picture
	QT_QPA_PLATFORM=offscreen LEF="$(LEF_imaging_engine)" PICTURE_DEF=build/imaging_engine/6_final.def PICTURE_PNG=$@ \
	    PICTURE_RESOLUTION=6 openroad -no_splash -exit flow/picture.tcl > build/imaging_engine/picture/log.txt 2>&1

# CONGESTION PICTURE
# The gcell edges that global routing left over their adjusted capacity
# after repair, drawn over the top's floorplan.
runs/imaging_engine_congestion.png: build/imaging_engine/5_1_global_route.odb flow/congestion_picture.py
	$(PYTHON_EXE) flow/congestion_picture.py --def build/imaging_engine/5_1_global_route.def \
	    --lef $(filter %beam_partition.lef,$(LEF_imaging_engine)) $(SRAM_LEF) \
	    --congestion build/imaging_engine/5_1_global_route.congestion.rpt --out $@

.PHONY: imaging_engine-picture
imaging_engine-picture: runs/imaging_engine_routed.png runs/imaging_engine_congestion.png
