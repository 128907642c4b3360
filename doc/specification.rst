Gordonia-BVH specification
==========================

The builder turns presorted primitive lists into the nodes of a binary bounding volume
hierarchy (BVH2) with the exact sweep surface area heuristic (SAH). It runs on one clock,
``clk``, at 1.0 GHz in ASAP7. The top level, ``bvh_builder``, receives tasks on a 384-bit
stream, holds one task in staging, loads it into one of four engine partitions
(``bvh_engine``, instances ``u_engine0`` to ``u_engine3``) and merges their records into one
128-bit node stream. Each engine builds the whole tree of its task.

The port and register tables, the word formats and the ordering rules are in the
interface description (*Gordonia-BVH interface*). This document gives the behaviour, the
pipeline, the floorplan, the clocking and the budgets.

Data flow
---------

.. table:: Units

   ====================== ======== ================================================================
   Unit                   Level    Job
   ====================== ======== ================================================================
   ``dispatcher``         top      accepts beats, keeps the configuration, checks the task, writes
                                   staging, keeps one busy bit for each engine and starts loads
   ``staging_buffer``     top      three 256x128 SRAMs, one for each axis list
   ``load_sequencer``     top      reads staging on a fixed schedule and drives the load bus
   ``output_merge``       top      allocates node and reference blocks, buffers each engine's link
                                   and forwards whole record groups
   ``node_fifo``          top      one 256x128 SRAM FIFO in front of the node stream
   ``engine_control``     engine   task header, node stack, pass sequencing, leaf decision
   ``sweep_lane``         engine   bounds union, half-area, SAH cost and running minimum of one
                                   axis
   ``tag_bitmap``         engine   256 side tags in flops, one write port and three read ports
   ``partition_writer``   engine   the one-cycle stable-partition loop of one list
   ``record_out``         engine   builds node, reference and end-of-task words and sends them on
                                   the engine link
   ====================== ======== ================================================================

A task is a run of entry beats. Each beat holds one entry of each of the three axis-sorted
lists, so after ``n`` beats the builder holds three lists of ``n`` entries each. The same
primitive appears once in each list, with the same 8-bit local ID. The dispatcher writes beat
``k`` into staging address ``k``. When the last beat has arrived and an engine is free, the load
sequencer sends a header beat and then the entries from ``n-1`` down to 0. The engine writes
them into list bank 0 at the same addresses and, because they arrive in descending order,
computes the root's suffix areas on the way. The engine then builds the tree depth first and
sends each finished record group on its 32-bit link. The merge forwards whole groups into the
node FIFO, and the FIFO drives the node stream.

Tasks and configuration
-----------------------

A beat with ``task_config`` set is a configuration packet. It sets the leaf size, the
traversal cost ``C_t``, the intersection cost ``C_i`` and the two base addresses. Leaf size,
``C_t`` and ``C_i`` apply to every task whose first entry beat arrives after the packet, so a
task keeps the values that were current at its first beat. The dispatcher clamps the leaf size
to at least 1 (``L = max(leaf size, 1)``). The reset values are leaf size 4, ``C_t = 1``,
``C_i = 1`` and both base addresses 0.

The base addresses set the allocator. The first task whose first entry arrives after a packet
gets its node block at the packet's node base and its reference block at the packet's
reference base. Every later task's blocks follow the previous task's blocks directly. When two
packets arrive before a task, the later one counts. Addresses are 32-bit word addresses and wrap
at 2\ :sup:`32`.

A configuration packet inside a task (between two entry beats of one task) does not end the
task and applies to the next task. ``task_last`` is ignored on a configuration packet.

A task is checked while it arrives. It has an error when

* it has more than 256 entry beats (flag ``too_long``). The beats after the 256th are accepted
  and dropped until ``task_last``.
* a local ID appears twice in one of the three lists, or a local ID is not below the task's entry
  count ``n`` (flag ``bad_id``). Entries beyond the 256th are not checked.

A task with an error is not built. It is still sent to an engine, with its flags in the header
and no entry beats, and the engine sends only its end-of-task word, with node count 0 and the
flags. No blocks are allocated for it, and its end-of-task word carries the allocator's current
addresses. An error task still takes a pending base address, so its end-of-task word then carries
the packet's addresses and the next task's blocks start there.

The task stream waits (``task_ready`` low) while staging holds a task that has not yet been read
out. Outside reset, ``task_ready`` is low only while staging holds a task that its load has not
yet read. This includes configuration packets, so a configuration packet that arrives while a task
waits in staging is taken after that task's load and applies to the next task.

Dispatch and allocation
-----------------------

Each engine has a busy bit in the dispatcher. Reset sets it, dispatch sets it, and only the
engine's ``done`` pulse clears it. An engine sends ``done`` once after it leaves reset and once
after the last beat of each task's end-of-task word has left ``record_out``. The dispatcher
never reads the engine's state otherwise, so a stale status is never seen. When a complete task
waits in staging, it goes to the free engine with the lowest number.

At dispatch, a task of ``n`` entries without an error is given a node block of ``2n - 1`` words
and a reference block of ``n`` words. Node offsets and reference offsets in the records count
from these bases.

Load bus and load latency
-------------------------

The load bus is shared by the four engines: ``load_data[383:0]`` and ``load_header`` go to all
of them, and ``load_valid`` is separate for each engine. A load is one header beat followed
directly by ``n`` entry beats, with no gap and no handshake. The header carries the entry count,
the clamped leaf size, the cost constants, the two base addresses and the error flags. The entry
beats carry entries ``n-1`` down to 0.

The latency from the staging read (the clock edge at which the staging SRAMs sample the
address) to the write into the engine's list SRAM (the edge at which the list SRAM samples the
write) is 4 cycles for every engine:

.. table:: Load path

   ===== ========================================================================
   Edge  Event
   ===== ========================================================================
   0     staging samples the read address, read data leaves the macro
   1     the launch register beside the staging SRAMs takes the data
   2     the engine's input register beside its pins takes the beat
   3     the write register beside the list SRAMs takes address and data
   4     the list SRAM samples the write
   ===== ========================================================================

