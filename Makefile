# Gordonia-BVH build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
LEVEL ?= bvh_engine
THREADS ?= 8

# One layout serves both grades, so it is synthesized and closed at the 1.1 GHz period, in ps
FUNC_PERIOD ?= 909
export FUNC_PERIOD

include flow/$(LEVEL)/settings.mk
include flow/common/platform.mk
include tools/tools.mk

TOP := $(LEVEL)
SYNTH_DIR := build/synth
OUT ?= build/$(LEVEL)
NETLIST := $(SYNTH_DIR)/$(LEVEL).v
# Set here rather than taken from the environment, because a level's make exports its own
# constraints to any make that it starts for another level
SDC := constraints/$(LEVEL).sdc
PLAN := $(OUT)/plan.tcl
FLOORPLAN_SETTINGS ?= flow/$(LEVEL)/floorplan.toml
PLAN_SCRIPT ?= flow/common/plan.py
EQUIV_DIR := $(OUT)/equivalence
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(LEVEL).json'))['files']))")
export LEVEL TOP THREADS NETLIST SDC PLAN SIGNAL_LAYERS PLACE_DENSITY SPARE_CLUSTERS
export BLOCK_LEFS BLOCK_SLOW_LIBS BLOCK_FAST_LIBS MACROS SCAN_TAIL_EXCLUDE

# Share of the instances that hold repair may add as buffers, in percent
HOLD_BUFFER_PERCENT ?= 20
export HOLD_BUFFER_PERCENT HOLD_MARGIN
export OUT_DIR := $(OUT)

.PHONY: synth floorplan place image routed-image spare-image readme-image equiv early clean
.PHONY: clock_tree timing_repair global_route detail_route eco leakage final route gds level-signoff signoff

synth: $(NETLIST)
floorplan: $(OUT)/floorplan.odb
place: $(OUT)/detail_place.def
clock_tree: $(OUT)/clock_tree.odb
timing_repair: $(OUT)/timing_repair.odb
global_route: $(OUT)/global_route.odb
detail_route: $(OUT)/detail_route.odb
eco: $(OUT)/eco.odb
leakage: $(OUT)/leakage.odb
final: $(OUT)/final.odb
route: $(OUT)/final.def
gds: $(OUT)/final.gds

# Synthesis
$(NETLIST): $(RTL_FILES) $(SDC) tools/synth.tcl
	$(synthesize)

# Floorplan, macro slots and pin places
$(PLAN): $(NETLIST) $(FLOORPLAN_SETTINGS) $(PLAN_SCRIPT) $(PLAN_DEPS)
	@mkdir -p $(OUT)
	python3 $(PLAN_SCRIPT) --level $(LEVEL) --settings $(FLOORPLAN_SETTINGS) \
	  --netlist $(NETLIST) --platform $(PLATFORM_DIR) --site $(SITE) --output $@ \
	  $(if $(OUTLINE),--outline $(OUTLINE)) $(PLAN_ARGS)

# Layout stages, each from the last one's database. A level's own script of a stage's
# name replaces the common one.
.SECONDEXPANSION:
stage_script = $(firstword $(wildcard flow/$(LEVEL)/$(1).tcl) flow/common/$(1).tcl)
$(OUT)/floorplan.odb: $(NETLIST) $(SDC) $(PLAN)
$(OUT)/macros.odb: $(OUT)/floorplan.odb
$(OUT)/pins.odb: $(OUT)/macros.odb
$(OUT)/pdn.odb: $(OUT)/pins.odb
$(OUT)/taps.odb: $(OUT)/pdn.odb
$(OUT)/scan_swap.odb: $(OUT)/taps.odb
$(OUT)/port_registers.odb: $(OUT)/scan_swap.odb
$(OUT)/global_place.odb: $(OUT)/port_registers.odb $(SDC)
$(OUT)/scan_stitch.odb: $(OUT)/global_place.odb
$(OUT)/spares.odb: $(OUT)/scan_stitch.odb
$(OUT)/detail_place.odb: $(OUT)/spares.odb
$(OUT)/clock_tree.odb: $(OUT)/detail_place.odb flow/common/corners.tcl
$(OUT)/timing_repair.odb: $(OUT)/clock_tree.odb flow/common/corners.tcl
$(OUT)/global_route.odb: $(OUT)/timing_repair.odb flow/common/corners.tcl
$(OUT)/detail_route.odb: $(OUT)/global_route.odb flow/common/corners.tcl
$(OUT)/eco.odb: $(OUT)/detail_route.odb flow/common/corners.tcl
$(OUT)/leakage.odb: $(OUT)/eco.odb flow/common/corners.tcl
$(OUT)/final.odb: $(OUT)/leakage.odb
$(OUT)/%.odb: flow/common/load.tcl $$(call stage_script,$$*)
	$(call run_stage,$*,$(call stage_script,$*))
$(OUT)/detail_place.def $(OUT)/detail_place.v: $(OUT)/detail_place.odb ;
$(OUT)/final.def $(OUT)/final.v: $(OUT)/final.odb ;

# GDS of the final layout, with the cells' own layout from the kit's GDS. The platform ships
# the SRAMs as abstracts only, so they stay empty cells, as in the platform's own flow.
$(OUT)/final.gds: $(OUT)/final.def flow/common/stream.py
	klayout -zz -r flow/common/stream.py -rd tech=$(LAYER_MAP_TECH) -rd def_file=$< -rd top=$(TOP) \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS))" \
	  -rd gds_files="$(abspath $(CELL_GDS) $(BLOCK_GDS))" \
	  -rd empty="$(subst $(space),|,$(strip $(MACROS)))" -rd output=$@ 2>&1 | tee $(OUT)/logs/stream.log

# Whole sign-off of one level, from its GDS, at the base grade or at the grade that GRADE names
# (1100 for 1.1 GHz) on the same layout. level-signoff-grades runs both side by side.
GRADE ?=
CONFIG = $(LEVEL)$(if $(GRADE),_$(GRADE))
.PHONY: level-signoff-grades level-signoff-base level-signoff-1100
level-signoff: $(OUT)/final.gds
	$(SIGNOFF) run signoff/$(CONFIG).toml --out build/signoff/$(CONFIG)_full -j $(THREADS) --record

