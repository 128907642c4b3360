Runs
====

Each run that decided something has a record in this folder. Figures come from the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, hold from the fast corner (FF).
Before the clock tree the clocks are ideal and the wires are estimated from placement, so hold is
not judged there. Figures that involve the SRAMs rest on their typical-only model and are
estimates.

.. table:: Runs

   ===================== ========= ================ ========= ======== ========= ================= ======= ================ ===========================
   Run                   Commit    Stage reached    WNS ps    TNS ps   Hold ps   Overflow          DRC     Area             Record
   ===================== ========= ================ ========= ======== ========= ================= ======= ================ ===========================
   engine, LANES = 3     before    placed, repaired +45.5     0        not run   not routed        none    15,483 um2, 58%  ``engine_placement.rst``
                         8433cfa
   engine, LANES = 2     03652e4   global placement +4.7      0        not run   not routed        none                     ``engine_placement.rst``
   engine, LANES = 2     03652e4   placed, repaired +44.9     0        not run   not routed        none    14,899 um2, 56%  ``engine_placement.rst``
   top                   03652e4   global placement -23.9     -77      not run   not routed        none                     ``top_placement.rst``
   top                   03652e4   placed, repaired +61.8     0        not run   4,878 at global   none    3,533 um2 own    ``top_placement.rst``
                                                                                 route
   engine, 156 x 185 um  40fd11e   routed, signed   +29.6     0        +8.0      0                 0       5,306 um2 cells, ``engine_signoff.rst``
                                   off                                                                     54.7%
   top, 400 x 413 um     abb9f4b   routed, signed   +103.8    0        +3.7      3 edges over      0       4,230 um2 own,   ``top_signoff.rst``
                                   off                                           reserve                   76.1%
   top, second run       c40a54d   signed off, IR   +103.8    0        +3.7      3 edges over      0       4,230 um2 own,   ``top_signoff.rst``
                                   fails                                         reserve                   76.1%
   engine, rebuild 1     e96a4d7   routed, signed   +38.7     0        +8.1      not recorded      0       5,309 um2 cells, ``second_pass.rst``
                                   off                                                                     54.7%
   top, rebuild 1        e96a4d7   routed, not      +108.9    0        +4.9      not recorded      not run 76%              ``second_pass.rst``
                                   signed off       (flow)             (flow)
   engine, rebuild 2     d453116   routed, signed   +16.2     0        +8.1      10 edges over     0       5,361 um2 cells, ``second_pass.rst``
                                   off                                           reserve                   54.9%
   top, rebuild 2        d453116   routed, signed   +112.8    0        +0.9      4 edges over      0       4,303 um2 own,   ``second_pass.rst``
                                   off, OPEN                                     reserve                   76.1%
   engine, clean         9600272   routed, signed   +26.5     0        +8.1      not recorded      0       5,375 um2 cells, ``closure.rst``
   rebuild                         off, PASS                                                               54.5%
   top, clean rebuild    9600272   routed, signed   +150.7    0        +7.3      not recorded      0       4,305 um2 own,   ``closure.rst``
                                   off, PASS                                                               75.9%
   engine, clean         f3af613   routed, signed   +29.2     0        +7.7      not recorded      0       5,177 um2 cells, ``release_1_1.rst``
   rebuild, 1.1                    off, PASS                                                               54.2%
   top, clean rebuild,   f3af613   routed, signed   +183.8    0        +7.0      not recorded      0       3,837 um2 own,   ``release_1_1.rst``
   1.1                             off, PASS                                                               75.8%
   engine, clean         0d5c744   routed, signed   +29.9     0        +8.7      not recorded      0       5,194 um2 cells, ``release_1_1_1.rst``
   rebuild, 1.1.1                  off, PASS                                                               54.3%
   top, clean rebuild,   0d5c744   routed, signed   +142.7    0        +7.8      not recorded      0       3,957 um2 own,   ``release_1_1_1.rst``
   1.1.1                           off, PASS                                                               75.9%
   engine, clean         883ec75   routed, signed   +23.3     0        +8.2      not recorded      0       5,189 um2 cells, ``release_1_2.rst``
   rebuild, 1.2                    off, PASS                                                               54.3%
   top, clean rebuild,   883ec75   routed, signed   +170.9    0        +10.2     not recorded      0       3,862 um2 own,   ``release_1_2.rst``
   1.2                             off, PASS                                                               75.8%
   top ECO, clean        01642d0   metal ECO,       +54.2     0        +10.0     not recorded      0       3,862 um2 own,   ``release_1_2_1.rst``
   rebuild, 1.2.1                  signed off, PASS                                                        75.8%
   top, clean rebuild,   124192c   routed, signed   +174.6    0        +10.7     not recorded      0       3,872 um2 own,   ``release_1_2_2.rst``
   1.2.2                           off, PASS                                                               75.8%
   top ECO, clean        124192c   metal ECO,       +56.3     0        +10.4     not recorded      0       3,872 um2 own,   ``release_1_2_2.rst``
   rebuild, 1.2.3                  signed off, PASS                                                        75.8%
   engine, 0.909 ns,     de9d1e0   global placement -21.7     -99.1    not run   not routed        none                     ``engine_stages_1_3.rst``
   1.2.3 RTL
   engine, 0.909 ns,     de9d1e0   placed, repaired +16.1     0        not run   not routed        none    15,034 um2, 54%  ``engine_stages_1_3.rst``
   1.2.3 RTL
   engine, 0.909 ns,     3874ac2   global placement +13.8     0        not run   not routed        none                     ``engine_stages_1_3.rst``
   1.3 stages
   engine, 0.909 ns,     3874ac2   placed, repaired +32.0     0        not run   not routed        none    14,990 um2, 54%  ``engine_stages_1_3.rst``
   1.3 stages
   top, working run      ea26044   routed, not      +74.3     0        +12.1     not recorded      not run 76%              ``top_clock_1_3.rst``
   fine4, 1.3                      signed off       (flow)             (flow)
   engine, 0.909 ns,     1c09783   routed, not      +5.9      0        -23.9     not recorded      not run 15,215 um2, 55%  ``release_1_3.rst``
   first routed                    signed off       (flow)             (flow)
   engine, 0.909 ns,     9cfb8d1   routed, not      +9.5      0        +6.6      not recorded      not run 15,244 um2, 55%  ``release_1_3.rst``
   scan tails                      signed off       (flow)             (flow)
   engine, clean         13e1fd0   routed, signed   +25.5 /   0        +8.1      not recorded      0       5,287 um2 cells, ``release_1_3.rst``
   rebuild, 1.3                    off, PASS        +24.5                                                  54.6%
   top, clean rebuild,   13e1fd0   routed, signed   +170.9 /  0        +10.7     not recorded      0       3,869 um2 own,   ``release_1_3.rst``
   1.3                             off, PASS        +79.9                                                  75.8%
   engine, leakage       55b8922   routed, signed   +25.9 /   0        +8.0      not recorded      0       5,287 um2 cells, ``leakage_recovery_1_4.rst``
   recovery on 1.3                 off, PASS        +20.3                                                  54.6%
   top, leakage          ec51f1f   final, 1.1 GHz   +80.0     0        +10.7     not recorded      not run 76%              ``leakage_recovery_1_4.rst``
   recovery on 1.3                 slack PASS
   engine, 1.3 layouts,  2a8f91d   signed off, PASS +25.5 /   0        +8.1      not recorded      0       5,287 um2 cells, ``signoff_memory.rst``
   peaks measured                                   +24.5                                                  54.6%
   top, 1.3 layouts,     2a8f91d   signed off, PASS +170.9 /  0        +10.7     not recorded      0       3,869 um2 own,   ``signoff_memory.rst``
   peaks measured                                   +79.9                                                  75.8%
   top, 1.3 from port    54fa4d5   routed, not      +60.1     0        +11.2     not recorded      not run 76%              ``handoff_model.rst``
   registers, control              signed off       (flow)             (flow)
   top, output buffers   35f3fa8   routed, not      +45.6     0        +11.1     not recorded      not run 76%              ``handoff_model.rst``
   at port registers               signed off       (flow)             (flow)
   top, output buffers   5b76b90   routed, not      +75.7     0        +12.0     not recorded      not run 76%              ``handoff_model.rst``
   at detailed placement           signed off       (flow)             (flow)
   ===================== ========= ================ ========= ======== ========= ================= ======= ================ ===========================