The limit is 6 cycles. The two spare cycles are kept for stations in the channel, which would
be added to all four engines alike.

Tree construction
-----------------

This section defines the tree exactly. The reference model (``model/bvh_model.py``) follows it,
and every word on the node stream is compared with the model.

Boxes and areas
~~~~~~~~~~~~~~~

A box is six unsigned 16-bit bounds. The union of a set of boxes takes the minimum of the
minima and the maximum of the maxima on each axis. The extent on an axis is ``max - min`` when
``max >= min`` and 0 otherwise. The half-area of a box is ``ex*ey + ey*ez + ez*ex``, an exact
34-bit value.

Sweep
~~~~~

A node holds ``n`` entries, the same set in each of the three lists, each list in its own sorted
order. For each axis ``a`` and each boundary ``i`` with ``1 <= i <= n-1``, the left side is the
first ``i`` entries of list ``a`` and the right side the other ``n - i``. Its cost is
``A_L*i + A_R*(n-i)``, where ``A_L`` and ``A_R`` are the half-areas of the two sides' unions.
The cost is exact in 42 bits. The sweep picks the boundary with the least cost. Ties are broken,
in this order, by the smaller distance from the middle ``|2i - n|``, then by the lower axis
(x, y, z), then by the smaller ``i``. ``S`` is the least cost, ``A`` the half-area of the node's
box.

Leaf rule
~~~~~~~~~

A node of at most ``L`` entries is a leaf, and is not swept. A node of two or more entries
always has a boundary, so the sweep of a swept node always finds one. A swept node becomes a
leaf when its leaf cost is strictly lower than its split cost::

    C_i * A * n  <  C_t * A + C_i * S

A tie is split. Boxes of zero area therefore split at the boundary nearest the middle, and a
node of identical boxes of nonzero area with ``C_t > 0`` becomes one leaf.

Split, numbering and order
~~~~~~~~~~~~~~~~~~~~~~~~~~

The root has node offset 0. The engine keeps a node counter ``c`` (1 after the root) and a
reference counter ``r`` (0 at the start). When a node splits at ``(a, i)``, its children get the
offsets ``c`` (left, the first ``i`` entries of list ``a``) and ``c + 1`` (right), and ``c``
grows by 2. Each child keeps the entries of its side in every list in their previous relative
order (a stable partition). When a leaf of ``m`` primitives is emitted, it gets reference offset
``r``, and ``r`` grows by ``ceil(m/5)``.

The order of work is depth first:

1. The root is the current node.
2. A leaf is emitted (see below). The next node is then popped from the stack. When the stack
   is empty, the task ends and the end-of-task word is sent.
3. A swept node that becomes a leaf is emitted as in step 2.
4. A node that splits sends its node word. When both children have at most ``L`` entries, the
   left leaf and then the right leaf are emitted, and the next node is popped. Otherwise the
   child with fewer entries (the left one when they are equal) becomes the current node, and the
   other is pushed.

A leaf's primitive IDs are taken in the order of the list it is read from: the split axis's list
when both leaves of a split are emitted together, and the x list otherwise.

Emission
~~~~~~~~

Words are sent in record groups. A group is an address word and the words that follow it at
consecutive addresses. No group has more than 16 link beats, so a group has at most three words
after its address word.

* An inner node sends one group: its address word (node base + offset) and its node word.
* A leaf of ``m`` primitives first sends its reference words, five IDs a word in read order, in
  groups of three words, the last group holding the rest, each group headed by the address of
  its first word. Then
  it sends its node group.
* The end of the task is one group of a single end-of-task word, without an address word.

The node word carries the node's box, its kind and, for an inner node, the split axis and the
left child's offset, and for a leaf, its reference offset and primitive count. The word formats
are in the interface description.

The stack
~~~~~~~~~

Each stack entry holds the bank, the base address, the entry count and the node offset of a
pushed child. The child that is worked on next never has more entries than half of its parent,
so the node worked on with ``d`` entries on the stack has at most ``256 / 2^d`` entries. A push
needs a node of at least three entries, so it happens only at ``d <= 6``, and at most 7 entries
are ever on the stack. The stack has the plan's 9 entries, so its last two are never written.

Engine passes
-------------

A node of ``n`` entries in bank ``k`` lies at addresses ``base`` to ``base + n - 1`` of the three
list SRAMs of that bank. The scratch SRAM uses the same addresses. Both children of a split are
written into bank ``1 - k``, the left child at ``base`` and the right child at ``base + nL``.
Because the next node always lies inside the current node's range, no pass ever overwrites
entries that a pushed node still needs.

.. table:: Passes of one swept node, with three lanes

   ============ ========================================== ============= =========================
   Pass         Reads                                      Cycles        Gap to the next read
   ============ ========================================== ============= =========================
   load         the entry beats, running the root's suffix ``n``         none
   suffix       entries ``n-1`` down to 1 of all three     ``n - 1``     none
                lists, writing the scratch
   prefix       entries 0 to ``n-2`` and the scratch one   ``n - 1``     7, the cost-pipeline
                address ahead                                            drain
   tag          the split list's smaller side, after the   ``min(i,      none
                bitmap is filled in its first cycle        n-i)``
   partition    all three lists, writing bank ``1 - k``    ``n``         3, until the writes have
                                                                         reached the other bank
   leaf         one list, paced by free output words       ``m``, or     none
                                                           ``n`` for two
                                                           leaves
   ============ ========================================== ============= =========================

The suffix pass skips entry 0. The node's box is the union of entry ``n-1`` and the prefix
pass's last union, and the suffix area of entry 1 is held in the lane, because its scratch write
would meet the first prefix read. The next pass starts before the leaf decision is known. When
the decision makes the node a leaf, the three cycles of reads already issued are dropped. When
the smaller child of a split is a leaf of at most 15 entries, the x list's partition writer
captures its IDs and box on the way, so it needs no leaf read. The leaf test is evaluated as
``A*(C_i*n - C_t) < C_i*S`` in signed arithmetic, which is the rule above rearranged.

