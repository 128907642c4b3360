Budgets, top grid and the second routed pass
============================================

The first routed pass left two faults (records *Engine to GDS and sign-off* and *Top to GDS and
sign-off*). Flat timing found 585 engine pins worse flat than their budgets, and the top's whole
sign-off run failed on static IR drop once the engines' own power was counted. Both levels were
rebuilt from synthesis twice with the fixes below, and each level was signed off whole again.

Port budgets
------------

The flat timing report of the first pass showed where the top spends the cycle. Counted from the
engine-alone slack and the flat slack at each pin, the top's wires used up to 682 ps before the
east engines' ``load_data`` and the ``scan_in`` pins (these start at the south-edge ports with
the top's 400 ps input delay), and 604 ps after ``scan_out``, against an outside share of 550 ps.
The engine's own paths at those pins use at most 175 ps, because every port is registered next
to its pin. The load bus and ``scan_in`` now get 720 ps outside, ``scan_out`` 650 ps (commit
c49a86b).

On the rebuilt levels flat setup passed at every load and ``scan_in`` pin, but nine
``scan_out`` pins were worse flat (the top used 692 ps after them), and 20 ``out_data`` pins had
less hold slack flat than alone (80.3 against 105.9 ps at SS), because the top's link capture
registers were clocked up to 46 ps after the mean arrival. The second rebuild (commit d453116)
gives ``scan_out`` 750 ps and every output a minimum outside delay of -50 ps in place of -20 ps.

A rebuild also showed a fault in the clock tree stage. It hung one list SRAM's clock buffer on the
input of a leaf that the tree builder had placed under a level-1 net, so that SRAM was clocked
130 ps before its registers and the engine's arrival spread rose from 30 to 117 ps. The stage now
takes only leaves at the tree's most common depth (commit e37e54a).

Top power grid
--------------

The first pass read 2.84% VDD and 3.65% VSS at the south engines. The segment currents of that
run put most of the drop in the M9 straps beside each feed point, where a strap carried up to
6.5 mA over the 6 um between the point and the nearest M8 crossing. An analysis of the same
database with different settings separated the causes (VSS, own runs of the drop solver):

.. table:: Drop analysis of the first pass's top

   ================================================================= ==========
   Setting                                                           VSS drop
   ================================================================= ==========
   as signed off: one feed point a strap at the pad's centre         3.65%
   feed points every 2 um along each strap under the 16 um pad       2.36%
   as above, M7 resistance halved                                    2.26%
   as above, V6 to V8 resistance halved                              2.31%
   as above, M8 and M9 resistance halved                             1.95%
   ================================================================= ==========

A pad lies on the whole length of each strap beneath it, so the feed points now follow each strap
under the pad, every 2 um; ``scripts/bump_sources.py`` writes them from the floorplan settings
and CI compares its output with the committed file. M8 and M9 carry no signals, so their straps
went from 1.6 um on a 10 um pitch to 1.44 um on a 5 um pitch, 29% of each layer per net. The kit
allows M8 and M9 straps of at most 2 um, with 1 um between long edges. Commit e030903.

Runs
----

.. table:: Figures of the three passes (sign-off figures where a whole run was made)

   =============================== ================ ================ ================
   Figure                          First pass       Rebuild 1        Rebuild 2
   =============================== ================ ================ ================
   commit                          40fd11e, abb9f4b e96a4d7          d453116
   engine setup, SS                +29.6 ps         +38.7 ps         +16.2 ps
   engine hold, FF                 +8.0 ps          +8.1 ps          +8.1 ps
   engine IR drop                  0.29%            0.27%            0.36%
   engine utilization              54.7%            54.7%            54.9%
   engine verdict                  PASS             PASS             PASS
   top setup, SS                   +103.8 ps        +108.9 ps (flow) +112.8 ps
   top hold, FF                    +3.7 ps          +4.9 ps (flow)   +0.9 ps
   top register arrival spread, SS 40 ps (flow)     57 ps (flow)     77 ps (flow)
   top IR drop, VDD / VSS          2.84% / 3.65%    1.76% / 1.82%    1.78% / 1.83%
                                                    (own estimate)
   top verdict                     FAIL on ir       not run          OPEN (goals)
   worst channel cut               82% of M6        79% of M6        86% of M6
   engine pins worse flat, setup   585              9                0
   engine pins worse flat, hold    0                23               95 (SS only)
   =============================== ================ ================ ================

The top of the first rebuild was not signed off: its whole run was stopped once flat timing had
shown the hold fault above. Its drop figures are an own run of the drop solver with the first
pass's instance powers.