The area is the design area that the placer reports (standard cells, taps and macros) with the
utilization of the core, or for the signed-off runs the sign-off's cell area and utilization.
The top's own area excludes the engines and SRAMs. The DRC count is that of the sign-off deck on
the windows it ran.

Records
-------

* ``first_synthesis.rst``: the cell counts with two and three lanes, and the choice of two.
* ``engine_placement.rst``: the engine on the planned outline, with three and then two lanes.
* ``top_placement.rst``: the top on the planned outline with the placed engine's views.
* ``engine_signoff.rst``: the engine from placement to GDS and its whole sign-off run.
* ``top_signoff.rst``: the top from placement to GDS and its whole sign-off run.
* ``second_pass.rst``: the re-split port budgets, the top's M8 and M9 grid and feed points, and
  both levels rebuilt and judged whole again.
* ``shift_check.rst``: the own timer's reading of output budgets against sign-off's.
* ``scan_hold.rst``: the scan chains stitched gate by gate, and the hold buffers that it saved.
* ``top_clock.rst``: the top's clock structure and the engine's link-output hold budget.
* ``closure.rst``: the closure classes, the routed ECO stage and the clean rebuild that reached
  SIGNOFF PASS at both levels.
* ``release.rst``: the release runs of 1.0.
* ``cell_count.rst``: the placed cells by class, and the 1.0 baseline of release 1.1.
* ``engine_clock.rst``: the engine's clock stage by floorplan group.
* ``link_budget.rst``: the top's engine branches and link capture groups, and the engine's link
  output hold minimum.
