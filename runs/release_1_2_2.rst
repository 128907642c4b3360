Releases 1.2.2 and 1.2.3
========================

Release 1.2 signed off both levels, but the figures check missed three of the top's clock
figures, so the design was not signed off as a whole. They come from the top's clock trim on the
routed layout, so their fix needs new base layers. Release 1.2.2 is release 1.2 with that trim
corrected: the RTL (frozen at e61d4af), the pins and their order, the engine's layout and budgets,
the spare cells and every constraint value stay, and only the routed stage of the top changes.
Release 1.2.3 is the metal-only ECO of release 1.2.1 (the engine index in the end-of-task word)
made again, unchanged, on the base of 1.2.2. Releases 1.2 and 1.2.1 stay as released, at their
commits.

Cause
-----

Release 1.2's figures check read, from the top's clock report of its final stage:

.. code-block:: text

   FAIL figures_top_clock_spread: the top's registers and SRAMs outside the link groups arrive over 53.7 ps at SS, at most 40
   FAIL figures_top_task_lead: group task of the top is clocked 47.3 ps ahead of the top's mean of 449.4 ps at SS, its earliest sink 50.9 ps ahead, at most 50
   FAIL figures_link_capture_clock: link capture registers of 4 engines within 50 ps ahead of and 10 ps after the top's mean of 449.4 ps at SS; outside: u_engine1 from 399.3 to 412.1 ps

The whole spread lay inside the east strip (425.4 to 479.1 ps). Its earliest leaves, and those of
the channel east group, stood 20 to 24 ps before the mean, already at BUFx4, the smallest size
that the routed trim may use, so its leaf rounds could not delay them further; its latest
registers are gated subtrees of the output merge, which the trim can't make earlier. The task
group had no routed trim at all: it was aimed 30 ps ahead at the clock stage and came out 47.3 ps
ahead, because the top's mean came out 14.6 ps earlier than in 1.1.1. ``u_engine1``'s link group
took one buffer and a smaller root; a second buffer would have left its lead over its engine at
FF under the clock stage's least lead of 15 ps.

Fix
---

Two steps now follow the leaf rounds of the routed trim (``flow/bvh_builder/eco_clock.tcl``):

- Early leaves: in up to two rounds, a leaf whose registers arrive more than 9 ps (half a delay
  step) before the mean, or whose earliest register stands more than 38 ps before the latest
  register of the strip and channel groups, gets a BUFx2 in front of its leaf buffer, where its
  latest register stays before the latest one.
- Task and link groups, last, against the mean that the early leaves moved, one step a round in
  up to eight rounds on the extracted routes: a delay buffer in front of the root, else a root
  one size smaller, taken back where it makes the group earlier (it loads the buffers in front of
  it less), else one of the delay buffers in front of the root swapped to its RVT flavor on the
  same footprint, about 6 ps at SS and 2 ps at FF.
- The link groups keep the clock stage's least lead of 15 ps over their engine at both corners,
  and the task group takes a buffer only where it comes nearer its lead of 30 ps.

The steps were found in five working runs of the routed stage on a copy of release 1.2's
database up to detailed routing, each judged by the figures check (the runs' scripts were
intermediate forms of the committed one):

.. table:: Working runs of the routed trim on release 1.2's top

   === ====================================================== ========= ============ ============
   Run What changed                                            Spread    Task ahead   u_engine1
                                                                                      ahead
   === ====================================================== ========= ============ ============
   1   task and link groups trimmed last, smaller roots        53.7 ps   33.6 ps      51.0 ps
       without a way back
   2   a smaller root that makes its group earlier is          53.7 ps   33.6 ps      46.5 ps
       taken back
   3   early leaves delayed by the mean alone                  43.2 ps   35.9 ps      49.5 ps
   4   early leaves delayed by the spread aim too              39.2 ps   37.0 ps      50.5 ps
   5   delay buffers in their RVT flavor as the last step      39.2 ps   37.0 ps      44.8 ps
   === ====================================================== ========= ============ ============

In run 1 the third smaller root of ``u_engine1`` (BUFx6f) made the group 4.4 ps earlier, not
later. In run 4 the delayed leaves moved the mean 3.4 ps later, which took ``u_engine1`` past 50 ps
again, and only a step finer than a root size could bring it back. Run 5 is the committed script,
and its layout is the one that the clean rebuild reproduced.

On the clean rebuild the trim log reads:

