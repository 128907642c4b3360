Shift check and sign-off at the engine's outputs
================================================

The post-route shift check (``make shift-timing``) read -2.8 ps of hold at FF at the engine's
``scan_out[0]``, timed alone against its -50 ps minimum outside delay. Sign-off reads +9.4 ps at
that port and +8.1 ps worst in both modes, on the same layouts (commit d453116) and the same
extraction. The engine-alone session of ``make flat-timing`` read the same -2.8 ps in mode
``func``.

Cause
-----

The two timers read an output delay with a reference pin in opposite ways. After the clock tree,
the engine's constraints give every port delay a ``-reference_pin`` at the register nearest the
mean clock arrival. Sign-off's timer counts the hold check of an output from that pin's early
clock arrival and the setup check from its late one, and removes no pessimism. The timer of the
own checks treats the pin as a capture clock instead. It takes the late arrival for hold and the
early one for setup, and credits the clock path that the pin shares with the launching register.
Every engine output therefore read 15.7 ps less slack than sign-off at FF and 25.5 ps less at
SS, in setup and hold alike. At ``scan_out[0]`` the gap is 12.2 ps, because its launch shares
more of the tree with the reference pin. Inputs read the same in both timers.

The same session run in OpenROAD's timer gave sign-off's +9.4 ps. Derates, both
``read_spef`` calls (neither with ``-corner``), the driving cell, the 8 fF load and the arrival
at every pin of the path agree to 0.1 ps. Sign-off loads the Liberty views in another order, and its copies
of the sequential views drop a condition on one arc of the clock gates. Neither moves this path.

.. table:: Hold at FF, engine alone, ``scan_out[0]`` (ps)

   ================================ ======================================= =======================================
   Line                             Own check, before                       Sign-off
   ================================ ======================================= =======================================
   launch clock at the register     113.4                                   113.4
   data arrival at the port         185.8                                   185.7
   reference pin                    ``u_control.u_stack.entry_q[1][14]``    ``u_record_out.g_slot[1].word_q[110]``
   its clock arrival, as taken      136.0 (late)                            116.3 (early)
   clock uncertainty                +10.0                                   +10.0
   clock reconvergence pessimism    -7.3                                    0.0
   output external delay            +50.0                                   +50.0
   data required time               188.6                                   176.3
   slack                            -2.8                                    +9.4
   ================================ ======================================= =======================================

The reference pins differ as well. The constraints' helper picks the register in its own way in a
timer without OpenSTA's inner commands, and found a mean of 126.3 ps at FF against sign-off's
126.2 ps. The two registers differ in their early and late arrivals, which leaves 0.3 ps at FF and
2.1 ps at SS between the timers after the fix.

Fix
---

``scripts/shift_timing.tcl`` and ``scripts/port_timing.tcl`` now catch every output delay with a
reference pin while the constraints are read. Each is set on the clock's edge instead, with the
pin's early arrival added to the ``-min`` value and its late arrival to the ``-max`` value, as
sign-off reads it. A reference pin that the delay's clock does not reach stops the session. Both
Python drivers now print the timer's error and require the count of such ports in its log (41 in
the engine, 160 flat).

``make checks-bad-inputs`` adds a hold delay on the scan outputs against a scan flop's D pin to
a copy of the engine constraints. Both checks fail on it, as they must::

   FAIL: the timer exited with 1 on engine (SS), shift_timing.tcl, 83 reference pin
   u_control.pick_cost_q[38]$_DFFE_PP_/D has no arrival of clock clk; see ...

After the fix the engine's outputs read 0.2 to 0.4 ps less slack than sign-off at FF and 2.0 to
2.2 ps less at SS. Its inputs read 0.3 and 2.1 ps more.

Runs
----

.. table:: Own checks on the d453116 layouts and sign-off's extraction

   ============================================ ========================== ==========================
   Figure                                       Before                     After
   ============================================ ========================== ==========================
   engine hold at the scan outputs, FF          -2.8 ps, ``scan_out[0]``   +9.2 ps, ``scan_out[0]``
   engine hold at the scan outputs, SS          +54.0 ps, ``scan_out[2]``  +77.4 ps, ``scan_out[2]``
   engine hold at the scan inputs, FF and SS    +8.1 ps and +18.7 ps       unchanged
   engine setup at the scan outputs, SS         +4,264.3 ps                +4,287.7 ps
   flat hold at the scan inputs, FF and SS      +0.9 ps and +18.8 ps       unchanged
   flat hold at the top's scan outputs, FF      +124.0 ps                  +151.1 ps
   flat setup and hold, ``func``, SS            +14.7 ps and +18.8 ps      unchanged
   flat hold, ``func``, FF                      +0.5 ps                    unchanged
   engine pins worse flat, setup, SS            0                          0
   engine pins worse flat, hold, SS             95                         105
   engine pins worse flat, hold, FF             0                          67
   ``make shift-timing``                        PASS, one item listed      PASS
   ``make flat-timing``                         PASS, SS items listed      FAIL on the FF items
   ============================================ ========================== ==========================

Open
----

With the budgets read as sign-off reads them, 67 link pins have less hold slack flat than alone
at FF in both modes. The worst is ``u_engine3/out_data[4]`` at +38.7 ps flat against +50.6 ps
alone. Its capture register ``u_output_merge.g_buffer[3].u_buffer.arrival_data[4]`` is clocked
at 283.4 ps late against a flat mean of 248.9 ps. This is the cause of the listed SS miss, which
now covers 105 pins (worst ``u_engine3/out_data[4]``, +90.3 ps flat against +157.3 ps). The old
reading hid the FF miss, because it counted every engine output 15.7 ps short. Every flat slack
is still positive. ``make flat-timing`` fails until the FF rows are listed in ``signoff/pending``,
and the pending row of the shift check no longer fails. The top's tree stays the next thing to
change.

Counted from the mean arrival itself, without the reference pin's own spread, ``scan_out[0]``
would have -0.5 ps at FF. Sign-off's reading gives +9.4 ps, and the flat design has at least
+185.9 ps at that pin of the four engines. A hold margin at that port in the engine's flow would
cover the stricter reading. The figures of the top's own scan outputs in the
flat sessions are not comparable with the top's sign-off, which times the engines by their
Liberty views and counts from another reference register.
