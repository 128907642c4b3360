Release 1.1.1
=============

Release 1.1.1 closes the one own figure that release 1.1 (commit 8b68596) left open, the engine's
link lag at FF. It keeps the RTL, the pins and every constraint value of 1.1, and changes only the
clock stages of both levels and the top's routed ECO stage (record *Clock balance on what the
layout measures*): the engine's lead and lag groups are aimed from the mean that the figures check
measures, the top's clock gates and leaves are balanced against their group, and the top's ECO
stage trims its clock groups on the extracted routes before its repair. The engine's budgets,
frozen in 1.1 on flat timing, stay as they are.

Clean rebuild
-------------

``make signoff`` ran from a clean checkout of commit 0d5c744, with an empty build folder, on
eight threads, in 59 minutes. Every step passed:

.. code-block:: text

   SIGNOFF PASS bvh_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvh_builder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN SHIFT PASS (engine, 6 chains; top, 30 chains through every engine)
   RESET SIM PASS (RTL and engine netlist)
   FLAT TIMING PASS
   SHIFT TIMING PASS
   FIGURES PASS
   CELL COUNT PASS
   signoff: 0 of 11 steps failed

The engine's and the top's layouts (``final.def``) are byte for byte those of the working runs
at eight threads that the clock balance record describes.

Flat timing on sign-off's extraction passed at every engine pin, setup and hold, SS and FF, both
modes, with no pin listed (1,740 engine pins with a path alone at each corner). The least
flat-minus-alone hold slack at the link outputs was +16.6 ps at SS (``u_engine3/out_data[21]``)
and +40.0 ps at FF (``u_engine1/out_data[19]``), above the 10 ps margin of the budget's
derivation; over all pins the least was ``u_engine2/load_valid`` at FF, +4.9 ps more flat than
alone (1.1: +0.2 ps). Worst flat hold +7.8 ps at FF, +27.5 ps at SS; worst flat setup +47.3 ps.

The figures that 1.1 missed or that this release changes:

.. code-block:: text

   PASS figures_engine_link_lag_slow: the engine's link registers arrive +20.0 ps after its other registers at slow, from 0 to 30 ps
   PASS figures_engine_link_lag_fast: the engine's link registers arrive +7.6 ps after its other registers at fast, from 0 to 30 ps
   PASS figures_engine_clock_spread: the engine's registers outside the link group arrive over 21.1 ps at SS, aim at most 30
   PASS figures_top_clock_spread: the top's registers and SRAMs outside the link groups arrive over 26.7 ps at SS, at most 40
   PASS figures_link_capture_clock: link capture registers of 4 engines within 50 ps ahead of and 10 ps after the top's mean of 464.0 ps at SS
   PASS figures_link_capture_lead: link capture registers of 4 engines lead their engine's registers by at least 10 ps at SS and FF
   PASS figures_slvt_share: 17.8% of 156552 cells in the top and four engines, at most 25%

The link capture groups lead their engine by 17.4 to 46.6 ps at SS and FF; the task group's
earliest register is 46.1 ps ahead of the top's mean (sign-off allows 50).

.. table:: Release 1.1 against 1.1.1, clean rebuilds (sign-off unless named)

   ============================================== ===================== =====================
   Figure                                         1.1 (f3af613)         1.1.1 (0d5c744)
   ============================================== ===================== =====================
   engine setup at SS                             +29.2 ps              +29.9 ps
   engine hold at FF, SS                          +7.7, +18.8 ps        +8.7, +18.1 ps
   top setup at SS                                +183.8 ps             +142.7 ps
   top hold at FF, SS                             +7.0, +26.6 ps        +7.8, +27.5 ps
   shift setup, engine and top                    +4.10, +5.60 ns       +4.14, +5.58 ns
   engine pins worse flat than alone              0                     0
   engine link lag at SS, FF (figures)            +2.1, **-2.9** ps     +20.0, +7.6 ps
   engine registers' spread at SS (figures)       21.0 ps               21.1 ps
   top registers' spread at SS (figures)          34.8 ps               26.7 ps
   top registers' mean at SS (sign-off)           428.7 ps              466.2 ps
   placed cells, all levels                       154,933               156,552
   hold buffers, all levels                       9,307                 10,854
   setup and slew repair, all levels              17,769                18,078
   clock tree, all levels                         2,761                 2,855
   SLVT share over all levels (figures)           12.6%                 17.8%
   static IR drop, engine and top (estimates)     0.24%, 1.84%          0.24%, 1.84%
   workload power at TT, engine and top           60.9, 278.4 mW        61.1, 279.6 mW
   (estimates)
   utilization, engine and top                    54.2%, 75.8%          54.3%, 75.9%
   ============================================== ===================== =====================

