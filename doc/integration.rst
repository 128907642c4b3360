Gordonia-BVH integration
========================

.. include:: generated/run.rst

``bvh_builder`` is a hard block of 400 x 413 um in ASAP7 that turns presorted primitive lists
into BVH2 nodes. It runs on one clock, ``clk``, at SS, 0.63 V, 100 C, in two grades of one
layout: 1.0 GHz and 1.1 GHz (909 ps). Inside it
stand four placements of one hardened partition, ``bvh_engine`` (``u_engine0`` to
``u_engine3``), and 32 SRAM macros (``fakeram_256x128``). It takes tasks from the presort unit
on its west edge and sends nodes to the memory writer from its east edge. Clock, reset and
scan enter on its south edge. The behaviour and the ports are given in
*Gordonia-BVH specification* and *Gordonia-BVH interface*, and the files that you receive are
described in *Hand-off views*.

Every table on this page comes from the runs of release |release|, the |run|, and its caption
names that run. ``make doc-tables`` writes the tables into ``doc/generated/`` from the run's build
folder, together with the figures that the text quotes from them. It checks the run against the
release's commit and its record of layout digests, and it writes no table when one of their
sources is missing. Figures that rest on the typical-only SRAM model are marked as estimates.

Grades
------

From release 1.3 one layout is signed off at two clock periods, by the configurations
``bvh_engine`` and ``bvh_builder`` at 1.0 GHz and ``bvh_engine_1100`` and ``bvh_builder_1100`` at
1.1 GHz. The layout, the abstracts, the netlists, the parasitics and the timing models are the
same for both. Only the constraints differ: time the builder with ``bvh_builder_func.sdc`` at
1.0 GHz or ``bvh_builder_func_1100.sdc`` at 1.1 GHz, and the engine with its file of the same
grade, which holds that grade's port budgets. The task input delay of 400 ps and the node output
delay of 500 ps are the same in both, and so are the scan shift at 100 MHz and every hold
figure. Throughput, power and IR drop are given for each grade, because they scale with the
clock.

Placement on the die
--------------------

Place the builder unrotated (R0), with its west edge facing the presort unit and its east edge
facing the memory writer. Timing, IR drop and the keep-out were analysed in that orientation
only, and the outline is fixed.

The builder uses M1 to M7 for its signals. Its engines use M1 to M6, and the top's wires cross
them on M7 only. M8 and M9 carry the builder's power mesh and no signals, and the M9 straps are
its power pins. The core is the whole die.

.. include:: generated/pin_sides.rst

The west pins lie around the staging SRAMs, the east pins below the node FIFO and the south pins
at the vertical channel. The north edge holds the monitor keep-out and no signal pin.

Monitor keep-out
~~~~~~~~~~~~~~~~

The builder leaves an area of 25 x 25 um for the chip's process and thermal monitor. It touches
the north edge and is centred one third of the width in from the west edge. On the placement
grid it spans x 120.798 to 145.854 um and y 387.990 to 413.000 um. It holds no cells, no macros
and no wire of the builder on M1 to M7, and the engine array stops below it. Place the builder
so that your monitor falls inside this area.

The blockage covers M1 to M7 only (*Gordonia-BVH specification*, section Floorplan), so the
builder's M8 and M9 power straps run across the monitor. Because the area touches the north
edge, the monitor's own wires can leave it northward on M1 to M7 without crossing the builder.

Clock
-----

``clk`` is the only clock. It enters on M5 at x = 201.948 um on the south edge. A trunk of three
buffers carries it up the vertical channel to its crossing with the horizontal channel. From
there a branch runs along the horizontal channel to each engine column, where one buffer drives
the clock pins of the column's two engines, and runs on to the top's groups of that side. Each
group has its own tree from a root at its centre: the west strip, the east strip, the west and
east halves of the channels, and for each engine the 35 registers that capture its link outputs
(``done``, ``out_valid``, ``out_data`` and ``out_last``). The SRAMs are sinks of their group's
tree. Mode func runs ``clk`` at 1.0 GHz and mode shift at 100 MHz. There is no generated clock.

