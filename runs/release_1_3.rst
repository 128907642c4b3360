Release 1.3
===========

Release 1.3 is a full-layer revision of release 1.2.3. The engine index of the end-of-task word,
made in releases 1.2.1 and 1.2.3 as a metal-only ECO, is now made by the RTL, and the same layout
is signed off at two grades: 1.0 GHz with the locked limits, and 1.1 GHz (909 ps) by the
configurations ``bvh_engine_1100`` and ``bvh_builder_1100``. Both levels are synthesized and closed
at 909 ps. The outline, the macro places, the pin sides and the pin order of release 1.2 stay.

Changes
-------

* Engine index. ``rtl/bvh_pkg.sv``, ``rtl/output_merge.sv``, the model and the testbench are what
  the ECO's patch made of them, so the testbench equals the locked one (commit 8313a93, on which
  CI passed 6 of 6). The patch, the metal-only layout stages and the ECO's configuration left the
  build; the hand-off page describes the method for the next metal fix.
* Engine stages. At 909 ps the engine on release 1.2.3's RTL placed at -21.7 ps before repair.
  The lanes now take the extents a stage after the union, and the leaf test's area side is split
  into two stages that finish before the winning cost (record ``engine_stages_1_3.rst``). The
  prefix drain grows by one cycle, 83 cycles a task (0.9%). The leaf decision keeps its cycle, so
  the first speculative read needs neither a cancel nor a wait. The RTL is frozen at 1c09783.
* Budgets. The grade's engine budgets give the top's wires what they used in release 1.2.2 and
  the engine the rest of 879 ps: 670 ps outside on the load bus, 680 on scan_in, 660 on scan_out,
  440 on the link outputs and 500 elsewhere. The base grade keeps its budgets.
* Scan chains. Each chain now ends on the free-tree flop nearest its scan_out pin, outside the
  engine's early data groups and late link group. On the first engine routed at 909 ps a chain
  ended on a data-path register, and scan_out[4] missed hold at FF by 24.3 ps because its padding
  had no setup room. With the new tail the engine held +6.6 ps at FF in the flow.
* Clock. The figures check and the routed trim take the port-register bound as 5% of the period
  and judge each group's earliest register, and the top's clock stage ends with a fine balance of
  every leaf by threshold voltage and size (record ``top_clock_1_3.rst``).

Clean rebuild
-------------

From a clean checkout of commit 13e1fd0, ``make signoff`` on eight threads rebuilt both levels
once. Twelve of its thirteen steps passed. The top's sign-off at 1.1 GHz was killed by the
out-of-memory killer 166 s into its run, beside the top's base sign-off and a CI run on the same
machine, and was repeated alone in the same folder with ``make LEVEL=bvh_builder GRADE=1100
level-signoff`` on the same layout:

.. code-block:: text

   SIGNOFF PASS bvh_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvh_engine_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvh_builder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bvh_builder_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS figures_top_clock_spread: the top's registers and SRAMs outside the link groups arrive over 40.0 ps at SS, at most 40
   PASS figures_link_capture_clock_909ps: link capture registers of 4 engines: earliest sink at most 45.45 ps (5% of 0.909 ns) ahead of the top's mean, latest at most 10 ps after it, at SS and FF
   PASS flat_timing_1100_func_SS_setup_ports: 1740 engine pins with a setup path alone, 0 worse flat
   PASS flat_timing_1100_func_FF_hold_ports: 1740 engine pins with a hold path alone, 0 worse flat
   hand-mutants: 0 of 6 mutants not caught

The record check reads ``not applicable`` because these runs wrote ``runs/signoff.csv`` with
``--record``. The scan shift, reset, flat timing at both periods, shift timing, figures, bad
inputs, hand-made mutants and load probe steps passed.

Figures
-------

