Runs
====

Each run that decided something has a record in this folder. Figures come from the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty. Before the clock tree the clocks
are ideal and the wires are estimated from placement, so hold is not judged yet. Nothing has been
routed, so no DRC count exists.

.. table:: Runs

   ===================== ========= ================ ========= ======== ======= ================= ===== ================ =========================================
   Run                   Commit    Stage reached    WNS ps    TNS ps   Hold    Overflow          DRC   Area             Record
   ===================== ========= ================ ========= ======== ======= ================= ===== ================ =========================================
   engine, LANES = 3     before    placed, repaired +45.5     0        not run not routed        none  15,483 um2, 58%  ``engine_placement.rst``
                         8433cfa
   engine, LANES = 2     03652e4   global placement +4.7      0        not run not routed        none                   ``engine_placement.rst``
   engine, LANES = 2     03652e4   placed, repaired +44.9     0        not run not routed        none  14,899 um2, 56%  ``engine_placement.rst``
   top                   03652e4   global placement -23.9     -77      not run not routed        none                   ``top_placement.rst``
   top                   03652e4   placed, repaired +61.8     0        not run 4,878 at global   none  3,533 um2 own    ``top_placement.rst``
                                                                               route
   ===================== ========= ================ ========= ======== ======= ================= ===== ================ =========================================

The area is the design area that the placer reports (standard cells, taps and macros) with the
utilization of the core. The top's own area excludes the engines and SRAMs.

Records
-------

* ``first_synthesis.rst``: the cell counts with two and three lanes, and the choice of two.
* ``engine_placement.rst``: the engine on the planned outline, with three and then two lanes.
* ``top_placement.rst``: the top on the planned outline with the placed engine's views.

Pictures: ``bvh_engine_placed.png`` and ``bvh_builder_placed.png`` (placed and repaired, supply
grid hidden).
