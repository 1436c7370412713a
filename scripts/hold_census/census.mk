# HOLD AND REPAIR CENSUS
# The top's hold cells and repair buffers in a finished build, by endpoint
# class and by the stage that added them, with hold before repair (hold
# cells taken out, placement estimate) and after it, in the flow's timer
# and in sign-off's. CENSUS_BUILD names the build and CENSUS_SIGNOFF its
# sign-off output; the tables go to build/hold_census/tables.rst.
CENSUS_BUILD ?= build
CENSUS_SIGNOFF ?= $(CENSUS_BUILD)/signoff/imaging_engine
CENSUS := build/hold_census
CENSUS_FINAL := $(CENSUS_BUILD)/imaging_engine/6_final
census_liberty_fast = $(LIB_FAST) $(SRAM_LIB_FAST) $(CENSUS_BUILD)/beam_partition/views/beam_partition_fast.lib
census_liberty_slow = $(LIB_SLOW) $(SRAM_LIB_SLOW) $(CENSUS_BUILD)/beam_partition/views/beam_partition_slow.lib
census_signoff_memory = $(CENSUS_SIGNOFF)/liberty$(SRAM_LIB_FAST)

# Each run: name, corner, mode, hold cells out (1) or not, parasitics.
CENSUS_RUNS := stripped_eol_fast:fast:eol:1: stripped_eol_slow:slow:eol:1: stripped_shift_fast:fast:shift:1: \
    final_eol_fast:fast:eol:0:$(CENSUS_FINAL).spef final_eol_slow:slow:eol:0:$(CENSUS_FINAL).spef \
    final_shift_fast:fast:shift:0:$(CENSUS_FINAL).spef \
    crossed_eol_fast:fast:eol:0:$(CENSUS_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

.PHONY: hold-census
hold-census:
	@mkdir -p $(CENSUS)
	@for run in $(CENSUS_RUNS); do \
	    set -- $$(echo $$run | tr : ' '); \
	    liberty="$(census_liberty_fast)"; [ $$2 = slow ] && liberty="$(census_liberty_slow)"; \
	    LEVEL=imaging_engine SDC=constraints/imaging_engine.sdc LIBERTY="$$liberty" SIGNOFF_MODE=$$3 SIGNOFF_ROLE=$$2 \
	        STRIP_HOLD=$$4 SPEF=$$5 STAGE_INPUT=$(CENSUS_FINAL).odb OUTPUT=$(CENSUS)/$$1.json \
	        $(PNR) -log $(CENSUS)/$$1.log scripts/hold_census/flow_hold.tcl > /dev/null || exit 1; \
	    python3 scripts/hold_census/path_table.py $(CENSUS)/$$1.json $(CENSUS)/$$1.tsv || exit 1; \
	done
	@for mode in eol shift; do \
	    LIBERTY="$(LIB_FAST) $(census_signoff_memory) $(CENSUS_BUILD)/beam_partition/views/beam_partition_fast.lib" \
	        SIGNOFF_ODB=$(CENSUS_SIGNOFF)/layout/final.odb SPEF=$(CENSUS_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	        SDC=constraints/imaging_engine.sdc SIGNOFF_MODE=$$mode SIGNOFF_ROLE=fast SIGNOFF_CORNER=fast_1p32V_m40C \
	        OUTPUT=$(CENSUS)/signoff_$${mode}_fast.json openroad -threads $(THREADS) -no_splash -exit \
	        scripts/hold_census/signoff_hold.tcl > $(CENSUS)/signoff_$${mode}_fast.log 2>&1 || exit 1; \
	    python3 scripts/hold_census/path_table.py $(CENSUS)/signoff_$${mode}_fast.json $(CENSUS)/signoff_$${mode}_fast.tsv || exit 1; \
	done
	LEVEL=imaging_engine SDC=constraints/imaging_engine.sdc LIBERTY="$(census_liberty_fast)" STAGE_INPUT=$(CENSUS_FINAL).odb \
	    OUTPUT=$(CENSUS)/trace.tsv $(PNR) -log $(CENSUS)/trace.log scripts/hold_census/hold_trace.tcl > /dev/null
	LEVEL=imaging_engine SDC=constraints/imaging_engine.sdc LIBERTY="$(census_liberty_slow)" SIGNOFF_MODE=eol SIGNOFF_ROLE=slow \
	    STAGE_INPUT=$(CENSUS_FINAL).odb OUTPUT=$(CENSUS)/repair_reasons.tsv $(PNR) -log $(CENSUS)/repair_reasons.log \
	    scripts/hold_census/repair_reasons.tcl > /dev/null
	python3 scripts/hold_census/stage_cells.py $(CENSUS_BUILD)/imaging_engine --out $(CENSUS)/stage_cells.tsv
	python3 scripts/hold_census/census.py --folder $(CENSUS) --def $(CENSUS_FINAL).def --cells $(CENSUS)/hold_cells.tsv \
	    --repairs $(CENSUS)/repair_reasons.tsv --dissect "scan hops" --dissect "register to register, clk_core" \
	    --dissect "memory inputs" > $(CENSUS)/tables.rst
