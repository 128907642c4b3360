Release 1.2.1
=============

Release 1.2.1 is the first metal-only ECO, on release 1.2's routed top. The end-of-task word
gains, in bits 95:94, the index of the engine that received the task's load header (*Gordonia-BVH
interface*, end-of-task word). The frozen design's RTL and scripts stay as they are, so that make
rebuilds release 1.2's databases; the RTL, model and testbench change is the patch
``eco/engine_index.patch``, which make applies to a copy, and the ECO is a scripted stage on the
rebuilt routed top with a sign-off configuration of its own (``signoff/bvh_builder_eco.toml``).

Clean rebuild
-------------

``make signoff`` ran from a clean checkout of commit 01642d0, with an empty build folder, on eight
threads, in 100 minutes. It rebuilt both levels and signed them off as in release 1.2, then made
the ECO and its checks:

.. code-block:: text

   SIGNOFF PASS bvh_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvh_builder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FIGURES OPEN: 3 items listed in signoff/pending (figures_top_clock_spread, figures_top_task_lead, figures_link_capture_clock)
   signoff: bad inputs FAILED
   ECO BENCH PASS
   eco-mutants: 0 of 5 mutants not caught
   PASS digests: all 4 files match signoff/release_1_2.digests
   SIGNOFF PASS bvh_builder_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   eco-checks: 0 of 4 checks failed
   every ECO check fails on its bad input, as it must
   signoff: 1 of 16 steps failed

The rebuilt base is release 1.2 byte for byte (its four layouts match the release's digests).
The failed step is the base's bad inputs: the figures check's late link capture group, an item
that ``signoff/pending`` now lists, gave OPEN in place of FAIL. Commit 98b11b1 judges the bad
inputs without the pending list; ``make checks-bad-inputs`` at that commit, in the same folder,
then passed (``every own check fails on its bad input, as it must``). The ECO's sign-off excerpt
is in ``excerpts/signoff_bvh_builder_eco_01642d0.txt``.

Function
--------

The output merge selects by kind: ``word_data[95:94]`` takes ``grant`` when
``word[grant][127:126]`` is the end-of-task kind and ``word[grant][95:94]`` otherwise. The model
leaves the index zero and writes the locked cases unchanged; the testbench compares every word
with the model's with the index of an end-of-task word taken out, checks the index's rules at the
ports, and with the load probe checks each end-of-task word's index against the engine that took
a load header with the word's fields, recorded from each engine's load pins. Runs of
``make eco-function`` in the clean rebuild:

.. code-block:: text

   the patched model writes the locked cases unchanged
   PASS eco_bench_workload: bench: workload seed 1, 48703 cycles, 10108 words checked, 5120 beats taken, 20 tasks done
   ... (all 12 runs)
   ECO BENCH PASS
   PASS eco_frozen_probe_caught: 12 of 12 runs fail with the expected error (...)
   PASS eco_frozen_ports_caught: 11 of 12 runs fail with the expected error (...)
   PASS eco_mutant_no_kind_decode_probe_caught: 12 of 12 runs fail with the expected error (...)
   PASS eco_mutant_wrong_index_probe_caught: 12 of 12 runs fail with the expected error (...)
   eco-mutants: 0 of 5 mutants not caught

With the probe, the twelve runs sent 522 end-of-task words, each checked against the engines
that had taken a load header with its fields (749 headers recorded, more than words where a
reset cut tasks off), from every engine in every run but ``reset_phases`` (engines 0 and 1 only,
since each reset frees every engine and the lowest free engine takes the next task); in
``workload``, 5 words from each engine against 20 headers.

The five mutants of the patch (no kind decode, the decode on bit 127 or bit 126 alone, a wrong
index, crossed index bits) each fail with the probe and at the ports alone; the frozen RTL fails
both ways. At the ports, ``reset_phases`` can't catch the frozen RTL (its tasks all go to engine 0
after each reset), and ``errors`` can't catch the crossed index, whose identical error tasks the
rules can't tell apart; each has other runs that catch it.

The edit
--------

``make eco-layout`` first compares the rebuilt base with release 1.2's digests and stops on a
difference; a base with one cell moved by a site stops it before the first edit
(``make eco-bad-inputs``). It then checks that the base database writes the released DEF, lifts
dont_touch on the spares that it uses, connects them and sets dont_touch again, routes only the
changed nets in a session read from the DEF with every other net held as special wiring, splices
their wiring into the patched DEF and compares every other net and section with the base byte
for byte. Its lines in the clean rebuild:

