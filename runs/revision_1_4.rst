Revision 1.4
============

Revision 1.4 is a layout revision of release 1.3. The RTL and netlists, the outline, the macro
places, the pin sides and order, the engine's port budgets of both grades and every constraint
value stay, and one layout closed at 909 ps serves both grades. The revision schedules the top's
clock, adds a leakage recovery stage after routing, removes the gap of the builder's timing model
at the task inputs and fits ``make signoff`` into the machine's memory. The figures of release 1.3
that it is measured against are in the record *Facts of release 1.3 ahead of revision 1.4*.

Changes
-------

* Clock schedule. Every clock group of the top has a lead at SS and FF and a tolerance in
  ``flow/bvh_builder/clock_schedule.toml`` (specification, section *Clock schedule*). The link
  groups' lead is set at FF from the derate on the clock path that a group and its engine don't
  share, 17.5 ps, and the schedule is checked to fit 40.45 ps at both corners before the clock
  stage runs. The figures check holds every group and gated tree of the routed top to it.
* Clock stage. The clock gates' trees are built in LVT with the gate at the centre of its
  registers, the layout is detail-routed once in the stage to read each group's offset from the
  global routes, and the groups are set on that reading. The routed trim corrects each engine
  branch, link group and credit group once (record *Top clock of revision 1.4*).
* Leakage recovery. A stage between the routed ECO and the final stage moves SLVT cells to LVT
  and LVT cells to RVT on the same footprint where setup at SS keeps 15 ps in the engine and
  97 ps in the flow's reading of the top, and hold, slew and load stay met (record *Leakage
  recovery after routing*).
* Hand-off. The detailed placement stage puts a buffer at each output port whose net also feeds
  logic inside (``task_ready`` and ``node_valid``), which removes the model's 3.8 ps gap at the
  task inputs (record *Hand-off read-back at the task inputs*).