* ``port_registers.rst``: the port registers and SRAM inputs clocked ahead.
* ``repair.rst``: where the setup and slew repairs sit, and the slew repair left out.
* ``release_1_1.rst``: the clean rebuild, hand-off and release runs of 1.1, with the rest of its
  work.
* ``clock_balance.rst``: the engine's link lag aimed from the mean that the figures check
  measures, the top's clock gates and leaves balanced against their group, and the top's clock
  trim on the routed layout.
* ``release_1_1_1.rst``: the clean rebuild, hand-off and release runs of 1.1.1.
* ``release_1_2.rst``: spare cells at both levels, the engine's repair cells read and fixed at
  their cause, the top's clock trim guarded, the integration tables from the release's runs, and
  the clean rebuild, hand-off and release runs of 1.2.
* ``release_1_2_1.rst``: the metal-only ECO of the top (engine index in the end-of-task word),
  its patched bench and mutants, its sign-off, own checks, hand-off and release runs.
* ``leakage_recovery_1_4.rst``: the leakage recovery stage after routing, tried on release 1.3's
  routed engine and top, and power at TT in three parts (revision 1.4).
* ``release_1_2_2.rst``: the top's routed clock trim corrected (release 1.2.2), the ECO made
  again on that base (release 1.2.3), and their clean rebuild, hand-off and release runs.
* ``release_1_3.rst``: release 1.3, the engine index in the RTL, the engine's register stages
  and the 1.1 GHz grade, with its clean rebuild, hand-off and release runs.
* ``signoff_memory.rst``: the peak memory and run time of every ``make signoff`` step on the
  layouts of release 1.3, and the rule that starts a step only when the peaks fit.
* ``releases.rst``: every release with its commit, verdict, changes and release runs, and the
  figures of releases 1.2.2 and 1.2.3 in full.
* ``engine_stages_1_3.rst``: the engine's limiting groups at 0.909 ns, and the register stages
  of revision 1.3 that answer them.
* ``top_clock_1_3.rst``: where the top's register spread is made, its balance moved into the
  clock stage, and the port register bound taken as 5% of the period (revision 1.3).
* ``handoff_model.rst``: the builder model's setup gap at the task inputs, read to an output net
  that also feeds logic inside, the output port buffers that remove it, and the timing views
  written one corner a session.
* ``revision_1_4_facts.rst``: the figures of release 1.3 that revision 1.4 is measured against,
  with the scripts that read them.
* ``top_clock_1_4.rst``: why the routed spread moved between runs, the routed reading in the clock
  stage, and the working runs of revision 1.4's clock.
* ``revision_1_4.rst``: revision 1.4's changes, its clean rebuild and its open items.
* ``top_keepout.rst``: the monitor keep-out read on the top as handed over (cells, pins, wires,
  vias and GDS shapes), the faults of the top floorplan check's first run, and its bad inputs.

Pictures: ``bvh_engine_placed.png`` and ``bvh_builder_placed.png`` (placed, before the pin
move), ``bvh_engine_routed.png`` and ``bvh_builder_routed.png`` (routed, clean rebuild of commit
0d5c744), all with the supply grid hidden; ``bvh_engine_spares.png`` and ``bvh_builder_spares.png``
(routed, clean rebuild of commit 883ec75, spare clusters in red); ``bvh_builder_readme.png`` (routed
top of the clean rebuild of commit 124192c, release 1.2.2, drawn by ``make LEVEL=bvh_builder
readme-image``). ``excerpts/`` holds short excerpts of the sign-off reports.
