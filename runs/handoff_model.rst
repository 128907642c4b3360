Hand-off read-back at the task inputs
=====================================

The hand-off of release 1.3 (clean rebuild of commit 13e1fd0) ended HANDOFF CHECK OPEN. The
builder's timing model read 3.7 to 3.8 ps less setup slack than its netlist with extraction at
``task_config``, ``task_valid`` and ``task_last``, against the read-back's tolerance of 3 ps,
which stays:

.. code-block:: text

   OPEN handoff_model_setup: 579 ports with a setup path in both, largest gap 3.8 ps at task_config (1168.8 ps through the model, 1172.6 ps through the netlist), 3 beyond 3 ps, 0 with a path on one side only

Cause
-----

The worst setup path of each of the three inputs ends at ``u_dispatcher.task_ready``, through
the closing gate (``task_valid & task_ready & task_last & ~task_config``, the AND4 ``_20507_``),
the slew repeater ``load_slew4043`` and the synchronous reset gate. The fourth input of the
closing gate is the net ``task_ready`` itself, which the inverter ``_13719_`` drives to the
output port and to ``_20507_/D`` and ``beat_ready``. The gate's output slew is the worst over its
inputs, so the load at the ``task_ready`` port sets the slew through the rest of the path. The
path of a falling ``task_valid`` to its port register ``beat_valid`` in the early task group
reads 1186.1 ps through the model and the netlist, and every ``task_data`` input is within 0.1 ps, so the task group's
clock is not involved.

A Liberty check can't depend on an output's load. The model's input checks equal the netlist's
with the ``task_ready`` port at the largest load of its output tables, 46.08 fF (the inverter's
``max_capacitance``), as the netlist timed with the top's slow SPEF read again after each load
shows:

.. table:: Setup slack at the inputs against the load at the ``task_ready`` port, slow corner

   ============== ============ ============ ==================== ============================
   Load           task_config  task_valid   Slew at _20507_/D    Source
   ============== ============ ============ ==================== ============================
   0 fF           1173.8 ps    1182.7 ps    25.3 ps              netlist
   8 fF           1172.6 ps    1181.4 ps    144.5 ps             netlist, as the read-back
   20 fF          1171.1 ps    1180.0 ps    324.1 ps             netlist
   46.08 fF       1168.7 ps    1177.6 ps    714.5 ps             netlist
   any            1168.8 ps    1177.7 ps                         model
   ============== ============ ============ ==================== ============================

The characterization itself is sound. The writing session reads the slow corner alone, with no
driving cell, and gives the same arrival (189.9 ps), clock latency (388.6 ps) and setup time
(26.1 ps) on that path as the netlist. Written without parasitics, where the slew at the gate
is small, the model met the same session's timing to 0.0 ps.

``node_valid`` shares its net the same way (with ``rebuffer682`` into the node FIFO's logic),
which gave the largest hold gap, 2.2 ps. The dispatcher's RTL is the same in release 1.2.2, which
read at most 1.3 ps. No layout of 1.2.2 was at hand, so why the gap was smaller there was not
read.

Fix
---

The detailed placement stage puts a dont_touch ``BUFx2`` at the pin of each output port whose net
also feeds logic inside, so that the port's net holds the port and the buffer alone. It runs
before the stage's repairs, so global placement stays as it was without the buffers. The top gets
two (``task_ready_port_buffer``, ``node_valid_port_buffer``). The engine has no such port, so its
stage is unchanged. The cell count takes these buffers into the port buffer class. The read-back
gained the item ``top_output_nets``, which fails on an output net of the routed top that holds
more than its driver (on release 1.3's DEF it lists ``task_ready`` and ``node_valid``).

The first version inserted the buffers at the port register stage (commit 35f3fa8). That moved
the whole global placement, and the rebuild took more clock, hold and repair cells and lost
setup (run A below), so the buffers moved to detailed placement (commit 5b76b90, run B). Run B
was made once from a copy of commit 54fa4d5 with that stage's edit and once from commit 5b76b90,
and both gave the same DEF and GDS, byte for byte.

Result
------

Each run took release 1.3's top from the stage that changes to GDS on four threads, with the
engine and its views of release 1.3, and then ran ``make handoff`` on it. The control run, the
flow of release 1.3 from the port register stage on four threads, gave a DEF equal to the
release's, byte for byte.

.. table:: Hand-off read-back and flow figures of the top, setup at SS at 909 ps, hold at FF

   ================================ ================ ================ ================
   Figure                           release 1.3 and  run A, port      run B, detailed
                                    control          register stage   placement stage
   ================================ ================ ================ ================
   gap at task_config               3.8 ps           0.0 ps           0.0 ps
   gap at task_valid                3.7 ps           0.0 ps           0.0 ps
   gap at task_last                 3.7 ps           0.0 ps           0.1 ps
   largest setup gap                3.8 ps           1.3 ps           1.4 ps
                                    (task_config)    (scan_out[3])    (scan_out[5])
   largest hold gap                 2.2 ps           0.8 ps           0.7 ps
                                    (node_valid)     (scan_out[11])   (scan_out[21])
   ``top_output_nets``              2 shared nets    none             none
   read-back verdict                OPEN (FAIL once  PASS             PASS
                                    the row goes)
   flow setup                       +60.1 ps         +45.6 ps         +75.7 ps
   flow hold                        +11.2 ps         +11.1 ps         +12.0 ps
   leaf changes, routed trim        56               186              44
   top's own cells                  21,306           23,344           22,139
   hold buffers                     3,971            4,743            4,146
   repair cells                     1,642            2,494            2,313
   clock cells                      1,124            1,537            1,157
   ================================ ================ ================ ================

The gaps at the three inputs are gone in both runs, and the read-back passes with the same 3 ps.
The other figures of runs A and B differ from release 1.3's by more than two buffers can cause.
In run B, detailed placement came out nearly as in 1.3 (the same 1,141 slew buffers), and the
difference starts in the timing repair stage. The global route stage's setup repair added 732
buffers there, which it did not in 1.3. The hold and repair cells of the next rebuild must be
read again against release 1.3's.

With ``signoff/pending`` empty, the control run's read-back fails on ``model_setup`` and
``top_output_nets``, and run B's passes.

Timing views by corner
----------------------

Every timing view of both levels is written in a session that reads one corner. The engine's
views rules and the hand-off write each corner in a router session of its own from the
constraints without ``set_driving_cell``, and the builder's session of a corner reads the
engine's model of that corner. The models of release 1.3 show it: the clock-to-output of the
engine's ``out_data[10]`` is 526.2, 366.2 and 276.2 ps at the slow, typical and fast corner, and
the builder's ``scan_out[18]`` 775.7, 573.4 and 460.4 ps. The read-back gained the item
``LEVEL_corner_order``, which holds every output's clock-to-output at slow > typical > fast. It
fails on a copy of the views whose fast builder model is the slow one.

Not checked
-----------

* No sign-off run, figures check, flat timing check or shift timing check ran on runs A and B,
  so the top's register spread, the group leads and the flat hold at FF of this change are not
  read. The read-back's flat session at SS read a worst hold of +13.6 ps in run B against
  +21.4 ps in release 1.3 (a figure only).
* The engine was not rebuilt. Its stage inserts no buffer, because at its spares stage only its
  ``scan_out`` nets, which the stage leaves out, share a net with logic.
* The layouts are not release builds, which run on eight threads.
