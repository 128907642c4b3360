# Gordonia-BVH build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
LEVEL ?= bvh_engine
THREADS ?= 8

include flow/$(LEVEL)/settings.mk
include flow/common/platform.mk
include tools/tools.mk

TOP := $(LEVEL)
SYNTH_DIR := build/synth
OUT ?= build/$(LEVEL)
NETLIST := $(SYNTH_DIR)/$(LEVEL).v
SDC ?= constraints/$(LEVEL).sdc
PLAN := $(OUT)/plan.tcl
FLOORPLAN_SETTINGS ?= flow/$(LEVEL)/floorplan.toml
PLAN_SCRIPT ?= flow/common/plan.py
EQUIV_DIR := $(OUT)/equivalence
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(LEVEL).json'))['files']))")
export LEVEL TOP THREADS NETLIST SDC PLAN SIGNAL_LAYERS PLACE_DENSITY
export BLOCK_LEFS BLOCK_SLOW_LIBS BLOCK_FAST_LIBS
export OUT_DIR := $(OUT)

.PHONY: synth floorplan place image equiv early clean

synth: $(NETLIST)
floorplan: $(OUT)/floorplan.odb
place: $(OUT)/detail_place.def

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
$(OUT)/detail_place.odb: $(OUT)/scan_stitch.odb
$(OUT)/%.odb: flow/common/load.tcl $$(call stage_script,$$*)
	$(call run_stage,$*,$(call stage_script,$*))
$(OUT)/detail_place.def $(OUT)/detail_place.v: $(OUT)/detail_place.odb ;

# Checks on the placed level
image: $(OUT)/placed.png
$(OUT)/placed.png: $(OUT)/detail_place.def flow/common/image.tcl
	$(draw_layout)

equiv: $(OUT)/detail_place.v
	$(prove_equal)

early: $(OUT)/detail_place.def
	$(early_signoff)

# Rules of a level's own, such as the views of a hardened partition
-include flow/$(LEVEL)/rules.mk

clean:
	rm -rf $(OUT) $(SYNTH_DIR)/$(LEVEL)*

# Continuous integration: the function checks, the engine through placement with its
# equivalence proof, early sign-off of every level and the floorplan targets
CI_OUT := build/ci
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --level bvh_engine --settings flow/bvh_engine/settings.mk \
  --chains build/bvh_engine/scan_chains.txt \
  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))
.PHONY: ci ci-function ci-engine ci-top ci-floorplan

ci: ci-function ci-engine ci-top ci-floorplan
	@echo "ci: 4 passed, 0 failed"

ci-function:
	python3 tests/gen_cases.py --out $(CI_OUT)/cases
	diff -r $(CI_OUT)/cases tests/cases
	signoff run signoff/bvh_builder.toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI_OUT)/bvh_builder_function
	signoff run signoff/bvh_engine.toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI_OUT)/bvh_engine_function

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
