# OWN CHECKS
include tools/checks.mk

CHECKS_DIR := $(BUILD)/checks
CHECK_TARGETS := check-reset-x check-vt check-clock-tree check-ir-macros check-views check-abutted check-scan
STDCELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: checks $(CHECK_TARGETS)

# Every check runs, and the target fails if any of them did
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"

# RESET FROM UNKNOWN
check-reset-x:
	@mkdir -p $(CHECKS_DIR)/reset_x
	@{ printf '%s\n' $(RTL) $(sort $(wildcard tb/macros/*.sv)) scripts/checks/reset_x/reset_x_tb.sv; \
	   for group in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do \
	     echo "-v $(STDCELL_MODELS)/asap7sc7p5t_$$group.v"; \
	   done; } > $(CHECKS_DIR)/reset_x/files.f
	$(call check_sim,reset_x_tb,$(CHECKS_DIR)/reset_x/files.f,$(CHECKS_DIR)/reset_x/log.txt)
	@grep -q '^RESET_X PASS' $(CHECKS_DIR)/reset_x/log.txt

# THRESHOLD MIX
# The final netlist, or the placed one until it exists
check-vt:
	python3 scripts/checks/vt_share.py $(firstword $(wildcard $(BUILD)/final/$(TOP).def) $(BUILD)/place/$(TOP).def)

# CLOCK TREE
check-clock-tree:
	@mkdir -p $(CHECKS_DIR)
	$(call check_layout,scripts/checks/clock_tree.tcl,$(CHECKS_DIR)/clock_tree.log)

# MACRO DROP
check-ir-macros:
	BUILD_DIR=$(BUILD_DIR) TOP=$(TOP) FLOW_HOME=$(FLOW_HOME) python3 scripts/checks/ir_macros.py

# BLOCK VIEWS
# Each mode's view at each corner is written from the final database in a session of its own, and read
# back in another. The Liberty models and clock figures go to the hand-off as well. The func views keep
# the names of release 1.1 (ullapool_SS.lib, clocks_SS.txt), and the shift views carry the mode
# (ullapool_shift_SS.lib, clocks_shift_SS.txt).
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_NAMES := $(VIEW_CORNERS) $(addprefix shift_,$(VIEW_CORNERS))
LIBERTY_FILES := $(foreach name,$(VIEW_NAMES),$(CHECKS_DIR)/views/$(TOP)_$(name).lib)
CLOCK_FILES := $(foreach name,$(VIEW_NAMES),$(CHECKS_DIR)/views/clocks_$(name).txt)

.PHONY: liberty
liberty: $(LIBERTY_FILES)

$(LIBERTY_FILES) $(CLOCK_FILES) &: $(BUILD)/final/$(TOP).odb scripts/checks/views.tcl scripts/checks/common.tcl \
  $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc)
	@mkdir -p $(CHECKS_DIR)/views
	@for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_STEP=write \
	      $(call check_layout,scripts/checks/views.tcl,$(CHECKS_DIR)/views/write_$${mode}_$$corner.log) || exit 1; \
	  done; \
	done

check-views: liberty
	@failed=0; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_STEP=compare \
	      $(call check_layout,scripts/checks/views.tcl,$(CHECKS_DIR)/views/compare_$${mode}_$$corner.log) || failed=1; \
	  done; \
	done; \
	exit $$failed

# ABUTTED PAIR
check-abutted:
	@mkdir -p $(CHECKS_DIR)/abutted
	@failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    ABUT_MODE=$$mode ABUT_CORNER=$$corner \
	      $(call check_layout,scripts/checks/abutted.tcl,$(CHECKS_DIR)/abutted/$${mode}_$$corner.log) || failed=1; \
	  done; \
	done; \
	exit $$failed

# SCAN CHAINS
check-scan:
	@mkdir -p $(CHECKS_DIR)/scan
	TIMEOUT_MINUTES=$(CHECK_MINUTES) THREADS=$(THREADS) BUILD_DIR=$(BUILD_DIR) TOP=$(TOP) FLOW_HOME=$(FLOW_HOME) \
	  python3 scripts/checks/scan_shift/scan_shift.py
