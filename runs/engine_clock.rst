Engine clock structure
======================

In release 1.0 the engine's tree came from the tree builder alone, with the SRAM clock pins hung
beside its leaves. Routed, its registers arrived from 185.6 to 213.8 ps at SS (midway between
early and late) and the SRAMs from 202 to 221 ps, 35.4 ps over all sinks, or 171 to 236 ps
counted from early to late with the derates. The SRAMs were the latest sinks, while every SRAM
input holds for 50 ps after the clock at every corner (55 ps with the derate), so most of the
engine's hold padding sat at the SRAMs' write pins (1,411 of 2,962 buffers, record *Placed cells
by class*) and in front of ``load_data_q`` (804).

Structure
---------

The engine's clock stage (``flow/bvh_engine/clock_tree.tcl``) now builds the tree from the
floorplan, as the top's does. A buffer beside the south clock pin drives one run for each band
group and one run up the middle of the band to a trunk buffer at the SRAM row's south edge,
which feeds the channel groups and the SRAMs. Each long run has a driver of its own. The groups,
found by name and place, are the band's west and east halves, the four channels of the SRAM row
(each rooted at its south end), the two data groups (``load_data_q``, ``write_data_q`` and the
band's ``list_read_q``), the SRAMs, each behind a buffer of its own beside its clock pin, and the
35 link registers. A scan chain's last flop stays in its band group.

The groups are balanced on global routes. The first version balanced on the placement estimate,
and routed, its channel groups came out 12 to 20 ps earlier than the band and the link group
15 ps early instead of 15 ps late: the estimate takes the trunk's long runs for slower than they
are. The global routes follow the routed arrivals within about 5 ps between groups, though
about 15 ps late overall. Delay buffers (BUFx2, about 18 ps at SS) set each group within a step
of its aim, and a smaller root cell trims the rest. The data groups aim 30 ps ahead, the SRAMs
70 ps ahead and the link group 15 ps behind the others.

Trials on the way, each judged at the clock stage and on the routed engine of the flow:

.. table:: Engine clock trials (flow extraction, working layouts)

   ========================================== ========= ======= ======= ========= ============
   Trial                                      insertion spread  hold    setup at  hold
                                              at SS     at SS   at FF   SS        buffers
   ========================================== ========= ======= ======= ========= ============
   1.0 tree builder alone                     199 ps    35.4 ps +8.2 ps +7.1 ps   2,962
   groups on the placement estimate           227 ps    28.1 ps -28.9   +0.6      3,175
   groups on global routes                    227 ps    22.1 ps +8.0    +0.2      3,190
   and an SRAM lead of 40 ps                  227 ps    n/r     +8.1    +5.6      1,805
   and data groups 20 ps ahead                228 ps    n/r     +8.7    +8.4      1,666
   data 30 ps, SRAMs 70 ps, link minimum -64  226 ps    21.1 ps +8.2    +6.4      1,566
   ========================================== ========= ======= ======= ========= ============

The spread counts the registers outside the lead and lag groups; n/r: not read. The placement-estimate trial
failed hold at ``scan_out[5]``, whose chain ended on an early data register; a chain's last flop
now stays with its band group. Hold repair after global routing only (in place of after the
tree) was tried once and added 160 more hold buffers and 362 more repair cells; it was not taken.

Figures
-------

The figures check reads ``clock_final_groups.txt`` of the routed engine at SS and FF. On the
working layouts of commit 7803b7f's flow:

.. code-block:: text

   PASS figures_engine_clock_spread: the engine's registers outside the link group arrive over 21.1 ps at SS, aim at most 30
   PASS figures_engine_link_lag_slow: the engine's link registers arrive +6.1 ps after its other registers at slow, from 0 to 30 ps
   PASS figures_engine_sram_lead_slow: the engine's SRAMs are clocked 48.8 ps ahead of its registers at slow, from 0 to 80 ps
   PASS figures_engine_data_east_lead_slow: the engine's group data_east is clocked 33.1 ps ahead of its registers at slow, from 0 to 40 ps
   PASS figures_engine_data_west_lead_fast: the engine's group data_west is clocked 19.9 ps ahead of its registers at fast, from 0 to 40 ps

The SRAM lead comes out 49 ps at SS and 27 ps at FF, short of the 70 ps aimed at: the SRAMs'
path is already the shortest the trunk allows, so no delay is added in front of it. The link lag
comes out 6 ps at SS and 1 ps at FF. Both stay inside their bounds.

Paths read again
----------------

The cost and leaf-test paths of the lanes, which saw 32 to 35 ps of adverse skew in 1.0, now
start at ``list_read_q`` and ``write_data_q``, which the data groups clock early, so they gain
setup time. The engine's worst setup paths are now its port paths (``scan_out`` and the link
outputs), whose hold padding and output budgets share one window. ``load_data_q`` kept 408 to 585
hold buffers in the trials with a data lead, against 804: the input minimum of 20 ps counts from
the mean register, and OCV on the unshared part of the tree (about 10% of the insertion at FF)
still asks for a buffer on many bits. The rest moved onto ``write_data_q`` (26) and the SRAMs'
write pins, which the SRAM lead covers.

The clean rebuild's figures are in the release record (*Release 1.1*).

The link lag came out +2.1 ps at SS and -2.9 ps at FF in that clean rebuild; release 1.1.1 aims it
again from the mean that the figures check measures (record *Clock balance on what the layout
measures*).
