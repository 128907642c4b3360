# Top flow settings

MACROS := fakeram_256x128
BLACKBOXES := bvh_engine

# Engine views, written from the placed engine, one session per corner
ENGINE_OUT := build/bvh_engine
ENGINE_VIEWS := build/bvh_builder/engine
BLOCK_LEFS := $(ENGINE_VIEWS)/bvh_engine.lef
BLOCK_SLOW_LIBS := $(ENGINE_VIEWS)/bvh_engine_slow.lib
BLOCK_TYPICAL_LIBS := $(ENGINE_VIEWS)/bvh_engine_typical.lib
BLOCK_FAST_LIBS := $(ENGINE_VIEWS)/bvh_engine_fast.lib

# Floorplan of the top, sized by the engine's abstract
PLAN_SCRIPT := flow/bvh_builder/plan.py
PLAN_ARGS = --engine-lef $(BLOCK_LEFS) --bumps $(OUT)/bumps.txt
PLAN_DEPS = $(BLOCK_LEFS)

# Layout
SIGNAL_LAYERS := M2-M7
PLACE_DENSITY := 0.5