A lane has five register stages from the read registers to its minimum: union, extents, the two
half-area products, boundary cost and minimum. The extents and their sum are taken from the
registered union rather than in the union's own cycle, because the union compare, the extent and
the extent sum are three carry chains that do not fit one cycle at 0.909 ns. The scratch write
of a suffix area and the scratch read for a boundary's right side follow the stage, and a write
and a read never meet in one cycle, because a write of entry ``k`` and a read for boundary
``k'`` would need ``k + k' = 2``. The drain after the last prefix pass is therefore seven cycles.

The left side of the leaf test takes the extents from the registered node box and multiplies the
area by ``C_i*n - C_t`` in two stages, by the factor's low 9 bits and by its signed high 9 bits,
and then adds the two products. That side is ready before the winning cost (with three lanes in
exactly the cycle that the test reads it), so the leaf decision keeps its cycle. The first
speculative read of a split is then still in the read pipeline when a leaf decision drops it, and
no leaf item reaches ``record_out`` before the decision. Neither a cancel in ``record_out`` nor a
wait before the first speculative read is needed, and the leaf decision costs no cycle more than
in release 1.2.3. A decision one cycle later without either would send that item's ID in a stray
reference group. The testbench fails on that fault, which ``tests/mutants/late_decision.patch``
makes.

The cost pipeline cannot be bypassed, because the winning boundary is known only when the last
boundary has left it. Every other turnaround is kept to a few cycles. The throughput case is the
workload run: four engines, leaf size 4, 256-entry tasks whose boxes draw each axis's minimum
uniformly from 0 to 65535 and its extent from 0 to 2047, clipped at 65535, with each list sorted
by centre. The budget for the throughput case is at most 6,400 cycles a task in the steady state
with three lanes, which gives 160 million primitives per second. With the two lanes that the
first synthesis set (Sizes), the goal is at least 105 million primitives per second, about 9,750
cycles a task. The measured figure is printed by the testbench's workload run and recorded in
the README.

With ``LANES = 2`` the passes run as suffix (x, y), prefix (x, y), suffix (z) and prefix (z),
because the scratch has no write mask. The minimum is carried across the two prefix halves, and
the tree is the same. A level then costs about ``6n`` cycles.

Measured on the engine RTL against the model, a task of the throughput case takes about 9,380
cycles from its header beat to ``done`` with two lanes.

.. table:: Workload run of the testbench (the throughput case)

   ==================== ======= ========= ================ =================================
   Configuration        Lanes   Clock     Cycles a task    Million primitives per second
   ==================== ======= ========= ================ =================================
   ``bvh_builder``      2       1.0 GHz   9,382            109.1 (goal at least 105)
   ``bvh_builder_1100`` 2       1.1 GHz   9,382            119.9 (goal at least 115)
   ``LANES = 3``        3       1.0 GHz   6,294            162.7 (budget 6,400 cycles)
   ``LANES = 3``        3       1.1 GHz   6,294            178.8
   ==================== ======= ========= ================ =================================

The two-lane rows come from sign-off's bench check. The three-lane rows were measured on the
RTL of release 1.3 at commit 7d79847 with ``make lanes-bench``, which runs every testbench run on
a copy of the RTL with ``LANES = 3`` (all passed) and the workload run again at 0.909 ns. The
design itself keeps two lanes. With ``BENCH_LANES=2`` the same command gives the two-lane rows
exactly. The testbench's output memory holds about ten tasks at leaf size 1, too few for a
steady-state window, so no figure is given for that leaf size.

Release 1.2.3's RTL took 9,299 cycles with two lanes (110.1 and 121 million), so the seventh
drain cycle costs 83 cycles a task, 0.9%.

The partition loop
~~~~~~~~~~~~~~~~~~

Each list has its own ``partition_writer``. The entry read from bank ``k`` is registered once
beside the list SRAMs and a second time beside the bitmap. From that second register the loop
is one cycle: the local ID selects one of 256 tags through a predecoded AND-OR tree, the tag
selects the left or right write pointer, that pointer drives the address pins of the list SRAM in
bank ``1 - k`` and is incremented. The list SRAM clock pins are on the register tree.

.. table:: Partition loop budget at SS, 0.63 V, 100 C

   ================================================ ==========
   Part                                             ps
   ================================================ ==========
   clock to output of the entry register               60
   predecode and 256-way AND-OR tag lookup            260
   pointer select and address drive                   80
   wire to the address pins (up to 80 um)              120
   SRAM address setup                                  60
   uncertainty                                         30
   derates (5% of the above)                           30
   margin                                             360
   total                                             1000
   ================================================ ==========

Engine link and output merge
----------------------------

The link carries 32-bit beats, four beats a word, the low 32 bits first. ``out_last`` marks the
last beat of a record group. The link is credit based. The merge holds a buffer of 24 beats for
each engine, which is 16 beats (the largest group) plus the credit round trip. After reset the
engine holds 24 credits. It sends a group only when the whole group is built and it holds a
credit for each of its beats, and it sends the group's beats on consecutive cycles. The merge
returns one ``out_credit`` pulse for each beat that leaves its buffer.

The merge chooses only among engines that have at least one complete group in their buffer,
round robin from the engine after the last one served, and never interleaves two groups. It
writes whole 128-bit words into the node FIFO. The FIFO is single ported, so it takes a word at
most every second cycle and gives one at most every second cycle.

A task of ``l`` leaves of at most five primitives each sends ``6l - 1`` words: a two-word group
for each of its ``l - 1`` inner nodes, a two-word reference group and a two-word node group for
each leaf, and the end-of-task word. The demand below was measured on the RTL at commit 76ca417,
with two lanes as built and on a copy with ``LANES = 3`` (``make lanes-bench``). At leaf size 1
the cycles a task run from the engine's load of the task's header to its end-of-task word on the
node stream, as the ``fifo`` run prints them with the load probe and ``+verbose=1``:

* Leaf size 4, the workload run (the throughput case): 79 to 88 leaves, 505.4 words a task on
  average. At 9,382 cycles a task on each engine, four engines send about 0.22 words a cycle with
  two lanes, and about 0.32 with three lanes at 6,294 cycles.
* Leaf size 1, the ``fifo`` run's last four tasks, which have the throughput case's boxes, with
  ``node_ready`` always high: 254 to 256 leaves, 1,523 to 1,535 words a task. An engine takes
  15,207 to 15,429 cycles a task with two lanes, so four engines send about 0.40 words a cycle,
  and 13,149 to 13,300 cycles with three lanes, about 0.46 words a cycle. Over the whole run,
  from the first word to the last, the node stream carries 0.393 words a cycle with two lanes and
  0.443 with three.

Both demands are below the FIFO's 0.5 words a cycle, so on average the FIFO does not hold the
engines back. The runs do not measure how often an engine waits for credits in a burst.

Reset
-----

``rst_n`` is active low and synchronous. It is registered at the south edge (``r1``) and passed
through a second register (``r2``). ``r2`` drives each engine's ``rst_n`` pin, where the engine
registers it once more, and a third top register (``r3``) resets the top's own logic. Every
register of both levels therefore sees the reset on the same cycle, three cycles after the port,
and no beat or credit can be in flight between a unit that is in reset and one that is not.

A reset discards every task in staging and in the engines, every buffered group and every word
in the node FIFO. The configuration returns to its reset values and the allocator to address 0.
The engines send ``done`` once they leave reset, which clears their busy bits.

``task_ready`` and ``node_valid`` are low from the first rising edge after the one that samples
``rst_n`` low. When ``rst_n`` is last sampled low at edge e, ``task_ready`` is low at edges
e+1 to e+3 and high at e+4, the first edge at which the top's logic runs. A beat offered in any
cycle after e is taken there.
Beats taken at the first two edges of a reset are discarded by it. No port accepts a transfer
while the logic behind it is in reset.

The minimum reset length is 4 cycles: ``rst_n`` must be sampled low at 4 consecutive rising
edges. That covers the three-stage reset pipeline and the port registers. Every clock gate is
open while its local reset is active, so gated registers are reset too. The SRAMs are not reset,
and no SRAM word is read before it has been written in the same task.

Modes, scan and clock gating
----------------------------

.. table:: Modes

   ======== ======== ============ ===============================================
   Mode     scan_en  Clock        Use
   ======== ======== ============ ===============================================
   func     0        1.0 GHz      normal operation
   shift    1        100 MHz      scan shift through every chain
   ======== ======== ============ ===============================================

Every register is a scan flop (SDFHx1) in the layout. SDFHx1 has only an inverted output, so
every chain inverts at each flop. Each engine has about 6,000 flops and the top about 5,900 of
its own, so each has six chains, and the top has 30 chains at its ports: ``scan_in[6e+j]`` and
``scan_out[6e+j]`` are chain ``j`` of engine ``e``, and bits 24 to 29 are the top's own. Every
chain is under about 1,200 flops. The plan's four chains a level would have given about 1,500.
The scan ports are declared in the RTL of both levels, with the outputs tied low there, and the
chains are stitched after the first global placement. Each chain runs gate by gate, so that
neighbours in a chain share a clock gate branch and need no hold padding: the flops of one clock
gate follow each other along the placement, the free tree's flops come last, and each chain
starts and ends at the flops nearest its ports.

Clock gates are ICGx1 cells behind the ``clock_gate`` wrapper, with the test enable on
``scan_en``. They gate the sweep lanes, the tag bitmap, the node stack, the staging write
registers and the merge buffers. The wrapper ORs the local reset into the enable.

The sign-off modes hold ``scan_en`` by case analysis. The flow's own constraints leave it free,
because OpenSTA passes no edge through an ICG whose test enable is held at 1, and the shift
paths behind the gates would otherwise get no hold repair.

Since the shift mode holds ``scan_en`` at 1, sign-off passes no clock through the gates there,
and the scan paths between gated registers are checked in neither mode. A post-route shift check
therefore times each routed level, and the flat design, at SS and FF with extracted parasitics,
5% OCV and ``scan_en`` free, and fails on any scan flop without a clock and on any unchecked scan
path. It is part of the first routed layout.

Floorplan
---------

Engine
~~~~~~

The engine is placed four times and uses M1 to M6. The seven list and scratch SRAMs stand in one
row along the north edge in the order x0, x1, y0, scratch, y1, z0, z1. Each pair faces its pins
into a shared channel of about 8 um that holds the SRAM registers. The macros are flipped (MX or
R180) so that the address and control pins are at the south end of the row, next to the logic.
The lanes, the bitmap, the writers and the control fill the band below the row. The load pins
are on the south edge, which faces the top's horizontal channel in every placement, and the link
pins are on the east edge within the band. Clock, reset and scan pins are on the south edge too.

The plan had the load pins on the west edge. The top's first global route showed that the load
bus then reaches the east engines through the vertical channel, where the worst cut used 97% of
M3 and the crossing of the two channels reached 130% of what detailed routing can fill. With the
load pins on the band edge, every engine takes the bus straight from the horizontal channel, and
the vertical channel carries only the west engines' links.

Top
~~~

The top uses M1 to M7 for signals and M8 and M9 for power only. A west strip holds the staging
SRAMs, with their pins facing east, the dispatcher and the load sequencer. An east strip holds
the node FIFO with its pins facing west, the merge and the node output registers. The engines sit
between them in a 2 x 2 array with 12 um channels. The north row is placed R0 and the south row
MX, so every engine's logic band and south pins face the horizontal channel. The keep-out for
the process and thermal monitor is 25 x 25 um, centred one third of the die width from the west
edge and touching the north edge. It is a placement and routing blockage on M1 to M7, and the
engine array sits below it.

