Clock balance on what the layout measures
=========================================

Release 1.1 (commit 8b68596, layouts of f3af613) left one own figure open: the engine's link
registers arrived 2.9 ps before its other registers at FF (+2.1 ps after them at SS), against the
figures check's 0 to 30 ps at both corners. This record traces that miss to the engine's clock
stage, and the top's clock spread, which a new engine view then pushed to 51 ps, to the top's
clock stage and to routing. Working runs in a copy of the 1.1 clean rebuild's folder, eight
threads; the clean rebuild of the result is in the release record (*Release 1.1.1*).

Engine: the link lag
--------------------

The clock stage's log of the 1.1 clean rebuild (``clock_tree.log``, global routes, SS):

.. code-block:: text

   clock tree: groups balanced to 243.4 ps at the slow corner
   ... link 250.2/150.7 ...      after the seventh delay buffer
   ... link 251.2, 253.2, 247.3, 251.9, 248.9, 256.1, 249.5 ...   one smaller root cell a reading

Diagnosis, from those lines and ``clock_tree_groups.txt``:

- The link group was aimed at the first reading's target plus 15 ps (258.4 ps). The band's groups
  ended a few picoseconds after that target (west 245.4, channel4 251.7 ps), so the mean of the
  registers that the figures check compares with was 245.0 ps, and the lag at the end of the
  stage was +4.5 ps at SS and +0.3 ps at FF on the global routes, not 15. Routing took another
  2.4 ps at SS and 3.2 ps at FF off it: +2.1 and -2.9 ps in the routed engine.
- The trim by smaller root cells did not move the group monotonically (a smaller cell also loads
  the delay buffers before it less), and the stage kept the last size tried, 8.9 ps short of its
  aim.
- A delay buffer is about 17.5 ps at SS and 10 ps at FF (0.57 times), so a lag made of them
  shrinks at FF: a lag L at SS comes out near 0.57 L + 1 ps at FF.

Fix (``flow/bvh_engine/clock_tree.tcl``, ``flow/bvh_engine/settings.mk``):

- The link, SRAM and data groups' aims are measured from the balanced groups' mean, weighted by
  their registers (clock-gated ones included), at each reading, as the figures check measures
  them.
- A group with a lead or a lag takes the delay step that brings it nearest its aim (half a step),
  the balanced groups keep three quarters of a step, since a step too many widens the spread.
- Each root keeps the cell size that came nearest its aim of those tried.
- The link lag is aimed at 20 ps at SS, which puts both corners inside 0 to 30 ps with room on
  each side once the FF ratio and the routing loss are counted.

.. table:: Engine link lag (ps after the other registers; global routes at the end of the clock stage, then routed)

   ================================ ============ ============ ============ ============
   Run                              global SS    global FF    routed SS    routed FF
   ================================ ============ ============ ============ ============
   1.1 clean rebuild, f3af613       +4.5         +0.3         +2.1         **-2.9**
   aims from the band's mean        +11.0        +4.4         not routed   not routed
   (root sinks' weights, 0.75 step)
   this fix, working run            +23.3        +11.5        +20.0        +7.6
   ================================ ============ ============ ============ ============

The second row was stopped at the clock stage: weighted by the roots' own sinks (a clock gate
counted once) and held to three quarters of a step, the group stopped 13 ps short and the trim
could not make that up. On the working run the register spread outside the lead and lag groups
stayed 21.1 ps at SS (1.1: 21.0), the SRAMs lead by 52.4 ps at SS, the data groups by 28.2 and
31.1 ps. Sign-off's timing alone on that engine (``signoff run --only timing``): setup +29.9 ps
at SS, hold +8.7 ps at FF and +18.1 ps at SS (1.1: +29.2, +7.7, +18.8). The worst setup paths
stay the ``scan_out`` ports; ``out_data`` loses about 18 ps of its setup slack to the lag and
keeps more than the worst.

The engine's SLVT share rose from 13.1% to 19.2% (4,397 to 6,450 cells) with this change, all of it
in synthesized logic resized by the repair stage. It is not the link registers' paths: their
fanout holds 122 SLVT cells in 1.1 and none now. The rise was not traced further; the share over
all levels stays under 1.0's 18.4% (17.8%).

Top: the spread after a new engine view
---------------------------------------

