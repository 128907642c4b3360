Release 1.2
===========

Release 1.2 adds spare cells to both levels, so that a fix found after tape-out can be made in
metal only, and keeps the RTL (frozen at e61d4af), the pins and their order, the engine's budgets
and every constraint value of release 1.1.1. It also takes up two points of the review of
release 1.1.1: the tables of the integration notes and the hand-off page now come from the
release that they hand off, and the rise of the engine's repair cells is read and fixed at its
cause. The rebuild below is of commit 883ec75; the release runs are at commit 82617d0, which adds
that rebuild's layout digests, its ``--record`` figures, the generated document tables and the
pending rows only.

Clean rebuild
-------------

``make signoff`` ran from a clean checkout of commit 883ec75, with an empty build folder, on
eight threads (the make include fixes the layout's thread count at eight), in 60 minutes:

.. code-block:: text

   SIGNOFF PASS bvh_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvh_builder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN SHIFT PASS (engine, 6 chains; top, 30 chains through every engine)
   RESET SIM PASS (RTL and engine netlist)
   FLAT TIMING PASS
   SHIFT TIMING PASS
   FIGURES FAIL: 3 items (figures_top_clock_spread, figures_top_task_lead, figures_link_capture_clock)
   signoff: 1 of 11 steps failed

Excerpts of both sign-off runs are in ``excerpts/signoff_bvh_engine_883ec75.txt`` and
``excerpts/signoff_bvh_builder_883ec75.txt``. The layouts (``final.def`` and ``final.gds`` of
both levels) are byte for byte those of the working build at eight threads, and their SHA-256
stand in ``signoff/release_1_2.digests``, written by ``make release-digests``.

At commit 883ec75 the figures target stopped at the failed figures check, so the cell count in
it did not run; the cell count was run by hand afterwards in the same folder with the command
that the target gives (``CELL COUNT PASS``, counts below). The target now runs both and fails at
the end.

Flat timing on sign-off's extraction passed at every engine pin, setup and hold, SS and FF, both
modes (1,740 engine pins with a path alone, 0 worse flat). Worst flat setup +23.2 ps at SS, worst
flat hold +13.0 ps at SS and +4.6 ps at FF. Shift timing: every scan flop clocked, worst engine
shift hold +8.2 ps at FF.

Sign-off read nothing of the spares as a fault at either level: structure (unloaded outputs,
unread inputs), equiv, rtl and gatesim passed with the spare cells and flops in the netlists.

Spare cells
-----------

A stage after global placement (``flow/common/spares.tcl``) puts clusters of one fixed mix on the
coarsest square grid over the standard-cell rows whose grid square holds at least 10% logic, with
the count set per level (24 in the engine, 16 at the top, about 1% of each level's placed cells).
The rule and the mix were fixed before the ECO of release 1.2.1 was planned. Each cluster holds
three INVx2, two BUFx2, NAND2x1, NOR2x1, AO21x1, AOI21x1, OA21x2, OAI21x1, XOR2x1, one DFFHQNx1
and a TIELOx1, all of the LVT flavour, in two rows, named ``spare_<row>_<column>_<role>``. Gate
inputs are tied to the cluster's tie net ``spare_<row>_<column>_lo``; gates and tie nets are
dont_touch; the flop's clock is on the ungated ``clk`` net before the clock stage, and it stays in
no chain and in no gated, lead or lag group.

.. table:: Spare cells by level, clean rebuild of 883ec75

   ========================= ============ ============ =========================================
   Level                     Clusters     Cells        Grid pitch, placement
   ========================= ============ ============ =========================================
   ``bvh_engine`` (each)     24           336          20.7 um, over the logic band below the
                                                       macro row
   ``bvh_builder`` (own)     16           224          22.2 um, along the west and east strips
   all levels                88           1,568        four engines and the top
   ========================= ============ ============ =========================================

The cell count's spare class holds all 1,568, with 0 instances of a spare-like name off the rule
and every pin either tied or in use (``cell_count_*_spare_rule``). The figures check lists each
spare flop's leaf (24 in the engine, 16 at the top), each on a leaf of a balanced group with no
clock gate. ``make handoff`` writes a spare listing per level (instance, cell, location, and for
the engine each instance's place in the top). The pictures below mark the clusters in red:
``bvh_engine_spares.png`` and ``bvh_builder_spares.png``.

.. image:: bvh_builder_spares.png
   :width: 60%

Engine repair cells
-------------------

The review of 83db47a asked why the engine's setup and slew repair cells rose from 3,279 (1.0)
to 4,056 (1.1.1), with the SLVT share at 19.2%. Read on copies of the stage databases of each
release, with each release's own flow, at four threads:

- Stage: the repair after the clock tree (``timing_repair.tcl``). Of the final repair cells it
  inserted 220 in 1.0 and 1,070 in 1.1.1, 784 of them ``remap`` cells that rebuilt 581 cones of
  logic and replaced 624 synthesized cells nearly one for one (synthesized plus repair cells:
  31,169 in 1.0, 31,235 in 1.1.1). The rise was a change of class more than of count.
- Cause: the setup repair's rebuild step is kept or taken back on the worst endpoint against the
  repair's own aim. Before the repair setup read +23.3 ps, nothing failing; in 1.0 the step was
  taken back (``3rx``, 8.716 to 8.702), in 1.1.1 it stood (``3r?``, 0.364 to 0.776). The rebuilt
  cones lie mostly on paths with over 200 ps of slack (435 of them in ``u_record_out``), not on
  the paths that the clock groups shortened. A setting causes it.
- SLVT: in 1.1.1 a second whole-design sizing pass at global route changed the threshold voltage
  of 3,323 cells, because hold padding left ``scan_out[0]`` -20.9 ps in setup (RSZ-9488).

Fix: the post-tree setup repair runs with ``-skip_pin_swap`` (``flow/common/timing_repair.tcl``),
so it keeps the synthesized logic. Repair lines of the engine in the clean rebuild:

.. code-block:: text

       2b |     213 |       0 |      161 |      0 |     0 |    -0.1% |    8.245 |      -87.2 |     28 | g_lane\[0\].u_lane.extent_sum_q\[16\]$_DFF_P_/D
    final |     213 |    2918 |      161 |      0 |     0 |    -0.0% |    5.148 |        0.0 |      0 | scan_out[3]
   [INFO RSZ-0051] Resized 2918 instances: 629 up, 0 up match, 123 down, 2166 VT

No rebuild row stands; the final engine holds 180 ``remap`` cells (1.1.1: over 900). The engine
keeps +23.3 ps of setup at SS against the +20 ps asked; the 6.6 ps below 1.1.1's +29.9 ps are not
given up for cells by a setting: the worst path is a logic path inside the control unit
(``u_control.leaf_margin_q[1]`` to ``u_control.decision_leaf_q``), and the placement differs from
1.1.1's by the spare clusters in the logic band. The SLVT share fell to 14.4% in the engine.

.. table:: Release 1.1.1 against 1.2, clean rebuilds (sign-off unless named)

   ============================================== ===================== =====================
   Figure                                         1.1.1 (0d5c744)       1.2 (883ec75)
   ============================================== ===================== =====================
   engine setup at SS                             +29.9 ps              +23.3 ps
   engine hold at FF, SS                          +8.7, +18.1 ps        +8.2, +19.9 ps
   top setup at SS                                +142.7 ps             +170.9 ps
   top hold at FF, SS                             +7.8, +27.5 ps        +10.2, +13.0 ps
   shift setup, engine and top                    +4.14, +5.58 ns       +4.11, +5.57 ns
   engine pins worse flat than alone              0                     0
   worst flat hold at FF (own flat timing)        +7.8 ps               +4.6 ps
   engine link lag at SS, FF (figures)            +20.0, +7.6 ps        +22.0, +8.8 ps
   engine registers' spread at SS (figures)       21.1 ps               21.0 ps
   top registers' spread at SS (figures)          26.7 ps               **53.7 ps**
   top registers' mean at SS (figures)            464.0 ps              449.4 ps
   placed cells, all levels                       156,552               156,631
   placed cells without spares, all levels        156,552               155,063
   spare cells, all levels                        0                     1,568
   engine setup and slew repair cells             4,056                 3,040
   SLVT share, engine, top, all (figures)         19.2%, 9.2%, 17.8%    14.4%, 10.1%, 13.8%
   static IR drop, engine and top (estimates)     0.24%, 1.84%          0.28%, 1.84%
   workload power at TT, engine and top           61.1, 279.6 mW        60.9, 278.3 mW
   (estimates)
   utilization, engine and top                    54.3%, 75.9%          54.3%, 75.8%
   ============================================== ===================== =====================

.. table:: Placed cells by class, release 1.2 (clean rebuild of 883ec75)

   ========================================= =========== ========= ========== ==========
   Class                                     each engine top own   all levels 1.1.1
   ========================================= =========== ========= ========== ==========
   synthesized logic, scan flops included    27,996      13,061    125,045    121,743
   hold buffers                              1,651       3,770     10,374     10,854
   setup and slew repair                     3,040       1,656     13,816     18,078
   slew repeaters                            33          1,069     1,201      1,117
   clock tree                                407         1,088     2,716      2,855
   scan enable tree                          341         222       1,586      1,580
   port buffers                              8           10        42         42
   tie cells                                 69          7         283        283
   spare cells                               336         224       1,568      0
   placed cells                              33,881      21,107    156,631    156,552
   placed cells without spares               33,545      20,883    155,063    156,552
   ========================================= =========== ========= ========== ==========

Release 1.1's aim of at most 156,000 placed cells over all levels is judged without the spare
class: 155,063, so its row in ``signoff/pending`` goes.

Top clock
---------

Three figures of the top's clock miss in this release, all read from the top's clock report of
its final stage:

.. code-block:: text

   FAIL figures_top_clock_spread: the top's registers and SRAMs outside the link groups arrive over 53.7 ps at SS, at most 40
   FAIL figures_top_task_lead: group task of the top is clocked 47.3 ps ahead of the top's mean of 449.4 ps at SS, its earliest sink 50.9 ps ahead, at most 50
   FAIL figures_link_capture_clock: link capture registers of 4 engines within 50 ps ahead of and 10 ps after the top's mean of 449.4 ps at SS; outside: u_engine1 from 399.3 to 412.1 ps

At the clock stage the top's groups spread over 35.2 ps, as in 1.1.1 (35.5 ps). Routed and
extracted, the east strip and the west channel came out 15 and 18 ps ahead of the west strip
(1.1.1: 2 and 5 ps), which the routed trim then has to take back. Attempts on the routed trim
(``flow/bvh_builder/eco_clock.tcl``), each on the same placement in a working build:

- 1: the trim of 1.1.1 as it stood: 52.9 ps, with the flat hold of ``node_ready`` to
  ``u_node_fifo.node_ready_seen`` missing by 1.7 ps at FF at a hold margin of 8 ps. The top's
  own timing counts the port budgets from the mean over the top's registers, flat timing from the
  mean over the engines' registers too, about 10 ps earlier at FF; the margin is now 12 ps.
- 2: six leaf rounds against a moving mean: wider. Not taken.
- 3: a fixed reference mean, with delay buffers ahead of early leaves and gates: wider. Not taken.
- 4: with the margin of 12 ps, the unguarded trim gave 88.2 ps: three leaves moved onto the net
  of a BUFx4 slowed every other branch behind it by 37 ps (leaves at 490 ps), and a clock gate
  moved two levels up stood 60 ps early (404 ps). Now a leaf or gate moves only onto a net of the
  largest buffer and only where the skipped buffer's delay keeps it inside the early bound, and a
  late leaf of the largest size first gets its feeder sized up: 53.7 ps. Taken.

The link capture groups also get a trim on the routed layout: buffers and a smaller root ahead of
a group more than 45 ps ahead of the top's mean, while its lead over its engine stays at least
15 ps at both corners. Three groups came within the bound; ``u_engine1``'s took one buffer and a
smaller root (69.6 to 50.1 ps ahead) and stops there, since a second buffer would leave its lead
at FF under 15 ps (22.2 ps after the trim). The task group's earliest sink stands 50.9 ps ahead
because the mean came out 14.6 ps earlier than in 1.1.1. All three stand in ``signoff/pending``
with these figures. What limits the spread: the earliest leaves of the channel east and east
groups (425 to 430 ps) are already the smallest buffer that the trim may use, and the latest are
gated subtrees of the output merge (up to 479 ps), which the trim sizes only at their head.

Integration tables
------------------

``scripts/integration_tables.py`` (``make doc-tables``) writes every table of the integration
notes and the hand-off page into ``doc/generated/`` from one release's build folder, names the
run in each caption, checks that the committed inputs of both sign-off runs are those of the
release's commit and that the layouts that sign-off judged are those of the release's digests,
and writes nothing when a source is missing (``make doc-tables-bad-input`` shows it failing on a
top report without its IR section). For this release it ran on the clean rebuild's folder:

.. code-block:: text

   42 committed inputs of the two sign-off runs are those of commit 883ec75
   the 4 layouts of signoff/release_1_2.digests are those that sign-off judged
   hand-off: 30 files, the judged layouts and views among them, read-back passed
   DOC TABLES PASS

A first run stopped because the top's report prints the engine's power to two places (60.89 mW)
and the generator compared it at one (60.9 mW); it now compares at the places printed.

Hand-off and release runs
-------------------------

``make handoff`` ran in the same clean checkout after the last step, in about 2 minutes, with
the spare listings of both levels, and every view read back:

.. code-block:: text

   PASS handoff_model_setup: 579 ports with a setup path in both, largest gap 1.3 ps at scan_out[4]
   PASS handoff_model_hold: 580 ports with a hold path in both, largest gap 0.7 ps at scan_out[5]
   HANDOFF CHECK PASS

``signoff run --release`` then judged each level at commit 82617d0, which adds the ``--record``
figures of the rebuild in ``runs/signoff.csv``, the layout digests, the generated document tables
and the pending rows, on the clean rebuild's layouts and in its folder, with the limits compared
with their locked copies and the figures with that record (four threads each):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s       (both levels)
   PASS  levels       1 of 1 items passed, 0 s       (top)
   PASS  record       18 of 18 items passed, 0 s     (both levels)
   SIGNOFF PASS bvh_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bvh_builder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.2 is commit 82617d0. The commits after it add the release 1.2.1 ECO and its records.

CI
--

``.ci/run`` on a clean clone of commit ccc0a68 (the spare stage with the floorplan check's spare
flops left out of the scan count), with an empty home folder and four threads, passed in about
13 minutes beside other runs: ``ci: 6 passed, 0 failed``. The run of commit 8be24b4 had failed at
``floorplan_bvh_engine_scan_flops``, which counted the 24 spare flops as flops without scan.
