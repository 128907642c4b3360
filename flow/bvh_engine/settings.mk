# Engine flow settings

MACROS := fakeram_256x128
BLACKBOXES :=

# Layout
SIGNAL_LAYERS := M2-M6
PLACE_DENSITY := 0.55

# Hardened blocks: none. Set empty here, because a top's make exports its own.
BLOCK_LEFS :=
BLOCK_SLOW_LIBS :=
BLOCK_TYPICAL_LIBS :=
BLOCK_FAST_LIBS :=
BLOCK_GDS :=

# Share of the instances that hold repair may add as buffers, in percent. With the chains
# stitched gate by gate, the repair after the tree adds about 2,150 (6% of 36,000).
HOLD_BUFFER_PERCENT := 10
