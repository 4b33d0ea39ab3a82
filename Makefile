SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD_DIR ?= build
OPENROAD ?= openroad -exit -no_init -threads 4
YOSYS ?= yosys
export FLOW_HOME PDK_ROOT BUILD_DIR

# CI (make ci, ci-flow and the parts ci-part-*) places without timing-driven placement or setup repair, which keeps
# its placement to a few minutes, and writes the partition's views from its placement.
VIEW_STAGE ?= $(if $(filter ci ci-%,$(MAKECMDGOALS)),5_place,final)
PLACE_EFFORT ?= $(if $(filter ci ci-%,$(MAKECMDGOALS)),ci,full)
export PLACE_EFFORT

# The sizing stage's command and the files that it reads besides the release's; a derivative may run its rounds in
# sessions of their own (flow/compact.mk).
SIZE_COMMAND ?= $(OPENROAD_ROUTE) flow/lib/size.tcl
SIZE_FILES ?=

DESIGN_demod_part ?= designs/demod_part.json
DESIGN_neiva_demod ?= design.json

PARTITION_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
PARTITION_VIEWS := $(BUILD_DIR)/demod_part/views
VIEW_CORNERS := slow fast typ

# The RTL file list of a level: its design file, or every file in rtl/ until that exists.
rtl_files = $(if $(wildcard $(DESIGN_$(1))),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_$(1))),$(sort $(wildcard rtl/*.sv)))

FLOW_LIB := flow/lib/common.tcl$(if $(FLOW_VARIANT), flow/$(FLOW_VARIANT)/run.tcl flow/$(FLOW_VARIANT)/openroad.sh)
# A derivative of the release (FLOW_VARIANT) reads flow/VARIANT/LEVEL/NAME.tcl in place of flow/LEVEL/NAME.tcl
# where that file exists, and flow/VARIANT/LEVEL/hooks/SCRIPT after flow/lib/common.tcl in the stage script SCRIPT
# (flow/compact/run.tcl). Without FLOW_VARIANT both give nothing, so the release stages' inputs stay as they are.
variant_files = $(if $(FLOW_VARIANT),$(wildcard $(addprefix flow/$(FLOW_VARIANT)/$(1)/,$(2))))
variant_hooks = $(call variant_files,$(1),$(addprefix hooks/,$(2)))
# A derivative's constraints, constraints/VARIANT/LEVEL/func.sdc, where it has its own (flow/grade125/run.tcl).
variant_sdc = $(if $(FLOW_VARIANT),$(wildcard constraints/$(FLOW_VARIANT)/$(1)/func.sdc))
SYNTH_SCRIPT := $(if $(FLOW_VARIANT),flow/$(FLOW_VARIANT)/synth.tcl,flow/lib/synth.tcl)
CI_CHECK := flow/lib/ci_check.tcl

.PHONY: all handoff place synth timing images ci-flow check-floorplan check-floorplan-fails views clean-flow FORCE
all: eco-handoff

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and changes only when one of them does, so a stage reruns on
# a change of content and not of date. Makes that run side by side (the sign-off of several configurations, and
# the recursive makes of their own checks) write the same stamp, the shared sources' among them, so each writes its
# own temporary file and renames it into place.
define update_stamp
	@mkdir -p $(@D) && new=$$(mktemp $@.new.XXXXXX) && { md5sum $(filter-out FORCE,$^); echo "$(STAMP_TEXT)"; } > $$new \
	  && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# SYNTHESIS SETTINGS
# ABC times every input from zero, and it folds an enable multiplexer into the logic ahead of it. Behind the top's
# stream ports the enables of its counters and queues arrive 4 ns late, and folded into a 32-bit carry chain they
# missed the period by 4 ns, so the top keeps each enable multiplexer as a cell in front of its flop.
ENABLE_MUXES_neiva_demod := 1

# The SRAM whose output registers the placement picture shows.
SRAM_PICTURE_demod_part := u_bm.u_mem
SRAM_PICTURE_neiva_demod := u_cand.u_mem

# STAGES
# $(call stages,LEVEL,MACROS,BLACK_BOXES,EXTRA_LINK_INPUTS)
define stages
$(BUILD_DIR)/$(1)/1_synth.stamp: private STAMP_TEXT = $(call rtl_files,$(1)) $(2) $(3) $(ENABLE_MUXES_$(1))
$(BUILD_DIR)/$(1)/1_synth.stamp: $(call rtl_files,$(1)) flow/lib/synth.tcl $(if $(FLOW_VARIANT),$(SYNTH_SCRIPT)) flow/lib/enable_mux.v $(FLOW_LIB) flow/$(1)/setup.tcl $(call variant_files,$(1),setup.tcl) FORCE
	$$(update_stamp)
$(BUILD_DIR)/$(1)/1_synth.v: $(BUILD_DIR)/$(1)/1_synth.stamp
	BLOCK=$(1) MACROS="$(2)" BLACK_BOXES="$(3)" RTL_FILES="$(call rtl_files,$(1))" ABC_PERIOD_PS=8695 ENABLE_MUXES=$(ENABLE_MUXES_$(1)) \
	  $(YOSYS) -c $(SYNTH_SCRIPT) -q -l $(BUILD_DIR)/$(1)/1_synth.log

# The netlist is linked with the macros' views, at the top the routed partition's too.
$(BUILD_DIR)/$(1)/1_link.stamp: $(BUILD_DIR)/$(1)/1_synth.v flow/lib/link.tcl $(call variant_hooks,$(1),link.tcl) $(FLOW_LIB) flow/$(1)/setup.tcl $(call variant_files,$(1),setup.tcl) $(4) FORCE
	$$(update_stamp)
$(BUILD_DIR)/$(1)/1_synth.odb: $(BUILD_DIR)/$(1)/1_link.stamp
	BLOCK=$(1) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/link.tcl > $(BUILD_DIR)/$(1)/1_link.log 2>&1

$(BUILD_DIR)/$(1)/2_scan.stamp: $(BUILD_DIR)/$(1)/1_synth.odb flow/lib/scan_replace.tcl $(call variant_hooks,$(1),scan_replace.tcl) $(FLOW_LIB) flow/$(1)/setup.tcl $(call variant_files,$(1),setup.tcl) FORCE
	$$(update_stamp)
$(BUILD_DIR)/$(1)/2_scan.odb: $(BUILD_DIR)/$(1)/2_scan.stamp
	BLOCK=$(1) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/scan_replace.tcl > $(BUILD_DIR)/$(1)/2_scan.log 2>&1

$(BUILD_DIR)/$(1)/3_floorplan.stamp: $(BUILD_DIR)/$(1)/2_scan.odb flow/lib/floorplan.tcl $(call variant_hooks,$(1),floorplan.tcl) flow/$(1)/floorplan.tcl $(call variant_files,$(1),floorplan.tcl pins.tcl) \
  $(FLOW_LIB) flow/$(1)/setup.tcl $(call variant_files,$(1),setup.tcl) constraints/$(1)/func.sdc $(call variant_sdc,$(1)) FORCE
	$$(update_stamp)
$(BUILD_DIR)/$(1)/3_floorplan.odb: $(BUILD_DIR)/$(1)/3_floorplan.stamp
	BLOCK=$(1) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/floorplan.tcl > $(BUILD_DIR)/$(1)/3_floorplan.log 2>&1

$(BUILD_DIR)/$(1)/4_pdn.stamp: $(BUILD_DIR)/$(1)/3_floorplan.odb flow/lib/pdn.tcl $(call variant_hooks,$(1),pdn.tcl) flow/$(1)/pdn.tcl $(call variant_files,$(1),pdn.tcl) $(FLOW_LIB) \
  flow/$(1)/setup.tcl $(call variant_files,$(1),setup.tcl) FORCE
	$$(update_stamp)
$(BUILD_DIR)/$(1)/4_pdn.odb: $(BUILD_DIR)/$(1)/4_pdn.stamp
	BLOCK=$(1) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/pdn.tcl > $(BUILD_DIR)/$(1)/4_pdn.log 2>&1

$(BUILD_DIR)/$(1)/5_place.stamp: private STAMP_TEXT = $(PLACE_EFFORT)
$(BUILD_DIR)/$(1)/5_place.stamp: $(BUILD_DIR)/$(1)/4_pdn.odb flow/lib/place.tcl $(call variant_hooks,$(1),place.tcl) flow/lib/scan_stitch.tcl $(FLOW_LIB) \
  flow/$(1)/setup.tcl $(call variant_files,$(1),setup.tcl) constraints/$(1)/func.sdc $(call variant_sdc,$(1)) FORCE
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
	BLOCK=$(1) STAGE=5_place PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/layout_def.tcl > $(BUILD_DIR)/$(1)/layout_def.log 2>&1
	klayout -zz -r scripts/layout_image.py -rd def=$(BUILD_DIR)/$(1)/5_place.picture.def \
	  -rd lefs="$$$$(cat $(BUILD_DIR)/$(1)/5_place.lefs)" -rd png=$$@ -rd width=1000 > $(BUILD_DIR)/$(1)/layout_image.log 2>&1
	rm -f $(BUILD_DIR)/$(1)/5_place.picture.def

# Layout picture of the routed level.
$(BUILD_DIR)/$(1)/final.png: $(BUILD_DIR)/$(1)/final.odb flow/lib/layout_def.tcl scripts/layout_image.py
	BLOCK=$(1) STAGE=final PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/layout_def.tcl > $(BUILD_DIR)/$(1)/layout_def.log 2>&1
	klayout -zz -r scripts/layout_image.py -rd def=$(BUILD_DIR)/$(1)/final.picture.def \
	  -rd lefs="$$$$(cat $(BUILD_DIR)/$(1)/final.lefs)" -rd png=$$@ -rd width=1000 > $(BUILD_DIR)/$(1)/layout_image.log 2>&1
	rm -f $(BUILD_DIR)/$(1)/final.picture.def

# Picture of the first SRAM's output registers after placement, in red.
$(BUILD_DIR)/$(1)/sram_registers.png: $(BUILD_DIR)/$(1)/5_place.odb flow/lib/sram_registers.tcl scripts/layout_image.py
	BLOCK=$(1) STAGE=5_place SRAM=$(SRAM_PICTURE_$(1)) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/sram_registers.tcl \
	  > $(BUILD_DIR)/$(1)/sram_registers.log 2>&1
	klayout -zz -r scripts/layout_image.py -rd def=$(BUILD_DIR)/$(1)/5_place.picture.def \
	  -rd lefs="$$$$(cat $(BUILD_DIR)/$(1)/5_place.lefs)" -rd png=$$@ -rd width=1000 \
	  -rd highlight=$(BUILD_DIR)/$(1)/sram_registers.boxes -rd window="$$$$(cat $(BUILD_DIR)/$(1)/sram_registers.window)" \
	  > $(BUILD_DIR)/$(1)/layout_image.log 2>&1
	rm -f $(BUILD_DIR)/$(1)/5_place.picture.def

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

# CLOCK TREE, ROUTING AND FINAL VIEWS
# $(call back_end,LEVEL,TREE_INPUTS,LAYOUT_INPUTS)
# The tree is built from the clock pins (the top's from its scripted trunk), and timing is repaired against the
# propagated clocks in a session of its own, which reads the SDC only once the tree is built.
define back_end
$(BUILD_DIR)/$(1)/6_cts.stamp: $(BUILD_DIR)/$(1)/5_place.odb flow/lib/cts.tcl flow/lib/cts_repair.tcl $(call variant_hooks,$(1),cts.tcl cts_repair.tcl) flow/lib/htree.tcl \
  flow/lib/tap_latency.tcl flow/$(1)/clock.tcl $(call variant_files,$(1),clock.tcl) $(FLOW_LIB) flow/$(1)/setup.tcl $(call variant_files,$(1),setup.tcl) constraints/$(1)/func.sdc $(call variant_sdc,$(1)) $(2) FORCE
	$$(update_stamp)
$(BUILD_DIR)/$(1)/6_cts.odb: $(BUILD_DIR)/$(1)/6_cts.stamp
	BLOCK=$(1) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/cts.tcl > $(BUILD_DIR)/$(1)/6_1_tree.log 2>&1
	BLOCK=$(1) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/cts_repair.tcl > $(BUILD_DIR)/$(1)/6_cts.log 2>&1
	grep -h '^cts:' $(BUILD_DIR)/$(1)/6_1_tree.log $(BUILD_DIR)/$(1)/6_cts.log

# Timing and clock latency after the tree, one corner a session.
$(BUILD_DIR)/$(1)/6_cts.%.timing.rpt: $(BUILD_DIR)/$(1)/6_cts.odb flow/lib/report_timing.tcl flow/lib/report_clock.tcl
	BLOCK=$(1) STAGE=6_cts CORNER=$$* PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/report_clock.tcl \
	  > $(BUILD_DIR)/$(1)/6_cts.$$*.timing.log 2>&1
	grep -E '^(timing|latency):' $$@

$(BUILD_DIR)/$(1)/7_groute.stamp: $(BUILD_DIR)/$(1)/6_cts.odb flow/lib/groute.tcl $(call variant_hooks,$(1),groute.tcl) flow/lib/block_diodes.tcl flow/$(1)/route.tcl $(call variant_files,$(1),route.tcl) flow/$(1)/clock.tcl $(call variant_files,$(1),clock.tcl) \
  $(FLOW_LIB) flow/$(1)/setup.tcl $(call variant_files,$(1),setup.tcl) constraints/$(1)/func.sdc $(call variant_sdc,$(1)) FORCE
	$$(update_stamp)
$(BUILD_DIR)/$(1)/7_groute.odb: $(BUILD_DIR)/$(1)/7_groute.stamp
	BLOCK=$(1) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/groute.tcl > $(BUILD_DIR)/$(1)/7_groute.log 2>&1
	sed -n '/Final congestion report/,/^Total /p' $(BUILD_DIR)/$(1)/7_groute.log | grep -E '^(Layer|Metal|TopMetal|Total)'

# Detailed routing, antenna repair and fill.
$(BUILD_DIR)/$(1)/8_route.stamp: $(BUILD_DIR)/$(1)/7_groute.odb flow/lib/route.tcl $(call variant_hooks,$(1),route.tcl) flow/$(1)/route.tcl $(call variant_files,$(1),route.tcl) $(FLOW_LIB) \
  flow/$(1)/setup.tcl $(call variant_files,$(1),setup.tcl) FORCE
	$$(update_stamp)
$(BUILD_DIR)/$(1)/8_route.odb: $(BUILD_DIR)/$(1)/8_route.stamp
	BLOCK=$(1) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD_ROUTE) flow/lib/route.tcl > $(BUILD_DIR)/$(1)/8_route.log 2>&1
	grep -E '^route:' $(BUILD_DIR)/$(1)/8_route.log

# Hold ECO on the routed database, with its own extraction.
$(BUILD_DIR)/$(1)/9_eco.stamp: $(BUILD_DIR)/$(1)/8_route.odb flow/lib/eco.tcl $(call variant_hooks,$(1),eco.tcl) flow/lib/eco_procs.tcl flow/$(1)/eco.tcl $(call variant_files,$(1),eco.tcl) flow/$(1)/route.tcl $(call variant_files,$(1),route.tcl) \
  $(FLOW_LIB) flow/$(1)/setup.tcl $(call variant_files,$(1),setup.tcl) constraints/$(1)/func.sdc $(call variant_sdc,$(1)) FORCE
	$$(update_stamp)
$(BUILD_DIR)/$(1)/9_eco.odb: $(BUILD_DIR)/$(1)/9_eco.stamp
	BLOCK=$(1) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD_ROUTE) flow/lib/eco.tcl > $(BUILD_DIR)/$(1)/9_eco.log 2>&1
	grep -E '^eco:' $(BUILD_DIR)/$(1)/9_eco.log

# Sizing rounds on the routed database until the extracted slack holds.
$(BUILD_DIR)/$(1)/10_size.stamp: $(BUILD_DIR)/$(1)/9_eco.odb flow/lib/size.tcl $(call variant_hooks,$(1),size.tcl) flow/lib/eco_procs.tcl flow/$(1)/eco.tcl $(call variant_files,$(1),eco.tcl) \
  flow/$(1)/route.tcl $(call variant_files,$(1),route.tcl) $(FLOW_LIB) flow/$(1)/setup.tcl $(call variant_files,$(1),setup.tcl) constraints/$(1)/func.sdc $(call variant_sdc,$(1)) \
  $(SIZE_FILES) FORCE
	$$(update_stamp)
$(BUILD_DIR)/$(1)/10_size.odb: $(BUILD_DIR)/$(1)/10_size.stamp
	BLOCK=$(1) PARTITION_VIEWS=$(PARTITION_VIEWS) $$(SIZE_COMMAND) > $(BUILD_DIR)/$(1)/10_size.log 2>&1
	grep -E '^size:' $(BUILD_DIR)/$(1)/10_size.log
	@# A stage result copied from an earlier database keeps that file's date (Tcl's file copy), which is older than
	@# the stamp, so the stage would run again at every make.
	touch $$@

# Final database, netlist, DEF, SDC and extracted parasitics.
$(BUILD_DIR)/$(1)/final.stamp: $(BUILD_DIR)/$(1)/10_size.odb flow/lib/final.tcl $(call variant_hooks,$(1),final.tcl) $(FLOW_LIB) constraints/$(1)/func.sdc $(call variant_sdc,$(1)) FORCE
	$$(update_stamp)
# The session writes every file of the list, so they are one grouped target: a rule of their own without a recipe
# would not make the GDS, which reads the DEF, follow a new final stage.
$(addprefix $(BUILD_DIR)/$(1)/,final.odb final.def final.v final_pg.v final.sdc final.spef) &: $(BUILD_DIR)/$(1)/final.stamp
	BLOCK=$(1) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/final.tcl > $(BUILD_DIR)/$(1)/final.log 2>&1

# Parasitics of each corner, scaled from the extraction as sign-off scales it, for the timing views, the flat timing
# and the routed timing reports.
$(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(1)/final.$(corner).spef) &: $(BUILD_DIR)/$(1)/final.odb flow/lib/corner_spef.tcl
	BLOCK=$(1) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/corner_spef.tcl > $(BUILD_DIR)/$(1)/corner_spef.log 2>&1 \
	  || { tail -n 5 $(BUILD_DIR)/$(1)/corner_spef.log; exit 1; }
	grep '^corner_spef:' $(BUILD_DIR)/$(1)/corner_spef.log

# GDS from the final DEF, the cells' and the macros' layouts.
$(BUILD_DIR)/$(1)/final.gds: $(BUILD_DIR)/$(1)/final.def scripts/gds.sh $(3)
	scripts/gds.sh $(1) $(BUILD_DIR) > $(BUILD_DIR)/$(1)/gds.log 2>&1

# Routed timing with the extracted parasitics, one corner a session.
$(BUILD_DIR)/$(1)/final.%.timing.rpt: $(BUILD_DIR)/$(1)/final.odb $(BUILD_DIR)/$(1)/final.%.spef flow/lib/report_timing.tcl flow/lib/report_clock.tcl
	BLOCK=$(1) STAGE=final CORNER=$$* PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/report_clock.tcl \
	  > $(BUILD_DIR)/$(1)/final.$$*.timing.log 2>&1
	grep -E '^(timing|latency):' $$@

# Abstract and timing views of the routed level. Each Liberty view is written in a session with its corner alone,
# on that corner's parasitics, so that no view takes another corner's delays.
$(BUILD_DIR)/$(1)/views/views.stamp: private STAMP_TEXT = $(VIEW_STAGE)
$(BUILD_DIR)/$(1)/views/views.stamp: $(BUILD_DIR)/$(1)/$(VIEW_STAGE).odb \
  $(if $(filter final,$(VIEW_STAGE)),$(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(1)/final.$(corner).spef)) flow/lib/abstract.tcl \
  flow/lib/abstract_antenna.py scripts/lef_pin_cutouts.py \
  constraints/$(1)/func.sdc $(call variant_sdc,$(1)) FORCE
	$$(update_stamp)
$(BUILD_DIR)/$(1)/views/$(1).lef: $(BUILD_DIR)/$(1)/views/views.stamp
	BLOCK=$(1) CORNER=slow VIEW=lef VIEW_STAGE=$(VIEW_STAGE) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/abstract.tcl \
	  > $(BUILD_DIR)/$(1)/views/lef.log 2>&1
	ANTENNA_ODB=$(BUILD_DIR)/$(1)/$(VIEW_STAGE).odb ANTENNA_LEF_IN=$(BUILD_DIR)/$(1)/views/$(1)_abstract.lef \
	  ANTENNA_LEF_OUT=$(BUILD_DIR)/$(1)/views/$(1)_antenna.lef $(OPENROAD) -python flow/lib/abstract_antenna.py \
	  > $(BUILD_DIR)/$(1)/views/antenna.log 2>&1 || { tail -n 5 $(BUILD_DIR)/$(1)/views/antenna.log; exit 1; }
	grep '^abstract_antenna:' $(BUILD_DIR)/$(1)/views/antenna.log
	python3 scripts/lef_pin_cutouts.py $(BUILD_DIR)/$(1)/views/$(1)_antenna.lef $$@
$(BUILD_DIR)/$(1)/views/$(1)_%.lib: $(BUILD_DIR)/$(1)/views/views.stamp
	BLOCK=$(1) CORNER=$$* VIEW=lib VIEW_STAGE=$(VIEW_STAGE) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/lib/abstract.tcl \
	  > $(BUILD_DIR)/$(1)/views/lib_$$*.log 2>&1

# Hand-off: GDS, abstract, timing views, netlist, parasitics and constraints.
HANDOFF_$(1) := $(BUILD_DIR)/$(1)/final.gds $(BUILD_DIR)/$(1)/views/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(1)/views/$(1)_$(corner).lib) \
  $(BUILD_DIR)/$(1)/final.v $(BUILD_DIR)/$(1)/final.spef $(BUILD_DIR)/$(1)/final.sdc

.PHONY: cts-$(1) groute-$(1) route-$(1) eco-$(1) size-$(1) final-$(1) gds-$(1) final-timing-$(1) handoff-$(1)
handoff-$(1): $$(HANDOFF_$(1))
cts-$(1): $(BUILD_DIR)/$(1)/6_cts.odb $(BUILD_DIR)/$(1)/6_cts.slow.timing.rpt $(BUILD_DIR)/$(1)/6_cts.fast.timing.rpt
groute-$(1): $(BUILD_DIR)/$(1)/7_groute.odb
route-$(1): $(BUILD_DIR)/$(1)/8_route.odb
eco-$(1): $(BUILD_DIR)/$(1)/9_eco.odb
size-$(1): $(BUILD_DIR)/$(1)/10_size.odb
final-$(1): $(BUILD_DIR)/$(1)/final.odb
gds-$(1): $(BUILD_DIR)/$(1)/final.gds
final-timing-$(1): $(foreach corner,slow fast typ,$(BUILD_DIR)/$(1)/final.$(corner).timing.rpt)
endef

# The detailed router runs on eight threads, the rest on four.
OPENROAD_ROUTE ?= openroad -exit -no_init -threads 8
PART_DIR := $(BUILD_DIR)/demod_part

$(eval $(call back_end,demod_part,,))
$(eval $(call back_end,neiva_demod,$(PARTITION_VIEWS)/latency_slow.txt,$(PART_DIR)/final.gds))

# DRIVE ECO OF RELEASE 1.1'S DESIGN
# In this make only (not in a derivative's or release 1.2's inner make), the sizing stage of both levels ends with
# the drive ECO of release 1.2's top (flow/eco/drive_eco.tcl), which mends the slew and capacitance violations
# that its extraction shows. Without it, the top failed sign-off's slew limit at an sg13g2_nor4_1 of the m_axis_tlast
# logic (2.625 ns against 2.507 ns; runs/r20_make_signoff.rst), as release 1.2's top had at an sg13g2_nand3b_1.
ifeq ($(ECO_LAYOUT)$(FLOW_VARIANT),)
$(foreach level,demod_part neiva_demod,$(BUILD_DIR)/$(level)/10_size.stamp): flow/eco/size_drive.sh flow/eco/drive_eco.tcl flow/lib/drive_repair.tcl
$(foreach level,demod_part neiva_demod,$(BUILD_DIR)/$(level)/10_size.odb): SIZE_COMMAND = flow/eco/size_drive.sh $(OPENROAD_ROUTE)
endif

handoff: eco-handoff
synth: synth-demod_part synth-neiva_demod
place: place-demod_part place-neiva_demod
timing: timing-demod_part timing-neiva_demod
images: image-demod_part image-neiva_demod $(BUILD_DIR)/demod_part/final.png $(BUILD_DIR)/neiva_demod/final.png

# HAND-OFF FOLDER
# $(call handoff_views,LEVEL,SOURCE,HANDOFF,TARGET)
# One folder a level with every view under the level's name, copied from the final results in SOURCE or written
# from the final database there. The top's GDS holds the partition's layout.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_MODES := func shift
HANDOFF_SESSION = BLOCK=$(1) BUILD_DIR=$(2) HANDOFF_DIR=$(3)/$(1) PARTITION_VIEWS=$(2)/demod_part/views $(OPENROAD) flow/lib/handoff.tcl
define handoff_views
$(3)/$(1)/$(1).gds: $(2)/$(1)/final.gds
	mkdir -p $$(@D) && cp $$< $$@
$(3)/$(1)/$(1).lef: $(2)/$(1)/views/$(1).lef
	mkdir -p $$(@D) && cp $$< $$@
$(3)/$(1)/$(1)_%.lib: $(2)/$(1)/views/$(1)_%.lib
	mkdir -p $$(@D) && cp $$< $$@
$(3)/$(1)/$(1).v: $(2)/$(1)/final.v
	mkdir -p $$(@D) && cp $$< $$@
$(3)/$(1)/$(1)_pg.v: $(2)/$(1)/final_pg.v
	mkdir -p $$(@D) && cp $$< $$@

$(foreach corner,$(VIEW_CORNERS),$(3)/$(1)/$(1)_$(corner).spef) &: $(2)/$(1)/final.odb flow/lib/handoff.tcl
	mkdir -p $(3)/$(1)
	VIEW=spef $(call HANDOFF_SESSION,$(1),$(2),$(3)) > $(3)/$(1)/spef.log 2>&1
	grep '^handoff:' $(3)/$(1)/spef.log

$(3)/$(1)/$(1)_%.sdc: constraints/$(1)/%.sdc $(2)/$(1)/final.odb flow/lib/handoff.tcl \
  $(foreach corner,$(VIEW_CORNERS),$(3)/$(1)/$(1)_$(corner).spef)
	VIEW=sdc MODE=$$* $(call HANDOFF_SESSION,$(1),$(2),$(3)) > $(3)/$(1)/sdc_$$*.log 2>&1
	grep '^handoff:' $(3)/$(1)/sdc_$$*.log

$(4)-$(1): $(addprefix $(3)/$(1)/$(1),.gds .lef .v _pg.v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
endef

$(eval $(call handoff_views,demod_part,$(BUILD_DIR),$(HANDOFF_DIR),handoff))
$(eval $(call handoff_views,neiva_demod,$(BUILD_DIR),$(HANDOFF_DIR),handoff))

# H-TREE TABLE AND BLOCK PICTURE
# The buffer table of doc/htree.rst is written from the final top database and committed with the document.
doc/htree_buffers.rst: $(BUILD_DIR)/neiva_demod/final.odb scripts/htree_table.tcl
	BLOCK=neiva_demod TABLE=$@ PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) scripts/htree_table.tcl \
	  > $(BUILD_DIR)/neiva_demod/htree_table.log 2>&1 || { tail -n 20 $(BUILD_DIR)/neiva_demod/htree_table.log; exit 1; }
	grep '^htree:' $(BUILD_DIR)/neiva_demod/htree_table.log

# The whole block from the top's GDS, with the partitions' layouts in place.
$(BUILD_DIR)/neiva_demod/block.png: $(BUILD_DIR)/neiva_demod/final.gds scripts/block_image.py
	klayout -zz -r scripts/block_image.py -rd gds=$< -rd png=$@ -rd width=1000 > $(BUILD_DIR)/neiva_demod/block_image.log 2>&1 \
	  || { cat $(BUILD_DIR)/neiva_demod/block_image.log; exit 1; }
	grep '^block_image:' $(BUILD_DIR)/neiva_demod/block_image.log

# Given the partition's own stream, which has no partition inside, the picture must refuse it.
block-image-fails: $(BUILD_DIR)/demod_part/final.gds scripts/block_image.py
	! klayout -zz -r scripts/block_image.py -rd gds=$< -rd png=$(BUILD_DIR)/demod_part/block_fails.png \
	  > $(BUILD_DIR)/demod_part/block_image_fails.log 2>&1
	grep -E '^block_image: FAIL: 0 demod_part instances' $(BUILD_DIR)/demod_part/block_image_fails.log

.PHONY: htree-table block-image block-image-fails
htree-table: doc/htree_buffers.rst
block-image: $(BUILD_DIR)/neiva_demod/block.png
images: $(BUILD_DIR)/neiva_demod/block.png

# PARTITION VIEWS
# The top is built on the routed partition's abstract; the slow session also gives its flops' mean clock latency.
$(PARTITION_VIEWS)/latency_slow.txt: $(PARTITION_VIEWS)/demod_part_slow.lib
views: $(PARTITION_VIEW_FILES)

# CHECKS
# CI: synthesis, floorplan and placement of the partition, then its constraints in both modes (an SDC warning
# fails), its macros, its supplies and its floorplan and scan targets.
CI_MODES := func shift
ci-flow: $(addprefix ci-constraints-,$(CI_MODES))
	@! grep -E '^\[(WARNING|ERROR) STA-[0-9]+\]' $(BUILD_DIR)/demod_part/{3_floorplan,5_place,ci_func,ci_shift}.log
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/demod_part/5_place.odb check-floorplan LEVELS=demod_part

# Constraints, macros and supplies of the placed partition in one mode.
.PHONY: $(addprefix ci-constraints-,$(CI_MODES))
$(addprefix ci-constraints-,$(CI_MODES)): ci-constraints-%: $(BUILD_DIR)/demod_part/5_place.odb
	BLOCK=demod_part MODE=$* $(OPENROAD) $(CI_CHECK) > $(BUILD_DIR)/demod_part/ci_$*.log 2>&1 \
	  || { cat $(BUILD_DIR)/demod_part/ci_$*.log; exit 1; }
	grep -E '^ci:' $(BUILD_DIR)/demod_part/ci_$*.log

# Floorplan and scan targets of each level, at the floorplan (utilization) and after placement (chains).
LEVELS ?= demod_part neiva_demod
FLOORPLAN_STAGES ?= 3_floorplan 5_place
check-floorplan: $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/$(lastword $(FLOORPLAN_STAGES)).odb)
	for level in $(LEVELS); do \
	  for stage in $(FLOORPLAN_STAGES); do \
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

# Scan shift on each final netlist: every chain must return its pattern after exactly its stitched length.
.PHONY: scan-sim scan-sim-fails four-state four-state-fails
scan-sim: $(BUILD_DIR)/demod_part/final.odb $(BUILD_DIR)/neiva_demod/final.odb
	PARTITION_VIEWS=$(PARTITION_VIEWS) python3 scripts/scan_shift_sim.py demod_part neiva_demod

# The simulation must fail when it expects chain 3 of the partition one flop longer than stitched.
scan-sim-fails: $(BUILD_DIR)/demod_part/final.odb
	mkdir -p $(BUILD_DIR)/scan_sim
	! PARTITION_VIEWS=$(PARTITION_VIEWS) python3 scripts/scan_shift_sim.py demod_part --skew-length 3 1 \
	  > $(BUILD_DIR)/scan_sim/fails.log 2>&1
	grep -E '^demod_part: SCAN (MISMATCH: chain 3 |CHAIN 3: .* [1-9][0-9]* mismatches)' $(BUILD_DIR)/scan_sim/fails.log

# Four-state gate simulation of both synthesized levels: no control output of the top may be unknown after reset.
four-state: $(BUILD_DIR)/demod_part/1_synth.v $(BUILD_DIR)/neiva_demod/1_synth.v
	scripts/four_state.sh $(BUILD_DIR)/four_state/run.log

# With both resets never asserted, the flops stay unknown and the check must fail.
four-state-fails: $(BUILD_DIR)/demod_part/1_synth.v $(BUILD_DIR)/neiva_demod/1_synth.v
	! scripts/four_state.sh $(BUILD_DIR)/four_state/fails.log +no_reset
	grep -E '^FOUR STATE FAIL: s_axis_tready is x' $(BUILD_DIR)/four_state/fails.log

# Each search lane keeps its own reference-select register through synthesis (two bits for each of LANES = 5).
KEPT_REGISTERS := 'u_search\.g_lane\[[0-9]+\]\.ref_sel_q' 10
.PHONY: check-kept-registers check-kept-registers-fails equiv-rtl equiv-rtl-fails
check-kept-registers: $(BUILD_DIR)/demod_part/1_synth.v
	python3 scripts/count_kept_registers.py $< $(KEPT_REGISTERS) | tail -n 1

# Synthesized from a copy of the RTL without the keep attribute, lanes 0 and 4 share one register and the check
# must fail.
KEPT_FAILS_DIR := $(BUILD_DIR)/kept_fails
check-kept-registers-fails:
	rm -rf $(KEPT_FAILS_DIR) && mkdir -p $(KEPT_FAILS_DIR)/rtl $(KEPT_FAILS_DIR)/demod_part
	for file in $(call rtl_files,demod_part); do sed 's/(\* keep \*) //' $$file > $(KEPT_FAILS_DIR)/rtl/$$(basename $$file); done
	BLOCK=demod_part MACROS="$(PARTITION_MACROS)" BLACK_BOXES="" BUILD_DIR=$(KEPT_FAILS_DIR) \
	  RTL_FILES="$(addprefix $(KEPT_FAILS_DIR)/rtl/,$(notdir $(call rtl_files,demod_part)))" ABC_PERIOD_PS=8695 \
	  $(YOSYS) -c flow/lib/synth.tcl -q -l $(KEPT_FAILS_DIR)/synth.log > /dev/null
	! python3 scripts/count_kept_registers.py $(KEPT_FAILS_DIR)/demod_part/1_synth.v $(KEPT_REGISTERS) \
	  > $(KEPT_FAILS_DIR)/check.log
	grep -E '^FAIL: kept registers .*: [0-9]+ flops' $(KEPT_FAILS_DIR)/check.log

# RTL changes after a freeze are proved equivalent to the frozen modules, kept as they were at commit fd20525.
RTL_FREEZE_PREVIOUS := tests/cases/frozen_fd20525
RTL_CHANGED_MODULES := dispatch sync_search
equiv-rtl:
	for module in $(RTL_CHANGED_MODULES); do scripts/equiv_rtl.sh $(RTL_FREEZE_PREVIOUS) $$module || exit 1; done

# A copy of the round robin that skips one partition more must fail.
equiv-rtl-fails:
	! scripts/equiv_rtl.sh $(RTL_FREEZE_PREVIOUS) dispatch "s/free_mask_held & ~(4'b0001 << pick_q)/free_mask_held \& ~(4'b0010 << pick_q)/" \
	  > $(BUILD_DIR)/equiv_rtl_fails.log 2>&1
	grep -E '^EQUIV FAIL: dispatch' $(BUILD_DIR)/equiv_rtl_fails.log

clean-flow:
	rm -rf $(BUILD_DIR)/demod_part $(BUILD_DIR)/neiva_demod
include flow/eco.mk
include ci.mk
include flow/checks.mk
include flow/flat.mk
include flow/compact.mk
include flow/grade125.mk

# SIGN-OFF
# make signoff signs off every configuration whose figures runs/signoff.csv records, each built from the committed
# sources in its own build folder:
#   signoff-base      demod_part, neiva_demod: release 1.1's design (rtl/ without patches) in build/LEVEL
#   signoff-eco       demod_part_eco, neiva_demod_eco: release 1.2 in build/eco
#   signoff-compact   demod_part_compact, neiva_demod_compact: release 1.3 in build/compact (flow/compact.mk)
#   signoff-grade125  demod_part_grade125, neiva_demod_grade125: release 1.4 in build/grade125 (flow/grade125.mk)
# Each target of the list runs one configuration alone. In each configuration both levels are built, the sign-off
# tool runs on each, then the project's own checks on its layouts. The partition's sign-off runs while the top is
# built; the top's waits for it, since its levels check reads the partition's verdict on the same GDS. Every part
# runs and leaves its exit status; the target fails if any failed.
#
# The configurations share one make of SIGNOFF_MAKE_JOBS jobs, each a stage session of 4 or 8 threads, a sign-off
# run of SIGNOFF_ALL_JOBS (SIGNOFF_JOBS when one configuration runs alone) or a make of own checks. Within a configuration no two makes of its layouts run at once:
# each inner make walks every stamp of the stages behind its targets.
SIGNOFF_OUT := $(BUILD_DIR)/signoff
SIGNOFF_RECORD ?= --record
SIGNOFF_MAKE_JOBS ?= 4
SIGNOFF_ALL_JOBS ?= 4
OWN_CHECKS := scan-sim four-state flat-timing check-tm2-spacing check-floorplan check-kept-registers check-hold-buffers
SIGNOFF_BASE_PARTS := demod_part neiva_demod own-checks
SIGNOFF_ECO_PARTS := demod_part_eco neiva_demod_eco eco-own-checks
SIGNOFF_COMPACT_PARTS := demod_part_compact neiva_demod_compact compact-own-checks
SIGNOFF_GRADE125_PARTS := demod_part_grade125 neiva_demod_grade125 grade125-own-checks
.PHONY: signoff signoff-all-parts signoff-base signoff-base-parts signoff-demod_part signoff-neiva_demod
.PHONY: signoff-own-checks
.PHONY: signoff-eco signoff-eco-parts signoff-demod_part_eco signoff-neiva_demod_eco signoff-eco-own-checks
.PHONY: own-checks own-checks-fail

# $(call signoff_parts,TARGET,PARTS,MAKE_JOBS)
define signoff_parts
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(addprefix $(SIGNOFF_OUT)/,$(addsuffix .status,$(2)))
	$(MAKE) --no-print-directory -j $(3) $(1) || true
	status=0; \
	for part in $(2); do \
	  result=$$(cat $(SIGNOFF_OUT)/$$part.status 2>/dev/null || echo missing); \
	  echo "signoff: $$part exit status $$result"; \
	  [ "$$result" = 0 ] || status=1; \
	done; \
	exit $$status
endef

signoff:
	$(call signoff_parts,signoff-all-parts SIGNOFF_JOBS=$(SIGNOFF_ALL_JOBS),$(SIGNOFF_BASE_PARTS) $(SIGNOFF_ECO_PARTS) $(SIGNOFF_COMPACT_PARTS) \
	  $(SIGNOFF_GRADE125_PARTS),$(SIGNOFF_MAKE_JOBS))

signoff-all-parts: signoff-base-parts signoff-eco-parts signoff-compact-parts signoff-grade125-parts

# Release 1.1's design: both levels in build/LEVEL, in this make.
signoff-base:
	$(call signoff_parts,signoff-base-parts,$(SIGNOFF_BASE_PARTS),3)

signoff-base-parts: signoff-demod_part signoff-neiva_demod signoff-own-checks

signoff-demod_part: final-demod_part gds-demod_part views handoff-demod_part
	signoff run signoff/demod_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/demod_part; \
	  echo $$? > $(SIGNOFF_OUT)/demod_part.status

signoff-neiva_demod: final-neiva_demod gds-neiva_demod signoff-demod_part
	signoff run signoff/neiva_demod.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/neiva_demod; \
	  echo $$? > $(SIGNOFF_OUT)/neiva_demod.status

signoff-own-checks: handoff-demod_part handoff-neiva_demod
	$(MAKE) --no-print-directory -k own-checks; echo $$? > $(SIGNOFF_OUT)/own-checks.status

# Release 1.2: both levels in build/eco, in its inner make (flow/eco.mk).
signoff-eco:
	$(call signoff_parts,signoff-eco-parts,$(SIGNOFF_ECO_PARTS),3)

signoff-eco-parts: signoff-demod_part_eco signoff-neiva_demod_eco signoff-eco-own-checks

signoff-demod_part_eco: eco-handoff-demod_part
	signoff run signoff/demod_part_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/demod_part_eco; \
	  echo $$? > $(SIGNOFF_OUT)/demod_part_eco.status

signoff-neiva_demod_eco: eco-handoff-neiva_demod signoff-demod_part_eco
	signoff run signoff/neiva_demod_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/neiva_demod_eco; \
	  echo $$? > $(SIGNOFF_OUT)/neiva_demod_eco.status

signoff-eco-own-checks: eco-handoff
	$(MAKE) --no-print-directory eco-own-checks; echo $$? > $(SIGNOFF_OUT)/eco-own-checks.status

own-checks: $(OWN_CHECKS)

# Each own check refuses a bad input.
own-checks-fail: scan-sim-fails four-state-fails flat-timing-fails check-tm2-spacing-fails check-floorplan-fails \
  check-kept-registers-fails equiv-rtl-fails check-hold-buffers-fails block-image-fails flat-excerpt-fails
