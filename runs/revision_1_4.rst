Revision 1.4
============

Revision 1.4 is a layout revision of release 1.3. The RTL and netlists, the outline, the macro
places, the pin sides and order, the engine's port budgets of both grades and every constraint
value stay, and one layout closed at 909 ps serves both grades. The revision schedules the top's
clock, adds a leakage recovery stage after routing, removes the gap of the builder's timing model
at the task inputs and fits ``make signoff`` into the machine's memory. The figures of release 1.3
that it is measured against are in the record *Facts of release 1.3 ahead of revision 1.4*.

Changes
-------

* Clock schedule. Every clock group of the top has a lead at SS and FF and a tolerance in
  ``flow/bvh_builder/clock_schedule.toml`` (specification, section *Clock schedule*). The link
  groups' lead is set at FF from the derate on the clock path that a group and its engine don't
  share, 17.5 ps, and the schedule is checked to fit 40.45 ps at both corners before the clock
  stage runs. The figures check holds every group and gated tree of the routed top to it.
* Clock stage. The clock gates' trees are built in LVT with the gate at the centre of its
  registers, the layout is detail-routed once in the stage to read each group's offset from the
  global routes, and the groups are set on that reading. The routed trim corrects each engine
  branch, link group and credit group once (record *Top clock of revision 1.4*).
* Leakage recovery. A stage between the routed ECO and the final stage moves SLVT cells to LVT
  and LVT cells to RVT on the same footprint where setup at SS keeps 15 ps in the engine and
  97 ps in the flow's reading of the top, and hold, slew and load stay met (record *Leakage
  recovery after routing*).
* Hand-off. The detailed placement stage puts a buffer at each output port whose net also feeds
  logic inside (``task_ready`` and ``node_valid``), which removes the model's 3.8 ps gap at the
  task inputs (record *Hand-off read-back at the task inputs*).
* Build. ``make signoff`` starts each step only when the recorded memory peaks of the running
  steps and its own fit in the free memory with 4 GiB to spare (record *Sign-off steps within the machine's memory*).
  The specification's three-lane cycle figures are measured again on the RTL of release 1.3.

Clean rebuild
-------------

From a clean checkout of commit 4d2bc20, ``make signoff`` on eight threads rebuilt both levels
once, with nothing else on the machine, and no step was repeated:

.. code-block:: text

   SIGNOFF_RESULTS

The figures below come from that build unless a row names another. Power, IR drop and paths
through an SRAM rest on the typical-only SRAM model and are estimates.

Clock schedule
--------------

.. table:: Top clock groups against the schedule, routed and extracted (flow's extraction), lead ahead of the top's mean in ps

   ================= ============== ============== ================ ================
   Group             1.3 SS / FF    1.4 SS / FF    Target SS / FF   Tolerance
   ================= ============== ============== ================ ================
   west              +4.3 / +7.2    +2.9 / -0.3    0 / 0            5
   east              -0.5 / -3.6    -1.1 / -0.0    0 / 0            5
   channel west      -1.3 / +16.1   -2.1 / -4.6    0 / 0            5
   channel east      -6.8 / -2.3    -1.9 / +0.8    0 / 0            5
   gated trees       -21.0 to +12.3 -5.3 to +4.4   0                10
   engines west      +17.6 / +20.0  +11.1 / +8.1   +16 / +16        3
   engines east      +16.0 / +18.8  +20.6 / +14.2  +16 / +16        3
   task              +32.4 / +17.1  +18.1 / +4.7   +28 / +15        5
   srams west        +70.2 / +48.2  +77.9 / +46.2  +70 / +48        10
   srams east        +32.8 / +28.5  +40.5 / +28.9  +35 / +28        10
   credit west       -46.1 / -2.4   -28.1 / +0.2   -28 / 0          12
   credit east       -26.7 / -1.0   -24.3 / -7.8   -28 / 0          12
   link u_engine0    +16.6 / +17.6  +13.8 / +15.3  +18.0 / +17.5    3 (over engine)
   link u_engine1    +16.7 / +16.1  +15.0 / +16.1  +18.0 / +17.5    3 (over engine)
   link u_engine2    +18.8 / +18.8  +17.9 / +19.1  +18.0 / +17.5    3 (over engine)
   link u_engine3    +18.3 / +16.0  +16.3 / +16.5  +18.0 / +17.5    3 (over engine)
   ================= ============== ============== ================ ================

The top's registers outside the early groups arrive over 23.2 ps at SS and 25.2 ps at FF (release
1.3: 40.0 and 37.8). The earliest task register leads the top's mean by 28.7 ps at SS and the
earliest link register by 37.7 ps, within 40.45 ps. The engines, the task group and the link
groups of ``u_engine0`` and ``u_engine1`` stay outside their tolerance, which ``signoff/pending``
lists with its cause.
