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

# Clock stage: lag of the link output registers behind the other groups at SS on the global
# routes, in ps. It takes the same time off the hold padding that the link outputs' hold budget
# asks for. The lag is made of delay buffers, which are about 0.57 times as slow at FF, and
# routed it came out 2 to 3 ps smaller than on the global routes: 20 ps puts it near 17 ps at
# SS and 10 ps at FF, inside the figures check's 0 to 30 ps at both corners.
ENGINE_LINK_LAG := 20
export ENGINE_LINK_LAG

# Clock stage: leads ahead of the other registers at SS, in ps. The registers on the SRAMs'
# data path lead, so that the load bus's 20 ps input minimum needs little hold padding, and
# the SRAMs lead them by 40 ps, because every SRAM input holds for 50 ps after the clock at
# every corner, 55 with the derate.
ENGINE_DATA_LEAD := 30
ENGINE_SRAM_LEAD := 70
export ENGINE_DATA_LEAD ENGINE_SRAM_LEAD

# Spare cell clusters of 14 cells each, about 1% of the level's 33,598 placed cells in
# release 1.1.1, on a square grid over the rows that hold logic
SPARE_CLUSTERS := 24

# Hold repair margin in ps. Flat timing of the top reads hold 4 to 6 ps worse inside a block
# than the block's own timing does.
HOLD_MARGIN := 8

# Share of the instances that hold repair may add as buffers, in percent. With the clock
# stage's groups the repairs add about 1,570 (5% of 33,300).
HOLD_BUFFER_PERCENT := 8

# Leakage recovery: least setup slack at SS that a flavor swap may leave, in ps at the closing
# period
LEAKAGE_SETUP_FLOOR := 15
export LEAKAGE_SETUP_FLOOR

# Scan chain ends: registers that the clock stage puts in the data path's early groups or the
# link's late group never end a chain, because their scan output would start early or late and
# the port path's inside share has no room for the difference
SCAN_TAIL_EXCLUDE := load_data_q* write_data_q* list_read_q* u_record_out.out_* u_record_out.done_q*
