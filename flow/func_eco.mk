# RELEASE 1.2 FUNCTIONAL ECO
# Not included in the build. These rules patched the settings reload fix into the release 1.1 databases and ran
# at commit 273ad9d, with the scripts they name (flow/lib/func_eco*, scripts/eco_netlist_patch.py).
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

# Reference netlist of each ECO level's equivalence check: the release synthesis with the same patch. A new
# synthesis numbers the registers of a bus in another order, so it cannot be compared register by register.
ECO_NODE_demod_part := u_ring.u_settings
ECO_NODE_neiva_demod := u_ring_node.u_settings
$(ECO_DIR)/%/1_synth_eco.v: $(BUILD_DIR)/%/1_synth.v $(ECO_DIR)/%/1_synth.v scripts/eco_netlist_patch.py
	python3 scripts/eco_netlist_patch.py $(BUILD_DIR)/$*/1_synth.v $(ECO_DIR)/$*/1_synth.v $@ --node $(ECO_NODE_$*) \
	  --nets $(ECO_NODE_$*).ring_handshake_rst_n $(ECO_NODE_$*).core_handshake_rst_n

$(eval $(call eco_synth,demod_part,$(PARTITION_MACROS),))
$(eval $(call eco_synth,neiva_demod,$(TOP_MACROS) $(PARTITION_MACROS),demod_part))

.PHONY: eco-synth
eco-synth: $(foreach level,demod_part neiva_demod,$(ECO_DIR)/$(level)/1_synth.v $(ECO_DIR)/$(level)/1_synth_eco.v)

# FUNCTIONAL ECO
# Only the changed nets are routed, in a scratch session where every other net is held as special wiring; their
# wiring is spliced into the patched DEF, which is read back as the database. The method is proved first as a
# no-op on the release partition: the settings node's signal nets lose their wires and are routed again, and the
# result must differ from the release in no other net, carry the routing session's wiring on those, and keep the
# release's slack in both modes and corners within a picosecond. A rerouted net may come back exactly as it was.
# The partition is patched first. The top is timed with the patched partition's views and its release with the
# release partition's, so the top's figures before and after include the partition's change.
FUNC_ECO_ROUTE_ROUNDS := 3
FUNC_ECO_PARTITION_VIEWS := $(ECO_DIR)/demod_part/views
partition_view_files = $(1)/demod_part.lef $(foreach corner,$(VIEW_CORNERS),$(1)/demod_part_$(corner).lib)

# $(call func_eco_timing,SESSION,ODB,WORK): extracted worst slack of both modes into WORK/func.slack and
# WORK/shift.slack.
define func_eco_timing
	for mode in func shift; do \
	  $(1) ECO_ODB=$(2) ECO_WORK=$(3) MODE=$$mode $(OPENROAD) flow/lib/func_eco_timing.tcl \
	    > $(3)/timing_$$mode.log 2>&1 || { tail -n 5 $(3)/timing_$$mode.log; exit 1; }; \
	  grep '^func_eco:' $(3)/timing_$$mode.log; \
	done
endef

# The release top's timing repair swapped the inputs of clock_test_enable_sg13g2_or2_1_X, so the leaf that
# func_eco.tcl finds for test_mode through that cell is a scan_en net. At the levels listed here every tree pin of
# the added cells is traced to its source before routing, and moved where it reaches another source
# (flow/lib/func_eco_trees.tcl). Every such pin of the partition reaches its own source.
FUNC_ECO_TREE_LEVELS := neiva_demod

# $(call func_eco_trees,LEVEL): tree pins of the placed ECO in the recipe's folder checked and moved, and the nets
# that they leave given their release wiring back.
define func_eco_trees
	$(FUNC_ECO_SESSION_$(1)) ECO_START=$(BUILD_DIR)/$(1)/final.odb ECO_NETLIST=$< ECO_WORK=$(@D) $(OPENROAD) \
	  flow/lib/func_eco_trees.tcl > $(@D)/trees.log 2>&1 || { grep '^func_eco:' $(@D)/trees.log; tail -n 5 $(@D)/trees.log; exit 1; }; \
	grep '^func_eco:' $(@D)/trees.log; \
	python3 flow/lib/func_eco_splice.py $(@D)/patched.def $(BUILD_DIR)/$(1)/final.def $(@D)/restore.nets $(@D)/patched.def
