# Top flow settings

MACROS := fakeram_256x128
BLACKBOXES := bvh_engine

# Hand-off views and GDS of the routed engine, written by its own level. The path is absolute,
# because the GDS writer looks for relative LEF paths in the DEF's folder.
ENGINE_OUT := $(abspath build/bvh_engine)
ENGINE_VIEWS := $(ENGINE_OUT)/views
BLOCK_LEFS := $(ENGINE_VIEWS)/bvh_engine.lef
BLOCK_SLOW_LIBS := $(ENGINE_VIEWS)/bvh_engine_slow.lib
BLOCK_TYPICAL_LIBS := $(ENGINE_VIEWS)/bvh_engine_typical.lib
BLOCK_FAST_LIBS := $(ENGINE_VIEWS)/bvh_engine_fast.lib
BLOCK_GDS := $(ENGINE_OUT)/final.gds

# Floorplan of the top, sized by the engine's abstract
PLAN_SCRIPT := flow/bvh_builder/plan.py
PLAN_ARGS = --engine-lef $(BLOCK_LEFS) --bumps $(OUT)/bumps.txt
PLAN_DEPS = $(BLOCK_LEFS)

# Layout
SIGNAL_LAYERS := M2-M7
PLACE_DENSITY := 0.5

# Share of the instances that hold repair may add as buffers, in percent. With the chains
# stitched gate by gate, the repair after the tree adds about 4,150 (15% of 27,300), most
# of them at the task stream's port registers.
HOLD_BUFFER_PERCENT := 25

# Pictures
ROUTED_RESOLUTION := 0.45
