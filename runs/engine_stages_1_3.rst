Engine register stages for the 1.1 GHz grade
============================================

The engine was synthesized and placed at 0.909 ns on release 1.2.3's RTL (``make LEVEL=bvh_engine
place``) to find the groups of endpoints that limit the 1.1 GHz grade. The figures are from the
placed database with ideal clocks, scan flops, OCV and 30 ps uncertainty, grouped by register
with the worst endpoint of each group.

Before the change
-----------------

.. table:: Worst groups of release 1.2.3's RTL at 0.909 ns, placed

   ====================================== ============= ============ ====================================
   Group                                  Before repair After repair Logic
   ====================================== ============= ============ ====================================
   ``u_control.leaf_margin_q``            -21.7         +45.3        leaf test, area times leaf factor
   ``u_control.extent_sum_q``             -2.1          +55.6        leaf test, node box to extent sum
   ``g_lane[*].u_lane.extent_sum_q``      -0.2          +16.1        union compare, extent, extent sum
   ``g_lane[*].u_lane.cost_q``            +7.9          +43.0        boundary cost
   ``u_control.area_q``                   +10.9         +57.1        leaf test, area
   ``g_lane[*].u_lane.product_high_q``    +12.9         +38.7        half-area product
   ``u_control.scaled_cost_q``            +12.6         +50.3        leaf test, C_i times the cost
   ``g_lane[*].u_lane.product_low_q``     +18.4         +32.5        half-area product
   ``scan_out[*]``                        not listed    +56.6        port budget
   ====================================== ============= ============ ====================================

The worst path before repair was the leaf test's product of the area and the leaf factor, and
after repair the lanes' union stage, where the union compare, the extent and the extent sum are
three carry chains in one cycle. That stage, not the cost stage, was also the worst endpoint
before the post-tree repair of release 1.2. The link outputs were above +100 ps.

Change
------

The lanes take the extents and their sum from the registered union, one stage later. The
control's sweep stages, the scratch write and read and the minimum stage follow it, and the drain
after the last prefix pass grows from six to seven cycles. A stage in the cost itself would have
left the union stage as the lanes' worst group. The leaf test's area side takes the extents from
the registered node box and multiplies the area by the leaf factor in two stages. That side is
ready before the winning cost, so the leaf decision keeps its cycle and no speculative leaf item
needs a cancel or a wait.

After the change
----------------

.. table:: Release 1.2.3 against the revision 1.3 stages, engine at 0.909 ns, placed

   ========================================== ====================== ======================
   Figure                                     1.2.3 RTL (de9d1e0)    Stages (3874ac2)
   ========================================== ====================== ======================
   WNS before repair                          -21.7 ps               +13.8 ps
   TNS before repair                          -99.1 ps               0
   WNS after repair                           +16.1 ps               +32.0 ps
   worst group after repair                   lane extent sum        control product_high_q
   synthesized cells, registers               29,366, 5,976          29,038, 6,084
   placed design area                         15,034 um2, 54%        14,990 um2, 54%
   workload run at 1.0 GHz, cycles a task     9,299                  9,382
   workload throughput at 1.0 and 1.1 GHz     110.1 and 121 M/s      109.1 and 119.9 M/s
   ========================================== ====================== ======================

After the change the worst groups after repair are the products of the leaf test and of the
lanes (``u_control.product_high_q`` +32.0, ``g_lane[*].u_lane.product_high_q`` +46.1), the scan
inputs into ``g_lane[*].u_lane.product_high_q`` and ``write_data_q`` (+32.3 and +36.5), the
lanes' cost (+40.6) and the leaf factor's low product (+34.2). ``scan_out`` reads +50.9. The
partition loop to the list SRAM addresses reads +135.9, against +59.2 in the placement before the
change. Equivalence of the placed netlist with the RTL passed, and so did the early sign-off run
on the placed DEF.

Not run: the clock tree, routing and sign-off timing of either RTL, so whether the routed engine
keeps +15 ps at 0.909 ns is not known. The layout stages ran at the flow's fixed eight threads.
The next limits are the 16 by 16 and 16 by 17 bit products, which one more register stage would
split evenly only with carry-save registers.
