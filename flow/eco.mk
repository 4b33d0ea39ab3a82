# RELEASE 1.2 SETTINGS RELOAD ECO
# The release RTL and benches stay as they are. The patches in eco/ are applied to a copy, which is synthesized
# and patched into each level's release database.
ECO_DIR := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(ECO_SRC)/applied.stamp: private STAMP_TEXT = $(ECO_PATCHES)
$(ECO_SRC)/applied.stamp: $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/*.sv)) FORCE
	$(update_stamp)

# A patch that needs fuzz or offsets fails. The list of the copy's checksums is the target, so that a stage
# behind it reruns when the patched content changes.
$(ECO_SRC)/applied: $(ECO_SRC)/applied.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_SRC)/patch.log 2>&1 \
	    || { cat $(ECO_SRC)/patch.log; echo "eco: $$patch does not apply cleanly"; exit 1; }; \
	  ! grep -E '^Hunk .* (with fuzz|offset)' $(ECO_SRC)/patch.log || { echo "eco: $$patch applies only with offset or fuzz"; exit 1; }; \
	done
	cd $(ECO_SRC) && md5sum rtl/*.sv tb/*.sv > applied

eco_rtl_files = $(addprefix $(ECO_SRC)/,$(call rtl_files,$(1)))

# $(call eco_synth,LEVEL,MACROS,BLACK_BOXES)
define eco_synth
$(ECO_DIR)/$(1)/1_synth.stamp: private STAMP_TEXT = $(call rtl_files,$(1)) $(2) $(3) $(ENABLE_MUXES_$(1))
$(ECO_DIR)/$(1)/1_synth.stamp: $(ECO_SRC)/applied flow/lib/synth.tcl flow/lib/enable_mux.v $(FLOW_LIB) flow/$(1)/setup.tcl FORCE
	$$(update_stamp)
$(ECO_DIR)/$(1)/1_synth.v: $(ECO_DIR)/$(1)/1_synth.stamp
	BLOCK=$(1) BUILD_DIR=$(ECO_DIR) MACROS="$(2)" BLACK_BOXES="$(3)" RTL_FILES="$(call eco_rtl_files,$(1))" ABC_PERIOD_PS=8695 \
	  ENABLE_MUXES=$(ENABLE_MUXES_$(1)) $(YOSYS) -c flow/lib/synth.tcl -q -l $(ECO_DIR)/$(1)/1_synth.log
endef

$(eval $(call eco_synth,demod_part,$(PARTITION_MACROS),))
$(eval $(call eco_synth,neiva_demod,$(TOP_MACROS) $(PARTITION_MACROS),demod_part))

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_DIR)/demod_part/1_synth.v $(ECO_DIR)/neiva_demod/1_synth.v

# SETTINGS HANDSHAKE PROOF
# settings_transfer at a width of 2 with free clocks, resets and first synchronizer stages. Every property must
# hold on the patched module, and the release 1.1 module must give a counterexample, whose event table is kept in
# tests/cases/settings_proof.
PROOF_DIR := $(BUILD_DIR)/proof
SETTINGS_CEX := tests/cases/settings_proof/release_1_1_cex.txt
.PHONY: proof-settings proof-settings-fails settings-cex
proof-settings: $(ECO_SRC)/applied
	scripts/settings_proof.sh $(PROOF_DIR)/patched $(ECO_SRC)/rtl/settings_transfer.sv pass
	scripts/settings_proof.sh $(PROOF_DIR)/release rtl/settings_transfer.sv fail

# The proof must fail when it expects the release module to pass.
proof-settings-fails:
	! scripts/settings_proof.sh $(PROOF_DIR)/release_expect_pass rtl/settings_transfer.sv pass > $(PROOF_DIR)/fails.log 2>&1
	grep -E '^SETTINGS PROOF FAIL: expected pass on rtl/settings_transfer.sv, got FAIL' $(PROOF_DIR)/fails.log

settings-cex: scripts/proof_trace.py
	scripts/settings_proof.sh $(PROOF_DIR)/release_data rtl/settings_transfer.sv fail data
	mkdir -p $(dir $(SETTINGS_CEX))
	python3 scripts/proof_trace.py $(PROOF_DIR)/release_data/settings_transfer_prove/engine_0/trace.vcd $(SETTINGS_CEX)
