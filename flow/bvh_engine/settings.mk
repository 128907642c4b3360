# Engine flow settings

MACROS := fakeram_256x128
BLACKBOXES :=

# Layout
SIGNAL_LAYERS := M2-M6
PLACE_DENSITY := 0.55
