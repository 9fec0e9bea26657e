Whole sign-off on the frozen RTL
================================

The first whole sign-off, ``signoff run signoff/mfe_tile.toml -j 8``, ran on
the routed layout of commit d2bdb2c (frozen RTL of ca21059, run r07) in both
modes at SS, TT and FF. Its lines, in the order they finished:

::

   PASS  lock         2 of 2      PASS  bench        11 of 11
   PASS  size         2 of 2      PASS  parasitics    3 of 3
   PASS  structure    6 of 6      PASS  electrical   13 of 13
   PASS  design      14 of 14     PASS  slack        48 of 48
   PASS  placement    4 of 4      PASS  corners      11 of 11
   PASS  grid         7 of 7      PASS  equiv         6 of 6
   PASS  crossings    8 of 8      PASS  rtl           7 of 7
   PASS  lvs          7 of 7      PASS  routing       6 of 6
   PASS  coverage     3 of 3      PASS  macros       11 of 11
   PASS  gatesim     14 of 14     PASS  power         4 of 4
   PASS  mutants      2 of 2
   FAIL  ir           0 of 2 items passed, 1806 s
           fail drop/VDD: 13.439 % (at most 3), 94.1 mV at g_buffer[3].u_buffer.u_macro (116.716, 79.584)
           fail drop/VSS: 18.163 % (at most 3), 127 mV at g_buffer[6].u_buffer.u_macro (89.932, 31.68)
   FAIL  drc          3 of 5 items passed, 1869 s
           fail rule/M5.W.3: 2 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
           fail rule/V1.S.3: 109 of 'Min. corner-to-corner spacing between two V1 instances ... : 30nm'

Worst slack from the sign-off's own reports (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +83.9
     - +246.9
     - +319.5
     - +22.6
     - +13.7
     - +6.0
   * - shift
     - +724.8
     - +784.8
     - +817.4
     - +22.6
     - +13.7
     - +6.0

Coverage is 100% of lines and 266 of 269 branches; the mutant draws caught 27
of 30 over all modules (one of them by a hang) and 18 of 20 in control logic.

The IR drop is the grid limit of record r06 and stands as a pending row. The
DRC markers are new at this run. The V1.S.3 markers lie in about twenty
columns (x 199.32, 190.68, 161.39, 135.47 and so on). Those we looked at sit on
the last cut of the seven-cut V1 array of a grid via stack, for example the
M1-M7 stack at (199.08, 29.70), whose end cut ends at x 199.323, against a V1
beside it. The two M5.W.3 markers sit at (112.77, 48.16) and are not traced.
Both classes stand as pending rows.

The path audit of the timing checks ended after 64 minutes of the run:

::

   PASS  constrained  19 of 19 items passed, 3863 s
   FAIL  exceptions   1 of 3 items passed, 3863 s
           fail reasons: 2 of 22 exceptions have no reason ...: set_max_delay at constraints/mfe_tile.func.sdc:117, set_false_path at ...:118
           fail paths: 2 of 22 exceptions match no path in any mode: set_max_delay at constraints/mfe_tile.func.sdc:113, set_false_path at ...:114
   PASS  clocks       16 of 16 items passed, 3864 s
   PASS  sdc          21 of 21 items passed, 3866 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mfe_tile: run once with --record, and commit it
   SIGNOFF FAIL mfe_tile (not signed off): 25 passed; failed: ir, drc, exceptions, record

The two exceptions that matched no path are the bound from ``core_rst_n`` to the
ring node's synchronizer, which the kept reset bypass cell made empty; they were
dropped at commit 9e6ded7 while this run was in progress, and the reason check
then read the shifted line numbers of the edited file. On the committed SDC the
early run (``--early`` on the placed DEF) passes exceptions with 0 of 20 lacking
a reason or a path. The whole run has not been repeated, and ``runs/signoff.csv``
is not written yet because that needs a whole run with ``--record``.