endef

# $(call func_eco,LEVEL,RELEASE_SLACK,PARTITION_VIEWS,RELEASE_PARTITION_VIEWS)
# The ECO of LEVEL on its release database, in $(ECO_DIR)/LEVEL, with the release's slack in RELEASE_SLACK. The
# views are given at a level with partitions only.
define func_eco
# The release files are made by the release stages, which rerun only when the content of their inputs changes, and
# their checksums go into a stamp of their own.
FUNC_ECO_RELEASE_FILES_$(1) := $(addprefix $(BUILD_DIR)/$(1)/,final.odb final.def)$(if $(4), $(call partition_view_files,$(4)))
FUNC_ECO_SESSION_$(1) := BLOCK=$(1) BUILD_DIR=$(BUILD_DIR)$(if $(3), PARTITION_VIEWS=$(3))
FUNC_ECO_RELEASE_SESSION_$(1) := BLOCK=$(1) BUILD_DIR=$(BUILD_DIR)$(if $(4), PARTITION_VIEWS=$(4))
FUNC_ECO_FINAL_SESSION_$(1) := BLOCK=$(1) BUILD_DIR=$(ECO_DIR)$(if $(3), PARTITION_VIEWS=$(3))
FUNC_ECO_VIEW_SESSION_$(1) := BLOCK=$(1) BUILD_DIR=$(ECO_DIR) VIEW_STAGE=final PARTITION_VIEWS=$(FUNC_ECO_PARTITION_VIEWS)
FUNC_ECO_ROUTE_$(1) := BLOCK=$(1)$(if $(3), PARTITION_VIEWS=$(3)) OPENROAD="$(OPENROAD)" OPENROAD_ROUTE="$(OPENROAD_ROUTE)" \
  flow/lib/func_eco_route.sh
FUNC_ECO_SCRIPTS_$(1) := flow/lib/func_eco_procs.tcl flow/lib/func_eco_route.sh flow/$(1)/func_eco.tcl $(FLOW_LIB) \
  flow/$(1)/setup.tcl flow/$(1)/route.tcl $(if $(3),$(call partition_view_files,$(3)))

