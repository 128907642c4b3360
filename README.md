# Gordonia-BVH

Gordonia-BVH is a sweep-SAH BVH builder in ASAP7 at 1.0 GHz. It takes tasks of up to 256
presorted primitives on a 384-bit stream, builds each task's binary BVH with the exact sweep
surface area heuristic in one of four engine partitions, and sends the nodes and primitive
references as a 128-bit node stream to the memory writer. The top level `bvh_builder` holds the
dispatcher, a staging buffer, the load bus, the output merge and a node FIFO, and places the
hardened partition `bvh_engine` four times. The design has 32 SRAM macros.

![Top level after routing, clean rebuild of commit 0d5c744](runs/bvh_builder_small.png)

Release 1.1.1 is built from a clean checkout of commit 0d5c744. `make signoff` rebuilt both
levels from RTL to GDS and gave SIGNOFF PASS at `bvh_engine` and at `bvh_builder`, flat timing
passed at every engine pin, setup and hold, at SS and FF, in both modes, and every own check
passed; `make handoff` read every view back, and `signoff run --release` passed at both levels.
The design is signed off as a whole in this release. One aim of the release's own, the placed
cell count, is missed and listed under Closed and open. The RTL is frozen at commit e61d4af,
and the outline with it: the engine is 156 x 185 um and the top 400 x 413 um. The releases are
listed under Releases.

## Targets and results

Each figure names its run record under `runs/` and the commit it was made at. Power, IR drop and
paths through an SRAM rest on the typical-only SRAM model and are estimates. The figures are those
of the clean rebuild of commit 0d5c744 (record `release_1_1_1.rst`) unless the row says otherwise.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Clock, engine | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +29.9 ps setup, routed and extracted | `release_1_1_1.rst`, 0d5c744 |
| Clock, top | as above | +142.7 ps setup, routed and extracted | `release_1_1_1.rst`, 0d5c744 |
| Hold at SS and FF | met | engine +18.1 / +8.7 ps, top +27.5 / +7.8 ps | `release_1_1_1.rst`, 0d5c744 |
| Scan shift at 100 MHz | met | engine +4.14 ns, top +5.58 ns; every chain shifts in simulation | `release_1_1_1.rst`, 0d5c744 |
| Shift with `scan_en` free | every scan path timed | every flop clocked and every scan path timed; worst hold +8.7 ps engine, +8.2 ps flat at FF | `release_1_1_1.rst`, 0d5c744 |
| Flat timing at the engine ports | no worse than budget | no pin worse flat than alone, setup or hold, SS or FF, either mode | `release_1_1_1.rst`, 0d5c744 |
| Partition loop | one cycle | one cycle, +201.8 ps at placement (own figures script) | `release_1_1_1.rst`, 0d5c744 |
| Load latency | at most 6 cycles | 4 cycles on every engine | `release_1_1_1.rst`, 0d5c744 |
| Throughput | at least 105 M primitives/s (two lanes) | 110.1 | `release_1_1_1.rst`, 0d5c744 |
| Engine cells | about 26,000 | 28,577 synthesized, 33,598 placed | `release_1_1_1.rst`, 0d5c744 |
| Top's own cells | about 14,000 | 13,144 synthesized, 22,160 placed | `release_1_1_1.rst`, 0d5c744 |
| All levels | about 118,000 | 127,452 synthesized (8% over with two lanes), 156,552 placed (10,854 of them hold buffers) | `cell_count.rst`, `release_1_1_1.rst`, 0d5c744 |
| SRAM macros | 32 | 32 | netlists |
| Engine utilization | 54% | 54.3% on 156 x 185 um | `release_1_1_1.rst`, 0d5c744 |
| Top outline | near-square, at most 1.2:1 | 400 x 413 um (1.03) | `closure.rst`, 9600272 |
| Channels | at most 12 um | 11.6 and 11.8 um; worst cut 84% of M6 | `release_1_1_1.rst`, 0d5c744 |
| Keep-out | no cells, macros or M1 to M7 | clear, blocked for cells and M1 to M7 | `top_placement.rst`, 03652e4 |
| Scan chains | under about 1,200 flops | six of 996 in each engine; in the top one of 999 and five of 1,000 | layout chain files |
| SLVT share | at most 25% | 19.2% engine, 9.2% top, 17.8% over all | `release_1_1_1.rst`, 0d5c744 |
| Static IR drop | 0.5% engine, 2.5% top | engine 0.24%; top 1.84%, estimates | `release_1_1_1.rst`, 0d5c744 |
| Engine clock | registers within 30 ps at SS (aim) | 21.1 ps outside the lead and lag groups; link registers +20.0 ps after them at SS and +7.6 ps at FF (0 to 30) | `clock_balance.rst`, `release_1_1_1.rst`, 0d5c744 |
| Top clock | registers within 40 ps at SS | 26.7 ps outside the task, SRAM, credit and link groups; link groups lead their engine by 17.4 to 46.6 ps at SS and FF | `clock_balance.rst`, `release_1_1_1.rst`, 0d5c744 |
| DRC and LVS | clean | 0 violations on the windows the deck ran (61 of 304 engine, 336 of 1,680 top); LVS passes | `release_1_1_1.rst`, 0d5c744 |
| Power, workload at TT | none set | 279.6 mW, estimate | `release_1_1_1.rst`, 0d5c744 |

