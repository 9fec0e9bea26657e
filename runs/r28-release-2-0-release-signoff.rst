Release 2.0: release sign-off
=============================

The release run of release 2.0, ``signoff run signoff/mfe_tile.toml
--release -j 7 --out build/signoff/release``, ran on build 3 of record r27
(commit e98ef78) once that record's whole sign-off had written
``runs/signoff.csv``, beside the own checks of ``make signoff``.
``scripts/peak_memory.py`` sampled it.

::

   FAIL  ir             0 of 2 items passed
         fail drop/VDD: 5.2693 % (at most 3), 36.9 mV at g_buffer[1].u_buffer.u_macro (63.148, 79.584)
         fail drop/VSS: 4.3684 % (at most 3), 30.6 mV at g_buffer[5].u_buffer.u_macro (63.148, 31.68)
   PASS  record        17 of 17 items passed
   SIGNOFF FAIL mfe_tile (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna,
     rebuilt, levels, faults

The run took 52.5 minutes, with at most 22.2 GiB for its processes and
24.3 of 47.2 GiB in use on the machine. Every other check passes as in the
whole run of record r27, and ``record`` holds the run's figures within 2%
of the rows that the whole run had just written. ``ir`` fails because the
release bars allow nothing open, ``tool:`` rows included. The two rows stand
because the sign-off counts each buffer macro at its Liberty power of about
5.3 mW where the specification assumes 2.0 mW. At the specification's power
``make ir-check`` gives 2.819% and 2.529%, and 2.821% and 2.530% with the
correlation's amounts, within the 3% limit (record r27). Release 2.0 is
therefore not signed off.

Build 2 of record r27 (commit ed349a2, hold margin 1.5 ps) had its release
run too: SIGNOFF FAIL, 28 passed with ``record`` among them, ``ir`` failed
at 5.27% and 4.37%, in 50.4 minutes with at most 21.3 GiB for its
processes and 23.6 of 47.2 GiB on the machine. That layout was replaced.
