Clean route, crossing bounds from flops, and a wider grid
=========================================================

This run fixed the faults of record r03 and judged the power grid with the
sign-off's own IR check (``--only power,ir``, then
``--only slack,electrical,routing,placement,grid,macros,power,ir``).

Each buffer macro column now reads the M5 track grid and its first signal pin
from the database and moves east by whole sites until its M4 pins sit on the
M5 tracks as column 0's do. The table macros' back-to-back gap is computed from
the M4 spacing (0.074 um). The shift SDC bounded the ring and core crossing
from the core clock and so caught the reset port with its 4 ns input delay; all
crossing bounds now start at the sending flops. Hold is repaired to 20 ps after
the tree and 30 ps at global route, and the final timing extracts with the
seven-metal RC.

The grid keeps M1 rails and M7 straps (0.544 um, now 5.76 um apart for each
net), and gains M6 straps of 0.288 um every 3.78 um, each centred on a rail of
its own net and joined to M7 where the two cross. The grid tool stops on every
rail without an M6 strap once M6 is part of the rail grid, so the M6 straps are
drawn by a database script.

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r06
   * - router violations
     - 1,503 (44 shorts)
     - 0
   * - IR drop VDD / VSS (sign-off)
     - 31.7% / 40.9%
     - 13.4% / 18.1%
   * - strap share M6 / M7
     - 11.8% / 16.0%
     - 24.2% / 23.9%
   * - utilization
     - 52.7%
     - 57% (22,330 hold buffers)
   * - setup / hold WNS, func SS (ps)
     - +0.7 / +21.3
     - +1.3 / +31.3
   * - hold WNS, func FF (ps)
     - +3.5 (no parasitics read)
     - +7.9
   * - insertion / skew, own script (ps)
     - 347.9 / 33.3
     - 330.7 / 30.8

Sign-off's lines for the drop:

::

   FAIL  ir           0 of 2 items passed, 1688 s
           fail drop/VDD: 13.417 % (at most 3), 93.9 mV at g_buffer[3].u_buffer.u_macro (116.716, 79.584)
           fail drop/VSS: 18.072 % (at most 3), 127 mV at g_buffer[6].u_buffer.u_macro (89.932, 31.68)

The drop is worst at the buffer macros. No M6 strap crosses a macro column, so
each macro hangs on one or two M7 straps, and the macros draw 83 mW of the
123 mW: their Liberty power plus the ``macro_mw`` of the locked limits, which
the sign-off adds on top of Liberty rather than in its place. In OpenROAD's
own analysis with the same feed points, the chosen grid gives 16.4% / 23.0%,
the same grid with the macro power removed 5.2% / 6.7%, and M7 at 32% of its
tracks (over the limit) 10.8% / 20.9%. The logic alone, about 42 mW, already
drops more than 3% with feed points 40 um apart on these straps. We conclude
that the specification's 3% cannot be met with its feed-point array and strap
limits on M6 and M7, and the drop stands as a pending row.