The shift setup figure is sign-off's worst shift-mode setup slack at SS over register and port
paths (a scan output's at both levels). The top's IR figure is its VSS rail (VDD 1.79%).

.. table:: Placed cells by class, release 1.1.1 (clean rebuild of 0d5c744)

   ========================================= =========== ========= ========== ==========
   Class                                     each engine top own   all levels 1.1
   ========================================= =========== ========= ========== ==========
   synthesized logic, scan flops included    27,179      13,027    121,743    122,013
   hold buffers                              1,501       4,850     10,854     9,307
   setup and slew repair                     4,056       1,854     18,078     17,769
   slew repeaters                            29          1,001     1,117      1,181
   clock tree                                415         1,195     2,855      2,761
   scan enable tree                          341         216       1,580      1,577
   port buffers                              8           10        42         42
   tie cells                                 69          7         283        283
   placed cells                              33,598      22,160    156,552    154,933
   ========================================= =========== ========= ========== ==========

By what they protect, the top's hold buffers moved most at ``u_dispatcher.beat_data`` (the task
stream's port registers, 1,541 to 2,579), ``node_data`` (127 to 316), ``u_staging.write_data_held``
(185 to 295), the output merge's beat registers (307 to 428) and ``word_data`` (65 to 143), and
``u_load_sequencer.header`` (0 to 103); the staging SRAMs' write pins took 98 fewer.

Aims of the release that this rebuild misses: placed cells over all levels are 156,552 against
at most 156,000 (1.1 met it with 154,933), because the top's hold buffers rose by 1,603, most of
them at the task stream's port registers. Hold buffers over all levels stay within the aim of
12,500, and the SLVT share within 1.0's 18.4%. The aim stands in ``signoff/pending`` after three
attempts, each on the same placement in a working run:

- The top's clock came out about 37 ps later at SS than in 1.1 (sign-off's mean of the top's
  registers 466.2 against 428.7 ps): at its first reading the clock stage found the channel east
  group 504 ps and the east strip 498 ps (1.1: 417 and 476), from trees behind the slot gates
  that the tree builder made of small buffers (channel east 9 levels and 27 buffers, against 6
  and 14), and balanced the other groups to them.
- Attempt 1: before the target is set, every clock gate of a group a step later than the others'
  mean moves up a level. The gates then loaded their parents' nets, the groups came no earlier,
  and the target rose to 537 ps. Not taken.
- Attempt 2: the trees behind the clock gates built of BUFx8 and BUFx12f only. The channel east
  group came out at 415 ps at the first reading, the target at 474 ps and the top's insertion at
  425 ps at SS, as in 1.1; but the top kept 4,852 hold buffers, and the repair on the global
  routes then put 2,418 buffers on the scan outputs' paths for its 150 ps margin (42 in the
  release), 24,425 cells at the top. Not taken. The later insertion is not what added the hold
  buffers: the port budgets count from the mean clock arrival.
- The cause, read from the clock stage's group report, where hold is repaired: the task group
  (the task stream's port registers and the staging write data) led the mean of all the top's
  registers by 12.9 ps at FF, against 15.8 ps in 1.1 (27.8 and 29.6 ps at SS). The lead is aimed
  at SS, and at FF it is what the delay cells and the wires leave of it.
- Attempt 3: the task lead aimed at 38 ps in place of 30. The group came out only 2.3 ps earlier
  at the clock stage (the delay steps and the root trims are that coarse), 13.6 ps ahead of the
  mean at FF; the top took 4,557 hold buffers (293 fewer) and 21,845 cells, 156,237 over all
  levels, still over the aim. Its earliest register stood 47.6 ps ahead of the mean at SS
  routed, against the figures check's 50, because the group spreads over about 20 ps. Not taken.

What limits it: the task group's lead is set at SS and bounded by its earliest register; a next
attempt would balance the task group's own tree (its leaves, as the strips' are) so that its mean
can move ahead, and aim its lead at FF.

The engine's SLVT share rose from 13.1% to 19.2% in the repair stage and was not traced beyond
the link registers' fanout, which holds none.

Hand-off and release runs
-------------------------

``make handoff`` ran in the same clean checkout after the last step, in 1 minute 31 s, and every
view read back::

   PASS handoff_model_setup: 579 ports with a setup path in both, largest gap 1.4 ps at scan_out[17]
   PASS handoff_model_hold: 580 ports with a hold path in both, largest gap 0.8 ps at scan_out[0]
   HANDOFF CHECK PASS

``signoff run --release`` then judged each level at commit 3d5c38f, which adds the ``--record``
figures in ``runs/signoff.csv`` and documents only, on the clean rebuild's layouts and in its
folder, with the limits compared with their locked copies and the figures with that record:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s       (both levels)
   PASS  levels       1 of 1 items passed, 0 s       (top)
   PASS  record       18 of 18 items passed, 0 s     (both levels)
   SIGNOFF PASS bvh_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bvh_builder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1.1 is commit 3d5c38f. Commits after it add only run records, the README, the
integration notes, excerpts and the pending row of the placed-cell aim.

CI
--

``.ci/run`` on a clean clone of commit 0d5c744, with an empty home folder and four threads,
beside the clean rebuild: ``ci: 6 passed, 0 failed`` in 15 minutes 57 s. A first attempt of
that run with the whole environment cleared stopped at synthesis, since it had also cleared the
platform's location (``FLOW_HOME``) that the machine sets; the run was repeated with only the
home folder emptied.
