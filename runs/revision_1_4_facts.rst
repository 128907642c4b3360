Facts of release 1.3 ahead of revision 1.4
==========================================

Release 1.3 (commit 715447e) is one layout signed off at 1.0 and 1.1 GHz. Revision 1.4 changes
its clock schedule, its hold padding and its leakage, and this record holds the figures of
release 1.3 that those changes are measured against. Every figure is read from the clean rebuild
of commit 13e1fd0, the release build on eight threads (record *Release 1.3*), and nothing was
rebuilt: the stage databases and extractions of both levels, sign-off's extraction of the routed
levels, the top's clock report and the own checks of that run. The scripts of commit 7a42219
read them. Slacks of paths that start or end at an SRAM rest on its typical-only model and are
estimates.

The tables come from these commands, run in a checkout whose ``build`` folder holds the release
build. They write only into ``facts`` folders, and each timer session took under 15 s on four
threads and under 2 GB:

.. code-block:: text

   make LEVEL=bvh_builder THREADS=4 facts-clock
   make LEVEL=bvh_builder THREADS=4 facts-clock \
     FACTS_CLOCK_STAGES=final:$PWD/build/signoff/bvh_builder_full/parasitics/SS.spef
   make LEVEL=bvh_engine OUT=build/bvh_engine THREADS=4 facts-repair
   make LEVEL=bvh_builder THREADS=4 facts-repair
   make LEVEL=bvh_builder THREADS=4 facts-flat
   make LEVEL=bvh_builder facts-tables
   python3 scripts/step_times.py --log SIGNOFF_LOG --start START_FILE --build BUILD \
     --repeat REPEATED_STEP_LOG

Hold buffers by what they protect
---------------------------------

The cell count of the figures check traces each hold buffer forward through buffers and
inverters to the register pin, SRAM pin or port that it protects (``hold_buffers.csv``). The
class follows from that sink, in the classes of the release 1.1 record:

* an SRAM pin is an SRAM pin, at any level
* the D pin of ``u_dispatcher.beat_data``, ``u_staging.write_data_held`` or the engine's
  ``load_data_q`` is that register's class
* a scan input (SI) or a ``scan_out`` port is a scan path
* the engine's link outputs (``out_data``, ``done``, ``out_valid``, ``out_last``) and, at the top,
  the D pins of the link capture registers (``arrival_data``, ``arrival_last``, ``arrival_valid``
  and ``done_seen``) are link outputs
* everything else is the rest, including a buffer that serves several kinds of sink


.. table:: Hold buffers by what they protect

   ================================================== =========== ======= ==========
   class                                              each engine top own all levels
   ================================================== =========== ======= ==========
   SRAM pins                                          593         502     2,874
   task port registers (beat_data)                    0           1,881   1,881
   staging write registers (write_data_held)          0           233     233
   load bus port registers (load_data_q)              384         0       1,536
   link outputs                                       228         0       912
   scan paths                                         321         505     1,789
   the rest: merge slot registers (beat_data)         0           619     619
   the rest: other registers                          127         48      556
   the rest: other output ports                       0           114     114
   the rest: gate inputs, engine pins and mixed sinks 55          69      289
   all hold buffers                                   1,708       3,971   10,803
   ================================================== =========== ======= ==========

The top's link capture registers have no hold buffer at D, because the link padding stands in
the engine (228 buffers a copy at its link outputs). The largest part of the rest is the top's
619 buffers at the D pins of the output merge's slot registers (``beat_data``), which the link
capture registers feed: the link groups lead the top's mean by 33 to 36 ps at SS, and the slot
registers sit on gated trees near the mean. The top's scan paths take 505 buffers and the task
port registers 1,881, together 60% of the top's hold buffers. Against the release 1.1 record,
the engine has 1,708 hold buffers (1.1: 1,515) and the top 3,971 (1.1: 3,247).

Repair and SLVT cells by path group
-----------------------------------

Repair buffers are known by name, as in the cell count's class (``rebuffer``, ``remap``,
``max_length``, ``max_cap``, ``max_fanout``, ``fanout``, ``split``, ``clone`` and ``wire``
instances). A resized cell is a synthesized instance whose master differs in the routed
netlist, the scan swap's flops left out. SLVT cells are known by master, of any class. Each cell
takes the path group of the worst setup path at SS through its output pin on the routed level's
own extraction: the port group of that path's start or end, as the constraints set their input
and output delays, or else internal, split by whether the path starts or ends at an SRAM or at
an engine pin. The constraints set no ``group_path``, so the timer itself keeps every path in the
clock's one group. Clock tree buffers lie on no data path.

.. table:: Repair and SLVT cells of bvh_engine by path group

   ============================== ============== ============= ==========
   path group                     repair buffers resized cells SLVT cells
   ============================== ============== ============= ==========
   from load                      0              1             0
   from scan_in                   2              0             2
   to link                        0              35            0
   to scan_out                    4              0             6
   clock tree (no data path)      0              0             151
   internal, register to register 3477           7254          6076
   internal, to SRAM              452            331           125
   no timed path                  1              0             0
   all                            3936           7621          6360
   ============================== ============== ============= ==========

.. table:: Repair and SLVT cells of bvh_builder by path group

   ============================== ============== ============= ==========
   path group                     repair buffers resized cells SLVT cells
   ============================== ============== ============= ==========
   from node                      1              2             3
   from scan_in                   42             0             61
   from task                      0              4             5
   to node                        0              128           1
   to scan_out                    76             0             86
   to task                        0              1             0
   clock tree (no data path)      0              0             685
   internal, from engine link     42             3             24
   internal, register to register 785            993           568
   internal, to SRAM              101            125           5
   internal, to engine load       593            368           1128
   internal, to engine reset      2              0             0
   all                            1642           1624          2566
   ============================== ============== ============= ==========

In the engine, 3,477 of the 3,936 repair buffers and 6,076 of the 6,360 SLVT cells (18.5% of its
34,338 placed cells) lie on internal register paths, and 452 repair buffers on paths into its
SRAMs. Its port paths hold 6 repair buffers and 8 SLVT cells, and 35 resized cells lie on paths to
the link outputs. At the top, 593 repair buffers and 1,128 SLVT cells lie on the paths
into the engines' load pins (the load bus), and 685 SLVT cells are clock tree buffers, most of
them in the gated trees below.

