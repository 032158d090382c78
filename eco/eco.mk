# RELEASE 1.2
# The patches in eco/ are applied to a copy of the sources under build/r12/src, and the layout of
# release 1.2 is the routed 1.1 database changed by the functional ECO stage. Its stages run in a
# make of their own, with build/r12 as the build folder.
R12 := $(BUILD)/r12
R12_SRC := $(R12)/src
PATCHES := $(sort $(wildcard eco/*.patch))
R12_RTL := $(patsubst rtl/%,$(R12_SRC)/rtl/%,$(RTL))
R12_MAKE := $(MAKE) --no-print-directory BUILD=$(R12) FUNCTIONAL_ECO=1 BASE=$(BUILD) RTL="$(R12_RTL)"

.PHONY: sources12 eco12 checks12 check-lef12 check-floorplan-eco picture12

$(R12)/sources.sha256: $(PATCHES) $(RTL) $(wildcard tb/*.sv) $(wildcard model/*.py) design.json \
  scripts/eco/design_json.py FORCE
	$(stamp)

$(R12)/design.json: $(R12)/sources.sha256
	rm -rf $(R12_SRC)
	mkdir -p $(R12_SRC)
	cp -r rtl tb model $(R12_SRC)/
	for patch in $(PATCHES); do patch -d $(R12_SRC) -p1 --batch --forward < $$patch || exit 1; done
	python3 scripts/eco/design_json.py design.json $(R12_SRC) $@

sources12: $(R12)/design.json

# Layout of release 1.2, its views and hand-off
eco12: $(R12)/design.json final gds views
	$(R12_MAKE) final gds views

# The macro drop check reads the grid analysis of the place stage, which the ECO neither redoes nor
# changes, so it runs on the 1.1 layout alone
R12_CHECKS := $(filter-out check-ir-macros,$(CHECK_TARGETS))

checks12: eco12
	$(R12_MAKE) CHECK_TARGETS="$(R12_CHECKS)" checks check-floorplan-eco check-lef12

# The abstract is frozen: the ECO must leave it byte for byte as released
check-lef12:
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
	  --modules u_config_core. u_ring. --liberty $(KIT_LIBERTY) | tee $(BUILD)/eco/patch_log.txt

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
$(BUILD)/eco/$(TOP).png: $(BUILD)/eco/$(TOP).odb flow/picture_eco.tcl scripts/eco/mark_picture.py
	PICTURE_DEF=$(BUILD_DIR)/eco/$(TOP).def PICTURE_PNG=$(BUILD_DIR)/eco/plain.png $(call run_view,flow/picture_eco.tcl)
	python3 scripts/eco/mark_picture.py $(BUILD)/eco/$(TOP).def $(BUILD)/eco/changes.txt $(BUILD)/eco/plain.png $@
endif

picture12:
	$(R12_MAKE) $(R12)/eco/$(TOP).png
