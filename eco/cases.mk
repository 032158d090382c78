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
