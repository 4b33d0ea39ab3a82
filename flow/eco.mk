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

# FUNCTIONAL ECO OF THE PARTITION
# Only the changed nets are routed, in a scratch session where every other net is held as special wiring; their
# wiring is spliced into the patched DEF, which is read back as the database. The method is proved first as a
# no-op on the release partition: the settings node's signal nets lose their wires and are routed again, and the
# result must differ from the release in no other net, carry the routing session's wiring on those, and keep the
# release's slack in both modes and corners within a picosecond. A rerouted net may come back exactly as it was.
FUNC_ECO_RELEASE := $(BUILD_DIR)/demod_part
# The release files are read, never made: naming them as prerequisites would let make rerun the release stages,
# so their checksums go into a stamp of their own.
FUNC_ECO_RELEASE_FILES := $(addprefix $(FUNC_ECO_RELEASE)/,final.odb final.def)
FUNC_ECO_NOOP := $(ECO_DIR)/noop
FUNC_ECO_ROUTE_ROUNDS := 3
FUNC_ECO_SESSION = BLOCK=demod_part BUILD_DIR=$(BUILD_DIR)
FUNC_ECO_ROUTE = BLOCK=demod_part OPENROAD="$(OPENROAD)" OPENROAD_ROUTE="$(OPENROAD_ROUTE)" flow/lib/func_eco_route.sh
FUNC_ECO_SCRIPTS := flow/lib/func_eco_procs.tcl flow/lib/func_eco_route.sh flow/demod_part/func_eco.tcl $(FLOW_LIB) flow/demod_part/setup.tcl \
  flow/demod_part/route.tcl

# $(call func_eco_timing,ODB,WORK): extracted worst slack of both modes into WORK/func.slack and WORK/shift.slack.
define func_eco_timing
	for mode in func shift; do \
	  $(FUNC_ECO_SESSION) ECO_ODB=$(1) ECO_WORK=$(2) MODE=$$mode $(OPENROAD) flow/lib/func_eco_timing.tcl \
	    > $(2)/timing_$$mode.log 2>&1 || { tail -n 5 $(2)/timing_$$mode.log; exit 1; }; \
	  grep '^func_eco:' $(2)/timing_$$mode.log; \
	done
endef