level-signoff-grades: level-signoff-base level-signoff-1100
level-signoff-base level-signoff-1100: $(OUT)/final.gds
	$(MAKE) level-signoff GRADE=$(filter-out base,$(subst level-signoff-,,$@))

# Pictures of the layout, in microns a pixel
ROUTED_RESOLUTION ?= 0.28
image: $(OUT)/placed.png
$(OUT)/placed.png: $(OUT)/detail_place.def flow/common/image.tcl
	$(draw_layout)

# Routed pictures for the run records, and a small one of the top
routed-image: $(OUT)/routed.png
$(OUT)/routed.png: $(OUT)/final.def flow/common/image.tcl
	IMAGE_RESOLUTION=$(ROUTED_RESOLUTION) $(draw_layout)
$(OUT)/small.png: $(OUT)/final.def flow/common/image.tcl
	IMAGE_RESOLUTION=0.95 $(draw_layout)

# Routed picture with the spare clusters marked
spare-image: $(OUT)/spares.png
$(OUT)/spares.png: $(OUT)/final.def flow/common/spare_image.py
	klayout -zz -r flow/common/spare_image.py -rd tech=$(LAYER_MAP_TECH) -rd def_file=$< \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS))" -rd output=$@ -rd width=1200

# Small picture of the routed top for the README, copied to runs/bvh_builder_readme.png
readme-image: $(OUT)/readme.png
$(OUT)/readme.png: $(OUT)/final.def flow/common/readme_image.py
	klayout -zz -r flow/common/readme_image.py -rd tech=$(LAYER_MAP_TECH) -rd def_file=$< \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS))" -rd output=$@ -rd width=800

equiv: $(OUT)/detail_place.v
	$(prove_equal)

early: $(OUT)/detail_place.def
	$(early_signoff)

# Repair and SLVT cells of the routed level by the path group of their worst setup path
FACTS_OUT ?= $(OUT)/facts
.PHONY: facts-repair
facts-repair:
	@mkdir -p $(FACTS_OUT)/logs
	python3 scripts/repair_cells.py --netlist $(OUT)/final.v --synth $(NETLIST) --module $(TOP) \
	  --out $(FACTS_OUT)/$(TOP)_cells.csv
	FACTS_CELLS=$(FACTS_OUT)/$(TOP)_cells.csv FACTS_OUT=$(FACTS_OUT) $(PNR) -threads $(THREADS) -no_init \
	  -no_splash -log $(FACTS_OUT)/logs/repair_groups.log -exit scripts/repair_groups.tcl

# Engine insertion and worst hold paths, engine alone, top alone and flat, on sign-off's
# extraction, with one named hold path in the top's sessions
FACTS_PATH_FROM ?= rst_n
FACTS_PATH_TO ?= rst_n_port$$_DFF_P_/D
.PHONY: facts-flat
facts-flat:
	python3 scripts/flat_clock.py --timer $(TIMER) --threads $(THREADS) \
	  $(foreach lib,$(SLOW_LIB_FILES),--slow-lib $(lib)) $(foreach lib,$(FAST_LIB_FILES),--fast-lib $(lib)) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  --top-netlist $(FLAT_TOP_NETLIST) --engine-netlist $(FLAT_ENGINE_NETLIST) \
	  --top-spef $(FLAT_TOP_SPEF) --engine-spef $(FLAT_ENGINE_SPEF) --engine-lef $(BLOCK_LEFS) \
	  --engine-slow-lib $(BLOCK_SLOW_LIBS) --engine-fast-lib $(BLOCK_FAST_LIBS) \
	  --path-from '$(FACTS_PATH_FROM)' --path-to '$(FACTS_PATH_TO)' --out $(FACTS_OUT)/flat

# Tables of clock groups, gated trees, insertion, hold and repair cells from the runs above,
# the top's clock report of the engines and the build's own checks
.PHONY: facts-tables
facts-tables:
	python3 scripts/facts_tables.py --hold-buffers $(CHECKS_OUT)/figures/cell_count/hold_buffers.csv \
	  --engine-groups build/bvh_engine/facts/bvh_engine_groups.csv \
	  --top-groups build/bvh_builder/facts/bvh_builder_groups.csv --clock build/bvh_builder/facts \
	  --engines-report build/bvh_builder/reports/clock_engines.txt \
	  --engine-slow-lib $(BLOCK_SLOW_LIBS) --engine-fast-lib $(BLOCK_FAST_LIBS) --flat $(FACTS_OUT)/flat \
	  --flat-ports $(CHECKS_OUT)/flat_timing/flat_func_FF.csv \
	  --alone-ports $(CHECKS_OUT)/flat_timing/engine_func_FF.csv --out $(FACTS_OUT)/tables.rst

# Rules of a level's own, such as the views of a hardened partition
-include flow/$(LEVEL)/rules.mk

clean:
	rm -rf $(OUT) $(SYNTH_DIR)/$(LEVEL)*

