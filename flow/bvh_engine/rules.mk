# Engine clock stage and hand-off views

$(OUT)/clock_tree.odb: flow/common/clock_groups.tcl flow/bvh_engine/clock_groups.tcl

.PHONY: views

# Views of the routed engine, each corner's timing in a session of its own
VIEW_DIR := $(OUT)/views
VIEW_CORNERS := slow typical fast
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(LEVEL)_$(corner).lib)
VIEW_SDC := $(VIEW_DIR)/$(LEVEL)_model.sdc
views: $(VIEW_LIBS) $(VIEW_DIR)/$(LEVEL).lef $(VIEW_DIR)/$(LEVEL).v $(VIEW_DIR)/$(LEVEL).sdc

# Constraints that the models are written from. The driving cells are left out, because
# the model would count the driver's delay into every arc and the top adds its own.
$(VIEW_SDC): $(SDC)
	@mkdir -p $(VIEW_DIR)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(VIEW_DIR)/$(LEVEL).sdc: $(SDC)
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(LEVEL)_slow.lib: export VIEW_LIB_FILES := $(SLOW_LIB_FILES)
$(VIEW_DIR)/$(LEVEL)_typical.lib: export VIEW_LIB_FILES := $(TYPICAL_LIB_FILES)
$(VIEW_DIR)/$(LEVEL)_fast.lib: export VIEW_LIB_FILES := $(FAST_LIB_FILES)
$(VIEW_DIR)/$(LEVEL)_%.lib: export VIEW_CORNER = $*
$(VIEW_LIBS): export VIEW_DIR := $(VIEW_DIR)
$(VIEW_LIBS): export VIEW_SDC := $(VIEW_SDC)
$(VIEW_DIR)/$(LEVEL)_%.lib: $(OUT)/final.odb $(VIEW_SDC) flow/common/views.tcl
	$(call run_stage,views_$*,flow/common/views.tcl)
	test -s $@

# The slow session writes the abstract and the netlist too
$(VIEW_DIR)/$(LEVEL).lef $(VIEW_DIR)/$(LEVEL).v: $(VIEW_DIR)/$(LEVEL)_slow.lib ;

# Clock groups and spare flop clocks of the routed engine, which the figures check reads
ENGINE_CLOCK_REPORTS := $(OUT)/reports/clock_final_groups.txt $(OUT)/reports/clock_final_spares.txt
$(ENGINE_CLOCK_REPORTS): export CLOCK_STAGE := final
$(ENGINE_CLOCK_REPORTS) &: $(OUT)/final.odb flow/bvh_engine/clock_report.tcl flow/bvh_engine/clock_groups.tcl \
  flow/common/clock_groups.tcl
	$(call run_stage,clock_report,flow/bvh_engine/clock_report.tcl)