Clock groups by stage
---------------------

The top's mean used throughout is the one of the figures check and the routed trim: the mean of
the top's registers and SRAMs in the groups west, east, channel west and channel east, each taken
midway between its early and late arrival. It leaves out the groups clocked early on purpose
(task, SRAMs, link) and the credit registers. Sign-off's mean (``mean_clock_arrival`` of
sign-off's constraint procedures, against which ``at_mean_arrival`` ranks) takes every register
of the top, the early groups included, and no SRAM or engine. On the routed top it is 5.0 ps earlier
than the top's mean at SS and 3.1 ps earlier at FF. An engine's registers are the arrival at its
``clk`` pin plus the insertion that its view gives at that pin's slew, as the top's clock report
reads them. The next sections give the insertion that flat timing measures.

Each stage is read on its own wires. The clock stage and the repaired database are read on the
global routes stored in them. Every clock net has a route there, but after repair the routes of
616 nets no longer reach all of their pins and 2,632 new data nets have none. Read on placement
estimates instead, the repaired top's mean is 419.0 ps at SS and 266.2 ps at FF. The global route stage is read on its own routes, the
routed top before the trim on ``detail_route.odb`` with ``clock_trim_before.spef`` (the extraction
that the trim reads first), and after the trim on ``final.odb`` with ``final.spef``. The last
column reads the final layout on sign-off's extraction.

.. table:: Clock arrival against the top's mean at SS, mean (earliest, latest) in ps

   =================== ==================== ==================== ==================== ==================== ==================== =======================
   group               clock stage          repaired             global route         routed, before trim  routed, after trim   after trim, sign-off RC
   =================== ==================== ==================== ==================== ==================== ==================== =======================
   top's mean, ps      450.6                444.9                468.1                430.7                432.9                437.3
   sign-off's mean, ps 447.8                440.5                462.3                425.6                427.9                433.4
   top's spread, ps    28.8                 31.7                 54.7                 65.1                 40.0                 37.6
   west                -1.6 (-6.6, +6.9)    -1.8 (-6.2, +4.2)    -11.1 (-17.6, -2.7)  -4.6 (-12.3, +1.4)   -4.3 (-15.0, +13.5)  +3.1 (-7.3, +21.9)
   east                -0.9 (-8.0, +12.4)   -0.7 (-10.7, +13.0)  +4.5 (-18.9, +24.6)  +1.0 (-24.7, +16.5)  +0.5 (-10.6, +16.3)  -3.2 (-15.7, +12.2)
   channel west        -2.3 (-5.8, -1.4)    -5.5 (-10.6, -4.4)   -27.2 (-30.1, -23.6) -40.3 (-45.5, -27.0) +1.3 (-7.5, +11.3)   +3.7 (-5.4, +13.4)
   channel east        +6.1 (-4.2, +20.8)   +6.3 (-3.7, +21.0)   +7.8 (-2.6, +22.3)   +6.7 (-10.5, +19.6)  +6.8 (-9.1, +25.0)   +4.2 (-10.9, +20.7)
   task                -14.9 (-34.8, -4.9)  -27.8 (-41.2, -18.1) -35.8 (-54.5, -27.7) -30.7 (-42.1, -25.9) -32.4 (-38.8, -28.2) -23.8 (-30.4, -19.6)
   srams west          -69.6 (-78.0, -62.7) -65.6 (-74.4, -57.9) -83.0 (-90.1, -77.0) -68.0 (-75.0, -62.3) -70.2 (-77.2, -64.5) -59.2 (-66.7, -54.1)
   srams east          -41.0                -40.3                -38.4                -31.7                -32.8                -35.4
   credit west         +43.0                +45.5                +24.4                +48.3                +46.1                +43.2
   credit east         +43.3 (+41.8, +44.7) +41.6 (+40.2, +42.9) +20.0 (+16.8, +23.2) +28.9 (+27.9, +29.9) +26.7 (+25.7, +27.7) +28.3 (+27.3, +29.4)
   link u_engine0      -34.7 (-45.4, -7.8)  -35.9 (-46.7, -8.7)  -52.1 (-60.1, -43.0) -54.3 (-58.0, -50.0) -34.2 (-37.9, -29.9) -33.2 (-37.6, -28.8)
   link u_engine1      -37.9 (-38.8, -31.3) -37.2 (-38.1, -32.7) -51.7 (-52.5, -45.0) -48.8 (-56.4, -47.9) -32.7 (-34.2, -31.9) -34.4 (-35.4, -30.7)
   link u_engine2      -30.7 (-41.0, -22.6) -30.1 (-39.8, -22.1) -34.9 (-47.8, -25.8) -44.5 (-50.9, -41.6) -36.4 (-38.8, -34.8) -35.9 (-39.9, -33.5)
   link u_engine3      -40.0 (-41.1, -13.9) -40.4 (-41.4, -15.4) -61.9 (-63.2, -29.3) -50.2 (-50.7, -45.4) -34.3 (-34.7, -29.5) -33.9 (-34.3, -29.5)
   engine u_engine0    -22.6                -20.5                -38.1                -15.4                -17.6                -18.1
   engine u_engine1    -23.7                -21.7                -31.7                -13.8                -16.0                -17.5
   engine u_engine2    -22.6                -20.5                -38.0                -15.4                -17.6                -18.1
   engine u_engine3    -23.8                -21.9                -31.6                -13.8                -16.0                -17.5
   =================== ==================== ==================== ==================== ==================== ==================== =======================

