Setup and slew repair
=====================

Release 1.0 placed 14,805 setup and slew repair cells and 3,798 slew repeaters over all levels
(record *Placed cells by class*). Each repair cell of the 1.0 rebuild and of the new engine was
traced to the stage database in which it first appears, and to the net it sits on, and the
stages were run again from their databases with one setting changed at a time (on global routes,
not routed).

Where the repairs sit
---------------------

.. table:: Repair cells by the stage that inserted them, 1.0 rebuild

   ========== ====================== ============================= ================== ==================
   Level      global placement       detailed placement            after the tree     global route
   ========== ====================== ============================= ================== ==================
   engine     1,905 rebuffer         291 rebuffer, 280 remap,      220 rebuffer       446 rebuffer,
                                     33 slew repeaters                                137 remap
   top        1,291 rebuffer         1,101 slew repeaters, 151     79 remap, 44       2,559 slew
                                     rebuffer, 34 other            rebuffer, 6 slew   repeaters, 71
                                                                   repeaters          long-wire, 19 remap
   ========== ====================== ============================= ================== ==================

Most ``remap`` cells are logic that the repair rebuilt, not buffers. In the engine the repairs
sit on the SRAM read registers' fanout to the lanes, the record output and the bitmap (967), on
high-fanout selects, the reset and the tag writes (842), on the write registers' way to the SRAM
pins (416) and on the load bus port registers' way from the south pins to the write registers,
132 um on average (307). In the top they sit on the load bus to the four engines (2,578, a median
of 3 a bit to the west engines and 6 to the east ones), on the merge (1,290), the dispatcher and
staging (696) and the engine scan and reset pins (228).

Margins at each stage: no constraint sets a slew, capacitance or fanout limit, so the cells'
own limits hold (320 ps slew). Setup is repaired to 0 at placement and after the tree, to 0 at
the engine's global route and to 150 ps at the top's.

Causes and fixes
----------------

.. table:: Repairs that a setting, a margin or a placement causes

   ================================== ========== ================================================= ======================
   Cause                              Cells, 1.0 Evidence                                          Taken
   ================================== ========== ================================================= ======================
   Setting: slew repair at the top's  2,630      Before that repair no net broke a cell limit      yes: the repair is
   global route                                  (worst slew 310 of 320 ps). It buffered 2,603     left out; the ECO
                                                 nets that pass over or into the engines for a     stage repairs any
                                                 rule of the router's own, and setup fell from     limit that the
                                                 -7.2 to -112.9 ps until 4,086 resizes won it back extraction breaks
   Margin: the top's 150 ps setup     40 repair  Tried at 50 ps on the working layouts: 40 fewer   no: kept, it costs
   margin at global route             cells      repair cells, 148 more slew repeaters, 48 fewer   almost no cells
                                                 hold buffers, setup +61.6 against +141.9 ps
   Margin: the engine's global-route  583        Sizing alone reached +1.6 ps; the buffers bought  by the new clock: the
   buffering in 1.0                              the router's own aim of under 10 ps               new engine reaches
                                                                                                   +13 by sizing and
                                                                                                   adds none there
   Placement: x write registers       about 160  They stand 66 to 75 um from the x SRAMs' write    not tried
                                                 pins, against 20 to 46 repeaters for y and z
   Placement: staging SRAM z launch   95         58 registers over 60 um from the read pins        not tried
   registers
   Placement: the top's scan order    622        Scan links run a median 67 um while the working   not tried
                                                 loads are a median 1 um away
   Timing-driven global placement     3,196      Without it the engine lost 396 buffers but        no: it only moves
                                                 gained 921 rebuilt logic cells, setup 3.0 against the work
                                                 4.7 ps
   ================================== ========== ================================================= ======================

The rest follows from the floorplan (the load bus's 110 to 380 um runs, the engine's 132 um from
its load pins to the write registers) or from fanout in the frozen RTL.

Setup margin at SS, before and after
------------------------------------

.. table:: Setup at SS, sign-off

   ============ ============ ============
   Level        1.0          1.1
   ============ ============ ============
   bvh_engine   +26.5 ps     +29.2 ps
   bvh_builder  +150.7 ps    +183.8 ps
   ============ ============ ============

No margin was given up for cells. The engine's repair cells rose in the clean rebuild while its
synthesized cells in place fell (27,890 to 27,262): the repair rebuilt more logic there, and the
engine as a whole placed 1,202 fewer cells. Why the repair rebuilt more was not read. The top
lost 2,601 slew repeaters with the slew repair at global route left out, and no limit broke on
the extraction (the ECO stage found no slew, load or fanout to repair, and sign-off's electrical
check passed). The engine's setup is set by its port paths (``scan_out`` and
the link outputs), whose output budgets and hold padding share one window, and by the lanes'
cost paths.

.. table:: Repair cells, 1.0 against 1.1 (clean rebuilds)

   ========================================== =========== =========== ============ ============
   Class                                      engine 1.0  engine 1.1  top 1.0      top 1.1
   ========================================== =========== =========== ============ ============
   setup and slew repair                      3,279       3,997       1,689        1,781
   slew repeaters                             33          29          3,666        1,065
   ========================================== =========== =========== ============ ============

Not checked: the variants above were judged on global routes, not routed or signed off; the
placement fixes and a scan reorder were not tried.
