Whole sign-off of the final layout, recorded
============================================

This run repeated the whole sign-off on the build of record r14, in the same
clone at commit 6828e74 (documents, records and one bad input of the view
checks changed since r14), with ``patience = 6`` and its own output folder:
``signoff run signoff/mfe_tile.toml -j 8 --record``. It took 95 minutes
(5,707 s), 72 of them in the two timing audits, and it ran beside the
release run of record r15 for its first 40 minutes.

::

   PASS  26 checks: size, structure, placement, design, bench, crossings, grid,
         coverage, equiv, lvs, parasitics, electrical, slack, corners, rtl,
         macros, routing, gatesim, power, drc, mutants, exceptions, clocks,
         constrained, sdc, goals
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 5.9491 % (at most 3), 41.6 mV at g_buffer[2].u_buffer.u_macro (89.932, 79.584)
         fail drop/VSS: 5.4413 % (at most 3), 38.1 mV at g_buffer[5].u_buffer.u_macro (63.148, 31.68)
   N/A   lock (no lock folder beside the clone), frozen, antenna, rebuilt, levels, faults,
         record (figures written to runs/signoff.csv, not compared)
   SIGNOFF OPEN mfe_tile (not signed off): 26 passed; open: ir

The figures equal those of r14 and r15, and ``runs/signoff.csv`` now holds
all 15 of them, the four of the timing audits included (20 exceptions, 282
excepted of 55,731 timed endpoints). The only open item is the IR drop of
the pending rows.