.. table:: Clock arrival against the top's mean at FF, mean (earliest, latest) in ps

   =================== ==================== ==================== ==================== ==================== ==================== =======================
   group               clock stage          repaired             global route         routed, before trim  routed, after trim   after trim, sign-off RC
   =================== ==================== ==================== ==================== ==================== ==================== =======================
   top's mean, ps      289.9                286.2                305.1                274.7                276.1                281.6
   sign-off's mean, ps 289.2                283.8                301.6                271.6                273.0                279.5
   top's spread, ps    34.1                 36.8                 61.4                 59.5                 37.8                 35.1
   west                -2.4 (-6.7, +3.0)    -2.7 (-10.6, +3.1)   -12.1 (-23.0, -6.2)  -7.1 (-11.9, +0.0)   -7.2 (-13.9, +4.1)   -0.5 (-7.0, +11.6)
   east                +1.3 (-10.7, +18.6)  +1.3 (-10.4, +18.9)  +6.5 (-8.7, +28.1)   +3.8 (-12.4, +17.6)  +3.6 (-8.9, +16.3)   +0.5 (-13.6, +14.0)
   channel west        -14.4 (-15.5, -9.9)  -16.0 (-17.9, -12.7) -32.1 (-33.3, -25.3) -38.9 (-41.9, -30.1) -16.1 (-21.5, -10.9) -15.3 (-21.1, -10.1)
   channel east        +1.0 (-11.8, +14.9)  +1.2 (-11.5, +15.0)  +3.2 (-9.3, +16.1)   +2.1 (-15.6, +11.5)  +2.3 (-9.4, +16.1)   -0.3 (-11.6, +12.3)
   task                +0.9 (-14.7, +15.1)  -12.0 (-22.0, +1.6)  -18.3 (-32.7, -5.5)  -15.9 (-24.1, -6.0)  -17.1 (-25.3, -7.4)  -9.5 (-17.4, +0.5)
   srams west          -45.8 (-53.7, -39.4) -43.4 (-51.7, -36.3) -58.5 (-65.4, -53.0) -46.8 (-53.6, -41.4) -48.2 (-55.0, -42.8) -39.5 (-46.6, -34.7)
   srams east          -35.8                -35.4                -32.5                -28.1                -28.5                -31.5
   credit west         -0.8                 +1.0                 -17.0                +3.8                 +2.4                 -1.4
   credit east         +13.4 (+12.3, +14.6) +12.0 (+11.0, +13.0) -7.0 (-9.8, -4.2)    +2.4 (+1.6, +3.2)    +1.0 (+0.1, +1.8)    +1.3 (+0.3, +2.2)
   link u_engine0      -34.2 (-43.0, -10.1) -34.7 (-43.6, -10.4) -49.8 (-56.5, -41.2) -48.4 (-51.5, -43.9) -37.6 (-40.6, -33.0) -38.3 (-42.1, -33.5)
   link u_engine1      -35.3 (-36.4, -26.3) -34.6 (-35.6, -27.2) -48.6 (-49.7, -39.8) -43.7 (-47.0, -43.0) -34.9 (-35.4, -34.4) -36.9 (-37.3, -33.4)
   link u_engine2      -31.6 (-40.1, -26.2) -31.0 (-39.0, -25.8) -36.4 (-46.3, -30.8) -41.6 (-46.6, -39.5) -38.8 (-42.1, -37.1) -39.3 (-44.1, -36.9)
   link u_engine3      -35.1 (-36.1, -13.4) -35.0 (-36.1, -14.0) -54.4 (-55.7, -27.0) -43.5 (-44.0, -39.5) -34.8 (-35.3, -30.8) -34.7 (-35.2, -30.8)
   engine u_engine0    -23.0                -21.6                -36.8                -18.6                -20.0                -21.4
   engine u_engine1    -24.6                -23.4                -31.2                -17.4                -18.8                -21.3
   engine u_engine2    -23.0                -21.7                -36.8                -18.6                -20.0                -21.4
   engine u_engine3    -24.8                -23.6                -31.1                -17.4                -18.8                -21.3
   =================== ==================== ==================== ==================== ==================== ==================== =======================

The clock stage left the top's registers within 28.8 ps at SS. The global routes of the next
stage put channel west 27 ps early and the spread at 54.7 ps, and routed, before the trim, the
12 registers of channel west came out 40.3 ps before the mean (65.1 ps of spread). The trim took
channel west to +1.3 ps with two BUFx2 in front of its root and left 40.0 ps at SS and 37.8 ps at
FF, from the west strip's earliest register (-15.0 ps) to the channel east slot registers of
``g_buffer[2]`` (+25.0 ps). After the trim the link groups lead by 32.7 to 36.4 ps at SS and 34.8
to 38.8 ps at FF, and their earliest register (``link u_engine2`` at FF) is 42.1 ps ahead, 3.4 ps
inside sign-off's 45.45 ps at 909 ps. The task group leads by 32.4 ps at SS but by 17.1 ps at FF.

On sign-off's extraction the routed top's clock is later: the top's mean is 437.3 ps at SS (+4.4
ps) and 281.6 ps at FF (+5.5 ps), sign-off's mean 433.4 and 279.5 ps, the spread 37.6 ps at SS,
and the task group leads by 23.8 ps at SS, 8.6 ps less than the figures check reads. Sign-off sets
the resistance of the cut layers V1 to V9 (6.3 to 17.2 ohm a cut) before it extracts, and the
flow's extraction, which the figures check and the trim read, leaves it out.

Gated trees
-----------

Each clock gate's tree is walked from its GCLK pin through buffers to every register clock pin.
Its group is the clock root that its CLK pin is fed from, its levels are the most buffers between
the gate and a register, and its arrival is the mean (earliest, latest) of its registers against
the top's mean on ``final.spef``. The top has 101 gates: five of the data path and the output
merge's 96 slot gates, listed in full at the end of this record.

.. table:: Gated trees of the routed top, the data path's gates and the slot gates by merge buffer, arrival in ps against the top's mean (for the slots, the range of their means)

   ================================== ============ ========= ====== ======= ============ =========================== ===========================
   gates                              group        registers levels buffers SLVT buffers SS, mean (earliest, latest) FF, mean (earliest, latest)
   ================================== ============ ========= ====== ======= ============ =========================== ===========================
   ``u_staging.u_write_gate``         task         392       4      26      21           -31.2 (-38.7, -28.1)        -11.8 (-22.2, -7.4)
   ``u_staging.u_launch_gate``        west         384       4      26      17           -4.3 (-8.7, -0.8)           -3.8 (-7.7, -1.4)
   ``u_load_sequencer.u_header_gate`` west         110       3      14      5            -6.8 (-8.1, -5.9)           -12.3 (-13.3, -8.7)
   ``u_output_merge.u_word_gate``     east         128       3      13      8            -4.5 (-7.3, -0.9)           -3.6 (-5.7, -1.5)
   ``u_node_fifo.u_output_gate``      east         128       3      10      10           +6.1 (+5.3, +6.7)           +6.6 (+5.7, +7.3)
   24 slots of ``g_buffer[0]``        east         32 or 33  2 to 3 4 to 9  120 of 138   -8.4 to +10.4 (-9.4, +14.3) -7.7 to +7.5 (-8.9, +13.2)
   24 slots of ``g_buffer[1]``        east         32 or 33  3 to 5 5 to 12 151 of 176   -7.1 to +9.9 (-10.6, +16.4) +0.5 to +10.0 (-2.0, +15.2)
   24 slots of ``g_buffer[2]``        channel east 32 or 33  3 to 4 6 to 12 176 of 177   -7.2 to +21.0 (-9.0, +25.0) -7.4 to +11.4 (-9.4, +16.1)
   24 slots of ``g_buffer[3]``        east         32 or 33  3 to 4 6 to 11 163 of 174   -5.0 to +8.3 (-7.0, +10.6)  +2.6 to +14.0 (+0.3, +16.4)
   ================================== ============ ========= ====== ======= ============ =========================== ===========================

