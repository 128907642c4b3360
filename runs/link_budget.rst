Engine branches, link capture groups and the link output budget
================================================================

Release 1.0 left six ``out_data`` pins of ``u_engine2`` with 3.5 ps less hold slack flat than
alone at SS (+199.3 against +202.8 ps). Its link capture groups were set against the top's mean,
in 24 ps steps, and led their own engine's registers by 3.1 to 28.5 ps at SS and -4.4 to +14.4 ps
at FF. The cause was where the link groups were clocked against the engines, so this part sets
them against each engine and derives the engine's link output hold minimum from what the layouts
measure, once, after the new engine clock (record *Engine clock structure*).

Top clock stage
---------------

The top's clock stage (``flow/bvh_builder/clock_tree.tcl``) keeps its trunk, branches and group
trees, with these changes:

* The groups are balanced on global routes, and every step is legalized and routed again before
  it is read. A smaller root or branch cell trims what a delay step (BUFx2, about 18 ps at SS)
  leaves, so an engine column lands within a few ps at the mean of both corners.
* Routed, the top's trees came out about 43 ps earlier than the global routes said and the
  engines, whose trees come from their views, about 22 ps earlier (working layouts, every group
  compared), so the branches and the groups measured against the engines carry an allowance of
  21 ps.
* Each link group is fed from a run of its own at the trunk's centre and its tree starts at that
  run. Fed from the side's run with its root at its registers, the east column's groups led by
  54 to 72 ps at SS and only 16 to 25 ps at FF, because their runs were mostly wire, which the
  corners leave alike, while the engines' trees are mostly cells. Sharing one net, a delay in
  front of one group moved the others by up to 10 ps.
* Each link group is delayed until it leads its engine's registers by 35 ps at the weaker corner
  on the global routes, and by no more than 45 ps at SS. Routed, a group's lead came out up to
  23 ps below that figure.
* The registers that drive each engine's ``out_credit`` pin form two groups, 45 ps after the
  engines on the global routes. They stand next to the engine pins with almost no wire between,
  and clocked early in the east strip one read 2.9 ps less hold flat than alone at FF
  (``u_engine3/out_credit``, +19.1 against +22.0 ps); a top hold margin of 8 in place of 4 ps did
  not change it (+19.4).

The figures check holds each link group's lead over its engine at SS and FF to at least 10 ps,
each group within 50 ps ahead of the top's mean at SS, and the credit registers no earlier than
their engines. It fails on a report with a link group behind its engine (bad input).

Link output minimum
-------------------

With the link groups clocked against their engines and the engine timed under its 1.0 minimum of
-80 ps, flat timing on the flow's extraction of both levels read, over the 140 link pins of the
four engines, both corners and both modes:

.. code-block:: text

   hold link_out func SS  least flat - alone  +26.0 ps  u_engine2 out_data[2] (alone 207.0, flat 233.0)
   hold link_out func FF  least flat - alone  +56.0 ps  u_engine3 out_data[21] (alone 60.3, flat 116.3)
   hold link_out shift SS least flat - alone  +26.0 ps  (the same paths)
   hold link_out shift FF least flat - alone  +56.0 ps

The link groups then led their engines by 10.6 to 35.6 ps at SS and 16.2 to 26.3 ps at FF, so the
figures check's bound of 10 ps is the least lead at which the figure was measured. A link
output therefore allows the top 80 - 26 = 54 ps, and with a margin of 10 ps for the difference
between the flow's extraction and sign-off's, the minimum is -64 ps. The scan outputs keep
-50 ps. The engine's constraints, the budget table of the specification (section Budgets) and
the engine's views changed with it, once; the pin order stayed. The engine's link output padding
fell from 252 to 218 hold buffers on ``out_data``.

.. table:: Flat timing at the engine pins, working layouts (flow extraction)

   ======================================= ======================= =======================
   Layouts                                 hold, pins worse flat   setup, pins worse flat
   ======================================= ======================= =======================
   1.0, sign-off extraction                6 at SS (u_engine2)     0
   new clocks, link minimum -80 ps         0                       0
   link minimum -64 ps                     0                       0
   top with hold margin 4 ps, no credit    2 at FF (out_credit of  0
   groups                                  u_engine3)
   credit groups (commit 7803b7f's flow)   0                       0
   ======================================= ======================= =======================

This is the fourth attempt on the open item of 1.0, at its cause. The clean rebuild's flat timing
on sign-off's extraction is in the release record (*Release 1.1*).