* Build. ``make signoff`` starts each step only when the recorded memory peaks of the running
  steps and its own fit in the free memory with 4 GiB to spare (record *Sign-off steps within the machine's memory*).
  The specification's three-lane cycle figures are measured again on the RTL of release 1.3.

Clean rebuild
-------------

From a clean checkout of commit 4d2bc20, ``make signoff`` on eight threads rebuilt both levels
once, with nothing else on the machine, and no step was repeated. The engine passed sign-off at
both grades; the top failed sign-off's clock check, because one leaf buffer drove each merge slot
gate's 32 registers:

.. code-block:: text

   SIGNOFF PASS bvh_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvh_engine_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  clocks       8 of 10 items passed, 731 s
           fail slew/func/TT: 108.96 ps (at most 60), u_output_merge.g_buffer[2].u_buffer.g_word[4].g_beat[0].beat_data[23]$_DFF_P_/CLK; 2502 of 6015 pins over
   SIGNOFF FAIL bvh_builder (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat_timing_func_FF_hold: worst flat hold slack 8.0 ps
   PASS flat_timing_1100_func_FF_hold_ports: 1740 engine pins with a hold path alone, 0 worse flat
   PASS shift_timing_flat_FF_hold: worst hold slack 8.0 ps at u_engine0/g_lane[0].u_lane.best_cost_q[14]$_DFFE_PP_/SI over 30335 scan inputs, 67.4 ps at scan_out[24] over 30 scan output ports

The scan shift, reset, flat timing at both periods, shift timing, figures (with the clock
schedule's item open), bad input, hand-made mutant and load probe steps passed. Commit 28b146f
builds the gated trees in leaves of up to 16 registers. Its top (working run r32 on this
commit's flow, eight threads, on the clean rebuild's engine, whose layout it repeats exactly)
passed sign-off's clocks, slack and electrical checks at 0.909 ns, with setup +9.0 ps and hold
+8.7 ps, and the whole sign-off at 1.0 GHz:

.. code-block:: text

   SIGNOFF PASS bvh_builder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It has had no clean rebuild. The
clock table below is that of the clean rebuild (run r31 of the record *Top clock of revision
1.4*), the other tables name their run. Power, IR drop and paths through an SRAM rest on the
typical-only SRAM model and are estimates.

Clock schedule
--------------

.. table:: Top clock groups against the schedule, routed and extracted (flow's extraction), lead ahead of the top's mean in ps

   ================= ============== ============== ================ ================
   Group             1.3 SS / FF    1.4 SS / FF    Target SS / FF   Tolerance
   ================= ============== ============== ================ ================
   west              +4.3 / +7.2    +2.9 / -0.3    0 / 0            5
   east              -0.5 / -3.6    -1.1 / -0.0    0 / 0            5
   channel west      -1.3 / +16.1   -2.1 / -4.6    0 / 0            5
   channel east      -6.8 / -2.3    -1.9 / +0.8    0 / 0            5
   gated trees       -21.0 to +12.3 -5.3 to +4.4   0                10
   engines west      +17.6 / +20.0  +11.1 / +8.1   +16 / +16        3
   engines east      +16.0 / +18.8  +20.6 / +14.2  +16 / +16        3
   task              +32.4 / +17.1  +18.1 / +4.7   +28 / +15        5
   srams west        +70.2 / +48.2  +77.9 / +46.2  +70 / +48        10
   srams east        +32.8 / +28.5  +40.5 / +28.9  +35 / +28        10
   credit west       -46.1 / -2.4   -28.1 / +0.2   -28 / 0          12
   credit east       -26.7 / -1.0   -24.3 / -7.8   -28 / 0          12
   link u_engine0    +16.6 / +17.6  +13.8 / +15.3  +18.0 / +17.5    3 (over engine)
   link u_engine1    +16.7 / +16.1  +15.0 / +16.1  +18.0 / +17.5    3 (over engine)
   link u_engine2    +18.8 / +18.8  +17.9 / +19.1  +18.0 / +17.5    3 (over engine)
   link u_engine3    +18.3 / +16.0  +16.3 / +16.5  +18.0 / +17.5    3 (over engine)
   ================= ============== ============== ================ ================

The top's registers outside the early groups arrive over 23.2 ps at SS and 25.2 ps at FF (release
1.3: 40.0 and 37.8). The earliest task register leads the top's mean by 28.7 ps at SS and the
earliest link register by 37.7 ps, within 40.45 ps. The engines, the task group and the link
groups of ``u_engine0`` and ``u_engine1`` stay outside their tolerance, which ``signoff/pending``
lists with its cause.

On the top of run r32 the spread is 35.4 ps at SS and 26.6 ps at FF, the gated trees stand from
-10.3 to +9.5 ps, the engines lead by 19.7 and 22.2 ps at SS and 11.7 and 14.1 ps at FF, and the
task group by 29.4 and 9.0 ps; ``signoff/pending`` lists what stays outside the schedule.

Timing, power and cells
-----------------------

.. table:: Sign-off figures, release 1.3 against revision 1.4

   =============================================== ====================== ===========================
   Figure                                          Release 1.3            Revision 1.4
   =============================================== ====================== ===========================
   engine setup SS, 1.0 / 1.1 GHz                  +25.5 / +24.5 ps       +25.9 / +20.3 ps (4d2bc20)
   engine hold SS / FF                             +23.3 / +8.1 ps        +23.3 / +8.0 ps (4d2bc20)
   top setup SS, 1.0 GHz / 0.909 ns                +170.9 / +79.9 ps      +100.0 / +9.0 ps (r32)
   top hold SS / FF                                +17.6 / +10.7 ps       +31.9 / +8.7 ps (r32)
   worst flat hold at FF                           +0.6 ps                +8.0 ps (4d2bc20)
   worst scan-input hold in shift, SS / FF         not recorded           +28.8 / +8.0 ps (4d2bc20)
   throughput, 1.0 / 1.1 GHz                       109.1 / 119.9 M/s      109.1 / 119.9 M/s
   engine power at TT, 1.0 / 1.1 GHz               61.1 / 64.2 mW         60.9 / 64.1 mW (4d2bc20)
   engine SRAMs / logic dynamic / leakage, 1.0 GHz 47.92 / 13.06 /        47.92 / 12.97 / 0.051 mW
                                                   0.089 mW               (record *Leakage recovery
                                                                          after routing*)
   top power at TT, 1.0 GHz                        279.1 mW               278.5 mW (r32)
   IR drop, engine / top                           0.20 / 1.84%           0.20 / 1.84% (r32)
   =============================================== ====================== ===========================

.. table:: Cells by class, the top's own and each engine

   ================================= ============== ============== ============== ==============
   Class                             top, 1.3       top, r32       engine, 1.3    engine, 1.4
   ================================= ============== ============== ============== ==============
   synthesized in place              13,038         13,040         27,502         27,502
   hold buffers                      3,971          3,815          1,708          1,708
   setup and slew repair             1,642          1,710          3,936          3,936
   clock tree                        1,124          859            425            425
   placed                            21,306         20,878         34,338         34,338
   SLVT share                        12.0%          0.5%           18.5%          6.7%
   ================================= ============== ============== ============== ==============

The top's hold buffers of run r32 by what they protect: 2,590 at ``beat_data`` (release 1.3:
1,881), 250 at the merge slot registers (619), 111 at ``write_data_held`` (233), 257 at SRAM
pins (502) and 472 at scan inputs. The task group leads by 9.0 ps at FF against 17.1 ps in
release 1.3, so the task inputs take more padding.

Steps of the clean rebuild
--------------------------

.. table:: ``make signoff`` of commit 4d2bc20, eight threads

   ========================== ======= ======== ========
   Step                       Minutes Peak GiB Started
   ========================== ======= ======== ========
   engine to GDS and views    2.5     1.2      0.0
   engine sign-off            17.5    17.9     2.5
   engine sign-off, 1.1 GHz   17.3    18.0     2.5
   top to GDS                 4.3     1.6      19.9
   top sign-off               31.8    20.9     24.2
   top sign-off, 1.1 GHz      29.8    21.5     56.0
   own checks, each           0.2-2.1 0.5-2.8  24.2-56.0
   ========================== ======= ======== ========

The two engine sign-offs ran side by side; the top's layout step, which had no recorded peak,
waited to run alone, and the top's two sign-offs ran one after the other, as their recorded
peaks (23.5 and 21.5 GiB) do not fit together. The whole run took 86 minutes. The measured peaks
of the layout and power steps now stand in ``flow/signoff_peaks.toml`` beside the earlier ones.

Clean rebuild of 0e663b6
------------------------

Commit 0e663b6 carries the layout flow of 28b146f. Both levels were built from a clean checkout of
it on eight threads, and ``make signoff`` ran on those layouts at commit 81f6a81, which adds the
top floorplan step (record *Monitor keep-out of the top as handed over*) and changes no layout
input. All 17 steps passed in 70 minutes, with nothing else on the machine but one CI run:

.. code-block:: text

   SIGNOFF PASS bvh_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvh_engine_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvh_builder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bvh_builder_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat_timing_func_FF_hold: worst flat hold slack 8.0 ps
   PASS shift_timing_flat_FF_hold: worst hold slack 8.0 ps at u_engine0/g_lane[0].u_lane.best_cost_q[14]$_DFFE_PP_/SI over 30335 scan inputs, 51.3 ps at scan_out[24] over 30 scan output ports
   FIGURES OPEN: 2 items listed in signoff/pending (figures_top_clock_spread_aim_slow, figures_clock_schedule)

The top reads as run r32: setup +100.0 ps at 1.0 GHz and +9.0 ps at 0.909 ns, hold +8.7 ps at FF,
power 278.5 and 292.9 mW at TT (estimates), spread 35.4 ps at SS. The engine reads as the clean
rebuild of 4d2bc20 (setup +25.9 / +20.3 ps, hold +8.0 ps at FF). The top's sign-off at 1.1 GHz
peaked at 24.1 GiB against the 21.5 GiB recorded; the scheduler ran it after the base one, as
the recorded peaks already ask.

Open
----

* Release 1.4 is not made: the clean rebuild of 0e663b6 needs ``make handoff``, ``signoff run
  --release`` on all four configurations and its digests.
* ``signoff/pending`` lists the clock schedule's misses, the spread of run r32 at SS (35.4 ps
  against the aim of 35) and one scan output whose net a late repair shares.
* The top's setup at 0.909 ns fell from +79.9 to +9.0 ps in run r32; the flow reads the worst
  path from ``rst_n`` to its port register. The cause was not read.
* The clock stage still holds release 1.3's gate, leaf and fine loops; they settle in a few
  rounds but were not taken out, so the clock scripts did not get shorter.
* The scan stitch does not yet avoid chain steps from an early group into a late one.
* The engines' arrival is read through their views, which put it 12 ps early at SS and 8 ps at
  FF against flat timing (record *Facts of release 1.3 ahead of revision 1.4*); the schedule does
  not yet correct for that.
