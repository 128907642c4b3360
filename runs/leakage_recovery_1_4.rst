Leakage recovery after routing
==============================

The 1.1 GHz closure of release 1.3 left the engine with 6,360 SLVT cells (18.5%), most of them
from repair on paths that have since gained slack. Revision 1.4 adds a stage ``leakage`` between
the routed ECO and the final stage at both levels (``eco.odb`` to ``leakage.odb`` to
``final.odb``, script ``flow/common/leakage.tcl``). It moves cells one threshold flavor slower
on the same footprint, SLVT to LVT and then LVT to RVT. The flavors of a cell have the same LEF
geometry apart from the implant layers, so no wire moves and only the GDS changes.

The stage
---------

The stage loads both corners and times the layout on the extraction that the ECO stage wrote
(``eco.spef``, read with ``read_spef -corner`` for each corner) at the closing period of 909 ps.
Clock buffers, clock gates, registers and every other cell with a pin on a clock net stay as
they are, so no clock pin sees another load. Spares, taps and macros stay too. The kit's fast
RVT views of XOR2 and XNOR2 lack the A to Y arc, so those targets are skipped.

Each round takes every candidate whose own setup slack at SS stands at least a margin above the
floor (margins of 100, 50, 25, 12, 6 and 3 ps), swaps it and times again. A swap is undone when a
pin of the cell, or a driver of one of its inputs, falls under the setup floor or under the hold
margin at either corner (or further, where it was under them already), when it breaks a slew,
load or fanout limit, or when it stands next to a path whose endpoint fell under its bound. The
swaps with the least leakage saved go first, half of the rest each time, and an undone cell is
not tried again. The stage ends with an error if any endpoint is under its bound and worse than
before, if a limit count rose or if a cell outside the candidates changed.

.. table:: Settings

   ============================ ================= ==================================================
   Setting                      Value             Reason
   ============================ ================= ==================================================
   ``LEAKAGE_SETUP_FLOOR``,     15 ps             the engine's aim at 909 ps
   engine
   ``LEAKAGE_SETUP_FLOOR``,     97 ps             sign-off's 79.9 ps plus the most that the top's own
   top                                            timing reads above sign-off at one endpoint (17.0 ps)
   hold bound                   ``HOLD_MARGIN``   the level's hold repair margin (8 ps engine, 12 ps top)
   ============================ ================= ==================================================

The top's floor was found on release 1.3's routed top with its own engine views: over all 14,380
endpoints, the flow's setup slack at SS exceeds the sign-off run's (``bvh_builder_1100``) by at
most 17.0 ps, at ``u_engine1/load_data[84]`` and ``u_engine3/load_data[84]``. The endpoint that
sign-off reads at 79.9 ps (``u_node_fifo.node_ready_seen``) reads 86.1 ps in the flow.

Two faults were found on the way. In a first version, ``cost_q[36]`` of lane 0 ended at 14.95 ps
with no swapped cell on its path: a swapped cell had slowed the slew of a gate on that path
through the gate's other input, because a gate's output slew is the worst over its inputs. The
swaps beside a failing path are now undone as well, and the final check reads every endpoint.
The timer also works out the whole design's power again whenever the corner of a power query
changes, which made the first version run for over half an hour, so the leakage that ranks the
undo is read at SS only. The stage now takes 35 s and 0.95 GB on four threads.

Engine on release 1.3
---------------------

The stage ran on a copy of the routed engine of release 1.3's clean rebuild (commit 13e1fd0),
with the stage of commit 55b8922 on four threads. ``make -n ... final`` ran only the leakage and
final stages. The swap list and ``leakage.odb`` came out byte for byte the same at two and four
threads, and again in a third run. The engine was then signed off at both grades (``make
LEVEL=bvh_engine level-signoff``, then ``GRADE=1100``), and flat timing and the shift timing ran
with release 1.3's top sign-off run.

.. code-block:: text

   leakage: SL to L, margin 100 ps,  1411 swapped,    9 undone, setup 9.47 ps, hold 6.57 ps at FF
   leakage: SL to L, margin  50 ps,  2634 swapped,  693 undone, setup 9.47 ps, hold 6.57 ps at FF
   leakage: L to R, margin 100 ps,  1810 swapped,  145 undone, setup 9.47 ps, hold 7.82 ps at FF
   leakage: L to R, margin  25 ps,  2291 swapped, 1556 undone, setup 9.47 ps, hold 7.82 ps at FF
   SIGNOFF PASS bvh_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvh_engine_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the 11,869 candidates, 6,653 changed: 2,600 SLVT to LVT, 1,447 SLVT to RVT and 2,606 LVT to
RVT. No cell was added, moved or removed, so the hold and repair cells are those of 1.3. The
flow's four endpoints under 15 ps (``scan_out[0]``, ``[3]``, ``[4]`` and ``[5]``, from 9.47 ps)
kept their slack. The clock reports of the final stage (``clock_final_groups.txt`` and
``clock_final_spares.txt``) equal release 1.3's line for line, with an insertion delay of
227.4 ps at SS and 137.9 ps at FF.

