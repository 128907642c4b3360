Building and checking
=====================


``make ci`` is the test command. It checks that the committed test cases, bump feed points and
grade design files equal their generators' output, runs the sign-off function checks (lock,
design, testbench, mutants, coverage) on both levels, the lock, design and testbench of the
1.1 GHz grade and the hand-made mutants on one run, takes the engine through placement, proves its netlist equal
to the RTL, runs early sign-off on both levels, holds the placed engine to the floorplan and scan
targets and its pins to the pin order, holds the top's monitor keep-out settings to the
specification, and runs the scan shift and reset simulations, each also on a bad input. The other targets are:

.. code-block:: sh

   make signoff                                # every level to GDS, sign-off at both grades, every own check
   make handoff                                # hand-off views of the routed levels, read back
   make release-digests RELEASE=<name>         # digests of the layouts and the locked copies
   make probe-bench                            # every testbench run with the load probe
   make hand-mutants                           # the hand-made mutants, each must fail the testbench
   make lanes-bench BENCH_LANES=3              # every testbench run with three lanes, on a copy of the RTL
   make LEVEL=bvh_engine spare-image           # routed picture with the spare clusters marked
   make LEVEL=bvh_builder readme-image         # the README's picture of the routed top
   make doc-tables COMMIT=<sha> RELEASE=<name> RUN=<build folder>   # tables of the integration notes
   make LEVEL=bvh_engine place image equiv     # engine through placement
   make LEVEL=bvh_engine gds views level-signoff   # engine to GDS, its views and sign-off
   make LEVEL=bvh_engine GRADE=1100 level-signoff  # the same layout signed off at 1.1 GHz
   make LEVEL=bvh_builder gds level-signoff    # top to GDS and sign-off, engine first
   make scan-shift reset-sim flat-timing shift-timing figures   # own checks (LEVEL=bvh_builder for the top)
   make floorplan-top                          # floorplan targets and keep-out of the top as handed over
   make power-parts                            # power at TT in three parts, from the sign-off runs
   make formal                                 # proofs behind the surviving mutants
   python3 tests/gen_cases.py                  # regenerate the testbench's cases
   python3 scripts/grade_designs.py            # regenerate the 1.1 GHz grade's design files
   python3 scripts/bump_sources.py --output signoff/bvh_builder.bumps.toml   # regenerate the feed points
   python3 model/bvh_model.py                  # throughput estimate of the model

``make signoff`` keeps going past a failing step and fails at the end if any step did. The
layouts repeat exactly at a fixed thread count, which the make include sets to eight.

Sign-off steps and memory
-------------------------

``make signoff`` hands its steps to ``scripts/signoff_steps.py``. The Makefile names each step
together with the earlier steps whose output it reads, and a step becomes ready when those have
ended, passed or failed. A ready step starts only when the recorded peaks of the steps already
running and its own, plus a margin of 4 GiB, fit in the memory free at that moment. The free
memory is ``MemAvailable`` of ``/proc/meminfo`` plus what the running steps hold, because their
peaks are counted in full. A step without a recorded peak runs alone, and waits until the largest
recorded peak fits. A step whose peak cannot fit in the machine at all also runs alone, so that
on a small machine the steps run one after another. A waiting step says so every ten minutes, and
no step is ever repeated.

The margin of 4 GiB is a sixth of the largest peak (23.5 GiB, the top's sign-off). It covers
growth between two samples, the spread between runs (up to 0.3 GiB when the own checks were
measured twice), and the page cache for the files that the steps read, which ``MemAvailable``
counts as free. On an idle machine of 47 GiB the rule starts both engine runs together and keeps
the two top runs apart.

The recorded peaks are in ``flow/signoff_peaks.toml``, with the run that measured them. Every run
samples the resident memory of each step's process tree once a second and writes
``build/signoff_steps/report.txt`` (result, wait, run time, peak, and the largest single
process) and one log a step. ``build/signoff_steps/peaks.toml`` holds the peaks of the steps
that passed, in the format of the recorded file. To measure them again, run every step alone:

.. code-block:: sh

   make signoff SIGNOFF_PEAKS= SIGNOFF_STEPS_OPTIONS="--unrecorded-gb 21"

``--unrecorded-gb`` sets what a step without a record waits for (here 21 GiB plus the margin).
``--free-gb N`` takes ``N`` GiB as the free memory in place of ``MemAvailable``, which shows the
order that a machine of that size would give.
``make handoff`` builds every view for chip integration into ``build/handoff/`` from the routed
databases, lists each file with the command that made it, and reads each view back. It never
rebuilds a level, so build both levels first.
