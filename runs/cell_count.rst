Placed cells by class
=====================

The requirements plan about 118,000 cells as placed over all levels, and release 1.0 placed
163,267 (127,452 synthesized with two lanes). The figures check now counts every placed cell of
each level by class, per level and over all levels (the top's own cells and four engines), with
the requirements' figure beside the total. It reads the routed netlist and the final DEF of each
level, counts what ``level_figures.tcl`` counts (every instance but fill, decap, taps and blocks),
and fails on a cell that fits no class, a netlist or DEF that it cannot read, or a netlist that
disagrees with its DEF. A cell is synthesized logic when its name is in the synthesized netlist,
so that the clock gates, whose wrapper names no pattern catches, count there. Each hold buffer is
traced forward through buffers and inverters to the register pin, SRAM pin or port that it
protects.

Baseline
--------

``make signoff`` of release 1.0 (commit 6327607) in an empty build folder repeated the 1.0
figures (bvh_engine +26.5 ps setup at SS, +8.1 ps hold at FF, 60.3 mW; bvh_builder +150.7 ps,
+7.3 ps, 275.7 mW, SIGNOFF PASS at both levels). The count of its routed netlists:

.. table:: Placed cells by class, release 1.0 (rebuild of 6327607)

   ========================================= =========== ========= ==========
   Class                                     each engine top own   all levels
   ========================================= =========== ========= ==========
   synthesized logic, scan flops included    27,890      13,034    124,594
   hold buffers                              2,962       4,287     16,135
   setup and slew repair                     3,279       1,689     14,805
   slew repeaters (``load_slew``)            33          3,666     3,798
   clock tree                                261         1,028     2,072
   scan enable tree                          341         204       1,568
   port buffers                              2           4         12
   tie cells                                 69          7         283
   placed cells                              34,837      23,919    163,267
   ========================================= =========== ========= ==========

.. code-block:: text

   FIGURE cells_all_levels 163267 placed, 138% of the requirements' about 118,000 as placed
   PASS cell_count_bvh_engine_layout: 34837 cells counted in .../bvh_engine/final.def, 34837 in the netlist
   PASS cell_count_bvh_builder_hold_traced: 4287 of 4287 hold buffers traced to a sink

Hold buffers by what they protect, 1.0:

.. table:: Hold buffers traced forward, release 1.0

   ===================================================== ======= =====
   Sink                                                  engine  top
   ===================================================== ======= =====
   SRAM write data and address pins                      1,411   1,048
   ``load_data_q`` (the load bus port registers)         804
   ``u_dispatcher.beat_data`` (task stream port regs)            1,961
   ``u_staging.write_data_held``                                 336
   link outputs (``out_data``, ``done``, ``out_valid``,  276
   ``out_last``)
   ``node_data`` and other output ports                  17      384
   other registers (D and scan input)                    313     531
   gate inputs and mixed sinks                           141     27
   ===================================================== ======= =====

An earlier count by instance name, traced by a different rule, read 1,025 hold buffers on the
engine's link outputs and 267 at the top's output ports. Traced through buffers and
inverters to the sinks, the link outputs have 276 and the SRAM pins 1,411: a trace that stops at
the first inverter reproduces the first figures, because it reads the SRAM pins as output ports.
The engine's padding is therefore mostly at its SRAMs' write pins, which hold for 50 ps after the
clock at every corner.

The classes "setup and slew repair" and "slew repeaters" follow the names the router gives;
``load_slew`` buffers are its slew repeaters on any net, the load bus most of all (record *Setup
and slew repair*).

Bad input
---------

``make checks-bad-inputs`` renames one hold buffer of the engine's netlist to ``spare_cell``, and
the count fails as it must::

   FAIL cell_count_bvh_engine_classes: 34837 placed cells, 1 of them in no class: spare_cell (BUFx2_ASAP7_75t_R)

It also failed, each with its own line, on a missing netlist, a garbled netlist line, a
truncated netlist and a garbled DEF component, run by hand once.

Release 1.1
-----------

The 1.1 figures are in the release record (*Release 1.1*), from the clean rebuild of its
commit, against the 1.0 table above.
