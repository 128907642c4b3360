Design review
=============

The plan was reviewed before any design work by working concrete cases through it. Each finding
below has its failing case, its severity, the change that answers it and the test or run that
covers it. Test runs are those of the top-level testbench (see ``tests/README.rst``), named by
their ``+test`` argument. A run that is planned but does not exist yet says so.

First review
-----------------

.. table:: Serious findings

   ==== =========================================== ============================================ ==========================================
   ID   Failing case                                Fix                                          Covered by
   ==== =========================================== ============================================ ==========================================
   R1   A 256-entry task with a separate load,      Staging is read from entry n-1 down, so the  ``+test=workload`` prints
        undeferred drains and leaf reads takes      root's suffix pass runs on the load. Both-   ``FIGURE mprims_per_s``; the goal
        7,100 to 7,500 cycles (137 to 143 M/s).     leaves splits skip tag and partition. The    ``bench_mprims_per_s >= 105`` judges it.
                                                    tag pass reads only the smaller side.
   R2   A registered valid/ready link between       Credit-based link with a 24-beat buffer for  ``+test=backpressure``, word for word
        engine and merge loses or repeats beats     each engine in the merge; a group is sent    against the model.
        when ready changes.                         only when whole and credited.
   R3   The dispatcher read a stale idle status     A busy bit per engine, set by reset and      ``+test=small``: every task gets
        and sent two tasks to one engine.           dispatch, cleared only by ``done``.          exactly one end-of-task word.
   R4   A reset with a closed clock gate leaves     The ``clock_gate`` wrapper ORs the local     ``+test=reset``; the four-state reset
        the merge locked in mid-group.              reset into the enable.                       simulation (planned with the first layout).
   R5   With scan_en held at 1, OpenSTA times no    The flow's constraints leave scan_en free;   ``signoff run`` in mode shift at FF after
        register behind a gate in shift mode.       only sign-off holds it.                      routing (planned), the scan shift
                                                                                                 simulation (planned).
   R6   Leaf size 0 sends a one-entry node into a   Nodes of at most max(leaf size, 1) entries   ``+test=sizes``: leaf sizes 0, 1 and 4,
        sweep without a boundary, without end.      are leaves; reset values are legal; a tie    tasks of 1 and 2 entries.
                                                    of leaf and split cost splits.
   R7   The horizontal channel cut is at about      Load pins west, link pins east; the worst    Global-route congestion report of the top
        107% of its tracks.                         cut is budgeted per layer at global route.   (planned with the top's first route).
   ==== =========================================== ============================================ ==========================================

.. table:: Minor findings

   ==== =========================================== ====================================================================
   ID   Failing case                                Fix or reason for none
   ==== =========================================== ====================================================================
   M1   With two lanes the z suffix pass overwrites Passes run as suffix (x, y), prefix (x, y), suffix (z), prefix (z).
        the x and y areas.
   M2   A group cut off by a reset misframes the    Every word carries its kind in bits 127:126.
        stream.
   M3   Zero-area boxes split 1 and n-1 under a     Ties go to the boundary nearest the middle, then the lower axis.
        lower-boundary tie rule.                    Covered by ``+test=sizes``.
   M4   The single-ported node FIFO passes at most  The specification gives the demand at leaf sizes 4 and 1.
        0.5 words a cycle.
   M5   Large scenes need more than 24 address      32-bit word addresses that wrap; the bases are configuration fields.
        bits.                                       Covered by ``+test=config``.
   M6   The partition loop's wire was about         Second entry register beside the bitmap, predecoded lookup,
        177 um long.                                address pins facing the logic, a loop budget.
   M7   Hold buffers and repair add 15 to 25%       Utilization is defined on the placed basis.
        area.
   M8   IR shares of 1% and 2% left the top short.  Shares are 0.5% and 2.5%, with the bump pitch and source model.
   M9   Engine pins under the macros had no room    The macros stand in one row and every pin lies along the logic band.
        for their registers.
   ==== =========================================== ====================================================================

Second review
-------------

A second reading of the plan against the requirements found four more cases.

.. table:: Second review

   ==== =========================================== ============================================ ==========================================
   ID   Failing case                                Fix                                          Covered by
   ==== =========================================== ============================================ ==========================================
   S1   256 identical boxes with C_t > 0 make one   Every group is at most 16 link beats: an     ``+test=bigleaf``
        leaf of 256 IDs. If a group were one leaf,  address word and up to three words. A long
        it would need more credits than the merge   leaf is sent as several reference groups,
        holds, and the engine would hang.           each with its own address word.
   S2   Shift sign-off holds scan_en at 1, so       A post-route shift check at both levels and  ``make shift-timing`` on sign-off's
        scan paths behind clock gates are untimed   flat, at SS and FF with extracted            extraction (record *Budgets, top grid and
        in both modes.                              parasitics, OCV and scan_en free, that fails the second routed pass*): every scan flop
                                                    on a scan flop without a clock or an         clocked and every scan path checked.
                                                    unchecked scan path.
   S3   Four full passes a node miss 6,400 cycles   One-cycle bitmap fill, a tag pass over the   ``+test=workload``. Three lanes take 6,294
        a task on random boxes.                     smaller side only, no gaps between passes,   cycles (``make lanes-bench``); the two lanes
                                                    the next pass started before the leaf        chosen by cell count take 9,382 (109.1
                                                    decision, and single leaf children captured  million a second), which meets the two-lane
                                                    during the partition.                        goal of 105 million.
   S4   The end-of-task word does not name its      The end-of-task word carries the task's node ``+test=order``
        task, and tasks finish out of order.        and reference base addresses; tasks may
                                                    complete in any order.
   ==== =========================================== ============================================ ==========================================

Change after the first placement
--------------------------------

The load pins moved from the engine's west edge to its south edge. The case and its answer were
worked through as for the plan.

.. table:: Review of the load pin change

   ==== =========================================== ============================================ ==========================================
   ID   Failing case                                Fix                                          Covered by
   ==== =========================================== ============================================ ==========================================
   C1   With load pins on the west edge, the bus    Load pins on the engine's south edge, which  Global route of the top after the change:
        reaches the east engines through the        faces the horizontal channel in both rows    the vertical channel uses at most 19% of a
        vertical channel. At the first global       (R0 and MX). The bus runs once along the     layer, the worst cut is the horizontal
        route of the top its worst cut used 97% of  horizontal channel and taps each engine      channel's east half at 82% of M6 (record
        M3 and the channel crossing reached 130%.   from there.                                  *Top to GDS and sign-off*).
   C2   Pins on the south edge share it with the    The south edge is 156 um long, about 1,000   Pin placement stage, floorplan check.
        clock, reset and 12 scan pins.              tracks on M3 or M5; 386 load pins and 15
                                                    others fit at under half of them.
   ==== =========================================== ============================================ ==========================================

