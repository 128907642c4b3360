Gordonia-BVH integration
========================

``bvh_builder`` is a hard block of 400 x 413 um in ASAP7 that turns presorted primitive lists
into BVH2 nodes. It runs on one clock, ``clk``, at 1.0 GHz at SS, 0.63 V, 100 C. Inside it
stand four placements of one hardened partition, ``bvh_engine`` (``u_engine0`` to
``u_engine3``), and 32 SRAM macros (``fakeram_256x128``). It takes tasks from the presort unit
on its west edge and sends nodes to the memory writer from its east edge. Clock, reset and
scan enter on its south edge. The behaviour and the ports are given in
*Gordonia-BVH specification* and *Gordonia-BVH interface*, and the files that you receive are
described in *Hand-off views*.

The clock insertion figures on this page come from the clean rebuild of release 1.1.1 (commit
0d5c744), which ran ``make signoff`` on a fresh checkout. The other measured figures, such as the
port slack, the chain lengths, the IR drop and the power, come from the clean rebuild of release
1.0 (commit 9600272) and are kept in tables whose caption names that commit; the later releases'
own figures for them are in their release records in ``runs/``. Figures that rest on the
typical-only SRAM model are marked as estimates.

Placement on the die
--------------------

Place the builder unrotated (R0), with its west edge facing the presort unit and its east edge
facing the memory writer. Timing, IR drop and the keep-out were analysed in that orientation
only, and the outline is fixed.

The builder uses M1 to M7 for its signals. Its engines use M1 to M6, and the top's wires cross
them on M7 only. M8 and M9 carry the builder's power mesh and no signals, and the M9 straps are
its power pins. The core is the whole die.

.. table:: Pin sides, in builder coordinates with the origin at the lower left corner

   ====== ===== ===================================================== ================================
   Edge   Layer Ports                                                 Place
   ====== ===== ===================================================== ================================
   west   M4    ``task_valid``, ``task_ready``, ``task_config``,      x = 0, y from 2.0 to 411.0 um,
                ``task_last``, ``task_data[383:0]``                   around the staging SRAMs
   east   M4    ``node_valid``, ``node_ready``, ``node_data[127:0]``  x = 400 um, y from 112.9 to
                                                                      150.8 um, below the node FIFO
   south  M5    ``scan_in[29:0]``, ``scan_en``, ``clk``, ``rst_n``,   y = 0, x from 197.2 to 206.7 um
                ``scan_out[29:0]``, in this order from west to east   at the vertical channel
   north        no signal pins                                        the monitor keep-out
   ====== ===== ===================================================== ================================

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

.. table:: Clock insertion delay from ``clk``, clean rebuild of commit 0d5c744

   ==================================== ================= ================= ================= ===========
   Registers                            SS                TT                FF                Run
   ==================================== ================= ================= ================= ===========
   every top register, mean             466.2 ps          359.0 ps          298.5 ps          top
                                                                                              sign-off
   the top's 530 port registers,        31.9 ps           23.4 ps           19.5 ps           top
   farthest from that mean                                                                    sign-off
   every top register, mean             458.5 ps                            290.3 ps          top flow
   every top register and SRAM          401.4 to 506.0 ps                   244.8 to 311.4 ps top flow
   the four link capture groups, mean   420.5 to 427.2 ps                   251.2 to 260.4 ps top flow
   of each
   the engines' clock pins              239.6 to 247.9 ps                   145.5 to 150.3 ps top flow
   the engines' registers               454.7 to 467.1 ps                   277.8 to 284.6 ps top flow
   one engine alone, from its ``clk``   231.2 ps          173.8 ps          141.4 ps          engine
   pin to its registers, mean                                                                 sign-off
   ==================================== ================= ================= ================= ===========

The SRAMs and the task group are clocked ahead of the other registers, and the registers that
drive the engines' credit inputs after them, on purpose (*Gordonia-BVH specification*, section
Top clock); the farthest port register from the mean is one of the task stream's port registers
(``u_dispatcher.beat_data[268]``).

The sign-off rows come from the whole sign-off runs of both levels and the flow rows from the
top's clock report of its final stage. Both means count every register of the level. The flow
reads each register midway between its early and late arrival on its own extraction, and each
engine's registers at the insertion of the engine's timing view, so its mean is 7.7 ps below
sign-off's at SS. Budget the sign-off figure.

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

