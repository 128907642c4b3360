Top clock structure and the engine port budgets
===============================================

In the layouts of commit d453116 the top's clock came from the tree builder alone. It built one
tree of 13 levels from the south clock pin to 6,003 sinks on the two die edges and balanced the
engines through their views' insertion. The flow's clock report of that top read::

   slow corner: top registers from 402.8 to 480.1, mean 413.0
   u_engine3     195.8     32.2      217.0      412.9     -0.1

The registers themselves spread over 34 ps at SS (midway between early and late); the node
FIFO's SRAM at 480 ps and the staging SRAMs at 427 to 443 ps made up the rest. The registers
that capture the engines' link outputs were among the latest. With the own timer reading the
output budgets as sign-off does (record *Shift check and sign-off at the engine's outputs*),
105 link pins at SS and 67 at FF had less hold slack flat than the engine alone. The worst flat
path at SS, ``u_engine3/out_data[4]``, launched at 373.8 ps (early) and was captured at
468.8 ps (late) with only the first two levels of the tree in common (20.7 ps of pessimism
removed).

Structure
---------

The top's clock stage (``flow/bvh_builder/clock_tree.tcl``) now builds the structure from the
floorplan, and finds every object by query:

* A trunk of three BUFx12f cells from the south clock pin up the vertical channel to its crossing
  with the horizontal channel.
* From the crossing, a branch along the horizontal channel to each engine column, whose buffer
  drives that column's two engine clock pins (R0 above, MX below the channel), and a run on to
  the groups of that side.
* Groups of sinks, each with a root buffer at its centre: the west strip, the east strip, the
  west and east halves of the channels, and for each engine the registers that capture its
  functional outputs (found by tracing forward from the engine's output pins, 35 an engine).
  The SRAMs stay sinks of their group.
* The tree builder builds the trees behind the 101 clock gates first, then each group's tree,
  with no tree made to wait for another. The stage then balances with BUFx4 delay cells in front
  of the roots: the top's groups to the latest of them at SS; each engine branch so that its
  registers (pin arrival plus the mean insertion of the engine's view) meet the top's mean,
  on the mean of the two corners' gaps less a routing allowance; and each link capture group
  as late as it can be without passing its engine's earliest registers (pin arrival plus the
  view's minimum clock tree path) at either corner.

Three faults were found on the way and fixed in the stage. Built in one call, the group trees
were not balanced against the trees behind the gates (staging at 588 ps against 373 ps). With
one target re-read at each step, a small group that ended a step late pulled the others after
it (insertion 497 ps). Balanced on the placement estimate, the engines came out 24 ps late at SS
after routing, because the top's tree has long wires and the engine branches short ones; the
14 ps allowance was measured on that top.

Two paths that flat timing then showed had layout causes. The merge's link credit registers
sat in the east strip and used 602 ps of wire to the west engines' ``out_credit`` pins, against
a 550 ps share: the port register stage now places a top register that drives one engine input
alone next to that pin. The load bus to the east engines used 22 ps more than its share on
chains of BUFx2 cells, which the top's own timing did not see, because the engines' views time
those paths against the engine's short port paths (100 ps left). Global route now repairs
setup to a margin of 150 ps.

Runs
----

The figures below are the flow's own, on its extraction. ``make clock-report`` writes the group
table (``reports/clock_final_groups.txt``), which the figures check reads.

.. table:: Clock arrival by group at the routed top, ps midway between early and late

   ========================= =================== ===================
   Group                     SS mean (range)     FF mean (range)
   ========================= =================== ===================
   west strip, 2,385         423.3 (410.6-435.5) 264.8 (256.9-285.1)
   east strip, 2,674         426.7 (411.5-440.5) 276.2 (264.6-289.9)
   channels, 800             419.6 (411.5-431.7) 267.2 (257.0-279.5)
   SRAMs, 4                  418.0-434.9         262.6-273.6
   engine registers, 4       420.5-421.7         260.9-262.1
   link capture, 4 x 35      341.2-386.2         213.9-258.0
   engines' earliest         398.4-399.6         247.6-248.8
   ========================= =================== ===================

.. table:: Before and after (d453116 top against the rebuilt top)

   ============================================== ================ ==================
   Figure                                         d453116          rebuilt
   ============================================== ================ ==================
   top registers and SRAMs, spread at SS          77 ps            29.9 ps
   top registers and SRAMs, spread at FF          48 ps            33.0 ps
   engine registers against the top's mean, SS    -1.8 to -0.1 ps  -2.4 to -1.2 ps
   engine registers against the top's mean, FF    -1.6 to -0.2 ps  -8.5 to -7.3 ps
   hold buffers in the routed netlist             9,217            5,167
   top setup, SS, flow                            +93.1 ps         +150.1 ps
   top hold, FF, flow                             +0.15 ps         +8.4 ps
   engine pins worse flat, setup (SS)             0                0
   engine pins worse flat, hold (SS, FF)          105, 67          0, 0
   ============================================== ================ ==================

The spreads leave out the link capture groups, which are clocked early on purpose. The hold
buffer count of the rebuilt top also reflects the chains stitched gate by gate (record *Scan
chains stitched by clock gate*). The flat-timing figures of the rebuilt top were read on the
flow's extraction of both levels; the sign-off extraction's figures are in the clean run's
record.

Open
----

The engines' own trees are faster at FF than the top's (insertion ratio FF to SS 0.62 in the
engine, 0.64 at the top), so a branch balanced on the mean of both corners leaves the engines
7 to 9 ps early at FF. The link capture groups are 40 to 80 ps ahead of the top's mean at SS,
which costs the paths from them into the merge some hold padding.