The engine of the second rebuild signs off with less setup slack (+16.2 ps, in the lanes' cost
stage) because its synthesis, which reads the constraints, came out differently; its flow read
+6.7 ps. In the top of the second rebuild the registers' arrivals at SS spread over 77 ps (402.8 to
480.1 ps against a mean of 413.0 ps), while the four engines' registers arrive within 2 ps of
that mean. The link capture registers are among the latest, so at SS 95 ``out_data`` and
``out_last`` pins still have less hold slack flat than alone (worst ``u_engine3/out_data[4]``,
+90.3 ps flat against +133.9 ps). FF passes at every pin, and every flat slack is positive. A
minimum outside delay of -100 ps was tried on a copy: the engine's flow then left ``scan_out[4]``
at -43.7 ps of hold at FF, because ``scan_out`` has only 220 ps of inside share left for the
delay cells, so it was not taken. The miss is listed in ``signoff/pending``; the top's tree, not
the budget, is the next thing to change.

Own checks on the second rebuild
--------------------------------

.. table:: Own checks, commit d453116 layouts and sign-off extraction

   ====================================== ==========================================================
   Check                                  Result
   ====================================== ==========================================================
   flat timing (``make flat-timing``)     setup no worse flat at any engine pin; worst flat setup
                                          +14.7 ps, hold +18.8 ps SS and +0.5 ps FF; 95 pins worse
                                          flat in hold at SS (listed)
   shift check, ``scan_en`` free          5,976 scan inputs in the engine and 29,903 flat, every
   (``make shift-timing``)                flop clocked and every scan path checked; worst hold
                                          +8.1 ps engine, +0.9 ps flat at FF; the engine's
                                          ``scan_out[0]`` alone reads -2.8 ps hold at FF (listed;
                                          sign-off reads +8.1 ps there)
   figures (``make figures``)             utilization 54.9% engine, 76.1% top; SLVT 12.7% engine,
                                          3.2% top, 11.2% over all; load latency 4 cycles on every
                                          engine; worst channel cut 86% of M6; partition loop
                                          +210 ps at placement
   ====================================== ==========================================================

The scan shift simulation passed through all 30 chains of the routed top (29,903 flops) and the
six chains of the engine, and the four-state reset simulation passed on the RTL and the engine's
routed netlist.

Top sign-off
------------

The top of the second rebuild was signed off whole in both modes at every corner (34 minutes
on ten threads, 18 of them in DRC). A first whole run of it failed ``ir`` only on the two pending
rows of the old drop figures, because nothing failed under them any more. It was stopped in
DRC, the rows were removed (commit 771fe59) and the run was made again.

.. table:: Sign-off figures of the top, commit d453116

   ================================= ===================================================
   Figure                            Value
   ================================= ===================================================
   verdict                           SIGNOFF OPEN: every check passes but ``goals``
                                     (throughput 110.1 against 160, listed)
   setup slack, func, SS             +112.8 ps
   hold slack, func, FF and SS       +0.9 ps and +19.6 ps
   setup slack, shift, SS            +5.54 ns
   clock latency and skew, SS        425 ps, 36.9 ps; port registers within 10.7 ps
   utilization                       76.1% with the engines and SRAMs
   cells                             13,144 of the top's own, 127,417 over all levels
   routing                           0 violations, 368 mm of top wire
   DRC                               0 violations on the 336 of 1,680 windows that the deck
                                     ran; 314,432 markers of 13 rules that stock blocks also
                                     break are not judged
   LVS                               pass
   static IR drop                    1.78% VDD at u_engine3, 1.83% VSS at u_engine2 (limit
                                     2.5%), estimate; 2,048 and 1,536 feed points
   power, workload at TT             276.3 mW with the four engines, estimate
   coverage                          99.84% of lines, 99.27% of branches
   mutants                           90% and 100% (control) caught
   ================================= ===================================================

Hold at FF (+0.9 ps) is on a scan path inside the output merge, between two flops of one
buffer whose clocks arrive 38 ps apart; the top's tree spreads its registers over 77 ps at SS.
Excerpts: ``excerpts/signoff_bvh_engine_d453116.txt``, ``excerpts/signoff_bvh_builder_d453116.txt``,
``excerpts/flat_timing_d453116.txt``, ``excerpts/shift_timing_d453116.txt`` and
``excerpts/own_checks_d453116.txt``.

``make signoff`` from a clean checkout of commit 60c3b22 (46 minutes on ten threads) rebuilt both
levels to the same synthesized netlists, flow figures and sign-off figures as above, and passed
all eleven steps: engine PASS, top OPEN on ``goals``, and every own check passing with the listed
items open. A first attempt stopped at the top's floorplan, because the top's make took the
engine's exported constraints; commit 60c3b22 fixed that.

Not run here: DRC on the windows that the deck's sample left out (``--seed`` draws others).
