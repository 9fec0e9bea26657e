IR attempt 3: the power at its cause
====================================

The grid of attempt 2 cannot carry 107 mW within 3%, so this attempt cut the
power that the grid carries, in three places.

* SRAM clocks. Each macro clock pin now has a clock gate enabled by its
  port's enable (commit 7a86761). The sign-off counts 1.345 pJ for every
  macro clock edge. In the workload the table macros are never enabled, and
  the buffer macros' ports are idle 15% of the time, so the table macros'
  Liberty power fell from 12.4 to 0.5 mW and the buffer macros' from 49.0 to
  42.1 mW. The tree stage holds the gates off the tree and feeds them from
  the H-tree taps, so that the SRAMs are clocked ahead of the registers that
  drive their inputs.
* Hold buffers. Run r09 repaired hold to 20 ps after the tree and 30 ps at
  global route, and 77% of its 23,085 hold buffers sat on scan shift hops,
  of which only 268 missed hold before repair. Compared endpoint by endpoint
  with extraction at FF (``make hold-study``), the global-route estimate is
  within 8.8 ps for all but 20 of the endpoints that repair touches. The tree
  stage now repairs only real misses, global route repairs to 8 ps, and the
  new ECO stage repairs the rest on extracted wires with a 2 ps margin, with
  the kit's hold delay cells freed (commit 14f5961). 3,756 hold buffers
  remain.
* Registers outside clock gates. The flops take 19 mW, almost all of it in
  their clock pins, but at the full-rate workload the data registers load in
  nearly every cycle, so gating them would save little. Nothing changed.

The power fell by a fifth and the drop by one point on each net. The worst
points are still at the buffer macros, which now draw 42 of the 87 mW.

Sign-off lines (``signoff run --only power,ir -j 4`` on this layout)::

   PASS  power        4 of 4 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 5.1293 % (at most 3), 35.9 mV at g_buffer[6].u_buffer.u_macro (89.932, 32.064)
         fail drop/VSS: 5.0263 % (at most 3), 35.2 mV at g_buffer[5].u_buffer.u_macro (63.148, 31.68)
   figures: power_mw=86.935

With every macro at the specification's power (22 mW for the twelve, 60.3 mW
in all) our own check (``scripts/ir_check.tcl`` on this layout and this
run's instance table) gave 3.52% on VDD, worst at (160.06, 113.13) in the
sparse north-east, and 3.02% on VSS. That set the final grid's pitches, and
the final run's figures are in record r14.

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - drop VDD / VSS (sign-off)
     - 6.12% / 5.93%
     - 5.13% / 5.03%
   * - power (sign-off)
     - 106.8 mW
     - 86.9 mW
   * - buffer macros, table macros (instance table)
     - 49.0, 12.4 mW
     - 42.1, 0.5 mW
   * - flops, logic, clock tree, clock gates
     - 19.2, 11.0, 7.6, 0.3 mW
     - 19.2, 11.1, 7.2, 0.5 mW
   * - hold buffers and their power
     - 21,957, 1.8 mW
     - 3,756, 0.4 mW
   * - utilization
     - 55%
     - 51%
   * - setup / hold at FF (the flow's extraction)
     - +56.5 / +8.3 ps
     - +106.6 / +7.9 ps
   * - insertion delay (the flow's latency report)
     - 337 ps
     - 354 ps

The insertion delay went over the 350 ps limit, so the final layout changes
the clock tree (record r14). The voltage maps (VDD left, VSS right, red at
75 mV) are in ``r13-ir-map.png``.
