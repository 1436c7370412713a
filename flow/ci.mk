# CONTINUOUS INTEGRATION
# The top's unit benches, the design and its testbench under the sign-off
# command, the partition's flow through global placement, its netlist proved
# against the RTL, the early sign-off of both levels and the floorplan check.
# Each step prints its duration under 'make ci'.
CI_STEPS := ci-units ci-signoff ci-flow ci-equiv ci-early ci-floorplan
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_SIGNOFF_JOBS ?= 12

.PHONY: ci $(CI_STEPS) ci-floorplan-fault
ci:
	@for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step || exit 1; \
	    echo "$$step: $$(( $$(date +%s) - start )) s"; \
	done

# UNIT BENCHES
# The reference model's own tests, the top's units against their golden
# models, and the register port's crossing under resets at every phase of
# the core clock.
CI_UNITS := top reg_if ray tracker compound

ci-units:
	python3 -m unittest model.test_model
	@for unit in $(CI_UNITS); do \
	    echo "unit bench $$unit"; \
	    bash tests/unit/$$unit/run.sh || exit 1; \
	done

ci-signoff:
	signoff run -j $(CI_SIGNOFF_JOBS) signoff/beam_partition.toml --only $(CI_SIGNOFF_CHECKS) --out build/signoff/ci_beam_partition
	signoff run -j $(CI_SIGNOFF_JOBS) signoff/imaging_engine.toml --only $(CI_SIGNOFF_CHECKS) --out build/signoff/ci_imaging_engine

# A stage that fails its checks stops here: unconstrained endpoints, names
# that match nothing, misplaced macros and supplies that reach no pin.
ci-flow: build/beam_partition/3_1_global_place.odb
	@mkdir -p build/beam_partition/ci
	$(beam_partition_env) STAGE_INPUT=build/beam_partition/3_1_global_place.odb STAGE_OUTPUT=build/beam_partition/ci/checks $(PNR) -log build/beam_partition/ci/checks.log flow/ci_checks.tcl
	$(LOG_CHECK) build/beam_partition/synth/log.txt build/beam_partition/ci/checks.log

ci-equiv: build/beam_partition/3_1_global_place.odb
	@mkdir -p build/beam_partition/ci
	$(beam_partition_env) STAGE_INPUT=build/beam_partition/3_1_global_place.odb STAGE_OUTPUT=build/beam_partition/ci/netlist $(PNR) -log build/beam_partition/ci/netlist.log flow/write_netlist.tcl
	$(EQUIV) beam_partition build/beam_partition/synth/files.f build/beam_partition/ci/netlist.v build/beam_partition/synth/stages build/beam_partition/equiv "clk_core clk_sample"

# The top is judged with the placed partition's views, so that its paths into
# and out of the partitions are timed too.
ci-early: build/beam_partition/3_2_detail_place.odb build/imaging_engine/1_synth.v beam_partition-views
	signoff run -j $(THREADS) signoff/beam_partition.toml --early build/beam_partition/3_2_detail_place.def --out build/signoff/early_beam_partition
	signoff run -j $(THREADS) signoff/imaging_engine.toml --early build/imaging_engine/1_synth.v -D partition_views=build/beam_partition/abstract --out build/signoff/early_imaging_engine

ci-floorplan: build/beam_partition/3_2_detail_place.odb build/imaging_engine/3_2_detail_place.odb
	python3 scripts/check_floorplan.py --level beam_partition --def build/beam_partition/3_2_detail_place.def --lef $(LEF_beam_partition)
	python3 scripts/check_floorplan.py --level imaging_engine --def build/imaging_engine/3_2_detail_place.def --lef $(LEF_imaging_engine)

# The floorplan check must fail on a partition with a turned RF buffer and a
# sample pin on the wrong edge.
ci-floorplan-fault: build/beam_partition/3_2_detail_place.odb
	sh scripts/check_floorplan_fault.sh build/beam_partition/3_2_detail_place.def $(LEF_beam_partition)
