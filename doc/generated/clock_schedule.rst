.. Written by scripts/clock_schedule.py from flow/bvh_builder/clock_schedule.toml

.. table:: Top clock schedule, leads ahead of the mean of the strip and channel registers

   ============== ========================================= ==================== ========= =======================================================================
   Group          Sinks                                     Lead at SS / FF      Tolerance Reason
   ============== ========================================= ==================== ========= =======================================================================
   top            the strips and channel halves             +0 / +0 ps           5 ps      reference of the other groups
   gated          each clock gate's registers there         +0 / +0 ps           10 ps     clocked with their group
   engines        each engine's registers, by its view      +16 / +16 ps         3 ps      padding off the load bus and scan_in
   task           beat_data and the staging write registers +28 / +15 ps         5 ps      padding off the task inputs' 0 ps minimum
   srams west     the staging SRAMs                         +70 / +48 ps         10 ps     50 ps SRAM input hold against the task group
   srams east     the node FIFO's SRAM                      +35 / +28 ps         10 ps     50 ps SRAM input hold against its writers
   credit west    drivers of the west engines' out_credit   -28 / +0 ps          12 ps     trail the engines for their 20 ps input minimum
   credit east    drivers of the east engines' out_credit   -28 / +0 ps          12 ps     trail the engines for their 20 ps input minimum
   link u_engineN capture of engine N's link outputs        +18.0 / +17.5 over N 3 ps      link outputs held within their budget flat, derate on the unshared path
   ============== ========================================= ==================== ========= =======================================================================

The link groups are fed from the trunk's centre. Each port group, with its tolerance, stays within 40.45 ps of the mean, 5 ps inside 5% of 909 ps.