Changes after the first routed layout
-------------------------------------

Flat timing and the top's whole sign-off run of the first routed layout found three faults, and
their fixes change the budgets and the top's power grid. They were worked through as for the
plan.

.. table:: Review of the budget and grid changes

   ==== =========================================== ============================================ ==========================================
   ID   Failing case                                Fix                                          Covered by
   ==== =========================================== ============================================ ==========================================
   C3   The top's wires used up to 682 ps before    The load bus and scan_in get 720 ps of       Flat timing on the sign-off extraction
        the east engines' load_data and the         outside share (250 ps inside), scan_out      of both levels at every engine port
        scan_in pins and up to 692 ps after         750 ps (220 ps inside). The engine's own     (``make flat-timing``).
        scan_out, against a 550 ps share, so 585    paths at those pins need at most 175 ps,
        engine pins were worse flat than their      since every port is registered next to its
        budget.                                     pin.
   C4   With the engines' 60.4 mW each counted,     M8 and M9, which carry no signals, get       The top's whole sign-off run (``ir``).
        the top's drop read 2.84% VDD and 3.65%     straps of 1.44 um on a 5 um pitch in place
        VSS against its 2.5% share. Most of it was  of 1.6 um on 10 um. The drop analysis feeds
        in the M9 straps beside each single feed    each strap along the whole 16 um pad, which
        point at a pad's centre.                    lies on it, every 2 um.
   C5   After the top was rebuilt, its registers    Every output's minimum outside delay is      Flat timing at every engine port, hold at
        that capture the engine link were clocked   -50 ps in place of -20 ps, so the engine     SS and FF.
        up to 46 ps after the mean arrival, and 20  holds its outputs long enough for them.
        out_data pins had less hold slack flat than
        alone (80.3 against 105.9 ps at SS).
   C6   The top's one tree clocked its link capture A trunk from the clock pin, a branch to each ``make flat-timing``, ``make figures``
        registers up to 94 ps after its mean, while engine column and a tree for each group, the (link groups and spread) and sign-off's
        the engines' output registers lead theirs:  link capture registers of each engine among  port skew (record *Top clock structure and
        105 link pins at SS and 67 at FF had less   them. The link groups lead the top's mean by the engine port budgets*).
        hold slack flat than alone. Clocked early   at most 30 ps at SS, and the link outputs'
        enough for that budget, the groups broke    hold minimum is -80 ps.
        sign-off's 50 ps port-register skew (52
        ps).
   ==== =========================================== ============================================ ==========================================

