# Saturation cycles of every narrowing in the runs of the derivative's bench, with the clip probe, in the
# simulator (clip_table of tools/clips.mk)
.PHONY: l4-clips
l4-clips: $(L4_DIR)/design.json
	$(call clip_table,$(L4_DIR)/design.json,$(L4_SRC),$(L4_DIR)/clips,scripts/clips/ullapool_4lane_bind.sv,4)
