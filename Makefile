SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD_DIR ?= build
OPENROAD ?= openroad -exit -no_init -threads 4
YOSYS ?= yosys
export FLOW_HOME PDK_ROOT BUILD_DIR

# CI places without timing-driven placement or setup repair, which keeps its run near ten minutes.
PLACE_EFFORT ?= $(if $(filter ci ci-flow,$(MAKECMDGOALS)),ci,full)
export PLACE_EFFORT

DESIGN_demod_part ?= designs/demod_part.json
DESIGN_neiva_demod ?= design.json

PARTITION_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
PARTITION_VIEWS := $(BUILD_DIR)/demod_part/views
VIEW_CORNERS := slow fast typ

# The RTL file list of a level: its design file, or every file in rtl/ until that exists.
rtl_files = $(if $(wildcard $(DESIGN_$(1))),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_$(1))),$(sort $(wildcard rtl/*.sv)))

FLOW_LIB := flow/lib/common.tcl
CI_CHECK := flow/lib/ci_check.tcl

.PHONY: all place synth timing images ci-flow check-floorplan check-floorplan-fails views clean-flow FORCE
all: place

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and changes only when one of them does, so a stage reruns on
# a change of content and not of date.
define update_stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "$(STAMP_TEXT)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS SETTINGS
# ABC times every input from zero, and it folds an enable multiplexer into the logic ahead of it. Behind the top's
# stream ports the enables of its counters and queues arrive 4 ns late, and folded into a 32-bit carry chain they
# missed the period by 4 ns, so the top keeps each enable multiplexer as a cell in front of its flop.
ENABLE_MUXES_neiva_demod := 1

# STAGES
# $(call stages,LEVEL,MACROS,BLACK_BOXES,EXTRA_LINK_INPUTS)
define stages
$(BUILD_DIR)/$(1)/1_synth.stamp: private STAMP_TEXT = $(call rtl_files,$(1)) $(2) $(3) $(ENABLE_MUXES_$(1))
$(BUILD_DIR)/$(1)/1_synth.stamp: $(call rtl_files,$(1)) flow/lib/synth.tcl flow/lib/enable_mux.v flow/lib/link.tcl $(FLOW_LIB) flow/$(1)/setup.tcl $(4) FORCE
	$$(update_stamp)
$(BUILD_DIR)/$(1)/1_synth.odb: $(BUILD_DIR)/$(1)/1_synth.stamp
	BLOCK=$(1) MACROS="$(2)" BLACK_BOXES="$(3)" RTL_FILES="$(call rtl_files,$(1))" ABC_PERIOD_PS=8695 ENABLE_MUXES=$(ENABLE_MUXES_$(1)) \
	  $(YOSYS) -c flow/lib/synth.tcl -q -l $(BUILD_DIR)/$(1)/1_synth.log
	BLOCK=$(1) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/link.tcl > $(BUILD_DIR)/$(1)/1_link.log 2>&1

$(BUILD_DIR)/$(1)/2_scan.stamp: $(BUILD_DIR)/$(1)/1_synth.odb flow/lib/scan_replace.tcl $(FLOW_LIB) flow/$(1)/setup.tcl FORCE
	$$(update_stamp)
$(BUILD_DIR)/$(1)/2_scan.odb: $(BUILD_DIR)/$(1)/2_scan.stamp
	BLOCK=$(1) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/scan_replace.tcl > $(BUILD_DIR)/$(1)/2_scan.log 2>&1

$(BUILD_DIR)/$(1)/3_floorplan.stamp: $(BUILD_DIR)/$(1)/2_scan.odb flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl \
  $(FLOW_LIB) flow/$(1)/setup.tcl constraints/$(1)/func.sdc FORCE
	$$(update_stamp)
$(BUILD_DIR)/$(1)/3_floorplan.odb: $(BUILD_DIR)/$(1)/3_floorplan.stamp
	BLOCK=$(1) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/floorplan.tcl > $(BUILD_DIR)/$(1)/3_floorplan.log 2>&1

$(BUILD_DIR)/$(1)/4_pdn.stamp: $(BUILD_DIR)/$(1)/3_floorplan.odb flow/lib/pdn.tcl flow/$(1)/pdn.tcl $(FLOW_LIB) \
  flow/$(1)/setup.tcl FORCE
	$$(update_stamp)
$(BUILD_DIR)/$(1)/4_pdn.odb: $(BUILD_DIR)/$(1)/4_pdn.stamp
	BLOCK=$(1) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/pdn.tcl > $(BUILD_DIR)/$(1)/4_pdn.log 2>&1

$(BUILD_DIR)/$(1)/5_place.stamp: private STAMP_TEXT = $(PLACE_EFFORT)
$(BUILD_DIR)/$(1)/5_place.stamp: $(BUILD_DIR)/$(1)/4_pdn.odb flow/lib/place.tcl flow/lib/scan_stitch.tcl $(FLOW_LIB) \
  flow/$(1)/setup.tcl constraints/$(1)/func.sdc FORCE
	$$(update_stamp)
$(BUILD_DIR)/$(1)/5_place.odb: $(BUILD_DIR)/$(1)/5_place.stamp
	BLOCK=$(1) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/place.tcl > $(BUILD_DIR)/$(1)/5_place.log 2>&1

# Placed timing, one corner a session.
$(BUILD_DIR)/$(1)/5_place.%.timing.rpt: $(BUILD_DIR)/$(1)/5_place.odb flow/lib/report_timing.tcl
	BLOCK=$(1) STAGE=5_place CORNER=$$* PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/report_timing.tcl \
	  > $(BUILD_DIR)/$(1)/5_place.$$*.timing.log 2>&1
	grep '^timing:' $$@

# Layout picture of the placed level.
$(BUILD_DIR)/$(1)/place.png: $(BUILD_DIR)/$(1)/5_place.odb flow/lib/layout_def.tcl scripts/layout_image.py
	BLOCK=$(1) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/layout_def.tcl > $(BUILD_DIR)/$(1)/layout_def.log 2>&1
	klayout -zz -r scripts/layout_image.py -rd def=$(BUILD_DIR)/$(1)/5_place.def \
	  -rd lefs="$$$$(cat $(BUILD_DIR)/$(1)/5_place.lefs)" -rd png=$$@ -rd width=1000 > $(BUILD_DIR)/$(1)/layout_image.log 2>&1
	rm -f $(BUILD_DIR)/$(1)/5_place.def

.PHONY: synth-$(1) scan-$(1) floorplan-$(1) pdn-$(1) place-$(1) timing-$(1) image-$(1)
synth-$(1): $(BUILD_DIR)/$(1)/1_synth.odb
scan-$(1): $(BUILD_DIR)/$(1)/2_scan.odb
floorplan-$(1): $(BUILD_DIR)/$(1)/3_floorplan.odb
pdn-$(1): $(BUILD_DIR)/$(1)/4_pdn.odb
place-$(1): $(BUILD_DIR)/$(1)/5_place.odb
timing-$(1): $(BUILD_DIR)/$(1)/5_place.slow.timing.rpt $(BUILD_DIR)/$(1)/5_place.fast.timing.rpt
image-$(1): $(BUILD_DIR)/$(1)/place.png
endef

PARTITION_VIEW_FILES := $(PARTITION_VIEWS)/demod_part.lef $(foreach corner,$(VIEW_CORNERS),$(PARTITION_VIEWS)/demod_part_$(corner).lib)

$(eval $(call stages,demod_part,$(PARTITION_MACROS),,))
# The top reads the partition's SRAM views too: the partition's RTL is parsed, though kept as a black box.
$(eval $(call stages,neiva_demod,$(TOP_MACROS) $(PARTITION_MACROS),demod_part,$(PARTITION_VIEW_FILES)))

# CLOCK TREE AND GLOBAL ROUTE
# Partition only. The tree is built from the clock pins, and timing is repaired against the propagated clocks.
PART_DIR := $(BUILD_DIR)/demod_part

# The repair runs in a session of its own, which reads the SDC only once the tree is built.
$(PART_DIR)/6_cts.stamp: $(PART_DIR)/5_place.odb flow/lib/cts.tcl flow/lib/cts_repair.tcl flow/demod_part/clock.tcl \
  $(FLOW_LIB) flow/demod_part/setup.tcl constraints/demod_part/func.sdc FORCE
	$(update_stamp)
$(PART_DIR)/6_cts.odb: $(PART_DIR)/6_cts.stamp
	BLOCK=demod_part $(OPENROAD) flow/lib/cts.tcl > $(PART_DIR)/6_1_tree.log 2>&1
	BLOCK=demod_part $(OPENROAD) flow/lib/cts_repair.tcl > $(PART_DIR)/6_cts.log 2>&1
	grep -h '^cts:' $(PART_DIR)/6_1_tree.log $(PART_DIR)/6_cts.log

# Timing and clock latency after the tree, one corner a session.
$(PART_DIR)/6_cts.%.timing.rpt: $(PART_DIR)/6_cts.odb flow/lib/report_timing.tcl flow/lib/report_clock.tcl
	BLOCK=demod_part STAGE=6_cts CORNER=$* $(OPENROAD) flow/lib/report_clock.tcl > $(PART_DIR)/6_cts.$*.timing.log 2>&1
	grep -E '^(timing|latency):' $@

$(PART_DIR)/7_groute.stamp: $(PART_DIR)/6_cts.odb flow/lib/groute.tcl $(FLOW_LIB) flow/demod_part/setup.tcl \
  constraints/demod_part/func.sdc FORCE
	$(update_stamp)
$(PART_DIR)/7_groute.odb: $(PART_DIR)/7_groute.stamp
	BLOCK=demod_part $(OPENROAD) flow/lib/groute.tcl > $(PART_DIR)/7_groute.log 2>&1
	sed -n '/Final congestion report/,/^Total /p' $(PART_DIR)/7_groute.log | grep -E '^(Layer|Metal|Total)'

.PHONY: cts-demod_part groute-demod_part
cts-demod_part: $(PART_DIR)/6_cts.odb $(PART_DIR)/6_cts.slow.timing.rpt $(PART_DIR)/6_cts.fast.timing.rpt
groute-demod_part: $(PART_DIR)/7_groute.odb

synth: synth-demod_part synth-neiva_demod
place: place-demod_part place-neiva_demod
timing: timing-demod_part timing-neiva_demod
images: image-demod_part image-neiva_demod

# PARTITION VIEWS
# The top is placed against an abstract of the placed partition for now. Each Liberty view is written in a
# session with its corner alone, so that no view takes another corner's delays.
$(PARTITION_VIEWS)/views.stamp: $(BUILD_DIR)/demod_part/5_place.odb flow/lib/abstract.tcl constraints/demod_part/func.sdc FORCE
	$(update_stamp)
$(PARTITION_VIEWS)/demod_part.lef: $(PARTITION_VIEWS)/views.stamp
	mkdir -p $(PARTITION_VIEWS); BLOCK=demod_part CORNER=slow VIEW=lef $(OPENROAD) flow/lib/abstract.tcl > $(PARTITION_VIEWS)/lef.log 2>&1
$(PARTITION_VIEWS)/demod_part_%.lib: $(PARTITION_VIEWS)/views.stamp
	BLOCK=demod_part CORNER=$* VIEW=lib $(OPENROAD) flow/lib/abstract.tcl > $(PARTITION_VIEWS)/lib_$*.log 2>&1
views: $(PARTITION_VIEW_FILES)

# CHECKS
# CI: synthesis, floorplan and placement of the partition, then its constraints in both modes (an SDC warning
# fails), its macros, its supplies and its floorplan and scan targets.
ci-flow: $(BUILD_DIR)/demod_part/5_place.odb
	for mode in func shift; do \
	  BLOCK=demod_part MODE=$$mode $(OPENROAD) $(CI_CHECK) > $(BUILD_DIR)/demod_part/ci_$$mode.log 2>&1 \
	    || { cat $(BUILD_DIR)/demod_part/ci_$$mode.log; exit 1; }; \
	  grep -E '^ci:' $(BUILD_DIR)/demod_part/ci_$$mode.log; \
	done
	@! grep -E '^\[(WARNING|ERROR) STA-[0-9]+\]' $(BUILD_DIR)/demod_part/{3_floorplan,5_place,ci_func,ci_shift}.log
	$(MAKE) --no-print-directory check-floorplan LEVELS=demod_part

# Floorplan and scan targets of each level, at the floorplan (utilization) and after placement (chains).
LEVELS ?= demod_part neiva_demod
check-floorplan: $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/5_place.odb)
	for level in $(LEVELS); do \
	  for stage in 3_floorplan 5_place; do \
	    log=$(BUILD_DIR)/$$level/check_floorplan_$$stage.log; \
	    BLOCK=$$level STAGE=$$stage PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)' $$log; [ $$status -eq 0 ] || { grep -E '^FAIL:' $$log; exit 1; }; \
	  done; \
	done

# The check must refuse a partition whose flow setting routes above Metal5; this target passes only when it does.
check-floorplan-fails: $(BUILD_DIR)/demod_part/5_place.odb
	! BLOCK=demod_part FLOW_OVERRIDES="max_routing_layer TopMetal1" $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/demod_part/check_floorplan_fails.log 2>&1
	grep -E '^FAIL' $(BUILD_DIR)/demod_part/check_floorplan_fails.log

# Scan shift on each placed netlist: every chain must return its pattern after exactly its stitched length.
.PHONY: scan-sim scan-sim-fails four-state four-state-fails
scan-sim: $(BUILD_DIR)/demod_part/5_place.odb $(BUILD_DIR)/neiva_demod/5_place.odb
	PARTITION_VIEWS=$(PARTITION_VIEWS) python3 scripts/scan_shift_sim.py demod_part neiva_demod

# The simulation must fail when it expects chain 3 of the partition one flop longer than stitched.
scan-sim-fails: $(BUILD_DIR)/demod_part/5_place.odb
	mkdir -p $(BUILD_DIR)/scan_sim
	! PARTITION_VIEWS=$(PARTITION_VIEWS) python3 scripts/scan_shift_sim.py demod_part --skew-length 3 1 \
	  > $(BUILD_DIR)/scan_sim/fails.log 2>&1
	grep -E '^demod_part: SCAN (MISMATCH: chain 3 |CHAIN 3: .* [1-9][0-9]* mismatches)' $(BUILD_DIR)/scan_sim/fails.log

# Four-state gate simulation of both synthesized levels: no control output of the top may be unknown after reset.
four-state: $(BUILD_DIR)/demod_part/1_synth.odb $(BUILD_DIR)/neiva_demod/1_synth.odb
	scripts/four_state.sh $(BUILD_DIR)/four_state/run.log

# With both resets never asserted, the flops stay unknown and the check must fail.
four-state-fails: $(BUILD_DIR)/demod_part/1_synth.odb $(BUILD_DIR)/neiva_demod/1_synth.odb
	! scripts/four_state.sh $(BUILD_DIR)/four_state/fails.log +no_reset
	grep -E '^FOUR STATE FAIL: s_axis_tready is x' $(BUILD_DIR)/four_state/fails.log

clean-flow:
	rm -rf $(BUILD_DIR)/demod_part $(BUILD_DIR)/neiva_demod
include ci.mk