Release 1.1 plan
----------------

The plan of release 1.1 (flat timing at every engine pin, hold padding and repair buffers cut at
their causes) was reviewed as the first plan was, and three faults were taken into it before the
work began.

.. table:: Review of the release 1.1 plan

   ==== =========================================== ============================================ ==========================================
   ID   Failing case                                Fix                                          Covered by
   ==== =========================================== ============================================ ==========================================
   P1   A looser link-output minimum was credited   Each link capture group is trimmed against   ``make flat-timing`` at every engine pin,
        with the lead of the top's link capture     its own engine's registers at SS and FF to a SS and FF, both modes, with no pin listed;
        groups, but measured against each engine's  stated lead, bounded from below in the       ``make figures`` (``link_capture_lead``).
        own registers that lead was 3.1 to 28.5 ps  figures check. The minimum is derived last
        at SS and -4.4 to +14.4 ps at FF, so one    from the least flat-minus-alone hold slack
        budget for four placements could credit     over the four instances, both corners and
        nothing.                                    both modes.
   P2   A new engine tree changes the engine's      The work is ordered: the engine's clock      The clean ``make signoff`` of release 1.1.
        insertion delay, and the top's branch loop  first, then the top's engine branches with a
        stops within one 24 ps step, so a column    step of a few ps, then the link groups, then
        could land 6 ps earlier and worsen          the engine's budgets, frozen once.
        u_engine2 to about -9.5 ps.
   P3   Clocking ``beat_data`` early moves its hold ``beat_data`` and ``write_data_held`` (with  ``make figures`` (the cell count by class
        padding onto ``write_data_held``, which it  its clock gate) form one task group with one and the task group's bound), sign-off's
        drives with no logic between, and onto the  lead, and the staging SRAMs lead that group  hold at the staging SRAMs' write pins.
        flops' scan successors, and the top's       by their own 40 ps; a scan chain's last flop
        spread check fails for any group outside    stays with its strip. The lead groups are
        today's range.                              held to bounds of their own and left out of
                                                    the spread. The engine's ``load_data_q`` is
                                                    treated alike (data groups).
   ==== =========================================== ============================================ ==========================================

Release 1.2 and 1.2.1 plan
--------------------------

The plan of release 1.2 (spare cells at both levels) and release 1.2.1 (the first metal-only ECO,
the engine index in the end-of-task word) was reviewed by reading alone, given the requirements,
the plan, the interface and the output merge. Three serious and three minor faults were taken
into the plan before the work began.

.. table:: Review of the release 1.2 and 1.2.1 plan

   ==== =========================================== ============================================ ==========================================
   ID   Failing case                                Fix                                          Covered by
   ==== =========================================== ============================================ ==========================================
   E1   The ECO reconnects about eight nets beside  Only the changed nets are routed, with every The ECO's sign-off configuration:
        ``word_data`` in the east strip, where the  other net held as a special net. The         ``nets_rerouted`` bounded by its own
        link capture groups lead their engines by   changed layers are named and every other     target, the [frozen] layers list. Flat
        17.4 to 46.6 ps and FF hold is +7.8 ps. An  layer is held by the [frozen] layers list.   timing and the figures check on the ECO
        incremental detailed route moves            Flat timing and the top's clock figures are  database, at SS and FF.
        neighbouring wires and clock trunks, which  repeated at SS and FF after the ECO.
        the [frozen] clock tree item does not see.
   E2   A spare flop clocked from the nearest leaf  Spare flops join the ungated ``clk`` net     ``make figures`` on release 1.2: the
        either can't hold state (a merge slot       before the clock stage and stay out of       spread and group bounds with the spare
        gate) or widens the top's spread past 40 ps every gated, lead or lag group.              flops in, and each spare flop's leaf.
        (a link capture group).
   E3   The ECO runs on a rebuilt database, which   The build runs at one fixed thread count,    The ECO stage's digest check, and its bad
        differs from the released one if it was     the release records digests of both levels'  base in ``make eco-bad-inputs``.
        built at another thread count, while the    final DEF and GDS, and the ECO stops before
        [frozen] base layers still pass.            any edit on a difference.
   E4   The database refuses to connect a pin of a  The ECO lifts dont_touch on the spares that  The ECO stage's log.
        dont_touch instance, so the ECO stops at    it uses and sets it again after the edit.
        its first connection.
   E5   Bits 95:94 belong to maximum z in a node    The merge selects by kind, and each cluster  The patched testbench's word-by-word check
        word and to the fourth ID in a reference    holds three inverters and AO21, AOI21, OA21  of node and reference words, and the
        word, so an index ORed in without the kind  and OAI21 gates.                             mutant without the kind decode.
        corrupts them.
   E6   The engine that takes a task depends on     The index is the engine that received the    The patched testbench on every run, on
        credits, the round robin and the writer's   task's load header, recorded by the          the patched RTL and on the ECO netlist,
        ``node_ready``, so a model can't predict    testbench from each engine's load bus by     and the mutant with a wrong index.
        it and a word check against it fails.       the header's node base.
   ==== =========================================== ============================================ ==========================================

