# RELEASE 1.3: COMPACT DERIVATIVE
# The release's design laid out again on a 62% outline. Its stages are the release's stage rules in a make of their
# own, with the build folder build/compact, the derivative's design files (release 1.2's sources from make eco-src)
# and FLOW_VARIANT = compact, under which the stage scripts read flow/compact/LEVEL/NAME.tcl in place of the
# release's flow/LEVEL/NAME.tcl where it exists (flow/compact/run.tcl). The release's files and stages stay as
# they are.
COMPACT_DIR := $(BUILD_DIR)/compact
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(COMPACT_DIR) FLOW_VARIANT=compact \
  DESIGN_demod_part=designs/demod_part_compact.json DESIGN_neiva_demod=designs/neiva_demod_compact.json \
  OPENROAD="flow/compact/openroad.sh 4" OPENROAD_ROUTE="flow/compact/openroad.sh 8" STA="flow/compact/sta.sh 4" \
  SIZE_COMMAND="flow/compact/size_rounds.sh 8" SIZE_FILES="flow/compact/size_rounds.sh flow/compact/size.tcl"
COMPACT_PART_DIR := $(COMPACT_DIR)/demod_part
COMPACT_TOP_DIR := $(COMPACT_DIR)/neiva_demod

.PHONY: compact compact-demod_part compact-neiva_demod compact-place compact-groute-trial handoff-compact
.PHONY: compact-images compact-own-checks

ifeq ($(FLOW_VARIANT),)
# Every stage of the derivative runs in the inner make; its rules decide what is out of date.
compact: compact-demod_part compact-neiva_demod compact-images

compact-demod_part: eco-src
	+$(COMPACT_MAKE) final-demod_part gds-demod_part views

compact-neiva_demod: compact-demod_part
	+$(COMPACT_MAKE) final-neiva_demod gds-neiva_demod

compact-images: compact-neiva_demod
	+$(COMPACT_MAKE) $(COMPACT_PART_DIR)/place.png $(COMPACT_PART_DIR)/final.png $(COMPACT_TOP_DIR)/final.png \
	  $(COMPACT_TOP_DIR)/block.png

# The partition placed, for the global-route trial and CI's floorplan check.
compact-place: eco-src
	+$(COMPACT_MAKE) place-demod_part

# GLOBAL-ROUTE TRIAL
# The placed partition routed globally with the derivative's layer adjustments, no detailed route: overflow,
# usage per layer over the whole core and over the lane and matched-filter region, and a congestion map.
compact-groute-trial: compact-place
	+$(COMPACT_MAKE) $(COMPACT_PART_DIR)/groute_trial/trial.rpt

# Hand-off views of both levels in build/compact/handoff/LEVEL.
handoff-compact: compact
	+$(COMPACT_MAKE) handoff-demod_part handoff-neiva_demod

# Tables of the integration notes from the compact layouts' flat timing.
.PHONY: compact-integration-timing
compact-integration-timing:
	+$(COMPACT_MAKE) integration-timing-compact

# The project's own checks on the compact layouts.
compact-own-checks: handoff-compact
	+$(COMPACT_MAKE) -k $(OWN_CHECKS)

# SIGN-OFF
# The derivative's layouts from the committed sources, the sign-off tool on each level, then the own checks, as
# make signoff-eco does for release 1.2: the partition's sign-off runs while the top is built, and the top's waits
# for it, since its levels check reads the partition's verdict. make signoff runs these parts beside the other
# configurations'.
.PHONY: signoff-compact signoff-compact-parts signoff-demod_part_compact signoff-neiva_demod_compact
.PHONY: signoff-compact-own-checks
signoff-compact:
	$(call signoff_parts,signoff-compact-parts,$(SIGNOFF_COMPACT_PARTS),3)

signoff-compact-parts: signoff-demod_part_compact signoff-neiva_demod_compact signoff-compact-own-checks

signoff-demod_part_compact: compact-demod_part
	signoff run signoff/demod_part_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/demod_part_compact; \
	  echo $$? > $(SIGNOFF_OUT)/demod_part_compact.status

signoff-neiva_demod_compact: compact-neiva_demod signoff-demod_part_compact
	signoff run signoff/neiva_demod_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/neiva_demod_compact; \
	  echo $$? > $(SIGNOFF_OUT)/neiva_demod_compact.status

signoff-compact-own-checks: handoff-compact
	$(MAKE) --no-print-directory compact-own-checks; echo $$? > $(SIGNOFF_OUT)/compact-own-checks.status
endif

# In the inner make only.
ifeq ($(FLOW_VARIANT),compact)
# The top's stages after the link read the partition's views too, as in the speed grade (flow/grade125.mk), so
# that a partition built again gives a top built again on its views.
$(foreach stage,5_place 6_cts 7_groute 9_eco 10_size,$(eval $(BUILD_DIR)/neiva_demod/$(stage).stamp: $(PARTITION_VIEW_FILES)))

# The integration notes' clock, port and tolerance tables of the compact layouts, from their flat timing run.
.PHONY: integration-timing-compact
integration-timing-compact: scripts/flat_excerpt.py
	$(FLAT_EXCERPT) $(FLAT_DIR) --layouts "compact layouts (runs/r18_status_copies.rst)" --make-target compact-integration-timing \
	  --integration-table doc/integration_timing_compact.inc

$(BUILD_DIR)/demod_part/groute_trial/trial.rpt: $(BUILD_DIR)/demod_part/5_place.odb flow/compact/groute_trial.tcl \
  scripts/congestion_map.py $(call variant_files,demod_part,route.tcl setup.tcl)
	mkdir -p $(@D)
	BLOCK=demod_part TRIAL_DIR=$(@D) $(OPENROAD) flow/compact/groute_trial.tcl > $(@D)/trial.log 2>&1 \
	  || { tail -n 20 $(@D)/trial.log; exit 1; }
	python3 scripts/congestion_map.py $(@D)/gcells.tsv $(@D)/region.txt $(@D)/congestion.png > $(@D)/map.log
	grep -h '^trial:' $(@D)/trial.log $(@D)/map.log | tee $@
endif