# Every level from its RTL to GDS and sign-off, the engine first, then the own checks on those
# layouts. A step is written NAME|AFTER|COMMAND, where AFTER names the earlier steps whose output
# it reads. Each step runs even when an earlier one fails, and the target fails at the end if any
# step did. A step starts only when the recorded peaks of the running steps and its own fit in
# the memory then free, and a step without a recorded peak runs alone.
# The top's sign-off steps take the engine's run as it stands (make -o), so that a failed
# engine run is never repeated inside them.
ENGINE_RUN := build/signoff/bvh_engine_full/report.json
SIGNOFF_STEPS := \
  "engine to GDS and views||$(MAKE) LEVEL=bvh_engine gds views" \
  "engine sign-off|engine to GDS and views|$(MAKE) LEVEL=bvh_engine level-signoff" \
  "engine sign-off at 1.1 GHz|engine to GDS and views|$(MAKE) LEVEL=bvh_engine GRADE=1100 level-signoff" \
  "top to GDS|engine to GDS and views|$(MAKE) LEVEL=bvh_builder gds" \
  "top sign-off|top to GDS,engine sign-off|$(MAKE) LEVEL=bvh_builder -o $(ENGINE_RUN) level-signoff" \
  "top sign-off at 1.1 GHz|top to GDS,engine sign-off,engine sign-off at 1.1 GHz|$(MAKE) LEVEL=bvh_builder -o $(ENGINE_RUN) GRADE=1100 level-signoff" \
  "engine scan shift|engine to GDS and views|$(MAKE) LEVEL=bvh_engine scan-shift" \
  "top scan shift|top to GDS|$(MAKE) LEVEL=bvh_builder scan-shift" \
  "reset simulation|engine to GDS and views|$(MAKE) reset-sim" \
  "flat timing|engine sign-off,top sign-off|$(MAKE) flat-timing" \
  "shift timing|engine sign-off,top sign-off|$(MAKE) shift-timing" \
  "figures|top to GDS|$(MAKE) LEVEL=bvh_builder figures" \
  "top floorplan|top to GDS|$(MAKE) floorplan-top" \
  "power in three parts|engine sign-off,engine sign-off at 1.1 GHz,top sign-off,top sign-off at 1.1 GHz|$(MAKE) power-parts" \
  "bad inputs|engine sign-off,top sign-off|$(MAKE) checks-bad-inputs" \
  "hand-made mutants||$(MAKE) hand-mutants" \
  "load probe bench||$(MAKE) probe-bench"
SIGNOFF_PEAKS ?= flow/signoff_peaks.toml
SIGNOFF_STEPS_OUT ?= build/signoff_steps
SIGNOFF_STEPS_OPTIONS ?=
signoff:
	python3 scripts/signoff_steps.py $(if $(SIGNOFF_PEAKS),--peaks $(SIGNOFF_PEAKS)) --out $(SIGNOFF_STEPS_OUT) \
	  $(SIGNOFF_STEPS_OPTIONS) $(SIGNOFF_STEPS)

# Continuous integration: the function checks with coverage at the base grade, the 1.1 GHz
# grade's design files, lock, design and bench, the hand-made mutants on one run, the bump feed
# points, the engine through placement with its equivalence proof, early sign-off of every level
# and the floorplan targets
CI_OUT := build/ci
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --level bvh_engine --settings flow/bvh_engine/settings.mk \
  --chains build/bvh_engine/scan_chains.txt \
  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))
# The top as handed over, after the last stage that adds cells or wires (final): its DEF with
# every wire and via, and its GDS
TOP_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --level bvh_builder --settings flow/bvh_builder/settings.mk \
  --chains build/bvh_builder/scan_chains.txt --routed --layer-map $(LAYER_MAP_TECH) \
  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) build/bvh_engine/views/bvh_engine.lef,--lef $(lef))
TOP_FINAL := build/bvh_builder/final
# The top's keep-out settings, which CI holds without a top layout
KEEPOUT_SETTINGS_CHECK = python3 scripts/check_floorplan.py --level bvh_builder --site-lef $(firstword $(CELL_LEFS))
.PHONY: ci ci-function ci-engine ci-top ci-floorplan ci-checks

ci: ci-function ci-engine ci-top ci-floorplan ci-checks ci-pins
	@echo "ci: 6 passed, 0 failed"

ci-function:
	python3 tests/gen_cases.py --out $(CI_OUT)/cases
	diff -r $(CI_OUT)/cases tests/cases
	python3 scripts/bump_sources.py --output $(CI_OUT)/bumps.toml
	diff $(CI_OUT)/bumps.toml signoff/bvh_builder.bumps.toml
	python3 scripts/clock_schedule.py --rst $(CI_OUT)/clock_schedule.rst
	diff $(CI_OUT)/clock_schedule.rst doc/generated/clock_schedule.rst
	signoff run signoff/bvh_builder.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_OUT)/bvh_builder_function
	signoff run signoff/bvh_engine.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_OUT)/bvh_engine_function
	python3 scripts/grade_designs.py --out $(CI_OUT)/designs
	diff $(CI_OUT)/designs/bvh_engine_1100.json designs/bvh_engine_1100.json
	diff $(CI_OUT)/designs/bvh_builder_1100.json designs/bvh_builder_1100.json
	signoff run signoff/bvh_builder_1100.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/bvh_builder_1100_function
	signoff run signoff/bvh_engine_1100.toml --only lock,design -j $(THREADS) --out $(CI_OUT)/bvh_engine_1100_function
	$(MAKE) hand-mutants MUTANT_RUNS=order CHECKS_OUT=$(CI_OUT)/checks

ci-engine:
	$(MAKE) LEVEL=bvh_engine place equiv
	signoff run signoff/bvh_engine.toml --early build/bvh_engine/detail_place.def -j $(THREADS) --out $(CI_OUT)/bvh_engine_early

ci-top:
	$(MAKE) LEVEL=bvh_builder synth
	signoff run signoff/bvh_builder.toml --early build/synth/bvh_builder.v -j $(THREADS) --out $(CI_OUT)/bvh_builder_early

# The check must pass on the placed engine and fail on a copy with one macro turned
ci-floorplan: ci-engine
	$(FLOORPLAN_CHECK) --def build/bvh_engine/detail_place.def
	@mkdir -p $(CI_OUT)
	python3 scripts/turn_macro.py build/bvh_engine/detail_place.def $(CI_OUT)/turned_macro.def
	! $(FLOORPLAN_CHECK) --def $(CI_OUT)/turned_macro.def > $(CI_OUT)/turned_macro.log
	grep -q "FAIL floorplan_bvh_engine_macro_orientation" $(CI_OUT)/turned_macro.log
	@echo "floorplan check fails on a turned macro, as it must"
	$(KEEPOUT_SETTINGS_CHECK) --keepout-settings flow/bvh_builder/floorplan.toml
	sed 's/^center_fraction = .*/center_fraction = 0.5/' flow/bvh_builder/floorplan.toml > $(CI_OUT)/keepout_moved.toml
	grep -q "^center_fraction = 0.5$$" $(CI_OUT)/keepout_moved.toml
	! $(KEEPOUT_SETTINGS_CHECK) --keepout-settings $(CI_OUT)/keepout_moved.toml > $(CI_OUT)/keepout_moved.log
	grep -q "FAIL floorplan_bvh_builder_keep_out_setting_centre" $(CI_OUT)/keepout_moved.log
	sed '/dbObstruction_create/d' flow/bvh_builder/macros.tcl > $(CI_OUT)/macros_unblocked.tcl
	! $(KEEPOUT_SETTINGS_CHECK) --keepout-settings flow/bvh_builder/floorplan.toml \
	  --macros-script $(CI_OUT)/macros_unblocked.tcl > $(CI_OUT)/macros_unblocked.log
	grep -q "FAIL floorplan_bvh_builder_keep_out_setting_blockages" $(CI_OUT)/macros_unblocked.log
	@echo "keep-out settings check fails on a moved keep-out and on a missing obstruction, as it must"

