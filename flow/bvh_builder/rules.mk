# Top-level rules

.PHONY: views report trial-route

# The engine's views and GDS come from its own level. Its make runs only when a file is
# missing, and gets its folder and constraints by name, because the top exports its own.
ENGINE_FILES := $(BLOCK_LEFS) $(BLOCK_SLOW_LIBS) $(BLOCK_TYPICAL_LIBS) $(BLOCK_FAST_LIBS) $(BLOCK_GDS)
views: $(ENGINE_FILES)
$(ENGINE_FILES) &:
	$(MAKE) LEVEL=bvh_engine OUT=build/bvh_engine SDC=constraints/bvh_engine.sdc views gds

# The GDS takes the engine's layout in
$(OUT)/final.gds: $(BLOCK_GDS)

# The top's levels check reads the engine's whole sign-off run, which runs first when it is
# missing
ENGINE_SIGNOFF := build/signoff/bvh_engine_full/report.json
level-signoff: $(ENGINE_SIGNOFF)
$(ENGINE_SIGNOFF):
	$(MAKE) LEVEL=bvh_engine OUT=build/bvh_engine SDC=constraints/bvh_engine.sdc level-signoff

# Timing of the engine ports, worst paths and utilization of the placed top
report: $(OUT)/reports/place_engine_ports.txt
$(OUT)/reports/place_engine_ports.txt: $(OUT)/detail_place.odb flow/bvh_builder/place_report.tcl
	$(call run_stage,place_report,flow/bvh_builder/place_report.tcl)

# Trial global route of the placed top and the usage of its channel cuts
trial-route: $(OUT)/reports/trial_route_channels.txt
$(OUT)/reports/trial_route_channels.txt: $(OUT)/detail_place.odb flow/bvh_builder/trial_route.tcl flow/bvh_builder/channels.tcl
	$(call run_stage,trial_route,flow/bvh_builder/trial_route.tcl)

# The channel report joins the global route
$(OUT)/global_route.odb: flow/bvh_builder/channels.tcl

# The clock tree stage and its report read the engine's views and the clock groups
$(OUT)/clock_tree.odb: flow/bvh_builder/clock_groups.tcl $(BLOCK_SLOW_LIBS) $(BLOCK_FAST_LIBS)

# The early sign-off reads every corner's view
early: views

# Clock arrival at the top's registers against the engines' registers, at a given stage
CLOCK_STAGE ?= final
.PHONY: clock-report
clock-report: export CLOCK_STAGE := $(CLOCK_STAGE)
clock-report: $(OUT)/$(CLOCK_STAGE).odb flow/bvh_builder/clock_report.tcl flow/bvh_builder/clock_groups.tcl
	$(call run_stage,clock_report,flow/bvh_builder/clock_report.tcl)

# Clock groups and spare flop clocks of the routed top, which the figures check reads
TOP_CLOCK_REPORTS := $(OUT)/reports/clock_final_groups.txt $(OUT)/reports/clock_final_spares.txt \
  $(OUT)/reports/clock_final_gates.txt
$(TOP_CLOCK_REPORTS): export CLOCK_STAGE := final
$(TOP_CLOCK_REPORTS) &: $(OUT)/final.odb flow/bvh_builder/clock_report.tcl flow/bvh_builder/clock_groups.tcl \
  flow/common/clock_groups.tcl
	$(call run_stage,clock_report,flow/bvh_builder/clock_report.tcl)

# The engine's clock reports, which the figures check reads beside the top's
ENGINE_CLOCK_REPORTS := build/bvh_engine/reports/clock_final_groups.txt build/bvh_engine/reports/clock_final_spares.txt
$(ENGINE_CLOCK_REPORTS) &:
	$(MAKE) LEVEL=bvh_engine OUT=build/bvh_engine SDC=constraints/bvh_engine.sdc $(ENGINE_CLOCK_REPORTS)

# The routed ECO stage trims the top's clock groups first
$(OUT)/eco.odb: flow/bvh_builder/eco_clock.tcl

# Clock groups of the top at each stage from the clock stage on, and its gated trees when
# routed. Routed stages read their own extraction, the one before the clock trim and the
# final one. The repaired placement is read on its stale global routes and on placement
# estimates, because repair leaves new nets without a route.
FACTS_OUT ?= $(OUT)/facts
FACTS_CLOCK_STAGES := clock_tree: timing_repair: timing_repair:placement global_route: detail_route:clock_trim_before final:final
.PHONY: facts-clock
facts-clock:
	@mkdir -p $(FACTS_OUT)/logs
	for entry in $(FACTS_CLOCK_STAGES); do \
	  stage=$${entry%%:*}; spef=$${entry#*:}; \
	  case $$spef in ""|placement|/*) ;; *) spef=$(OUT)/$$spef.spef ;; esac; \
	  FACTS_STAGE=$$stage FACTS_SPEF=$$spef FACTS_OUT=$(FACTS_OUT) \
	    $(PNR) -threads $(THREADS) -no_init -no_splash -log $(FACTS_OUT)/logs/clock_$$stage.log \
	    -exit scripts/clock_stages.tcl || exit 1; \
	done

# The clock schedule is checked, and written for the clock stage, before the stage runs
$(OUT)/clock_schedule.tcl: flow/bvh_builder/clock_schedule.toml scripts/clock_schedule.py
	python3 scripts/clock_schedule.py --schedule $< --tcl $@
$(OUT)/clock_tree.odb: $(OUT)/clock_schedule.tcl
$(OUT)/eco.odb: $(OUT)/clock_schedule.tcl