What each case's cover gave is in the run records of releases 1.2 and 1.2.1. For E6 the load
probe runs on the patched RTL and on the ECO's layout netlist (``make eco-netlist-bench``, in the
ECO's own checks), and the released top's netlist must fail it. Sign-off's gate-level simulation
runs the patched testbench without the probe, which checks every word and the index's rules at
the ports but records no load header.

The ECO's targets named in this table stay at the commit of release 1.2.3 (d488408). From release
1.3 the engine index is made by the RTL: ``make hand-mutants`` runs the five decode and index
mutants against the project's RTL, and ``make probe-bench`` runs every run with the load probe.

Release 1.3 plan
----------------

The plan of release 1.3 (the engine index in the RTL, and the same layout signed off at 1.0 GHz
and at a 1.1 GHz grade of 909 ps) was reviewed by reading alone, given the requirements and the
plan at release 1.2.3. Two serious and two minor faults were taken into the plan before the work
began.

.. table:: Review of the release 1.3 plan

   ==== =========================================== ============================================ ==========================================
   ID   Failing case                                Fix                                          Covered by
   ==== =========================================== ============================================ ==========================================
   G1   The bench takes its clock from the design   Each grade has its own design file with the  The bench check of the whole sign-off
        file's first clock (1.0 ns), so a grade     same runs and a 0.909 ns clock, written by   runs of ``bvh_builder`` and
        that changes only the constraints measures  ``scripts/grade_designs.py``; the base       ``bvh_builder_1100``, each with its
        its throughput goal at 1.0 ns and reads     files stay at 1.0 ns. The locked 105 at      workload run at its own period; CI
        about 108 against 115. A shared run at      1.0 GHz is the tighter bound, so the added   compares the grade's files with their
        0.909 ns would judge the base grade's 105   cycles may cost at most 4.6%.                generator.
        on a 1.1 GHz run.
   G2   Once the locked testbench checks the        The testbench, RTL and model land together   CI on that commit (8313a93), 6 of 6
        engine index, a landing with the old        in one commit. Each release records the      passed; the release's digest record
        testbench fails the lock, one with the new  digests of its locked copies beside its      (``make release-digests``), which the
        testbench on the old RTL fails the bench,   layouts, and an earlier release is judged    document tables check against the
        and an earlier release judged against the   against the copies of its own commit.        commit.
        new lock fails it.
   G3   Port registers must lie within 5% of the    The figures check and the routed trim take   The figures check at both grades, and its
        period from the mean, 45.45 ps at 0.909 ns, the bound as a share of the period and judge bad input with a group 46 ps ahead at
        but the figures check kept 50 ps and the    the earliest sink of each group.             0.909 ns.
        trim acted on a group's mean; link groups
        were 44.8 ps ahead in release 1.2.2.
   G4   With the leaf decision a stage later, the   The leaf test's area side is split into two  The locked testbench's word-by-word check
        first speculative read of a split whose     stages that finish before the winning cost,  on every run, and the hand-made mutant
        children are both leaves hands an ID to     so the decision keeps its cycle and needs    ``late_decision`` (decision a cycle late,
        the record unit before the node turns out   neither a cancel nor a wait. The added       no cancel or wait), which every run
        to be a leaf, and that word carries a       stage in the lanes costs one drain cycle a   fails.
        stray ID.                                   prefix pass, 83 cycles a task.
   ==== =========================================== ============================================ ==========================================