.. table:: Engine of release 1.3 before and after the stage

   ========================================== ====================== ======================
   Figure                                     Release 1.3            After the stage
   ========================================== ====================== ======================
   SLVT cells                                 6,360 (18.5%)          2,313 (6.7%)
   LVT and RVT cells                          12,596 and 15,382      12,590 and 19,435
   cells                                      34,338                 34,338
   logic leakage at SS, flow                  0.571 mW               0.366 mW
   logic leakage at TT, sign-off              0.089 mW               0.051 mW
   setup at SS, flow at 909 ps                +9.47 ps (scan_out)    +9.47 ps (scan_out)
   worst other endpoint, flow at 909 ps       +25.59 ps              +15.00 ps
   hold at SS and FF, flow                    +29.18 and +6.57 ps    +29.04 and +7.82 ps
   sign-off setup at 1.0 and 1.1 GHz          +25.5 and +24.5 ps     +25.9 and +20.3 ps
   sign-off hold at SS and FF                 +23.3 and +8.1 ps      +23.3 and +8.0 ps
   flat setup at 1.0 and 1.1 GHz              +121.9 and +30.9 ps    +110.6 and +19.6 ps
   flat hold at FF, pins worse flat           +0.6 ps, none          +0.6 ps, none
   shift timing, engine hold at SS and FF     +28.9 and +8.1 ps      +28.8 and +8.0 ps
   slew, load and fanout violations           0                      0
   ========================================== ====================== ======================

Sign-off's worst setup at 1.1 GHz is now inside the engine (``header_address_q[0][27]`` of the
record unit, then lane 0's ``cost_q[36]`` at +20.3 ps, which the flow reads at +15.00 ps). Its
worst hold at FF moved to ``best_cost_q[14]`` of lane 0 (scan input), from +8.1 to +8.0 ps,
which the floor allows because the flow read it above the 8 ps margin.

Top on release 1.3
------------------

On a copy of release 1.3's routed top, timed with the new engine views, the stage took SLVT from
2,566 to 779 cells (12.0% to 3.7%) and the top logic's leakage at SS from 0.663 to 0.460 mW, with
the flow's setup at +60.5 ps (scan_out) and hold at +11.2 ps at FF and +21.1 ps at SS as before.
The final stage left the clock figures as in 1.3 (insertion 427.9 ps at SS and 273.0 ps at FF,
spread 123.3 and 71.3 ps). Sign-off's slack and electrical checks at 1.1 GHz (``signoff run
signoff/bvh_builder_1100.toml --only slack,electrical``) passed in 4 minutes, with setup at
+80.0 ps at ``u_node_fifo.node_ready_seen`` (1.3: +79.9 ps) and hold at +10.7 ps at FF (1.3:
+10.7 ps). Over all levels with both stages, SLVT would be 10,031 of 158,658 cells (6.3%, 1.3:
17.7%).

Power in three parts
--------------------

``make power-parts`` splits the power of each whole sign-off run at TT, on the workload's
activity, into the SRAMs (their Liberty power and the 4 mW that the limits add to each), the
logic's dynamic power and its leakage. At the top, the four engines count with their own runs'
power, as sign-off counts them. The SRAM figures rest on the typical-only model, so every total
is an estimate.

.. table:: Power at TT in mW, estimates

   ====================== ======== ================ ============== ========= =======
   Level and grade        SRAMs    Logic, dynamic   Logic, leakage Engines   Total
   ====================== ======== ================ ============== ========= =======
   engine, 1.3, 1.0 GHz   47.92    13.06            0.0890                   61.07
   engine, 1.3, 1.1 GHz   49.80    14.35            0.0890                   64.24
   engine, after, 1.0 GHz 47.92    12.97            0.0511                   60.94
   engine, after, 1.1 GHz 49.80    14.25            0.0511                   64.10
   top, 1.3, 1.0 GHz      27.36    7.41             0.1099         244.28    279.14
   top, 1.3, 1.1 GHz      28.43    8.14             0.1099         256.96    293.64
   ====================== ======== ================ ============== ========= =======

The SRAMs are 79% of the engine's power and the logic's leakage under 0.1%, so the stage saves
0.13 mW an engine, mostly in dynamic power, from the slower flavors' lower input capacitance
and internal power. Its main gain is the SLVT share.

Not run
-------

The top's whole sign-off and power after the stage, flat timing on a top built with the stage,
the scan shift simulation and the figures check on the new engine, and a ``make signoff`` from a
clean checkout (whose schedule has no recorded peak for the new stage other than the engine's
0.95 GB above). The top's stage ran on release 1.3's routed top with the new engine views, not on
a top laid out around them.