.. code-block:: text

   eco clock: group east at 430.7 ps at SS, 15.1 ps ahead of the latest, 1 buffers
   eco clock: group channel west at 428.0 ps at SS, 17.8 ps ahead of the latest, 1 buffers
   eco clock: round 3, 19 leaves sized or moved against a mean of 449.4 ps
   early leaves delayed by round: 88 27
   eco clock: lead round 1, task 50.5 ps ahead of the top's mean at SS, buffer
   eco clock: lead round 1, link u_engine1 72.9 ps ahead of the top's mean at SS, leads its engine by 52.2 ps at SS and 33.4 at FF, buffer
   eco clock: lead round 2, link u_engine1 54.5 ps ahead of the top's mean at SS, leads its engine by 34.3 ps at SS and 23.5 at FF, smaller root
   eco clock: lead round 3, link u_engine1 51.6 ps ahead of the top's mean at SS, leads its engine by 31.4 ps at SS and 21.8 at FF, smaller root
   eco clock: lead round 4, link u_engine1 49.8 ps ahead of the top's mean at SS, leads its engine by 29.6 ps at SS and 20.9 at FF, smaller root
   eco clock: lead round 5, link u_engine1 54.3 ps ahead, earlier than before its smaller root, which takes its size back
   eco clock: lead round 6, link u_engine1 49.8 ps ahead of the top's mean at SS, leads its engine by 29.6 ps at SS and 20.9 at FF, slower delay buffer
   eco clock: lead round 7, link u_engine1 44.1 ps ahead of the top's mean at SS, leads its engine by 23.9 ps at SS and 19.1 at FF, none

Clean rebuild
-------------

``make signoff`` ran from a clean checkout of commit 124192c, with an empty build folder, on
eight threads. The first run was stopped during the top's sign-off by a kill meant for another
run of the same command line in a working folder; ``make signoff`` then ran again in the same
folder, where the layouts stood built and nothing was rebuilt, and every figure here is from
that second run. The top's layouts equal those of the working build from which the base digests
of ``signoff/release_1_2_2.digests`` were written (the ECO's digest check passed), and the
engine's equal release 1.2's byte for byte.

.. code-block:: text

   SIGNOFF PASS bvh_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvh_builder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN SHIFT PASS (engine, 6 chains; top, 30 chains through every engine)
   RESET SIM PASS (RTL and engine netlist)
   FLAT TIMING PASS
   SHIFT TIMING PASS
   PASS figures_top_clock_spread: the top's registers and SRAMs outside the link groups arrive over 39.2 ps at SS, at most 40
   PASS figures_top_task_lead: group task of the top is clocked 33.4 ps ahead of the top's mean of 452.3 ps at SS, its earliest sink 37.0 ps ahead, at most 50
   PASS figures_link_capture_clock: link capture registers of 4 engines within 50 ps ahead of and 10 ps after the top's mean of 452.3 ps at SS
   PASS figures_link_capture_lead: link capture registers of 4 engines lead their engine's registers by at least 10 ps at SS and FF
   FIGURES PASS
   CELL COUNT PASS
   SIGNOFF PASS bvh_builder_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       17 of 17 items passed
   PASS  goals        7 of 7 items passed
   PASS digests: all 4 files match signoff/release_1_2_2.digests
   PASS eco_netlist: word_data[95:94] take grant[1:0] on the end-of-task kind and word[grant][95:94] otherwise, and nothing else changed
   ECO NETLIST BENCH PASS
   ECO NETLIST RELEASED PASS
   eco-checks: 0 of 5 checks failed
   signoff: 0 of 16 steps failed

The strip and channel groups now spread from 439.4 ps (west strip) to 478.6 ps (east strip) at
SS; the east strip's latest registers are still the gated subtrees of the output merge. The
link groups lead their engines by 23.9, 23.9, 15.7 and 20.6 ps at SS and 21.8, 19.1, 17.3 and
20.0 ps at FF (``u_engine0`` to ``u_engine3``), each at least the clock stage's 15 ps. Flat
timing on sign-off's extraction passed at every engine pin, setup and hold, SS and FF, both
modes (1,740 engine pins, 0 worse flat); worst flat setup +23.2 ps at SS, worst flat hold
+25.4 ps at SS and +5.0 ps at FF. The top's hold buffers rose by 17 (3,787 against 3,770).

.. table:: Release 1.2 against 1.2.2, clean rebuilds (sign-off unless named)

   ============================================== ===================== =====================
   Figure                                         1.2 (883ec75)         1.2.2 (124192c)
   ============================================== ===================== =====================
   top registers' spread at SS, FF (figures)      53.7, 40.6 ps         39.2, 36.3 ps
   top registers' mean at SS (figures)            449.4 ps              452.3 ps
   task group's earliest sink ahead of the mean   50.9 ps               37.0 ps
   link groups' earliest sink ahead of the mean   33.6 to 50.1 ps       36.5 to 44.8 ps
   link groups' lead over their engine, SS / FF   15.7 to 32.1 ps       15.7 to 23.9 ps
   top setup at SS                                +170.9 ps             +174.6 ps
   top hold at SS, FF                             +13.0, +10.2 ps       +31.6, +10.7 ps
   worst flat hold at FF (own flat timing)        +4.6 ps               +5.0 ps
   engine pins worse flat than alone              0                     0
   top placed cells, of them clock tree, hold     21,107, 1,088, 3,770  21,240, 1,204, 3,787
   placed cells, all levels (without spares)      156,631 (155,063)     156,764 (155,196)
   SLVT share, top and all levels                 10.1%, 13.8%          10.0%, 13.8%
   workload power at TT, top (estimate)           278.3 mW              278.3 mW
   static IR drop, top (estimate)                 1.84%                 1.84%
   utilization, top                               75.8%                 75.8%
   ============================================== ===================== =====================

Release 1.2.3
-------------

The ECO of release 1.2.1 ran unchanged on the new base, after its digest check against
``signoff/release_1_2_2.digests``: the same 12 spare gates in the same clusters, the same 24 nets
(22 routed, 12 of them new, and the output nets of the two hold buffers that drove
``word_data[95:94]`` removed), cells added, moved, removed and resized 0, and only M1 to M4 and
V1 to V3 changed. Its sign-off configuration passed with its [frozen] table against the new base
(17 of 17) and its goals (7 of 7, ``nets_rerouted`` 24 against at most 24). The own checks on the
ECO'd layout passed: scan shift through all 30 chains, the reset simulation of the patched RTL,
the patched testbench with the load probe on the ECO netlist (12 runs, 522 end-of-task words
against 749 headers) and its failure on the base's netlist, flat timing (1,740 engine pins,
0 worse flat; worst flat hold +4.7 ps at FF) and the figures on the ECO's clock reports (``FIGURES PASS``, spread 39.5 ps at SS,
0.3 ps wider than the base's, with the ECO's re-extracted wires). ``make eco-bad-inputs`` saw each ECO check fail on its bad input.

