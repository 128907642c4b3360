Release 1.2.1 ECO
=================

Release 1.2.1 is a metal-only ECO of release 1.2's routed top. The end-of-task word gains the
index of the engine that received the task's load header, in bits 95:94, where release 1.2 sends
zero. In node and reference words the same bits belong to maximum z and to the fourth primitive
ID, so the output merge selects by the word's kind. ``word_data[95:94]`` takes ``grant`` when
``word[grant][127:126]`` is ``KIND_END`` and ``word[grant][95:94]`` otherwise. The interface
page describes the field.

The frozen design's RTL, model, testbench and cases stay as they are, so make still rebuilds
release 1.2 from them. Every change of the ECO is in ``engine_index.patch``, which make applies
to a copy.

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

Sign-off
--------

``signoff/bvh_builder_eco.toml`` signs off the ECO'd top with the top's locked limits. Its design
file is the patched copy, so run ``make eco-copy eco-synth`` before it. Sign-off runs the
testbench without the probe.
