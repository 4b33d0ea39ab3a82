# RELEASE 1.2
# The release RTL and benches stay as they are. The patches in eco/ are applied to a copy, from which both levels
# are synthesized and laid out with the release's stage rules and settings, in a make of their own with the build
# folder build/eco and the design files designs/LEVEL_eco.json.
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

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# LAYOUTS
# Every stage runs in the inner make, whose rules decide what is out of date. ECO_LAYOUT marks that make, in which
# these targets are not defined again.
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) ECO_LAYOUT=1 DESIGN_demod_part=designs/demod_part_eco.json \
  DESIGN_neiva_demod=designs/neiva_demod_eco.json
ECO_PART_DIR := $(ECO_DIR)/demod_part
ECO_TOP_DIR := $(ECO_DIR)/neiva_demod

.PHONY: eco-layouts eco-layout-demod_part eco-layout-neiva_demod eco-images eco-handoff eco-handoff-demod_part
.PHONY: eco-handoff-neiva_demod eco-own-checks eco-own-checks-fail eco-integration-timing
ifndef ECO_LAYOUT
eco-layouts: eco-layout-demod_part eco-layout-neiva_demod eco-images

eco-layout-demod_part: eco-src
	+$(ECO_MAKE) final-demod_part gds-demod_part views

# The top's inner make starts once the partition's hand-off is written, so that no two inner makes walk the
# partition's stamps at once.
eco-layout-neiva_demod: eco-handoff-demod_part
	+$(ECO_MAKE) final-neiva_demod gds-neiva_demod

eco-images: eco-layout-neiva_demod
	+$(ECO_MAKE) $(ECO_PART_DIR)/place.png $(ECO_PART_DIR)/final.png $(ECO_TOP_DIR)/final.png $(ECO_TOP_DIR)/block.png

# Hand-off views of both levels in build/eco/handoff/LEVEL.
eco-handoff: eco-handoff-demod_part eco-handoff-neiva_demod

eco-handoff-demod_part: eco-layout-demod_part
	+$(ECO_MAKE) handoff-demod_part

eco-handoff-neiva_demod: eco-layout-neiva_demod
	+$(ECO_MAKE) handoff-neiva_demod

# The project's own checks on the release 1.2 layouts, and each of them refusing a bad input there.
eco-own-checks: eco-handoff
	+$(ECO_MAKE) -k $(OWN_CHECKS)

eco-own-checks-fail: eco-handoff
	+$(ECO_MAKE) -k own-checks-fail

# Tables of the integration notes and the partition budgets from the release 1.2 layouts' flat timing.
eco-integration-timing:
	+$(ECO_MAKE) eco-integration-tables

else
.PHONY: eco-integration-tables
eco-integration-tables: scripts/flat_excerpt.py
	$(FLAT_EXCERPT) $(FLAT_DIR) --layouts "release 1.2 layouts (runs/r18_status_copies.rst)" \
	  --make-target eco-integration-timing --integration-table doc/integration_timing.inc \
	  --slack-table doc/budgets_slack.inc --slack-target eco-integration-timing
endif

# DRIVE ECO OF THE TOP
# In the inner make, the release 1.2 top's sizing stage ends with the drive ECO (flow/eco/drive_eco.tcl), which
# mends the slew and capacitance violations that its extraction shows.
ifdef ECO_LAYOUT
$(BUILD_DIR)/neiva_demod/10_size.stamp: flow/eco/size_drive.sh flow/eco/drive_eco.tcl flow/lib/drive_repair.tcl
$(BUILD_DIR)/neiva_demod/10_size.odb: SIZE_COMMAND = flow/eco/size_drive.sh $(OPENROAD_ROUTE)
endif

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
	mkdir -p $(PROOF_DIR)
	! scripts/settings_proof.sh $(PROOF_DIR)/release_expect_pass rtl/settings_transfer.sv pass > $(PROOF_DIR)/fails.log 2>&1
	grep -E '^SETTINGS PROOF FAIL: expected pass on rtl/settings_transfer.sv, got FAIL' $(PROOF_DIR)/fails.log

settings-cex: scripts/proof_trace.py
	scripts/settings_proof.sh $(PROOF_DIR)/release_data rtl/settings_transfer.sv fail data
	mkdir -p $(dir $(SETTINGS_CEX))
	python3 scripts/proof_trace.py $(PROOF_DIR)/release_data/settings_transfer_prove/engine_0/trace.vcd $(SETTINGS_CEX)