.. table:: Budgets at the builder's ports, as set in its constraints

   ============================================= ===== ====== ============ ============ ========
   Ports                                         Dir   Edge   Outside,     Outside,     Hold
                                                              func         shift        minimum
   ============================================= ===== ====== ============ ============ ========
   ``task_valid``, ``task_data``,                in    west   400 ps       4,000 ps     0 ps
   ``task_config``, ``task_last``
   ``task_ready``                                out   west   400 ps       4,000 ps     0 ps
   ``node_ready``                                in    east   500 ps       4,000 ps     0 ps
   ``node_valid``, ``node_data``                 out   east   500 ps       4,000 ps     0 ps
   ``rst_n``, ``scan_in``                        in    south  400 ps       4,000 ps     0 ps
   ``scan_out``                                  out   south  400 ps       4,000 ps     0 ps
   ``scan_en``                                   in    south  constant     constant     none
   ============================================= ===== ====== ============ ============ ========

The 500 ps on the node stream is there because the memory writer is across the die. No port
path of the builder touches an SRAM, so none of the figures below rests on the SRAM model.

.. table:: Worst slack at the builder's ports with these budgets, mode func, clean rebuild of commit 9600272

   ============================================= ======================== ========================
   Ports                                         Setup at SS              Hold at FF
   ============================================= ======================== ========================
   ``task_valid``, ``task_data``,                +183.7 ps                +19.2 ps
   ``task_config``, ``task_last``                (``task_last``)          (``task_data[304]``)
   ``task_ready``                                +419.4 ps                +47.3 ps
   ``node_ready``                                +150.7 ps                +37.7 ps
   ``node_valid``, ``node_data``                 +239.0 ps                +74.4 ps
                                                 (``node_data[124]``)     (``node_data[53]``)
   ``rst_n``                                     +280.3 ps                +41.6 ps
   ``scan_in``                                   +187.0 ps                +31.2 ps
                                                 (``scan_in[16]``)        (``scan_in[29]``)
   ``scan_out``                                  +181.6 ps                +58.8 ps
                                                 (``scan_out[19]``)       (``scan_out[28]``)
   ============================================= ======================== ========================

These slacks are from the top's whole sign-off run. They are the builder's own margin, and you
should keep to the budgets rather than spend them. In mode shift every setup slack is above
5.5 ns, and hold is the same as in mode func.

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

.. table:: Scan chains, clean rebuild of commit 9600272

   ============ ======================================= ============= ===========
   Bits         Chains                                  Flops each    Inverts
   ============ ======================================= ============= ===========
   0 to 23      the six chains of each engine           996           no
   24           the top's chain 0                       999           yes
   25 to 29     the top's chains 1 to 5                 1,000         no
   ============ ======================================= ============= ===========

The chains hold 29,903 flops in all. A full load takes 1,000 edges, which is 10 us at 100 MHz.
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

.. table:: Power grid

   ======== ============================== ====================================================
   Level    Layers                         Straps
   ======== ============================== ====================================================
   engine   M1 and M2 rails                along every row
   engine   M5                             0.12 um on a 2.7 um pitch
   engine   M6                             0.288 um on a 5.4 um pitch, the engine's power pins
   top      M1 and M2 rails, M5, M6        as in the engine, with M5 on a 5.4 um pitch
   top      M7                             0.544 um on a 10.8 um pitch, landing on the engines'
                                           M6 pins
   top      M8, M9                         1.44 um on a 5 um pitch, 29% of each layer per net
   ======== ============================== ====================================================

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

.. table:: Static IR drop, workload power at TT, clean rebuild of commit 9600272 (estimates)

   ===================== ============================ ============================ ===========
   Level                 ``VDD``                      ``VSS``                      Share
   ===================== ============================ ============================ ===========
   top                   1.77% (12.4 mV) in           1.82% (12.7 mV) in           2.5%
                         ``u_engine3``                ``u_engine2``
   each engine           0.39% (2.73 mV)              0.38% (2.65 mV)              0.5%
   sum, upper bound      2.16%                        2.20%                        3%
   ===================== ============================ ============================ ===========

The sum adds each level's worst point, which need not lie at the same place, so it bounds the
drop from above.

Power of the workload run
~~~~~~~~~~~~~~~~~~~~~~~~~

