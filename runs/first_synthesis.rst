First synthesis and the number of lanes
=======================================

The engine RTL was synthesized at the slow corner with every register kept, once with
``LANES = 3`` and once with ``LANES = 2``. The specification takes the count nearest the planned
26,000 cells an engine.

.. table:: Synthesis of the engine (working tree before commit 8433cfa; the RTL was unchanged in it)

   ======= ======= ========= =============== =========
   Lanes   Cells   Registers Standard cells  SLVT
   ======= ======= ========= =============== =========
   3       32,863  6,427     4,811 um2       16.5%
   2       28,722  5,976     4,267 um2       17.0%
   ======= ======= ========= =============== =========

The top's own logic, with the engines as black boxes, came to 12,938 cells and 5,929 registers
(2,406 um2), against 14,000 planned.

Two lanes are nearer the plan, so ``bvh_pkg`` has ``LANES = 2``. The engine is then 10% over its
planned count, and the whole builder about 128,000 cells against the requirements' 118,000.

The price is throughput. The testbench's workload run (20 tasks of 256 random boxes at leaf size
4) measured:

.. table:: Workload run of the testbench

   ======= ============================ ===================
   Lanes   Throughput                   Cycles a task
   ======= ============================ ===================
   3       160.9 M primitives/s         6,366
   2       110.1 M primitives/s         9,299
   ======= ============================ ===================

The three-lane figure is from the bench run on the working tree before commit 8433cfa, the
two-lane figure from commit 03652e4. The goal of at least 160 million a second was set for three
lanes, so with two lanes it is not met, and it stands in ``signoff/pending``. Nothing was padded
or cut to move either count.

The registers exceed the plan in both levels. In the top the four merge buffers of 24 beats hold
about 3,200 flops, in the engine ``record_out``'s eight-word queue holds 1,024. With about 6,000
flops in each, four scan chains a level would be about 1,500 flops long, so each level now has
six chains of under 1,000.