The top's groups are balanced to each other with delay buffers in front of their roots. Each
engine branch is set so that the engine's registers, at the end of the engine's own tree, see
the clock with the top's registers on the mean of the slow and fast corners. The link capture
groups are clocked up to 40 ps ahead of the top's mean at SS (sign-off allows a port register
50 ps), because they must lead the engines' output registers (*Gordonia-BVH specification*,
section Top clock). The routed ECO stage trims the top's groups on the extracted routes before
its repair, so the figures below are those of the routed, extracted top.

The port budgets below count from the mean clock arrival at the builder's own registers, so that
is the insertion delay to budget for. Balance your tree so that the presort unit's and the
memory writer's registers see the clock at that time. The builder's port registers lie close to
that mean (second row below). The wider spread of its other registers, and the early link
capture groups, stay inside the block.

.. include:: generated/clock_insertion.rst

The SRAMs and the task group are clocked ahead of the other registers, and the registers that
drive the engines' credit inputs after them, on purpose (*Gordonia-BVH specification*, section
Top clock). The second row names the port register farthest from the mean.

The sign-off rows come from the whole sign-off runs of both levels and the flow rows from the
top's clock report of its final stage. Both means count every register of the level. The flow
reads each register midway between its early and late arrival on its own extraction, and each
engine's registers at the insertion of the engine's timing view, so its mean differs from
sign-off's. Budget the sign-off figure.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. Drive it from a register on your ``clk``
tree and hold it low for at least 4 consecutive rising edges. That length covers the builder's
three reset registers and its port registers. The first reset register sits at the south edge,
the second drives the engines and the third the top's own logic, so every register of both
levels enters and leaves reset on the same edge, three cycles after the port.

``task_ready`` and ``node_valid`` are low from the first edge after one that samples ``rst_n``
low, and a beat offered in the first cycle after reset is taken. A reset drops every task and
node group in flight (*Gordonia-BVH specification*, section Reset), so the presort unit and the
memory writer must be reset together with the builder. ``rst_n`` is timed like the other
south-edge inputs below.

Port budgets
------------

Every functional port of the builder is registered next to its pin. The outside share of a port
is the time that your logic and wires may take. For an input it runs from the mean clock
arrival at the builder's registers to the pin. For an output it runs from the pin to the capture
edge of your register, one period after that mean arrival. The builder keeps the rest of the
period, less 30 ps of setup uncertainty. The hold minimum is the least delay that your path must
add after the same mean arrival. Every input was timed with a ``BUFx4_ASAP7_75t_L`` driving it
and every output with a load of 8 fF.

.. include:: generated/port_budgets.rst

The 500 ps on the node stream is there because the memory writer is across the die. No port
path of the builder touches an SRAM, so none of the figures below rests on the SRAM model.

.. include:: generated/port_slack.rst

These slacks are from the top's whole sign-off run, which reports the worst path of every
endpoint, so a port's figure is the least over the endpoints whose worst path starts or ends at
it. They are the builder's own margin, and you should keep to the budgets rather than spend them.
The last row gives the least slack over every port in mode shift.

Scan
----

Every register is a scan flop (``SDFHx1``), and the builder has 30 chains at its ports.
``scan_in[6e+j]`` and ``scan_out[6e+j]`` carry chain ``j`` of engine ``e`` (``e`` from 0 to 3,
``j`` from 0 to 5), and bits 24 to 29 carry the top's own six chains. No top register stands on
an engine's chain. Shift with ``scan_en`` high and ``clk`` at 100 MHz. Every clock gate is open
while ``scan_en`` is high. There is no separate capture mode, so a capture edge with ``scan_en``
low is a mode func edge.

The scan flop has only an inverted output, so every flop in a chain inverts. After as many edges
as a chain has flops, its ``scan_out`` shows the bit that entered that many edges earlier,
inverted when the chain length is odd. ``scan_out`` is the last flop's output through buffers,
with no lock-up latch. The chains are stitched clock gate by clock gate, so that neighbours in a
chain share a clock branch. The order of the flops follows the layout and changes with it, so
take it from the chain files of the layout that you receive.

.. include:: generated/scan_chains.rst

