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
