# Gordonia-BVH

Gordonia-BVH is a sweep-SAH BVH builder in ASAP7 at 1.0 GHz. It takes tasks of up to 256
presorted primitives on a 384-bit stream, builds each task's binary BVH with the exact sweep
surface area heuristic in one of four engine partitions, and sends the nodes and primitive
references as a 128-bit node stream to the memory writer. The top level `bvh_builder` holds the
dispatcher, a staging buffer, the load bus, the output merge and a node FIFO, and places the
hardened partition `bvh_engine` four times. The design has 32 SRAM macros.

![Top level after routing](runs/bvh_builder_small.png)

The design is not signed off. Both levels are routed and streamed to GDS, and both have had
whole sign-off runs in both modes at every corner. The engine partition signs off (SIGNOFF PASS).
The top's last whole run ended SIGNOFF OPEN: every check passed but the
throughput goal, which is listed as open. The RTL is frozen at commit e61d4af, and the outline
with it: the engine is 156 x 185 um and the top 400 x 413 um.

## Targets and results

Each figure names its run record under `runs/` and the commit it was made at. Power, IR drop and
paths through an SRAM rest on the typical-only SRAM model and are estimates. The figures are those
of the second rebuild (commit d453116, record `second_pass.rst`) unless the row says otherwise.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Clock, engine | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +16.2 ps setup, routed and extracted | `second_pass.rst`, d453116 |
| Clock, top | as above | +112.8 ps setup, routed and extracted | `second_pass.rst`, d453116 |
| Hold at SS and FF | met | engine +18.7 / +8.1 ps, top +19.6 / +0.9 ps | `second_pass.rst`, d453116 |
| Scan shift at 100 MHz | met | engine +4.18 ns, top +5.54 ns; every chain shifts in simulation | `second_pass.rst`, d453116 |
| Shift with `scan_en` free | every scan path timed | every flop clocked and every scan path timed; **engine `scan_out[0]` alone -2.8 ps hold at FF (open)**; flat +0.9 ps | `second_pass.rst`, d453116 |
| Partition loop | one cycle | one cycle, +210 ps at placement (own figures script) | `second_pass.rst`, d453116 |
| Load latency | at most 6 cycles | 4 cycles on every engine | `second_pass.rst`, d453116 |
| Throughput | at least 160 M primitives/s | **110.1 with two lanes (open)**; 160.9 with three | `first_synthesis.rst`, 03652e4 |
| Engine cells | about 26,000 | 28,570 with two lanes | `second_pass.rst`, d453116 |
| Top's own cells | about 14,000 | 13,144 | `second_pass.rst`, d453116 |
| SRAM macros | 32 | 32 | netlists |
| Engine utilization | 54% | 54.9% on 156 x 185 um | `second_pass.rst`, d453116 |
| Top outline | near-square, at most 1.2:1 | 400 x 413 um (1.03) | `second_pass.rst`, d453116 |
| Channels | at most 12 um | 11.6 and 11.9 um; worst cut 86% of M6 | `second_pass.rst`, d453116 |
| Keep-out | no cells, macros or M1 to M7 | clear, blocked for cells and M1 to M7 | `top_placement.rst`, 03652e4 |
| Scan chains | under about 1,200 flops | six of 996 in each engine, six of 1,000 in the top | layout chain files |
| SLVT share | at most 25% | 12.7% engine, 3.2% top, 11.2% over all | `second_pass.rst`, d453116 |
| Static IR drop | 0.5% engine, 2.5% top | engine 0.36%; top 1.78% VDD, 1.83% VSS, estimates | `second_pass.rst`, d453116 |
| DRC and LVS | clean | 0 violations on the windows the deck ran (61 of 304 engine, 336 of 1,680 top); LVS passes | `second_pass.rst`, d453116 |
| Flat timing at the engine ports | no worse than budget | setup met at every pin; **hold at SS worse flat at 95 of 1,740 pins (open)**, every flat slack positive | `second_pass.rst`, d453116 |

## Closed and open

Closed: the specification, interface and design review; the reference model; the full RTL at
full size with two lanes, frozen; the testbench (eleven runs, every word checked against the
model, coverage above 98% of lines and branches) with mutants above the bars and formal proofs
for the survivors that no test can kill; constraints by mode for both levels; both levels
through placement, clock tree, routing and GDS; whole sign-off runs of each level; the own scan
shift, reset, flat timing, shift timing and figures checks; static IR drop within both shares.

Open, as listed in `signoff/pending` and the run records:

- The throughput goal of 160 M primitives/s is missed with two lanes (110.1). Two lanes were
  chosen because their cell count is nearest the plan; three lanes measure 160.9.
- Flat timing: at SS, 95 `out_data` and `out_last` pins have less hold slack flat than alone
  (worst +90.3 ps against +133.9 ps), because the top's link capture registers are clocked up to
  about 94 ps after the mean arrival there. FF passes at every pin.
- The shift check reads -2.8 ps of hold at the engine's `scan_out[0]` at FF, alone, where
  sign-off reads +8.1 ps on the same extraction.
- Hold at FF is thin at the top (+0.9 ps, a scan path in the output merge), whose tree spreads
  its registers over 77 ps at SS; the flow adds about 7,400 hold buffers, mostly on scan paths.
- Surviving mutants that no test can kill are listed with their proofs in the testbench guide
  in `tests/`.

## Building and testing

The project needs the `signoff` command for sign-off, OpenROAD, KLayout, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and SymbiYosys with Yosys for
`make formal`. The tools for synthesis, layout, simulation
and equivalence, with their versions and the step each runs, are listed in `tools/README.rst`.

The test command is:

    make ci

It checks that the committed test cases and bump feed points equal their generators' output,
runs the sign-off function checks (lock, design, testbench, mutants, coverage) on both levels,
takes the engine through placement, proves its netlist equal to the RTL, runs early sign-off on
both levels, holds the placed engine to the floorplan and scan targets, and runs the scan shift
and reset simulations, each also on a bad input. Other targets:

    make signoff                                # every level to GDS, both sign-offs, every own check
    make LEVEL=bvh_engine place image equiv     # engine through placement
    make LEVEL=bvh_engine gds views level-signoff   # engine to GDS, its views and sign-off
    make LEVEL=bvh_builder gds level-signoff    # top to GDS and sign-off, engine first
    make scan-shift reset-sim flat-timing shift-timing figures   # own checks (LEVEL=bvh_builder for the top)
    make formal                                 # proofs behind the surviving mutants
    python3 tests/gen_cases.py                  # regenerate the testbench's cases
    python3 scripts/bump_sources.py --output signoff/bvh_builder.bumps.toml   # regenerate the feed points
    python3 model/bvh_model.py                  # throughput estimate of the model

`make signoff` runs outside CI. From a clean checkout of commit 60c3b22 it took 46 minutes on
ten threads and passed all eleven steps: it rebuilt both levels to the same netlists and the same
sign-off figures as the runs in the table, the engine signed off PASS, the top ended OPEN on the
throughput goal, and the own checks passed with the items of `signoff/pending` open. It keeps
going past a failing step and fails at the end if any step did. CI took 13 minutes on four
threads from a clean checkout of the same commit.

Documents, in `doc/`: the specification with its floorplan, clocking and budgets, the interface
of both levels, and the design review. The testbench guide is in `tests/`, the run table and
records in `runs/`.