The chains hold |scan_flops| flops in all. A full load takes |scan_load_edges| edges, which is
|scan_load_time| at |shift_frequency|.
The chain lengths come from the layouts' chain files, and the scan shift simulation passed
through every chain of both routed levels, the top's run with the engines' netlist inside.

``scan_en`` is held constant in both sign-off modes, and the flow times only its hold paths.
Its transitions are therefore not timed at either level, and the builder's timing model has a
hold check at ``scan_en`` and no setup check. Switch it while ``clk`` is stopped, or time its
tree flat with your own constraints.

Power
-----

The builder has one supply pair, ``VDD`` and ``VSS``, with no power domains. Its power pins are
the M9 straps, 1.44 um wide on a 5 um pitch over the whole height of the block. The ``VSS``
straps stand at x = 2.5 um plus multiples of 5 um, and each ``VDD`` strap 2.5 um east of a
``VSS`` strap. M8 straps of the same width and pitch run across them.

.. include:: generated/power_grid.rst

The engine's power pins are its M6 straps, and the top's M7 straps land on them.

Feed points
~~~~~~~~~~~

The drop analysis assumes a bump of each rail every 50 um with a pad of 16 um. The ``VDD`` pads
are centred at x = 12.5 + 50i um and y = 25 + 50j um, and the ``VSS`` pads 25 um east of them,
for ``i`` and ``j`` from 0 to 7, which gives 64 pads of each rail. A pad lies on every M9 strap
of its net beneath it, so the analysis feeds each such strap every 2 um along the pad. That gives
2,048 points on ``VDD`` and 1,536 on ``VSS``, each an ideal supply. Put your bumps at these places, or
run the drop analysis again with your own.

IR drop
~~~~~~~

The static drop limit is 3% on each rail, from the feed points to every cell of the builder.
The builder uses it as two shares that add: 2.5% in the top's grid, which includes the drop up to
each engine's pins, and 0.5% inside each engine. Any drop in your bumps, package or grid above
the feed points is outside these figures.

.. include:: generated/ir_drop.rst

The sum adds each level's worst point, which need not lie at the same place, so it bounds the
drop from above.

Power of the workload run
~~~~~~~~~~~~~~~~~~~~~~~~~

The power figure comes from the testbench's workload run (20 tasks of 256 random boxes at leaf
size 4 on all four engines, at 1.0 GHz), at |power_corner|, on the routed netlists with
extracted parasitics. The activity comes from a simulation without cell delays, so glitch power
is left out.

.. include:: generated/power.rst

Every SRAM counts with 4 mW added to its typical Liberty figure. The two rows before the last
give the SRAMs' share of the total and how much of it the added figure makes.

Views and hierarchical timing
-----------------------------

*Hand-off views* lists the files that ``make handoff`` writes. You can read them in two ways.

As one block, you read the builder's abstract (LEF) and its timing model (Liberty) at the slow,
typical and fast corners. The model times each port against the ``clk`` pin, so its arcs hold
the insertion delay above. Time it with the 5% cell and net derates of the builder's
constraints (early 0.95, late 1.05). The model's input checks already hold the derated paths
inside the block, but its clock-to-output arcs are nominal and need your timer's derate
(*Hand-off views*, section Reading the views hierarchically). This is the usual way to place and
time the chip.

Flat, you read the builder's netlist and the engine's netlist, which serves all four instances,
and link them as one design. Read the builder's SPEF at the top and the engine's SPEF once for
each instance, under its instance path (``read_spef -path u_engine0`` and so on). One SPEF per
corner serves all four instances, because the engine is one layout and mirroring changes none
of its parasitics. Each SPEF holds the wires of its own level only, since the engine was
extracted alone and the top with the engines as abstracts. The project's flat timing check
reads the design in this way.

.. include:: generated/engine_instances.rst

The north row is placed R0 and the south row MX, so every engine's south pins face the
horizontal channel between the rows. The SRAM model is typical at every corner. The builder's
constraints derate every cell and net by 5% and the SRAMs by 10% (early 0.90 and late 1.10 on
their delays, late 1.10 on their checks), so keep both derates when you time the builder flat
with constraints of your own. The GDS holds the engines' layout, but the SRAMs stand in it as empty cells, because
the kit gives them as abstracts only.

