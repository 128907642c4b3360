# Hand-off views of both levels

HANDOFF_OUT ?= build/handoff
# Routed files of each level; the release 1.2.1 hand-off takes the top's from the ECO's folder
HANDOFF_ENGINE_BUILD ?= build/bvh_engine
HANDOFF_TOP_BUILD ?= build/bvh_builder
handoff_build = $(if $(filter bvh_builder,$(1)),$(HANDOFF_TOP_BUILD),$(HANDOFF_ENGINE_BUILD))
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_ENGINE := $(HANDOFF_OUT)/bvh_engine
HANDOFF_TOP := $(HANDOFF_OUT)/bvh_builder
HANDOFF_CORNERS := slow typical fast
HANDOFF_NOTES := $(HANDOFF_WORK)/commands

# The engine's make that writes its views reads this file too. The rules below must stay out
# of it, or the rule for the engine's views would start that make again.
ifndef HANDOFF_INNER

.PHONY: handoff handoff-views handoff-check

handoff: handoff-views handoff-check $(HANDOFF_OUT)/MANIFEST.txt
	@echo "handoff: every view is in $(HANDOFF_OUT) and reads back"

# Keep the command that made each hand-off file, for the listing. Commas in the command
# must be written as $(comma).
handoff_note = @mkdir -p $(HANDOFF_NOTES); \
  $(foreach file,$(1),printf '%s\n' '$(subst ','\'',$(strip $(2)))' > $(HANDOFF_NOTES)/$(notdir $(file));)

# Take each level's routed files by link. No layout rule matches these paths, so the hand-off
# never runs a layout stage, and a missing file stops it.
HANDOFF_LINKS := $(foreach level,bvh_engine bvh_builder,$(foreach file,final.odb final.def final.gds, \
  $(HANDOFF_WORK)/$(level)/$(file)))
$(HANDOFF_LINKS):
	@mkdir -p $(@D)
	test -s $(call handoff_build,$(notdir $(@D)))/$(@F)
	ln -sfn $(abspath $(call handoff_build,$(notdir $(@D)))/$(@F)) $@

# Engine views
HANDOFF_ENGINE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ENGINE)/bvh_engine_$(corner).lib)
HANDOFF_ENGINE_VIEWS := $(HANDOFF_ENGINE_LIBS) $(HANDOFF_ENGINE)/bvh_engine.lef $(HANDOFF_ENGINE)/bvh_engine.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ENGINE)/bvh_engine_$(corner).spef) $(HANDOFF_ENGINE)/bvh_engine_model.sdc
HANDOFF_ENGINE_ARGS = LEVEL=bvh_engine OUT=$(HANDOFF_WORK)/bvh_engine SDC=constraints/bvh_engine.sdc \
  VIEW_DIR=$(HANDOFF_ENGINE) HANDOFF_INNER=1 -o $(HANDOFF_WORK)/bvh_engine/final.odb

# Write them with the engine's own views rules, one session a corner. Its make takes the
# linked database as an old file, so that it never runs a layout stage, and therefore the
# stale views are removed first.
$(HANDOFF_ENGINE_VIEWS) &: $(HANDOFF_WORK)/bvh_engine/final.odb constraints/bvh_engine.sdc flow/common/views.tcl \
  flow/bvh_engine/rules.mk
	rm -f $(HANDOFF_ENGINE_VIEWS)
	$(MAKE) $(HANDOFF_ENGINE_ARGS) $(HANDOFF_ENGINE_LIBS)
	$(call handoff_note,$(HANDOFF_ENGINE_VIEWS),$(MAKE) $(HANDOFF_ENGINE_ARGS) $(HANDOFF_ENGINE_LIBS) \
	  (views rules of flow/bvh_engine/rules.mk: flow/common/views.tcl in one router session a corner$(comma) \
	  logs in $(HANDOFF_WORK)/bvh_engine/logs))

$(HANDOFF_ENGINE)/bvh_engine.gds: $(HANDOFF_WORK)/bvh_engine/final.gds
	cp $< $@
	$(call handoff_note,$@,cp $(HANDOFF_ENGINE_BUILD)/final.gds $@)

# Constraints of each sign-off mode, for both levels
HANDOFF_ENGINE_SDCS := $(HANDOFF_ENGINE)/bvh_engine_func.sdc $(HANDOFF_ENGINE)/bvh_engine_shift.sdc
HANDOFF_ENGINE_MODES = python3 scripts/mode_sdc.py --config signoff/bvh_engine.toml --level bvh_engine --out $(HANDOFF_ENGINE)
$(HANDOFF_ENGINE_SDCS) &: signoff/bvh_engine.toml constraints/bvh_engine.sdc scripts/mode_sdc.py
	$(HANDOFF_ENGINE_MODES)
	$(call handoff_note,$(HANDOFF_ENGINE_SDCS),$(HANDOFF_ENGINE_MODES))

