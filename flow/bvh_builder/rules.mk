# Top-level rules

.PHONY: views report route

# Engine views from the engine's placed and repaired database, one session per corner,
# because with several corners loaded every view would get the slow clock-to-output
ENGINE_DB := $(ENGINE_OUT)/detail_place.odb
ENGINE_LIBS := $(BLOCK_SLOW_LIBS) $(BLOCK_TYPICAL_LIBS) $(BLOCK_FAST_LIBS)
views: $(BLOCK_LEFS) $(ENGINE_LIBS)

# The engine is built by its own level, whose settings the top's make would override
$(ENGINE_DB):
	@echo "$@ is missing: run make LEVEL=bvh_engine place first" && false

$(BLOCK_SLOW_LIBS): export VIEW_CORNER := slow
$(BLOCK_SLOW_LIBS): export VIEW_LIB_FILES := $(call corner_libs,SS)
$(BLOCK_TYPICAL_LIBS): export VIEW_CORNER := typical
$(BLOCK_TYPICAL_LIBS): export VIEW_LIB_FILES := $(call corner_libs,TT)
$(BLOCK_FAST_LIBS): export VIEW_CORNER := fast
$(BLOCK_FAST_LIBS): export VIEW_LIB_FILES := $(call corner_libs,FF)
$(ENGINE_LIBS): export VIEW_DIR := $(ENGINE_VIEWS)
$(ENGINE_LIBS): export ENGINE_DB := $(ENGINE_DB)
$(ENGINE_LIBS): export ENGINE_SDC := constraints/bvh_engine.sdc
$(ENGINE_LIBS): export ENGINE_MACRO_LEFS := $(MACRO_LEFS)
$(ENGINE_LIBS): $(ENGINE_DB) constraints/bvh_engine.sdc flow/bvh_builder/engine_views.tcl
	$(call run_stage,views_$(VIEW_CORNER),flow/bvh_builder/engine_views.tcl)

# The slow session writes the abstract too
$(BLOCK_LEFS): $(BLOCK_SLOW_LIBS) ;

# Timing of the engine ports, worst paths and utilization of the placed top
report: $(OUT)/reports/place_engine_ports.txt
$(OUT)/reports/place_engine_ports.txt: $(OUT)/detail_place.odb flow/bvh_builder/place_report.tcl
	$(call run_stage,place_report,flow/bvh_builder/place_report.tcl)

# Global route and the usage of the channel cuts
route: $(OUT)/global_route.odb
$(OUT)/global_route.odb: $(OUT)/detail_place.odb

# The early sign-off reads every corner's view
early: views
