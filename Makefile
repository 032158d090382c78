SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := ullapool
BUILD ?= build
RTL := $(sort $(wildcard rtl/*.sv))
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR := $(abspath $(BUILD))
export FLOW_HOME BUILD_DIR THREADS

include tools/flow.mk

# The build folder may be a link to a cache that does not exist yet
$(shell mkdir -p "$$(readlink -m $(BUILD))")

.PHONY: synth floorplan place picture check-floorplan clean FORCE
synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
picture: $(BUILD)/place/$(TOP).png

# CONTENT STAMPS
# A stamp holds the hashes of a step's inputs and is rewritten only when they change, so a step
# runs again on a change of content, not of date
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON := flow/settings.tcl flow/common.tcl tools/flow.mk

# SYNTHESIS
$(BUILD)/synth/inputs.sha256: $(RTL) constraints/func.sdc tools/synth.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	$(call run_synth,$(@D))

# LAYOUT
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(TOP).v flow/floorplan.tcl constraints/func.sdc $(COMMON) FORCE
	$(stamp)

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha256
	$(call run_stage,flow/floorplan.tcl,$(@D)/log.txt)

$(BUILD)/scan/inputs.sha256: $(BUILD)/floorplan/$(TOP).odb flow/scan_swap.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/scan/$(TOP).odb: $(BUILD)/scan/inputs.sha256
	$(call run_stage,flow/scan_swap.tcl,$(@D)/log.txt)

$(BUILD)/pdn/inputs.sha256: $(BUILD)/scan/$(TOP).odb flow/pdn.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/pdn/$(TOP).odb: $(BUILD)/pdn/inputs.sha256
	$(call run_stage,flow/pdn.tcl,$(@D)/log.txt)

$(BUILD)/place/inputs.sha256: $(BUILD)/pdn/$(TOP).odb flow/place.tcl constraints/func.sdc $(COMMON) FORCE
	$(stamp)

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha256
	$(call run_stage,flow/place.tcl,$(@D)/log.txt)

# PICTURE AND CHECKS
$(BUILD)/picture/inputs.sha256: $(BUILD)/place/$(TOP).odb flow/picture.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/place/$(TOP).png: $(BUILD)/picture/inputs.sha256
	PICTURE_DEF=$(BUILD_DIR)/place/$(TOP).def PICTURE_PNG=$(abspath $@) $(call run_view,flow/picture.tcl)

check-floorplan: $(BUILD)/place/$(TOP).odb
	CHECK_STAGE=floorplan $(call run_stage,flow/check_floorplan.tcl,$(BUILD)/floorplan/check.txt)
	CHECK_STAGE=place $(call run_stage,flow/check_floorplan.tcl,$(BUILD)/place/check.txt)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place $(BUILD)/picture
