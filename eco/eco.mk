# FUNCTIONAL ECO
ECO_DIR := $(BUILD)/patched
ECO_SRC := $(ECO_DIR)/src
PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_MODULES ?= u_config_core. u_ring.   # units that the patches may change; release 1.2 changed these
ECO_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO_DIR) FUNCTIONAL_ECO=1 BASE=$(BUILD) RTL="$(ECO_RTL)"

.PHONY: eco-sources eco-layout eco-checks check-lef-eco check-floorplan-eco eco-picture

$(ECO_DIR)/sources.sha256: $(PATCHES) $(RTL) $(wildcard tb/*.sv) $(wildcard model/*.py) design.json \
  scripts/eco/design_json.py FORCE
	$(stamp)

$(ECO_DIR)/design.json: $(ECO_DIR)/sources.sha256
	@if [ -z "$(PATCHES)" ]; then echo "eco: no patch in eco/"; exit 1; fi
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(PATCHES); do patch -d $(ECO_SRC) -p1 --batch --forward < $$patch || exit 1; done
	python3 scripts/eco/design_json.py design.json $(ECO_SRC) $@

eco-sources: $(ECO_DIR)/design.json

# Patched layout, its views and hand-off
eco-layout: $(ECO_DIR)/design.json final gds release-views
	$(ECO_MAKE) final gds views

# The macro drop check reads the grid analysis of the place stage, which the ECO neither redoes nor
# changes, so it runs on the 1.1 layout alone
ECO_CHECKS := $(filter-out check-ir-macros,$(CHECK_TARGETS))

eco-checks: eco-layout
	$(ECO_MAKE) CHECK_TARGETS="$(ECO_CHECKS)" checks check-floorplan-eco check-lef-eco

# The abstract is frozen: the ECO must leave it byte for byte as released
check-lef-eco:
	cmp $(BASE)/final/$(TOP).lef $(BUILD)/final/$(TOP).lef
	@echo "LEF abstract unchanged"

check-floorplan-eco: $(BUILD)/eco/$(TOP).odb
	CHECK_STAGE=eco $(call run_stage,flow/check_floorplan.tcl,$(BUILD)/eco/check.txt)

# FUNCTIONAL ECO STAGE
ifneq ($(FUNCTIONAL_ECO),)
KIT_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE,$(foreach threshold,LVT RVT SLVT,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(threshold)_TT_nldm_2*.lib.gz)))

$(BUILD)/eco/layout_nets.txt: $(BASE)/eco/$(TOP).def
	@mkdir -p $(@D)
	sed -n '/^NETS/,/^END NETS/p' $< | awk '$$1 == "-" { print $$2 }' | tr -d '\\' > $@

$(BUILD)/eco/patch.txt: $(BASE)/synth/$(TOP).v $(BUILD)/synth/$(TOP).v $(BUILD)/eco/layout_nets.txt scripts/eco/patch_cones.py
	python3 scripts/eco/patch_cones.py $(BASE)/synth/$(TOP).v $(BUILD)/synth/$(TOP).v $(BUILD)/eco/layout_nets.txt $@ \
	  --modules $(ECO_MODULES) --liberty $(KIT_LIBERTY) | tee $(BUILD)/eco/patch_log.txt

$(BUILD)/eco/inputs.sha256: $(BASE)/eco/$(TOP).odb $(BASE)/scan/chains.txt $(BUILD)/eco/patch.txt \
  flow/functional_eco.tcl constraints/func.sdc constraints/shift.sdc $(COMMON) FORCE
	$(stamp)

$(BUILD)/eco/$(TOP).odb: $(BUILD)/eco/inputs.sha256
	ECO_BASE=$(abspath $(BASE)/eco/$(TOP).odb) ECO_PATCH=$(abspath $(BUILD)/eco/patch.txt) \
	  ECO_CHAINS=$(abspath $(BASE)/scan/chains.txt) $(call run_stage,flow/functional_eco.tcl,$(@D)/log.txt)
endif

# PICTURE
# The ECO'd layout before fill, with the added cells marked
ifneq ($(FUNCTIONAL_ECO),)
$(BUILD)/eco/$(TOP).png: $(BUILD)/eco/$(TOP).odb flow/picture_cells.tcl scripts/eco/mark_picture.py
	PICTURE_DEF=$(BUILD_DIR)/eco/$(TOP).def PICTURE_PNG=$(BUILD_DIR)/eco/plain.png $(call run_view,flow/picture_cells.tcl)
	python3 scripts/eco/mark_picture.py $(BUILD)/eco/$(TOP).def $(BUILD)/eco/changes.txt $(BUILD)/eco/plain.png $@
endif

eco-picture:
	$(ECO_MAKE) $(ECO_DIR)/eco/$(TOP).png

# METAL-ONLY ECO
# Release 1.4 changes the routed 1.3 layout in its metal layers alone, on the spare cells. The patched
# RTL is synthesized for the equivalence checks, and the change itself is eco/metal_change.py, mapped
# onto spares by scripts/eco/metal_plan.py. Its stages run in a make of their own on build/patched.
METAL_CHANGE := eco/metal_change.py
METAL_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO_DIR) METAL_ECO=1 BASE=$(BUILD) RTL="$(ECO_RTL)"

.PHONY: metal-layout metal-checks metal-signoff check-layers

metal-layout: $(ECO_DIR)/design.json final gds release-views
	$(METAL_MAKE) synth final gds views $(ECO_DIR)/final/changed_timing_compare.txt

ifneq ($(METAL_ECO),)
$(BUILD)/metal/inputs.sha256: $(BASE)/final/$(TOP).odb $(BASE)/final/$(TOP).def $(BASE)/final/$(TOP).v \
  $(BASE)/final/spares.txt $(METAL_CHANGE) scripts/eco/metal_plan.py scripts/eco/netlist.py \
  scripts/eco/splice_def.py flow/metal_edit.tcl flow/metal_route.tcl flow/metal_load.tcl $(COMMON) FORCE
	$(stamp)

# Plan, netlist edit, routing of the changed nets alone, splice of their wires, and the database
$(BUILD)/eco/$(TOP).odb: $(BUILD)/metal/inputs.sha256
	python3 scripts/eco/metal_plan.py $(METAL_CHANGE) $(BASE)/final/$(TOP).v $(BASE)/final/$(TOP).def \
	  $(BASE)/final/spares.txt $(BUILD)/metal/plan.txt --flow-home $(FLOW_HOME) | tee $(BUILD)/metal/plan_log.txt
	METAL_BASE=$(abspath $(BASE)/final/$(TOP).odb) METAL_PLAN=$(abspath $(BUILD)/metal/plan.txt) \
	  $(call run_stage,flow/metal_edit.tcl,$(BUILD)/metal/edit_log.txt)
	$(call run_stage,flow/metal_route.tcl,$(BUILD)/metal/route_log.txt)
	python3 scripts/eco/splice_def.py $(BUILD)/metal/edited.def $(BUILD)/metal/scratch.def \
	  $(BUILD)/metal/changed_nets.txt $(BUILD)/metal/spliced.def
	$(call run_stage,flow/metal_load.tcl,$(BUILD)/metal/load_log.txt)

$(BUILD)/final/inputs.sha256: $(BUILD)/eco/$(TOP).odb flow/metal_final.tcl flow/spares.tcl constraints/func.sdc \
  constraints/shift.sdc $(COMMON) FORCE
	$(stamp)

$(BUILD)/final/$(TOP).odb: $(BUILD)/final/inputs.sha256
	METAL_PLAN=$(abspath $(BUILD)/metal/plan.txt) $(call run_stage,flow/metal_final.tcl,$(@D)/log.txt)

# The same slack report on the released layout, and the two side by side
$(BUILD)/final/changed_timing_base.txt: $(BUILD)/final/$(TOP).odb flow/metal_base_timing.tcl
	METAL_BASE=$(abspath $(BASE)/final/$(TOP).odb) METAL_NETS=$(abspath $(BUILD)/metal/changed_nets.txt) \
	  METAL_REPORT=$(abspath $@) $(call run_stage,flow/metal_base_timing.tcl,$(BUILD)/final/base_timing_log.txt)

$(BUILD)/final/changed_timing_compare.txt: $(BUILD)/final/changed_timing_base.txt scripts/eco/compare_timing.py
	python3 scripts/eco/compare_timing.py $< $(BUILD)/final/changed_timing.txt > $@
endif

# Own checks of the ECO'd layout. The macro drop check reads the metal sign-off's report, which
# make signoff writes under the patched build folder.
METAL_LAYERS_MAY_CHANGE := V1,M2,V2,M3,V3,M4,V4,M5,V5,M6

metal-checks: metal-layout
	SCAN_CHAINS=$(abspath $(BUILD)/scan/chains.txt) $(METAL_MAKE) checks check-layers

check-layers: $(BUILD)/final/$(TOP).gds
	TMPDIR=/tmp $(PIN) python3 scripts/eco/compare_layers.py $(BASE)/final/$(TOP).gds $(BUILD)/final/$(TOP).gds \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --may-change $(METAL_LAYERS_MAY_CHANGE) \
	  --out $(BUILD)/final/layers.txt

metal-signoff: metal-layout
	signoff run signoff/ullapool_metal.toml --out $(ECO_DIR)/signoff/$(TOP) -j $(THREADS) $(SIGNOFF_ARGS)

# PICTURE
# The ECO'd layout's cells, with the used spares marked by group (lanes yellow, core cyan, ring
# magenta, tie cells white)
.PHONY: metal-picture
metal-picture:
	$(METAL_MAKE) $(ECO_DIR)/final/used_spares.png

ifneq ($(METAL_ECO),)
$(BUILD)/final/used_spares.png: $(BUILD)/final/$(TOP).odb flow/picture_cells.tcl scripts/eco/mark_used.py
	PICTURE_DEF=$(BUILD_DIR)/eco/$(TOP).def PICTURE_PNG=$(BUILD_DIR)/final/cells.png $(call run_view,flow/picture_cells.tcl)
	python3 scripts/eco/mark_used.py $(BUILD)/eco/$(TOP).def $(BUILD)/metal/plan.txt $(BUILD)/final/cells.png $@
endif
