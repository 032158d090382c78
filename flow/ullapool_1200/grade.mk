# 1.2 GHZ GRADE
GRADE_DIR := $(BUILD)/g1200
GRADE_TREE := $(GRADE_DIR)/tree
# The hand-off manifest names the commit, so git is pointed at the project from inside the folder
GRADE_MAKE := GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR) $(MAKE) --no-print-directory -C $(GRADE_TREE) \
  BUILD=$(abspath $(GRADE_DIR)) GRADE=1200
GRADE_FILES := flow/settings.tcl flow/ullapool_1200/settings.tcl constraints/ullapool_1200/func.sdc \
  tools/ullapool_1200/synth.tcl signoff/ullapool_1200.limits.toml flow/ullapool_1200/grade.mk \
  scripts/ullapool_1200/merge_settings.py scripts/ullapool_1200/design_json.py

.PHONY: grade-tree grade-layout grade-place grade-checks grade-signoff

# The folder is made afresh whenever the project's files or the grade's change
$(GRADE_DIR)/tree.sha256: $(GRADE_FILES) $(ECO_DIR)/design.json FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); ls flow tools scripts constraints tests eco doc; echo $(CURDIR); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_DIR)/tree.done: $(GRADE_DIR)/tree.sha256
	rm -rf $(GRADE_TREE)
	mkdir -p $(GRADE_TREE)/flow $(GRADE_TREE)/tools $(GRADE_TREE)/constraints $(GRADE_TREE)/signoff
	for name in Makefile scripts tests eco doc runs; do ln -s $(CURDIR)/$$name $(GRADE_TREE)/$$name; done
	for name in rtl tb model; do ln -s $(abspath $(ECO_SRC))/$$name $(GRADE_TREE)/$$name; done
	for file in flow/* tools/*; do ln -s $(CURDIR)/$$file $(GRADE_TREE)/$$file; done
	rm $(GRADE_TREE)/flow/settings.tcl $(GRADE_TREE)/tools/synth.tcl
	python3 scripts/ullapool_1200/merge_settings.py flow/settings.tcl flow/ullapool_1200/settings.tcl \
	  $(GRADE_TREE)/flow/settings.tcl
	ln -s $(CURDIR)/tools/ullapool_1200/synth.tcl $(GRADE_TREE)/tools/synth.tcl
	ln -s $(CURDIR)/signoff/ullapool_1200.limits.toml $(GRADE_TREE)/signoff/ullapool.limits.toml
	ln -s $(CURDIR)/constraints/ullapool_1200/func.sdc $(GRADE_TREE)/constraints/func.sdc
	ln -s $(CURDIR)/constraints/shift.sdc $(GRADE_TREE)/constraints/shift.sdc
	python3 scripts/ullapool_1200/design_json.py $(ECO_DIR)/design.json constraints/ullapool_1200/func.sdc \
	  $(GRADE_DIR)/design.json
	ln -s $(abspath $(GRADE_DIR))/design.json $(GRADE_TREE)/design.json
	touch $@

grade-tree: $(GRADE_DIR)/tree.done

# Through global placement, for CI
grade-place: $(GRADE_DIR)/tree.done
	$(GRADE_MAKE) place

grade-layout: $(GRADE_DIR)/tree.done
	$(GRADE_MAKE) final gds release-views

# SIGN-OFF AND OWN CHECKS
# The checks read the grade's sign-off report from the grade's build folder
grade-signoff: grade-layout
	signoff run signoff/ullapool_1200.toml --out $(GRADE_DIR)/signoff/$(TOP) -j $(THREADS) $(SIGNOFF_ARGS)

grade-checks: grade-layout
	$(GRADE_MAKE) checks check-floorplan

# For CI: the placed netlist against the patched RTL, the floorplan check and the sign-off's early run
.PHONY: grade-equivalence grade-check-floorplan grade-early
grade-equivalence: grade-place
	$(GRADE_MAKE) equivalence

grade-check-floorplan: grade-place
	$(GRADE_MAKE) check-floorplan

grade-early: grade-place
	$(GRADE_MAKE) $(abspath $(GRADE_DIR))/place/$(TOP).def
	signoff run signoff/ullapool_1200.toml --early $(GRADE_DIR)/place/$(TOP).def --out $(GRADE_DIR)/signoff/early \
	  -j $(THREADS)

# HAND-OFF OF BOTH GRADES
# Each grade in a folder of its name, with the name in every file, since the cell is ullapool in both
GRADE_VIEWS := $(BUILD)/views

.PHONY: grade-views
grade-views: metal-layout grade-layout
	python3 scripts/ullapool_1200/grade_views.py $(ECO_DIR)/handoff $(GRADE_VIEWS)/ullapool_1062 ullapool_1062 \
	  "clk at 941 ps (1.0625 GHz), release 1.4"
	python3 scripts/ullapool_1200/grade_views.py $(GRADE_DIR)/handoff $(GRADE_VIEWS)/ullapool_1200 ullapool_1200 \
	  "clk at 833 ps (1.2 GHz), release 1.5"

# PICTURE
# The routed layout, small, for the run record
.PHONY: grade-picture
grade-picture: grade-layout
	PICTURE_RESOLUTION=0.5 PICTURE_DEF=$(abspath $(GRADE_DIR))/route/$(TOP).def PICTURE_PNG=$(CURDIR)/runs/layout_1_5.png \
	  $(call run_view,flow/picture.tcl)
