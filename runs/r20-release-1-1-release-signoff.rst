Release 1.1: release sign-off
=============================

``signoff run signoff/mfe_tile.toml --release -j 6 --out
build/signoff/release`` ran on the build of record r19, in the same clean
clone of commit 7f6a73f, beside the whole run of r19 (both started within
ten minutes of each other, so each took longer than it would alone).

It took 89 minutes and gives **SIGNOFF FAIL**: 28 checks pass, and ``ir``
fails because the release bars allow nothing open, ``tool:`` rows
included. Its figures equal those of the whole run (``record`` passes 17 of
17 against the ``runs/signoff.csv`` that r19 wrote on the same build), and
the four timing audits finished within the patience of 6 (5,347 s for
``sdc``).

::

   PASS  lock          2 of 2     PASS  macros        11 of 11
   PASS  size          2 of 2     PASS  rtl            7 of 7
   PASS  structure     6 of 6     PASS  routing        6 of 6
   PASS  design       14 of 14    PASS  power          4 of 4
   PASS  crossings     8 of 8     PASS  gatesim       14 of 14
   PASS  placement     4 of 4     PASS  drc            3 of 3
   PASS  grid          7 of 7     PASS  mutants        2 of 2
   PASS  bench        11 of 11    PASS  clocks        16 of 16
   PASS  lvs           7 of 7     PASS  sdc           21 of 21
   PASS  equiv         6 of 6     PASS  constrained   19 of 19
   PASS  electrical   13 of 13    PASS  exceptions     3 of 3
   PASS  parasitics    3 of 3     PASS  coverage       3 of 3
   PASS  slack        48 of 48    PASS  goals          3 of 3
   PASS  corners      11 of 11    PASS  record        17 of 17
   FAIL  ir            0 of 2 items passed
         fail drop/VDD: 5.408 % (at most 3), 37.9 mV at g_buffer[1].u_buffer.u_macro (63.148, 79.584)
         fail drop/VSS: 4.5269 % (at most 3), 31.7 mV at g_buffer[5].u_buffer.u_macro (63.148, 31.68)
   N/A   frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mfe_tile (not signed off): 28 passed; failed: ir

The ``ir`` rows are ``tool:`` rows: the sign-off can only add its macro
figure to each buffer macro's Liberty power and so counts about 5.3 mW a
buffer macro where the specification assumes 2.0 mW. At the
specification's power our own analysis gives 2.845% and 2.505% with the
correlation's amount (record r19), within 3%. The release goes ahead from
this layout with that item open, and the tile is not signed off.
