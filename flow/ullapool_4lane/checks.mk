# The derivative's abstract is its own, so it is held to its layout rather than to the 1.0 checksum:
# pins, east partners at their west offsets and layers, the keep-out and the closed layers
.PHONY: check-abstract
check-abstract: $(BUILD)/final/$(TOP).lef
	python3 flow/abstract.py check $< $(BUILD)/final/layout_pins.txt