.. table:: Release 1.2.2 (clean rebuild of 124192c) against release 1.3 (clean rebuild of 13e1fd0)

   ================================== ====================== ====================== ======================
   Figure                             1.2.2 at 1.0 GHz       1.3 at 1.0 GHz         1.3 at 1.1 GHz
   ================================== ====================== ====================== ======================
   workload throughput, cycles a task 110.1 M/s, 9,299       109.1 M/s, 9,382       119.9 M/s, 9,382
   engine setup at SS                 +23.3 ps               +25.5 ps               +24.5 ps
   engine hold at SS and FF           +19.9 / +8.2 ps        +23.3 / +8.1 ps        +23.3 / +8.1 ps
   top setup at SS                    +174.6 ps              +170.9 ps              +79.9 ps
   top hold at SS and FF              +31.6 / +10.7 ps       +17.6 / +10.7 ps       +17.6 / +10.7 ps
   worst flat setup at SS             +23.2 ps               +121.9 ps              +30.9 ps
   worst flat hold at FF              +5.0 ps                +0.6 ps                +0.6 ps
   engine pins worse flat than alone  0 of 1,740             0 of 1,740             0 of 1,740
   top spread at SS                   39.2 ps                40.0 ps                40.0 ps
   task group's earliest sink ahead   37.0 ps                38.8 ps                38.8 ps (bound 45.45)
   link groups' earliest sink ahead   at most 44.8 ps        at most 42.0 ps        at most 42.0 ps
   link groups' lead over the engine  15.7 to 23.9 ps        16.0 to 18.8 ps        16.0 to 18.8 ps
   engine spread outside link group   21.0 ps                22.8 ps                22.8 ps
   partition loop, placed             +227.8 ps at 1.0 ns    +188.1 ps at 909 ps    +188.1 ps at 909 ps
   SLVT, engine / top / all levels    14.4 / 10.0 / 13.8%    18.5 / 12.0 / 17.7%    one layout
   power at TT, engine / top          60.9 / 278.3 mW        61.1 / 279.1 mW        64.2 / 293.6 mW
   static IR drop, engine / top       0.28 / 1.84%           0.20 / 1.84%           0.22 / 1.94%
   ================================== ====================== ====================== ======================

Power and IR drop rest on the typical-only SRAM model and are estimates. The base top's hold at
SS falls from +31.6 to +17.6 ps because the layout is closed at 909 ps, with less setup room for
the padding.

.. table:: Placed cells by class, release 1.2.2 against release 1.3

   ============= =============== =============== ================ ================
   Class         engine 1.2.2    engine 1.3      top's own 1.2.2  top's own 1.3
   ============= =============== =============== ================ ================
   synthesized   27,996          27,502          13,061           13,038
   hold          1,651           1,708           3,787            3,971
   repair        3,040           3,936           1,656            1,642
   load and slew 33              13              1,069            1,075
   clock         407             425             1,204            1,124
   scan enable   341             341             222              215
   port buffer   8               8               10               10
   tie           69              69              7                7
   spare         336             336             224              224
   total         33,881          34,338          21,240           21,306
   ============= =============== =============== ================ ================

All levels place 158,658 cells (157,090 without the 1,568 spares), against 156,764 in release
1.2.2. The engine's synthesis gives 28,944 cells with 6,084 registers, against 28,577 and 5,976.

Pictures: ``bvh_engine_routed_1_3.png`` and ``bvh_builder_routed_1_3.png`` (routed levels of the
clean rebuild) and ``bvh_builder_readme.png`` (the README's picture, from the same top).

Release runs
------------

Commit 715447e adds the digests, the sign-off record and the document tables to 13e1fd0, and
``signoff run --release`` judged all four configurations there on the clean rebuild's layouts,
the engines' two side by side and then the tops' two (excerpts ``signoff_*_release_1_3.txt``):

.. code-block:: text

   SIGNOFF PASS bvh_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bvh_engine_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bvh_builder: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bvh_builder_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each run's record check passed 18 of 18, and each top's goals passed (at 1.1 GHz, the period at
most 0.909 ns and 119.9 million primitives a second against at least 115). CI (``.ci/run`` with
an empty HOME, four threads) passed 6 of 6 on 715447e in about 21 minutes, with the engines'
release runs on the same machine.

Hand-off
--------

``make handoff`` wrote every view of both levels and each level's mode constraints at both
grades, and read them back. One item fails, and is listed in ``signoff/pending``:

.. code-block:: text

   OPEN handoff_model_setup: 579 ports with a setup path in both, largest gap 3.8 ps at task_config (1168.8 ps through the model, 1172.6 ps through the netlist), 3 beyond 3 ps, 0 with a path on one side only
   HANDOFF CHECK OPEN: 1 items listed in signoff/pending (handoff_model_setup)

The three ports beyond 3 ps are ``task_config``, ``task_valid`` and ``task_last``, where the model
reads 3.7 to 3.8 ps less slack than the netlist. Release 1.2.2 read at most 1.3 ps. The cause has
not been read yet.

Open and unchecked
------------------

* The builder's timing model is up to 3.8 ps pessimistic at three task inputs (above).

* The top's spread is 40.0 ps at SS, the bound, and the aim of 35 ps is not met. Three variants
  of the clock stage were tried and not kept (record ``top_clock_1_3.rst``).
* The worst flat hold at FF is +0.6 ps, against +5.0 ps in release 1.2.2.
* The three-lane cycle figures of the specification are those of release 1.2.3's RTL and were
  not measured again.
