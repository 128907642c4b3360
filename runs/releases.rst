Releases
========

The RTL of every release up to 1.2.3 is frozen at commit e61d4af, and that of release 1.3 at
1c09783. The outline is that of the first freeze: the engine is 156 x 185 um and the top
400 x 413 um. Each release is named by its commit. A tag of
the same name may exist in a clone as a convenience, but the commit is what identifies the
release. A release is judged by ``signoff run --release`` on the layouts of a clean rebuild, and
an earlier release is judged against the locked copies of its own commit: the limits files, the
testbench and the cases as they stood at that commit.

To rebuild and hand off a release, check out its commit, run ``make signoff`` from the clean
checkout and then ``make handoff``. The layouts repeat exactly at a fixed thread count, which the
make include sets to eight, and from release 1.2 on each release records the digests of its final
DEF and GDS in ``signoff/``. Releases 1.2 and 1.2.1 stay as released. Rebuilding them needs a
checkout of their commits, because the ECO now checks its base against the digests of release
1.2.2.

.. table:: Releases

   ======= ======= ========== ========== ================================================
   Release Commit  Layouts of Runs at    Signed off as a whole
   ======= ======= ========== ========== ================================================
   1.3     715447e 13e1fd0    715447e    yes at both grades, a model gap listed
   1.2.3   d488408 124192c    d488408    yes, nothing pending
   1.2.2   d488408 124192c    d488408    yes, nothing pending
   1.2.1   12777a6 01642d0    12777a6    no, clock figures of the top pending
   1.2     82617d0 883ec75    82617d0    no, three clock figures of the top pending
   1.1.1   3d5c38f 0d5c744    3d5c38f    yes, placed-cell aim listed later
   1.1     8b68596 f3af613    8b68596    no, the engine's link lag at FF
   1.0     6327607 9600272    32620e1    no, flat hold at six engine pins
   ======= ======= ========== ========== ================================================

Release 1.3
-----------

Release 1.3 is a full-layer revision. The engine index of the end-of-task word is made by the
RTL, the engine has two more register stages (the lanes' extents a stage after the union, the
leaf test's area side in two stages), and the one layout is closed at 909 ps and signed off at
1.0 GHz and at 1.1 GHz by ``bvh_engine_1100`` and ``bvh_builder_1100``. The added drain cycle costs
83 cycles a task: 109.1 million primitives a second at 1.0 GHz and 119.9 at 1.1 GHz. Engine setup
at SS is +25.5 and +24.5 ps, the top's +170.9 and +79.9 ps. The top's spread is 40.0 ps,
the bound. The builder's timing model reads up to 3.8 ps off its netlist at three task inputs,
which ``signoff/pending`` lists. From this release each release records the digests of its locked
copies with those of its layouts (``signoff/release_1_3.digests``). ``signoff run --release`` at
715447e gave SIGNOFF PASS in all four configurations. Record ``release_1_3.rst``.

Releases 1.2.2 and 1.2.3
------------------------

Release 1.2.2 is release 1.2 with the top's clock trim on the routed layout corrected. Early leaves
are delayed, and the task and link groups are trimmed last in measured rounds. The top's spread
falls from 53.7 to 39.2 ps, the task group's earliest sink from 50.9 to 37.0 ps ahead of the mean,
and the link groups are at most 44.8 ps ahead. The top gets new base layers, and the engine's
layout is byte for byte that of release 1.2. The levels place 156,764 cells, 155,196 without the
spares. The spare cells of release 1.2 stay: 24 clusters of 14 cells in each engine and 16 at the
top, 1,568 over all levels.

Release 1.2.3 is release 1.2.1's metal-only ECO (the engine index in bits 95:94 of the end-of-task
word) made again on the base of 1.2.2. It uses 12 spare gates, adds, moves, removes or resizes no
cell, reroutes 24 nets and changes only M1 to M4 and V1 to V3. The engine is not touched. Release
1.2.3 is the one to integrate.

