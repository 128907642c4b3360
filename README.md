# Gordonia-BVH

Gordonia-BVH is a sweep-SAH BVH builder in ASAP7 at 1.0 GHz. It takes tasks of up to 256
presorted primitives on a 384-bit stream, builds each task's binary BVH with the exact sweep
surface area heuristic in one of four engine partitions, and sends the nodes and primitive
references as a 128-bit node stream to the memory writer. The top level `bvh_builder` holds the
dispatcher, a staging buffer, the load bus, the output merge and a node FIFO, and places the
hardened partition `bvh_engine` four times. The design has 32 SRAM macros.

![Routed top](runs/bvh_builder_readme.png)

*Routed top, clean rebuild of commit 124192c (release 1.2.2), supply grid hidden. Engines blue,
SRAMs orange, keep-out hatched, spare clusters magenta.*

## Targets and results

The signed-off state is releases 1.2.2 and 1.2.3 at commit d488408. Unless a row says otherwise,
the figures come from the routed and extracted clean rebuild of commit 124192c on eight threads
(record `release_1_2_2.rst`). Power, IR drop and paths through an SRAM rest on the typical-only
SRAM model and are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Clock, engine | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +23.3 ps setup | `release_1_2_2.rst`, 124192c |
| Clock, top | as above | +174.6 ps setup (ECO'd top +56.3 ps) | `release_1_2_2.rst`, 124192c |
| Hold at SS and FF | met | engine +19.9 / +8.2 ps, top +31.6 / +10.7 ps | `release_1_2_2.rst`, 124192c |
| Scan shift at 100 MHz | met | engine +4.11 ns, top +5.57 ns, every chain shifts | `release_1_2_2.rst`, 124192c |
| Shift, `scan_en` free | every scan path timed | worst hold +8.2 ps engine, +5.0 ps flat at FF | `release_1_2_2.rst`, 124192c |
| Flat timing at engine ports | no worse than budget | no pin worse flat than alone | `release_1_2_2.rst`, 124192c |
| Partition loop | one cycle | one cycle, +227.8 ps at placement | `release_1_2_2.rst`, 124192c |
| Load latency | at most 6 cycles | 4 cycles on every engine | `release_1_2_2.rst`, 124192c |
| Throughput | at least 105 M primitives/s (two lanes) | 110.1 | `release_1_2_2.rst`, 124192c |
| Engine cells | about 26,000 | 28,577 synthesized, 33,881 placed (336 spares) | `release_1_2_2.rst`, 124192c |
| Top's own cells | about 14,000 | 13,144 synthesized, 21,240 placed (224 spares) | `release_1_2_2.rst`, 124192c |
| All levels | about 118,000 | 127,452 synthesized, 156,764 placed | `release_1_2_2.rst`, 124192c |
| Spare cells | about 1% of each level's placed cells | engine 336 (1.0%), top 224 (1.1%) | `release_1_2_2.rst`, 124192c |
| SRAM macros | 32 | 32 | netlists |
| Engine utilization | 54% | 54.3% on 156 x 185 um | `release_1_2_2.rst`, 124192c |
| Top outline | near-square, at most 1.2:1 | 400 x 413 um (1.03) | `closure.rst`, 9600272 |
| Channels | at most 12 um | 11.6 and 11.8 um, worst cut 88% of M6 | `release_1_2_2.rst`, 124192c |
| Keep-out | no cells, macros or M1 to M7 | clear, blocked for cells and M1 to M7 | `top_placement.rst`, 03652e4 |
| Scan chains | under about 1,200 flops | at most 996 in the engine, 1,000 in the top | layout chain files |
| SLVT share | at most 25% | 14.4% engine, 10.0% top, 13.8% over all | `release_1_2_2.rst`, 124192c |
| Static IR drop | 0.5% engine, 2.5% top | 0.28% engine, 1.84% top, estimates | `release_1_2_2.rst`, 124192c |
| Engine clock | within 30 ps at SS (aim) | 21.0 ps, link registers +22.0 / +8.8 ps after | `release_1_2_2.rst`, 124192c |
| Top clock | within 40 ps at SS | 39.2 ps, task group 37.0 and link groups 44.8 ps ahead (at most 50) | `release_1_2_2.rst`, 124192c |
| DRC and LVS | clean | 0 on the windows that the deck ran, LVS passes | `release_1_2_2.rst`, 124192c |
| Power, workload at TT | none set | 278.3 mW, estimate | `release_1_2_2.rst`, 124192c |

The figures in full are on the [releases page](runs/releases.rst).

## Closed and open

Releases 1.2.2 and 1.2.3 are signed off as a whole: SIGNOFF PASS at every configuration in one
clean rebuild and in the release runs, flat timing at every engine pin, and every own check. Also
closed are:

- the specification, interface, design review, integration notes and reference model
- the RTL with two lanes and the constraints by mode
- the testbench (twelve runs, every reset case, full line coverage), mutants above the bars, and
  formal proofs for the survivors that no test can kill and the two reads past an array's end
- both levels to GDS, with spare clusters on a fixed grid, clock stages designed from each
  floorplan and balanced on what the layout measures, and the routed ECO stage and clock trim
- the own scan shift, reset, flat timing, shift timing and figures checks, the last counting the
  placed cells by class
- the hand-off views with spare listings, their tables from the release's runs, and the layout
  digests
- the engine-index ECO of release 1.2.1, made again as 1.2.3

Open:

- Nothing stands in `signoff/pending`.
- The top's clock spread passes with little to spare: 39.2 ps at SS against 40, and 39.5 ps on
  the ECO'd top. The trim aims at 38 ps to leave room for the repair after it.
- The ECO's new path is the ECO'd top's worst setup path, at +56.3 ps.
- Surviving mutants that no test can kill are listed with their proofs in `tests/README.rst`.
- Revision 1.3 is in progress, with the engine index in the RTL and a 1.1 GHz grade. It is not
  yet signed off.

## Building and testing

You need the sign-off command `signoff`, OpenROAD, KLayout, Python 3, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), and SymbiYosys with Yosys for `make formal`. The tools,
their versions and the steps they run are listed in [tools/README.rst](tools/README.rst), and every
make target in [doc/build.rst](doc/build.rst).

