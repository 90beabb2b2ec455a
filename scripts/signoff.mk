# Whole sign-off: both levels to GDS, the sign-off command on the partition
# and then on the top, then the own checks. The top's levels check reads the
# partition's report, so the partition runs first. Its sign-off only reads
# the partition's layout, so it runs beside the top's layout. Every step runs
# even when one before it fails; the target fails if any did.

SIGNOFF_FLAGS ?=
# Cores for each level's sign-off. The partition's runs beside the top's
# layout, which takes THREADS of them.
SIGNOFF_CORES_tsch_port ?= 6
SIGNOFF_CORES_cresset_tsch ?= 14
SIGNOFF_LEVELS := tsch_port cresset_tsch
signoff-out = $(BUILD)/signoff/$(if $(filter tsch_port,$1),port_full,top_full)

.PHONY: signoff signoff-layouts signoff-tsch_port signoff-cresset_tsch

signoff:
	@failed=""; submake="$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory"; \
	  $$submake gds-port || failed="$$failed gds-port"; \
	  $$submake signoff-tsch_port & port=$$!; \
	  $$submake gds-top || failed="$$failed gds-top"; \
	  wait $$port || failed="$$failed signoff-tsch_port"; \
	  for step in signoff-cresset_tsch own-checks; do \
	  $$submake $$step || failed="$$failed $$step"; done; \
	  if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; echo "signoff: every step passed"

signoff-layouts: gds-port
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory gds-top

# A level passes here only with SIGNOFF PASS; OPEN and PARTIAL print the
# open rows and fail the step.
$(foreach level,$(SIGNOFF_LEVELS),signoff-$(level)): signoff-%:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES_$*) $(SIGNOFF_FLAGS) --out $(call signoff-out,$*) | tee $(call signoff-out,$*).log
	@tail -n 1 $(call signoff-out,$*).log | grep -q '^SIGNOFF PASS' || { echo "$*: not signed off"; exit 1; }
