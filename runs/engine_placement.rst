Engine placement on the planned outline
=======================================

The engine was placed on the plan's outline of 156 x 176 um with the seven SRAMs in one row
along the north edge, in the order x0, x1, y0, scratch, y1, z0, z1, each pair facing its pins
into a shared channel and every macro flipped so that its address pins are at the south end.
The flow ran floorplan, macros, pins, power grid, taps, scan flop swap, timing-driven global
placement, scan stitch, and repair with legalization (``make LEVEL=bvh_engine place``).

Three lanes
-----------

The first run, with three lanes, reached +45.5 ps after repair at 58% utilization (15,483 um2
over a core of 26,575 um2). That is over the 54% the outline is sized for, before the clock tree
and hold buffers. Its four scan chains held 1,606 to 1,607 flops each.

Two lanes
---------

With two lanes (commit 03652e4) the engine has 5,976 scan flops in six chains of 996.

.. table:: Engine, two lanes, commit 03652e4

   =============================== ===============
   Figure                          Value
   =============================== ===============
   WNS after global placement      +4.7 ps
   WNS after repair                +44.9 ps
   TNS after repair                0
   utilization                     56.0%
   SLVT share after repair         about 21%
   worst input path slack          +207.9 ps
   worst output path slack         +141.3 ps
   =============================== ===============

The worst paths after repair are in the leaf decision (``u_control.product_low_q``,
``u_control.leaf_margin_q``) and in the lanes' cost stage (``g_lane[1].u_lane.cost_q``), all
near +45 ps.

The partition loop was reported by name, from the predecoded local ID register beside the bitmap
to the other bank's address pins::

    Startpoint: u_writer_x.local_low_q[1]
    ... tag lookup (OA332, AND4, AO32, OA21, OA211, AND5), pointer select (AO32)
    Endpoint: u_list_x0.u_macro addr_in
    166.2   slack (MET)

The other list SRAMs' loops have +170 to +177 ps.

Findings
--------

* The logic fills the west four fifths of the band and leaves the east edge, where the link pins
  are, nearly empty. The output registers sit away from their pins and use 270 ps of the 420 ps
  inside the output budget. Nothing yet holds port registers near their pins.
* At 56% before the tree and hold repair, the outline will need to grow a little to be at 54%
  placed after repair. The outline is fixed at RTL freeze.
* SLVT is at about 21% after repair, near the 25% cap, which no check holds yet.

Not run: clock tree, hold, routing, extraction and every sign-off check that needs them.