HANDOFF_TOP_SDCS := $(HANDOFF_TOP)/bvh_builder_func.sdc $(HANDOFF_TOP)/bvh_builder_shift.sdc
HANDOFF_TOP_MODES = python3 scripts/mode_sdc.py --config signoff/bvh_builder.toml --level bvh_builder --out $(HANDOFF_TOP)
$(HANDOFF_TOP_SDCS) &: signoff/bvh_builder.toml constraints/bvh_builder.sdc scripts/mode_sdc.py
	$(HANDOFF_TOP_MODES)
	$(call handoff_note,$(HANDOFF_TOP_SDCS),$(HANDOFF_TOP_MODES))

# The same at the 1.1 GHz grade
HANDOFF_ENGINE_1100_SDCS := $(HANDOFF_ENGINE)/bvh_engine_func_1100.sdc $(HANDOFF_ENGINE)/bvh_engine_shift_1100.sdc
HANDOFF_ENGINE_1100_MODES = python3 scripts/mode_sdc.py --config signoff/bvh_engine_1100.toml --level bvh_engine \
  --grade 1100 --out $(HANDOFF_ENGINE)
$(HANDOFF_ENGINE_1100_SDCS) &: signoff/bvh_engine_1100.toml constraints/bvh_engine.sdc scripts/mode_sdc.py
	$(HANDOFF_ENGINE_1100_MODES)
	$(call handoff_note,$(HANDOFF_ENGINE_1100_SDCS),$(HANDOFF_ENGINE_1100_MODES))

HANDOFF_TOP_1100_SDCS := $(HANDOFF_TOP)/bvh_builder_func_1100.sdc $(HANDOFF_TOP)/bvh_builder_shift_1100.sdc
HANDOFF_TOP_1100_MODES = python3 scripts/mode_sdc.py --config signoff/bvh_builder_1100.toml --level bvh_builder \
  --grade 1100 --out $(HANDOFF_TOP)
$(HANDOFF_TOP_1100_SDCS) &: signoff/bvh_builder_1100.toml constraints/bvh_builder.sdc scripts/mode_sdc.py
	$(HANDOFF_TOP_1100_MODES)
	$(call handoff_note,$(HANDOFF_TOP_1100_SDCS),$(HANDOFF_TOP_1100_MODES))

# Builder views as one block, with the engines by their Liberty
HANDOFF_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/bvh_builder_$(corner).lib)
HANDOFF_TOP_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/bvh_builder_$(corner).spef)

# Leave out the driving cells, as the engine's model constraints do, because the model would
# count the driver's delay into every arc
$(HANDOFF_TOP)/bvh_builder_model.sdc: constraints/bvh_builder.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	$(call handoff_note,$@,grep -v '^[[:space:]]*set_driving_cell' $< > $@)

# Write each corner's model in a session of its own with flow/common/views.tcl, which also
# extracts the top and writes its SPEF. The slow session writes the abstract and the netlist.
$(HANDOFF_TOP_LIBS): private OUT := $(HANDOFF_WORK)/bvh_builder
$(HANDOFF_TOP_LIBS): private export LEVEL := bvh_builder
$(HANDOFF_TOP_LIBS): private export OUT_DIR := $(HANDOFF_WORK)/bvh_builder
$(HANDOFF_TOP_LIBS): private export VIEW_DIR := $(HANDOFF_TOP)
$(HANDOFF_TOP_LIBS): private export VIEW_SDC := $(HANDOFF_TOP)/bvh_builder_model.sdc
$(HANDOFF_TOP)/bvh_builder_slow.lib: private export VIEW_CORNER := slow
$(HANDOFF_TOP)/bvh_builder_slow.lib: private export VIEW_LIB_FILES := $(SLOW_LIB_FILES) $(HANDOFF_ENGINE)/bvh_engine_slow.lib
$(HANDOFF_TOP)/bvh_builder_typical.lib: private export VIEW_CORNER := typical
$(HANDOFF_TOP)/bvh_builder_typical.lib: private export VIEW_LIB_FILES := $(TYPICAL_LIB_FILES) \
  $(HANDOFF_ENGINE)/bvh_engine_typical.lib
