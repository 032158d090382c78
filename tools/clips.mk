# Saturation cycles of every narrowing in the runs of a bench, with the clip probe bound into the
# design, in the simulator. CLIP_TESTS limits the runs to those named; a name that is no run of the
# bench runs the case folder tests/cases/NAME with CLIP_CASE_ARGS. The table fails unless every
# narrowing saturates but those listed in CLIP_EXPECT; CLIP_EXPECT= turns that check off.
CLIP_TESTS ?=
CLIP_CASE_ARGS ?= +ready=always
CLIP_EXPECT ?= scripts/clips/unreachable.txt

# clip_table DESIGN SOURCES OUT BIND LANES: each chosen run of the bench with the probe, then the table.
# A run that fails, times out or never reaches BENCH PASS stops the target.
define clip_table
	rm -rf $(3)
	mkdir -p $(3)/runs
	python3 -c "import json; d = json.load(open('$(1)')); \
	  print('\n'.join(d['files'] + d['bench']['files']))" > $(3)/files.f
	ls $(2)/tb/macros/*.sv >> $(3)/files.f
	for group in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do \
	  echo "-v $(STDCELL_MODELS)/asap7sc7p5t_$$group.v"; done >> $(3)/files.f
	echo scripts/clips/clip_probe.sv >> $(3)/files.f
	echo $(4) >> $(3)/files.f
	python3 scripts/clips/run_list.py $(1) --tests "$(CLIP_TESTS)" --case-args "$(CLIP_CASE_ARGS)" > $(3)/runs.txt
	{ read -r seconds; while read -r name arguments; do \
	    echo "$$arguments"; \
	    TMPDIR=/tmp timeout $$seconds $(PIN) poppy sim --timescale 1ns/1ps --threads $(THREADS) \
	      -f $(3)/files.f --top ullapool_tb $$arguments > $(3)/runs/$$name.log 2>&1 \
	      || { grep -v "^CLIP" $(3)/runs/$$name.log | tail -5; exit 1; }; \
	    grep -q '^BENCH PASS' $(3)/runs/$$name.log || { grep -v "^CLIP" $(3)/runs/$$name.log | tail -5; exit 1; }; \
	    echo $(3)/runs/$$name.log >> $(3)/logs.txt; \
	  done; } < $(3)/runs.txt
	python3 scripts/clips/clip_table.py --lanes $(5) $(if $(CLIP_EXPECT),--expect $(CLIP_EXPECT)) \
	  $$(cat $(3)/logs.txt) > $(3)/clips.txt.new || { tail -5 $(3)/clips.txt.new; exit 1; }
	mv $(3)/clips.txt.new $(3)/clips.txt
	cat $(3)/clips.txt
endef

# The two-lane block on the sources of release 1.4
.PHONY: clips
clips: $(ECO_DIR)/design.json
	$(call clip_table,$(ECO_DIR)/design.json,$(ECO_SRC),$(ECO_DIR)/clips,scripts/clips/ullapool_bind.sv,2)