## Closed and open

Closed: the specification, interface, design review and integration notes; the reference model;
the full RTL at full size with two lanes, frozen; the testbench (twelve runs, every word checked
against the model, every case of the requirements' reset paragraph, full line coverage) with
mutants above the bars and formal proofs for the survivors that no test can kill and for the two
reads past an array's end; constraints by mode for both levels; both levels through placement,
clock stages designed from each floorplan and balanced on what the layout measures, routing, a
routed ECO stage with the top's clock trim, and GDS; SIGNOFF PASS at each level from one clean
rebuild, and in the release runs; flat timing at every engine pin; the own scan shift, reset,
flat timing, shift timing and figures checks, with the placed cells counted by class; the
hand-off views. `signoff/pending` lists one aim, below.

Open, as the run records say:

- Placed cells over all levels are 156,552, against the requirements' about 118,000 and the
  release's own aim of at most 156,000, which release 1.1 met with 154,933; the synthesized
  netlists are already 127,452 with two lanes. Listed in `signoff/pending` after three attempts
  (best 156,237 in a working run). The top's hold buffers rose from 3,247 to 4,850, most of them
  at the task stream's port registers: at the clock stage, where hold is repaired, the task group
  led the mean clock arrival by 12.9 ps at FF against 15.8 ps in 1.1, and its lead is bounded by
  its earliest register, 46 ps ahead of the mean at SS against the figures check's 50 (record
  `release_1_1_1.rst`).
- The engine's SLVT share rose from 13.1% to 19.2% in its repair stage; 17.8% over all levels,
  against the limit of 25% and 1.0's 18.4%. Not traced beyond the link registers' fanout.
- The top's hold at FF passes with +7.8 ps and the engine's with +8.7 ps; the task group's
  earliest register is 46.1 ps ahead of the top's mean in the flow's clock report, against the
  figures check's 50 (sign-off reads its farthest port register 31.9 ps from its mean).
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

`make signoff` runs outside CI. From a clean checkout of commit 0d5c744 it took 59 minutes on
eight threads: both levels rebuilt from RTL, SIGNOFF PASS at both, and every own check passed
(record `release_1_1_1.rst`). It keeps going past a failing step and fails at the end if any step
did. The layouts repeat exactly at a fixed thread count; the figures above are from eight
threads. CI took 16 minutes on four threads from a clean checkout of commit 0d5c744, with an
empty home folder, beside the clean rebuild.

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
| 1.1.1 | 3d5c38f (layouts of 0d5c744, release runs at 3d5c38f) | SIGNOFF PASS at `bvh_engine` and at `bvh_builder` with `signoff run --release`; flat timing passes at every engine pin; every own check passes, so the design is signed off as a whole | clock stages balanced on what the layout measures: the engine's link lag aimed from the figures check's mean (+20.0 / +7.6 ps at SS / FF), the top's clock gates and leaves balanced against their group, the top's clock groups trimmed on the routed layout (spread 26.7 ps): 156,552 placed, 10,854 hold buffers | placed cells over the aim of 156,000 (1.1: 154,933): top hold buffers 4,850 (1.1: 3,247), in `signoff/pending` |
| 1.1 | 8b68596 (layouts of f3af613, release runs at 8b68596) | SIGNOFF PASS at `bvh_engine` and at `bvh_builder` with `signoff run --release`; flat timing passes at every engine pin; the engine's link lag at FF misses the figures check's bound, so the design is not signed off as a whole | engine clock stage by floorplan group, link groups trimmed against their engine, link output minimum -64 ps from flat timing, port registers and SRAMs clocked ahead, no slew repair at the top's global route, placed cells counted by class: 154,933 placed, 9,307 hold buffers | the engine's link registers 2.9 ps before its other registers at FF (then listed in `signoff/pending`) |
| 1.0 | 6327607 (layouts of 9600272, release runs at 32620e1) | SIGNOFF PASS at `bvh_engine` and at `bvh_builder` with `signoff run --release`; flat timing misses the engine's hold budget at six pins at SS, so the design is not signed off as a whole | first release: full RTL, both levels to GDS, the top's clock stage, the routed ECO stage, hand-off views | flat hold at six `out_data` pins of `u_engine2` at SS, 3.5 ps short of the budget (`signoff/pending`) |

For release 1.1.1, `signoff run --release` judged the layouts of the clean rebuild of commit
0d5c744 at commit 3d5c38f, which adds that rebuild's sign-off record and documents only, in that
rebuild's folder, after `make handoff` had built and read back every view there (record
`release_1_1_1.rst`). Release 1.1.1 is that commit; the commits after it add only run records,
this README, the integration notes, excerpts and the pending row of the placed-cell aim.

For release 1.1, `signoff run --release` judged the layouts of the clean rebuild of commit
f3af613 at commit 8b68596, in that rebuild's folder, after `make handoff` had built and read back
every view there (record `release_1_1.rst`). Release 1.1 is that commit; the commits after it add only run
records, this README, the integration notes and excerpts.

For release 1.0, `signoff run --release` judged the layouts of the clean rebuild of commit
9600272 at commit 32620e1, with the limits compared with their locked copies and the figures
with `runs/signoff.csv` (record `release.rst`). Commit 6327607 adds only this section and the
release record. To rebuild and hand off a release, check out its commit, run `make signoff` from
the clean checkout and then `make handoff`.
