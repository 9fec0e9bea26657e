Release 1.2: release sign-off
=============================

The release run of release 1.2, ``signoff run signoff/mfe_tile_eco1.toml
--release -j 5 --out build/signoff/release_eco1``, ran on the build of record
r23 at commit 210a5da, beside the whole sign-off of that record, and took 107
minutes.

::

   FAIL  ir             0 of 2 items passed
         fail drop/VDD: 5.2961 % (at most 3), 37.1 mV at g_buffer[1].u_buffer.u_macro (63.148, 79.584)
         fail drop/VSS: 4.4241 % (at most 3), 31 mV at g_buffer[5].u_buffer.u_macro (63.148, 31.68)
   PASS  record        17 of 17 items passed
   SIGNOFF FAIL mfe_tile_eco1 (not signed off): 29 passed; failed: ir; not applicable: antenna,
     rebuilt, levels, faults

Every other check passes as in the whole run, and ``record`` holds the run's
figures within 2% of the rows that the whole run had just written. ``ir``
fails because the release bars allow nothing open, ``tool:`` rows included.
The two rows stand because the sign-off counts each buffer macro at its
Liberty power of about 5.3 mW where the specification assumes 2.0 mW. At the
specification's power ``make ir-check`` gives 2.836% and 2.472%, within the
3% of the limit with the correlation's amounts (record r23).

An earlier release run on the same layout, before the testbench fix of
commit 210a5da, failed ``gatesim`` as well (record r23) and was stopped.
