# FOUR-LANE DERIVATIVE
L4_TOP := ullapool_4lane
L4_DIR := $(BUILD)/l4
L4_SRC := $(L4_DIR)/src
L4_TREE := $(L4_DIR)/tree
L4_PATCHES := $(sort $(wildcard src/$(L4_TOP)/*.patch))
L4_RTL := $(patsubst rtl/%,$(abspath $(L4_SRC))/rtl/%,$(RTL))
L4_MAKE := GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR) $(MAKE) --no-print-directory -C $(L4_TREE) \
  BUILD=$(abspath $(L4_DIR)) TOP=$(L4_TOP) RTL="$(L4_RTL)" GRADE=4lane DERIVATIVE=1
L4_FILES := flow/settings.tcl src/$(L4_TOP)/checks/reset_x.patch flow/$(L4_TOP)/checks.mk flow/$(L4_TOP)/settings.tcl flow/$(L4_TOP)/floorplan.tcl \
  constraints/$(L4_TOP)/shift.sdc signoff/$(L4_TOP).limits.toml flow/$(L4_TOP)/derivative.mk \
  scripts/$(L4_TOP)/merge_settings.py scripts/$(L4_TOP)/design_json.py

.PHONY: l4-sources l4-tree l4-synth l4-place l4-layout l4-checks l4-signoff

# SOURCES
# The patched sources of 1.4 with the derivative's patches, made afresh when either changes
$(L4_DIR)/sources.sha256: $(ECO_DIR)/design.json $(L4_PATCHES) scripts/$(L4_TOP)/design_json.py FORCE
	$(stamp)

$(L4_DIR)/design.json: $(L4_DIR)/sources.sha256
	rm -rf $(L4_SRC)
	mkdir -p $(L4_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(L4_SRC)/
	for patch in $(L4_PATCHES); do patch -d $(L4_SRC) -p1 --batch --forward < $$patch || exit 1; done
	python3 scripts/$(L4_TOP)/design_json.py $(ECO_DIR)/design.json $(L4_SRC) $(L4_TOP) constraints/func.sdc $@

l4-sources: $(L4_DIR)/design.json

# TREE
$(L4_DIR)/tree.sha256: $(L4_FILES) $(L4_DIR)/design.json FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); ls flow tools scripts constraints tests eco doc; echo $(CURDIR); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(L4_DIR)/tree.done: $(L4_DIR)/tree.sha256
	rm -rf $(L4_TREE)
	mkdir -p $(L4_TREE)/flow $(L4_TREE)/tools $(L4_TREE)/constraints $(L4_TREE)/signoff
	for name in Makefile tests eco doc runs src; do ln -s $(CURDIR)/$$name $(L4_TREE)/$$name; done
	mkdir -p $(L4_TREE)/scripts/checks/reset_x
	for file in scripts/* scripts/checks/*; do [ -d $$file ] || ln -s $(CURDIR)/$$file $(L4_TREE)/$$file; done
	for file in scripts/*/ scripts/checks/*/; do [ -e $(L4_TREE)/$${file%/} ] || ln -s $(CURDIR)/$${file%/} $(L4_TREE)/$${file%/}; done
	patch -d $(L4_TREE) -p1 --batch -o scripts/checks/reset_x/reset_x_tb.sv \
	  < src/$(L4_TOP)/checks/reset_x.patch $(CURDIR)/scripts/checks/reset_x/reset_x_tb.sv
	for name in rtl tb model; do ln -s $(abspath $(L4_SRC))/$$name $(L4_TREE)/$$name; done
	for file in flow/* tools/*; do ln -s $(CURDIR)/$$file $(L4_TREE)/$$file; done
	rm $(L4_TREE)/flow/settings.tcl $(L4_TREE)/flow/floorplan.tcl
	python3 scripts/$(L4_TOP)/merge_settings.py flow/settings.tcl flow/$(L4_TOP)/settings.tcl \
	  $(L4_TREE)/flow/settings.tcl
	ln -s $(CURDIR)/flow/$(L4_TOP)/floorplan.tcl $(L4_TREE)/flow/floorplan.tcl
	ln -s $(CURDIR)/signoff/$(L4_TOP).limits.toml $(L4_TREE)/signoff/ullapool.limits.toml
	ln -s $(CURDIR)/constraints/func.sdc $(L4_TREE)/constraints/func.sdc
	ln -s $(CURDIR)/constraints/$(L4_TOP)/shift.sdc $(L4_TREE)/constraints/shift.sdc
	ln -s $(abspath $(L4_DIR))/design.json $(L4_TREE)/design.json
	touch $@

l4-tree: $(L4_DIR)/tree.done

l4-synth: $(L4_DIR)/tree.done
	$(L4_MAKE) synth

l4-floorplan: $(L4_DIR)/tree.done
	$(L4_MAKE) floorplan

# Through global placement, for CI
l4-place: $(L4_DIR)/tree.done
	$(L4_MAKE) place

l4-layout: $(L4_DIR)/tree.done
	$(L4_MAKE) final gds release-views

# SIGN-OFF AND OWN CHECKS
# The checks of 1.3 in the derivative's tree, with its own abstract check in place of the 1.0 checksum
L4_CHECKS := $(filter-out check-lef,$(CHECK_TARGETS)) check-abstract

# The sign-off of about 110,000 cells needs about 40 GB at four jobs, and more at eight
L4_JOBS := 4

l4-signoff: l4-layout
	signoff run signoff/$(L4_TOP).toml --out $(L4_DIR)/signoff/$(L4_TOP) -j $(L4_JOBS) $(SIGNOFF_ARGS)

l4-checks: l4-layout
	$(L4_MAKE) CHECK_TARGETS="$(L4_CHECKS)" checks check-floorplan

# For CI: the placed netlist against the derivative's RTL, the floorplan check and the early run
.PHONY: l4-equivalence l4-check-floorplan l4-early l4-pin-table l4-picture
l4-equivalence: l4-place
	$(L4_MAKE) equivalence

l4-check-floorplan: l4-place
	$(L4_MAKE) check-floorplan

l4-early: l4-place
	$(L4_MAKE) $(abspath $(L4_DIR))/place/$(L4_TOP).def
	signoff run signoff/$(L4_TOP).toml --early $(L4_DIR)/place/$(L4_TOP).def --out $(L4_DIR)/signoff/early \
	  -j $(THREADS)

# The pin table is written once from the first placed layout and committed
l4-pin-table: l4-place
	$(L4_MAKE) pin-table

# PICTURES
# The placed floorplan and the routed layout, small, for the run record
l4-picture: l4-layout
	PICTURE_DEF=$(abspath $(L4_DIR))/place/$(L4_TOP).def PICTURE_PNG=$(CURDIR)/runs/floorplan_1_6.png \
	  $(call run_view,flow/$(L4_TOP)/picture_placed.tcl)
	PICTURE_RESOLUTION=0.5 PICTURE_DEF=$(abspath $(L4_DIR))/route/$(L4_TOP).def \
	  PICTURE_PNG=$(CURDIR)/runs/layout_1_6.png $(call run_view,flow/picture.tcl)

# HAND-OFF
# The derivative's views in a folder of its name beside the two grades'; the cell is ullapool_4lane
.PHONY: l4-views
l4-views: l4-layout
	rm -rf $(BUILD)/views/$(L4_TOP)
	mkdir -p $(BUILD)/views
	cp -rp $(L4_DIR)/handoff $(BUILD)/views/$(L4_TOP)

include tools/ullapool_4lane/phases.mk
include tools/ullapool_4lane/clips.mk

# Through global routing, to judge a layout before detailed routing
.PHONY: l4-grt
l4-grt: $(L4_DIR)/tree.done
	$(L4_MAKE) $(abspath $(L4_DIR))/grt/$(L4_TOP).odb
