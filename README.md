# Gordonia-BVH

Gordonia-BVH is a sweep-SAH BVH builder in ASAP7 at 1.0 GHz. It takes tasks of up to 256
presorted primitives on a 384-bit stream, builds each task's binary BVH with the exact sweep
surface area heuristic in one of four engine partitions, and sends the nodes and primitive
references as a 128-bit node stream to the memory writer. The top level `bvh_builder` holds the
dispatcher, a staging buffer, the load bus, the output merge and a node FIFO, and places the
hardened partition `bvh_engine` four times. The design has 32 SRAM macros.

![Top level after routing, clean rebuild of commit 883ec75, spare clusters in red](runs/bvh_builder_spares.png)

Release 1.2.2 is the current base. It is release 1.2 (spare cells at both levels: 24 clusters of
14 cells in each engine and 16 at the top, 1,568 over all levels) with the top's clock trim on the
routed layout corrected, and release 1.2.3 is release 1.2.1's metal-only ECO (the engine index in
bits 95:94 of the end-of-task word) made again on that base. From a clean checkout of commit
124192c, `make signoff` rebuilt both levels from RTL to GDS, gave SIGNOFF PASS at `bvh_engine` and
`bvh_builder`, passed flat timing at every engine pin, the scan shift, reset, shift timing and
figures checks and the bad inputs, then made the ECO with 12 spare gates, no cell added, moved,
removed or resized and only M1 to M4 and V1 to V3 changed, and gave SIGNOFF PASS at its
configuration `bvh_builder_eco` with every own check on the ECO'd layout passing. So both levels
are signed off as a whole, with nothing pending. `make handoff` and `make LEVEL=bvh_builder handoff-eco` read every view back, and `signoff run --release` judged all three configurations at commit d488408 (SIGNOFF PASS; the ECO's run was repeated alone after an out-of-memory kill beside the other two). The RTL is frozen at
commit e61d4af, and the outline with it: the engine is 156 x 185 um and the top 400 x 413 um. The
releases are listed under Releases.

## Targets and results

Each figure names its run record under `runs/` and the commit it was made at. Power, IR drop and
paths through an SRAM rest on the typical-only SRAM model and are estimates. The figures are those
of the clean rebuild of commit 124192c (releases 1.2.2 and 1.2.3, record `release_1_2_2.rst`)
unless the row says otherwise. The engine's layout is byte for byte that of release 1.2.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Clock, engine | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +23.3 ps setup, routed and extracted | `release_1_2_2.rst`, 124192c |
| Clock, top | as above | +174.6 ps setup, routed and extracted (ECO'd top of 1.2.3: +56.3 ps) | `release_1_2_2.rst`, 124192c |
| Hold at SS and FF | met | engine +19.9 / +8.2 ps, top +31.6 / +10.7 ps (ECO'd top: +31.6 / +10.4 ps) | `release_1_2_2.rst`, 124192c |
| Scan shift at 100 MHz | met | engine +4.11 ns, top +5.57 ns; every chain shifts in simulation | `release_1_2_2.rst`, 124192c |
| Shift with `scan_en` free | every scan path timed | every flop clocked and every scan path timed; worst hold +8.2 ps engine, +5.0 ps flat at FF | `release_1_2_2.rst`, 124192c |
| Flat timing at the engine ports | no worse than budget | no pin worse flat than alone, setup or hold, SS or FF, either mode | `release_1_2_2.rst`, 124192c |
| Partition loop | one cycle | one cycle, +227.8 ps at placement (own figures script) | `release_1_2_2.rst`, 124192c |
| Load latency | at most 6 cycles | 4 cycles on every engine | `release_1_2_2.rst`, 124192c |
| Throughput | at least 105 M primitives/s (two lanes) | 110.1 | `release_1_2_2.rst`, 124192c |
| Engine cells | about 26,000 | 28,577 synthesized, 33,881 placed (336 of them spares) | `release_1_2_2.rst`, 124192c |
| Top's own cells | about 14,000 | 13,144 synthesized, 21,240 placed (224 of them spares) | `release_1_2_2.rst`, 124192c |
| All levels | about 118,000 | 127,452 synthesized (8% over with two lanes), 156,764 placed, 155,196 without the 1,568 spares (10,391 hold buffers) | `release_1_2_2.rst`, 124192c |
| Spare cells | about 1% of each level's placed cells | engine 336 (1.0%), top 224 (1.1%), each cluster three inverters, two buffers, NAND2, NOR2, AO21, AOI21, OA21, OAI21, XOR2, a flop and a tie cell | `release_1_2_2.rst`, 124192c |
| SRAM macros | 32 | 32 | netlists |
| Engine utilization | 54% | 54.3% on 156 x 185 um | `release_1_2_2.rst`, 124192c |
| Top outline | near-square, at most 1.2:1 | 400 x 413 um (1.03) | `closure.rst`, 9600272 |
| Channels | at most 12 um | 11.6 and 11.8 um; worst cut 88% of M6 | `release_1_2_2.rst`, 124192c |
| Keep-out | no cells, macros or M1 to M7 | clear, blocked for cells and M1 to M7 | `top_placement.rst`, 03652e4 |
| Scan chains | under about 1,200 flops | six of 996 in each engine; in the top one of 999 and five of 1,000 | layout chain files |
| SLVT share | at most 25% | 14.4% engine, 10.0% top, 13.8% over all | `release_1_2_2.rst`, 124192c |
| Static IR drop | 0.5% engine, 2.5% top | engine 0.28%; top 1.84%, estimates | `release_1_2_2.rst`, 124192c |
| Engine clock | registers within 30 ps at SS (aim) | 21.0 ps outside the lead and lag groups; link registers +22.0 ps after them at SS and +8.8 ps at FF (0 to 30) | `release_1_2_2.rst`, 124192c |
| Top clock | registers within 40 ps at SS | 39.2 ps outside the task, SRAM, credit and link groups (release 1.2: 53.7 ps); task group's earliest sink 37.0 ps ahead of the mean (at most 50); link groups at most 44.8 ps ahead (at most 50) and 15.7 to 23.9 ps ahead of their engine at SS and FF | `release_1_2_2.rst`, 124192c |
| DRC and LVS | clean | 0 violations on the windows that the deck ran; LVS passes | `release_1_2_2.rst`, 124192c |
| Power, workload at TT | none set | 278.3 mW, estimate | `release_1_2_2.rst`, 124192c |

## Closed and open

Closed: the specification, interface, design review and integration notes; the reference model;
the full RTL at full size with two lanes, frozen; the testbench (twelve runs, every word checked
against the model, every case of the requirements' reset paragraph, full line coverage) with
mutants above the bars and formal proofs for the survivors that no test can kill and for the two
reads past an array's end; constraints by mode for both levels; both levels through placement,
spare cell clusters on a fixed grid, clock stages designed from each floorplan and balanced on
what the layout measures, routing, a routed ECO stage with the top's clock trim, and GDS; SIGNOFF
PASS at each level from one clean rebuild, and in the release runs; flat timing at every engine
pin; the own scan shift, reset, flat timing, shift timing and figures checks, with the placed
cells counted by class and the spares as a class of their own; the hand-off views with a spare
listing per level, and the tables of the integration notes and the hand-off page generated from
the release's own runs; the layout digests of each release.
The engine-index ECO (release 1.2.1, made again as 1.2.3): the patch in `eco/` applied to a copy,
the patched testbench with a load probe that checks each engine index against the engine that took
the header, on the patched RTL and on the ECO's layout netlist, the mutants of the patch, the
scripted metal-only edit on the rebuilt top with its digest check and its own sign-off
configuration (SIGNOFF PASS, frozen and goals passing), and the own checks on the ECO'd layout.
The top's clock figures that release 1.2 missed (spread 53.7 ps, task group 50.9 ps and one link
group 50.1 ps ahead) pass in release 1.2.2 with the corrected routed trim (record
`release_1_2_2.rst`).

Open, as the run records say:

- Nothing stands in `signoff/pending`.
- The top's clock spread passes with little to spare: 39.2 ps at SS against 40 ps in release 1.2.2,
  and 39.5 ps on the ECO'd top of 1.2.3. The trim aims at 38 ps to leave room for the repair after it.
- The ECO's new path is the ECO'd top's worst setup path, with +56.3 ps at SS (release 1.2.2's
  top: +174.6 ps), launched on a late leaf of the merge and captured on an early one.
- Releases 1.2 and 1.2.1 stay as released; rebuilding them needs a checkout of their commits,
  because the ECO now checks its base against the digests of release 1.2.2.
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
runs the release 1.2.1 ECO's patched copy through its sign-off configuration's lock, design and
bench, the patched model's cases, the bench with the load probe, and the frozen RTL and the
patch's mutants, which must fail it, takes the engine through placement, proves its netlist
equal to the RTL, runs early sign-off on both levels, holds the placed engine to the floorplan
and scan targets, and runs the scan shift and reset simulations, each also on a bad input.
Other targets:

    make signoff                                # every level to GDS, both sign-offs, every own check, the ECO
    make handoff                                # hand-off views of the routed levels, read back
    make LEVEL=bvh_builder handoff-eco          # hand-off with the ECO'd top (release 1.2.1)
    make release-digests                        # digests of both levels' final DEF and GDS
    make eco-function                           # the ECO's patched copy: cases, probe bench, frozen RTL, mutants
    make LEVEL=bvh_builder eco-netlist-bench    # the probe bench on the ECO's layout netlist and the released one
    make LEVEL=bvh_builder eco-layout eco-signoff eco-checks eco-bad-inputs   # the ECO on the rebuilt top
    make LEVEL=bvh_engine spare-image           # routed picture with the spare clusters marked
    make doc-tables COMMIT=<sha> RELEASE=<name> RUN=<build folder>   # tables of the integration notes
    make LEVEL=bvh_engine place image equiv     # engine through placement
    make LEVEL=bvh_engine gds views level-signoff   # engine to GDS, its views and sign-off
    make LEVEL=bvh_builder gds level-signoff    # top to GDS and sign-off, engine first
    make scan-shift reset-sim flat-timing shift-timing figures   # own checks (LEVEL=bvh_builder for the top)
    make formal                                 # proofs behind the surviving mutants
    python3 tests/gen_cases.py                  # regenerate the testbench's cases
    python3 scripts/bump_sources.py --output signoff/bvh_builder.bumps.toml   # regenerate the feed points
    python3 model/bvh_model.py                  # throughput estimate of the model

`make signoff` runs outside CI. From a clean checkout of commit 124192c (releases 1.2.2 and 1.2.3)
it rebuilt both levels from RTL, signed them off, ran every own check, then made the ECO on the
rebuilt top, signed it off and ran its own checks: all 16 steps passed in about 95 minutes on
eight threads (record `release_1_2_2.rst`). It keeps going past a failing step and fails at the
end if any step did. The layouts repeat exactly at a fixed thread count, which the make include
sets to eight; the figures above are from eight threads, and each release records the digests of
its final DEF and GDS in `signoff/`. The ECO checks the rebuilt base against
`signoff/release_1_2_2.digests` before its edit. CI took 20 minutes on four threads from a clean
checkout of commit 124192c, with an empty home folder, beside the rebuild.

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
| 1.2.3 | d488408 (layouts of 124192c, release runs at d488408) | SIGNOFF PASS at `bvh_engine`, `bvh_builder` and `bvh_builder_eco` with `signoff run --release` (the ECO's run repeated alone after an out-of-memory kill); flat timing passes at every engine pin on the ECO'd top; every own check passes, so the design is signed off as a whole | release 1.2.1's metal-only ECO made again on the base of 1.2.2: 12 spare gates, 0 cells added, moved, removed or resized, 24 nets rerouted, M1 to M4 and V1 to V3 changed; the engine untouched | nothing pending; spread 39.5 ps against 40 |
| 1.2.2 | d488408 (layouts of 124192c, release runs at d488408) | SIGNOFF PASS at `bvh_engine` and at `bvh_builder` with `signoff run --release`; flat timing passes at every engine pin; every own check passes, so the design is signed off as a whole | release 1.2 with the top's routed clock trim corrected: early leaves delayed, task and link groups trimmed last in measured rounds (spread 53.7 to 39.2 ps, task group 50.9 to 37.0 ps ahead, link groups at most 44.8 ps ahead); new base layers of the top, the engine's layout unchanged: 156,764 placed, 155,196 without spares | nothing pending |
| 1.2.1 | 12777a6 (layouts of 01642d0, release runs at 12777a6) | SIGNOFF PASS at `bvh_engine`, `bvh_builder` and the ECO's `bvh_builder_eco` with `signoff run --release`; flat timing passes at every engine pin on the ECO'd top; the ECO's own checks pass but for the figures check's pending clock items | metal-only ECO of 1.2's top: engine index in bits 95:94 of the end-of-task word, 12 spare gates, 0 cells added, moved, removed or resized, 24 nets rerouted, M1 to M4 and V1 to V3 changed; the engine untouched | the top's clock spread (53.9 ps) and the task group's earliest sink (50.9 ps ahead), in `signoff/pending`; the load probe on the ECO netlist was added after the release (commit bffaa44) and passes on its layouts |
| 1.2 | 82617d0 (layouts of 883ec75, release runs at 82617d0) | SIGNOFF PASS at `bvh_engine` and at `bvh_builder` with `signoff run --release`; flat timing passes at every engine pin; every own check passes but the figures check, which misses three clock figures of the top, so the design is not signed off as a whole | spare cells at both levels (1,568: 336 in each engine, 224 at the top), layout digests recorded, the post-tree setup repair keeps the synthesized logic (engine repair cells 3,040 against 4,056), routed clock trim guarded, document tables from the release's runs: 156,631 placed, 155,063 without spares | the top's clock spread 53.7 ps (at most 40), the task group's earliest sink 50.9 ps and `u_engine1`'s link group 50.1 ps ahead of the mean (at most 50), in `signoff/pending` |
| 1.1.1 | 3d5c38f (layouts of 0d5c744, release runs at 3d5c38f) | SIGNOFF PASS at `bvh_engine` and at `bvh_builder` with `signoff run --release`; flat timing passes at every engine pin; every own check passes, so the design is signed off as a whole | clock stages balanced on what the layout measures: the engine's link lag aimed from the figures check's mean (+20.0 / +7.6 ps at SS / FF), the top's clock gates and leaves balanced against their group, the top's clock groups trimmed on the routed layout (spread 26.7 ps): 156,552 placed, 10,854 hold buffers | placed cells over the aim of 156,000 (1.1: 154,933): top hold buffers 4,850 (1.1: 3,247), in `signoff/pending` |
| 1.1 | 8b68596 (layouts of f3af613, release runs at 8b68596) | SIGNOFF PASS at `bvh_engine` and at `bvh_builder` with `signoff run --release`; flat timing passes at every engine pin; the engine's link lag at FF misses the figures check's bound, so the design is not signed off as a whole | engine clock stage by floorplan group, link groups trimmed against their engine, link output minimum -64 ps from flat timing, port registers and SRAMs clocked ahead, no slew repair at the top's global route, placed cells counted by class: 154,933 placed, 9,307 hold buffers | the engine's link registers 2.9 ps before its other registers at FF (then listed in `signoff/pending`) |
| 1.0 | 6327607 (layouts of 9600272, release runs at 32620e1) | SIGNOFF PASS at `bvh_engine` and at `bvh_builder` with `signoff run --release`; flat timing misses the engine's hold budget at six pins at SS, so the design is not signed off as a whole | first release: full RTL, both levels to GDS, the top's clock stage, the routed ECO stage, hand-off views | flat hold at six `out_data` pins of `u_engine2` at SS, 3.5 ps short of the budget (`signoff/pending`) |

For releases 1.2.2 and 1.2.3, `signoff run --release` judged the clean rebuild of commit 124192c
at commit d488408, which adds that rebuild's `--record` rows, the digests of the ECO'd layouts,
the document tables and the emptied pending list, in that rebuild's folder, after `make handoff`
and `make LEVEL=bvh_builder handoff-eco` had built and read back every view there (record
`release_1_2_2.rst`). The base digests of 1.2.2 were written at commit 124192c from a working
build of the same layouts, and the rebuild matched them. Releases 1.2.2 and 1.2.3 are commit
d488408; 1.2.3 is the one to integrate.

For release 1.2.1, `signoff run --release` judged the clean rebuild of commit 01642d0 at commit
12777a6, which adds the ECO's `--record` row, the digests of its layouts and the document tables,
in that rebuild's folder, after `make LEVEL=bvh_builder handoff-eco` had built and read back every
view there (record `release_1_2_1.rst`). The commits between them (98b11b1, ec0fed3) only judge the
figures' bad inputs without the pending list and give the table generator and the digests target
an ECO'd top; the bad-input step was rerun at 98b11b1. Release 1.2.1 is commit 12777a6.

For release 1.2, `signoff run --release` judged the layouts of the clean rebuild of commit
883ec75 at commit 82617d0, which adds that rebuild's `--record` figures, its layout digests,
the document tables and the pending rows, in that rebuild's folder, after `make handoff` had
built and read back every view there (record `release_1_2.rst`). Release 1.2 is that commit.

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
