# Saturation cycles of each lane in every run of the derivative's testbench, with the clip probe, in the simulator
L4_CLIPS := $(L4_DIR)/clips

.PHONY: l4-clips
l4-clips: $(L4_DIR)/design.json
	rm -rf $(L4_CLIPS)
	mkdir -p $(L4_CLIPS)/runs
	python3 -c "import json; d = json.load(open('$(L4_DIR)/design.json')); \
	  print('\n'.join(d['files'] + d['bench']['files']))" > $(L4_CLIPS)/files.f
	ls $(L4_SRC)/tb/macros/*.sv >> $(L4_CLIPS)/files.f
	for group in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do \
	  echo "-v $(STDCELL_MODELS)/asap7sc7p5t_$$group.v"; done >> $(L4_CLIPS)/files.f
	echo scripts/$(L4_TOP)/clip_probe.sv >> $(L4_CLIPS)/files.f
	python3 -c "import json; d = json.load(open('$(L4_DIR)/design.json'))['bench']; \
	  print(d['seconds']); print('\n'.join(d['plusargs']))" > $(L4_CLIPS)/runs.txt
# A run that fails, times out or never reaches BENCH PASS stops the target. The log is named after
# the first +test= of the line, which is the one the testbench takes.
	{ read -r seconds; while read -r arguments; do \
	    name=$$(grep -o '+test=[^ ]*' <<< "$$arguments" | head -1); name=$${name#+test=}; \
	    [ -n "$$name" ] || { echo "no +test= in '$$arguments'"; exit 1; }; \
	    [ ! -e $(L4_CLIPS)/runs/$$name.log ] || { echo "test $$name runs twice"; exit 1; }; \
	    echo "$$arguments"; \
	    TMPDIR=/tmp timeout $$seconds $(PIN) poppy sim --timescale 1ns/1ps --threads $(THREADS) \
	      -f $(L4_CLIPS)/files.f --top ullapool_tb $$arguments > $(L4_CLIPS)/runs/$$name.log 2>&1 \
	      || { grep -v "^CLIP" $(L4_CLIPS)/runs/$$name.log | tail -5; exit 1; }; \
	    grep -q '^BENCH PASS' $(L4_CLIPS)/runs/$$name.log || { grep -v "^CLIP" $(L4_CLIPS)/runs/$$name.log | tail -5; exit 1; }; \
	    echo $(L4_CLIPS)/runs/$$name.log >> $(L4_CLIPS)/logs.txt; \
	  done; } < $(L4_CLIPS)/runs.txt
	python3 scripts/$(L4_TOP)/clip_table.py $$(cat $(L4_CLIPS)/logs.txt) > $(L4_CLIPS)/clips.txt.new
	mv $(L4_CLIPS)/clips.txt.new $(L4_CLIPS)/clips.txt
	cat $(L4_CLIPS)/clips.txt