The test command, which `.ci/run` calls, is:

    make ci

It runs the function checks at both grades and the hand-made mutants, the engine through
placement with its equivalence proof, early sign-off, and the floorplan, pin, scan shift and
reset checks. The full sign-off runs outside CI:

    make signoff    # every level to GDS, sign-off at both grades, every own check
    make handoff    # hand-off views of the routed levels, read back

`make signoff` keeps going past a failing step and fails at the end if any step did. `make
handoff` never rebuilds a level, so you must build both first. The documents are in `doc/`, the
run records in `runs/`.

## Releases

Each release is named by its commit, and an earlier release is judged against the locked copies of
its own commit (the limits files, the testbench and the cases as they stood at that commit). Its
figures come from the clean rebuild whose layouts the table names. The
[releases page](runs/releases.rst) gives each release's runs and record.

| Release | Commit | Verdict | What changed |
|---|---|---|---|
| 1.2.3 | d488408 (layouts 124192c) | signed off, to integrate | 1.2.1's ECO made again on 1.2.2 |
| 1.2.2 | d488408 (layouts 124192c) | signed off | top's routed clock trim corrected |
| 1.2.1 | 12777a6 (layouts 01642d0) | top's clock figures open | engine index by a metal-only ECO |
| 1.2 | 82617d0 (layouts 883ec75) | top's clock figures open | spare cells, layout digests |
| 1.1.1 | 3d5c38f (layouts 0d5c744) | signed off | clock stages balanced on the layout |
| 1.1 | 8b68596 (layouts f3af613) | engine link lag at FF open | engine clock by floorplan group |
| 1.0 | 6327607 (layouts 9600272) | flat hold at six pins open | first release |
