# Gordonia-BVH

Gordonia-BVH is a sweep-SAH BVH builder in ASAP7 at 1.0 GHz. It takes tasks of up to 256
presorted primitives on a 384-bit stream, builds each task's binary BVH with the exact sweep
surface area heuristic in one of four engine partitions, and sends the nodes and primitive
references as a 128-bit node stream to the memory writer. The top level `bvh_builder` holds the
dispatcher, a staging buffer, the load bus, the output merge and a node FIFO, and places the
hardened partition `bvh_engine` four times. The design has 32 SRAM macros.

![Top level after placement](runs/bvh_builder_small.png)

The design is not signed off. It is placed at both levels; clock trees, routing and the whole
sign-off run come next.

## Targets and results

Figures are from the runs named, at commit 03652e4 unless the run says otherwise. Placement
figures use ideal clocks and wires estimated from placement, so they are estimates until the
design is routed and extracted.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock, engine | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +44.9 ps after placement and repair | `runs/engine_placement.rst` |
| Clock, top | as above | +61.8 ps after placement and repair | `runs/top_placement.rst` |
| Partition loop | one cycle | one cycle, +166.2 ps at placement | `runs/engine_placement.rst` |
| Load latency | at most 6 cycles | 4 cycles on every engine | testbench and RTL simulation |
| Throughput | at least 160 M primitives/s | **110.1 with two lanes (open)**; 160.9 with three | workload run, `runs/first_synthesis.rst` |
| Engine cells | about 26,000 | 28,722 with two lanes | `runs/first_synthesis.rst` |
| Top's own cells | about 14,000 | 12,938 | `runs/first_synthesis.rst` |
| SRAM macros | 32 | 32 | netlists |
| Engine utilization | 54% placed | 56.0% before the clock tree | `runs/engine_placement.rst` |
| Top outline | near-square, at most 1.2:1 | 400 x 395 um (1.01) | `runs/top_placement.rst` |
| Channels | at most 12 um | 11.6 and 11.9 um | `runs/top_placement.rst` |
| Keep-out | no cells, macros or M1 to M7 | clear, blocked | `runs/top_placement.rst` |
| Scan chains | under about 1,200 flops | six of 996 in each engine, six of 1,000 in the top | layout chain files |
| SLVT share | at most 25% | about 21% in the engine after repair | `runs/engine_placement.rst` |
| Hold at SS and FF, shift at 100 MHz | met | not run | |
| Static IR drop | 3% per rail, 0.5% engine and 2.5% top | not run | |
| Flat timing at the engine ports | no worse than budget | not run | |
| DRC and LVS | clean | not run | |

## Closed and open

Closed: the specification, interface and design review; the reference model; the full RTL
at full size with two lanes; the testbench (eleven runs, every word checked against the model)
with mutants above the bars; constraints by mode for both levels; the engine flow through
placement with its equivalence proof; the top's floorplan through placement; early sign-off of
both levels.

Open, as listed in `signoff/pending` and the run records:

- The throughput goal of 160 M primitives/s is missed with two lanes (110.1). Two lanes were
  chosen because their cell count is nearest the plan; three lanes measure 160.9.
- The top's vertical channel overflows at global route (97% of M3 at the worst cut, 130% at the
  channel crossing), and the plan's fallback band under the south row does not exist in this
  outline.
- Mutant survivors still need better tests.
- Clock trees, routing, GDS, the hand-off views, the whole sign-off in both modes, the scan shift
  and four-state reset simulations, flat timing and the post-route shift check.

## Building and testing

The project needs the `signoff` command for sign-off, OpenROAD, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`). The tools for synthesis, layout, simulation
and equivalence, with their versions and the step each runs, are listed in `tools/README.rst`.

The test command is:

    make ci

It checks that the committed test cases equal the generator's output, runs the sign-off
function checks (lock, design, testbench, mutants) on both levels, takes the engine through
placement, proves its netlist equal to the RTL, runs early sign-off on both levels and holds the
placed engine to the floorplan and scan targets. Other targets:

    make LEVEL=bvh_engine place image equiv     # engine through placement
    make LEVEL=bvh_builder views place image    # top, from the placed engine's views
    python3 tests/gen_cases.py                  # regenerate the testbench's cases
    python3 model/bvh_model.py                  # throughput estimate of the model

Documents: `doc/specification.rst`, `doc/interface.rst`, `doc/design_review.rst`,
`tests/README.rst`, `runs/README.rst`.
