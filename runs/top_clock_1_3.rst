Top clock of revision 1.3
=========================

Release 1.2.2 met the top's register spread (at most 40 ps at SS, the specification's) at
39.2 ps only after routed trim rounds that delayed 115 leaves. This record finds where that
spread is made and moves its balance into the clock stage. It also records the port register
bound taken as 5% of the period for the 1.1 GHz grade.

The working runs took the top of revision 1.3 (netlist at 0.909 ns, engine views of release
1.2.2) from placement to the routed trim on four threads, so their layouts are not those of a
release build, which runs on eight.

.. table:: Working runs

   ====== ======= =============================================================================
   Run    Commit  Flow
   ====== ======= =============================================================================
   base   999566e clock stage of release 1.2.2, routed trim on each group's earliest register
   fine   4b2a36a fine leaf pass in the clock stage
   fine2  9a5b693 fine leaf pass in the clock stage, routed trim passing over a root that can't
                  be sized
   fine3  none    as fine2, with the task and link leaves in the fine pass too (not kept)
   allow6 none    as fine, with the engine branch's routing allowance at 6 ps (not kept)
   fine4  ea26044 as fine2, with a slower flavor for a port register group's earliest leaf
   ====== ======= =============================================================================

Cause
-----

The spread is made in the clock stage. Between that stage's global routes and the extracted
routes before the trim, the registers of the strip and channel groups moved against their mean
by 3.8 ps (one standard deviation, run base). Only the 21 registers of the channel west group,
fed over long wires, came out 22 to 28 ps early as a whole, which one buffer in front of their
root takes in the trim.

Inside the clock stage, the tree builder's pass over the group roots turns the trees behind the
clock gates, which its first pass builds in LVT, to SLVT to pull the gated branches in (712
buffers in a probe of run base). The stage's gate and leaf loops then step by 5 to 18 ps against
a band of 3 ps and do not settle:

.. code-block:: text

   clock tree: clock gates balanced, 4 moved up, 1 delayed, 29 trimmed
   ...
   clock tree: clock gates balanced, 4 moved up, 1 delayed, 26 trimmed
   clock tree: 163 leaf buffers sized or moved
   ...
   clock tree: 30 leaf buffers sized or moved

A size step keeps a leaf's threshold voltage and stops at BUFx4, so an early SLVT leaf stays
early, and a gate a step early takes a BUFx2 of about 18 ps in front of it and ends late. On the
routed layout of release 1.2.2 before its trim (its clean rebuild, read on the extraction that
the trim reads first), 47 of the 51 leaves more than 12 ps before the mean were SLVT leaves of
the output merge's gated trees, the earliest 20.6 ps before it. The latest registers, 20.3 to
23.9 ps after it, were those of the slot gate ``g_buffer[0].g_word[3].g_beat[1]`` behind the
delay buffer ``clock_gate_delay5009``. In run base the clock stage ended with SLVT leaves of
merge slot gates 12 to 14 ps before the mean, and registers behind a slot gate with a BUFx2 in
front (17.5 ps after), behind the merge's word gate fed by a BUFx4 (17 ps after) and behind a
chain of three BUFx6f in the channel east group (20 ps after).

Fix
---

A last pass of the clock stage balances every leaf of the strip and channel groups against the
mean of all their registers, one fine step a round: the next threshold voltage on the same
footprint first, then a size. A gate whose registers are off as a whole has its driver or the
head of its tree stepped, and a leaf with no useful step left passes the step to its feeder. A
step is kept only where it brings the registers nearer the mean:

.. code-block:: text

   clock tree: fine round 1, 181 of 407 leaf and gate buffers changed against 467.9 ps
   clock tree: fine round 2, 19 of 56 leaf and gate buffers changed against 467.9 ps
   clock tree: fine round 3, 5 of 23 leaf and gate buffers changed against 467.9 ps
   clock tree: fine round 4, 1 of 8 leaf and gate buffers changed against 467.9 ps
   clock tree: fine round 5, 0 of 8 leaf and gate buffers changed against 467.9 ps

The figures check and the routed trim now take the port register bound as 5% of the period and
judge each task and link group's earliest register at SS and FF. For a group that leads too far,
the trim first slows the leaf of its earliest registers by one threshold voltage where that leaf
stands more than 4 ps before its group, passes over a root that can't be sized (in run fine the
group of ``u_engine2`` stayed 51.1 ps ahead because of it) and ends with the root in the RVT
flavor.

.. table:: Spread of the top's own registers at SS, and the routed trim's changes

   ============================================== ========= ========= =========
   Figure                                         base      fine2     fine4
   ============================================== ========= ========= =========
   clock tree, global routes                      37.5 ps   29.5 ps   29.5 ps
   timing repair                                  33.6 ps   27.2 ps   27.2 ps
   global route stage                             50.8 ps   34.9 ps   34.9 ps
   routed, before the trim                        47.5 ps   40.7 ps   40.7 ps
   the same without the channel west group        34.4 ps   30.3 ps   30.3 ps
   routed, after the trim                         29.7 ps   26.7 ps   26.7 ps
   routed, after the trim, at FF                  30.0 ps   28.7 ps   28.7 ps
   trim: root buffers, leaves sized, delayed      1, 17, 35 not read  1, 12, 17
   ============================================== ========= ========= =========

