# Gordonia-BVH

Gordonia-BVH is a sweep-SAH BVH builder in ASAP7 at 1.0 GHz. It takes tasks of up to 256
presorted primitives on a 384-bit stream, builds each task's binary BVH with the exact sweep
surface area heuristic in one of four engine partitions, and sends the nodes and primitive
references as a 128-bit node stream to the memory writer. The top level `bvh_builder` holds the
dispatcher, a staging buffer, the load bus, the output merge and a node FIFO, and places the
hardened partition `bvh_engine` four times. The design has 32 SRAM macros.

![Top level after routing](runs/bvh_builder_small.png)

Both levels reached SIGNOFF PASS, but the design as a whole is not signed off: flat timing
misses the engine's hold budget at six pins at SS (below), and the requirements sign the design
off only when the partition, the top and flat timing pass with the budgets and pins frozen. From
a clean checkout of commit 9600272, `make signoff` rebuilt both levels from RTL to GDS and gave
SIGNOFF PASS at `bvh_engine` and at `bvh_builder`, and every own check passed, with that
flat-timing item listed in `signoff/pending`. The RTL is frozen at commit e61d4af, and the
outline with it: the engine is 156 x 185 um and the top 400 x 413 um. The releases are listed
under Releases.

## Targets and results

Each figure names its run record under `runs/` and the commit it was made at. Power, IR drop and
paths through an SRAM rest on the typical-only SRAM model and are estimates. The figures are those
of the clean rebuild of commit 9600272 (record `closure.rst`) unless the row says otherwise.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Clock, engine | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +26.5 ps setup, routed and extracted | `closure.rst`, 9600272 |
| Clock, top | as above | +150.7 ps setup, routed and extracted | `closure.rst`, 9600272 |
| Hold at SS and FF | met | engine +11.4 / +8.1 ps, top +28.9 / +7.3 ps | `closure.rst`, 9600272 |
| Scan shift at 100 MHz | met | engine +4.08 ns, top +5.58 ns; every chain shifts in simulation | `closure.rst`, 9600272 |
| Shift with `scan_en` free | every scan path timed | every flop clocked and every scan path timed; worst hold +8.1 ps engine, +7.3 ps flat at FF | `closure.rst`, 9600272 |
| Partition loop | one cycle | one cycle, +201 ps at placement (own figures script) | `closure.rst`, 9600272 |
| Load latency | at most 6 cycles | 4 cycles on every engine | `closure.rst`, 9600272 |
| Throughput | at least 105 M primitives/s (two lanes) | 110.1 | `closure.rst`, 9600272 |
| Engine cells | about 26,000 | 28,577 synthesized, 34,837 placed | `closure.rst`, 9600272 |
| Top's own cells | about 14,000 | 13,144 synthesized, 23,919 placed | `closure.rst`, 9600272 |
| All levels | about 118,000 | 127,452 synthesized (8% over with two lanes), 163,267 placed | `closure.rst`, 9600272 |
| SRAM macros | 32 | 32 | netlists |
| Engine utilization | 54% | 54.5% on 156 x 185 um | `closure.rst`, 9600272 |
| Top outline | near-square, at most 1.2:1 | 400 x 413 um (1.03) | `closure.rst`, 9600272 |
| Channels | at most 12 um | 11.6 and 11.8 um; worst cut 82% of M6 | `closure.rst`, 9600272 |
| Keep-out | no cells, macros or M1 to M7 | clear, blocked for cells and M1 to M7 | `top_placement.rst`, 03652e4 |
| Scan chains | under about 1,200 flops | six of 996 in each engine; in the top one of 999 and five of 1,000 | layout chain files |
| SLVT share | at most 25% | 19.2% engine, 13.1% top, 18.4% over all | `closure.rst`, 9600272 |
| Static IR drop | 0.5% engine, 2.5% top | engine 0.39%; top 1.77% VDD, 1.82% VSS, estimates | `closure.rst`, 9600272 |
| Top clock | registers within 40 ps at SS | 39.8 ps outside the link capture groups, which lead by 4 to 29 ps | `top_clock.rst`, `closure.rst`, 9600272 |
| DRC and LVS | clean | 0 violations on the windows the deck ran (61 of 304 engine, 336 of 1,680 top); LVS passes | `closure.rst`, 9600272 |
| Flat timing at the engine ports | no worse than budget | setup met at every pin, hold met at every pin at FF; **at SS six pins 3.5 ps short of the budget (open)**, every flat slack positive | `closure.rst`, 9600272 |
| Power, workload at TT | none set | 275.7 mW, estimate | `closure.rst`, 9600272 |

