# Phase cycles of the derivative's workload, from the array's phase register, in the simulator
.PHONY: l4-phases
l4-phases: $(L4_DIR)/design.json
	@mkdir -p $(L4_DIR)/phases
	python3 -c "import json; d = json.load(open('$(L4_DIR)/design.json')); \
	  print('\n'.join(d['files'] + d['bench']['files']))" > $(L4_DIR)/phases/files.f
	ls $(L4_SRC)/tb/macros/*.sv >> $(L4_DIR)/phases/files.f
	for group in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do \
	  echo "-v $(STDCELL_MODELS)/asap7sc7p5t_$$group.v"; done >> $(L4_DIR)/phases/files.f
	echo scripts/$(L4_TOP)/phase_probe.sv >> $(L4_DIR)/phases/files.f
	poppy sim --timescale 1ns/1ps -f $(L4_DIR)/phases/files.f --top ullapool_tb +test=workload +ready=always \
	  > $(L4_DIR)/phases/log.txt 2>&1
	grep -q '^BENCH PASS' $(L4_DIR)/phases/log.txt
	awk '/^PHASE/ { name = $$2 == 1 ? "gram" : $$2 == 2 ? "ldl" : $$2 == 3 ? "substitution" : $$2; \
	  count[name]++; total[name] += $$3; low[name] = (count[name] == 1 || $$3 < low[name]) ? $$3 : low[name]; \
	  high[name] = high[name] > $$3 ? high[name] : $$3 } \
	  END { for (name in count) printf "%-13s %3d times, %5d to %5d cycles\n", name, count[name], low[name], high[name]; \
	  if (!count["gram"] || !count["fill"]) exit 1 }' $(L4_DIR)/phases/log.txt | sort | tee $(L4_DIR)/phases/phases.txt