The power figure comes from the testbench's workload run (20 tasks of 256 random boxes at leaf
size 4 on all four engines, 48,700 cycles at 1.0 GHz), at TT, on the routed netlists with
extracted parasitics. The activity comes from a simulation without cell delays, so glitch power
is left out.

.. table:: Power of the workload run at TT, clean rebuild of commit 9600272 (estimates)

   ================================================= ===========
   Part                                              Power
   ================================================= ===========
   four engines, 60.3 mW each                        241.2 mW
   of which the engines' 28 SRAMs                    191.7 mW
   the top's four SRAMs                              27.4 mW
   the top's own cells                               7.2 mW
   builder                                           275.7 mW
   ================================================= ===========

Every SRAM counts with 4 mW added to its typical Liberty figure of about 2.8 mW, so the 32 SRAMs
account for 219.1 mW of the total, 128 mW of it the added figure. The workload run took
13,430 nJ in 48,703.5 ns.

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

.. table:: Engine instances in the builder

   ============== ======== ================ =============
   Instance       Place    Lower left       Orientation
   ============== ======== ================ =============
   ``u_engine0``  NW       40.176, 200.880  R0
   ``u_engine1``  NE       207.792, 200.880 R0
   ``u_engine2``  SW       40.176, 4.096    MX
   ``u_engine3``  SE       207.792, 4.096   MX
   ============== ======== ================ =============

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
  219.1 mW of the 275.7 mW above, and it makes every drop figure an upper estimate.
* The static IR drop, because it is computed on an abstract model. The top's analysis sees each
  engine as a block drawing its own run's 60.3 mW through its pins, the SRAMs as abstracts, and
  ideal supplies at the feed points. The engine's analysis feeds its M6 pins as ideal supplies.

What sign-off checks only in part
---------------------------------

.. table:: Checks with a limited reach, whole runs of the clean rebuild of commit 9600272

   ============ ============================================ ======================================
   Check        What it covered                              What it left out
   ============ ============================================ ======================================
   DRC          the deck's 258 rules on 61 of the engine's   the other windows, which a different
                304 windows and 336 of the top's 1,680       ``--seed`` would draw (not run), the
                                                             inside of the SRAMs, and 36,037
                                                             markers in the engine and 320,981 in
                                                             the top of rules that stock blocks
                                                             also break
   LVS          metal and vias traced to the cells' pins     device extraction, since the kit has
                                                             no LVS deck, the inside of the SRAMs,
                                                             and at the top the inside of the
                                                             engines, which are traced to their
                                                             pins
   antenna      not run                                      every antenna rule, since the kit has
                                                             none
   top timing   the top with each engine's timing model      the flat paths, which the project's
                                                             flat timing check covers
   equivalence  mode func (``scan_en`` low)                  the scan outputs, which the scan shift
                                                             simulation covers
   shift timing ``scan_en`` held at 1                        the scan paths of registers behind
                                                             clock gates, which get no clock there
                                                             and which the post-route shift check
                                                             covers
   ============ ============================================ ======================================

Open items
----------

In the clean rebuild of release 1.1.1 (commit 0d5c744) the whole sign-off runs of the engine and
of the top both ended SIGNOFF PASS, flat timing passed at every engine pin, setup and hold, at SS
and FF, in both modes, and every own check passed; the release runs at commit 3d5c38f passed at
both levels. The engine's link output hold minimum is -64 ps, as in release 1.1, and the engine's
views were written from it. The workload run measures 110.1 million primitives per second with
the two lanes that the builder has, against the goal of at least 105 million
(*Gordonia-BVH specification*, section Engine passes). These items remain open or thin:

* The top's clock insertion is about 37 ps later at SS than in release 1.1 (table above): budget
  the new figure. The port budgets count from the mean clock arrival, so they do not move with it.
* The top's hold at FF passes with +7.8 ps and the engine's with +8.7 ps. Flat, the engine's
  ``load_valid`` input of ``u_engine2`` holds 4.9 ps more than the engine alone at FF, the least
  over all engine pins.
* The task group's earliest register leads the top's mean by 46.1 ps at SS in the flow's clock
  report, which the figures check holds to 50 ps; sign-off reads its farthest port register
  31.9 ps from its own mean, against its limit of 50 ps.
