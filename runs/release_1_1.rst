Release 1.1
===========

Release 1.1 keeps the RTL, the pins and every constraint value of 1.0 but the engine's
link-output hold minimum (-80 to -64 ps). It gives the engine a clock stage designed from its
floorplan (record *Engine clock structure*), sets the top's link capture groups against each
engine (record *Engine branches, link capture groups and the link output budget*), clocks the
port registers and the SRAMs' write paths ahead of what they feed (record *Port registers and
SRAM inputs*), and leaves out the top's slew repair at global route (record *Setup and slew
repair*). The cell count by class is part of the figures check (record *Placed cells by class*).

Clean rebuild
-------------

``make signoff`` ran from a clean checkout of commit f3af613, with an empty build folder, on
eight threads, in 52 minutes. A first clean checkout (commit 62dc313) stopped at the engine's
sign-off: its port buffer check failed at ``scan_in[4]``, which met its chain's first flop at
the scan pin with no buffer, since that path needed no hold buffer any more. The scan stitch
now buffers every scan input at its pin (commit f3af613), and the run was started again.

.. code-block:: text

   SIGNOFF PASS bvh_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvh_builder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN SHIFT PASS (engine, 6 chains; top, 30 chains through every engine)
   RESET SIM PASS (RTL and engine netlist)
   FLAT TIMING PASS
   SHIFT TIMING PASS
   FIGURES FAIL: 1 items (figures_engine_link_lag_fast)
   signoff: 1 of 11 steps failed

The figures step failed on the engine's link lag at FF (-2.9 ps against the lower bound of 0),
which now stands in ``signoff/pending``. Behind that failure the figures step never reached its
cell count, which would have failed too: the top's four delay buffers in front of clock gates
(``clock_gate_delay*``) fitted none of its classes. The count was fixed at commit 9cbf30a, and
the figures step ran again at commit 8b68596 on the same layouts::

   OPEN figures_engine_link_lag_fast: the engine's link registers arrive -2.9 ps after its other registers at fast, from 0 to 30 ps (listed in signoff/pending)
   FIGURES PASS
   CELL COUNT PASS

Flat timing on sign-off's extraction passed at every engine pin, setup and hold, SS and FF, both
modes, with no pin listed. The least flat-minus-alone hold slack at the link outputs was +12.0 ps
at SS (``u_engine1/out_data[23]``) and +40.3 ps at FF, above the 10 ps margin of the budget's
derivation. The thinnest input was ``u_engine2/load_valid`` at FF, +0.2 ps more flat than alone.

.. table:: Release 1.0 against 1.1, clean rebuilds (sign-off unless named)

   ============================================== ===================== =====================
   Figure                                         1.0 (6327607)         1.1 (f3af613)
   ============================================== ===================== =====================
   engine setup at SS                             +26.5 ps              +29.2 ps
   engine hold at FF, SS                          +8.1, +11.4 ps        +7.7, +18.8 ps
   top setup at SS                                +150.7 ps             +183.8 ps
   top hold at FF, SS                             +7.3, +28.9 ps        +7.0, +26.6 ps
   shift setup, engine and top                    +4.08, +5.58 ns       +4.10, +5.60 ns
   engine pins worse flat than alone              6 (hold at SS)        0
   placed cells, all levels                       163,267               154,933
   hold buffers, all levels                       16,135                9,307
   setup and slew repair, all levels              14,805                17,769
   slew repeaters, all levels                     3,798                 1,181
   clock tree, all levels                         2,072                 2,761
   SLVT share over all levels (figures check)     18.4%                 12.6%
   engine registers' spread at SS                 35.4 ps, every sink   21.0 ps outside the
   (1.0 flow, 1.1 figures)                                              lead and lag groups
   top registers' spread at SS (figures)          39.8 ps               34.8 ps
   static IR drop, engine and top (estimates)     0.39%, 1.82%          0.24%, 1.84%
   workload power at TT (estimate)                275.7 mW              278.4 mW
   utilization, engine and top                    54.5%, 75.9%          54.2%, 75.8%
   ============================================== ===================== =====================

