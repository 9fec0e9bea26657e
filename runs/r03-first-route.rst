First route to GDS
==================

The first pass through clock tree, routing, fill and GDS ran on the depth-3
netlist before the allocator's credit reservation (record r05). Stage times
on 4 threads (8 for detailed routing): tree 102 s, global route 51 s,
detailed route 146 s, final 20 s, GDS 85 s.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS SS / FF (ps)
     - other
   * - tree
     - +2.2 (core_clk), one path -13.5 before repair
     - +22.3 / +10.0
     - insertion 270 to 284 ps, skew 13.9 ps (tree builder)
   * - global route
     - +0.7 (ring crossing), core_clk +4.5
     - +25.5 / +10.0
     - overflow 0, 670 mm of wire, utilization 53%
   * - detailed route
     - not timed
     - not timed
     - 1,503 violations left after 11 rounds, 44 shorts

The project's clock report on the routed DEF with sign-off's SS parasitics:

::

   latest arrival 347.9 ps at g_buffer[7].u_buffer.u_macro/wclk
   earliest arrival 314.6 ps at u_egress.g_stream[14].u_stream.high_hold[21]/CLK
   insertion 347.9 ps, limit 350.0
   skew 33.3 ps, limit 80.0

Insertion passes by 2 ps and misses the plan's 320 ps after the tree. The SRAM
clock pins, fed by their own buffers from the leaf nets, are the latest sinks.

The router's violations all sit at the east pin edges of buffer macro
columns 2 and 3, whose M4 pins fall at another offset to the M5 tracks than
columns 0 and 1, and between table macros 1 and 2, which sit 0.02 um apart.
Because of the shorts the final stage refused extraction, and the GDS was
streamed from the final DEF by the same script. It has no shape on M8, M9,
V7 or V8.

Sign-off's partial run (placement, grid, macros, electrical, slack, routing)
passed placement, grid, macros and electrical. Functional slack was positive
at every corner (setup +0.7 ps, hold at FF +3.5 ps). Shift mode failed setup by
3.66 ns from ``core_rst_n`` to the ring node's core-reset synchronizer, because
the shift SDC bounded that crossing from the core clock and so caught the reset
port with its 4 ns input delay.

A first estimate of static IR drop with the chip's feed points (a 40 um array
for each net on the M7 straps) gave over 40%, because the M6 straps are at
minimum width (0.032 um, between the rails) and spread no current between M7
straps that have no feed point. Fed along every M7 strap, the grid alone
dropped 4.1%. Both figures are estimates at SS with default activity, not
sign-off's.

Fixes that followed: macro columns snapped to the M5 track offset and one
more site between the table macros; the shift crossing bounded from the core
registers; the grid redesigned with wider M6 straps joined to the rails.