$(2).stamp: $$(FUNC_ECO_RELEASE_FILES_$(1)) FORCE
	@mkdir -p $$(@D)
	@md5sum $$(FUNC_ECO_RELEASE_FILES_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# Release slack, measured the same way as every patched layout.
$(2)/shift.slack: $(2).stamp flow/lib/func_eco_timing.tcl flow/lib/eco_procs.tcl
	mkdir -p $$(@D)
	$$(call func_eco_timing,$$(FUNC_ECO_RELEASE_SESSION_$(1)),$(BUILD_DIR)/$(1)/final.odb,$$(@D))

# The ECO proper: cones, sweep, placement and routing on the release database, then hold repair on the changed
# nets in both modes with its own routing round, then the final database, netlists and parasitics.
$(ECO_DIR)/$(1)/place/final.odb: $(ECO_DIR)/$(1)/1_synth.v $(2).stamp flow/lib/func_eco.tcl \
  flow/lib/func_eco_route.tcl flow/lib/func_eco_load.tcl flow/lib/func_eco_splice.py $$(FUNC_ECO_SCRIPTS_$(1)) \
  $(if $(filter $(1),$(FUNC_ECO_TREE_LEVELS)),flow/lib/func_eco_trees.tcl)
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(FUNC_ECO_SESSION_$(1)) ECO_START=$(BUILD_DIR)/$(1)/final.odb ECO_NETLIST=$$< ECO_WORK=$$(@D) $(OPENROAD) \
	  flow/lib/func_eco.tcl > $$(@D)/eco.log 2>&1 || { grep '^func_eco:' $$(@D)/eco.log; tail -n 5 $$(@D)/eco.log; exit 1; }
	grep '^func_eco:' $$(@D)/eco.log
	$(if $(filter $(1),$(FUNC_ECO_TREE_LEVELS)),$$(call func_eco_trees,$(1)))
	$$(FUNC_ECO_ROUTE_$(1)) $$(@D) $(FUNC_ECO_ROUTE_ROUNDS)

# Each mode plans its delay cells on the routed ECO, and one session adds them. Where neither mode needs one, the
# routed ECO stands as it is.
$(ECO_DIR)/$(1)/hold/final.odb: $(ECO_DIR)/$(1)/place/final.odb flow/lib/func_eco_hold.tcl flow/lib/func_eco_hold_apply.tcl \
  flow/lib/eco_procs.tcl flow/$(1)/eco.tcl $$(FUNC_ECO_SCRIPTS_$(1))
	rm -rf $$(@D) && mkdir -p $$(@D)
	for mode in func shift; do \
	  $$(FUNC_ECO_SESSION_$(1)) ECO_START=$$< ECO_WORK=$$(@D) ECO_CHANGED_NETS=$$(<D)/route.nets MODE=$$$$mode $(OPENROAD) \
	    flow/lib/func_eco_hold.tcl > $$(@D)/hold_$$$$mode.log 2>&1 \
	    || { grep '^func_eco:' $$(@D)/hold_$$$$mode.log; tail -n 5 $$(@D)/hold_$$$$mode.log; exit 1; }; \
	  grep '^func_eco:' $$(@D)/hold_$$$$mode.log; \
	done
	$$(FUNC_ECO_SESSION_$(1)) ECO_START=$$< ECO_WORK=$$(@D) $(OPENROAD) flow/lib/func_eco_hold_apply.tcl > $$(@D)/apply.log 2>&1 \
	  || { grep '^func_eco:' $$(@D)/apply.log; tail -n 5 $$(@D)/apply.log; exit 1; }
	grep '^func_eco:' $$(@D)/apply.log
	if [ -s $$(@D)/route.nets ]; then \
	  $$(FUNC_ECO_ROUTE_$(1)) $$(@D) $(FUNC_ECO_ROUTE_ROUNDS); \
	else \
	  cp $$< $$@ && touch $$(@D)/routed.nets; \
	fi

$(ECO_DIR)/$(1)/final.odb: $(ECO_DIR)/$(1)/hold/final.odb flow/lib/func_eco_final.tcl
	$$(FUNC_ECO_FINAL_SESSION_$(1)) ECO_ROUTED=$$< $(OPENROAD) flow/lib/func_eco_final.tcl > $(ECO_DIR)/$(1)/final.log 2>&1 \
	  || { grep '^func_eco:' $(ECO_DIR)/$(1)/final.log; tail -n 5 $(ECO_DIR)/$(1)/final.log; exit 1; }
	grep '^func_eco:' $(ECO_DIR)/$(1)/final.log
$(addprefix $(ECO_DIR)/$(1)/,final.def final.v final_pg.v final.sdc final.spef $(foreach corner,$(VIEW_CORNERS),final.$(corner).spef)): \
  $(ECO_DIR)/$(1)/final.odb

$(ECO_DIR)/$(1)/timing/shift.slack: $(ECO_DIR)/$(1)/final.odb flow/lib/func_eco_timing.tcl flow/lib/eco_procs.tcl
	mkdir -p $$(@D)
	$$(call func_eco_timing,$$(FUNC_ECO_SESSION_$(1)),$$<,$$(@D))

# Chain lengths of the patched layout, in the lines of the placement log that the scan shift simulation reads.
$(ECO_DIR)/$(1)/scan.log: $(ECO_DIR)/$(1)/final.odb flow/lib/func_eco_scan.tcl flow/lib/scan_stitch.tcl
	$$(FUNC_ECO_FINAL_SESSION_$(1)) $(OPENROAD) flow/lib/func_eco_scan.tcl > $$@ 2>&1 || { tail -n 5 $$@; exit 1; }
	grep '^scan:' $$@

# Figures of the ECO against the release: cells added, removed, resized and moved, nets rerouted, and the slack
# of both modes. A release cell that moved or changed size, a net rerouted outside the ECO, or a negative slack
# fails.
.PHONY: func-eco-$(1)
func-eco-$(1): $(ECO_DIR)/$(1)/timing/shift.slack $(2)/shift.slack $(ECO_DIR)/$(1)/scan.log
	cat $(ECO_DIR)/$(1)/place/routed.nets $(ECO_DIR)/$(1)/hold/routed.nets | sort -u > $(ECO_DIR)/$(1)/rerouted.nets
	python3 flow/lib/func_eco_compare.py $(BUILD_DIR)/$(1)/final.def $(ECO_DIR)/$(1)/final.def \
	  $(ECO_DIR)/$(1)/rerouted.nets --routed $(ECO_DIR)/$(1)/place/routed.def \
	  $$(if $$(wildcard $(ECO_DIR)/$(1)/hold/routed.def),--routed $(ECO_DIR)/$(1)/hold/routed.def)
	python3 flow/lib/func_eco_slack.py $(2) $(ECO_DIR)/$(1)/timing

# GDS and views of the patched level, as the release's rules write them: the abstract from the slow session,
# each Liberty view in a session with its corner alone. The top's GDS takes the patched partition's layout and
# abstract, which scripts/gds.sh finds under the build folder that it is given.
$(ECO_DIR)/$(1)/final.gds: $(ECO_DIR)/$(1)/final.def scripts/gds.sh $(if $(3),$(ECO_DIR)/demod_part/final.gds $(3)/demod_part.lef)
	scripts/gds.sh $(1) $(ECO_DIR) > $(ECO_DIR)/$(1)/gds.log 2>&1 || { tail -n 5 $(ECO_DIR)/$(1)/gds.log; exit 1; }
	tail -n 1 $(ECO_DIR)/$(1)/gds.log

$(ECO_DIR)/$(1)/views/$(1).lef: $(ECO_DIR)/$(1)/final.odb $(ECO_DIR)/$(1)/final.slow.spef flow/lib/abstract.tcl flow/lib/abstract_antenna.py \
  scripts/lef_pin_cutouts.py constraints/$(1)/func.sdc
	mkdir -p $$(@D)
	$$(FUNC_ECO_VIEW_SESSION_$(1)) CORNER=slow VIEW=lef $(OPENROAD) flow/lib/abstract.tcl > $$(@D)/lef.log 2>&1 \
	  || { tail -n 5 $$(@D)/lef.log; exit 1; }
	ANTENNA_ODB=$(ECO_DIR)/$(1)/final.odb ANTENNA_LEF_IN=$$(@D)/$(1)_abstract.lef ANTENNA_LEF_OUT=$$(@D)/$(1)_antenna.lef \
	  $(OPENROAD) -python flow/lib/abstract_antenna.py > $$(@D)/antenna.log 2>&1 || { tail -n 5 $$(@D)/antenna.log; exit 1; }
	grep '^abstract_antenna:' $$(@D)/antenna.log
	python3 scripts/lef_pin_cutouts.py $$(@D)/$(1)_antenna.lef $$@

$(ECO_DIR)/$(1)/views/$(1)_%.lib: $(ECO_DIR)/$(1)/final.odb $(ECO_DIR)/$(1)/final.%.spef flow/lib/abstract.tcl constraints/$(1)/func.sdc
	mkdir -p $$(@D)
	$$(FUNC_ECO_VIEW_SESSION_$(1)) CORNER=$$* VIEW=lib $(OPENROAD) flow/lib/abstract.tcl > $$(@D)/lib_$$*.log 2>&1 \
	  || { tail -n 5 $$(@D)/lib_$$*.log; exit 1; }
	grep '^views:' $$(@D)/lib_$$*.log

.PHONY: eco-gds-$(1) eco-views-$(1)
eco-gds-$(1): $(ECO_DIR)/$(1)/final.gds
eco-views-$(1): $(ECO_DIR)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/$(1)/views/$(1)_$(corner).lib)

