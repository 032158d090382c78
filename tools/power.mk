# WORKLOAD ACTIVITY
# Register banks and SRAM ports of the datapath over the power workload, counted from a dump of the RTL run
ACTIVITY_DIR := $(BUILD)/power/activity
ACTIVITY_RUN := +test=workload +ready=always
ACTIVITY_MINUTES ?= 10
ACTIVITY_CELLS := $(foreach group,SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020,\
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v)

.PHONY: power-activity
power-activity:
	@mkdir -p $(ACTIVITY_DIR)
	@{ printf '%s\n' $(RTL) $(sort $(wildcard tb/macros/*.sv)) tb/ullapool_tb.sv scripts/power/activity_dump.sv; \
	   printf -- '-v %s\n' $(ACTIVITY_CELLS); } > $(ACTIVITY_DIR)/files.f
	TMPDIR=/tmp timeout $(ACTIVITY_MINUTES)m $(PIN) poppy sim -nospecify --timescale 1ps/1ps --threads $(THREADS) \
	  -f $(ACTIVITY_DIR)/files.f --top ullapool_tb --top ullapool_activity_dump \
	  $(ACTIVITY_RUN) +vcd_arrays +activity_vcd=$(ACTIVITY_DIR)/workload.vcd 2>&1 | tee $(ACTIVITY_DIR)/sim.txt
	@grep -q '^BENCH PASS' $(ACTIVITY_DIR)/sim.txt
	python3 scripts/power/activity.py --vcd $(ACTIVITY_DIR)/workload.vcd --out $(ACTIVITY_DIR) $(RTL)