$(HANDOFF_TOP)/bvh_builder_fast.lib: private export VIEW_CORNER := fast
$(HANDOFF_TOP)/bvh_builder_fast.lib: private export VIEW_LIB_FILES := $(FAST_LIB_FILES) $(HANDOFF_ENGINE)/bvh_engine_fast.lib
$(HANDOFF_TOP)/bvh_builder_%.lib: $(HANDOFF_WORK)/bvh_builder/final.odb $(HANDOFF_TOP)/bvh_builder_model.sdc \
  $(HANDOFF_ENGINE)/bvh_engine_%.lib flow/common/views.tcl
	$(call run_stage,views_$*,flow/common/views.tcl)
	test -s $@
	$(call handoff_note,$@ $(HANDOFF_TOP)/bvh_builder_$*.spef $(if $(filter slow,$*),$(HANDOFF_TOP)/bvh_builder.lef \
	  $(HANDOFF_TOP)/bvh_builder.v),$(PNR) -threads $(THREADS) -no_init -no_splash -log $(OUT)/logs/views_$*.log \
	  -exit flow/common/views.tcl (VIEW_CORNER=$* and the engine Liberty of that corner))
$(HANDOFF_TOP_SPEFS): $(HANDOFF_TOP)/%.spef: $(HANDOFF_TOP)/%.lib ;
$(HANDOFF_TOP)/bvh_builder.lef $(HANDOFF_TOP)/bvh_builder.v: $(HANDOFF_TOP)/bvh_builder_slow.lib ;

# Routed top, its flat GDS and its feed points
$(HANDOFF_TOP)/bvh_builder.def: $(HANDOFF_WORK)/bvh_builder/final.def
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_note,$@,cp $(HANDOFF_TOP_BUILD)/final.def $@)

$(HANDOFF_TOP)/bvh_builder.gds: $(HANDOFF_WORK)/bvh_builder/final.gds
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_note,$@,cp $(HANDOFF_TOP_BUILD)/final.gds $@)

$(HANDOFF_TOP)/bvh_builder.bumps.toml: signoff/bvh_builder.bumps.toml
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_note,$@,cp $< $@)

# Parasitics of the top with each engine's under its instance path
HANDOFF_SPEF_PATHS = python3 scripts/spef_paths.py --netlist $(HANDOFF_TOP)/bvh_builder.v --block bvh_engine \
  --corners "$(HANDOFF_CORNERS)" --top-spef bvh_builder_CORNER.spef --block-spef ../bvh_engine/bvh_engine_CORNER.spef \
  --output $(HANDOFF_TOP)/bvh_builder_parasitics.txt
$(HANDOFF_TOP)/bvh_builder_parasitics.txt: $(HANDOFF_TOP)/bvh_builder.v scripts/spef_paths.py
	$(HANDOFF_SPEF_PATHS)
	$(call handoff_note,$@,$(HANDOFF_SPEF_PATHS))

# Floorplan picture: the routed top from the viewer, then its labels
HANDOFF_PICTURE_RESOLUTION ?= 0.5
HANDOFF_PICTURE := $(HANDOFF_WORK)/bvh_builder/floorplan_base.png
$(HANDOFF_PICTURE): private export BLOCK_LEFS := $(HANDOFF_ENGINE)/bvh_engine.lef
$(HANDOFF_PICTURE): $(HANDOFF_WORK)/bvh_builder/final.def $(HANDOFF_ENGINE)/bvh_engine.lef flow/common/image.tcl
	IMAGE_RESOLUTION=$(HANDOFF_PICTURE_RESOLUTION) $(draw_layout)

HANDOFF_LABELS = klayout -zz -r scripts/floorplan_labels.py -rd image=$(HANDOFF_PICTURE) \
  -rd resolution=$(HANDOFF_PICTURE_RESOLUTION) -rd def_file=$(HANDOFF_WORK)/bvh_builder/final.def \
  -rd lefs="$(MACRO_LEFS) $(HANDOFF_ENGINE)/bvh_engine.lef" -rd output=$(HANDOFF_TOP)/bvh_builder_floorplan.png