From a clean checkout of commit 124192c, ``make signoff`` rebuilt both levels from RTL to GDS and
gave SIGNOFF PASS at ``bvh_engine`` and ``bvh_builder``. Flat timing passed at every engine pin,
and so did the scan shift, reset, shift timing and figures checks and the bad inputs. It then made
the ECO on the rebuilt top, which gave SIGNOFF PASS at its configuration ``bvh_builder_eco``, and
every own check on the ECO'd layout passed. All 16 steps passed in about 95 minutes on eight
threads. The base digests of 1.2.2 were written at commit 124192c from a working build of the
same layouts, and the rebuild matched them. The ECO checks the rebuilt base against
``signoff/release_1_2_2.digests`` before its edit. CI took 20 minutes on four threads from a clean
checkout of commit 124192c, with an empty home folder, beside the rebuild. At commit d488408,
``make ci`` also ran the release 1.2.1 ECO's patched copy through its sign-off configuration's
lock, design and bench, with the patched model's cases, the bench with the load probe, and the
frozen RTL and the patch's mutants, which must fail it.

``signoff run --release`` judged the clean rebuild of commit 124192c at commit d488408, which adds
that rebuild's ``--record`` rows, the digests of the ECO'd layouts, the document tables and the
emptied pending list. It ran in that rebuild's folder, after ``make handoff`` and ``make
LEVEL=bvh_builder handoff-eco`` had built and read back every view there. All three
configurations gave SIGNOFF PASS. The ECO's run was repeated alone after an out-of-memory kill
beside the other two. Flat timing passes at every engine pin on the ECO'd top, and every own check
passes, so both releases are signed off as a whole with nothing pending.

The README's table of targets gives these figures in short. In full they are:

.. table:: Figures of releases 1.2.2 and 1.2.3

   ======================= ==================================================================
   Figure                  Value
   ======================= ==================================================================
   Hold, ECO'd top         +31.6 ps at SS, +10.4 ps at FF
   Shift, ``scan_en`` free every flop clocked and every scan path timed
   Flat timing             no pin worse flat than alone, setup or hold, SS or FF, either mode
   Partition loop          +227.8 ps at placement, from the own figures script
   All levels              8% over the estimate with two lanes, 10,391 hold buffers
   Spare cluster           three inverters, two buffers, NAND2, NOR2, AO21, AOI21, OA21,
                           OAI21, XOR2, a flop and a tie cell
   Scan chains             six of 996 flops in each engine, one of 999 and five of 1,000 in
                           the top
   Engine clock            21.0 ps outside the lead and lag groups, link registers +22.0 ps
                           after them at SS and +8.8 ps at FF (0 to 30)
   Top clock               39.2 ps outside the task, SRAM, credit and link groups, 39.5 ps on
                           the ECO'd top (release 1.2: 53.7 ps), link groups 15.7 to 23.9 ps
                           ahead of their engine at SS and FF
   ECO path                worst setup path of the ECO'd top at +56.3 ps at SS, launched on
                           a late leaf of the merge and captured on an early one
   ======================= ==================================================================

The record is `Releases 1.2.2 and 1.2.3 <release_1_2_2.rst>`__.

Release 1.2.1
-------------

Release 1.2.1 is the first metal-only ECO, on release 1.2's routed top. The end-of-task word gains
the engine index in bits 95:94. The ECO uses 12 spare gates, adds, moves, removes or resizes no
cell, reroutes 24 nets and changes only M1 to M4 and V1 to V3. The engine is not touched. The
patch in ``eco/`` is applied to a copy. The patched testbench has a load probe that checks each
engine index against the engine that took the header, on the patched RTL and on the ECO's layout
netlist, and the patch has its own mutants. The metal-only edit is scripted on the rebuilt top,
with a digest check of its base, and has its own sign-off configuration (SIGNOFF PASS, frozen and
goals passing). The own checks run on the ECO'd layout.

``signoff run --release`` judged the clean rebuild of commit 01642d0 at commit 12777a6, which adds
the ECO's ``--record`` row, the digests of its layouts and the document tables. It ran in that
rebuild's folder, after ``make LEVEL=bvh_builder handoff-eco`` had built and read back every view
there. It gave SIGNOFF PASS at ``bvh_engine``, ``bvh_builder`` and the ECO's ``bvh_builder_eco``.
Flat timing passes at every engine pin on the ECO'd top, and the ECO's own checks pass but for
the figures check's pending clock items. The commits between them (98b11b1, ec0fed3) only judge
the figures' bad inputs without the pending list and give the table generator and the digests
target an ECO'd top. The bad-input step was rerun at 98b11b1.