# The top's floorplan check on the top as handed over
.PHONY: floorplan-top
floorplan-top:
	test -s $(TOP_FINAL).def && test -s $(TOP_FINAL).gds
	@mkdir -p $(CHECKS_OUT)
	$(TOP_FLOORPLAN_CHECK) --def $(TOP_FINAL).def --gds $(TOP_FINAL).gds | tee $(CHECKS_OUT)/floorplan_top.log; \
	  exit $${PIPESTATUS[0]}

# Own checks that sign-off does not make: scan shift, reset, flat timing and figures. Each
# takes the level's newest layout, and the make variables below name other inputs.
CHECKS_OUT := build/checks
CHECK_THREADS ?= 4
MODEL_LIBS = $(SLOW_LIB_FILES)
newest = $(if $(wildcard $(1)),$(firstword $(shell ls -t $(wildcard $(1)))),$(lastword $(1)))
latest_netlist = $(call newest,build/$(1)/final.v build/$(1)/detail_place.v)
latest_layout = $(call newest,$(foreach stage,final.def detail_route.odb global_route.odb timing_repair.odb \
  clock_tree.odb detail_place.def,build/$(1)/$(stage)))
SCAN_NETLIST ?= $(call latest_netlist,$(LEVEL))
SCAN_CHAINS ?= build/$(LEVEL)/scan_chains.txt
ENGINE_NETLIST ?= $(call latest_netlist,bvh_engine)
ENGINE_CHAIN_FILE ?= build/bvh_engine/scan_chains.txt
FLAT_ENGINE_RUN ?= build/signoff/bvh_engine_full
FLAT_TOP_RUN ?= build/signoff/bvh_builder_full
FLAT_ENGINE_NETLIST ?= $(FLAT_ENGINE_RUN)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_ENGINE_SPEF ?= $(FLAT_ENGINE_RUN)/parasitics/CORNER.spef
FLAT_TOP_SPEF ?= $(FLAT_TOP_RUN)/parasitics/CORNER.spef
FIGURES_ENGINE_LAYOUT ?= $(call latest_layout,bvh_engine)
FIGURES_TOP_LAYOUT ?= $(call latest_layout,bvh_builder)
FIGURES_ENGINE_VIEWS ?= build/bvh_engine/views
FIGURES_CHANNELS ?= build/bvh_builder/reports/route_channels.txt
FIGURES_CLOCK_GROUPS ?= build/bvh_builder/reports/clock_final_groups.txt
FIGURES_ENGINE_CLOCK_GROUPS ?= build/bvh_engine/reports/clock_final_groups.txt
FIGURES_SPARE_CLOCKS ?= build/bvh_builder/reports/clock_final_spares.txt
FIGURES_CLOCK_GATES ?= build/bvh_builder/reports/clock_final_gates.txt
FIGURES_ENGINE_SPARE_CLOCKS ?= build/bvh_engine/reports/clock_final_spares.txt
FIGURES_SRAM_PATHS ?= build/bvh_engine/reports/detail_place_sram_address.txt
# Periods of the two grades in ns, 1.0 and 1.1 GHz, at which the port registers are judged
GRADE_PERIODS := 1.0 0.909
MODEL_ARGS = $(foreach lib,$(MODEL_LIBS),--lib $(lib)) --simulator $(SIMULATOR) --threads $(CHECK_THREADS)
SCAN_SHIFT = python3 scripts/scan_shift.py --level $(LEVEL) $(MODEL_ARGS) \
  $(if $(filter bvh_builder,$(LEVEL)),--block-netlist $(ENGINE_NETLIST) --block-chains $(ENGINE_CHAIN_FILE))
RESET_SIM = python3 scripts/reset_sim.py $(MODEL_ARGS)
FLAT_TIMING = python3 scripts/flat_timing.py --timer $(TIMER) --threads $(CHECK_THREADS) \
  $(foreach lib,$(SLOW_LIB_FILES),--slow-lib $(lib)) $(foreach lib,$(FAST_LIB_FILES),--fast-lib $(lib)) \
  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))
FIGURES = python3 scripts/figures.py --simulator $(SIMULATOR) --timer $(TIMER) --threads $(CHECK_THREADS) \
  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
  $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) $(foreach lib,$(MODEL_LIBS),--model-lib $(lib)) \
  --engine-lef $(FIGURES_ENGINE_VIEWS)/bvh_engine.lef --engine-lib $(FIGURES_ENGINE_VIEWS)/bvh_engine_slow.lib \
  --rc $(PLATFORM_DIR)/setRC.tcl --rcx $(PLATFORM_DIR)/rcx_patterns.rules --sram-paths $(FIGURES_SRAM_PATHS) \
  --engine-layout $(FIGURES_ENGINE_LAYOUT) --top-layout $(FIGURES_TOP_LAYOUT) --clock-gates $(FIGURES_CLOCK_GATES) \
  $(foreach period,$(GRADE_PERIODS),--period-ns $(period))
SHIFT_TIMING = python3 scripts/shift_timing.py --timer $(TIMER) --threads $(CHECK_THREADS) --scan-cell $(SCAN_FLOP) \
  $(foreach lib,$(SLOW_LIB_FILES),--slow-lib $(lib)) $(foreach lib,$(FAST_LIB_FILES),--fast-lib $(lib)) \
  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))
