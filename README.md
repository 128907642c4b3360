# Gordonia-BVH

Gordonia-BVH is a sweep-SAH BVH builder in ASAP7 at 1.0 GHz. It takes tasks of up to 256
presorted primitives on a 384-bit stream, builds each task's binary BVH with the exact sweep
surface area heuristic in one of four engine partitions, and sends the nodes and primitive
references as a 128-bit node stream to the memory writer. The top level `bvh_builder` holds the
dispatcher, a staging buffer, the load bus, the output merge and a node FIFO, and places the
hardened partition `bvh_engine` four times. The design has 32 SRAM macros.

![Top level after routing](runs/bvh_builder_small.png)

The design is not signed off. Both levels are routed and streamed to GDS, and both have had
whole sign-off runs in both modes at every corner. The engine partition signs off: its second
whole run ended SIGNOFF PASS. The top's second whole run failed only on static IR drop once the
engines' power was counted, and its throughput goal is open (see below).

## Targets and results

Each figure names its run record under `runs/` and the commit it was made at. Power, IR drop and
paths through an SRAM rest on the typical-only SRAM model and are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Clock, engine | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +29.6 ps setup, routed and extracted | `engine_signoff.rst`, 40fd11e |
| Clock, top | as above | +103.8 ps setup, routed and extracted | `top_signoff.rst`, abb9f4b |
| Hold at SS and FF | met | engine +21.0 / +8.0 ps, top +12.1 / +3.7 ps | both sign-off records |
| Scan shift at 100 MHz | met | +4.26 ns engine, +5.54 ns top; every chain shifts in simulation | both sign-off records |
| Partition loop | one cycle | one cycle, +125 ps at placement (own figures script) | `engine_signoff.rst`, 40fd11e |
| Load latency | at most 6 cycles | 4 cycles on every engine; load bus +129 ps to the far engines | `top_signoff.rst`, abb9f4b |
| Throughput | at least 160 M primitives/s | **110.1 with two lanes (open)**; 160.9 with three | `first_synthesis.rst`, 03652e4 |
| Engine cells | about 26,000 | 28,503 with two lanes | `engine_signoff.rst`, 40fd11e |
| Top's own cells | about 14,000 | 13,144 | `top_signoff.rst`, abb9f4b |
| SRAM macros | 32 | 32 | netlists |
| Engine utilization | 54% | 54.7% on 156 x 185 um | `engine_signoff.rst`, 40fd11e |
| Top outline | near-square, at most 1.2:1 | 400 x 413 um (1.03) | `top_signoff.rst`, abb9f4b |
| Channels | at most 12 um | 11.6 and 11.9 um; worst cut 82% of M6 | `top_signoff.rst`, abb9f4b |
| Keep-out | no cells, macros or M1 to M7 | clear, blocked for cells and M1 to M7 | `top_placement.rst`, 03652e4 |
| Scan chains | under about 1,200 flops | six of 996 in each engine, six of 1,000 in the top | layout chain files |
| SLVT share | at most 25% | 16.8% engine, 3.0% top, 14.5% over all | own figures script, 40fd11e |
| Static IR drop | 0.5% engine, 2.5% top | engine 0.29%; **top 2.84% VDD, 3.65% VSS (open)**, estimates | both sign-off records |
| DRC and LVS | clean | 0 violations on the windows the deck ran; LVS passes | both sign-off records |
| Flat timing at the engine ports | no worse than budget | **585 of 1,740 pins worse than budget (open)**, every flat slack positive | `top_signoff.rst`, abb9f4b |

## Closed and open

Closed: the specification, interface and design review; the reference model; the full RTL at
full size with two lanes; the testbench (eleven runs, every word checked against the model,
coverage above 99% of lines) with mutants above the bars; constraints by mode for both levels;
both levels through placement, clock tree, routing and GDS; whole sign-off runs of each level;
the scan shift and four-state reset simulations.

Open, as listed in `signoff/pending` and the run records:

- The throughput goal of 160 M primitives/s is missed with two lanes (110.1). Two lanes were
  chosen because their cell count is nearest the plan; three lanes measure 160.9.
- Static IR drop at the top (2.84% VDD, 3.65% VSS against 2.5%) with the four engines' power.
- Flat timing: 585 engine pins are worse flat than their budgets (the load bus to the east
  engines and the scan ports), though every flat slack is positive.
- The post-route shift check with `scan_en` free.
- Hold at FF is thin at the top (+3.7 ps), with about 8,400 hold buffers on scan paths.
- Surviving mutants that no test can kill are listed with their proofs in `tests/README.rst`.
- The RTL is not frozen yet.

## Building and testing

The project needs the `signoff` command for sign-off, OpenROAD, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`). The tools for synthesis, layout, simulation
and equivalence, with their versions and the step each runs, are listed in `tools/README.rst`.

The test command is:

    make ci

It checks that the committed test cases equal the generator's output, runs the sign-off
function checks (lock, design, testbench, mutants) on both levels, takes the engine through
placement, proves its netlist equal to the RTL, runs early sign-off on both levels, holds the
placed engine to the floorplan and scan targets, and runs the scan shift and reset simulations,
each also on a bad input. Other targets:

    make LEVEL=bvh_engine place image equiv     # engine through placement
    make LEVEL=bvh_engine gds views signoff     # engine to GDS, its views and sign-off
    make LEVEL=bvh_builder gds signoff          # top to GDS and sign-off, engine first
    make scan-shift reset-sim figures           # own checks (LEVEL=bvh_builder for the top)
    python3 tests/gen_cases.py                  # regenerate the testbench's cases
    python3 model/bvh_model.py                  # throughput estimate of the model

Documents: `doc/specification.rst`, `doc/interface.rst`, `doc/design_review.rst`,
`tests/README.rst`, `runs/README.rst`.
