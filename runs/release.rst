Release 1.0
===========

Release 1.0 takes the layouts of the clean rebuild of commit 9600272 (record *Closure rebuild
from a clean checkout*). After that rebuild, only the testbench's reset run, the documents, the
run records and the pending list changed, so the layouts stand. ``signoff run --release`` then
judged each level at commit 32620e1, with the limits compared with the lock and the figures with
the record in ``runs/signoff.csv``.

.. table:: Release runs

   ============ ============ ========================================================================
   Level        Verdict      Figures
   ============ ============ ========================================================================
   bvh_engine   SIGNOFF PASS setup +26.5 ps SS, hold +8.1 ps FF, 110.1 M primitives/s in the bench,
                             60.3 mW (estimate); 29 checks passed, lock included
   bvh_builder  SIGNOFF PASS setup +150.7 ps SS, hold +7.3 ps FF, 275.7 mW (estimate), levels and
                             record checks passed; 30 checks passed, lock included
   ============ ============ ========================================================================

The engine's release run read the engine's layout as the working folder held it, which the flow
had built at the same thread count and whose DEF and GDS content equal the clean rebuild's (its
GDS was streamed again after the fix to the GDS writer, and differs from the rebuild's only in
the file's dates). A first builder release run on the working folder failed the levels check ("no run of
its own has judged this GDS", since the engine's whole run had judged the rebuild's GDS file) and
the record check, because without that run it counted no power for the engines (34.6 mW against
the recorded 275.7 mW). The second builder release run read the clean rebuild's folder itself.

Both levels reached SIGNOFF PASS in the release runs, but the design as a whole is not signed
off, because flat timing misses the engine's hold budget at six pins at SS. The requirements sign
the design off only when the partition, the top and flat timing pass with the budgets and pins
frozen. Release 1.0 is named by its commit, 6327607.

Open at the release: the six ``out_data`` pins of ``u_engine2`` that flat timing reads 3.5 ps
short of the engine's hold budget at SS (``signoff/pending``), with every flat slack positive.
