Sign-off steps within the machine's memory
==========================================

In the clean rebuild of release 1.3, ``make signoff`` ran its thirteen steps one after another,
but two of them ran both grades of a level side by side with ``make -j 2``. The top's run at
1.1 GHz was killed by the out-of-memory killer 166 s into its run, beside the top's base run and
a CI run on the same machine, and was repeated by hand. Nothing in the loop knew how much memory
a step takes or how much was free.

Fix
---

``make signoff`` now hands its steps to ``scripts/signoff_steps.py`` (commit 2a8f91d, with later
refinements up to e6b77eb). Each grade's sign-off run is a step of its own, so there are fifteen
steps, and the Makefile names for each step the earlier steps whose output it reads. A step
starts only when the recorded peaks of the running steps and its own, plus 4 GiB, fit in
``MemAvailable`` plus what the running steps hold. A step without a recorded peak runs alone. The
top's sign-off steps call make with ``-o`` on the engine's sign-off report, so that a failed
engine run is not repeated inside them. The rule and its margin are described in the build
guide, and the peaks are kept in ``flow/signoff_peaks.toml``.

Peaks
-----

The peaks were measured in one ``make signoff`` run at commit 2a8f91d with ``THREADS=8``, on
copies of the routed layouts of release 1.3 (the clean rebuild of 13e1fd0), with no recorded
peaks, so that every step ran alone. Each step waited for 25 GiB of ``MemAvailable``
(``--unrecorded-gb 21`` and the margin), because other runs shared the machine. All fifteen steps
passed, and the four sign-off runs gave the verdicts and figures of the release's clean rebuild
(setup +25.5 and +24.5 ps in the engine, +170.9 and +79.9 ps in the top):

.. code-block:: text

   SIGNOFF PASS bvh_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvh_engine_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvh_builder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bvh_builder_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 0 of 15 steps failed

.. table:: Steps measured alone, commit 2a8f91d, THREADS=8, release 1.3 layouts

   =========================== ========= =========== ===================
   Step                        Minutes   Peak GiB    Largest process GiB
   =========================== ========= =========== ===================
   engine to GDS and views     0.0       not taken   not taken
   engine sign-off             11.5      19.1        7.1
   engine sign-off at 1.1 GHz  13.3      18.6        5.5
   top to GDS                  0.0       not taken   not taken
   top sign-off                29.1      23.4        12.5
   top sign-off at 1.1 GHz     30.0      21.5        12.6
   engine scan shift           0.1       1.0         0.5
   top scan shift              0.2       3.7         2.0
   reset simulation            0.2       0.5         0.2
   flat timing                 1.2       0.9         0.9
   shift timing                0.4       1.1         1.1
   figures                     0.6       0.8         0.8
   bad inputs                  2.0       0.8         0.8
   hand-made mutants           2.1       0.7         0.5
   load probe bench            0.3       0.5         0.5
   =========================== ========= =========== ===================

The peak is the sum of the resident memory of every process of the step, sampled each second.
The sign-off runs start several tools at once, so their peak is well above that of their largest
process. The recorded file rounds each peak up to a tenth of a GiB.

Order on this machine
---------------------

With these peaks and an idle machine (46 GiB available of 47), the rule lets both engine runs
start together (41.9 GiB needed) and keeps the two top runs apart (49.0 GiB needed). The own
checks start beside the top's base run. The test option ``--free-gb`` shows the refusal, with the
two top runs as stand-ins (``sleep 3``) and 40 GiB free:

.. code-block:: text

   signoff: top sign-off started (recorded peak 23.5 GiB, 27.5 GiB needed with the running steps, 40.0 GiB free, ...)
   signoff: top sign-off at 1.1 GHz waits: needs 49.0 GiB with the running steps, 40.0 GiB free
   signoff: top sign-off passed after 0.1 min, peak 0.0 GiB
   signoff: top sign-off at 1.1 GHz started (recorded peak 21.5 GiB, 25.5 GiB needed with the running steps, 40.0 GiB free, ...)

With 60 GiB free the same two steps start together. With 20 GiB, less than any sign-off run
needs, every sign-off step runs alone, one after another, and the light steps run after them.

.. table:: Release 1.3's clean rebuild against the scheduled steps

   ================================= ==================================== ====================================
   Figure                            1.3 clean rebuild                    Scheduled steps
   ================================= ==================================== ====================================
   steps                             13, each grade pair under make -j 2  15, one run a step
   start rule                        none                                 recorded peaks and 4 GiB in free
   top runs at both grades           side by side, one killed             never together below 49 GiB free
   steps repeated                    one, by hand                         none
   own checks                        7.1 min, one after another           2.0 min side by side
   ================================= ==================================== ====================================

The own checks were also run side by side through the scheduler on the same layouts with the
recorded peaks, and all nine passed in 2.0 minutes with the same peaks to within 0.3 GiB.

Not checked
-----------

* The two layout steps found their layouts up to date, so their peaks were not taken. They have
  no record and run alone until a clean rebuild measures them.
* No whole ``make signoff`` from a clean checkout has run with the recorded peaks. The machine
  was shared, so no two sign-off runs were started together for real. The order above comes
  from stand-in commands and from the nine own checks.
* The samples are one second apart, so a shorter burst can exceed the recorded peak. The margin
  is meant to cover it, and the sum of resident memory counts shared pages once for each process,
  which overstates the peaks.
