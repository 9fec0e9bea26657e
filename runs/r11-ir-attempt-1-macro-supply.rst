IR attempt 1: supply to the buffer macros
=========================================

Before this run each buffer macro hung on one M7 strap of each net, reached
its M4 pin strips only where that strap crossed them, and no M6 strap
crossed a macro. The grid stage now places the M7 straps one by one: each
buffer macro column, found by query, gets a VDD and VSS pair at a quarter
and at three quarters of the macro width, and the regular straps that would
crowd a pair are dropped. Every macro, buffer and table, gets M6 straps over
its M4 supply pins of the same net, tied to the pins by M5 straps across the
macro and via arrays at the 78 nm cut pitch of the rest of the grid
(commit 307ccbc). The flow also freed the hold delay cells for hold repair
(commit 55e9f3f), which cut the hold buffers' power from 4.5 to 1.8 mW.

The drop fell by a fifth on VDD and a quarter on VSS, less than the grid
work alone suggests, because the rest of the mesh still carries the macros'
current from feed points all round the block. The worst VDD point moved to
a table macro. The M6 straps over every pin took M6 to 34.7% of its tracks
over the die, above the 30% limit, so attempt 2 keeps them on every other
pin.

The first sign-off run of this layout stopped in ``ir`` with "power.sources
lies on no wire of VDD": the feed points in the configuration were still
those of the old grid. They were generated again from this layout and the
run repeated.

Sign-off lines (``signoff run signoff/mfe_tile.toml --only power,ir -j 4``)::

   PASS  power        4 of 4 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 8.198 % (at most 3), 57.4 mV at u_ingress.g_table[1].u_table.u_macro (97.46, 129.168)
         fail drop/VSS: 6.3826 % (at most 3), 44.7 mV at g_buffer[5].u_buffer.u_macro (63.148, 31.68)
   figures: power_mw=107.32

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r11
   * - drop VDD / VSS
     - 10.63% / 8.78%
     - 8.20% / 6.38%
   * - power (sign-off)
     - 109.7 mW
     - 107.3 mW
   * - buffer macros, table macros, flops, logic (instance table)
     - 49.0, 12.4, 19.0, 11.2 mW
     - 49.0, 12.4, 19.2, 11.0 mW
   * - clock tree, hold buffers, clock gates
     - 7.4, 4.5, 0.3 mW
     - 7.6, 1.8, 0.3 mW
   * - hold buffers
     - 23,085
     - 21,957
   * - M6 / M7 strap share over the die
     - 24.2% / 23.9%
     - 34.7% / 26.7%

The voltage maps (VDD left, VSS right, red at 75 mV) are in
``r11-ir-map.png``.
