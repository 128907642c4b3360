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

# Share of the instances that hold repair may add as buffers, in percent
HOLD_BUFFER_PERCENT := 20