## Closed and open

Closed: the specification, interface, design review and integration notes; the reference model;
the full RTL at full size with two lanes, frozen; the testbench (twelve runs, every word checked
against the model, every case of the requirements' reset paragraph, full line coverage) with
mutants above the bars and formal proofs for the survivors that no test can kill; constraints by
mode for both levels; both levels through placement, the top's designed clock structure,
routing, a routed ECO stage and GDS; SIGNOFF PASS at each level from one clean rebuild; the own
scan shift, reset, flat timing, shift timing and figures checks; the hand-off views.

Open, as listed in `signoff/pending` and the run records:

- Flat timing at SS: six `out_data` pins of `u_engine2` have 3.5 ps less hold slack flat than
  alone (+199.3 against +202.8 ps). That engine's link capture group ended only 4 ps ahead of
  the top's mean, because each delay step of the top's clock stage is 24 ps. Three attempts are
  recorded; FF passes at every pin.
- The top's register spread outside the link groups is 39.8 ps against the 40 ps aimed at.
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
    make handoff                                # hand-off views of the routed levels, read back
    make LEVEL=bvh_engine place image equiv     # engine through placement
    make LEVEL=bvh_engine gds views level-signoff   # engine to GDS, its views and sign-off
    make LEVEL=bvh_builder gds level-signoff    # top to GDS and sign-off, engine first
    make scan-shift reset-sim flat-timing shift-timing figures   # own checks (LEVEL=bvh_builder for the top)
    make formal                                 # proofs behind the surviving mutants
    python3 tests/gen_cases.py                  # regenerate the testbench's cases
    python3 scripts/bump_sources.py --output signoff/bvh_builder.bumps.toml   # regenerate the feed points
    python3 model/bvh_model.py                  # throughput estimate of the model

`make signoff` runs outside CI. From a clean checkout of commit 9600272 it took 58 minutes on
eight threads and passed all eleven steps: both levels rebuilt from RTL, SIGNOFF PASS at both,
and every own check, with the flat-timing item of `signoff/pending` open. It keeps going past a
failing step and fails at the end if any step did. The layouts repeat exactly at a fixed thread
count; the figures above are from eight threads. CI took 18 minutes on four threads from a clean
checkout of commit 847094d, beside other runs.

`make handoff` builds every view for chip integration into `build/handoff/` from the routed
databases, lists each file with the command that made it, and reads each view back (the
documents Hand-off views and Integration notes describe them). Build both levels first; it never
rebuilds them itself.

Documents, in `doc/`: the specification with its floorplan, clocking and budgets, the interface
of both levels, the design review, the integration notes and the hand-off views. The testbench guide is in `tests/`, the run table and
records in `runs/`.

## Releases

Each release is named by its commit. A tag of the same name may exist in a clone as a
convenience, but the commit is what identifies the release.

| Release | Commit | Verdicts | What changed | Open |
|---|---|---|---|---|
| 1.0 | 6327607 (layouts of 9600272, release runs at 32620e1) | SIGNOFF PASS at `bvh_engine` and at `bvh_builder` with `signoff run --release`; flat timing misses the engine's hold budget at six pins at SS, so the design is not signed off as a whole | first release: full RTL, both levels to GDS, the top's clock stage, the routed ECO stage, hand-off views | flat hold at six `out_data` pins of `u_engine2` at SS, 3.5 ps short of the budget (`signoff/pending`) |

For release 1.0, `signoff run --release` judged the layouts of the clean rebuild of commit
9600272 at commit 32620e1, with the limits compared with their locked copies and the figures
with `runs/signoff.csv` (record `release.rst`). Commit 6327607 adds only this section and the
release record. To rebuild and hand off a release, check out its commit, run `make signoff` from
the clean checkout and then `make handoff`.