Engine clock
~~~~~~~~~~~~

The engine's clock pin is in the middle of the south edge. A buffer beside the pin drives one
run for each group in the logic band and one run up the middle of the band to a second trunk
buffer at the south edge of the SRAM row. Each long run has a driver of its own, so that no
buffer drives more than one long wire. The sinks form groups, found by name and place, each with
its own tree from a root:

.. table:: Engine clock groups

   ============== ============================================== ==========================
   Group          Sinks                                          Clocked
   ============== ============================================== ==========================
   west, east     the band's registers west and east of the      together
                  clock pin
   channel1 to 4  the registers in each channel of the SRAM      together
                  row, from its south end
   data west,     the load bus port registers, the SRAMs' write  ahead by the data lead
   data east      data and their read registers in the band
   srams          the seven SRAMs, each from a buffer of its     ahead by the SRAM lead
                  own beside its clock pin
   link           the 35 registers that drive the link outputs   behind by the link lag
   ============== ============================================== ==========================

The groups are balanced on global routes, because the placement estimate takes the trunk's long
runs for up to 20 ps slower than they come out routed. Delay buffers in front of a root set a
group to within a step of its aim, and a smaller root cell trims it; each root keeps the size
that came nearest its aim, since a smaller cell also loads the delay buffers before it less. The
groups clocked together aim at the latest of them at SS. The leads and the lag are measured from
the mean of the groups clocked together, weighted by their registers, at each reading, as the
figures check measures them, and a group with a lead or a lag takes the delay step that brings
it nearest its aim. The data lead is 30 ps at SS, so that the load bus's 20 ps input minimum
needs little hold padding, and the SRAM lead is 70 ps, which keeps the SRAMs 40 ps ahead of their
write data, because every SRAM input holds for 50 ps after the clock at every corner (55 ps with
the derate); the SRAMs' path is the shortest that the trunk allows, so their lead comes out near
50 ps. The link lag is 20 ps at SS on the global routes, and it takes the same time off the hold
padding of the link outputs. It is made of delay buffers, which are about 0.57 times as slow at
FF, and routed it comes out 2 to 3 ps smaller, so it lands near 20 ps at SS and 8 ps at FF. A
scan chain's last flop stays with its band group, because an early one leaves the scan output
too little room between its budgets.

Sign-off holds the port registers within 5% of the period of the mean at every corner (50 ps at
1.0 ns, 45.45 ps at 0.909 ns), so the data lead and the link lag stay well inside that. The
figures check reads the groups of the routed engine at SS and FF. The registers outside the link
and data groups must arrive within 30 ps of each other at SS, the link registers from 0 to 30 ps
after them at both corners, the data groups from 0 to 40 ps ahead and the SRAMs from 0 to 80 ps
ahead.

Top clock
~~~~~~~~~

The clock pin is on the south edge at the mouth of the vertical channel. A trunk of three large
buffers runs up the vertical channel to its crossing with the horizontal channel. From there a
branch runs along the horizontal channel to each engine column, where one buffer drives the two
engine clock pins of that column, and a run continues to the groups of that side. The top's
sinks form groups, each with its own tree from a root:

.. table:: Top clock groups

   ================= ============================================ =============================
   Group             Sinks                                        Clocked
   ================= ============================================ =============================
   west, east        the west and east strips                     together
   channel west,     the two halves of the channels between the   together
   channel east      engine columns
   task              the task stream's port registers             30 ps ahead at SS
                     (``beat_data``) and the staging SRAMs' write
                     data registers with their clock gate
   srams west,       the staging SRAMs and the node FIFO's SRAM,  40 ps ahead of their writers
   srams east        each from a buffer beside its clock pin
   credit west,      the registers that drive each engine's       45 ps after the engines at SS
   credit east       ``out_credit`` pin
   link u_engineN    the 35 registers that capture engine N's     35 ps ahead of engine N
                     link outputs                                 at the weaker corner
   ================= ============================================ =============================

A link or credit group is fed from a run of its own at the trunk's centre, so that a delay in
front of one group's root loads no net that another group shares. A link group's tree starts at
that run, so that the tree builder buffers the way to the engine's edge. A scan chain's last flop
stays with its strip.

Clock schedule
^^^^^^^^^^^^^^

The groups are clocked to a schedule, kept in ``flow/bvh_builder/clock_schedule.toml``. Each
group has a lead ahead of the mean arrival at the strip and channel registers at SS and at FF, and
a tolerance. A link group's lead is counted from its own engine's registers.

.. include:: generated/clock_schedule.rst

The link groups' lead is set at FF first. Flat, the capture clock of a link group is derated late
and the engine's launch clock early on the path that the two do not share, from the trunk's centre
(184 ps at FF in release 1.3). The group leads by the derate's share of that path, 17.5 ps, so that
its derated clock stays at or ahead of the engine's and the engine's link output hold budget keeps
its margin. At SS the lead is taken from the ratio of the link groups' leads at the two corners in
the release 1.3 clock reports (1.03). The engines' lead, the link groups' lead and both tolerances
must stay within 40.45 ps of the mean at both corners, 5 ps inside 5% of 0.909 ns. The schedule
is checked before the clock stage runs (``scripts/clock_schedule.py``), and the stage fails if it
does not fit. If it did not fit, each link group would be fed from a tap on its own engine's
branch, so that the shared path takes most of the derate.

Building to the schedule
^^^^^^^^^^^^^^^^^^^^^^^^

Each clock gate's tree is built before the groups' trees, in LVT only, with the gate placed at the
centre of its registers. A gate of up to 40 registers drives one leaf buffer, so that every merge
slot gate's 32 registers stand one level below it. A larger gate drives leaves of up to 40
registers within 80 um under buffers of up to four. These trees are held while the tree builder
builds each group's tree from its root, so that the tree builder can't turn them to SLVT. Trees of
one threshold voltage move alike between SS and FF.

