Closure rebuild from a clean checkout
=====================================

The first full pass left the engine at SIGNOFF PASS and the top OPEN on the throughput goal of three
lanes, with three own-check misses: flat hold at the engine's link pins, the shift check at the
engine's ``scan_out[0]``, and thin hold at the top with about 9,200 hold buffers. The locked
limits now hold the two-lane goal (at least 105 million primitives a second) and the outline.
Each class of miss was traced to its cause and fixed, both levels were rebuilt, and one
``make signoff`` from a clean checkout judged the result.

Classes
-------

Top clock (record *Top clock structure and the engine port budgets*). The tree builder's one
tree put the top's registers over 77 ps at SS and the link capture registers up to 94 ps after
the mean. The top's clock stage now builds a trunk, engine branches and group trees from the
floorplan and balances them. The engine's link outputs allow the top 80 ps of hold, derived from
sign-off's port-register skew limit, the engine's early output registers and the OCV on the
clock paths that the levels do not share.

Scan-path hold (record *Scan chains stitched by clock gate*). Neighbours in a chain hung on
different clock-gate branches, and nearly every such pair took a hold buffer. Chains now run gate
by gate. ``HOLD_BUFFER_PERCENT`` came down from 20 to 10 in the engine and from 50 to 25 at the
top.

Shift check (record *Shift check and sign-off at the engine's outputs*). The own timer read an
output delay's reference pin as a capture clock. The script was at fault, not the design; it now
reads the delay as sign-off does, and fails on a reference pin without the clock.

Margins and the last violations. The 20 worst setup paths of the engine at SS are its six
``scan_out`` ports (+26.5 to +36.1 ps), whose 220 ps inside share holds the hold padding of the
-50 ps minimum, 13 link outputs (+34.1 to +37.2 ps) and the second lane's cost registers (+31.6
to +35.0 ps). The cost and leaf-test paths are logic depth: the worst leaf-test path is a chain of
35 gates with no load above 1.3 fF, and the lanes' product and cost paths run through the
multiplier's adders. Both capture registers sit 32 to 35 ps earlier in the engine's tree than
their launch registers, a skew that the tree builder's 25 ps bound allows. No layout cause was
found there, so nothing in the engine's floorplan or placement changed for them. The top's 20
worst paths at SS have at least +150 ps. Three top paths into the engines did have layout causes,
each fixed in the flow (record *Top clock structure and the engine port budgets*): the link credit
registers placed far from the west engines' pins, the engine branches balanced late, and the load
bus to the east engines on chains of small buffers. A routed ECO stage now runs after detailed
routing at both levels. It extracts the layout, repairs only what fails (slew, load, setup by
sizing and buffering, hold below the 8 ps margin), locks every untouched cell, takes the wires
off the changed nets and routes them again. In the clean rebuild it added 6 buffers on 12 nets in
the engine and 1 buffer on 2 nets at the top.

Clean rebuild
-------------

``make signoff THREADS=8 CHECK_THREADS=4`` ran from a clean clone of commit 9600272 (build folder
empty), in 58 minutes. All eleven steps passed: SIGNOFF PASS at ``bvh_engine`` and at ``bvh_builder``, scan shift
through every chain, four-state reset, flat timing, the shift check, the figures and the bad
inputs. Flat timing passed with one item listed in ``signoff/pending``: on sign-off's extraction
six ``out_data`` pins of ``u_engine2`` have 3.5 ps less hold slack flat than alone at SS (+199.3
against +202.8 ps). That engine's link capture group ended 4 ps ahead of the top's mean, where
the others lead by 10 to 29 ps, because each delay step is 24 ps at SS. The layouts of this run
are bit for bit those that the flow built in the working folder at eight threads (same DEF and
GDS content).

.. table:: Figures of the d453116 layouts and the clean rebuild

   ======================================== =================== ===================
   Figure                                   d453116             clean rebuild
   ======================================== =================== ===================
   engine verdict                           PASS                PASS
   engine setup, SS                         +16.2 ps            +26.5 ps
   engine hold, FF and SS                   +8.1 and +18.7 ps   +8.1 and +11.4 ps
   engine shift setup, SS                   +4.18 ns            +4.08 ns
   engine IR drop (estimate)                0.36%               0.39%
   engine utilization                       54.9%               54.5%
   engine placed cells, hold buffers        36,374, 4,316       34,837, 2,962
   top verdict                              OPEN (goal)         PASS
   top setup, SS                            +112.8 ps           +150.7 ps
   top hold, FF and SS                      +0.9 and +19.6 ps   +7.3 and +28.9 ps
   top IR drop, VDD and VSS (estimate)      1.78% and 1.83%     1.77% and 1.82%
   top power, workload at TT (estimate)     276.3 mW            275.7 mW
   top own placed cells, hold buffers       28,112, 9,217       23,919, 4,287
   placed cells, top and four engines       173,608             163,267
   top register spread outside link groups  77 ps               39.8 ps
   engine pins worse flat, setup            0                   0
   engine pins worse flat, hold SS and FF   105 and 67          6 (listed) and 0
   shift check, worst hold FF               -2.8 ps (engine)    +8.1 ps (engine)
   throughput, workload run                 110.1 M/s           110.1 M/s
   ======================================== =================== ===================

The requirements plan about 118,000 cells. The synthesized netlists hold 127,452 (13,144 in the
top and 28,577 in each engine), 8% over with the two lanes that the first synthesis set. The
placed count adds the clock trees, the port and repair buffers and the hold buffers.

The SLVT share over all levels rose from 11.2% to 18.4% (limit 25%): the top's global route now
repairs setup to a 150 ps margin, and the engine was synthesized again for its new link-output
budget. The top's own placed cells in the d453116 column are counted from its routed netlist, as
in the new column.

Open
----

* ``flat_timing_func_SS_hold_ports`` and ``flat_timing_shift_SS_hold_ports``: six pins, 3.5 ps
  short at SS, listed with their attempts.
* The engine's cost and leaf-test paths keep their 32 to 35 ps of adverse skew in the engine's
  tree; the engine signs off with +26.5 ps at SS.
* The top's register spread outside the link groups is 39.8 ps at SS against the 40 ps that the
  figures check allows.

Excerpts of both sign-off runs and of the own checks are in ``excerpts/`` under the commit's name.
