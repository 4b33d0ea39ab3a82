# RELEASE 1.4: 125 MHZ SPEED GRADE
# Release 1.2's design laid out again with clk at 8.0 ns, on release 1.2's outline and pins. Its RTL is release
# 1.2's sources from make eco-src with the grade's own patch series (patches/grade125) applied to a copy in
# build/grade125/src. Its stages are the release's stage rules in a make of their own, with the build folder
# build/grade125 and FLOW_VARIANT = grade125, under which the stage scripts read flow/grade125/LEVEL/NAME.tcl in
# place of flow/LEVEL/NAME.tcl where it exists, and constraints/grade125/LEVEL/MODE.sdc in place of
# constraints/LEVEL/MODE.sdc (flow/grade125/run.tcl).
GRADE_DIR := $(BUILD_DIR)/grade125
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(sort $(wildcard patches/grade125/*.patch))
GRADE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(GRADE_DIR) FLOW_VARIANT=grade125 \
  DESIGN_demod_part=designs/demod_part_grade125.json DESIGN_neiva_demod=designs/neiva_demod_grade125.json \
  OPENROAD="flow/grade125/openroad.sh 4" OPENROAD_ROUTE="flow/grade125/openroad.sh 8" STA="flow/grade125/sta.sh 4" \
  SIZE_COMMAND="flow/grade125/size_rounds.sh 8" SIZE_FILES="flow/grade125/size_rounds.sh flow/grade125/size.tcl flow/lib/drive_repair.tcl"
GRADE_PART_DIR := $(GRADE_DIR)/demod_part
GRADE_TOP_DIR := $(GRADE_DIR)/neiva_demod

.PHONY: grade125 grade125-src grade125-demod_part grade125-neiva_demod grade125-images handoff-grade125
.PHONY: grade125-place grade125-trial

ifeq ($(FLOW_VARIANT),)
# SOURCES
# Release 1.2's sources as make eco-src gives them, with the grade's patches applied in order. A patch that needs
# fuzz or offsets fails. The list of the copy's checksums is the target, so that a stage behind it reruns when the
# patched content changes.
$(GRADE_SRC)/applied.stamp: private STAMP_TEXT = $(GRADE_PATCHES)
$(GRADE_SRC)/applied.stamp: $(ECO_SRC)/applied $(GRADE_PATCHES) FORCE
	$(update_stamp)

$(GRADE_SRC)/applied: $(GRADE_SRC)/applied.stamp
	rm -rf $(GRADE_SRC)/rtl && mkdir -p $(GRADE_SRC) && cp -r $(ECO_SRC)/rtl $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch > $(GRADE_SRC)/patch.log 2>&1 \
	    || { cat $(GRADE_SRC)/patch.log; echo "grade125: $$patch does not apply cleanly"; exit 1; }; \
	  ! grep -E '^Hunk .* (with fuzz|offset)' $(GRADE_SRC)/patch.log || { echo "grade125: $$patch applies only with offset or fuzz"; exit 1; }; \
	done
	cd $(GRADE_SRC) && md5sum rtl/*.sv > applied

grade125-src: $(GRADE_SRC)/applied

# LAYOUTS
# Every stage of the grade runs in the inner make; its rules decide what is out of date.
grade125: grade125-demod_part grade125-neiva_demod grade125-images

grade125-demod_part: grade125-src
	+$(GRADE_MAKE) final-demod_part gds-demod_part views

grade125-neiva_demod: grade125-demod_part
	+$(GRADE_MAKE) final-neiva_demod gds-neiva_demod

grade125-images: grade125-neiva_demod
	+$(GRADE_MAKE) $(GRADE_PART_DIR)/place.png $(GRADE_PART_DIR)/final.png $(GRADE_TOP_DIR)/final.png \
	  $(GRADE_TOP_DIR)/block.png

# The partition placed, for CI's floorplan check and the placed timing gate.
grade125-place: grade125-src
	+$(GRADE_MAKE) place-demod_part

# PLACED TRIAL
# Both levels placed and timed at the slow corner after placement repair, the top on the views of the placed
# partition. The report lists the worst paths by group and the endpoints near critical (flow/grade125/trial.tcl).
grade125-trial: grade125-src
	+$(GRADE_MAKE) place-demod_part
	+$(GRADE_MAKE) VIEW_STAGE=5_place views
	+$(GRADE_MAKE) VIEW_STAGE=5_place place-neiva_demod $(GRADE_PART_DIR)/trial.rpt $(GRADE_TOP_DIR)/trial.rpt \
	  $(GRADE_PART_DIR)/place.png $(GRADE_TOP_DIR)/place.png

# RTL EQUIVALENCE
# The modules that the grade rewrites for speed against release 1.2's, with the patched copy's other modules
# around both. A tie that takes the +1 predecessor must fail.
GRADE_EQUIV_MODULES := viterbi_acs phase_loop
.PHONY: grade125-equiv-rtl grade125-equiv-rtl-fails
grade125-equiv-rtl: grade125-src
	for module in $(GRADE_EQUIV_MODULES); do CURRENT_DIR=$(GRADE_SRC)/rtl scripts/equiv_rtl.sh $(ECO_SRC)/rtl $$module || exit 1; done

grade125-equiv-rtl-fails: grade125-src
	! CURRENT_DIR=$(GRADE_SRC)/rtl scripts/equiv_rtl.sh $(ECO_SRC)/rtl viterbi_acs \
	  's/assign decision\[state\] = !difference\[13\] \&\& !difference_zero;/assign decision[state] = !difference[13];/' \
	  > $(GRADE_DIR)/equiv_rtl_fails.log 2>&1
	grep -E '^EQUIV FAIL: viterbi_acs' $(GRADE_DIR)/equiv_rtl_fails.log

# STREAM INPUT EQUIVALENCE
# The grade's stream-input patch is proved equivalent to release 1.2's top, and the proof must fail when the
# dispatch register of the window's partition holds the wrong value.
.PHONY: equiv-stream-in equiv-stream-in-fails
equiv-stream-in: $(ECO_SRC)/applied
	ECO_SRC=$(ECO_SRC) scripts/equiv_stream_in.sh

equiv-stream-in-fails: $(ECO_SRC)/applied
	! ECO_SRC=$(ECO_SRC) scripts/equiv_stream_in.sh dispatch 's/start_ready ? pick_q : window_part_q/start_ready ? pick_q : last_part_q/' \
	  > $(BUILD_DIR)/equiv_stream_in_fails.log 2>&1
	grep -E '^EQUIV FAIL: neiva_demod' $(BUILD_DIR)/equiv_stream_in_fails.log

# Hand-off views of both levels in build/grade125/handoff/LEVEL.
handoff-grade125: grade125
	+$(GRADE_MAKE) handoff-demod_part handoff-neiva_demod

# Tables of the integration notes from the grade layouts' flat timing.
.PHONY: grade125-integration-timing
grade125-integration-timing:
	+$(GRADE_MAKE) integration-timing-grade125

# The project's own checks on the grade layouts, with the static strap check and the stream-input proof.
.PHONY: grade125-own-checks
grade125-own-checks: handoff-grade125
	+$(GRADE_MAKE) -k $(OWN_CHECKS) grade125-static-strap grade125-sram-clock
	$(MAKE) --no-print-directory equiv-stream-in grade125-equiv-rtl

# SIGN-OFF
# The grade's layouts from the committed sources, the sign-off tool on each level, then the own checks, as make
# signoff-eco does for release 1.2: the partition's sign-off runs while the top is built, and the top's waits for
# it, since its levels check reads the partition's verdict. make signoff runs these parts beside the other
# configurations'.
.PHONY: signoff-grade125 signoff-grade125-parts signoff-demod_part_grade125 signoff-neiva_demod_grade125
.PHONY: signoff-grade125-own-checks
signoff-grade125:
	$(call signoff_parts,signoff-grade125-parts,$(SIGNOFF_GRADE125_PARTS),3)

signoff-grade125-parts: signoff-demod_part_grade125 signoff-neiva_demod_grade125 signoff-grade125-own-checks

signoff-demod_part_grade125: grade125-demod_part
	signoff run signoff/demod_part_grade125.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/demod_part_grade125; \
	  echo $$? > $(SIGNOFF_OUT)/demod_part_grade125.status

signoff-neiva_demod_grade125: grade125-neiva_demod signoff-demod_part_grade125
	signoff run signoff/neiva_demod_grade125.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/neiva_demod_grade125; \
	  echo $$? > $(SIGNOFF_OUT)/neiva_demod_grade125.status

signoff-grade125-own-checks: handoff-grade125
	$(MAKE) --no-print-directory grade125-own-checks; echo $$? > $(SIGNOFF_OUT)/grade125-own-checks.status
endif

# In the inner make only.
ifeq ($(FLOW_VARIANT),grade125)
# Each search lane keeps its own operand register for the product it selects, 16 flops for each of LANES = 5, in
# place of release 1.2's reference-select register.
KEPT_REGISTERS := 'u_search\.g_lane\[[0-9]+\]\.d_[iq]_q' 80

# TOP STAGES ON THE PARTITION'S VIEWS
# The top's placement, tree, global route, ECO and sizing stages time the partitions by their Liberty views, but
# the release's stage rules list the views only at the link (and the tree its latency file). When the grade
# partition was built again from its ECO stage (runs/r17_sram_clock.rst) its views changed and its LEF did not: the
# top's link ran again, its netlist and tree came out the same, and no later stage ran, so the top's layout stayed
# the one made on the old views. In the grade every such stage lists the views among its inputs. The release's and
# the compact derivative's stage inputs stay as they are, since this make alone reads these lines.
$(foreach stage,5_place 6_cts 7_groute 9_eco 10_size,$(eval $(BUILD_DIR)/neiva_demod/$(stage).stamp: $(PARTITION_VIEW_FILES)))

$(BUILD_DIR)/%/trial.rpt: $(BUILD_DIR)/%/5_place.odb flow/grade125/trial.tcl flow/lib/common.tcl
	BLOCK=$* STAGE=5_place PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/grade125/trial.tcl > $(BUILD_DIR)/$*/trial.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/$*/trial.log; exit 1; }
	grep -h '^trial:' $(BUILD_DIR)/$*/trial.log | tee $@

# FINAL PATH GROUPS
# The trial's groups on a final database at the slow corner, on the wires that flow/lib/correlate.tcl extracts and
# scales as sign-off does (its slack equals sign-off's within 1 ps): for the before-and-after table of
# runs/r16_grade125.rst, SRAM reads and stream ports among them, with each SRAM's clock arrival against its output
# registers (flow/grade125/sram_clock.tcl). FINAL_GROUPS_RUNNER is the runner of the level's
# flow; it is the grade's own here, and the release's for release 1.2's layouts.
FINAL_GROUPS_RUNNER ?= $(OPENROAD)
$(BUILD_DIR)/%/final_groups.rpt: $(BUILD_DIR)/%/final.odb flow/grade125/trial.tcl flow/grade125/sram_clock.tcl \
  flow/grade125/sram_registers.tcl flow/lib/correlate.tcl flow/lib/common.tcl
	BLOCK=$* CORRELATE_STAGE=final CORRELATE_CORNER=slow PARTITION_VIEWS=$(PARTITION_VIEWS) $(FINAL_GROUPS_RUNNER) \
	  flow/lib/correlate.tcl > $(BUILD_DIR)/$*/final_groups_extract.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/$*/final_groups_extract.log; exit 1; }
	BLOCK=$* STAGE=final TRIAL_SPEF=$(BUILD_DIR)/$*/final.correlate.slow.spef PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  $(FINAL_GROUPS_RUNNER) flow/grade125/trial.tcl > $(BUILD_DIR)/$*/final_groups.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/$*/final_groups.log; exit 1; }
	BLOCK=$* TRIAL_SPEF=$(BUILD_DIR)/$*/final.correlate.slow.spef PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  $(FINAL_GROUPS_RUNNER) flow/grade125/sram_clock.tcl > $(BUILD_DIR)/$*/sram_clock.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/$*/sram_clock.log; exit 1; }
	grep -h '^correlate:' $(BUILD_DIR)/$*/final_groups_extract.log | tee $@
	grep -h '^trial:' $(BUILD_DIR)/$*/final_groups.log | tee -a $@
	grep -h '^sram clock:' $(BUILD_DIR)/$*/sram_clock.log | tee -a $@

# SRAM CLOCK
# Each SRAM port clocked no later than the earliest register that takes its outputs (the plan's clock target for the
# grade), at both levels, from the port lines of flow/grade125/sram_clock.tcl in each final_groups.rpt.
.PHONY: grade125-sram-clock
grade125-sram-clock: $(BUILD_DIR)/demod_part/final_groups.rpt $(BUILD_DIR)/neiva_demod/final_groups.rpt scripts/check_sram_clock.py
	scripts/check_sram_clock.py $(BUILD_DIR)/demod_part/final_groups.rpt $(BUILD_DIR)/neiva_demod/final_groups.rpt

# STATIC STRAP
# Every partition's part_id pin tied at the top and no timed path through it, in both modes, on the final netlists.
.PHONY: grade125-static-strap grade125-static-strap-fails
STRAP_SESSION = BLOCK=neiva_demod PARTITION_VIEWS=$(PARTITION_VIEWS) $(STA) scripts/check_static_strap.tcl
grade125-static-strap: $(BUILD_DIR)/neiva_demod/final.v $(BUILD_DIR)/demod_part/final.v scripts/check_static_strap.tcl
	for mode in $(HANDOFF_MODES); do \
	  MODE=$$mode $(STRAP_SESSION) > $(BUILD_DIR)/neiva_demod/static_strap_$$mode.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(BUILD_DIR)/neiva_demod/static_strap_$$mode.log || tail -n 5 $(BUILD_DIR)/neiva_demod/static_strap_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# With the first part_id bit of u_part0 driven from s_axis_tvalid, the check must fail on its driver and its paths.
grade125-static-strap-fails: $(BUILD_DIR)/neiva_demod/final.v $(BUILD_DIR)/demod_part/final.v scripts/check_static_strap.tcl
	sed '0,/\.part_id({[^,]*,/s//.part_id({s_axis_tvalid,/' $(BUILD_DIR)/neiva_demod/final.v > $(BUILD_DIR)/neiva_demod/strap_fails.v
	! STRAP_TOP_NETLIST=$(BUILD_DIR)/neiva_demod/strap_fails.v $(STRAP_SESSION) > $(BUILD_DIR)/neiva_demod/static_strap_fails.log 2>&1
	grep -E '^FAIL: static strap: u_part0/part_id\[1\] is driven by no cell' $(BUILD_DIR)/neiva_demod/static_strap_fails.log
	grep -E '^FAIL: static strap: func: [0-9]+ paths through part_id, first s_axis_tvalid' $(BUILD_DIR)/neiva_demod/static_strap_fails.log

# CORRELATION
# The flow's extraction and timing of a routed database, one corner a session with the constraints read on the
# extracted wires, for comparison with sign-off's slack (flow/lib/correlate.tcl). CORRELATE_STAGE names the stage.
CORRELATE_STAGE ?= final
.PHONY: correlate-demod_part correlate-neiva_demod
correlate-demod_part correlate-neiva_demod: correlate-%: $(BUILD_DIR)/%/$(CORRELATE_STAGE).odb flow/lib/correlate.tcl
	for corner in slow fast; do \
	  BLOCK=$* CORRELATE_CORNER=$$corner CORRELATE_STAGE=$(CORRELATE_STAGE) PARTITION_VIEWS=$(PARTITION_VIEWS) \
	    $(OPENROAD) flow/lib/correlate.tcl > $(BUILD_DIR)/$*/correlate_$$corner.log 2>&1 \
	    || { tail -n 5 $(BUILD_DIR)/$*/correlate_$$corner.log; exit 1; }; \
	  grep '^correlate:' $(BUILD_DIR)/$*/correlate_$$corner.log; \
	done

# The integration notes' clock, port and tolerance tables and the partition ports' slack table of the grade
# layouts, from their flat timing run.
.PHONY: integration-timing-grade125
integration-timing-grade125: scripts/flat_excerpt.py
	$(FLAT_EXCERPT) $(FLAT_DIR) --layouts "grade layouts (runs/r18_status_copies.rst)" --make-target grade125-integration-timing \
	  --integration-table doc/integration_timing_grade125.inc \
	  --slack-table doc/budgets_slack_grade125.inc --slack-target grade125-integration-timing

# The constraints of each mode in the hand-off folder come from the grade's own.
$(foreach level,demod_part neiva_demod,$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc: constraints/grade125/$(level)/$(mode).sdc)))

endif

# The same groups on both levels of the grade and of release 1.2. Release 1.2's layouts are read as they are, at
# the release's own constraints and period, with the release's runner; no rule of this make rebuilds them.
.PHONY: grade125-final-groups
grade125-final-groups:
	+$(GRADE_MAKE) $(GRADE_PART_DIR)/final_groups.rpt $(GRADE_TOP_DIR)/final_groups.rpt
	for level in demod_part neiva_demod; do \
	  dir=$(ECO_DIR)/$$level; session="BLOCK=$$level BUILD_DIR=$(ECO_DIR) PARTITION_VIEWS=$(ECO_DIR)/demod_part/views"; \
	  env $$session CORRELATE_STAGE=final CORRELATE_CORNER=slow $(OPENROAD) flow/lib/correlate.tcl \
	    > $$dir/final_groups_extract.log 2>&1 || { tail -n 20 $$dir/final_groups_extract.log; exit 1; }; \
	  env $$session STAGE=final TRIAL_SPEF=$$dir/final.correlate.slow.spef $(OPENROAD) flow/grade125/trial.tcl \
	    > $$dir/final_groups.log 2>&1 || { tail -n 20 $$dir/final_groups.log; exit 1; }; \
	  env $$session TRIAL_SPEF=$$dir/final.correlate.slow.spef $(OPENROAD) flow/grade125/sram_clock.tcl \
	    > $$dir/sram_clock.log 2>&1 || { tail -n 20 $$dir/sram_clock.log; exit 1; }; \
	  grep -h '^correlate:' $$dir/final_groups_extract.log > $$dir/final_groups.rpt; \
	  grep -h '^trial:' $$dir/final_groups.log | tee -a $$dir/final_groups.rpt; \
	  grep -h '^sram clock:' $$dir/sram_clock.log | tee -a $$dir/final_groups.rpt; \
	done

# With release 1.2's layouts, whose u_surv is clocked 0.129 ns after its earliest output register (release 1.2 has
# no such target), the SRAM clock check must fail on that port.
.PHONY: grade125-sram-clock-fails
grade125-sram-clock-fails: grade125-final-groups
	! scripts/check_sram_clock.py $(ECO_DIR)/demod_part/final_groups.rpt > $(GRADE_DIR)/sram_clock_fails.log
	grep -E '^FAIL: sram clock: .*: 1 of 4 SRAM ports clocked after .*u_surv.u_mem A_CLK' \
	  $(GRADE_DIR)/sram_clock_fails.log

# RELEASE STAGE INPUTS
# The grade's files must leave every stage of releases 1.2 and 1.3 as it is: each stamp of their layouts is written
# again from the working tree and compared (scripts/release_stage_inputs.sh).
ifeq ($(FLOW_VARIANT)$(ECO_LAYOUT),)
.PHONY: release-stage-inputs
release-stage-inputs:
	STAGE_FOLDERS="demod_part neiva_demod" STAGE_MAKE='$(ECO_MAKE)' scripts/release_stage_inputs.sh $(ECO_DIR)
	STAGE_FOLDERS="demod_part neiva_demod" STAGE_MAKE='$(COMPACT_MAKE)' scripts/release_stage_inputs.sh $(COMPACT_DIR)

endif

# FOOTPRINT
# The grade's outline and signal pins against release 1.2's, each level's DEF against release 1.2's final DEF
# (scripts/footprint.py); FOOTPRINT_STAGE names the grade's stage.
FOOTPRINT_STAGE ?= final
ifeq ($(FLOW_VARIANT),)
.PHONY: grade125-footprint grade125-footprint-fails
grade125-footprint:
	for level in demod_part neiva_demod; do \
	  echo "read_db $(GRADE_DIR)/$$level/$(FOOTPRINT_STAGE).odb; write_def $(GRADE_DIR)/$$level/$(FOOTPRINT_STAGE).footprint.def" \
	    | openroad -exit -no_init -threads 1 > $(GRADE_DIR)/$$level/footprint.log 2>&1 || exit 1; \
	  python3 scripts/footprint.py compare $(GRADE_DIR)/$$level/$(FOOTPRINT_STAGE).footprint.def $(ECO_DIR)/$$level/final.def || exit 1; \
	done

# The compact partition's 62% outline must be refused.
grade125-footprint-fails:
	echo "read_db $(COMPACT_PART_DIR)/final.odb; write_def $(COMPACT_PART_DIR)/final.footprint.def" \
	  | openroad -exit -no_init -threads 1 > $(COMPACT_PART_DIR)/footprint.log 2>&1
	! python3 scripts/footprint.py compare $(COMPACT_PART_DIR)/final.footprint.def $(ECO_DIR)/demod_part/final.def \
	  > $(COMPACT_PART_DIR)/footprint_fails.log
	grep -E '^footprint: FAIL: [0-9]+ differences' $(COMPACT_PART_DIR)/footprint_fails.log
endif