The slot trees are built of 610 SLVT and 55 LVT buffers, mostly BUFx12f and BUFx16f, for 32 or
33 registers each, and six of them hold BUFx2 delay or trim buffers. Their depth does not follow
their fanout: trees of the same 32 registers have 2 to 5 levels and 4 to 12 buffers. They do not
track between the corners either. The slots of ``g_buffer[2]``, in the channel east group, are
up to 21.0 ps late at SS but at most 11.4 ps at FF, and those of ``g_buffer[3]`` run the other
way (at most +8.3 ps at SS, +14.0 ps at FF). The latest registers of the top at SS are those of
slots 2.0.1 (+25.0 ps) and 2.3.1 (+23.0 ps), named by buffer, word and beat, so the slot trees
set the top's spread. The write gate's tree carries the task group's lead, 31.2 ps at SS
and 11.8 ps at FF, from 21 SLVT and 5 LVT buffers.

Engine insertion delay
----------------------

The engine's timing view carries its clock as two arcs of its ``clk`` pin, ``min_clock_tree_path``
and ``max_clock_tree_path``, by input slew, for its earliest and its latest sink. The top's clock
report and clock stage take the insertion as midway between the two at the pin's slew, and that is
not the mean of the registers. Alone, the engine is timed on sign-off's extraction from its
``clk`` port. Flat, both levels are timed on sign-off's extraction, as the flat timing check reads
them (``scripts/flat_timing.py`` and ``scripts/port_timing.tcl``). The ``clk`` pin of an engine is
no timing node in the flat netlist, so alone and flat are read from the input of
``clock_trunk_south``, the first cell on the engine's clock, which the port or the top's buffer
reaches in 1 to 4 ps. The mean is over the engine's 6,108 registers, without its seven SRAMs.


.. table:: Engine insertion delay to the mean of its registers, ps: the view from the clk pin, alone and flat from the input of clock_trunk_south

   ========= =========== ========================== ======== ============ ======= =========== ========================== ======== ============ =======
   engine    SS pin slew SS view, midway (min, max) SS alone SS flat slew SS flat FF pin slew FF view, midway (min, max) FF alone FF flat slew FF flat
   ========= =========== ========================== ======== ============ ======= =========== ========================== ======== ============ =======
   u_engine0 44.9        218.2 (176.9, 259.6)       224.5    44.3         230.2   44.9        132.8 (109.8, 155.7)       136.8    23.9         139.1
   u_engine1 16.5        212.3 (170.9, 253.7)       224.5    16.5         224.6   16.5        129.7 (106.7, 152.7)       136.8    10.1         137.0
   u_engine2 44.9        218.2 (176.9, 259.6)       224.5    44.3         230.1   44.9        132.8 (109.8, 155.7)       136.8    23.9         139.0
   u_engine3 16.5        212.3 (170.9, 253.7)       224.5    16.6         224.7   16.5        129.7 (106.7, 152.7)       136.8    10.2         137.0
   ========= =========== ========================== ======== ============ ======= =========== ========================== ======== ============ =======

Alone and flat agree where the engine's clock enters with the same slew: 224.5 ps alone at a
slew of 16.1 ps, 224.6 to 224.7 ps flat for ``u_engine1`` and ``u_engine3`` at SS. The west
engines take their clock with a slew of 44.3 ps and need 5.6 ps more. The view's midway figure
is 12.0 to 12.3 ps short of the mean at SS. At FF the top's clock report looks the view up at
the pin's SS slew (44.9 and 16.5 ps, where flat timing reads 23.9 and 10.1 ps at FF): at the FF
slews the view gives 130.7 and 128.7 ps, 8.4 and 8.3 ps short of the flat means.

The engines' registers therefore lead the top's mean by less than the top's own timing reports.
On sign-off's extraction, with the top's mean of 437.3 ps at SS and 281.6 ps at FF:

.. table:: Engine registers against the top's mean on sign-off's extraction, ps

   ========= ===================== ========= ===================== =========
   engine    SS, top's own timing  SS, flat  FF, top's own timing  FF, flat
   ========= ===================== ========= ===================== =========
   u_engine0 -18.1                 -6.0      -21.4                 -14.9
   u_engine1 -17.5                 -5.0      -21.3                 -13.8
   u_engine2 -18.1                 -6.0      -21.4                 -14.9
   u_engine3 -17.5                 -5.0      -21.3                 -13.8
   ========= ===================== ========= ===================== =========

The flat column is the flat mean arrival at each engine's registers (431.3 and 432.3 ps at SS,
266.7 and 267.8 ps at FF) less the top's mean of the top alone on the same extraction.

Worst flat hold at FF
---------------------

Flat timing reads a worst hold of +0.6 ps at FF, as the flat timing check did
(``flat_func_FF.log``). The path lies inside the top, from the ``rst_n`` port through four hold
buffers to the D pin of ``rst_n_port``, a register of the channel west group, and crosses no
engine pin. The top alone, with the engine views, reads +10.4 ps on the same path:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: rst_n_port$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   ...
                    9.7    0.9  250.4 ^ u_engine1/u_record_out.g_slot[3].word_q[74]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                           0.0  250.4 v input external delay
   ...
                                302.1   data arrival time
   ...
                    6.6    0.1  287.4 ^ rst_n_port$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          10.0  297.4   clock uncertainty
                           0.0  297.4   clock reconvergence pessimism
                           4.1  301.5   library hold time
                                301.5   data required time
   ...
                                  0.6   slack (MET)

