# Gordonia-BVH

Gordonia-BVH is a sweep-SAH BVH builder in ASAP7 at 1.0 GHz, with a 1.1 GHz grade of the same
layout. It takes tasks of up to 256
presorted primitives on a 384-bit stream, builds each task's binary BVH with the exact sweep
surface area heuristic in one of four engine partitions, and sends the nodes and primitive
references as a 128-bit node stream to the memory writer. The top level `bvh_builder` holds the
dispatcher, a staging buffer, the load bus, the output merge and a node FIFO, and places the
hardened partition `bvh_engine` four times. The design has 32 SRAM macros.

![Routed top](runs/bvh_builder_readme.png)

*Routed top, clean rebuild of commit 13e1fd0 (release 1.3), supply grid hidden. Engines blue,
SRAMs orange, keep-out hatched, spare clusters magenta.*

## Targets and results

Release 1.3 signs off one layout at two grades, 1.0 GHz and 1.1 GHz (909 ps). The figures come
from the routed and extracted clean rebuild of commit 13e1fd0 on eight threads (record
`release_1_3.rst`) unless a row says otherwise. Power, IR drop and paths through an SRAM rest on
the typical-only SRAM model and are estimates.

| Target | Specification | 1.0 GHz | 1.1 GHz |
|---|---|---|---|
| Clock, engine (SS, 0.63 V, 100 C, 5% OCV, 30 ps) | met | +25.5 ps setup | +24.5 ps setup |
| Clock, top | met | +170.9 ps setup | +79.9 ps setup |
| Hold at SS and FF | met | engine +23.3 / +8.1 ps, top +17.6 / +10.7 ps | the same, top +17.6 / +10.7 ps |
| Scan shift at 100 MHz | met | engine +4.11 ns, top +5.60 ns, every chain shifts | the same |
| Flat timing at the engine pins | no worse than budget | no pin worse flat, worst flat hold +0.6 ps at FF | no pin worse flat |
| Partition loop | one cycle | one cycle, +188.1 ps at 909 ps, placed | the same |
| Load latency | at most 6 cycles | 4 cycles on every engine | the same |
| Throughput | at least 105 (locked), at least 115 at 1.1 GHz | 109.1 M primitives/s | 119.9 M primitives/s |
| Engine cells | about 26,000 | 28,944 synthesized, 34,338 placed (336 spares) | one layout |
| Top's own cells | about 14,000 | 13,050 synthesized, 21,306 placed (224 spares) | one layout |
| All levels | about 118,000 | 128,791 synthesized, 158,658 placed | one layout |
| SRAM macros | 32 | 32 | 32 |
| Engine utilization | 54% | 54.6% on 156 x 185 um | one layout |
| Top outline | near-square, at most 1.2:1 | 400 x 413 um (1.03), `closure.rst`, 9600272 | one layout |
| Channels | at most 12 um | 11.6 and 11.8 um, worst cut 83% of M4 | one layout |
| Keep-out | no cells, macros or M1 to M7 | clear in the top as handed over (cells, pins, every wire and via of its DEF, every M1 to M7 shape of its GDS): `make signoff` at 81f6a81 on the top of the clean rebuild of 0e663b6, and release 1.3's top rebuilt from 13e1fd0 with the release's digests, `top_keepout.rst` | one layout |
| SLVT share | at most 25% | 18.5% engine, 12.0% top, 17.7% over all | one layout |
| Static IR drop | 0.5% engine, 2.5% top | 0.20% engine, 1.84% top, estimates | 0.22% engine, 1.94% top, estimates |
| Top clock | within 40 ps at SS | 40.0 ps (no margin) | the same |
| Port registers | within 5% of the period | task 38.8 ps, link groups at most 42.0 ps ahead | the same, bound 45.45 ps |
| DRC and LVS | clean | 0 on the windows that the deck ran, LVS passes | the same |
| Power, workload at TT | none set | 279.1 mW, estimate | 293.6 mW, estimate |

The figures of earlier releases are on the [releases page](runs/releases.rst).

### Revision 1.4, not yet released

Revision 1.4 schedules the top's clock, recovers leakage after routing, removes the hand-off
model's gap at the task inputs and fits `make signoff` into the machine's memory (record
`revision_1_4.rst`). Its clean rebuild of commit 4d2bc20 passed sign-off at both grades at the
engine, but the top failed sign-off's clock check (2,502 clock pins over 60 ps of slew at TT,
behind the new gated trees). Commit 28b146f builds those trees in leaves of 16 registers. Its top,
a working run (r32, eight threads) on the clean rebuild's engine, gives SIGNOFF PASS at
`bvh_builder` (29 passed, setup +100.0 ps at 1.0 GHz) and passes the clocks, slack and electrical
checks of `bvh_builder_1100`. A clean rebuild of commit 0e663b6 (the layout flow of 28b146f),
with `make signoff` run at commit 81f6a81, passed all 17 steps: SIGNOFF PASS at `bvh_engine`,
`bvh_builder`, `bvh_engine_1100` and `bvh_builder_1100` (top setup +100.0 / +9.0 ps at 1.0 /
1.1 GHz, hold +8.7 ps at FF, power 278.5 / 292.9 mW, estimates), with the figures check open on
its pending items. Its top reads as r32 in setup, hold, power and spread:

| Figure | Release 1.3 | Revision 1.4, run r32 |
|---|---|---|
| Top spread at SS / FF (limit 40, aim 35) | 40.0 / 37.8 ps | 35.4 / 26.6 ps |
| Top setup / hold at 909 ps, sign-off's slack check | +79.9 / +10.7 ps | +9.0 / +8.7 ps |
| Engine setup at 1.0 / 1.1 GHz, hold SS / FF (whole sign-off) | +25.5 / +24.5, +23.3 / +8.1 ps | +25.9 / +20.3, +23.3 / +8.0 ps |
| SLVT share, engine / top / all levels | 18.5 / 12.0 / 17.7% | 6.7 / 0.5 / 5.9% |
| Top's hold buffers / placed cells | 3,971 / 21,306 | 3,815 / 20,878 |
| Hand-off model against netlist, largest gap | 3.8 ps | 1.4 ps |
| Engine power at TT, 1.0 / 1.1 GHz (estimates) | 61.1 / 64.2 mW | 60.9 / 64.1 mW |

## Closed and open

Release 1.3 is signed off at both grades: SIGNOFF PASS at `bvh_engine`, `bvh_builder`,
`bvh_engine_1100` and `bvh_builder_1100` on one clean rebuild and with `signoff run --release` at
commit 715447e, flat timing at every engine pin at both periods, and every own check of `make
signoff`. The hand-off read-back of release 1.3 left one item open (below). Also closed are:

- the specification, interface, design review, integration notes and reference model
- the RTL with two lanes, the engine index of the end-of-task word and the register stages of
  the 1.1 GHz grade, and the constraints by mode and grade
- the testbench (twelve runs, every reset case, the engine index at the ports and with the load
  probe), sign-off's mutants above the bars, six hand-made mutants, and formal proofs for the
  survivors that no test can kill
- both levels to GDS, with spare clusters on a fixed grid and clock stages designed from each
  floorplan and balanced on what the layout measures
- the own scan shift, reset, flat timing, shift timing and figures checks, and the hand-off views
- the floorplan check of the top as handed over, with the monitor keep-out read for cells, pins,
  wires, vias and GDS shapes (`make signoff`), and the top's keep-out settings in CI

Open:

- Release 1.4 is not made: `make signoff` passed on the clean rebuild of 0e663b6, but `make
  handoff`, `signoff run --release` and the digests have not run on it.
- `signoff/pending` lists three own checks of revision 1.4: the clock schedule, which the
  engines, the task group at FF, the SRAMs, some link groups and gated trees miss; the top's
  spread at SS, 35.4 ps against the aim of 35; and one scan output whose net a late repair
  shares (the hand-off model itself reads within 1.4 ps).
- Revision 1.4's top setup at 909 ps is +9.0 ps against release 1.3's +79.9 ps; the flow reads
  its worst path from the rst_n input to its port register. Its cause was not read.
- The worst flat hold of release 1.3 is +0.6 ps at FF, at the rst_n input, not at an engine pin.
- Surviving mutants that no test can kill are listed with their proofs in `tests/README.rst`.

## Building and testing

You need the sign-off command `signoff`, OpenROAD, KLayout, Python 3, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), and SymbiYosys with Yosys for `make formal`. The tools,
their versions and the steps they run are listed in [tools/README.rst](tools/README.rst), and every
make target in [doc/build.rst](doc/build.rst).

The test command, which `.ci/run` calls, is:

    make ci

It runs the function checks at both grades and the hand-made mutants, the engine through
placement with its equivalence proof, early sign-off, the floorplan, pin, scan shift and reset
checks, and the top's keep-out settings. The full sign-off runs outside CI:

    make signoff    # every level to GDS, sign-off at both grades, every own check
    make handoff    # hand-off views of the routed levels, read back

`make signoff` keeps going past a failing step and fails at the end if any step did. It starts
a step only when the recorded memory peaks of the running steps and its own fit in the memory
then free (doc/build.rst). `make handoff` never rebuilds a level, so you must build both first. The documents are in `doc/`, the
run records in `runs/`.

## Releases

Each release is named by its commit, and an earlier release is judged against the locked copies of
its own commit (the limits files, the testbench and the cases as they stood at that commit). Its
figures come from the clean rebuild whose layouts the table names. The
[releases page](runs/releases.rst) gives each release's runs and record.

| Release | Commit | Verdict | What changed |
|---|---|---|---|
| 1.3 | 715447e (layouts 13e1fd0) | signed off at 1.0 and 1.1 GHz, to integrate | engine index in the RTL, two engine stages, 1.1 GHz grade |
| 1.2.3 | d488408 (layouts 124192c) | signed off | 1.2.1's ECO made again on 1.2.2 |
| 1.2.2 | d488408 (layouts 124192c) | signed off | top's routed clock trim corrected |
| 1.2.1 | 12777a6 (layouts 01642d0) | top's clock figures open | engine index by a metal-only ECO |
| 1.2 | 82617d0 (layouts 883ec75) | top's clock figures open | spare cells, layout digests |
| 1.1.1 | 3d5c38f (layouts 0d5c744) | signed off | clock stages balanced on the layout |
| 1.1 | 8b68596 (layouts f3af613) | engine link lag at FF open | engine clock by floorplan group |
| 1.0 | 6327607 (layouts 9600272) | flat hold at six pins open | first release |
