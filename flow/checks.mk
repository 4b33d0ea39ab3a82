BUILD_DIR ?= build
PYTHON ?= $(or $(PYTHON_EXE),$(wildcard /opt/eda/bin/python),python3)
TM2_TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
TM2_LOG_DIR := $(BUILD_DIR)/tm2
OPENROAD ?= openroad -exit -no_init -threads 4
PARTITION_VIEWS ?= $(BUILD_DIR)/demod_part/views
HOLD_LOG_DIR ?= $(BUILD_DIR)/hold_buffers

.PHONY: check-tm2-spacing check-tm2-spacing-fails check-hold-buffers check-hold-buffers-fails

# TOPMETAL2 WIDE-LINE SPACING
# The top's grid and clock trunk on TopMetal2 must meet TM2.bR, and the partition must carry no TopMetal2 at all.
check-tm2-spacing: $(BUILD_DIR)/neiva_demod/final.gds $(BUILD_DIR)/demod_part/final.gds
	status=0; \
	$(PYTHON) scripts/check_tm2_spacing.py --top neiva_demod $(BUILD_DIR)/neiva_demod/final.gds || status=1; \
	$(PYTHON) scripts/check_tm2_spacing.py --absent --top demod_part $(BUILD_DIR)/demod_part/final.gds || status=1; \
	exit $$status

# The bad case holds four violations (two wide lines, a wide line beside a signal wire, a jogged line, a vertical
# pair), the good case only pairs just inside the rule. The good case must also fail where TopMetal2 is forbidden.
check-tm2-spacing-fails:
	mkdir -p $(TM2_LOG_DIR)
	! $(PYTHON) scripts/check_tm2_spacing.py --lef $(TM2_TECH_LEF) tests/cases/tm2_spacing_bad.def \
	  > $(TM2_LOG_DIR)/bad.log 2>&1
	grep -E '^FAIL: TM2.bR tm2_spacing_bad: 4 violations,' $(TM2_LOG_DIR)/bad.log
	$(PYTHON) scripts/check_tm2_spacing.py --lef $(TM2_TECH_LEF) tests/cases/tm2_spacing_good.def
	! $(PYTHON) scripts/check_tm2_spacing.py --absent --lef $(TM2_TECH_LEF) tests/cases/tm2_spacing_good.def \
	  > $(TM2_LOG_DIR)/absent.log 2>&1
	grep -E '^FAIL: TM2.bR tm2_spacing_good: TopMetal2 must be absent' $(TM2_LOG_DIR)/absent.log

# HOLD BUFFERS
# Hold and delay cells on each level's final layout, against 10% of its standard-cell area.
check-hold-buffers:
	mkdir -p $(HOLD_LOG_DIR)
	status=0; \
	for level in demod_part neiva_demod; do \
	  log=$(HOLD_LOG_DIR)/$$level.log; \
	  BLOCK=$$level BUILD_DIR=$(BUILD_DIR) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) scripts/hold_buffers.tcl \
	    > $$log 2>&1 || status=1; \
	  grep -E '^(hold buffers|PASS|FAIL):' $$log || { echo "FAIL: $$level hold buffers: no result in $$log"; status=1; }; \
	done; \
	exit $$status

# At a limit of 0.1% the partition's hold cells must fail the check; this target passes only when they do.
check-hold-buffers-fails:
	mkdir -p $(HOLD_LOG_DIR)
	! BLOCK=demod_part BUILD_DIR=$(BUILD_DIR) PARTITION_VIEWS=$(PARTITION_VIEWS) HOLD_BUFFER_LIMIT=0.1 \
	  $(OPENROAD) scripts/hold_buffers.tcl > $(HOLD_LOG_DIR)/fails.log 2>&1
	grep -E '^FAIL: demod_part hold and delay cells [0-9.]+% .* >= 0.10%' $(HOLD_LOG_DIR)/fails.log