$(ECO_DIR)/release.stamp: FORCE
	@mkdir -p $(@D)
	@md5sum $(FUNC_ECO_RELEASE_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Release slack, measured the same way as every patched layout.
$(ECO_DIR)/release/shift.slack: $(ECO_DIR)/release.stamp flow/lib/func_eco_timing.tcl flow/lib/eco_procs.tcl
	mkdir -p $(@D)
	$(call func_eco_timing,$(FUNC_ECO_RELEASE)/final.odb,$(@D))

$(FUNC_ECO_NOOP)/final.odb: $(ECO_DIR)/release.stamp flow/lib/func_eco_noop.tcl flow/lib/func_eco_route.tcl \
  flow/lib/func_eco_load.tcl flow/lib/func_eco_splice.py $(FUNC_ECO_SCRIPTS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(FUNC_ECO_SESSION) ECO_WORK=$(@D) $(OPENROAD) flow/lib/func_eco_noop.tcl > $(@D)/noop.log 2>&1 \
	  || { tail -n 5 $(@D)/noop.log; exit 1; }
	grep '^func_eco:' $(@D)/noop.log
	$(FUNC_ECO_ROUTE) $(@D) $(FUNC_ECO_ROUTE_ROUNDS)

$(FUNC_ECO_NOOP)/timing/shift.slack: $(FUNC_ECO_NOOP)/final.odb flow/lib/func_eco_timing.tcl flow/lib/eco_procs.tcl
	mkdir -p $(@D)
	$(call func_eco_timing,$<,$(@D))

.PHONY: eco-noop-demod_part
eco-noop-demod_part: $(FUNC_ECO_NOOP)/timing/shift.slack $(ECO_DIR)/release/shift.slack
	python3 flow/lib/func_eco_compare.py $(FUNC_ECO_RELEASE)/final.def $(FUNC_ECO_NOOP)/final.check.def \
	  $(FUNC_ECO_NOOP)/routed.nets --routed $(FUNC_ECO_NOOP)/routed.def --same-cells
	python3 flow/lib/func_eco_slack.py $(ECO_DIR)/release $(FUNC_ECO_NOOP)/timing --equal

# The ECO proper: cones, sweep, placement and routing on the release database, then hold repair on the changed
# nets in both modes with its own routing round, then the final database, netlists and parasitics.
FUNC_ECO_DIR := $(ECO_DIR)/demod_part

$(FUNC_ECO_DIR)/place/final.odb: $(FUNC_ECO_DIR)/1_synth.v $(ECO_DIR)/release.stamp flow/lib/func_eco.tcl \
  flow/lib/func_eco_route.tcl flow/lib/func_eco_load.tcl flow/lib/func_eco_splice.py $(FUNC_ECO_SCRIPTS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(FUNC_ECO_SESSION) ECO_START=$(FUNC_ECO_RELEASE)/final.odb ECO_NETLIST=$< ECO_WORK=$(@D) $(OPENROAD) \
	  flow/lib/func_eco.tcl > $(@D)/eco.log 2>&1 || { grep '^func_eco:' $(@D)/eco.log; tail -n 5 $(@D)/eco.log; exit 1; }
	grep '^func_eco:' $(@D)/eco.log
	$(FUNC_ECO_ROUTE) $(@D) $(FUNC_ECO_ROUTE_ROUNDS)

# Each mode plans its delay cells on the routed ECO, and one session adds them. Where neither mode needs one, the
# routed ECO stands as it is.
$(FUNC_ECO_DIR)/hold/final.odb: $(FUNC_ECO_DIR)/place/final.odb flow/lib/func_eco_hold.tcl flow/lib/func_eco_hold_apply.tcl \
  flow/lib/eco_procs.tcl flow/demod_part/eco.tcl $(FUNC_ECO_SCRIPTS)
	rm -rf $(@D) && mkdir -p $(@D)
	for mode in func shift; do \
	  $(FUNC_ECO_SESSION) ECO_START=$< ECO_WORK=$(@D) ECO_CHANGED_NETS=$(<D)/route.nets MODE=$$mode $(OPENROAD) \
	    flow/lib/func_eco_hold.tcl > $(@D)/hold_$$mode.log 2>&1 \
	    || { grep '^func_eco:' $(@D)/hold_$$mode.log; tail -n 5 $(@D)/hold_$$mode.log; exit 1; }; \
	  grep '^func_eco:' $(@D)/hold_$$mode.log; \
	done
	$(FUNC_ECO_SESSION) ECO_START=$< ECO_WORK=$(@D) $(OPENROAD) flow/lib/func_eco_hold_apply.tcl > $(@D)/apply.log 2>&1 \
	  || { grep '^func_eco:' $(@D)/apply.log; tail -n 5 $(@D)/apply.log; exit 1; }
	grep '^func_eco:' $(@D)/apply.log
	if [ -s $(@D)/route.nets ]; then \
	  $(FUNC_ECO_ROUTE) $(@D) $(FUNC_ECO_ROUTE_ROUNDS); \
	else \
	  cp $< $@ && touch $(@D)/routed.nets; \
	fi

$(FUNC_ECO_DIR)/final.odb: $(FUNC_ECO_DIR)/hold/final.odb flow/lib/func_eco_final.tcl
	BLOCK=demod_part BUILD_DIR=$(ECO_DIR) ECO_ROUTED=$< $(OPENROAD) flow/lib/func_eco_final.tcl > $(FUNC_ECO_DIR)/final.log 2>&1 \
	  || { grep '^func_eco:' $(FUNC_ECO_DIR)/final.log; tail -n 5 $(FUNC_ECO_DIR)/final.log; exit 1; }
	grep '^func_eco:' $(FUNC_ECO_DIR)/final.log
$(addprefix $(FUNC_ECO_DIR)/,final.def final.v final_pg.v final.sdc final.spef $(foreach corner,$(VIEW_CORNERS),final.$(corner).spef)): \
  $(FUNC_ECO_DIR)/final.odb

$(FUNC_ECO_DIR)/timing/shift.slack: $(FUNC_ECO_DIR)/final.odb flow/lib/func_eco_timing.tcl flow/lib/eco_procs.tcl
	mkdir -p $(@D)
	$(call func_eco_timing,$<,$(@D))

# Figures of the ECO against the release: cells added, removed, resized and moved, nets rerouted, and the slack
# of both modes. A release cell that moved or changed size, a net rerouted outside the ECO, or a negative slack
# fails.
.PHONY: eco-demod_part
eco-demod_part: $(FUNC_ECO_DIR)/timing/shift.slack $(ECO_DIR)/release/shift.slack
	cat $(FUNC_ECO_DIR)/place/routed.nets $(FUNC_ECO_DIR)/hold/routed.nets | sort -u > $(FUNC_ECO_DIR)/rerouted.nets
	python3 flow/lib/func_eco_compare.py $(FUNC_ECO_RELEASE)/final.def $(FUNC_ECO_DIR)/final.def \
	  $(FUNC_ECO_DIR)/rerouted.nets --routed $(FUNC_ECO_DIR)/place/routed.def \
	  $(if $(wildcard $(FUNC_ECO_DIR)/hold/routed.def),--routed $(FUNC_ECO_DIR)/hold/routed.def)
	python3 flow/lib/func_eco_slack.py $(ECO_DIR)/release $(FUNC_ECO_DIR)/timing

# GDS and views of the patched partition, as the release's rules write them: the abstract from the slow session,
# each Liberty view in a session with its corner alone.
FUNC_ECO_VIEWS := $(FUNC_ECO_DIR)/views
FUNC_ECO_VIEW_SESSION = BLOCK=demod_part BUILD_DIR=$(ECO_DIR) VIEW_STAGE=final PARTITION_VIEWS=$(FUNC_ECO_VIEWS)

$(FUNC_ECO_DIR)/final.gds: $(FUNC_ECO_DIR)/final.def scripts/gds.sh
	scripts/gds.sh demod_part $(ECO_DIR) > $(FUNC_ECO_DIR)/gds.log 2>&1 || { tail -n 5 $(FUNC_ECO_DIR)/gds.log; exit 1; }
	tail -n 1 $(FUNC_ECO_DIR)/gds.log

$(FUNC_ECO_VIEWS)/demod_part.lef: $(FUNC_ECO_DIR)/final.odb flow/lib/abstract.tcl flow/lib/abstract_antenna.py \
  scripts/lef_pin_cutouts.py constraints/demod_part/func.sdc
	mkdir -p $(@D)
	$(FUNC_ECO_VIEW_SESSION) CORNER=slow VIEW=lef $(OPENROAD) flow/lib/abstract.tcl > $(@D)/lef.log 2>&1 \
	  || { tail -n 5 $(@D)/lef.log; exit 1; }
	ANTENNA_ODB=$(FUNC_ECO_DIR)/final.odb ANTENNA_LEF_IN=$(@D)/demod_part_abstract.lef ANTENNA_LEF_OUT=$(@D)/demod_part_antenna.lef \
	  $(OPENROAD) -python flow/lib/abstract_antenna.py > $(@D)/antenna.log 2>&1 || { tail -n 5 $(@D)/antenna.log; exit 1; }
	grep '^abstract_antenna:' $(@D)/antenna.log
	python3 scripts/lef_pin_cutouts.py $(@D)/demod_part_antenna.lef $@

$(FUNC_ECO_VIEWS)/demod_part_%.lib: $(FUNC_ECO_DIR)/final.odb flow/lib/abstract.tcl constraints/demod_part/func.sdc
	mkdir -p $(@D)
	$(FUNC_ECO_VIEW_SESSION) CORNER=$* VIEW=lib $(OPENROAD) flow/lib/abstract.tcl > $(@D)/lib_$*.log 2>&1 \
	  || { tail -n 5 $(@D)/lib_$*.log; exit 1; }
	grep '^views:' $(@D)/lib_$*.log

.PHONY: eco-gds-demod_part eco-views-demod_part
eco-gds-demod_part: $(FUNC_ECO_DIR)/final.gds
eco-views-demod_part: $(FUNC_ECO_VIEWS)/demod_part.lef $(foreach corner,$(VIEW_CORNERS),$(FUNC_ECO_VIEWS)/demod_part_$(corner).lib)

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
	! $(FUNC_ECO_SESSION) ECO_WORK=$(FUNC_ECO_FAILS)/open $(OPENROAD) flow/lib/func_eco_load.tcl > $(FUNC_ECO_FAILS)/open/load.log 2>&1
	grep -E '^func_eco: 1 rerouted nets checked, 1 open' $(FUNC_ECO_FAILS)/open/load.log

# Picture of the patched area, the new cells in red.
$(FUNC_ECO_DIR)/eco.png: $(FUNC_ECO_DIR)/final.odb flow/lib/layout_def.tcl scripts/layout_image.py
	BLOCK=demod_part BUILD_DIR=$(ECO_DIR) STAGE=final $(OPENROAD) flow/lib/layout_def.tcl > $(FUNC_ECO_DIR)/layout_def.log 2>&1
	cat $(FUNC_ECO_DIR)/place/cells.boxes $(wildcard $(FUNC_ECO_DIR)/hold/cells.boxes) > $(FUNC_ECO_DIR)/eco.boxes
	klayout -zz -r scripts/layout_image.py -rd def=$(FUNC_ECO_DIR)/final.picture.def \
	  -rd lefs="$$(cat $(FUNC_ECO_DIR)/final.lefs)" -rd png=$@ -rd width=1000 -rd highlight=$(FUNC_ECO_DIR)/eco.boxes \
	  -rd window="$$(awk 'NR == 1 { x0 = $$1; y0 = $$2; x1 = $$3; y1 = $$4 } \
	    { x0 = $$1 < x0 ? $$1 : x0; y0 = $$2 < y0 ? $$2 : y0; x1 = $$3 > x1 ? $$3 : x1; y1 = $$4 > y1 ? $$4 : y1 } \
	    END { print x0 - 20, y0 - 20, x1 + 20, y1 + 20 }' $(FUNC_ECO_DIR)/eco.boxes)" > $(FUNC_ECO_DIR)/layout_image.log 2>&1
	rm -f $(FUNC_ECO_DIR)/final.picture.def
	grep '^layout_image:' $(FUNC_ECO_DIR)/layout_image.log

.PHONY: eco-image-demod_part
eco-image-demod_part: $(FUNC_ECO_DIR)/eco.png