CELL_COUNT = python3 scripts/cell_count.py $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
  --engine-lef $(FIGURES_ENGINE_VIEWS)/bvh_engine.lef --engine-synth $(SYNTH_DIR)/bvh_engine.v \
  --top-synth $(SYNTH_DIR)/bvh_builder.v --top-netlist $(call latest_netlist,bvh_builder)
POWER_RUNS ?= build/signoff
POWER_PARTS = python3 scripts/power_parts.py --level bvh_engine --level bvh_builder --grade 1100
.PHONY: scan-shift reset-sim flat-timing shift-timing figures power-parts checks-bad-inputs formal

# Formal proofs that the surviving mutants change no output
formal:
	python3 tests/formal/run.py --out build/formal

# Shift through every chain of the level; the top's run covers the engines' chains too
scan-shift:
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(CHECKS_OUT)/scan_shift_$(LEVEL)

# Reset the builder's RTL and the engine's layout netlist from x
reset-sim:
	$(RESET_SIM) --design designs/bvh_builder.json --stimulus tests/cases/small_stimulus.hex \
	  --out $(CHECKS_OUT)/reset_sim_rtl
	$(RESET_SIM) --level bvh_engine --netlist $(ENGINE_NETLIST) --out $(CHECKS_OUT)/reset_sim_engine

# Time both levels flat with the parasitics that sign-off extracted at each corner, against the
# engine's budgets, at the base grade and at the 1.1 GHz grade. CORNER in a SPEF path stands for
# SS and FF.
flat-timing:
	$(FLAT_TIMING) --top-netlist $(FLAT_TOP_NETLIST) --engine-netlist $(FLAT_ENGINE_NETLIST) \
	  --top-spef $(FLAT_TOP_SPEF) --engine-spef $(FLAT_ENGINE_SPEF) --out $(CHECKS_OUT)/flat_timing
	$(FLAT_TIMING) --top-netlist $(FLAT_TOP_NETLIST) --engine-netlist $(FLAT_ENGINE_NETLIST) \
	  --top-spef $(FLAT_TOP_SPEF) --engine-spef $(FLAT_ENGINE_SPEF) --period-ps 909 --name flat_timing_1100 \
	  --out $(CHECKS_OUT)/flat_timing_1100

# Time every scan path of the engine alone and of the flat design in mode shift with scan_en
# free, on the parasitics that sign-off extracted. CORNER in a SPEF path stands for SS and FF.
shift-timing:
	$(SHIFT_TIMING) --top-netlist $(FLAT_TOP_NETLIST) --engine-netlist $(FLAT_ENGINE_NETLIST) \
	  --top-spef $(FLAT_TOP_SPEF) --engine-spef $(FLAT_ENGINE_SPEF) --out $(CHECKS_OUT)/shift_timing

# Measure the targets that sign-off leaves out
figures: $(FIGURES_CLOCK_GROUPS) $(FIGURES_CLOCK_GATES) $(FIGURES_ENGINE_CLOCK_GROUPS) $(FIGURES_SPARE_CLOCKS) \
  $(FIGURES_ENGINE_SPARE_CLOCKS)
	@failed=0; \
	$(FIGURES) --channels $(FIGURES_CHANNELS) --clock-groups $(FIGURES_CLOCK_GROUPS) \
	  --engine-clock-groups $(FIGURES_ENGINE_CLOCK_GROUPS) --spare-clocks $(FIGURES_SPARE_CLOCKS) \
	  --engine-spare-clocks $(FIGURES_ENGINE_SPARE_CLOCKS) --out $(CHECKS_OUT)/figures || failed=1; \
	$(CELL_COUNT) --engine-netlist $(ENGINE_NETLIST) --engine-def $(ENGINE_NETLIST:.v=.def) \
	  --top-def $(patsubst %.v,%.def,$(call latest_netlist,bvh_builder)) --out $(CHECKS_OUT)/figures/cell_count \
	  || failed=1; \
	test $$failed -eq 0

# Power at TT of each level and grade in three parts (SRAMs, the logic's dynamic power and its
# leakage), from the whole sign-off runs
power-parts:
	$(POWER_PARTS) --signoff-dir $(POWER_RUNS) --out $(CHECKS_OUT)/power_parts

