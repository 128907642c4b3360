Port registers and SRAM inputs
==============================

Every input delay and input minimum stays as it was (the task stream 400 ps and 0 ps, the engine
inputs 20 ps), and so does the load latency of four cycles on every engine. In 1.0 the hold
padding in front of the task stream's port registers (``u_dispatcher.beat_data``, 1,961
buffers), the staging write registers (336), the load bus port registers (``load_data_q``, 804 a
copy) and the SRAMs' write pins (1,411 a copy in the engine, 1,048 in the top) was most of the
design's hold buffers. ``beat_data`` drives ``u_staging.write_data_held`` with no logic between,
and ``load_data_q`` drives ``write_data_q`` alike, so clocking only the port registers early
would move the padding onto the next register. The SRAMs hold every input for 50 ps after the
clock at every corner (55 ps with the derate).

Change
------

The whole chain is clocked early instead, each stage ahead of the one it feeds:

* Top: a task group of ``beat_data``, ``write_data_held`` and its clock gate, 30 ps ahead of the
  top's groups at SS; the staging SRAMs 40 ps ahead of the task group; the node FIFO's SRAM
  40 ps ahead of the registers that write it. The staging SRAMs' read data go to the
  ``launch_data`` registers, whose setup gains and whose hold the SRAMs' clock-to-output covers.
* Engine: two data groups of ``load_data_q``, ``write_data_q`` and the band's ``list_read_q``,
  30 ps ahead at SS, and the SRAMs 70 ps ahead. ``list_read_q`` feeds ``write_data_q`` and the
  lanes; launched early, the lanes' cost paths gain setup.
* A scan chain's last flop stays with its strip or band group at both levels, because an early
  one leaves its scan output too little room between its budgets (seen once: ``scan_out[5]`` at
  -28.9 ps of hold).

Each group is held to its own bound in the figures check: the task group within 50 ps ahead of
the top's mean at SS (sign-off's bound for a port register), the data groups 0 to 40 ps ahead and
the SRAMs 0 to 80 ps (engine) or 100 ps (top) ahead. Hold at the SRAMs' write pins is sign-off's
own hold check at SS and FF; the load latency is the figures check's.

Result
------

.. table:: Hold buffers by what they protect, clean rebuilds

   ================================================ ========= ========= ========= =========
   Sink                                             engine    engine    top 1.0   top 1.1
                                                    1.0       1.1
   ================================================ ========= ========= ========= =========
   SRAM write data and address pins                 1,411     469       1,048     729
   ``load_data_q``                                  804       390
   ``beat_data``                                                        1,961     1,547
   ``write_data_held``                                                  336       191
   link outputs                                     276       247
   all hold buffers                                 2,962     1,515     4,287     3,247
   ================================================ ========= ========= ========= =========

``beat_data`` keeps most of its padding: its input minimum of 0 ps counts from the mean
register, and the unshared part of the top's tree (about 270 ps at FF) gives about 26 ps of OCV
pessimism, more than the 30 ps lead at SS leaves at FF (about 20 ps). The rest is the cost of
the 0 ps input minimum.

The figures are those of the clean rebuild of commit f3af613 (record *Release 1.1*). The task
group led the top's mean by 35.9 ps at SS there, its earliest register 46.3 ps ahead, within
sign-off's 50 ps, which its port skew check passed (34.5 ps over all port registers). The engine's
data groups led by 28.5 and 32.6 ps at SS and 18.2 and 20.5 ps at FF, the engine's SRAMs by
53.1 and 30.7 ps. Sign-off's hold at every SRAM pin passed at both levels. The load latency is
4 cycles on every engine.