.. table:: Release 1.2.1 against 1.2.3, the ECO'd top (sign-off)

   ============================================== ===================== =====================
   Figure                                         1.2.1 (01642d0)       1.2.3 (124192c)
   ============================================== ===================== =====================
   setup at SS (the ECO's new path)               +54.2 ps              +56.3 ps
   hold at SS, FF                                 +13.0, +10.0 ps       +31.6, +10.4 ps
   worst flat hold at FF                          +4.7 ps               +4.7 ps
   top registers' spread at SS (figures)          53.9 ps               39.5 ps
   cells added, moved, removed, resized           0, 0, 0, 0            0, 0, 0, 0
   nets rerouted                                  24                    24
   workload power at TT (estimate)                278.3 mW              278.3 mW
   ============================================== ===================== =====================

The ECO's new path stays the top's worst: from ``u_output_merge.g_buffer[1].u_buffer.read_word[2]``
through the select tree, the kind decode and the AO21 to ``u_output_merge.word_data[95]``.

The engine's figures are release 1.2's: setup +23.3 ps at SS, hold +19.9 ps at SS and +8.2 ps at
FF, 33,881 placed cells with 336 spares, 60.9 mW and 0.28% of static drop (estimates).


Hand-off and release runs
-------------------------

``make handoff`` (the base of 1.2.2) and ``make LEVEL=bvh_builder handoff-eco`` (the ECO'd top
of 1.2.3) ran in the same folder after the last step, and every view read back:

.. code-block:: text

   PASS handoff_model_setup: 579 ports with a setup path in both, largest gap 1.3 ps at scan_out[4]   (1.2.2)
   PASS handoff_model_hold: 580 ports with a hold path in both, largest gap 0.8 ps at scan_out[11]    (1.2.2)
   PASS handoff_model_setup: 579 ports with a setup path in both, largest gap 1.3 ps at scan_out[7]   (1.2.3)
   PASS handoff_model_hold: 580 ports with a hold path in both, largest gap 0.7 ps at scan_out[7]     (1.2.3)
   HANDOFF CHECK PASS

``make release-digests-eco ECO_RELEASE_DIGESTS=signoff/release_1_2_3.digests`` recorded the
engine's layouts and the ECO'd top's, and ``make doc-tables COMMIT=124192c RELEASE=1.2.3`` with
the ECO options wrote the document tables from this rebuild (``DOC TABLES PASS``: the committed
inputs of both sign-off runs are those of 124192c, and the four layouts of the digests are those
that sign-off judged). Commit d488408 adds these, the ``--record`` rows and the emptied
``signoff/pending``.

``signoff run --release`` then judged the three configurations at commit d488408 in the same
folder, on the clean rebuild's layouts, with the limits compared with their locked copies and
the figures with ``runs/signoff.csv``, the three side by side (three, six and six threads):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s       (engine and top)
   PASS  levels       1 of 1 items passed, 0 s       (top)
   PASS  record       18 of 18 items passed, 0 s     (engine and top)
   SIGNOFF PASS bvh_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bvh_builder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ECO's release run beside them was stopped by the machine's out-of-memory killer after its
lock, frozen (17 of 17), crossings and placement checks had passed, as in release 1.2.1. It was run again alone on eight threads, at the same commit and in the same folder:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       17 of 17 items passed
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bvh_builder_eco: 31 passed; not applicable: antenna, rebuilt, faults

Releases 1.2.2 and 1.2.3 are commit d488408.

CI
--

``.ci/run`` on a clean clone of commit 124192c, with an empty home folder and four threads,
beside the clean rebuild: ``ci: 7 passed, 0 failed`` in 20 minutes. The commits after it add the
release's digests, records and documents only.

Not run
-------

The release runs of 1.2 and 1.2.1 were not repeated; those releases stay as released at their
commits, and rebuilding them needs a checkout of those commits, since the ECO now checks its base
against the digests of 1.2.2.