Open at the release: the top's clock spread (53.9 ps) and the task group's earliest sink (50.9 ps
ahead), in ``signoff/pending``. The load probe on the ECO netlist was added after the release
(commit bffaa44) and passes on its layouts. The record is `Release 1.2.1 <release_1_2_1.rst>`__.

Release 1.2
-----------

Release 1.2 adds 1,568 spare cells, 336 in each engine and 224 at the top, and records the layout
digests. The post-tree setup repair keeps the synthesized logic (engine repair cells 3,040
against 4,056), the routed clock trim is guarded, and the document tables come from the release's
own runs. The spare cells are counted as a class of their own, and each level's hand-off gets a
listing of its spares. The levels place 156,631 cells, 155,063 without the spares.

``signoff run --release`` judged the layouts of the clean rebuild of commit 883ec75 at commit
82617d0, which adds that rebuild's ``--record`` figures, its layout digests, the document tables
and the pending rows. It ran in that rebuild's folder, after ``make handoff`` had built and read
back every view there. Both levels gave SIGNOFF PASS and flat timing passes at every engine pin.
Every own check passes but the figures check, which misses three clock figures of the top, so
the design is not signed off as a whole.

Open at the release, in ``signoff/pending``: the top's clock spread of 53.7 ps (at most 40), and
the task group's earliest sink 50.9 ps and ``u_engine1``'s link group 50.1 ps ahead of the mean
(at most 50). The record is `Release 1.2 <release_1_2.rst>`__.

Release 1.1.1
-------------

Release 1.1.1 balances the clock stages on what the layout measures. The engine's link lag is
aimed from the figures check's mean (+20.0 ps at SS, +7.6 ps at FF), the top's clock gates and
leaves are balanced against their group, and the top's clock groups are trimmed on the routed
layout (spread 26.7 ps). The levels place 156,552 cells, with 10,854 hold buffers.

``signoff run --release`` judged the layouts of the clean rebuild of commit 0d5c744 at commit
3d5c38f, which adds that rebuild's sign-off record and documents only. It ran in that rebuild's
folder, after ``make handoff`` had built and read back every view there. Both levels gave SIGNOFF
PASS, flat timing passes at every engine pin and every own check passes, so the design is signed
off as a whole. The commits after it add only run records, the README, the integration notes,
excerpts and the pending row of the placed-cell aim.

Open at the release: the placed cells are over the aim of 156,000 (1.1: 154,933), with 4,850 hold
buffers at the top (1.1: 3,247), in ``signoff/pending``. The record is `Release 1.1.1
<release_1_1_1.rst>`__.

Release 1.1
-----------

Release 1.1 gives the engine a clock stage by floorplan group and trims the top's link groups
against their engine. The engine's link output minimum becomes -64 ps from flat timing, the port
registers and SRAMs are clocked ahead, the top's global route has no slew repair, and the placed
cells are counted by class. The levels place 154,933 cells, with 9,307 hold buffers.

``signoff run --release`` judged the layouts of the clean rebuild of commit f3af613 at commit
8b68596, in that rebuild's folder, after ``make handoff`` had built and read back every view
there. Both levels gave SIGNOFF PASS and flat timing passes at every engine pin. The engine's link
lag at FF misses the figures check's bound, so the design is not signed off as a whole. The
commits after it add only run records, the README, the integration notes and excerpts.

Open at the release: the engine's link registers arrive 2.9 ps before its other registers at FF
(then listed in ``signoff/pending``). The record is `Release 1.1 <release_1_1.rst>`__.

Release 1.0
-----------

Release 1.0 is the first release: the full RTL, both levels to GDS, the top's clock stage, the
routed ECO stage and the hand-off views.

``signoff run --release`` judged the layouts of the clean rebuild of commit 9600272 at commit
32620e1, with the limits compared with their locked copies and the figures with
``runs/signoff.csv``. Both levels gave SIGNOFF PASS. Flat timing misses the engine's hold budget
at six pins at SS, so the design is not signed off as a whole. Commit 6327607 adds only the
README's release section and the release record.

Open at the release: flat hold at six ``out_data`` pins of ``u_engine2`` at SS, 3.5 ps short of
the budget (``signoff/pending``). The record is `Release 1.0 <release.rst>`__.