Revision 1.4 plan
-----------------

The plan of revision 1.4 (a scheduled top clock, hold and leakage recovery, a clean hand-off and a
build within the machine's memory) was reviewed by reading alone, given the requirements and the
plan at release 1.3. Two serious and three minor cases were taken into the plan before the work
began.

.. table:: Review of the revision 1.4 plan

   ==== =========================================== ============================================ ==========================================
   ID   Failing case                                Fix                                          Covered by
   ==== =========================================== ============================================ ==========================================
   H1   The schedule named no corner for the link   The schedule is written at FF first: each    The schedule check that runs before the
        groups' lead or for the 40.45 ps ceiling,   link group's lead is the 5% derate's share   clock stage, seen to fail on a table with
        so a lead met at one corner could fall      of the engine's unshared clock path at FF    the engines 20 ps ahead (44.0 ps at SS);
        short at the other, and an engine 19 ps     (17.5 ps from the trunk's centre), taken to  the figures check of every group at SS
        ahead with its link group could pass        SS by the ratio of the groups' leads in the  and FF, with a bad input 6 ps outside a
        45.45 ps.                                   release 1.3 clock reports (1.03). The check  tolerance; flat timing at every engine
                                                    fails if an engine's lead, its link group's  pin.
                                                    lead and both tolerances pass 40.45 ps at
                                                    either corner. The table fits with the
                                                    groups fed from the trunk's centre, so no
                                                    tap on the engine branches is needed.
   H2   Shift paths between groups that the         The post-route shift check with ``scan_en``  The shift timing step of ``make signoff``
        schedule clocks at different times need     free reads the final database, after the     on the release build, with its worst
        padding that sign-off does not see, since   routed trim and the leakage recovery, at SS  scan-input hold at SS and FF in the
        it passes no clock through a gate whose     and FF.                                      record.
        test enable is held at 1.
   H3   The engines came out 12 to 19 ps early      The engine branch is set from the engines'   The figures check's engine groups at SS
        against a routing allowance, and part of    arrival as the top's timing reads it         and FF; the record compares that arrival
        the error lies between the engine view's    through their views, with no allowance, and  with flat timing.
        latency and the arrival that the routed     corrected once on the routed layout.
        top measures.
   H4   The task group's lead and the staging       None: the input minimum counts from the      Hold buffers by class before and after.
        SRAMs' lead only move padding along the     register nearest the top's mean arrival,
        task path if the input minimum counts from  so the leads take padding off.
        the clock port.
   H5   Steps tested in pairs can start three       A step starts only when the recorded peaks   One ``make signoff`` from a clean
        steps of a third of the memory each, and a  of the running steps and its own fit in the  checkout with no step repeated, its peaks
        new step has no recorded peak.              memory then free with room to spare, and a   recorded.
                                                    step with no record runs alone.
   ==== =========================================== ============================================ ==========================================
