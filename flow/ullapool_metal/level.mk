# 1.4 SOURCES AT 941 PS
# The level ullapool_metal is the layout of the 1.4 sources, made by the 1.3 stage scripts with the
# 1.3 settings and constraints in build/patched/tree, where rtl, tb and model are the patched sources
METAL_TREE := $(ECO_DIR)/tree
# The hand-off manifest names the commit, so git is pointed at the project from inside the folder
METAL_LEVEL_MAKE := GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR) $(MAKE) --no-print-directory -C $(METAL_TREE) \
  BUILD=$(abspath $(ECO_DIR)) METAL_LEVEL=1

.PHONY: metal-tree metal-layout metal-checks metal-signoff

# The folder is made afresh whenever the level's make rules or the patched sources change
$(ECO_DIR)/tree.sha256: flow/ullapool_metal/level.mk $(ECO_DIR)/design.json FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo $(CURDIR); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/tree.done: $(ECO_DIR)/tree.sha256
	rm -rf $(METAL_TREE)
	mkdir -p $(METAL_TREE)
	for name in Makefile flow tools constraints signoff scripts tests eco doc runs; do \
	  ln -s $(CURDIR)/$$name $(METAL_TREE)/$$name; done
	for name in rtl tb model; do ln -s $(abspath $(ECO_SRC))/$$name $(METAL_TREE)/$$name; done
	ln -s $(abspath $(ECO_DIR))/design.json $(METAL_TREE)/design.json
	touch $@

metal-tree: $(ECO_DIR)/tree.done

metal-layout: $(ECO_DIR)/tree.done
	$(METAL_LEVEL_MAKE) final gds release-views

# SIGN-OFF AND OWN CHECKS
# The checks read the level's sign-off report from the level's build folder
metal-signoff: metal-layout
	signoff run signoff/ullapool_metal.toml --out $(ECO_DIR)/signoff/$(TOP) -j $(THREADS) $(SIGNOFF_ARGS)

metal-checks: metal-layout
	$(METAL_LEVEL_MAKE) checks check-floorplan

# PICTURE
# The routed layout, small, for the run record
.PHONY: metal-picture
metal-picture: metal-layout
	PICTURE_RESOLUTION=0.5 PICTURE_DEF=$(abspath $(ECO_DIR))/route/$(TOP).def PICTURE_PNG=$(CURDIR)/runs/layout_1_8.png \
	  $(call run_view,flow/picture.tcl)