The groups are balanced on global routes with delay buffers in front of their roots and a
smaller root cell for the last few picoseconds. The strip and channel groups aim at the latest of
them at SS, and wait for the task group, which can only be delayed, to lead by its lead. The task
group, the SRAMs, the credit groups, each engine branch and each link group are then set to the
schedule on the mean of the two corners' error, by delay buffers and then a smaller head cell of
at least BUFx4. The engines' arrival is read through their timing views, with no allowance for
routing. Inside the strip and channel groups, each clock gate and then each leaf buffer is
balanced against its group's mean, and a last pass sizes leaves in fine steps toward the mean of
all their registers. These steps keep the LVT flavor.

Routed and extracted, the groups come out earlier than the global routes say by different amounts:
in release 1.3 the channel west group by 38 ps against the mean, the link groups by about 15 ps
and the engines about 8 ps later. The routed ECO stage therefore corrects each engine branch once,
by taking out a delay buffer in front of it or giving it the next threshold voltage, and then
each link group once, by a delay buffer or the next threshold voltage of its root. It trims the
strip and channel groups, their leaves and the task and link groups' earliest registers as in
release 1.3, and lists every change.

The figures check reads the groups of the routed top at SS and FF. Every group and every gated
tree must stay within its tolerance of the schedule, and the top's registers outside the task,
SRAM, credit and link groups must arrive within 40 ps of each other at SS (the limit) and within
35 ps at SS and FF (the aim). The port registers are judged at the period of each grade (1.0 and
0.909 ns): every register of the task group and the earliest register of each link group must
stay within 5% of the period of the top's mean, and no link register may arrive more than 10 ps
after it.

Outline
~~~~~~~

Utilization is the placed standard-cell area, taps included and fill excluded, plus the macro
area, over the core area. The outline is sized for 54% engine utilization after the clock tree
and hold repair, which add 15 to 25% to the placed cell area.

.. table:: Engine outline from 54% utilization

   ============================================ =============
   Item                                         Area
   ============================================ =============
   seven SRAMs, 16.72 x 84 um each              9,831 um2
   cells and taps after placement, two lanes    5,060 um2
   cells after the tree and hold repair (+20%)  6,070 um2
   core at 54%                                  29,450 um2
   ============================================ =============

The plan's outline of 156 x 176 um gives a core of 26,575 um2, where the placed engine read
56.0% before the tree (run record *Engine placement on the planned outline*). The macro row
needs 141 um of width, so the growth goes into the height of the logic band. The engine is now
156 x 185 um (core 153.8 x 181.4 um), and after its tree, hold repair and routing it reads 54.7%
in the sign-off run (run record *Engine to GDS and sign-off*). The estimate of 20% growth was
high, because the port registers and the tree took less. The top grows with it to 400 x 413 um
(aspect 1.03), with the keep-out band and the channels unchanged.

The RTL was first frozen at commit e61d4af, and with it the outline. Revision 1.3's RTL is frozen
at commit 1c09783 (the engine index of 8313a93 and the register stages of 3874ac2), at which the
placed engine had +13.8 ps of setup at SS at 909 ps before repair and +32.0 ps after it. The
outline stays that of the first freeze. From then on an RTL change needs a reason from a report,
a review or a failing test.

.. table:: Fixed outline

   ============ ================= ============= ================== ===========================
   Level        Die               Die area      Core               Utilization (run)
   ============ ================= ============= ================== ===========================
   bvh_engine   156 x 185 um      28,860 um2    153.8 x 181.4 um   54.7% (*Engine to GDS and
                                                                   sign-off*)
   bvh_builder  400 x 413 um      165,200 um2   400 x 413 um       aspect 1.03 (*Top to GDS
                                                                   and sign-off*)
   ============ ================= ============= ================== ===========================

Budgets
-------

Engine port budgets
~~~~~~~~~~~~~~~~~~~

Every engine input and output is registered next to its pin, so the top's wires may use most of
the cycle. One set of budgets holds for all four placements. The outside share is the delay that
the top may spend before an engine input or after an engine output, counted from the mean clock
arrival at the engine's registers. The inside share is what the engine keeps of the period after
the outside share and the 30 ps setup uncertainty. The hold minimum is the least delay that the
top's path adds after the mean arrival. It is negative at an output, because the top may capture
the output that long after the mean arrival, so the engine must hold it that long. The driver and
the load stand in for the top when the engine is timed alone. The engine's constraints and its
sign-off port table carry the same figures.

.. table:: Engine port budgets

   ==================================== ====== ========= ========= ======== ===================
   Ports                                Mode   Outside   Inside    Hold     Driver or load
                                               share     share     minimum
   ==================================== ====== ========= ========= ======== ===================
   load_valid, load_header, load_data   func   720 ps    250 ps    20 ps    BUFx4_ASAP7_75t_L
   scan_in                              func   720 ps    250 ps    20 ps    BUFx4_ASAP7_75t_L
   rst_n, out_credit                    func   550 ps    420 ps    20 ps    BUFx4_ASAP7_75t_L
   scan_en                              func   550 ps    420 ps    20 ps    BUFx4_ASAP7_75t_L
   done, out_valid, out_data, out_last  func   550 ps    420 ps    -64 ps   8 fF
   scan_out                             func   750 ps    220 ps    -50 ps   8 fF
   every input                          shift  5,500 ps  4,470 ps  20 ps    BUFx4_ASAP7_75t_L
   done, out_valid, out_data, out_last  shift  5,500 ps  4,470 ps  -64 ps   8 fF
   scan_out                             shift  5,500 ps  4,470 ps  -50 ps   8 fF
   ==================================== ====== ========= ========= ======== ===================

Both sign-off modes hold scan_en by case analysis, so its budget serves only the flow, which skips
its setup and repairs its hold.