# Picture of the patched area, the new cells in red.
$(ECO_DIR)/$(1)/eco.png: $(ECO_DIR)/$(1)/final.odb flow/lib/layout_def.tcl scripts/layout_image.py
	$$(FUNC_ECO_FINAL_SESSION_$(1)) STAGE=final $(OPENROAD) flow/lib/layout_def.tcl > $(ECO_DIR)/$(1)/layout_def.log 2>&1
	cat $(ECO_DIR)/$(1)/place/cells.boxes $$(wildcard $(ECO_DIR)/$(1)/hold/cells.boxes) > $(ECO_DIR)/$(1)/eco.boxes
	klayout -zz -r scripts/layout_image.py -rd def=$(ECO_DIR)/$(1)/final.picture.def \
	  -rd lefs="$$$$(cat $(ECO_DIR)/$(1)/final.lefs)" -rd png=$$@ -rd width=1000 -rd highlight=$(ECO_DIR)/$(1)/eco.boxes \
	  -rd window="$$$$(awk 'NR == 1 { x0 = $$$$1; y0 = $$$$2; x1 = $$$$3; y1 = $$$$4 } \
	    { x0 = $$$$1 < x0 ? $$$$1 : x0; y0 = $$$$2 < y0 ? $$$$2 : y0; x1 = $$$$3 > x1 ? $$$$3 : x1; y1 = $$$$4 > y1 ? $$$$4 : y1 } \
	    END { print x0 - 20, y0 - 20, x1 + 20, y1 + 20 }' $(ECO_DIR)/$(1)/eco.boxes)" > $(ECO_DIR)/$(1)/layout_image.log 2>&1
	rm -f $(ECO_DIR)/$(1)/final.picture.def
	grep '^layout_image:' $(ECO_DIR)/$(1)/layout_image.log