Estimates
---------

These figures rest on models of the SRAMs and of the power grid, and are estimates:

* Every path into or out of an SRAM, because the SRAM timing model is typical only, with a 10%
  derate standing in for the slow and fast corners. At the builder's ports no path touches an SRAM.
* The power of every SRAM, because 4 mW is added to its Liberty figure at every macro. That is
  |sram_power| of the |builder_power| above, and it makes every drop figure an upper estimate.
* The static IR drop, because it is computed on an abstract model. The top's analysis sees each
  engine as a block drawing its own run's |engine_power| through its pins, the SRAMs as
  abstracts, and ideal supplies at the feed points. The engine's analysis feeds its M6 pins as ideal supplies.

What sign-off checks only in part
---------------------------------

.. include:: generated/limited_checks.rst

Spare cells and metal-only changes
----------------------------------

From release 1.2 on, both levels hold spare cells for a later fix in metal only: in each engine
24 clusters and in the top 16, each of three ``INVx2``, two ``BUFx2``, ``NAND2x1``, ``NOR2x1``,
``AO21x1``, ``AOI21x1``, ``OA21x2``, ``OAI21x1``, ``XOR2x1``, one ``DFFHQNx1`` and a
``TIELOx1`` (LVT), named ``spare_<row>_<column>_<role>``. Their gate inputs are tied low, the
gates are dont_touch, and each spare flop is clocked from a leaf of the ungated tree and in no
scan chain. The hand-off lists every spare cell with its place (``bvh_engine_spares.txt`` and
``bvh_builder_spares.txt``); the engine's listing gives each instance's place in the builder too.

Release 1.2.1 is a metal-only ECO of release 1.2's top (*Gordonia-BVH interface*, the
end-of-task word's engine index). Against release 1.2 it changes these masks of ``bvh_builder``
only: M1, V1, M2, V2, M3, V3 and M4. The base layers, V4 and M5 to M9 with the vias between them,
the cells and their places, the pins and the outline, the clock tree and the engine
(``bvh_engine``, its layout and its views) are release 1.2's. The builder's netlist, its timing
models and its parasitics change with the patch; its abstract (LEF) does not.

Release 1.2.2 changes the builder's base layers again: its clock trim on the routed layout adds
delay buffers in front of early clock leaves and of the task and link capture groups' roots, so
every mask of ``bvh_builder`` changes against release 1.2, while the engine's layout and views
stay release 1.2's. Release 1.2.3 is the ECO of release 1.2.1 made again on that base, with the
same masks changed against release 1.2.2 (M1 to M4 and V1 to V3).

Release 1.3 is a full-layer revision: the engine index is made by the RTL, the engine has two
more register stages, and every mask of both levels changes. The spare grid is laid as in
release 1.2, with every spare free. Release 1.3 is the one to integrate.

Open items
----------

In the runs of release |release| (the |run|) the whole sign-off runs of the engine and of the
top ended SIGNOFF PASS at both grades, and flat timing passed at every engine pin, setup and hold,
at SS and FF, in both modes, at 1000 and 909 ps. The engine's link output hold minimum is -64 ps,
as in release 1.1, and the engine's views were written from it. The workload run measures 109.1
million primitives per second at 1.0 GHz and 119.9 at 1.1 GHz with the two lanes that the builder
has, against the goals of at least 105 and 115 (*Gordonia-BVH specification*, section Engine
passes). These items remain open or thin:

* The spread of the builder's registers outside the early groups is 40.0 ps at SS, the
  specification's bound (*Gordonia-BVH specification*, section Top clock). A metal fix that
  touches the clock can move it past the bound.
* The worst flat hold at FF is +0.6 ps, against +5.0 ps in release 1.2.2. The top's hold at FF
  passes with +10.7 ps and the engine's with +8.1 ps.
* The builder's timing model reads 3.7 to 3.8 ps less setup slack than its netlist at
  ``task_config``, ``task_valid`` and ``task_last``, more than the hand-off read-back's 3 ps. The
  model errs on the safe side there.