.. code-block:: text

   PASS digests: all 4 files match signoff/release_1_2.digests
   eco: the base database writes the released DEF
   eco: select cluster spare_10_16, grant cluster spare_07_16, kind buffers spare_08_16 buf0 spare_12_17 buf0
   eco: hold9339/Y is left open, off net net9288
   eco: hold9164/Y is left open, off net net9113
   eco route: held 22006 nets with 569328 shapes, routing 22, 0 of them as branches
   eco route: 0 violations, 0 more only at pins cut off from a branch net, 0 nets without wires
   PASS eco_splice: 22006 other nets and every other section are byte for byte the base's; 22 nets routed on M1 V1 M2 V2 M3 V3 M4, 0 of them keeping their old wiring; 2 nets removed
   PASS eco_netlist: word_data[95:94] take grant[1:0] on the end-of-task kind and word[grant][95:94] otherwise, and nothing else changed

The patch uses 12 spare gates (eight of the select cluster, two inverters of the grant cluster,
a buffer for each kind bit) of three clusters of the grid that release 1.2 laid. Each word bit
is taken ahead of the hold buffer in front of its register; the two hold buffers that drove
``word_data[95]`` and ``word_data[94]`` stay in place with their inputs, their outputs open and
their output nets removed.

Causes met on the way, each on the rebuilt release 1.2 base in a working build:

- The first route left 7 violations. The net that lost ``word_data[95]``'s D pin to the select
  kept its old wire, which the route session held, and it shorted the new D net at the pin (and
  likewise at bit 94); and the branch added to a word bit's D net could not pass the register's
  QN wire beside its driver. Fix: the D nets that the patch takes over lose their wiring, and a
  net that gains a spare input is routed anew where its wiring lies within M1 to M4 (all four
  did), or keeps it and gains a branch where it reaches higher.
- With the hold buffers kept in the path behind the select's AO21, the new path missed setup by
  26.5 ps at SS in the flow's timing (the buffer cost 78 ps at the AO21's slow slew), because the
  launching merge buffer's leaf is late and the ``word_data`` registers' early. Fix: the select
  drives the D pins, and the hold buffers are left with their outputs open; the new path holds by
  over 100 ps at FF in the flow's timing.

Sign-off
--------

