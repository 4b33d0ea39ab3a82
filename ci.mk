# Checks run on every landing: model self-test, bench, flow to placement of the partition, early constraint runs.
SIGNOFF_JOBS ?= 8
CI_OUT := $(BUILD_DIR)/signoff

.PHONY: ci ci-bench ci-early ci-eco vectors model-check

vectors:
	$(MAKE) -f model/model.mk vectors

model-check:
	$(MAKE) -f model/model.mk model-check

ci-bench:
	signoff run signoff/demod_part.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/demod_part.ci
	signoff run signoff/neiva_demod.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/neiva_demod.ci

ci-early: $(BUILD_DIR)/demod_part/5_place.odb $(BUILD_DIR)/neiva_demod/1_synth.v $(PARTITION_VIEW_FILES)
	signoff run signoff/demod_part.toml --early $(BUILD_DIR)/demod_part/5_place.odb -j $(SIGNOFF_JOBS) --out $(CI_OUT)/demod_part.early
	signoff run signoff/neiva_demod.toml --early $(BUILD_DIR)/neiva_demod/1_synth.v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/neiva_demod.early

# Release 1.2: the patches apply cleanly, the patched benches pass, and the settings handshake proof holds on the
# patched module and fails on release 1.1.
ci-eco: $(ECO_SRC)/applied
	signoff run signoff/demod_part_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/demod_part_eco.ci
	signoff run signoff/neiva_demod_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/neiva_demod_eco.ci
	$(MAKE) --no-print-directory proof-settings proof-settings-fails

ci: model-check ci-bench ci-flow ci-early check-kept-registers equiv-rtl ci-eco