$(HANDOFF_TOP)/bvh_builder_floorplan.png: $(HANDOFF_PICTURE) $(HANDOFF_WORK)/bvh_builder/final.def \
  $(HANDOFF_ENGINE)/bvh_engine.lef scripts/floorplan_labels.py
	$(HANDOFF_LABELS)
	$(call handoff_note,$@,DEF=$(HANDOFF_WORK)/bvh_builder/final.def IMAGE=$(HANDOFF_PICTURE) \
	  IMAGE_RESOLUTION=$(HANDOFF_PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash \
	  -exit flow/common/image.tcl$(comma) then $(HANDOFF_LABELS))

# Spare cells of each level for a later metal fix, from its final DEF. The engine's listing
# covers its master and gives where the top places each instance.
HANDOFF_SPARES := $(HANDOFF_ENGINE)/bvh_engine_spares.txt $(HANDOFF_TOP)/bvh_builder_spares.txt
HANDOFF_ENGINE_SPARE_LISTING = python3 scripts/spare_listing.py --level bvh_engine \
  --def $(HANDOFF_WORK)/bvh_engine/final.def --top-def $(HANDOFF_WORK)/bvh_builder/final.def \
  --output $(HANDOFF_ENGINE)/bvh_engine_spares.txt
$(HANDOFF_ENGINE)/bvh_engine_spares.txt: $(HANDOFF_WORK)/bvh_engine/final.def $(HANDOFF_WORK)/bvh_builder/final.def \
  scripts/spare_listing.py scripts/spares.py
	$(HANDOFF_ENGINE_SPARE_LISTING)
	$(call handoff_note,$@,$(HANDOFF_ENGINE_SPARE_LISTING))

HANDOFF_TOP_SPARE_LISTING = python3 scripts/spare_listing.py --level bvh_builder \
  --def $(HANDOFF_WORK)/bvh_builder/final.def --output $(HANDOFF_TOP)/bvh_builder_spares.txt
$(HANDOFF_TOP)/bvh_builder_spares.txt: $(HANDOFF_WORK)/bvh_builder/final.def scripts/spare_listing.py scripts/spares.py
	$(HANDOFF_TOP_SPARE_LISTING)
	$(call handoff_note,$@,$(HANDOFF_TOP_SPARE_LISTING))

# Every hand-off file
HANDOFF_FILES := $(HANDOFF_ENGINE_VIEWS) $(HANDOFF_ENGINE)/bvh_engine.gds \
  $(HANDOFF_ENGINE_SDCS) $(HANDOFF_TOP_LIBS) $(HANDOFF_TOP_SPEFS) $(HANDOFF_TOP)/bvh_builder.lef $(HANDOFF_TOP)/bvh_builder.v \
  $(HANDOFF_TOP)/bvh_builder_model.sdc $(HANDOFF_TOP_SDCS) $(HANDOFF_ENGINE_1100_SDCS) $(HANDOFF_TOP_1100_SDCS) \
  $(HANDOFF_TOP)/bvh_builder.def $(HANDOFF_TOP)/bvh_builder.gds $(HANDOFF_TOP)/bvh_builder.bumps.toml \
  $(HANDOFF_TOP)/bvh_builder_parasitics.txt $(HANDOFF_TOP)/bvh_builder_floorplan.png $(HANDOFF_SPARES)
handoff-views: $(HANDOFF_FILES)

# Read every view back once: the abstracts against the pin order and the routed top, the
# Liberty arcs, the flat GDS against the top's DEF and the engine's GDS, the builder's model
# against its netlist, and both levels flat with the parasitics by instance path
HANDOFF_CHECK = python3 scripts/handoff_check.py --timer $(TIMER) --threads $(CHECK_THREADS) \
  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) $(foreach lib,$(SLOW_LIB_FILES),--slow-lib $(lib))
HANDOFF_CHECK_LOG := $(HANDOFF_OUT)/handoff_check.log
handoff-check: $(HANDOFF_CHECK_LOG)
$(HANDOFF_CHECK_LOG): $(HANDOFF_FILES) flow/bvh_engine/pin_order.txt scripts/handoff_check.py scripts/handoff_timing.tcl \
  scripts/pin_order.py
	$(HANDOFF_CHECK) --handoff $(HANDOFF_OUT) --out $(HANDOFF_WORK)/check | tee $@.part
	mv $@.part $@
	$(call handoff_note,$@,$(HANDOFF_CHECK) --handoff $(HANDOFF_OUT) --out $(HANDOFF_WORK)/check)

# List every file with its size, its checksum and the command that made it
$(HANDOFF_OUT)/MANIFEST.txt: $(HANDOFF_FILES) $(HANDOFF_CHECK_LOG) scripts/handoff_listing.py
	python3 scripts/handoff_listing.py --handoff $(HANDOFF_OUT) --notes $(HANDOFF_NOTES) --output $@

endif

# The pin order check must pass on the placed engine and fail on a copy with one pin moved
.PHONY: ci-pins
PIN_CHECK = python3 scripts/pin_order.py check --pins flow/bvh_engine/pin_order.txt
ci-pins: ci-engine
	$(PIN_CHECK) --def build/bvh_engine/detail_place.def
	@mkdir -p $(CI_OUT)
	python3 scripts/bad_inputs.py move-pin --def build/bvh_engine/detail_place.def --out $(CI_OUT)/moved_pin.def
	! $(PIN_CHECK) --def $(CI_OUT)/moved_pin.def > $(CI_OUT)/moved_pin.log
	grep -q "FAIL pin_order_bvh_engine_places" $(CI_OUT)/moved_pin.log
	@echo "pin order check fails on a moved pin, as it must"