.. table:: Placed cells by class, release 1.1 (clean rebuild of f3af613)

   ========================================= =========== ========= ==========
   Class                                     each engine top own   all levels
   ========================================= =========== ========= ==========
   synthesized logic, scan flops included    27,262      12,965    122,013
   hold buffers                              1,515       3,247     9,307
   setup and slew repair                     3,997       1,781     17,769
   slew repeaters                            29          1,065     1,181
   clock tree                                414         1,105     2,761
   scan enable tree                          341         213       1,577
   port buffers                              8           10        42
   tie cells                                 69          7         283
   placed cells                              33,635      20,393    154,933
   ========================================= =========== ========= ==========

The release's own aims were met for hold buffers (at most 12,500), placed cells (at most 156,000)
and the SLVT share (no higher than 18.4%). Placed cells stay 31% over the requirements' about
118,000, and 8% over it already in synthesis with two lanes; nothing was cut or padded. The
engine's repair cells rose (record *Setup and slew repair*).

The rest
--------

``HOLD_BUFFER_PERCENT`` is 8 in the engine and 20 at the top, from what the repairs add (about
1,570 and 3,900 on the working layouts, 5% and 17% of the instances). The top's hold margin
stays at 8 ps: 4 ps saved only about 60 hold buffers there.

The two reads past an array's end that synthesis warns of (``node_stack.sv`` line 53 on an
empty stack, ``bvh_engine.sv`` line 418 with ``read_list`` = 3) are proved to reach no output and
no register (``make formal``, 12 of 12; testbench guide, section on formal checks). Each read
gets a free value in two copies of the enclosing module that share their registers, and every
output and next state stays equal; two facts of the control that the comparisons rest on (at
most eight stack entries, no tag write or leaf item that names list 3) are proved by induction.
Each has a bad input that fails.

Sign-off's ``rtl`` check leaves 405 of 18,936 compare points of the engine to 20,000 random
cycles: the lanes' ``cost_q`` (80 bits), their ``product_low_q`` and ``product_high_q`` (114) and
211 bits of ``u_control``. The project's own equivalence proof (``make equiv``) proves the logic
behind them, but not as register points: it leaves the registers free, runs one way, and compares
the engine's 35 outputs and 973 SRAM input pins, 1,044 points, for every input sequence. Run on
the synthesized, placed and routed netlists of the 1.0 rebuild, it found each equal in 15 to 17 s,
and a copy of the synthesized netlist with one gate in the cone of ``cost_q[20]`` inverted was
found different in 2 min 44 s, at an SRAM address pin. It leaves out ``scan_en`` at 1 and the
scan outputs, any power-up state of the RTL, an x of the RTL (the two reads above), the SRAMs
inside (compared at their pins) and clock crossings.

Hand-off and release runs
-------------------------

``make handoff`` ran in the same clean checkout after the figures step, in 1 minute 14 s, and
every view read back::

   PASS handoff_model_setup: 579 ports with a setup path in both, largest gap 1.4 ps at scan_out[18]
   PASS handoff_model_hold: 580 ports with a hold path in both, largest gap 0.7 ps at scan_out[3]
   HANDOFF CHECK PASS

``signoff run --release`` then judged each level at commit 8b68596 on the clean rebuild's layouts
and in its folder, with the limits compared with their locked copies and the figures with the
record in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS bvh_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bvh_builder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Commits after 8b68596 add only the run records, the README, the integration notes and these
excerpts. Release 1.1 is commit 8b68596. Both levels reached SIGNOFF PASS in
the release runs, and flat timing passed at every engine pin, but the design as a whole is not
signed off, because the engine's link lag at FF stands open in ``signoff/pending``.
