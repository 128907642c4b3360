Scan chains stitched by clock gate
==================================

In the layouts of commit d453116, hold repair after the clock tree added 3,396 buffers to the
engine and 7,408 to the top, where ``HOLD_BUFFER_PERCENT`` had been raised to 50 for them. The
stitch stage cut one curve through all the flops of a level, so neighbours in a chain often hung
on different clock gate branches. That was the case for 1,064 of the engine's 5,976 scan pairs and
3,345 of the top's 5,999. Each such pair is a hold path between branches that the tree balances
only roughly, and nearly every one took a buffer. After timing repair, 1,034 of the engine's hold
buffers and 3,006 of the top's sat on scan inputs. At the top most of them were in the output
merge, whose 96 slot gates have 32 or 33 flops each and whose slots lie interleaved.

Fix
---

The stitch stage now traces each flop's clock net up through buffers and inverters to the clock
gate that drives it, or to the clock port for the free tree. It orders the flops gate by gate,
each gate's flops along the curve and the gates by where their flops lie. The order is cut into
six chains of equal length as before, so a chain changes branch only where one gate's flops end.
The free tree's flops come last, so the one change into the free tree launches behind a gate.
Each chain starts at the flop of its first gate nearest its ``scan_in`` port and ends at the flop
of its last gate nearest its ``scan_out`` port. A first run without that step ended engine chain 3
at a list read register beside the SRAM row, and its path to ``scan_out[3]`` missed setup by
19.0 ps. The ports and the chain file are unchanged. The stage log of the top reads::

   scan: 1761 of 5999 flops on the free tree, the rest behind 101 gates
   scan: chain 0 from scan_in[24] to scan_out[24], 999 flops, 6 crossings between clock gates
   scan: chain 1 from scan_in[25] to scan_out[25], 1000 flops, 31 crossings between clock gates
   scan: chain 5 from scan_in[29] to scan_out[29], 1000 flops, 0 crossings between clock gates

Both levels were run from their d453116 netlists. The top read the d453116 engine views in both
runs. The unchanged stitch stage reproduced the d453116 timing repair figures exactly, and every
stage after the stitch ran with the scripts of commit ce98401.

.. table:: Before and after, flow figures (timing repair with estimated wires, routed with the
   flow's own extraction)

   ======================================= ================== ==================
   Figure                                  d453116            Stitched by gate
   ======================================= ================== ==================
   engine chains                           6 x 996            6 x 996
   engine scan pairs across branches       1,064              12
   engine hold buffers, timing repair      3,396              2,317
   of them on scan inputs                  1,034              140
   engine hold buffers, routed             4,316              2,898
   engine setup, SS, timing repair         +4.6 ps            +1.7 ps
   engine hold, FF and SS, timing repair   +8.0 and +15.2 ps  +8.0 and +17.9 ps
   engine setup, SS, routed                +6.7 ps            +2.3 ps
   engine hold, FF and SS, routed          +6.2 and +18.1 ps  +2.3 and +14.1 ps
   engine arrival spread, SS               34.8 ps            29.0 ps
   top chains                              999 + 5 x 1,000    999 + 5 x 1,000
   top scan pairs across branches          3,345              101
   top hold buffers, timing repair         7,408              4,157
   of them on scan inputs                  3,006              61
   top hold buffers, routed                9,217              5,726
   top setup, SS, timing repair            +32.9 ps           +38.0 ps
   top hold, FF and SS, timing repair      +8.0 and +20.6 ps  +8.1 and +26.6 ps
   top setup, SS, routed                   +93.1 ps           +140.6 ps
   top hold, FF and SS, routed             +0.15 and +18.6 ps +7.3 and +25.1 ps
   top arrival spread, SS                  74.9 ps            41.7 ps
   engine cells, timing repair and routed  35,145 and 36,374  33,837 and 34,724
   top own cells, timing repair and routed 24,188 and 28,112  20,898 and 25,009
   all levels, routed (top + 4 engines)    173,608            163,905
   engine scan wire, flop to flop, placed  10.5 mm            14.4 mm
   top scan wire, flop to flop, placed     11.0 mm            55.4 mm
   top routed wire                         368.4 mm           409.2 mm
   worst top channel cut                   86% of M6          83% of M6
   ======================================= ================== ==================

Cells are the placed standard cells without fill, taps and macros. The total stays 39% above the
requirements' 118,000 cells. The synthesized netlists alone give 127,452, so the hold buffers are
not the only excess. The scan wires of the top grew, because the flops of one merge slot spread
42 to 50 um on average from their centre and a chain now sweeps that area once for each slot.
The channels were not crowded by it.

What hold repair still adds is on functional paths. At the top, 3,066 of the 5,726 routed hold
buffers sit at the task stream's port registers (``u_dispatcher.beat_data``), which the tree
clocks 42 ps after the mean arrival at FF (291.0 against 248.9 ps at ``beat_data[100]``). In the
engine, 1,036 sit on output ports and 847 at data inputs. Moving only the chain ends changed the
timing repair counts by 14% (engine) and 10% (top), all of it on functional paths, so these
counts are good to about that.

``HOLD_BUFFER_PERCENT`` is now 10 for the engine and 25 for the top. Repair counts the taps among
the instances (about 36,000 in the engine and 27,300 in the top) and stops the stage when the
share runs out, so the limits leave 1.7 and 1.6 times the buffers that the timing repair stage
took.

Clock gate placement
--------------------

The stitch stage writes ``reports/scan_stitch_gates.txt`` with each gate's distance to the centre
of its flops after global placement. Placement keeps a gate beside its enable logic, 5 to 17 um
away in the engine except the second lane's gate (46.0 um), and 71 um in the median at the top,
up to 112.7 um for the node FIFO's output gate. The tree builder then moves every gate onto its
flops, and after routing no gate stands more than 2.5 um (engine) and 18.9 um (top) from their
centre. The enable nets keep the length, and after timing repair the worst enable slack is
+139.5 ps setup at the top and +181.1 ps in the engine, with at least +110 ps of hold. No change
was needed. If the gates should be in place before detailed placement, the stitch stage can move
each one to the centre that it already computes.

Checks and open items
---------------------

The scan shift simulation passed through the six chains of the routed engine and all 30 chains of
the routed top (29,903 flops), with the engine's new netlist and chain file inside the top. It
failed, as it must, on the engine's chain file with two flops of chain 0 swapped. The floorplan
check passed on the placed engine with the new chain file.

The engine's ``scan_out`` ports stay the tightest endpoints. After timing repair their setup slack
is +1.7 ps, and the routed flow reads +2.3 ps of hold at FF at ``scan_out[4]``, against +7.0 and
+6.2 ps before. The port's outside share leaves a narrow window, and moving the chain ends does
not widen it. Sign-off, flat timing and the post-route shift check were not run on these layouts.
