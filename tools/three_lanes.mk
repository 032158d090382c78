# The sources of release 1.4 at three lanes, which no level lays out, in the simulator. The bench of
# 1.4 with eco/three_lanes/tb.patch builds the top with LANES = 3 and expects 3 in the lanes field.
# Each run in THREE_LANE_TESTS must end in BENCH PASS; a name that is no run of the bench runs its
# case folder in tests/cases with +ready=always.
THREE_LANE_DIR := $(ECO_DIR)/lanes_3
THREE_LANE_TESTS ?= last_pass workload ready_sweep locked exponents core_reset ring_reset mid_reset invalid pivot \
  stall random ring

.PHONY: three-lanes
three-lanes: $(ECO_DIR)/design.json
	rm -rf $(THREE_LANE_DIR)
	mkdir -p $(THREE_LANE_DIR)/src $(THREE_LANE_DIR)/runs
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(THREE_LANE_DIR)/src/
	patch -d $(THREE_LANE_DIR)/src -p1 --batch < eco/three_lanes/tb.patch
	python3 -c "import json; d = json.load(open('$<')); \
	  print('\n'.join(d['files'] + d['bench']['files']).replace('$(ECO_SRC)/', '$(THREE_LANE_DIR)/src/'))" \
	  > $(THREE_LANE_DIR)/files.f
	ls $(THREE_LANE_DIR)/src/tb/macros/*.sv >> $(THREE_LANE_DIR)/files.f
	for group in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do \
	  echo "-v $(STDCELL_MODELS)/asap7sc7p5t_$$group.v"; done >> $(THREE_LANE_DIR)/files.f
	python3 scripts/clips/run_list.py $< --tests "$(THREE_LANE_TESTS)" --case-args "+ready=always" \
	  > $(THREE_LANE_DIR)/runs.txt
	{ read -r seconds; failed=""; while read -r name arguments; do \
	    TMPDIR=/tmp timeout $$seconds $(PIN) poppy sim --timescale 1ns/1ps --threads 1 \
	      -f $(THREE_LANE_DIR)/files.f --top ullapool_tb $$arguments > $(THREE_LANE_DIR)/runs/$$name.log 2>&1; \
	    if [ "$$(tail -1 $(THREE_LANE_DIR)/runs/$$name.log)" = "BENCH PASS" ]; then echo "$$name: BENCH PASS"; \
	    else echo "$$name: failed"; grep "^ERROR" $(THREE_LANE_DIR)/runs/$$name.log | head -5; \
	      tail -1 $(THREE_LANE_DIR)/runs/$$name.log; failed="$$failed $$name"; fi; \
	  done; if [ -n "$$failed" ]; then echo "three lanes: failed:$$failed"; exit 1; fi; \
	  echo "three lanes: every run passed"; } < $(THREE_LANE_DIR)/runs.txt