The input minimum of 0 ps counts from the register that ``at_mean_arrival`` finds nearest the
mean of every register, and its early arrival launches the path. In the top alone that register
is ``u_output_merge.g_buffer[1].u_buffer.g_word[5].g_beat[2].beat_data[18]``, 260.2 ps early at
FF, against a mean of 279.5 ps. Flat, the mean takes in the 24,432 engine registers and falls to
269.6 ps, and the register nearest it is ``u_engine1/u_record_out.g_slot[3].word_q[74]``, 250.4 ps
early. The launch moves 9.8 ps earlier while the path and its capture clock stay, so +10.4 ps
becomes +0.6 ps. The launch clock runs from the top's ``clock_trunk_centre`` through
``clock_engine_east`` and its two delay buffers into ``u_engine1``, its root east, the record
unit's slot gate and two SLVT buffers. The capture clock runs from ``clock_trunk_centre`` through
``clock_run_west``, the channel west root's delay buffer and the two BUFx2 that the routed trim
put in front of that root, and five tree levels to an RVT BUFx4 leaf, 287.4 ps late. The paths share only the trunk up to ``clock_trunk_centre``, and the launch
from a reference pin gets no pessimism removal. At SS the same shift is 3.1 ps (+18.3 ps alone,
+15.2 ps flat). The next worst flat paths at FF end at ``u_dispatcher.beat_data`` (+6.2 ps), from
the task inputs, on the same reference.

At the engine pins the least flat hold at FF is well above that. From the flat timing check's
tables of the flat design and of the engine alone, in mode func:

.. table:: Least flat hold at FF by engine pin class, sign-off's extraction, mode func

   ============ ============= ======================= =================== ======================
   pin class    flat hold, ps at                      flat less alone, ps at
   ============ ============= ======================= =================== ======================
   load bus     +50.8         u_engine0/load_data[10] +32.5               u_engine2/load_valid
   credit       +43.7         u_engine2/out_credit    +25.6               u_engine2/out_credit
   reset        +85.6         u_engine1/rst_n         +74.2               u_engine1/rst_n
   scan inputs  +55.5         u_engine0/scan_in[3]    +35.3               u_engine2/scan_in[2]
   link outputs +98.6         u_engine3/out_data[23]  +39.7               u_engine3/out_data[23]
   scan outputs +145.5        u_engine1/scan_out[1]   +120.6              u_engine3/scan_out[5]
   ============ ============= ======================= =================== ======================

No engine pin class reads worse flat than alone. The scan enable pins have no hold path in mode
func, where ``scan_en`` is held.

Run time of the make signoff steps
----------------------------------

The log of ``make signoff`` stamps no step, so ``scripts/step_times.py`` takes each step's end
from the newest file that the step wrote in the build folder and its start from the end of the
step before, with the run's start at 04:38:15. For the sign-off steps, the time after which the
last check finished comes from the checks' own lines. Peak memory is the largest value that any
log of the step prints (the layout stages' and timer sessions' own lines, a value at that point
of the session, not a measured peak of the process).

.. code-block:: text

   step                             verdict     from       to minutes checks s  peak MB  peak from
   engine to GDS and views          passed  04:38:15 04:40:03     1.8        0   1327.0  detail_route.log
   engine sign-off at both grades   passed  04:40:03 04:56:23    16.3      978     none  no log records a peak
   top to GDS                       passed  04:56:23 05:01:00     4.6        0   1507.0  global_route.log
   top sign-off at both grades      FAILED  05:01:00 05:31:23    30.4     1819     none  no log records a peak
   engine scan shift                passed  05:31:23 05:31:37     0.2        0     none  no log records a peak
   top scan shift                   passed  05:31:37 05:31:49     0.2        0     none  no log records a peak
   reset simulation                 passed  05:31:49 05:32:02     0.2        0     none  no log records a peak
   flat timing                      passed  05:32:02 05:33:06     1.1        0    730.0  flat_func_FF.log
   shift timing                     passed  05:33:06 05:33:26     0.3        0    734.0  flat_FF.log
   figures                          passed  05:33:26 05:34:00     0.6        0    773.0  bvh_builder_figures.timer.log
   bad inputs                       passed  05:34:00 05:36:09     2.2        0     none  no log records a peak
   hand-made mutants                passed  05:36:09 05:38:13     2.1        0     none  no log records a peak
   load probe bench                 passed  05:38:13 05:38:23     0.2        0     none  no log records a peak
   whole run 60.1 minutes, to the last step's newest file
   repeated step r13c_top1100.log: 29 checks, the last done after 1732 s

Each sign-off step runs both grades side by side. The engine's two runs ended after 968 and 978 s
(their last check, mutants), the top's base run after 1,819 s (drc). The top's run at 1.1 GHz was
killed 166 s into it (record *Release 1.3*), and its repeat after the run ended at 06:02:53 after
1,732 s. Synthesis printed 452 MB (engine) and 355 MB (top), below the layout stages' figures in
the table.

No log of the run records the peak memory of a sign-off run or of a check inside it, nor of the
scan shift, reset, bad input, mutant and probe steps, and no memory log covered the run. The
two sign-off steps, which take 47 of the run's 60 minutes, are therefore the ones whose peaks
revision 1.4 has to measure before it can schedule them.

What was not read
-----------------

Timing was read in mode func only. The clock stage tables and the repair groups use the flow's
constraints at 909 ps, the period at which the layout is closed, and the alone and flat sessions
use 1,000 ps. The period changes no clock arrival and no hold slack, and it can change which path
is a cell's worst. A cell on paths of several groups counts once, in the group of its worst path.
The engine's own clock groups were not read again by stage, and the top's clocks in mode shift
were not read.

Gated trees, every gate
-----------------------

Slots are named by merge buffer, word and beat (slot 2.0.1 is
``u_output_merge.g_buffer[2].u_buffer.g_word[0].g_beat[1].u_slot_gate``). Arrival in ps against
the top's mean on ``final.spef``, mean (earliest, latest).