# Each check must fail on a bad input, judged without the pending list, so that an item that
# signoff/pending lists still fails here: a chain file with two flops swapped, a netlist with one
# chain link tied low, an RTL copy with one control register left out of the reset, missing
# parasitics, a channel report with an unknown line, clock group reports with a late link
# capture group, a link capture register 46 ps ahead of the top's mean (outside 5% of 0.909 ns
# and inside 5% of 1.0 ns), a link capture group behind its engine and early engine link
# registers, a scan flop whose clock is tied low, scan output delays counted from a data pin, a
# netlist with one cell renamed out of every class, a netlist with one spare cell of the wrong
# cell, a layout with one spare flop behind a clock gate and a sign-off power table with one
# SRAM's row left out. The spare flop's layout is timed on the level's own parasitics, since the
# moved pin leaves its net open for extraction.
BAD := $(CHECKS_OUT)/bad_inputs
checks-bad-inputs: LEVEL := bvh_engine
checks-bad-inputs:
	@mkdir -p $(BAD)
	python3 scripts/bad_inputs.py keepout-cell --def $(TOP_FINAL).def --out $(BAD)/keepout_cell.def
	! $(TOP_FLOORPLAN_CHECK) --def $(BAD)/keepout_cell.def > $(BAD)/keepout_cell.log
	grep -q "FAIL floorplan_bvh_builder_keep_out_clear" $(BAD)/keepout_cell.log
	python3 scripts/bad_inputs.py keepout-wire --def $(TOP_FINAL).def --out $(BAD)/keepout_wire.def
	! $(TOP_FLOORPLAN_CHECK) --def $(BAD)/keepout_wire.def > $(BAD)/keepout_wire.log
	grep -q "FAIL floorplan_bvh_builder_keep_out_wires" $(BAD)/keepout_wire.log
	python3 scripts/bad_inputs.py keepout-shape --gds $(TOP_FINAL).gds --layer-map $(LAYER_MAP_TECH) --layer M3 \
	  --out $(BAD)/keepout_shape.gds
	! $(TOP_FLOORPLAN_CHECK) --def $(TOP_FINAL).def --gds $(BAD)/keepout_shape.gds > $(BAD)/keepout_shape.log
	grep -q "FAIL floorplan_bvh_builder_keep_out_gds" $(BAD)/keepout_shape.log
	rm -f $(BAD)/keepout_cell.def $(BAD)/keepout_wire.def $(BAD)/keepout_shape.gds
	python3 scripts/bad_inputs.py swap-flops --chains $(ENGINE_CHAIN_FILE) --chain 0 --out $(BAD)/swapped_chains.txt
	! $(SCAN_SHIFT) --netlist $(ENGINE_NETLIST) --chains $(BAD)/swapped_chains.txt --out $(BAD)/swapped > $(BAD)/swapped.log
	grep -q "FAIL scan_shift_bvh_engine_chain_0" $(BAD)/swapped.log
	python3 scripts/bad_inputs.py cut-link --netlist $(ENGINE_NETLIST) --chains $(ENGINE_CHAIN_FILE) --chain 1 \
	  --out $(BAD)/cut_link.v
	! $(SCAN_SHIFT) --netlist $(BAD)/cut_link.v --chains $(ENGINE_CHAIN_FILE) --out $(BAD)/cut_link > $(BAD)/cut_link.log
	grep -q "FAIL scan_shift_bvh_engine_chain_1" $(BAD)/cut_link.log
	python3 scripts/bad_inputs.py drop-reset --rtl rtl/record_out.sv --register out_valid_q --out $(BAD)/rtl
	! $(RESET_SIM) --design designs/bvh_builder.json --rtl-replacement $(BAD)/rtl \
	  --stimulus tests/cases/small_stimulus.hex --out $(BAD)/reset > $(BAD)/reset.log
	grep -q "FAIL reset_sim_bvh_builder_rtl:" $(BAD)/reset.log
	! $(FLAT_TIMING) --top-netlist $(call latest_netlist,bvh_builder) --engine-netlist $(ENGINE_NETLIST) \
	  --top-spef $(BAD)/missing_CORNER.spef --engine-spef $(BAD)/missing_CORNER.spef --out $(BAD)/flat \
	  > $(BAD)/flat.log
	grep -q "FAIL: .* is missing" $(BAD)/flat.log
	python3 scripts/bad_inputs.py bad-channels --out $(BAD)/route_channels.txt
	! $(FIGURES) --pending /dev/null --channels $(BAD)/route_channels.txt --clock-groups $(FIGURES_CLOCK_GROUPS) \
	  --engine-clock-groups $(FIGURES_ENGINE_CLOCK_GROUPS) --out $(BAD)/figures > $(BAD)/figures.log
	grep -q "FAIL: $(BAD)/route_channels.txt line .* can't be read" $(BAD)/figures.log
	python3 scripts/bad_inputs.py late-link --report $(FIGURES_CLOCK_GROUPS) --out $(BAD)/clock_groups.txt
	! $(FIGURES) --pending /dev/null --channels $(FIGURES_CHANNELS) --clock-groups $(BAD)/clock_groups.txt \
	  --engine-clock-groups $(FIGURES_ENGINE_CLOCK_GROUPS) --out $(BAD)/figures_link > $(BAD)/figures_link.log
	grep -q "FAIL figures_link_capture_clock_909ps" $(BAD)/figures_link.log
	python3 scripts/bad_inputs.py early-sink --report $(FIGURES_CLOCK_GROUPS) --ahead 46 --out $(BAD)/clock_groups_early.txt
	! $(FIGURES) --pending /dev/null --channels $(FIGURES_CHANNELS) --clock-groups $(BAD)/clock_groups_early.txt \
	  --engine-clock-groups $(FIGURES_ENGINE_CLOCK_GROUPS) --out $(BAD)/figures_early > $(BAD)/figures_early.log
	grep -q "FAIL figures_link_capture_clock_909ps: .* outside: u_engine[0-9] earliest sink 46.0 ps ahead" \
	  $(BAD)/figures_early.log
	grep -q "PASS figures_link_capture_clock_1000ps" $(BAD)/figures_early.log
	python3 scripts/bad_inputs.py trailing-link --report $(FIGURES_CLOCK_GROUPS) --out $(BAD)/clock_groups_trailing.txt
	! $(FIGURES) --pending /dev/null --channels $(FIGURES_CHANNELS) --clock-groups $(BAD)/clock_groups_trailing.txt \
	  --engine-clock-groups $(FIGURES_ENGINE_CLOCK_GROUPS) --out $(BAD)/figures_lead > $(BAD)/figures_lead.log
	grep -q "FAIL figures_link_capture_lead" $(BAD)/figures_lead.log
	python3 scripts/bad_inputs.py off-schedule --report $(FIGURES_CLOCK_GROUPS) --schedule flow/bvh_builder/clock_schedule.toml \
	  --group "srams east" --outside 6 --out $(BAD)/clock_groups_schedule.txt
	! $(FIGURES) --pending /dev/null --channels $(FIGURES_CHANNELS) --clock-groups $(BAD)/clock_groups_schedule.txt \
	  --engine-clock-groups $(FIGURES_ENGINE_CLOCK_GROUPS) --out $(BAD)/figures_schedule > $(BAD)/figures_schedule.log
	grep -q "FAIL figures_clock_schedule: .*srams east +16.0 ps off at slow" $(BAD)/figures_schedule.log
	sed '/name = "engines"/,/fast =/s/^slow = .*/slow = 20.0/' flow/bvh_builder/clock_schedule.toml \
	  > $(BAD)/clock_schedule.toml
	! python3 scripts/clock_schedule.py --schedule $(BAD)/clock_schedule.toml > $(BAD)/clock_schedule.log
	grep -q "FAIL link groups at SS reach 44.0 ps ahead" $(BAD)/clock_schedule.log
	python3 scripts/bad_inputs.py early-engine-link --report $(FIGURES_ENGINE_CLOCK_GROUPS) \
	  --out $(BAD)/engine_clock_groups.txt
	! $(FIGURES) --pending /dev/null --channels $(FIGURES_CHANNELS) --clock-groups $(FIGURES_CLOCK_GROUPS) \
	  --engine-clock-groups $(BAD)/engine_clock_groups.txt --out $(BAD)/figures_lag > $(BAD)/figures_lag.log
	grep -q "FAIL figures_engine_link_lag_slow" $(BAD)/figures_lag.log
	python3 scripts/bad_inputs.py stop-clock --netlist $(FLAT_ENGINE_NETLIST) --cell $(SCAN_FLOP) --out $(BAD)/stopped_clock.v
	! $(SHIFT_TIMING) --levels engine --engine-netlist $(BAD)/stopped_clock.v --engine-spef $(FLAT_ENGINE_SPEF) \
	  --out $(BAD)/shift > $(BAD)/shift.log
	grep -q "FAIL shift_timing_engine_SS_clocks: .* without a clock" $(BAD)/shift.log
	python3 scripts/bad_inputs.py unclocked-reference --sdc constraints/bvh_engine.sdc --netlist $(FLAT_ENGINE_NETLIST) \
	  --cell $(SCAN_FLOP) --out $(BAD)/unclocked_reference.sdc
	! $(SHIFT_TIMING) --levels engine --engine-netlist $(FLAT_ENGINE_NETLIST) --engine-spef $(FLAT_ENGINE_SPEF) \
	  --engine-sdc $(BAD)/unclocked_reference.sdc --out $(BAD)/shift_reference > $(BAD)/shift_reference.log
	grep -q "FAIL: .* reference pin .* has no arrival of clock clk" $(BAD)/shift_reference.log
	! $(FLAT_TIMING) --top-netlist $(FLAT_TOP_NETLIST) --engine-netlist $(FLAT_ENGINE_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	  --engine-spef $(FLAT_ENGINE_SPEF) --engine-sdc $(BAD)/unclocked_reference.sdc --out $(BAD)/flat_reference \
	  > $(BAD)/flat_reference.log
	grep -q "FAIL: .* reference pin .* has no arrival of clock clk" $(BAD)/flat_reference.log
	python3 scripts/bad_inputs.py rename-cell --netlist $(ENGINE_NETLIST) --out $(BAD)/renamed_cell.v
	! $(CELL_COUNT) --engine-netlist $(BAD)/renamed_cell.v --out $(BAD)/cell_count > $(BAD)/cell_count.log
	grep -q "FAIL cell_count_bvh_engine_classes: .* in no class: stray_buffer" $(BAD)/cell_count.log
	python3 scripts/bad_inputs.py wrong-spare --netlist $(ENGINE_NETLIST) --out $(BAD)/wrong_spare.v
	! $(CELL_COUNT) --engine-netlist $(BAD)/wrong_spare.v --out $(BAD)/cell_count_spare > $(BAD)/cell_count_spare.log
	grep -q "FAIL cell_count_bvh_engine_spare_rule: .* spare_[0-9]*_[0-9]*_nand2: cell NOR2x1" $(BAD)/cell_count_spare.log
	python3 scripts/bad_inputs.py gated-spare --def build/bvh_engine/final.def --out $(BAD)/gated_spare.def
	! $(FIGURES) --pending /dev/null --channels $(FIGURES_CHANNELS) --clock-groups $(FIGURES_CLOCK_GROUPS) \
	  --engine-clock-groups $(FIGURES_ENGINE_CLOCK_GROUPS) --engine-layout $(BAD)/gated_spare.def \
	  --engine-spef build/bvh_engine/final.spef --out $(BAD)/figures_spare > $(BAD)/figures_spare.log
	grep -q "FAIL figures_bvh_engine_spare_clocks: .* behind clock gate" $(BAD)/figures_spare.log
	python3 scripts/bad_inputs.py drop-sram-power --signoff-run $(POWER_RUNS)/bvh_engine_full \
	  --out $(BAD)/power_runs/bvh_engine_full
	! python3 scripts/power_parts.py --level bvh_engine --signoff-dir $(BAD)/power_runs --out $(BAD)/power_parts \
	  > $(BAD)/power_parts.log
	grep -q "FAIL power_parts_bvh_engine_sum" $(BAD)/power_parts.log
	@echo "every own check fails on its bad input, as it must"

# Own checks in CI: the scan shift through the placed engine's chains and the four-state reset
# of the RTL, each also shown to fail on its bad input
ci-checks: ci-engine
	$(MAKE) LEVEL=bvh_engine scan-shift SCAN_NETLIST=build/bvh_engine/detail_place.v
	$(RESET_SIM) --design designs/bvh_builder.json --stimulus tests/cases/small_stimulus.hex \
	  --out $(CHECKS_OUT)/reset_sim_rtl
	@mkdir -p $(BAD)
	python3 scripts/bad_inputs.py swap-flops --chains $(ENGINE_CHAIN_FILE) --chain 0 --out $(BAD)/swapped_chains.txt
	! $(MAKE) -s LEVEL=bvh_engine scan-shift SCAN_NETLIST=build/bvh_engine/detail_place.v \
	  SCAN_CHAINS=$(BAD)/swapped_chains.txt CHECKS_OUT=$(BAD) > $(BAD)/swapped.log
	grep -q "FAIL scan_shift_bvh_engine_chain_0" $(BAD)/swapped.log
	python3 scripts/bad_inputs.py drop-reset --rtl rtl/record_out.sv --register out_valid_q --out $(BAD)/rtl
	! $(RESET_SIM) --design designs/bvh_builder.json --rtl-replacement $(BAD)/rtl \
	  --stimulus tests/cases/small_stimulus.hex --out $(BAD)/reset > $(BAD)/reset.log
	grep -q "FAIL reset_sim_bvh_builder_rtl:" $(BAD)/reset.log
	@echo "the scan shift and reset checks fail on their bad inputs, as they must"

# Testbench runs outside sign-off: every run with the load probe, which checks the engine index
# against the load header that each engine took, and the hand-made mutants, each of which must
# fail the bench with the error that its head names. MUTANT_RUNS picks the runs, every run of the
# design file when empty.
BENCH = python3 scripts/bench.py $(MODEL_ARGS) --design designs/bvh_builder.json
LOAD_PROBE = --extra-file tb/engine_load_probe.sv --plusarg +load_probe
MUTANTS := $(basename $(notdir $(wildcard tests/mutants/*.patch)))
MUTANT_RUNS ?=
MUTANTS_OUT := $(CHECKS_OUT)/mutants
.PHONY: probe-bench hand-mutants lanes-bench

probe-bench:
	$(BENCH) $(LOAD_PROBE) --name probe_bench --out $(CHECKS_OUT)/probe_bench

# Every testbench run with another lane count, on a copy of the RTL, so that the design keeps
# its two lanes, and the workload run again at the 1.1 GHz grade's period. The workload runs
# print the cycles a task and the primitives a second.
BENCH_LANES ?= 3
LANES_OUT = $(CHECKS_OUT)/lanes_$(BENCH_LANES)
lanes-bench:
	rm -rf $(LANES_OUT)
	mkdir -p $(LANES_OUT)
	cp -r rtl $(LANES_OUT)/
	sed -i 's/localparam int LANES = [0-9]*;/localparam int LANES = $(BENCH_LANES);/' $(LANES_OUT)/rtl/bvh_pkg.sv
	grep -q "localparam int LANES = $(BENCH_LANES);" $(LANES_OUT)/rtl/bvh_pkg.sv
	$(BENCH) --rtl-replacement $(LANES_OUT)/rtl --name lanes_$(BENCH_LANES) --out $(LANES_OUT)/bench
	$(BENCH) --rtl-replacement $(LANES_OUT)/rtl --runs workload --plusarg +period_ns=0.909 \
	  --name lanes_$(BENCH_LANES)_1100 --out $(LANES_OUT)/bench_1100

hand-mutants:
	@failed=0; \
	for mutant in $(MUTANTS); do \
	  folder=$(MUTANTS_OUT)/$$mutant; \
	  echo "hand-mutants: $$mutant"; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/; \
	  patch -p1 -d $$folder --batch --forward --fuzz=0 --no-backup-if-mismatch < tests/mutants/$$mutant.patch; \
	  probe_error=$$(sed -n 's/^expected error with the load probe: //p' tests/mutants/$$mutant.patch); \
	  port_error=$$(sed -n 's/^expected error at the ports: //p' tests/mutants/$$mutant.patch); \
	  if $(BENCH) $(LOAD_PROBE) --rtl-replacement $$folder/rtl $(if $(MUTANT_RUNS),--runs $(MUTANT_RUNS)) \
	      --expect-fail "$$probe_error" --name mutant_$${mutant}_probe --out $$folder/probe \
	    && $(BENCH) --rtl-replacement $$folder/rtl $(if $(MUTANT_RUNS),--runs $(MUTANT_RUNS)) \
	      --expect-fail "$$port_error" --name mutant_$${mutant}_ports --out $$folder/ports; then \
	    echo "hand-mutants: $$mutant fails the bench, as it must"; \
	  else \
	    echo "hand-mutants: $$mutant NOT caught"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "hand-mutants: $$failed of $(words $(MUTANTS)) mutants not caught"; \
	test $$failed -eq 0 -a $(words $(MUTANTS)) -gt 0

include flow/handoff.mk

# Tables of the integration notes and the hand-off page, from one release's build folder. The
# release's digest record must name the layouts that the run's sign-off judged.
RUN ?= build
DOC_DIGESTS ?= signoff/release_$(subst .,_,$(RELEASE)).digests
DOC_TABLES_OUT ?= doc/generated
DOC_TABLES = python3 scripts/integration_tables.py --run $(RUN) --commit $(COMMIT) --release $(RELEASE) \
  $(if $(DOC_DIGESTS),--digests $(DOC_DIGESTS)) $(DOC_TABLES_OPTIONS)
.PHONY: doc-tables doc-tables-bad-input release-digests

# Digests of a release: the routed layouts of both levels, and the locked copies that it was
# judged against (both limits files, the testbench and the cases). A later commit judges an
# earlier release against the copies that this record names.
RELEASE_LAYOUTS := build/bvh_engine/final.def build/bvh_engine/final.gds build/bvh_builder/final.def \
  build/bvh_builder/final.gds
RELEASE_LOCKED := signoff/bvh_engine.limits.toml signoff/bvh_builder.limits.toml tb/bvh_builder_tb.sv \
  $(sort $(wildcard tests/cases/*.hex))
release-digests:
	@test -n "$(RELEASE)" || { echo "release-digests: give RELEASE=<name>"; exit 1; }
	python3 scripts/digests.py write $(DOC_DIGESTS) $(RELEASE_LAYOUTS) $(RELEASE_LOCKED)

doc-tables:
	@test -n "$(COMMIT)" -a -n "$(RELEASE)" || { echo "doc-tables: give COMMIT=<sha> and RELEASE=<name>"; exit 1; }
	$(DOC_TABLES) --out $(DOC_TABLES_OUT)

# The generator must fail on a top report without its IR section, and write no table
doc-tables-bad-input:
	@mkdir -p $(BAD)
	rm -rf $(BAD)/doc_tables
	python3 -c "import json; report = json.load(open('$(RUN)/signoff/bvh_builder_full/report.json')); \
	  del report['checks']['ir']; json.dump(report, open('$(BAD)/report_without_ir.json', 'w'))"
	! $(DOC_TABLES) --top-report $(BAD)/report_without_ir.json --out $(BAD)/doc_tables > $(BAD)/doc_tables.log
	grep -q "FAIL: .*report_without_ir.json has no checks.ir" $(BAD)/doc_tables.log
	test ! -e $(BAD)/doc_tables
	@echo "the table generator fails on a report without its IR section, as it must"
