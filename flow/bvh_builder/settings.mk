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

# Clock stage: the schedule of the clock groups, checked and written from
# flow/bvh_builder/clock_schedule.toml before the stage runs
CLOCK_SCHEDULE = $(OUT)/clock_schedule.tcl
export CLOCK_SCHEDULE

# Spare cell clusters of 14 cells each, about 1% of the level's 22,160 placed cells in
# release 1.1.1, on a square grid over the rows that hold logic
SPARE_CLUSTERS := 16

# Hold repair margin in ps. The top's own timing counts its port budgets from the mean clock
# arrival at the top's registers, flat timing from the mean over the engines' registers too,
# which came out up to 10 ps earlier at FF, so a top input held by 8 ps alone missed by 1.7 ps
# flat. A margin of 4 ps saved only about 60 hold buffers against 8.
HOLD_MARGIN := 12

# Setup margin of the repair on the global routes, in ps. The engines' views time the top's
# paths into them against the engine's own short port paths: the load bus to the far engines
# once kept 100 ps in the top's timing yet used 22 ps more than the engine's outside share, on
# chains of small buffers.
ROUTE_SETUP_MARGIN := 150
export ROUTE_SETUP_MARGIN

# Share of the instances that hold repair may add as buffers, in percent. With the clock
# stage's groups the repairs add about 3,900 (17% of 23,600), most of them at the task
# stream's port registers.
HOLD_BUFFER_PERCENT := 20

# Leakage recovery: least setup slack at SS that a flavor swap may leave, in ps at the closing
# period. Sign-off reads 79.9 ps on release 1.3's top, and the top's own timing reads up to
# 17.0 ps more than sign-off at an endpoint (the load bus into the east engines' views), so a
# floor of 97 ps keeps sign-off at 79.9 ps or more.
LEAKAGE_SETUP_FLOOR := 97
export LEAKAGE_SETUP_FLOOR

# Pictures
ROUTED_RESOLUTION := 0.45

# Scan chain ends: every free-tree flop may end a chain
SCAN_TAIL_EXCLUDE :=
