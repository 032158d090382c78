# Runs are pinned to CPUS when it is set (taskset list such as 4-7)
CPUS ?=
PIN := $(if $(CPUS),taskset -c $(CPUS))
TOOL_ENV := TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS)

# run_synth OUT_DIR: netlist and reports from the RTL list
run_synth = $(TOOL_ENV) $(PIN) gatesyn tools/synth.tcl $(1) $(RTL) 2>&1 | tee $(1)/log.txt

# run_stage SCRIPT LOG: one stage of the layout, from and to the build folder
run_stage = $(TOOL_ENV) $(PIN) laypnr -exit -no_splash -threads $(THREADS) $(1) 2>&1 | tee $(2)

# run_view SCRIPT: the open layout viewer, for pictures
run_view = $(TOOL_ENV) QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_init -no_splash -exit $(1)

# run_equivalence: the placed netlist against the RTL in build/equivalence, within EQUIV_WALL seconds
EQUIV_WALL ?= 900
run_equivalence = $(TOOL_ENV) EQUIV_WALL=$(EQUIV_WALL) $(PIN) tools/eqcheck.sh $(RTL) 2>&1 | tee $(BUILD)/equivalence.txt
