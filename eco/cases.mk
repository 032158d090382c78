# RELEASE 1.4 CASES
# The patched generator must write tests/cases unchanged and eco/cases byte for byte
ECO_CASES = $(ECO_DIR)/cases

.PHONY: check-eco-cases

check-eco-cases: eco-sources
	rm -rf $(ECO_CASES)
	python3 $(ECO_SRC)/model/test_model.py
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_CASES)/locked --eco-out $(ECO_CASES)/eco
	diff -r --exclude=README.rst tests/cases $(ECO_CASES)/locked
	diff -r --exclude=README.rst eco/cases $(ECO_CASES)/eco

# DIRECTED SOLVE SEARCH
# Not run by CI. The searches write what they find in the form of the generator, and it must equal
# the patched generator's own definitions. About 3 minutes with THREADS=3.
ECO_SEARCH = $(ECO_DIR)/search
SEARCH_MINUTES ?= 20

.PHONY: eco-search

eco-search: eco-sources
	rm -rf $(ECO_SEARCH)
	mkdir -p $(ECO_SEARCH)
	timeout $(SEARCH_MINUTES)m python3 eco/search/forward_clip.py --model $(ECO_SRC)/model \
	  --out $(ECO_SEARCH)/forward_clip_table.py | tee $(ECO_SEARCH)/forward_clip.log
	timeout $(SEARCH_MINUTES)m python3 eco/search/survey.py y --model $(ECO_SRC)/model --jobs $(THREADS) \
	  --out $(ECO_SEARCH)/shared_ports.py | tee $(ECO_SEARCH)/survey_y.log
	timeout $(SEARCH_MINUTES)m python3 eco/search/survey.py u --model $(ECO_SRC)/model --jobs $(THREADS) \
	  --out $(ECO_SEARCH)/repeated_layer.py | tee $(ECO_SEARCH)/survey_u.log
	python3 eco/search/compare.py $(ECO_SRC)/model/gen_cases.py $(ECO_SEARCH)/forward_clip_table.py \
	  $(ECO_SEARCH)/shared_ports.py $(ECO_SEARCH)/repeated_layer.py

# SATURATION SEARCH
# Not run by CI. The search writes the solves of the saturation cases in the form of the generator,
# and they must equal its tables. About 15 seconds.
SATURATION_SEARCH = $(BUILD)/saturation

.PHONY: saturation-search

saturation-search:
	rm -rf $(SATURATION_SEARCH)
	mkdir -p $(SATURATION_SEARCH)
	timeout $(SEARCH_MINUTES)m python3 model/search_saturation.py --out $(SATURATION_SEARCH)/found.py \
	  | tee $(SATURATION_SEARCH)/search.log
	python3 eco/search/compare.py model/gen_saturation.py $(SATURATION_SEARCH)/found.py
