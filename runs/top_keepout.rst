Monitor keep-out of the top as handed over
==========================================

The requirements reserve a square of 25 x 25 um on the top's north edge, centred a third of the
width from the west edge, for the chip's process and thermal monitor: no cells, macros or M1 to
M7 routing inside it. On the outline of 400 x 413 um the square is x 120.833 to 145.833 um and
y 388.000 to 413.000 um, and the flow's blockage over it, snapped outward to the placement grid,
x 120.798 to 145.854 um and y 387.990 to 413.000 um, the area that the integration notes give.

Before this record the README cited the placed top of ``top_placement.rst`` (commit 03652e4), which
stood on the planned outline of 400 x 395 um with the square 18 um lower. The floorplan check had
a top mode (cells and blockages in the square, aspect, pin sides, engine orientations, channels),
but no make target or CI step ran it, and it looked for the blockages only, not for wires.

Check
-----

``scripts/check_floorplan.py --level bvh_builder --routed --gds`` (``make floorplan-top``, the
``make signoff`` step *top floorplan*, after the top's GDS) reads the top as handed over, the
final stage's DEF and its GDS, after the last stage that adds cells or wires. It reads the
larger of the square and the flow's blockage over it, and

* ``keep_out_blockage``: a placement blockage and a routing blockage on each of M1 to M7 cover
  the square;
* ``keep_out_clear``: no component (cell, tap, fill, spare, macro) overlaps it and no pin lies in
  it;
* ``keep_out_wires``: no wire, via or patch of NETS or SPECIALNETS on M1 to M7 or their cut
  layers overlaps it. Wires take their width from the technology LEF or the net's non-default
  rule, and ordinary wires their half-width end extension; vias take their shapes from the
  technology LEF or the DEF's VIAS (VIARULE arrays included). A statement that can't be read
  fails the item;
* ``keep_out_gds``: the GDS, read through the layer map of the platform's KLayout technology
  file, has no shape on M1 to M7 or V0 to V7 in it, over the whole hierarchy.

Shapes on M8 and M9 are not judged: the builder's power straps cross the square there, as the
integration notes say. CI builds no top layout, so ``ci-floorplan`` holds the flow's settings:
the floorplan file's size (25 um), centre (a third of the width, within a site) and layers (M1
to M7), the rectangle that the plan's own function lays (covers the square, touches the north
edge, at most a site wider and a row lower), the engine array's margin below the north edge (at
least the keep-out's depth), and the macro stage's placement blockage and obstruction on each
keep-out layer.

Faults of the top mode
----------------------

The first run of the top mode failed two items that were faults of the check, not of the layout:

.. code-block:: text

   FAIL floorplan_bvh_builder_utilization: 75.8% (cells 4104 um2, macros 121058 um2, core 165123 um2), target 54% within 4%
   FAIL floorplan_bvh_builder_engine_orientation: {'u_engine0': 'N', 'u_engine1': 'N', 'u_engine2': 'FS', 'u_engine3': 'FS'}, north row R0 and south row MX

The 54% target is the partition's; the top's outline follows from the engines and has no
utilization target, so the top's figure is now printed as INFO and not judged. The orientation
item took the north row as the engines whose lower edge lies above the die's middle; on the
413 um outline the north row's lower edge (201 um) lies below it (206.5 um). The rows now come
from the engines' own places, and the item asks for N in the north row and FS (MX) in the south.

Runs
----

.. table:: Top floorplan check (every other item passes too)

   =========================================== ============ ============ ============ ============
   Top                                          blockage     clear        wires        GDS
   =========================================== ============ ============ ============ ============
   clean rebuild of 0e663b6, ``make signoff``   PASS         PASS, 0      PASS, 0 of   PASS, 0
   at 81f6a81 (step *top floorplan*)                         inside       1,554,096    shapes
   release 1.3, rebuilt from 13e1fd0 (DEF and   PASS         PASS, 0      PASS, 0 of   PASS, 0
   GDS digests equal to the release's)                       inside       1,568,911    shapes
   =========================================== ============ ============ ============ ============

.. code-block:: text

   PASS floorplan_bvh_builder_keep_out_blockage: square (120.833, 388.000, 145.833, 413.000): placement blockage covers it, routing blockages cover it on M1 to M7
   PASS floorplan_bvh_builder_keep_out_clear: region (120.798, 387.990, 145.854, 413.000): 0 cells or macros, 0 pins inside
   PASS floorplan_bvh_builder_keep_out_wires: 21791 routed nets of 21792, 1554096 wires, vias and patches read, 0 on M1 to M7 or their vias inside (120.798, 387.990, 145.854, 413.000)
   PASS floorplan_bvh_builder_keep_out_gds: build/bvh_builder/final.gds cell bvh_builder: 0 shapes on M1 to M7 or V0 to V7 inside (120.798, 387.990, 145.854, 413.000)

The one net without routing is ``_11003_``, which has a single pin. Nothing lay inside the
square, so no layout changed. Neither top had been read for wires in the square before.

Bad inputs
----------

.. table:: Bad inputs of the keep-out checks

   ============================================== =============================== ===========================
   Bad input                                      Fails                           Run by
   ============================================== =============================== ===========================
   final DEF with buffer ``_13590_`` moved to     ``keep_out_clear``              ``make checks-bad-inputs``
   (133.333, 400.500) um
   final DEF with an M3 wire of 10 um through the ``keep_out_wires``              ``make checks-bad-inputs``
   square added to net ``_00001_``
   final GDS with an M3 box of 0.018 x 10 um in   ``keep_out_gds``                ``make checks-bad-inputs``
   the square
   floorplan file with the centre at half the     ``keep_out_setting_centre`` and ``make ci``
   width                                          ``keep_out_setting_place``
   macro stage without the per-layer obstructions ``keep_out_setting_blockages``  ``make ci``
   ============================================== =============================== ===========================

Not read
--------

The engines' own layouts are read only as part of the top's GDS; no engine overlaps the square.
The released ECO layouts of 1.2.1 and 1.2.3 were not rebuilt or read. The settings check reads the
macro stage's Tcl as text, so it holds that the stage asks for the blockages; that the stage lays
them is what the routed check's ``keep_out_blockage`` reads.