With the new engine views the top is laid out again from its floorplan (its plan reads the
engine's abstract). Its clock stage, unchanged from 1.1, gave:

.. code-block:: text

   FAIL figures_top_clock_spread: the top's registers and SRAMs outside the link groups arrive over 51.1 ps at SS, at most 40
   FAIL figures_link_capture_clock: link capture registers of 4 engines within 50 ps ahead of and 10 ps after the top's mean of 453.1 ps at SS; outside: u_engine1 from 386.2 to 418.4 ps

Diagnosis, from per-register arrivals on the global routes and on the routed, extracted top:

1. ``u_dispatcher.done_seen[1]`` (a link capture register of ``u_engine1``) sits beside its
   group's root on a leaf of its own: 18 ps ahead of its group on the global routes, 30 ps
   routed, 67 ps ahead of the top's mean. The stage's loop that delays early registers left the
   link groups out.
2. The east strip held the spread on the global routes (485 to 528 ps): nearly all of its 2,672
   registers are behind the output merge's slot gates, 32 registers each, and the trees behind
   those gates take 78 to 112 ps at SS. The tree builder balances a gate as a sink and sees the
   tree behind it only coarsely; gates came out from 17 ps before to 24 ps after the strip's mean,
   a single gate's registers over up to 26 ps, and one leaf of plain registers on the strip's root
   26 ps after it.
3. Routed, the groups came out earlier than the global routes said by different amounts: channel
   east 50 ps, east 34 ps, west 23 ps. A stage that is balanced on the global routes leaves
   channel east 23 ps ahead of the others once routed.

Attempts, each judged at the clock stage on the global routes (spread of the top's registers
outside the task, SRAM, credit and link groups at SS, same placement):

.. table:: Top clock stage attempts

   ====================================================== ============ ===============================
   Attempt                                                global SS    Finding
   ====================================================== ============ ===============================
   1.1 stage on the new placement                         45.6         routed 51.1, link outside
   link registers delayed a step from a fixed reference   43.2         link capture within bounds
   gated trees built with ``-max_skew 10``                45.2         no better; not taken
   gate moved up a level when its mean is a step late     42.1         few gates qualify
   gate balance: move up, delay, head of its tree sized   45.5         gate means within 12 ps,
                                                                       extremes inside gates stay
   gate moved up when its latest register is 15 ps late   57.0         moved gates of channel east
                                                                       came out 25 ps early; not
                                                                       taken
   as above, plain early registers delayed at one step    44.4         the delay buffer adds 25 to
   (not two)                                                           35 ps on a spread leaf, and
                                                                       those registers became the
                                                                       latest; not taken
   leaf buffers moved up a level, gated trees included    broken       moved onto a gate's output:
                                                                       650 ps; not taken
   leaf buffers sized one step a round, six rounds        41.5         the latest leaf is already
                                                                       the largest cell
   as above, and a late plain leaf at the largest size    35.5         taken; routed 52.0
   moved up a level
   ====================================================== ============ ===============================

The last stage came out 35.5 ps on the global routes and 52.0 ps routed, with channel east
23 ps ahead (cause 3). The routed ECO stage therefore gets a clock trim of the top's own
(``flow/bvh_builder/eco_clock.tcl``), ahead of its hold and setup repair: on the extracted routes
at SS, a group a delay step (18 ps) ahead of the latest gets delay buffers in front of its root,
and in up to three rounds each leaf more than 10 ps after the top's mean is sized up (or, for
plain registers already at the largest size, moved up a level), each leaf more than 14 ps before
it sized down, and each clock gate whose registers are more than 10 ps late has the head of its
tree sized up or moves up a level. The changed nets are routed again with every other cell
locked, and the stage stops on any router violation.

.. table:: Top clock, routed and extracted at SS (working runs)

   ============================================ ========= ========================================
   Run                                          spread    Groups (mean, earliest to latest, ps)
   ============================================ ========= ========================================
   1.1 stage, new engine view                   51.1      link u_engine1 from 67 ps ahead of the
                                                          mean
   new stage                                    52.0      channel east 448.6 (438.9-457.9), east
                                                          468.4 (453.6-490.9), west 471.8
   new stage, routed trim of the group roots    37.3      channel east 471.3, east 466.3
                                                          (451.5-488.8)
   as above, moves that left a buffer without   43.1      east 461.7 (449.6-492.7)
   loads now remove it
   as above, with the routed leaf and gate      **26.7**  channel east 466.3 (450.6-476.8), east
   rounds (9, 18 and 16 leaves)                           462.2 (450.1-476.3), west 465.8
   ============================================ ========= ========================================

The fourth row fixes a fault that the third had: a gate or a leaf that moved up left three
tree buffers driving nothing (found by a search of the final netlist for cells whose output has
no load); they are now removed as the move leaves them, and the final netlist holds none. On
the last row every figure passes; link capture registers lead their engine by 17.4 to 46.6 ps at
SS and FF and stay within 50 ps of the top's mean (earliest 45.9 ps ahead).

Costs
-----

The top's insertion came out about 40 ps later than in 1.1 (mean of its registers 464 ps against
424 ps at SS, routed): at the first reading of this placement the channel east group's tree is
9 levels deep and 27 buffers (1.1: 6 levels, 14 buffers), 504 ps against 417 ps, and the other
groups are balanced to it. The top's hold buffers rose from 3,247 to 4,850 in the clean rebuild,
most of them at the task stream's port registers, and placed cells over all levels came out
156,552 against the aim of at most 156,000 that 1.1 met (154,933). The release record
(*Release 1.1.1*) gives the three attempts made at that aim and its cause: one attempt brought the
insertion back to 1.1's and kept the hold buffers, and the task group's lead at FF at the clock
stage, where hold is repaired, came out 12.9 ps against 15.8 ps in 1.1.
