Top placement on the planned outline
====================================

The top was placed on the plan's outline of 400 x 395 um with the engines as hard macros, using
an abstract and per-corner timing views written from the placed and repaired engine (one session
a corner, from an SDC without ``set_driving_cell``). The engine views come from that placed
engine, so every engine-port figure here is an estimate that the routed engine will replace.

Floorplan as placed
-------------------

The engines stand at x 40.2 and 207.8 um, the north row R0 and the south row MX, with an 11.6 um
vertical channel and an 11.9 um horizontal channel. The three staging SRAMs stack along the west
edge around the horizontal channel with their pins facing east, and the node FIFO stands at the
east edge with its pins facing west. The keep-out spans x 120.8 to 145.9 um and y 369.9 to 395 um
and is blocked for cells and for M1 to M7.

Timing
------

At global placement the worst path was ``scan_en`` into the engines' ``scan_en`` pins (-48.2 ps
in the first run, with 300 ps of setup inside the engine's view). ``scan_en`` never toggles at
1 GHz, and both sign-off modes hold it by case analysis, so the flow's constraints now skip setup
from it (hold stays timed). After that change (commit 03652e4) global placement read -23.9 ps and
repair reached +61.8 ps with TNS 0.

.. table:: Engine ports after repair, commit 03652e4

   ========== =========== ========== ========== ==========================================
   Engine     Interface   Slack ps   Hold ps    Worst path
   ========== =========== ========== ========== ==========================================
   u_engine0  load        +336.1     95.4       load_header register to load_data[382]
   u_engine1  load        +127.4     279.6      load_header register to load_data[266]
   u_engine2  load        +341.3     94.5       load_header register to load_data[0]
   u_engine3  load        +131.9     305.6      load_header register to load_data[2]
   u_engine0  link        +513.0     90.6       out_data[20] to the merge's arrival register
   u_engine2  link        +494.0     195.7      out_valid to the merge's arrival register
   u_engine0  credit      +485.7     393.5      link_credit register to out_credit
   ========== =========== ========== ========== ==========================================

The load bus to the east engines is the tightest interface, as the plan expected. Its worst path
starts at the load sequencer's header register, whose select of the header-or-data mux fans out
to 384 bits after the launch register.

Channels
--------

A global route of the repaired placement gave the usage at the worst channel cuts:

.. table:: Worst channel cuts at global route, commit 03652e4

   ============================================ ======= ========================================
   Cut                                          Nets    Usage of free tracks
   ============================================ ======= ========================================
   horizontal channel, west half, x = 46 um     515     M2 73%, M4 81%, M6 70%
   vertical channel, y = 178 um                 677     M3 97%, M5 96%, M7 94%
   ============================================ ======= ========================================

The global route ended with congestion: 4,878 overflowing tracks, mostly on M3, M5 and M7, and
130% of routable capacity at the crossing of the two channels (197, 178 um). Before repair it was
258. The vertical channel carries the load bus to the east engines' west-edge pins, the west
engines' links, credits and done, and the scan chains. The plan's fallback, a band under the
south row for one axis of the bus, does not exist in this outline, because the south band is
only about 4 um. This is the first problem for routing.

Utilization
-----------

The top's own cells with taps take 3,533 um2 of 41,817 um2 of free core (8.4%). With the engines
and SRAMs the core is 75.4% used.

Not run: clock tree, hold, detailed routing, extraction and sign-off beyond the early run, which
passed lock, exceptions, constrained and sdc on the synthesized netlist.
