Engine to GDS and sign-off
==========================

The engine was taken from placement to GDS and signed off whole in both modes at SS, TT and FF
(``make LEVEL=bvh_engine signoff``; run folder ``build/signoff/bvh_engine_full``). The first whole
run ended OPEN, with only its ``record`` row missing. A second whole run with ``--record`` wrote
that row into ``runs/signoff.csv`` and ended **SIGNOFF PASS** on the same GDS. The layout was
built with the flow as in commit 40fd11e except for one later change to the global-route stage,
an antenna repair that runs only when antennas are found. None were found, so a rebuild at
40fd11e is expected to give the same layout, but it was not rebuilt.
Before the tree two changes went in. The load pins moved to the south edge, the band edge that
faces the top's horizontal channel (design review case C1), and every port register is placed
next to its pin. The outline grew from 156 x 176 um to 156 x 185 um for 54% after the tree.

The flow after placement: the clock tree with the SRAM clock pins taken off it and hung on the
register tree by their own leaf buffers, a bound of 25 ps on skew and clock wires estimated on
M5; the SDC sourced again after the tree so that the port budgets count from the mean arrival;
setup and hold repair with the slow and fast corners loaded; global and detailed routing on M1 to
M6; fill; and the GDS with the SRAMs as their LEF abstracts.

.. table:: Sign-off figures of the engine, commit 40fd11e

   ================================= ===================================================
   Figure                            Value
   ================================= ===================================================
   verdict                           SIGNOFF PASS (second run, with ``--record``)
   setup slack, func, SS             +29.6 ps
   hold slack, func, FF and SS       +8.0 ps and +21.0 ps
   setup slack, shift, SS            +4.26 ns
   clock latency and skew, SS        205 ps, 20.8 ps; port registers within 9.7 ps
   utilization                       54.7% (cells 5,306 um2, macros 9,831 um2, core
                                     27,904 um2)
   cells, synthesized                28,503 logic cells, 5,976 registers
   routing                           0 violations, 0 opens, 0 shorts, 355 mm of wire
   DRC                               0 violations on the 61 of 304 windows that the deck
                                     ran; the SRAMs are black boxes
   LVS                               pass (metal and vias traced to the cells' pins; the
                                     kit has no LVS deck)
   static IR drop                    0.27% VDD, 0.29% VSS (limit 0.5%), estimate
   power, workload at TT             60.4 mW, of which 47.9 mW are the SRAMs (4 mW each
                                     added to Liberty), estimate
   coverage                          99.78% of lines, 98.88% of branches
   mutants                           27 of 30 and 19 of 20 caught
   ================================= ===================================================

The power, the IR drop and every path into or out of an SRAM rest on the typical-only SRAM
model, so they are estimates. The paths at +29.6 ps are in the leaf decision and the lanes'
cost stage, as at placement.

Not run here: the flat timing across both levels on the sign-off extraction, and the post-route
shift check with ``scan_en`` free.
