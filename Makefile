SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := ullapool
BUILD ?= build
RTL := $(sort $(wildcard rtl/*.sv))
THREADS ?= 8
# Extra arguments of every whole sign-off run, such as --record after a change that moves the figures
SIGNOFF_ARGS ?=
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR := $(abspath $(BUILD))
export FLOW_HOME BUILD_DIR THREADS

include tools/flow.mk
include scripts/checks/checks.mk
include tools/power.mk

# The build folder may be a link to a cache that does not exist yet
$(shell mkdir -p "$$(readlink -m $(BUILD))")

.PHONY: synth floorplan place picture check-floorplan clean FORCE
.PHONY: scan cts route eco final gds views release-views
.PHONY: equivalence early check-cases ci signoff
synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
picture: $(BUILD)/place/$(TOP).png
scan: $(BUILD)/stitch/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb $(BUILD)/cts/$(TOP).png
route: $(BUILD)/route/$(TOP).odb $(BUILD)/route/$(TOP).png
eco: $(BUILD)/eco/$(TOP).odb
final: $(BUILD)/final/$(TOP).odb
gds: $(BUILD)/final/$(TOP).gds
release-views: $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).lef $(BUILD)/final/$(TOP).odb liberty

# The hand-off is that of both grades: 1.0625 GHz from the layout of the 1.4 sources
# (flow/ullapool_metal/level.mk) and 1.2 GHz from the grade (flow/ullapool_1200/grade.mk), and that
# of the four-lane derivative (flow/ullapool_4lane/derivative.mk). In a make of an ECO, level or grade
# of its own, it is that layout's.
ifeq ($(FUNCTIONAL_ECO)$(METAL_LEVEL)$(GRADE),)
views: grade-views l4-views
else
views: release-views
endif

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

$(BUILD)/place/inputs.sha256: $(BUILD)/pdn/$(TOP).odb flow/place.tcl flow/spares.tcl constraints/func.sdc $(COMMON) FORCE
	$(stamp)

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha256
	$(call run_stage,flow/place.tcl,$(@D)/log.txt)

$(BUILD)/stitch/inputs.sha256: $(BUILD)/place/$(TOP).odb flow/scan_stitch.tcl constraints/func.sdc $(COMMON) FORCE
	$(stamp)

$(BUILD)/stitch/$(TOP).odb: $(BUILD)/stitch/inputs.sha256
	$(call run_stage,flow/scan_stitch.tcl,$(@D)/log.txt)

$(BUILD)/cts/inputs.sha256: $(BUILD)/stitch/$(TOP).odb flow/cts.tcl constraints/func.sdc constraints/shift.sdc $(COMMON) FORCE
	$(stamp)

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha256
	$(call run_stage,flow/cts.tcl,$(@D)/log.txt)

$(BUILD)/grt/inputs.sha256: $(BUILD)/cts/$(TOP).odb flow/route_global.tcl constraints/func.sdc constraints/shift.sdc $(COMMON) FORCE
	$(stamp)

$(BUILD)/grt/$(TOP).odb: $(BUILD)/grt/inputs.sha256
	$(call run_stage,flow/route_global.tcl,$(@D)/log.txt)

$(BUILD)/route/inputs.sha256: $(BUILD)/grt/$(TOP).odb flow/route_detail.tcl constraints/func.sdc constraints/shift.sdc $(COMMON) FORCE
	$(stamp)

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha256
	$(call run_stage,flow/route_detail.tcl,$(@D)/log.txt)

# A functional ECO replaces this stage (eco/eco.mk)
ifeq ($(FUNCTIONAL_ECO),)
$(BUILD)/eco/inputs.sha256: $(BUILD)/route/$(TOP).odb flow/eco.tcl constraints/func.sdc constraints/shift.sdc $(COMMON) FORCE
	$(stamp)

$(BUILD)/eco/$(TOP).odb: $(BUILD)/eco/inputs.sha256
	$(call run_stage,flow/eco.tcl,$(@D)/log.txt)
endif

$(BUILD)/final/inputs.sha256: $(BUILD)/eco/$(TOP).odb flow/final.tcl flow/spares.tcl constraints/func.sdc constraints/shift.sdc $(COMMON) FORCE
	$(stamp)

$(BUILD)/final/$(TOP).odb: $(BUILD)/final/inputs.sha256
	$(call run_stage,flow/final.tcl,$(@D)/log.txt)

# VIEWS
# The GDS merge runs in KLayout, on the list of layouts and LEFs that the final stage writes
run_merge = TMPDIR=/tmp $(PIN) klayout -zz -r $(1) -rd inputs=$(BUILD_DIR)/final/merge.txt -rd def_file=$(2) -rd gds_file=$(3)

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb flow/gds.py
	$(call run_merge,flow/gds.py,$(BUILD_DIR)/final/$(TOP).def,$(abspath $@)) 2>&1 | tee $(BUILD)/final/gds.txt

# The abstract writer's obstructions are replaced and checked against the layout by flow/abstract.py
$(BUILD)/final/$(TOP).lef $(BUILD)/final/$(TOP).spef &: $(BUILD)/final/$(TOP).odb flow/views.tcl flow/abstract.py
	$(call run_stage,flow/views.tcl,$(BUILD)/final/views.txt)
	python3 flow/abstract.py write $(BUILD)/final/abstract_raw.lef $(BUILD)/final/layout_pins.txt \
	  $(BUILD)/final/$(TOP).lef 2>&1 | tee $(BUILD)/final/abstract.txt

# The final stage writes its netlist and DEF with the database
$(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP).def: $(BUILD)/final/$(TOP).odb ;

# HAND-OFF
# Every view from the final database in one folder, with a manifest
HANDOFF := $(BUILD)/handoff
HANDOFF_FINAL := $(addprefix $(HANDOFF)/$(TOP).,gds lef v spef)
HANDOFF_CORNERS := $(patsubst $(CHECKS_DIR)/views/%,$(HANDOFF)/%,$(LIBERTY_FILES) $(CLOCK_FILES))
HANDOFF_SDC := $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc

release-views: $(HANDOFF)/manifest.txt

$(HANDOFF_FINAL): $(HANDOFF)/%: $(BUILD)/final/%
	@mkdir -p $(@D)
	cp -p $< $@

$(HANDOFF_CORNERS): $(HANDOFF)/%: $(CHECKS_DIR)/views/%
	@mkdir -p $(@D)
	cp -p $< $@

# Each mode's constraints with their reference pins resolved, then read alone and timed against the original
$(HANDOFF_SDC): $(HANDOFF)/%.sdc: $(BUILD)/final/$(TOP).odb constraints/%.sdc flow/handoff_sdc.tcl
	SDC_MODE=$* SDC_STEP=write $(call run_stage,flow/handoff_sdc.tcl,$(BUILD)/final/handoff_$*.txt)
	SDC_MODE=$* SDC_STEP=check $(call run_stage,flow/handoff_sdc.tcl,$(BUILD)/final/handoff_$*_check.txt)

$(HANDOFF)/manifest.txt: $(HANDOFF_FINAL) $(HANDOFF_CORNERS) $(HANDOFF_SDC) flow/manifest.py
	python3 flow/manifest.py $(HANDOFF) $(TOP) > $@

# PICTURE AND CHECKS
$(BUILD)/picture/inputs.sha256: $(BUILD)/place/$(TOP).odb flow/picture.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/place/$(TOP).png: $(BUILD)/picture/inputs.sha256
	PICTURE_DEF=$(BUILD_DIR)/place/$(TOP).def PICTURE_PNG=$(abspath $@) $(call run_view,flow/picture.tcl)

$(BUILD)/cts/$(TOP).png: $(BUILD)/cts/$(TOP).odb flow/picture.tcl
	PICTURE_DEF=$(BUILD_DIR)/cts/$(TOP).def PICTURE_PNG=$(abspath $@) $(call run_view,flow/picture.tcl)

$(BUILD)/route/$(TOP).png: $(BUILD)/route/$(TOP).odb flow/picture.tcl
	PICTURE_DEF=$(BUILD_DIR)/route/$(TOP).def PICTURE_PNG=$(abspath $@) $(call run_view,flow/picture.tcl)

# Cells of the routed layout before fill, with the spare islands boxed
.PHONY: picture-spares
picture-spares: $(BUILD)/final/spares.png

$(BUILD)/final/spares.png: $(BUILD)/final/$(TOP).odb flow/picture_cells.tcl scripts/mark_spares.py
	PICTURE_DEF=$(BUILD_DIR)/eco/$(TOP).def PICTURE_PNG=$(BUILD_DIR)/final/cells.png $(call run_view,flow/picture_cells.tcl)
	python3 scripts/mark_spares.py $(BUILD)/eco/$(TOP).def $(BUILD)/final/spares.txt $(BUILD)/final/cells.png $@

check-floorplan: $(BUILD)/place/$(TOP).odb
	CHECK_STAGE=floorplan $(call run_stage,flow/check_floorplan.tcl,$(BUILD)/floorplan/check.txt)
	CHECK_STAGE=place $(call run_stage,flow/check_floorplan.tcl,$(BUILD)/place/check.txt)

# The frozen pin table is written once from the placed layout and committed
.PHONY: pin-table
pin-table: $(BUILD)/place/$(TOP).odb
	PIN_TABLE_WRITE=1 CHECK_STAGE=place $(call run_stage,flow/check_floorplan.tcl,$(BUILD)/place/pin_table.txt)

# CHECKS AGAINST THE RTL, THE CONSTRAINTS AND THE MODEL
# The equivalence check compares the placed netlist with the RTL, in functional mode
equivalence: $(BUILD)/place/$(TOP).odb
	$(run_equivalence)

$(BUILD)/place/$(TOP).def: $(BUILD)/place/$(TOP).odb
	$(call run_stage,flow/write_def.tcl,$(BUILD)/place/def.txt)

early: $(BUILD)/place/$(TOP).def
	signoff run signoff/$(TOP).toml --early $< -j $(THREADS)

# Bounds of the specification's saturation table that hold for every legal input
.PHONY: check-bounds
check-bounds:
	python3 model/check_bounds.py

check-cases:
	rm -rf $(BUILD)/cases
	python3 model/gen_cases.py --out $(BUILD)/cases
	diff -r --exclude=README.rst tests/cases $(BUILD)/cases

ci:
	scripts/ci.sh

# WHOLE SIGN-OFF
# The sign-off command and the project's own checks on the 1.3 sources, then on the 1.4 sources at
# 941 ps, then on the 1.2 GHz grade, then on the four-lane derivative; any of them failing fails the
# target
signoff: final gds release-views
	@status=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory metal-signoff || status=1; \
	$(MAKE) --no-print-directory metal-checks || status=1; \
	$(MAKE) --no-print-directory grade-signoff || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	$(MAKE) --no-print-directory l4-signoff || status=1; \
	$(MAKE) --no-print-directory l4-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place $(BUILD)/picture
	rm -rf $(BUILD)/stitch $(BUILD)/cts $(BUILD)/grt $(BUILD)/route $(BUILD)/eco $(BUILD)/final
	rm -rf $(BUILD)/equivalence $(BUILD)/cases $(BUILD)/handoff $(BUILD)/checks $(BUILD)/power $(BUILD)/patched

include eco/eco.mk
include eco/cases.mk
include tools/clips.mk
include tools/three_lanes.mk
ifeq ($(GRADE)$(METAL_LEVEL),)
include flow/ullapool_metal/level.mk
include flow/ullapool_1200/grade.mk
include flow/ullapool_4lane/derivative.mk
endif
ifneq ($(DERIVATIVE),)
include flow/ullapool_4lane/checks.mk
endif