.PHONY: eco-image-$(1)
eco-image-$(1): $(ECO_DIR)/$(1)/eco.png
endef

$(eval $(call func_eco,demod_part,$(ECO_DIR)/release,,))
$(eval $(call func_eco,neiva_demod,$(ECO_DIR)/neiva_demod/release,$(FUNC_ECO_PARTITION_VIEWS),$(PARTITION_VIEWS)))

# NO-OP PROOF ON THE PARTITION
FUNC_ECO_NOOP := $(ECO_DIR)/noop
FUNC_ECO_RELEASE := $(BUILD_DIR)/demod_part

$(FUNC_ECO_NOOP)/final.odb: $(ECO_DIR)/release.stamp flow/lib/func_eco_noop.tcl flow/lib/func_eco_route.tcl \
  flow/lib/func_eco_load.tcl flow/lib/func_eco_splice.py $(FUNC_ECO_SCRIPTS_demod_part)
	rm -rf $(@D) && mkdir -p $(@D)
	$(FUNC_ECO_SESSION_demod_part) ECO_WORK=$(@D) $(OPENROAD) flow/lib/func_eco_noop.tcl > $(@D)/noop.log 2>&1 \
	  || { tail -n 5 $(@D)/noop.log; exit 1; }
	grep '^func_eco:' $(@D)/noop.log
	$(FUNC_ECO_ROUTE_demod_part) $(@D) $(FUNC_ECO_ROUTE_ROUNDS)

$(FUNC_ECO_NOOP)/timing/shift.slack: $(FUNC_ECO_NOOP)/final.odb flow/lib/func_eco_timing.tcl flow/lib/eco_procs.tcl
	mkdir -p $(@D)
	$(call func_eco_timing,$(FUNC_ECO_SESSION_demod_part),$<,$(@D))

.PHONY: eco-noop-demod_part
eco-noop-demod_part: $(FUNC_ECO_NOOP)/timing/shift.slack $(ECO_DIR)/release/shift.slack
	python3 flow/lib/func_eco_compare.py $(FUNC_ECO_RELEASE)/final.def $(FUNC_ECO_NOOP)/final.check.def \
	  $(FUNC_ECO_NOOP)/routed.nets --routed $(FUNC_ECO_NOOP)/routed.def --same-cells
	python3 flow/lib/func_eco_slack.py $(ECO_DIR)/release $(FUNC_ECO_NOOP)/timing --equal

