Top to GDS and sign-off
=======================

The top was taken from placement to a flat GDS at commit abb9f4b on the routed engine's views
and signed off whole in both modes (run folder ``build/signoff/bvh_builder_full``, 78 minutes on
four threads, 65 of them in DRC).

The taller engine made the top 400 x 413 um (aspect 1.03). With the load pins on the engines'
band edges the vertical channel is nearly empty, and the top's global route used lower capacity
reserves than the engine's, because its rows are only 8% full. An attempt with the engine's
reserves (0.45, 0.25 and 0.15) put about 1,300 gcell edges over.

.. table:: Worst channel cuts at global route, commit abb9f4b

   ============================================ ======= =====================================
   Cut                                          Nets    Usage of free tracks
   ============================================ ======= =====================================
   horizontal channel, west half                486     M2 71%, M4 76%, M6 67%
   horizontal channel, east half (x = 211 um)   534     M2 76%, M4 80%, M6 82%
   vertical channel                                     at most 19% on M3, 10% on M5, 14% on M7
   ============================================ ======= =====================================

.. table:: Top, figures by stage (SS setup, FF and SS hold)

   ======================= ============== ================ =========================================
   Stage                   Setup ps       Hold ps FF / SS  Note
   ======================= ============== ================ =========================================
   detailed placement      +59.3          not timed        top's own cells 8.2% of free core
   clock tree                                              insertion 426 ps SS, 269 ps FF
   timing repair           +22.6          +7.9 / +19.7     6,436 hold buffers, mostly on scan paths
   global route            +98.4          +8.1 / +25.5     1,983 more hold buffers
   final, extracted        +104.4         +2.0 / +10.0     0 routing violations
   ======================= ============== ================ =========================================

.. table:: Sign-off figures of the top, commit abb9f4b

   ================================= ===================================================
   Figure                            Value
   ================================= ===================================================
   verdict                           SIGNOFF FAIL on ``levels`` and ``record``, now both
                                     listed; goals open (throughput)
   setup slack, func, SS             +103.8 ps
   hold slack, func, FF and SS       +3.7 ps and +12.1 ps
   clock latency and skew, SS        387 ps, 30.0 ps; port registers within 11.7 ps
   load bus slack                    +129 ps to the east engines, +326 ps to the west
   utilization                       76.1% with the engines and SRAMs
   routing                           0 violations, 361 mm of top wire
   DRC                               0 violations on the 336 of 1,680 windows that the deck
                                     ran; 240,584 markers of 13 rules that stock blocks also
                                     break are not judged
   LVS                               pass
   static IR drop                    0.95% VDD, 1.70% VSS (limit 2.5%), estimate
   power, workload at TT             33.8 mW of the top's own, of which 27.4 mW are its
                                     SRAMs, estimate
   coverage                          99.84% of lines, 99.27% of branches
   mutants                           27 of 30 and 20 of 20 caught
   ================================= ===================================================

``levels`` failed because the top's configuration did not name the engine's own run. It now
names it, and after the engine's run with ``--record`` ended PASS, a run of ``levels`` alone
passed. The top's ``record`` row was then written by a run of the groups that give the recorded
figures (bench, size, placement, routing, power, slack, constrained and exceptions) with
``--record``, all of which passed.

A second whole run (configuration of commit c40a54d, same GDS, 38 minutes on ten threads) passed
``levels`` and ``record`` and every other check but ``ir``, with the throughput goal open:

.. table:: Second whole run of the top

   ================================= ===================================================
   Figure                            Value
   ================================= ===================================================
   verdict                           SIGNOFF FAIL on ``ir``; ``goals`` open
   static IR drop                    2.84% VDD at u_engine3, 3.65% VSS at u_engine2
                                     (limit 2.5%), estimate
   power, workload at TT             275.5 mW, each engine counted with its own run's
                                     60.4 mW, estimate
   setup and hold                    as in the first run
   ================================= ===================================================

The first run had not found the engine's own run, so it counted only the top's own 33.8 mW and
read 0.95% and 1.70%. With the four engines' power the drop exceeds the top's share. The worst
points lie in the south engines. The top's grid above the engines has not been analysed yet,
and both items are listed in ``signoff/pending``.

Findings
--------

* Hold at FF is thin (+3.7 ps), and the top carries about 8,400 hold buffers, nearly all on scan
  paths that cross clock-gate branches. Stitching the chains again after the clock tree would
  shorten them.
* The top's final layout has about 1.1 million filler cells, which make DRC most of the run.
* The power grid's M9 straps stop 9 nm inside the die edge.

Flat timing
-----------

``make flat-timing`` then timed both levels flat on the sign-off extractions (the engine's whole
run, and the top's second whole run), with each engine's SPEF read for all four instances, in
both modes at SS and FF. Every flat slack is positive: setup +29.1 ps and hold +12.1 ps at SS,
hold +3.8 ps at FF. The port check fails in mode func at SS: 585 of 1,740 engine pins have less
slack flat than the engine has alone with its budgets. They are the ``load_data`` pins of the two
east engines (538 pins, worst +157.7 ps flat against about +290 ps alone), because the bus to
them uses more than the 550 ps outside share, and every engine's ``scan_in`` and ``scan_out``,
whose wires run from the south edge to all four engines. The engines' inside paths use about
175 ps of their 420 ps share, so a budget split that gives the load inputs more outside time, or
a station for the far engines, would answer it. The item is listed in ``signoff/pending``.

Not run: the post-route shift check with ``scan_en`` free.
