Release 1.2.1 ECO
=================

Release 1.2.1 is a metal-only ECO of release 1.2's routed top. The end-of-task word gains the
index of the engine that received the task's load header, in bits 95:94, where release 1.2 sends
zero. In node and reference words the same bits belong to maximum z and to the fourth primitive
ID, so the output merge selects by the word's kind. ``word_data[95:94]`` takes ``grant`` when
``word[grant][127:126]`` is ``KIND_END`` and ``word[grant][95:94]`` otherwise. The interface
page describes the field.

The frozen design's RTL, model, testbench and cases stay as they are, so make still rebuilds
the base from them. Every change of the ECO is in ``engine_index.patch``, which make applies
to a copy. Release 1.2.3 is the same ECO made on the base of release 1.2.2, whose top has its
routed clock trim corrected; from that release on, the ECO checks the rebuilt base against
``signoff/release_1_2_2.digests``.

Patch
-----

.. table:: Files that the patch changes

   ============================== ==================================================================
   File                           Change
   ============================== ==================================================================
   ``rtl/bvh_pkg.sv``             ``END_ENGINE_LSB``, the field's lowest bit
   ``rtl/output_merge.sv``        the kind decode and the select in front of ``word_data``
   ``model/bvh_model.py``         a note that ``end_word`` leaves the engine index zero
   ``tb/bvh_builder_tb.sv``       checks the field at the ports, and against the load headers
                                  when the load probe is present
   ``tb/engine_load_probe.sv``    new: the load probe, bound into the testbench
   ``designs/bvh_builder.json``   names the patched copy's RTL, testbench and model
   ============================== ==================================================================

The model can't predict the index, because the engine that takes a task depends on the credits,
the round robin and ``node_ready``. The testbench compares every word with the model's as
before, with the index of an end-of-task word taken out, and checks the index in two ways.

At the ports, which is all that sign-off lets a testbench read, it checks two rules that follow
from the design:

* The words of one engine leave in the engine's own order, so a task must start after the last
  end-of-task word that names its engine.
* The dispatcher takes the free engine with the lowest number, and every engine is free after
  reset, so engines 0 to 3 take their first tasks of a segment in that order. Tasks whose
  end-of-task words are identical (two error tasks on the same bases) can't be told apart, so
  the rule is checked only up to the first of them.

With the load probe (``+load_probe`` and ``tb/engine_load_probe.sv``), the testbench also records
each load header that an engine receives on its own ``load_valid``, ``load_header`` and
``load_data`` pins. The record is keyed by the header fields that the end-of-task word repeats
(error flags, entry count, reference base and node base). An end-of-task word must name an engine
that holds an open record of its fields, and that record is then closed. Two identical tasks on
two engines can't be told apart, so either may close either record. A reset clears the records,
and every record must be closed when a run ends. A run with ``+load_probe`` but without the probe
fails, because no header is recorded. The probe reaches inside ``dut``, which sign-off's bench
rules forbid, so only the make targets below use it.

The patched model writes the cases in ``tests/cases`` unchanged, so the ECO adds no case. Every
run sends end-of-task words from at least two engines, and all but ``reset_phases`` from all four.

Make targets
------------

The Makefile includes ``eco/eco.mk``. Every target writes under ``build/eco``.

.. table:: ECO targets

   ================= ==========================================================================
   Target            What it does
   ================= ==========================================================================
   ``eco-copy``      copies ``rtl``, ``model``, ``tb``, ``designs`` and the case generator to
                     ``build/eco/src`` and applies the patch. It fails if a hunk is rejected,
                     moved or fuzzed.
   ``eco-synth``     synthesizes the patched top with the frozen design's recipe and
                     constraints, to ``build/eco/synth/bvh_builder.v`` with its stages
   ``eco-cases``     writes the cases with the patched model and compares them with
                     ``tests/cases``
   ``eco-bench``     runs every run of the patched design file on the patched RTL with the load
                     probe, from x
   ``eco-frozen``    runs the patched testbench on the frozen RTL, with the probe and at the
                     ports alone, and each must fail
   ``eco-mutants``   applies each patch of ``eco/mutants`` to a copy of the patched RTL, which
                     must fail the testbench with the probe and at the ports alone
   ``eco-function``  all four checks above
   ``eco-netlist-``  runs every run with the load probe on the ECO's layout netlist and the
   ``bench``         engine's, from x, and then on the released top's netlist, which must fail
                     with the probe's error. ``make eco-checks`` runs it on the ECO layout.
   ================= ==========================================================================

