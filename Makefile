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
$(OUT)/global_place.odb: $(OUT)/scan_swap.odb $(SDC)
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
