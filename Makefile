.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include flow/ci.mk
include flow/checks.mk
include scripts/hold_census/census.mk

.PHONY: all
all: beam_partition-place imaging_engine-place

# SIGN-OFF
# Both levels from the committed files to GDS, the sign-off command on each,
# then the project's own checks. Every step runs, and the target fails at the
# end if any of them failed.
.PHONY: signoff
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory handoff || failed="$$failed build"; \
	for level in beam_partition imaging_engine; do \
	    signoff run -j $(THREADS) signoff/$$level.toml --out build/signoff/$$level || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi
