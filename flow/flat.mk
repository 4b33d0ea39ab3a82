# FLAT TIMING
# Both levels in one session for each corner: the top's netlist with the partition's netlist under each of its
# instances, each level with its own parasitics of that corner. The session runs in OpenSTA, because OpenROAD's
# hierarchical netlist does not join the two levels' parasitics at the partition pins.
BUILD_DIR ?= build
STA ?= sta -no_init -no_splash -exit -threads 4
PARTITION_VIEWS ?= $(BUILD_DIR)/demod_part/views

FLAT_DIR := $(BUILD_DIR)/flat
FLAT_CORNERS := slow fast typ
FLAT_MODES := func shift
FLAT_INPUTS := $(foreach level,neiva_demod demod_part,$(BUILD_DIR)/$(level)/final.v \
  $(foreach corner,$(FLAT_CORNERS),$(BUILD_DIR)/$(level)/final.$(corner).spef))
FLAT_SESSION = BLOCK=neiva_demod BUILD_DIR=$(BUILD_DIR) PARTITION_VIEWS=$(PARTITION_VIEWS) $(STA) flow/lib/flat_timing.tcl

define check_flat_inputs
	@for input in $(FLAT_INPUTS); do [ -f $$input ] || { echo "flat timing: $$input is missing"; exit 1; }; done
endef

.PHONY: flat-timing flat-timing-fails

# Every corner runs, and the summary is written, before a failure stops make.
flat-timing: $(FLAT_INPUTS) flow/lib/flat_timing.tcl
	$(check_flat_inputs)
	mkdir -p $(FLAT_DIR)
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_DIR)/$$corner$$([ $$mode = func ] || echo _$$mode).log; \
	    MODE=$$mode CORNER=$$corner $(FLAT_SESSION) > $$log 2>&1 || { status=1; grep -q '^FAIL:' $$log || tail -n 20 $$log; }; \
	    grep -E '^(flat|PASS|FAIL):' $$log || { status=1; echo "FAIL: $$corner $$mode: no result in $$log"; }; \
	  done; \
	done; \
	grep -hE '^(flat|PASS|FAIL):' $(FLAT_DIR)/*.log > $(FLAT_DIR)/summary.txt; \
	exit $$status

# With the tap spread limit at 1 ps and 1 ns of slack asked at the stream ports, the run must fail on both targets;
# this target passes only when it does.
flat-timing-fails: $(FLAT_INPUTS) flow/lib/flat_timing.tcl
	$(check_flat_inputs)
	mkdir -p $(FLAT_DIR)/fails
	! CORNER=typ FLAT_LIMIT_TAP_SPREAD=0.001 FLAT_LIMIT_PORT_SLACK=1.0 FLAT_DIR=$(FLAT_DIR)/fails $(FLAT_SESSION) \
	  > $(FLAT_DIR)/fails/typ.log 2>&1
	grep -E '^FAIL: typ tap spread [0-9.]+ ns > 0.001 ns' $(FLAT_DIR)/fails/typ.log
	grep -E '^FAIL: typ (s|m)_axis (in|out) ports from the top register mean latency \([0-9.]+ ns\): setup -?[0-9.]+ ns' \
	  $(FLAT_DIR)/fails/typ.log

# FLAT TIMING EXCERPT
# The excerpt is read from the logs and reports of flat-timing. FLAT_LAYOUTS names the layouts in the slack table.
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(corner)$(if $(filter func,$(mode)),,_$(mode))))
FLAT_EXCERPT = python3 scripts/flat_excerpt.py --runs "$(FLAT_RUNS)"

.PHONY: flat-excerpt flat-excerpt-fails budgets-slack integration-timing

flat-excerpt: scripts/flat_excerpt.py
	$(FLAT_EXCERPT) $(FLAT_DIR) --output $(FLAT_DIR)/excerpt.rst

budgets-slack: scripts/flat_excerpt.py
	$(if $(FLAT_LAYOUTS),,$(error FLAT_LAYOUTS must name the layouts of the flat timing run))
	$(FLAT_EXCERPT) $(FLAT_DIR) --layouts "$(FLAT_LAYOUTS)" --slack-table doc/budgets_slack.inc

# The clock latency, stream port slack and neighbour tolerance tables of the integration notes.
integration-timing: scripts/flat_excerpt.py
	$(if $(FLAT_LAYOUTS),,$(error FLAT_LAYOUTS must name the layouts of the flat timing run))
	$(FLAT_EXCERPT) $(FLAT_DIR) --layouts "$(FLAT_LAYOUTS)" --integration-table doc/integration_timing.inc

# Copies of a complete flat-timing folder, one without its last log and one with its first log cut before the port
# groups; the excerpt must refuse both. A third copy without the stream port lines against the clk pin must stop
# the integration tables.
FLAT_EXCERPT_FAILS := $(FLAT_DIR)/excerpt_fails
flat-excerpt-fails: scripts/flat_excerpt.py
	rm -rf $(FLAT_EXCERPT_FAILS)
	mkdir -p $(FLAT_EXCERPT_FAILS)/missing $(FLAT_EXCERPT_FAILS)/truncated $(FLAT_EXCERPT_FAILS)/nopin
	cp $(FLAT_DIR)/*.log $(FLAT_DIR)/*.rpt $(FLAT_DIR)/summary.txt $(FLAT_EXCERPT_FAILS)/missing
	cp $(FLAT_DIR)/*.log $(FLAT_DIR)/*.rpt $(FLAT_DIR)/summary.txt $(FLAT_EXCERPT_FAILS)/truncated
	cp $(FLAT_DIR)/*.log $(FLAT_DIR)/*.rpt $(FLAT_DIR)/summary.txt $(FLAT_EXCERPT_FAILS)/nopin
	rm $(FLAT_EXCERPT_FAILS)/missing/$(lastword $(FLAT_RUNS)).log
	sed -i '/ port u_part/,$$d' $(FLAT_EXCERPT_FAILS)/truncated/$(firstword $(FLAT_RUNS)).log
	! $(FLAT_EXCERPT) $(FLAT_EXCERPT_FAILS)/missing 2> $(FLAT_EXCERPT_FAILS)/missing.err
	grep -E '^flat excerpt: .*/$(lastword $(FLAT_RUNS))\.log is missing$$' $(FLAT_EXCERPT_FAILS)/missing.err
	! $(FLAT_EXCERPT) $(FLAT_EXCERPT_FAILS)/truncated 2> $(FLAT_EXCERPT_FAILS)/truncated.err
	grep -E '^flat excerpt: .*/$(firstword $(FLAT_RUNS))\.log: no port group line for u_part0 smp_in' \
	  $(FLAT_EXCERPT_FAILS)/truncated.err
	sed -i '/ports against the clk pin/d' $(FLAT_EXCERPT_FAILS)/nopin/typ.log
	! $(FLAT_EXCERPT) $(FLAT_EXCERPT_FAILS)/nopin --integration-table $(FLAT_EXCERPT_FAILS)/nopin.inc \
	  2> $(FLAT_EXCERPT_FAILS)/nopin.err
	grep -E '^flat excerpt: .*/typ\.log: no line for the s_axis in ports against the clk pin$$' \
	  $(FLAT_EXCERPT_FAILS)/nopin.err