The budgets are set from flat timing of the routed levels, which reads the top's and the
engine's extracted parasitics together, and from the spread of the top's clock tree. The table
below gives the same measures on the current layouts. At each pin the top's use is the outside
share plus the engine-alone slack less the flat slack, and the engine's use is 970 ps less the
outside share and the engine-alone slack. The hold minimum seen flat is the budgeted minimum plus
the flat hold slack less the engine-alone hold slack.

.. table:: Measured at the engine pins, commit d453116 layouts (before the top's clock structure), mode func, flat timing on the sign-off extraction

   ============ ==================================== ========== ==========================
   Ports        Top's use at SS, worst pin           Engine's   Hold minimum seen flat,
                                                     use at SS  FF and SS
   ============ ==================================== ========== ==========================
   load bus     654.8 ps, u_engine1/load_data[275]   166.9 ps   54.1 and 97.5 ps
   scan_in      668.5 ps, u_engine1/scan_in[5]       145.3 ps   82.3 and 124.7 ps
   scan_out     696.6 ps, u_engine3/scan_out[2]      205.7 ps   85.6 and 141.6 ps
   rst_n        355.6 ps, u_engine0/rst_n            134.5 ps   109.1 and 211.1 ps
   out_credit   515.3 ps, u_engine0/out_credit       171.3 ps   56.1 and 101.1 ps
   link outputs 369.5 ps, u_engine1/done             312.1 ps   -46.4 and -93.6 ps
   ============ ==================================== ========== ==========================

At the outputs the check's engine-alone session reads about 26 ps less slack than sign-off does on
the same extraction (done at SS reads +115.2 against +140.8 ps in setup and +132.9 against
+158.5 ps in hold). There the engine's use and the hold minimum seen flat read high, and the top's
use reads low, by that much.

Load bus and scan_in. In the first routed pass the top used up to 682 ps before the east engines'
load_data pins and before the scan_in pins, against the 550 ps then set (run record *Budgets, top
grid and the second routed pass*, section Port budgets). The scan_in figure includes the top's own
input delay of 400 ps at its scan_in ports, and on the current layouts its wires from the south
edge add 268.5 ps. The outside share of 720 ps covers the first pass with 38 ps to spare and the
current layouts with at least 51.5 ps. The engine's path from these pins is one register behind its
hold buffers, and needs at most 167 ps of the 250 ps inside.

Scan outputs. After the first rebuild the top used up to 692 ps after scan_out, again with its own
400 ps output delay at the builder's ports, and nine pins were worse flat than the 650 ps then set.
scan_out therefore has 750 ps, of which the current layouts use 696.6 ps. The inside share of
220 ps is nearly spent (205.7 ps), partly in the hold buffers that keep scan_out stable for the
-50 ps minimum.

Reset, credit and scan enable. The reset comes from the top's second reset register and needs
at most 355.6 ps to reach the farthest engine. out_credit comes from the merge in the east strip
and needs up to 515.3 ps to reach the west engines, which is the least margin of any engine input
(34.7 ps). 550 ps covers both, and the engine uses at most 171.3 ps of the 420 ps inside.

Link outputs. The top needs at most 369.5 ps after a link pin. The worst is the east engines' done
pulse, which runs to the dispatcher in the west strip. The engine's own output paths use up to
312.1 ps of the 420 ps inside, most of it in the hold buffers between each output register and its
pin (five on done).

Hold minimums. The shortest top path after the mean arrival into an engine input is 54.1 ps at FF
(the load bus into u_engine0), so the input minimum of 20 ps holds in every placement. The
output minimum of the link outputs is derived from flat timing, with the top's link capture
groups clocked as section Top clock states: each leads its own engine's registers at both
corners. On the layouts of the new clock stages, with the engine timed under a minimum of
-80 ps, the least flat-minus-alone hold slack over the link pins of the four engines, both
corners and both modes was +26.0 ps (``u_engine2/out_data[2]`` at SS), and +56.0 ps at FF. A
link output therefore allows the top 80 - 26 = 54 ps, and with a margin of 10 ps for the
difference between the flow's extraction and sign-off's, 64 ps. The least lead of a link group at
which that figure was measured was 10.6 ps (u_engine2 at SS), and the figures check holds each
link group's lead at both corners to at least 10 ps. The scan outputs keep -50 ps, because their inside share has no room
for more hold buffers: a minimum of -100 ps on every output once left ``scan_out[4]`` at -43.7 ps
of hold at FF. After scan_out the top's wires are long, and flat timing sees a hold minimum of
+85.6 ps there at FF. These budgets were frozen once, for release 1.1, and the engine's views
and hand-off were written from them.

Mode shift. Every outside share is 5,500 ps of the 10,000 ps period. The top's own shift budget at
its scan ports is 4,000 ps, and its wires add at most 269 ps before scan_in and 297 ps after
scan_out, so the top needs at most 4,297 ps. The load bus needs the 655 ps that it takes in mode
func. The inside share of 4,470 ps is far above the 312 ps that any engine path uses. The hold
minimums are those of mode func, whose hold timing the shift mode shares.

Driver and load. Every engine input is driven by a BUFx4_ASAP7_75t_L and every output loaded with
8 fF, as at the builder's own ports. They matter only when the engine is timed alone. Flat timing
replaces them with the top's own buffers and extracted wires, so the measures above include those.

Budgets of the 1.1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 909 ps a port has 879 ps to share after the setup uncertainty. The top's wires take the same
time in picoseconds at both grades, so the grade's outside shares keep what the top uses and the
engine gives up the difference. They were derived from flat timing of the clean rebuild of commit
124192c (release 1.2.2) at SS, with the check's engine-alone session corrected by the 26 ps that
it reads low at the outputs.

.. table:: Engine port budgets of the 1.1 GHz grade, mode func

   ==================================== ========= ========= ========== ==========
   Ports                                Outside   Inside    Top's use  Engine's
                                        share     share     (1.2.2)    use (1.2.2)
   ==================================== ========= ========= ========== ==========
   load_valid, load_header, load_data   670 ps    209 ps    572 ps     166 ps
   scan_in                              680 ps    199 ps    631 ps     166 ps
   scan_out                             680 ps    199 ps    638 ps     159 ps
   rst_n, out_credit, scan_en           500 ps    379 ps    367 ps     176 ps
   done, out_valid, out_data, out_last  500 ps    379 ps    327 ps     332 ps
   ==================================== ========= ========= ========== ==========

The hold minimums, the driver and the load are those of the base grade, because hold does not
depend on the period. Mode shift keeps its budgets. Every inside share is smaller than the base
grade's, so an engine that meets these budgets meets the base set too, and the base grade keeps
its own budgets. Flat timing runs at both grades on the routed layouts and lists any pin worse flat
than alone.

IR drop
~~~~~~~

The static drop limit of 3% on each rail is shared between the levels: 0.5% inside an engine and
2.5% in the top, because their drops add. Power enters through bumps at a pitch of 50 um on each
rail, with pads of 16 um, the VSS bumps 25 um east of the VDD bumps. A pad lies on every M9
strap of its net whose centre is beneath it, so the drop analysis feeds each such strap every
2 um along the pad's length. The top's M8 and M9 straps, which carry no signals, are 1.44 um wide
on a 5 um pitch, so that each net covers 29% of both layers. Sign-off adds 4 mW to each SRAM on
top of its Liberty figure, so every drop figure is an upper estimate on a typical-only SRAM
model.

Verification
------------

The top-level testbench is written from this specification and the reference model, and runs in
Verilator as sign-off runs it. Its runs are listed in ``tests/README.rst``. Its workload run
measures the throughput and gives the activity for power. Mutants run on every landing once the
bench passes. Besides the sign-off command, the project's own checks are:

.. table:: Own checks

   ============================================ ===============================================
   Check                                        When
   ============================================ ===============================================
   floorplan and scan targets of the placed     every landing, on the engine's placed design
   design and the flow settings                 and the top's keep-out settings (size, north
                                                edge, centre, placement blockage, blockage on
                                                each of M1 to M7)
   floorplan and scan targets of the top as     ``make signoff``, on the top's final DEF and
   handed over, with no cell, macro, pin, wire  GDS, after the last stage that adds cells or
   or via of M1 to M7 in the monitor keep-out   wires
   equivalence of the flow's last netlist       every landing
   scan shift simulation through every chain    every landing on the placed engine, and
                                                ``make signoff`` on both routed levels
   four-state reset simulation                  every landing on the RTL, and ``make signoff``
                                                on the engine's routed netlist too
   flat timing across both levels with          ``make signoff``, on sign-off's extraction
   extracted parasitics, at every engine port
   post-route shift check with scan_en free     ``make signoff``, on sign-off's extraction
   figures that sign-off does not measure       ``make signoff``, on the routed levels
   (utilization, SLVT share, skew, channel
   usage, load latency, loop slack)
   formal proofs behind the surviving mutants   ``make formal``
   ============================================ ===============================================