A fault counts as caught when at least one run ends in ``BENCH FAIL`` with the error that the
target expects. The frozen RTL must fail on an end-of-task word that names engine 0 for another
engine's task. Each mutant gives its two expected errors in its head. ``ECO_FAIL_RUNS`` (a
comma-separated list of test names, such as ``small,errors``) limits the runs of ``eco-frozen``
and ``eco-mutants``. The copy's design file names its sources under ``build/eco/src``, so that
folder is fixed.

.. table:: Mutants

   ====================== =====================================================================
   Mutant                 Fault
   ====================== =====================================================================
   ``no_kind_decode``     the index is ORed into bits 95:94 of every word
   ``reference_decode``   the decode reads bit 127 alone, so reference words take the index
   ``node_decode``        the decode reads bit 126 alone, so node words take the index
   ``wrong_index``        an end-of-task word names the engine after the one that sent it
   ``crossed_index``      the two index bits are crossed, so engines 1 and 2 trade names
   ====================== =====================================================================

Layout
------

``flow/bvh_builder/eco.mk`` makes the ECO on the rebuilt routed top, in ``build/bvh_builder_eco``,
at its own fixed thread count.

.. table:: Layout targets

   =================== ========================================================================
   Target              What it does
   =================== ========================================================================
   ``release-digests`` writes the digests of both levels' final DEF and GDS, which the base
                       release records (``signoff/release_1_2_2.digests`` since 1.2.2)
   ``eco-layout``      checks the rebuilt base against those digests and stops on a difference;
                       then connects the spare gates in the base database (``eco_patch.tcl``),
                       routes only the changed nets on M2 to M4 in a session read from the DEF,
                       with every other net held as special wiring (``eco_route.tcl``), splices
                       their wiring into the patched DEF and compares every other net and
                       section with the base byte for byte (``eco_splice.py``), times and checks
                       the result (``eco_final.tcl``), and checks the netlist's function of the
                       patch for every value of its six inputs (``eco_netlist.py``)
   ``eco-signoff``     the ECO's sign-off configuration, on the patched copy and its synthesis
   ``eco-checks``      scan shift through every chain of the ECO netlist, the reset simulation
                       of the patched RTL, flat timing on the ECO's sign-off parasitics and the
                       figures on the ECO's layout and clock reports, under ``build/checks_eco``
   ``eco-bad-inputs``  a base with one cell moved by a site (the ECO stops before its first
                       edit), an ECO DEF with one held wire moved, and a netlist whose two
                       selects take each other's grant bit: each check must fail
   ``handoff-eco``     the hand-off of the ECO'd top with the engine's views, in
                       ``build/handoff_eco``
   =================== ========================================================================

The patch uses two spare clusters and two more buffers of the grid that release 1.2 laid: the
select cluster is the free one whose middle has the least largest distance to the four
``word_data`` registers, the grant cluster the free one nearest the grant registers, and each
kind bit takes a free buffer of the cluster nearest its driver. Eight gates of the select
cluster build the decode and both selects (``s = w127 & w126``; bit 95 as
``AO21(s, grant[1], AOI21(w127, w126, ~w95))`` and bit 94 as
``OA21(~s, grant[0], OAI21(~s, 0, ~w94))``), two inverters of the grant cluster give the grant
in true polarity from the registers' QN. Each word bit is taken ahead of any hold buffer in
front of its register. A hold buffer that drove ``word_data[95]`` or ``word_data[94]`` stays in
its place with its input and is left with its output open, and its output net is removed: kept
in the path behind the select, it cost 78 ps at SS in one run, and the new path holds by more
than 100 ps at FF without it. Nets that gain a spare input are routed anew where their wiring
lies within M1 to M4, and keep their wiring and gain a branch where it reaches higher.

Sign-off
--------

``signoff/bvh_builder_eco.toml`` signs off the ECO'd top with the top's locked limits. Its design
file is the patched copy, so run ``make eco-copy eco-synth`` before it (``make eco-signoff`` does).
Sign-off runs the testbench without the probe, on the RTL and on the ECO netlist.
``make eco-netlist-bench`` runs it with the probe on the ECO's layout netlist, in four states from
x with the cells' Liberty functions and no delays.

The surviving mutants of the patched copy's sign-off run are those of the frozen design (the
testbench guide in ``tests/`` gives why no run can fail them). One of them, ``take`` stuck at 1
in the output merge, changes the order in which engines with complete groups are served; the
patched bench sees the engine index of each end-of-task word, but that order is free in the
interface and the index is right under either order, so it survives here too.