# Each check of the no-op must refuse a bad input: a rerouted net left off the list, a slack 1.5 ps off,
# and a rerouted net whose Metal1 to Metal2 vias are taken out of the DEF.
FUNC_ECO_FAILS := $(ECO_DIR)/noop_fails
FUNC_ECO_OPEN_NET := u_ring.u_settings.request_q
.PHONY: eco-noop-demod_part-fails
eco-noop-demod_part-fails: $(FUNC_ECO_NOOP)/timing/shift.slack $(ECO_DIR)/release/shift.slack
	rm -rf $(FUNC_ECO_FAILS) && mkdir -p $(FUNC_ECO_FAILS)/slack $(FUNC_ECO_FAILS)/open
	grep -vx '$(FUNC_ECO_OPEN_NET)' $(FUNC_ECO_NOOP)/routed.nets > $(FUNC_ECO_FAILS)/routed.nets
	! python3 flow/lib/func_eco_compare.py $(FUNC_ECO_RELEASE)/final.def $(FUNC_ECO_NOOP)/final.check.def \
	  $(FUNC_ECO_FAILS)/routed.nets --routed $(FUNC_ECO_NOOP)/routed.def --same-cells > $(FUNC_ECO_FAILS)/compare.log
	grep -F 'FAIL: $(FUNC_ECO_OPEN_NET) differs but was not meant to be rerouted' $(FUNC_ECO_FAILS)/compare.log
	cp $(ECO_DIR)/release/shift.slack $(ECO_DIR)/release/func.drv $(ECO_DIR)/release/shift.drv $(FUNC_ECO_FAILS)/slack/
	awk '$$1 == "func" && $$2 == "fast" { $$3 += 0.0015 } { print }' $(ECO_DIR)/release/func.slack > $(FUNC_ECO_FAILS)/slack/func.slack
	! python3 flow/lib/func_eco_slack.py $(ECO_DIR)/release $(FUNC_ECO_FAILS)/slack --equal > $(FUNC_ECO_FAILS)/slack.log
	grep -E '^func +fast +setup .* FAIL$$' $(FUNC_ECO_FAILS)/slack.log
	awk -v net='$(FUNC_ECO_OPEN_NET)' '$$1 == "-" { inside = ($$2 == net) } !(inside && /Via1_/) { print }' \
	  $(FUNC_ECO_NOOP)/final.def > $(FUNC_ECO_FAILS)/open/final.def
	echo '$(FUNC_ECO_OPEN_NET)' > $(FUNC_ECO_FAILS)/open/routed.nets
	! $(FUNC_ECO_SESSION_demod_part) ECO_WORK=$(FUNC_ECO_FAILS)/open $(OPENROAD) flow/lib/func_eco_load.tcl > $(FUNC_ECO_FAILS)/open/load.log 2>&1
	grep -E '^func_eco: 1 rerouted nets checked, 1 open' $(FUNC_ECO_FAILS)/open/load.log

# SCAN SHIFT ON THE PATCHED LAYOUTS
# The simulation reads each level's chain report of the ECO. The inner make takes the ECO's files as they are, as
# the own checks do: in the ECO's folder its release rules would rebuild them from the release RTL.
.PHONY: eco-scan-sim eco-scan-fails
eco-scan-sim: $(ECO_DIR)/demod_part/scan.log $(ECO_DIR)/neiva_demod/scan.log
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) $(addprefix -o ,$(ECO_CHECK_FILES)) SCAN_SEGMENTS=scan.log scan-sim

# The chain report must refuse the top's database taken for the partition's, whose chains run into a partition at
# the scan_in port, and the simulation must refuse the patched partition with the release's chain lengths.
FUNC_ECO_SCAN_FAILS := $(ECO_DIR)/scan_fails
eco-scan-fails: $(ECO_DIR)/demod_part/final.odb $(ECO_DIR)/neiva_demod/final.odb
	rm -rf $(FUNC_ECO_SCAN_FAILS) && mkdir -p $(FUNC_ECO_SCAN_FAILS)/top/demod_part $(FUNC_ECO_SCAN_FAILS)/release/demod_part
	ln -s $(abspath $(ECO_DIR)/neiva_demod/final.odb) $(FUNC_ECO_SCAN_FAILS)/top/demod_part/final.odb
	! BLOCK=demod_part BUILD_DIR=$(FUNC_ECO_SCAN_FAILS)/top $(OPENROAD) flow/lib/func_eco_scan.tcl > $(FUNC_ECO_SCAN_FAILS)/top/scan.log 2>&1
	grep -E 'chain 0 has 0 chain loads on net scan_in' $(FUNC_ECO_SCAN_FAILS)/top/scan.log
	ln -s $(abspath $(ECO_DIR)/demod_part/final.odb) $(FUNC_ECO_SCAN_FAILS)/release/demod_part/final.odb
	grep '^scan:' $(BUILD_DIR)/demod_part/5_place.log > $(FUNC_ECO_SCAN_FAILS)/release/demod_part/scan.log
	! BUILD_DIR=$(FUNC_ECO_SCAN_FAILS)/release PARTITION_VIEWS=$(FUNC_ECO_PARTITION_VIEWS) SCAN_SEGMENTS=scan.log \
	  python3 scripts/scan_shift_sim.py demod_part > $(FUNC_ECO_SCAN_FAILS)/release/sim.log 2>&1
	grep -E '^SCAN FAIL: demod_part: chain [47] runs through [0-9]+, not [0-9]+' $(FUNC_ECO_SCAN_FAILS)/release/sim.log