Run fine3 gave 29.4 ps after the trim, with one slot gate 27.5 ps late before it. The routed
spread therefore varies between runs that differ in small steps, and by more than a few
picoseconds: the clean rebuild of release 1.3 (13e1fd0, eight threads) ran the clock stage of run
fine2 and came out at 40.0 ps after the trim, 13.3 ps above fine2's 26.7 ps (record *Release 1.3*).

Port registers
--------------

.. table:: Earliest register ahead of the top's mean after the trim, bound 45.45 ps

   ========================= ======================= ======================= =======================
   Group                     base, SS / FF           fine2, SS / FF          fine4, SS / FF
   ========================= ======================= ======================= =======================
   task                      33.9 / 24.8 ps          35.8 / 24.5 ps          35.8 / 24.5 ps
   link ``u_engine0``        29.7 / 33.9 ps          31.5 / 35.0 ps          31.5 / 35.0 ps
   link ``u_engine1``        45.6 / 40.8 ps          49.0 / 42.4 ps          41.4 / 38.9 ps
   link ``u_engine2``        32.9 / 37.3 ps          34.7 / 40.8 ps          33.6 / 40.8 ps
   link ``u_engine3``        39.6 / 37.2 ps          36.5 / 36.2 ps          36.5 / 36.2 ps
   ========================= ======================= ======================= =======================

The engines' registers came out 12 to 19 ps before the top's mean at SS in these runs, because
the engine branch's routing allowance of 21 ps expects the top's trees to gain that much more
than the engines in routing; they gained 5 to 11 ps. A link group must lead its engine by at
least 15 ps at both corners, so it sits 30 to 50 ps ahead of the mean with little room for a
root step. In run fine2 the group of ``u_engine1`` was held at 49.0 ps by one register on a leaf
of its own, 8.3 ps before its group. In run fine4 the trim slowed that leaf to RVT:

.. code-block:: text

   eco clock: lead round 1, link u_engine1, earliest register 49.0 ps ahead of the top's mean, leads its engine by 22.2 ps at SS and 16.9 at FF, slower leaf clkbuf_leaf_0_clock_root_link_u_engine1_net
   eco clock: lead round 2, link u_engine1, earliest register 41.4 ps ahead of the top's mean, leads its engine by 22.0 ps at SS and 16.8 at FF, none

Its link groups lead their engines by 13.9 to 22.0 ps at SS and 15.2 to 20.0 ps at FF, above the
figures check's 10 ps. The flow's final report of run fine4 reads setup +74.3 ps at SS and hold
+12.1 ps at FF and +32.3 ps at SS. Run allow6 set the allowance to 6 ps: the engines came
out from 6.6 ps before to 2.1 ps after the mean and every link group's earliest register within
40.0 ps at SS, but the trim then delayed 106 early leaves and setup at SS fell from +74.3 to
+20.4 ps (``scan_in[20]`` to ``u_engine3``, padded for hold), so that allowance was not kept.

Bad input
---------

The new bad input of ``make checks-bad-inputs`` moved the earliest link register of
``u_engine0`` in the clock report of the clean rebuild of release 1.2.2 to 46.0 ps ahead of the
mean. The figures check then read:

.. code-block:: text

   PASS figures_link_capture_clock_1000ps: link capture registers of 4 engines: earliest sink at most 50.00 ps (5% of 1 ns) ahead of the top's mean, latest at most 10 ps after it, at SS and FF
   FAIL figures_link_capture_clock_909ps: link capture registers of 4 engines: earliest sink at most 45.45 ps (5% of 0.909 ns) ahead of the top's mean, latest at most 10 ps after it, at SS and FF; outside: u_engine0 earliest sink 46.0 ps ahead at slow
   FIGURES FAIL: 1 items (figures_link_capture_clock_909ps)

On the unchanged report both items pass (``u_engine3``'s earliest register 45.4 ps ahead at FF).

Not run
-------

Sign-off, flat timing and the other own checks were not run on these layouts, and neither was
a build on eight threads. The figures above are the flow's own clock reports on its extraction.

On the retimed engine
---------------------

The same clock stage (commit 13e1fd0) was then run with the engine of revision 1.3 on the
flow's eight threads, as the clean rebuild runs it. The clock stage left the strip and channel
groups within 28.5 ps at SS on the global routes (441.9 to 470.4 ps), but routed and trimmed the
spread came to 40.0 ps, the specification's bound, with the earliest registers on west leaves
13.8 ps before the mean and the latest on output-merge slot gates of ``g_buffer[2]`` in the
channel east group up to 25 ps after it. Those gates sit behind a shared leaf of the channel
root and an SLVT tree of four levels, so neither a threshold voltage nor a size step is left to
them. Every task and link group stayed within 5% of the period at both grades.

Two variants moved such a gate's clock input up to the input of the buffer in front of it in
the fine pass, where no step was left. With only gates that a buffer drives alone, the routed
spread fell to 35.9 ps, but the task group ended 49.5 ps and three link groups 46.6 to 48.3 ps
ahead of the mean, outside 45.45 ps. With shared buffers too, the channel east group spread over
41 ps at the clock stage itself, because a moved gate loads the net that feeds its neighbours.
A third variant removed the head of each late gated tree where the head drove one buffer alone
and had no faster step left, so that the buffer below took the gate's output one delay earlier.
The channel east group's latest register then came to 475.6 ps at the clock stage against 470.4
without it. None of the three was kept, and the clean rebuild uses the stage as it stands, so the
aim of 35 ps at sign-off is not reached.

