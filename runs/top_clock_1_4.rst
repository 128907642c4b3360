Top clock of revision 1.4
=========================

Release 1.3 met the top's register spread (at most 40 ps at SS) at exactly 40.0 ps after its
routed trim, and the working runs of the same clock stage had given 26.7 ps. This record finds
why a small change moves the routed spread by more than 10 ps, and builds the clock to the
schedule of the specification (section *Clock schedule*). Every run here took the top of this
checkout's netlist from detailed placement to the final stage on eight threads, with the engine
of release 1.3 until run r26 and the engine after its leakage recovery from run r26 on. The
runs are working runs, not a release build.

Cause
-----

The clock stage sets the groups on the global routes, and the global routes misjudge each group
by a different amount. On release 1.3's own layouts (record *Facts of release 1.3 ahead of revision
1.4*) the channel west group came out 38 ps earlier against the mean when routed than at the
clock stage, the task group 16 ps and the link groups about 15 ps earlier, and the engines about
8 ps later. The routed trim then had to move whole groups, and what it could not reach set the
spread.

The tree builder also built the trees behind the clock gates from two to five levels of mixed
SLVT and LVT buffers for the same 32 registers, so those registers moved against the LVT trees of
their groups by up to 10 ps between SS and FF.

Fix
---

The clock stage now detail-routes the layout once after the groups' trees are built, extracts
it, and takes the difference from the global routes' reading as each group's offset. The wires
are taken off again, and every later step of the stage reads the global routes plus that offset:

.. code-block:: text

   clock tree: routed less global reading srams east -25.8/-22.9, srams west -14.0/-13.3,
     channel west -54.6/-44.0, west -24.3/-20.2, task -30.9/-26.2, link u_engine0 -39.8/-31.4, ...,
     channel east -34.5/-28.5, east -33.7/-28.2, engines west -17.4/-15.6, engines east -22.0/-20.2,
     top -30.9/-25.8 ps at SS/FF

Each clock gate's tree is built ahead of the groups' trees in LVT, with the gate at the centre of
its registers and one leaf buffer for up to 40 registers, and it is held while the tree builder
builds the groups. The strip and channel groups wait for the task group to lead by its lead. Every
scheduled group is set on the mean of its two corners' error.

The routed trim takes a delay buffer out in front of a group that comes out a step after the
median of the strip and channel groups, instead of delaying the other three, then corrects each
engine branch and each link group once to the schedule:

.. code-block:: text

   eco clock: group channel west at 437.9 ps at SS, 23.7 ps after the median, clock_root_channel_west_delay4903 taken out
   eco clock: engines west lead +5.7 ps beyond the schedule on the mean of SS and FF, branch in BUFx8_ASAP7_75t_R
   eco clock: link u_engine3 leads its engine -10.3 ps beyond the schedule on the mean of SS and FF, root in BUFx8_ASAP7_75t_SL

Attempts
--------

.. table:: Working runs of the top, routed after the trim, flow's own figures

   ===== =================================================== ============= ======= ======= ======== =======================
   Run   Clock stage                                         Spread SS/FF  Setup   Hold FF  Hold     Trim
                                                                           SS      (ps)     buffers
   ===== =================================================== ============= ======= ======= ======== =======================
   1.3   release 1.3, clean rebuild of 13e1fd0               40.0 / 37.8   +60.1   +12.1    3,971    1 root, 29 leaves,
                                                                                                     17 delayed
   r15   gated trees of their own on roots of their own,     32.6 / 25.6   not     +12.1    5,528    10 leaves
         task group on a tree of its own                                   read
   r17   as r15, engines 12 ps ahead                         35.2 / 29.7   not     +12.1    5,602    14 leaves, 25 delayed
                                                                           read
   r22   release 1.3's stage, groups set to the schedule     30.8 / 42.8   +62.5   +12.1    3,994    55 leaves, 102 delayed
   r24   r22 with LVT gated trees held during the tree       27.5 / 31.2   +35.2   +12.1    5,927    4 leaves, 22 delayed
         builder, engines 12 ps ahead
   r26   r24 with engines 16 ps ahead, new engine            58 ps before  +39.3   +12.1    5,444    not kept
                                                             the trim
   r28   r26 with the routed reading in the clock stage      23.2 / 24.4   +80.0   +12.0    4,131    1 leaf, 4 delayed,
                                                                                                     3 root buffers
   r29   r28 with a late group's delay taken out instead     23.2 / 25.2   +49.8   +6.8     4,128    1 leaf, 4 delayed,
                                                                                                     1 buffer taken out
   ===== =================================================== ============= ======= ======= ======== =======================

Runs r15 to r24 read the groups on the global routes alone. Their routed figures moved by up to
30 ps from run to run, as release 1.3's had. The own gated trees of r15 and r17 put the merge slot
gates' registers up to 15 ps apart, and their scan paths took 1,063 hold buffers against 619 in
release 1.3. In r28 the trim delayed three groups by a step for the late channel west group, so
that the engines and their link groups moved a step ahead of the mean with them: the earliest link
register of ``u_engine0`` stood 46.9 ps ahead of the mean, over 45.45 ps. Run r29, the flow of
this commit, avoids that.

Open
----

Run r29's top reads +49.8 ps of setup at SS in the flow (r28: +80.0) and +6.8 ps of hold at FF at
``node_ready`` into ``u_node_fifo.node_ready_seen``. The routed ECO stage reads +12.1 ps on its
own extraction after its repair, and the leakage stage, on the same extraction, 3.4 ps before its
swaps; that difference was not read. Engine ``u_engine3``'s link group leads its engine by 8.6 ps
at SS and 9.6 ps at FF against 18.0 and 17.5 (tolerance 3 ps), and the engines lead by 11.0 to
20.5 ps at SS against 16 ps. A schedule with one lead at each corner can't be met by delay cells
whose delay falls by about half from SS to FF while the groups' own trees fall by less.