.. table:: Every gated tree of the routed top

   ============================== ============ ========= ====== ======= ============================ ============= ==================== ====================
   gate                           group        registers levels buffers buffer cells                 flavors       SS                   FF
   ============================== ============ ========= ====== ======= ============================ ============= ==================== ====================
   u_load_sequencer.u_header_gate west         110       3      14      13 x12f 1 x16f               9 LVT 5 SLVT  -6.8 (-8.1, -5.9)    -12.3 (-13.3, -8.7)
   u_node_fifo.u_output_gate      east         128       3      10      10 x12f                      10 SLVT       +6.1 (+5.3, +6.7)    +6.6 (+5.7, +7.3)
   slot 0.0.0                     east         32        2      5       5 x12f                       4 SLVT 1 LVT  +1.1 (-1.1, +3.8)    -1.0 (-2.9, +0.6)
   slot 0.0.1                     east         32        2      5       1 x12f 4 x16f                5 SLVT        +5.3 (+4.4, +6.4)    +3.9 (+2.4, +5.4)
   slot 0.0.2                     east         32        2      7       7 x12f                       7 SLVT        +2.2 (-0.1, +3.9)    +0.3 (-2.8, +2.6)
   slot 0.0.3                     east         33        2      5       1 x5 4 x12f                  5 SLVT        -4.2 (-5.4, -2.8)    -4.6 (-5.6, -3.1)
   slot 0.1.0                     east         32        3      8       6 x12f 2 x10                 7 SLVT 1 LVT  +4.5 (+1.6, +7.6)    +7.5 (+3.2, +8.8)
   slot 0.1.1                     east         32        2      5       1 x8 4 x12f                  5 SLVT        -3.6 (-5.1, -1.9)    -3.9 (-5.6, -1.8)
   slot 0.1.2                     east         32        3      7       3 x12f 2 x2 2 x10            4 SLVT 3 LVT  -1.4 (-9.4, +6.3)    +0.8 (-1.7, +2.4)
   slot 0.1.3                     east         33        2      5       5 x12f                       5 SLVT        +1.4 (+0.8, +2.1)    -0.7 (-1.4, -0.1)
   slot 0.2.0                     east         32        3      9       5 x12f 4 x2                  3 SLVT 6 LVT  +10.4 (+7.4, +12.9)  +1.5 (-0.1, +2.8)
   slot 0.2.1                     east         32        2      4       4 x12f                       4 SLVT        +2.3 (-1.3, +4.2)    -0.4 (-4.4, +1.4)
   slot 0.2.2                     east         32        2      5       1 x8 4 x12f                  5 SLVT        -3.5 (-4.1, -1.7)    -3.5 (-4.3, -2.4)
   slot 0.2.3                     east         33        2      7       1 x12f 6 x10                 5 SLVT 2 LVT  -1.4 (-4.0, +1.4)    -3.1 (-5.2, -1.8)
   slot 0.3.0                     east         32        2      5       5 x12f                       4 SLVT 1 LVT  -5.3 (-7.3, +0.4)    -5.2 (-7.3, -3.2)
   slot 0.3.1                     east         32        2      5       5 x12f                       5 SLVT        +1.1 (-3.0, +3.9)    -0.2 (-4.4, +3.0)
   slot 0.3.2                     east         32        2      5       1 x8 4 x10                   5 SLVT        -1.7 (-3.8, -0.9)    -2.7 (-4.9, -2.0)
   slot 0.3.3                     east         33        2      7       7 x12f                       7 SLVT        +2.3 (+0.0, +4.3)    -0.1 (-2.5, +2.2)
   slot 0.4.0                     east         32        2      4       2 x10 2 x12f                 4 SLVT        -8.4 (-9.4, -6.3)    -7.7 (-8.9, -6.8)
   slot 0.4.1                     east         32        2      5       2 x12f 3 x16f                4 SLVT 1 LVT  +5.7 (+2.4, +8.1)    +4.9 (-0.5, +8.1)
   slot 0.4.2                     east         32        2      7       7 x12f                       6 SLVT 1 LVT  +2.1 (-0.6, +6.0)    +0.1 (-3.2, +3.1)
   slot 0.4.3                     east         33        2      5       3 x12f 2 x10                 4 SLVT 1 LVT  -0.1 (-4.3, +3.4)    -2.3 (-4.4, -0.2)
   slot 0.5.0                     east         32        2      4       4 x12f                       4 SLVT        +2.2 (-3.4, +5.0)    -1.1 (-7.0, +1.7)
   slot 0.5.1                     east         32        2      5       1 x12f 4 x16f                5 SLVT        +8.5 (+1.8, +14.3)   +7.3 (+0.2, +13.2)
   slot 0.5.2                     east         32        2      7       1 x16f 6 x8                  7 SLVT        -2.9 (-5.1, -1.5)    -3.1 (-5.4, -1.7)
   slot 0.5.3                     east         33        2      7       4 x12f 3 x10                 6 SLVT 1 LVT  -2.8 (-4.6, +1.2)    -2.3 (-5.5, +0.0)
   slot 1.0.0                     east         32        3      6       6 x12f                       6 SLVT        +4.5 (+2.7, +5.9)    +8.7 (+6.8, +10.6)
   slot 1.0.1                     east         32        3      6       6 x12f                       6 SLVT        -3.5 (-4.9, -2.2)    +3.3 (+1.4, +5.0)
   slot 1.0.2                     east         32        3      8       4 x12f 1 x16f 3 x10          7 SLVT 1 LVT  +0.4 (-2.7, +3.2)    +6.0 (+4.8, +7.7)
   slot 1.0.3                     east         33        3      8       1 x8 4 x12f 3 x10            7 SLVT 1 LVT  -1.7 (-3.6, +0.2)    +4.8 (+3.3, +6.0)
   slot 1.1.0                     east         32        4      10      7 x12f 2 x2 1 x10            8 SLVT 2 LVT  -1.8 (-8.9, +16.4)   +6.8 (+2.5, +14.4)
   slot 1.1.1                     east         32        3      6       5 x10 1 x12f                 5 SLVT 1 LVT  -4.7 (-7.1, -2.5)    +0.5 (-1.5, +1.5)
   slot 1.1.2                     east         32        3      8       8 x12f                       7 SLVT 1 LVT  +1.3 (-2.6, +5.3)    +6.8 (+3.1, +9.9)
   slot 1.1.3                     east         33        3      8       8 x12f                       6 LVT 2 SLVT  +5.0 (+1.6, +6.7)    +2.7 (+0.5, +4.1)
   slot 1.2.0                     east         32        3      6       1 x4f 1 x12f 3 x10 1 x8      6 SLVT        -3.4 (-6.4, +0.8)    +1.0 (-1.2, +3.0)
   slot 1.2.1                     east         32        3      6       6 x12f                       6 SLVT        -1.4 (-4.8, +3.2)    +4.0 (-0.1, +9.1)
   slot 1.2.2                     east         32        4      11      11 x12f                      9 SLVT 2 LVT  +3.7 (-1.0, +10.1)   +9.6 (+6.3, +15.2)
   slot 1.2.3                     east         33        3      6       6 x12f                       6 SLVT        +5.8 (+0.5, +9.1)    +9.1 (+4.2, +12.8)
   slot 1.3.0                     east         32        4      8       1 x5 1 x12f 3 x2 2 x8 1 x6f  5 SLVT 3 LVT  +5.0 (-4.4, +9.7)    +4.2 (-2.0, +7.3)
   slot 1.3.1                     east         32        3      6       6 x12f                       6 SLVT        +0.6 (-1.2, +2.7)    +5.8 (+3.3, +8.3)
   slot 1.3.2                     east         32        4      10      10 x12f                      10 SLVT       +2.5 (+1.5, +4.8)    +9.4 (+7.8, +11.7)
   slot 1.3.3                     east         33        3      6       6 x12f                       5 SLVT 1 LVT  +3.3 (-1.6, +8.6)    +7.0 (+3.3, +12.4)
   slot 1.4.0                     east         32        3      5       5 x12f                       5 SLVT        -3.7 (-5.1, -1.2)    +7.6 (+6.5, +8.8)
   slot 1.4.1                     east         32        3      6       1 x6f 1 x12f 4 x16f          6 SLVT        +1.2 (-1.7, +3.9)    +5.3 (+1.7, +8.2)
   slot 1.4.2                     east         32        4      8       8 x12f                       8 SLVT        +0.4 (-3.7, +5.6)    +7.6 (+3.9, +11.8)
   slot 1.4.3                     east         33        3      6       3 x8 3 x12f                  6 SLVT        -7.1 (-9.9, -3.8)    +2.8 (-1.2, +8.2)
   slot 1.5.0                     east         32        4      8       3 x12f 3 x2 2 x10            5 SLVT 3 LVT  +9.9 (+6.4, +12.0)   +10.0 (+7.4, +12.3)
   slot 1.5.1                     east         32        3      6       5 x12f 1 x10                 6 SLVT        -0.7 (-5.8, +2.9)    +6.2 (+1.6, +10.2)
   slot 1.5.2                     east         32        5      12      8 x12f 1 x2 1 x10 2 x8       8 SLVT 4 LVT  -6.2 (-10.6, +14.7)  +2.4 (+0.2, +14.1)
   slot 1.5.3                     east         33        3      6       6 x12f                       6 SLVT        +1.0 (-1.9, +3.7)    +4.9 (+2.1, +6.5)
   slot 2.0.0                     channel east 32        3      6       1 x8 1 x16f 4 x12f           6 SLVT        +20.6 (+19.5, +21.9) +11.4 (+9.9, +12.1)
   slot 2.0.1                     channel east 32        3      8       2 x6f 1 x16f 4 x5 1 x12f     8 SLVT        +18.2 (+13.7, +25.0) +9.7 (+6.2, +16.1)
   slot 2.0.2                     channel east 32        3      8       7 x12f 1 x16f                8 SLVT        -0.3 (-2.7, +1.4)    -2.2 (-5.3, -0.2)
   slot 2.0.3                     channel east 33        3      6       1 x6f 4 x12f 1 x5            6 SLVT        +15.6 (+13.2, +21.7) +6.2 (+4.4, +9.6)
   slot 2.1.0                     channel east 32        3      8       7 x12f 1 x16f                8 SLVT        +2.2 (-3.0, +4.0)    +3.6 (-2.4, +5.6)
   slot 2.1.1                     channel east 32        3      6       5 x12f 1 x16f                6 SLVT        -4.3 (-5.8, -2.3)    -3.8 (-5.6, -1.4)
   slot 2.1.2                     channel east 32        3      8       7 x12f 1 x16f                8 SLVT        -0.7 (-3.2, +0.6)    -2.2 (-5.3, -0.6)
   slot 2.1.3                     channel east 33        3      8       1 x5 1 x16f 6 x4f            8 SLVT        +11.9 (+11.5, +12.3) +2.7 (+1.8, +3.3)
   slot 2.2.0                     channel east 32        3      8       7 x12f 1 x16f                8 SLVT        +3.8 (-0.8, +6.4)    +2.5 (-3.0, +5.2)
   slot 2.2.1                     channel east 32        3      6       1 x8 2 x12f 2 x16f 1 x5      6 SLVT        +14.5 (+11.1, +19.9) +5.1 (+2.3, +7.2)
   slot 2.2.2                     channel east 32        3      8       7 x12f 1 x16f                8 SLVT        +1.9 (-1.2, +4.3)    -0.0 (-3.5, +2.4)
   slot 2.2.3                     channel east 33        3      8       6 x12f 1 x16f 1 x10          8 SLVT        -7.2 (-9.0, -3.4)    -7.4 (-9.4, -5.1)
   slot 2.3.0                     channel east 32        3      6       5 x12f 1 x16f                6 SLVT        -1.1 (-1.7, +0.3)    -2.8 (-3.9, -1.8)
   slot 2.3.1                     channel east 32        3      6       1 x8 5 x12f                  5 SLVT 1 LVT  +21.0 (+19.8, +23.0) +10.1 (+8.1, +12.4)
   slot 2.3.2                     channel east 32        3      7       6 x12f 1 x16f                7 SLVT        +0.2 (-2.5, +3.6)    -2.4 (-5.3, +1.4)
   slot 2.3.3                     channel east 33        3      8       1 x12f 7 x16f                8 SLVT        +16.2 (+14.2, +17.9) +8.0 (+5.9, +9.9)
   slot 2.4.0                     channel east 32        3      6       5 x12f 1 x16f                6 SLVT        -2.3 (-8.2, -0.5)    -2.2 (-7.8, -0.5)
   slot 2.4.1                     channel east 32        4      12      4 x12f 8 x16f                12 SLVT       +15.4 (+12.8, +16.6) +8.2 (+6.0, +9.6)
   slot 2.4.2                     channel east 32        4      11      11 x12f                      11 SLVT       +11.5 (+10.4, +16.0) +4.1 (+2.7, +8.1)
   slot 2.4.3                     channel east 33        3      6       2 x16f 4 x12f                6 SLVT        +3.8 (-0.5, +9.1)    +1.7 (-2.0, +7.5)
   slot 2.5.0                     channel east 32        3      7       1 x8 1 x16f 4 x12f 1 x4f     7 SLVT        +16.7 (+11.3, +18.2) +10.0 (+4.1, +11.6)
   slot 2.5.1                     channel east 32        3      8       7 x12f 1 x16f                8 SLVT        +6.0 (-3.5, +8.0)    +3.6 (-6.2, +5.9)
   slot 2.5.2                     channel east 32        3      6       5 x12f 1 x16f                6 SLVT        +3.7 (+1.4, +6.5)    +1.1 (-1.4, +2.5)
   slot 2.5.3                     channel east 33        3      6       5 x12f 1 x16f                6 SLVT        -1.1 (-6.1, +2.9)    -3.2 (-7.7, +1.8)
   slot 3.0.0                     east         32        3      6       1 x4f 1 x12f 4 x10           6 SLVT        +0.5 (-0.9, +2.6)    +6.7 (+6.0, +7.7)
   slot 3.0.1                     east         32        3      7       1 x4f 1 x12f 1 x8 3 x10 1 x4 7 SLVT        -0.4 (-3.9, +3.6)    +4.5 (+1.3, +7.8)
   slot 3.0.2                     east         32        4      10      10 x12f                      9 SLVT 1 LVT  +2.6 (-0.0, +4.8)    +10.4 (+8.8, +11.9)
   slot 3.0.3                     east         33        3      6       1 x4f 1 x12f 3 x10 1 x8      6 SLVT        -2.1 (-6.0, +2.5)    +5.1 (+1.3, +10.0)
   slot 3.1.0                     east         32        3      6       1 x4f 1 x12f 3 x10 1 x8      6 SLVT        -1.8 (-3.7, -0.4)    +4.5 (+2.5, +5.2)
   slot 3.1.1                     east         32        3      6       6 x12f                       6 SLVT        -1.7 (-3.2, -0.0)    +6.0 (+4.0, +8.2)
   slot 3.1.2                     east         32        4      8       4 x12f 4 x16f                8 SLVT        +2.0 (+0.9, +2.9)    +8.6 (+7.6, +9.2)
   slot 3.1.3                     east         33        3      6       1 x5 4 x12f 1 x10            6 SLVT        -3.6 (-7.0, -0.5)    +5.2 (+2.2, +7.0)
   slot 3.2.0                     east         32        3      7       2 x4f 1 x16f 2 x10 2 x8      6 SLVT 1 LVT  +3.1 (+0.1, +6.1)    +7.4 (+0.6, +9.4)
   slot 3.2.1                     east         32        3      6       6 x12f                       6 SLVT        +4.1 (-0.1, +9.0)    +9.7 (+5.3, +14.5)
   slot 3.2.2                     east         32        4      11      11 x12f                      11 SLVT       +2.5 (+1.4, +5.3)    +9.9 (+8.7, +12.7)
   slot 3.2.3                     east         33        3      8       3 x12f 1 x16f 4 x10          5 SLVT 3 LVT  +3.2 (-1.7, +7.8)    +9.5 (+4.8, +13.4)
   slot 3.3.0                     east         32        3      7       1 x12f 6 x16f                7 SLVT        -1.9 (-4.9, -0.6)    +9.8 (+5.7, +11.5)
   slot 3.3.1                     east         32        3      7       3 x12f 1 x16f 3 x10          6 SLVT 1 LVT  -2.3 (-3.1, -0.2)    +7.7 (+5.6, +10.3)
   slot 3.3.2                     east         32        4      10      10 x12f                      9 SLVT 1 LVT  +3.1 (+1.1, +5.1)    +10.1 (+8.2, +11.6)
   slot 3.3.3                     east         33        3      8       3 x12f 1 x16f 3 x10 1 x8     7 SLVT 1 LVT  -0.0 (-2.4, +2.4)    +11.0 (+7.9, +15.1)
   slot 3.4.0                     east         32        3      6       6 x12f                       6 SLVT        -4.0 (-6.4, -0.1)    +3.4 (+0.4, +6.4)
   slot 3.4.1                     east         32        3      6       6 x12f                       5 SLVT 1 LVT  +4.3 (-0.2, +10.6)   +10.2 (+6.2, +14.4)
   slot 3.4.2                     east         32        3      6       6 x12f                       6 SLVT        -2.6 (-5.2, +1.8)    +4.8 (+2.0, +7.8)
   slot 3.4.3                     east         33        3      6       1 x5 3 x12f 1 x8 1 x10       6 SLVT        -3.4 (-5.9, -1.4)    +5.5 (+3.4, +9.8)
   slot 3.5.0                     east         32        3      6       1 x8 3 x12f 2 x10            6 SLVT        -3.2 (-5.7, +0.0)    +2.6 (+1.9, +3.4)
   slot 3.5.1                     east         32        3      8       6 x12f 1 x16f 1 x10          8 SLVT        -5.0 (-6.5, -3.8)    +4.3 (+0.3, +6.0)
   slot 3.5.2                     east         32        4      11      9 x12f 2 x10                 9 SLVT 2 LVT  +2.1 (-0.4, +5.4)    +9.3 (+7.7, +11.7)
   slot 3.5.3                     east         33        3      6       2 x12f 4 x16f                6 SLVT        +8.3 (+6.9, +10.6)   +14.0 (+12.5, +16.4)
   u_output_merge.u_word_gate     east         128       3      13      11 x12f 2 x10                8 SLVT 5 LVT  -4.5 (-7.3, -0.9)    -3.6 (-5.7, -1.5)
   u_staging.u_launch_gate        west         384       4      26      22 x12f 1 x16f 3 x10         17 SLVT 9 LVT -4.3 (-8.7, -0.8)    -3.8 (-7.7, -1.4)
   u_staging.u_write_gate         task         392       4      26      24 x12f 1 x24 1 x16f         21 SLVT 5 LVT -31.2 (-38.7, -28.1) -11.8 (-22.2, -7.4)
   ============================== ============ ========= ====== ======= ============================ ============= ==================== ====================
