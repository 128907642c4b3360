Building and checking
=====================


``make ci`` is the test command. It checks that the committed test cases, bump feed points and
grade design files equal their generators' output, runs the sign-off function checks (lock,
design, testbench, mutants, coverage) on both levels, the lock, design and testbench of the
1.1 GHz grade and the hand-made mutants on one run, takes the engine through placement, proves its netlist equal
to the RTL, runs early sign-off on both levels, holds the placed engine to the floorplan and scan
targets and its pins to the pin order, and runs the scan shift and reset simulations, each also
on a bad input. The other targets are:

.. code-block:: sh

   make signoff                                # every level to GDS, sign-off at both grades, every own check
   make handoff                                # hand-off views of the routed levels, read back
   make release-digests RELEASE=<name>         # digests of the layouts and the locked copies
   make probe-bench                            # every testbench run with the load probe
   make hand-mutants                           # the hand-made mutants, each must fail the testbench
   make LEVEL=bvh_engine spare-image           # routed picture with the spare clusters marked
   make LEVEL=bvh_builder readme-image         # the README's picture of the routed top
   make doc-tables COMMIT=<sha> RELEASE=<name> RUN=<build folder>   # tables of the integration notes
   make LEVEL=bvh_engine place image equiv     # engine through placement
   make LEVEL=bvh_engine gds views level-signoff   # engine to GDS, its views and sign-off
   make LEVEL=bvh_engine GRADE=1100 level-signoff  # the same layout signed off at 1.1 GHz
   make LEVEL=bvh_builder gds level-signoff    # top to GDS and sign-off, engine first
   make scan-shift reset-sim flat-timing shift-timing figures   # own checks (LEVEL=bvh_builder for the top)
   make power-parts                            # power at TT in three parts, from the sign-off runs
   make formal                                 # proofs behind the surviving mutants
   python3 tests/gen_cases.py                  # regenerate the testbench's cases
   python3 scripts/grade_designs.py            # regenerate the 1.1 GHz grade's design files
   python3 scripts/bump_sources.py --output signoff/bvh_builder.bumps.toml   # regenerate the feed points
   python3 model/bvh_model.py                  # throughput estimate of the model

``make signoff`` keeps going past a failing step and fails at the end if any step did. The
layouts repeat exactly at a fixed thread count, which the make include sets to eight.
``make handoff`` builds every view for chip integration into ``build/handoff/`` from the routed
databases, lists each file with the command that made it, and reads each view back. It never
rebuilds a level, so build both levels first.