The ECO's configuration has the top's locked limits and bumps, the patched copy as its design, the
patched synthesis as ``files.synth``, and a [frozen] table whose start is release 1.2's routed top
(``build/bvh_builder/final.def``, checked against the release's digest first) and which keeps the
ports, pins, pin order, outline, placement, base layers and clock tree, and holds V4 to M9. Its
own goals allow no cell added, moved, removed or resized and at most 24 rerouted nets, which is
what the patch needs (its 12 new nets, the two nets of ``word[grant][95:94]``, the four nets that
gain a spare input, the four spare tie nets, and the two hold buffers' removed output nets).
Sign-off ran every check on the ECO'd top, with equiv against the patched synthesis and rtl
against the patched RTL, gatesim of the patched bench on the ECO netlist, and DRC and LVS on its
GDS:

.. code-block:: text

   PASS  frozen       17 of 17 items passed      (ports, pins, pin_order, outline, placement,
                                                  base_layers, clock_tree: 0 changes; V4 to M9: 0 changes)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        7 of 7 items passed        (cells added, moved, removed, resized 0; nets rerouted 24)
   SIGNOFF PASS bvh_builder_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. table:: The top before and after the ECO, clean rebuild of 01642d0 (sign-off unless named)

   ============================================== ===================== =====================
   Figure                                         1.2 top               1.2.1 top (ECO)
   ============================================== ===================== =====================
   setup at SS                                    +170.9 ps             +54.2 ps
   hold at FF, SS                                 +10.2, +13.0 ps       +10.0, +13.0 ps
   shift setup                                    +5.57 ns              +5.57 ns
   worst flat setup at SS, hold at FF (own)       +23.2, +4.6 ps        +23.2, +4.7 ps
   engine pins worse flat than alone              0                     0
   top registers' spread at SS (figures)          53.7 ps               53.9 ps
   u_engine1's link group ahead of the mean       50.1 ps               49.6 ps
   placed cells, spare cells in use               21,107, 0             21,107, 12
   workload power at TT (estimate)                278.3 mW              278.3 mW
   static IR drop (estimate)                      1.84%                 1.84%
   ============================================== ===================== =====================

The ECO's worst setup path is the new one: from a merge buffer's ``read_word[2]`` through the
select tree, the kind bit's spare buffer, the decode and the AO21 to ``word_data[95]``, launched on
a late leaf (490.8 ps) and captured on an early one (417.1 ps). The ECO figures: cells added 0,
moved 0, removed 0, resized 0; nets rerouted 24 (22 routed, 12 of them new, and 2 removed); layers
changed M1, V1, M2, V2, M3, V3 and M4; 22,006 other nets byte for byte the base's. The engine's
database and views are not touched.

Own checks on the ECO
---------------------

``make eco-checks`` ran the own checks on the ECO's layout into ``build/checks_eco``: scan shift
through all 30 chains of the ECO netlist with the engines' netlists (``SCAN SHIFT PASS``), the
reset simulation of the patched RTL (``RESET SIM PASS``), flat timing on the ECO's sign-off
parasitics at SS and FF in both modes (``FLAT TIMING PASS``, 1,740 engine pins, 0 worse flat), and
the figures on the ECO's clock reports, which match the base's within 0.5 ps (``FIGURES OPEN``:
the spread, 53.9 ps, and the task group's earliest sink, 50.9 ps, listed in ``signoff/pending``;
the link groups passed, ``u_engine1``'s at 49.6 ps). ``make eco-bad-inputs`` saw each ECO check
fail on its bad input: a base with one cell moved by a site (the digest check stopped the ECO
before its first edit), an ECO DEF with one held wire moved (the splice check), and a netlist
whose two selects take each other's grant bit (the netlist check).

Load probe on the ECO netlist
-----------------------------

In the release build, the load probe ran on the patched RTL only, and on the ECO netlist the
patched bench ran in sign-off's gatesim without it. Commit bffaa44 adds ``make
eco-netlist-bench``, which runs every bench run with the probe on the ECO's layout netlist and
the engine's layout netlist, in four states from x with the cells' Liberty functions and no
delays, and then on the released top's layout netlist, which must fail with the probe's error.
``make eco-checks`` runs it as its fifth check. Run at commit bffaa44 on the layouts of the
clean rebuild of 01642d0 (the release 1.2.1 layouts, by their digests), the five checks passed in
4 minutes:

.. code-block:: text

   PASS eco_netlist_bench_workload: bench: workload seed 1, 48703 cycles, 10108 words checked, 5120 beats taken, 20 tasks done
   ... (all 12 runs)
   ECO NETLIST BENCH PASS
   PASS eco_netlist_released_caught: 12 of 12 runs fail with the expected error (workload, backpressure, ...)
   eco-checks: 0 of 5 checks failed

On the ECO netlist the twelve runs sent 522 end-of-task words, each checked against the engines
that had taken a load header with its fields (749 headers), the same figures as on the patched
RTL. The runs start from x and not from random values, as sign-off's gatesim does; a random
two-state start is a trial option of the simulator and was run once (``small``, passing), not
in the check.

Hand-off and release runs
-------------------------

``make LEVEL=bvh_builder handoff-eco`` wrote the hand-off with the ECO'd top into
``build/handoff_eco`` in the same folder, and every view read back:

.. code-block:: text

   PASS handoff_model_setup: 579 ports with a setup path in both, largest gap 1.3 ps at scan_out[7]
   PASS handoff_model_hold: 580 ports with a hold path in both, largest gap 0.7 ps at scan_out[9]
   HANDOFF CHECK PASS

Against release 1.2's hand-off, every file of the engine is the same but its spare listing, whose
head names the folder it was read from; the builder's abstract (LEF) holds the same lines, with
the supply pins listed first, because the ECO's database is read from its DEF. The builder's GDS,
DEF, netlist, timing models and parasitics change with the patch. ``make release-digests-eco``
recorded the engine's layouts and the ECO'd top's in ``signoff/release_1_2_1.digests``, and
``make doc-tables`` with the ECO's options wrote the document tables from this rebuild.

``signoff run --release`` then judged the three configurations at commit 12777a6 in the same
folder, on the clean rebuild's layouts, with the limits compared with their locked copies and the
figures with ``runs/signoff.csv`` (four or five threads each):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s       (engine and top; the ECO's 2 of 2)
   PASS  levels       1 of 1 items passed, 0 s       (top and ECO)
   PASS  frozen       17 of 17 items passed          (ECO)
   PASS  goals        7 of 7 items passed, 0 s       (ECO)
   PASS  record       18 of 18 items passed, 0 s     (all three)
   SIGNOFF PASS bvh_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bvh_builder: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bvh_builder_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's first release run, beside the other two and a CI run, was stopped by the machine's
out-of-memory killer after its frozen check; it was run again alone after the engine's finished.
Release 1.2.1 is commit 12777a6.

CI
--

``.ci/run`` on a clean clone of commit 01642d0, with an empty home folder and four threads,
beside the clean rebuild and a release run: ``ci: 7 passed, 0 failed`` in 20 minutes; on a clean
clone of commit dc867ac, beside three release runs: ``ci: 7 passed, 0 failed`` in 19 minutes.
The new CI step runs the ECO configuration's lock, design and bench on the patched copy and
``make eco-function``.