Throughput estimate
~~~~~~~~~~~~~~~~~~~

The model counts the passes of every node of a task, so it estimates the cycles a task takes for
a given gap after each pass and drain after each prefix pass. On tasks of the throughput case
(Engine passes; ``C_t = C_i = 1``) the tree has about 84 swept nodes whose sizes add up to about
1,660, and about 85 leaves. The drain counts the cost pipeline and the leaf decision, so each
cycle of it adds one cycle for each swept node, about 84 a task. With a 3-cycle gap after every
pass and a 13-cycle drain, and every pass reading all its entries, a task takes about 7,370
cycles (139 million primitives per second on four engines). With 1-cycle gaps and a 10-cycle
drain it takes about 6,660 (154 million). The engine takes 6,294 with three lanes only
because its passes have no gaps, the suffix pass skips entry 0, the next pass starts before the
leaf decision and single leaf children are captured during the partition. The estimate is
printed by ``python3 model/bvh_model.py``.

Sizes
-----

The number of lanes was chosen at the first synthesis, as the count nearest the planned 26,000
cells an engine. Both counts are from the synthesis of the engine RTL at the slow corner with
every register kept.

.. table:: Cell counts of the first synthesis

   ============= ========== ========== ========== ======================================
   Level         Planned    Cells      Registers  Note
   ============= ========== ========== ========== ======================================
   bvh_engine    26,000     28,722     5,976      LANES = 2, chosen
   bvh_engine    26,000     32,863     6,427      LANES = 3
   bvh_builder   14,000     12,938     5,929      own cells, engines excluded
   ============= ========== ========== ========== ======================================

With two lanes the engine is 10% over its planned count, and the whole builder has about 128,000
cells against the requirements' 118,000. Two lanes cost throughput: 109.1 million primitives
per second against 162.7 million with three, on the RTL of release 1.3. The throughput goal follows the lane count that
this synthesis set, so it is at least 105 million primitives per second with two lanes (the
requirements give about 110 million for two lanes). The top's registers exceed the plan's 2,500, because the four merge buffers of 24
beats hold about 3,200 of them. The engine's registers exceed the plan's 4,400, because
``record_out`` holds an eight-word output queue (1,024 flops) that keeps the engine from waiting
for the merge.

Revisions
---------

.. table:: Changes of the RTL after its first freeze

   ========= ================================================================================
   Release   Change
   ========= ================================================================================
   1.3       The output merge writes the engine index into bits 95:94 of each end-of-task
             word (``END_ENGINE_LSB``), selected by the word's kind. Releases 1.2.1 and 1.2.3
             made the same change as a metal-only ECO of the routed top, and the revision
             takes it into the RTL, the model and the testbench as that ECO's patch made them.
   1.3       For the 1.1 GHz grade, the lanes take the extents a stage after the union, and
             the leaf test's area side takes the extents from the registered node box and
             multiplies by the leaf factor in two stages. The prefix drain grows from six to
             seven cycles, 83 cycles a task in the workload run (9,299 to 9,382, 0.9%). The
             leaf decision keeps its cycle.
   ========= ================================================================================
