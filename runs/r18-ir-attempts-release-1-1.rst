IR attempts for release 1.1
===========================

Release 1.0 met every limit but the static drop: 3.02% on VDD and 3.18% on
VSS at the specification's macro power (record r14). Its worst points were
M1 rails that end at a macro halo under a clock cell, with the nearest stack
of the net 4 to 5 um away, and after them buffer macro 2's terminal, the
north buffer row and the rail ends at the core's west and east edges. Each
attempt below was routed and finished, then measured three ways on the same
layout: the sign-off (``signoff run signoff/mfe_tile.toml --only power,ir
-j 4`` with its own ``--out``), ``make ir-check`` at the specification's
power on that run's instance table, and ``make ir-correlate`` against that
run's voltages. Percentages are of 0.7 V.

.. list-table::
   :header-rows: 1

   * - attempt
     - sign-off VDD / VSS
     - specification's power VDD / VSS
     - correlation amount VDD / VSS
     - with the amount
     - M6 / M7 share
   * - 1.0 (r14, r16, r17)
     - 5.95% / 5.44%
     - 3.018% / 3.176%
     - 0.015 / 0.012 mV
     - 3.020% / 3.178%
     - 29.8% / 29.7%
   * - 1
     - 5.60% / 5.01%
     - 2.916% / 2.684%
     - 0.577 / 0.012 mV
     - 2.999% / 2.686%
     - 29.9% / 29.5%
   * - 2
     - 5.41% / 5.39%
     - 2.796% / 2.817%
     - 0.014 / 0.015 mV
     - 2.798% / 2.819%
     - 29.8% / 29.9%
   * - 3
     - 5.19% / 5.14%
     - 2.706% / 2.705%
     - 0.014 / 0.015 mV
     - 2.708% / 2.707%
     - 29.8% / 29.9%
   * - 4
     - 5.32% / 4.42%
     - 2.829% / 2.483%
     - 0.013 / 0.010 mV
     - 2.831% / 2.484%
     - 29.8% / 29.9%
   * - 5 (final, r19)
     - 5.41% / 4.53%
     - 2.843% / 2.503%
     - 0.013 / 0.011 mV
     - 2.845% / 2.505%
     - 29.9% / 29.9%

The sign-off's power was 87.2 to 87.5 mW in every attempt. Each map is
drawn at the specification's power, VDD left and VSS right, red at 21 mV:
``r18-attempt-N-spec-map.png``.

Attempt 1: stacks at the rail ends
----------------------------------

A pair of 0.288 um M7 straps, one of each net, 0.30 and 0.75 um outside the
halo, at every macro back and at the core's west and east edges, so that
every rail end there has a stack of its net within 1 um (findings I2 and
I4). Clock buffers, clock gates and cells of drive 8 or more are moved off
the last 3.3 um of every pin-side rail before each legalization, and the
SRAM clock gates are placed past that keep-off (I3). Buffer columns 1 and 2
got three strap pairs in place of two (I1), and the east strip from 150 to
200 um gave up every other strap to keep M7 at 29.5%.

The rail ends and the clock cells on them left the map. The worst VDD point
moved to buffer macro 1's terminal, and VSS reached 21.1 mV at a cluster of
leaf clock buffers at x = 193 um, in the thinned east strip. The
correlation failed here: feed points fell on the narrow straps, and the own
analysis's 0.544 um pin overhung a 0.288 um strap where the sign-off clips
its source to the wire. It read up to 1.02 mV less than the sign-off on
VDD. The own analysis now clips a pin to its strap (the table gives that
run), which leaves 0.58 mV on VDD because the sign-off also shortens such a
source along the strap, and feed points now land on full-width straps only.

Attempt 2: narrow straps, feeds on wide straps
----------------------------------------------

The rail-end straps shrank to 0.16 um, feed points moved to the nearest
0.544 um strap, and only 160 to 190 um stayed thinned. Both nets came under
3%, with the worst points at buffer macro 1 (VDD) and table 0 (VSS)
terminals, about 2 mV above the logic around them.

Attempt 3: macro grid
---------------------

The macro grids' M5 straps widened from 0.12 to 0.312 um (M5 has no share
limit), and the thinned strip moved to 168 to 196 um, away from the
north-east H-tree tap at x = 164.5 um. The macro terminals fell by 0.6 to
0.8 mV. The rail-end check then written showed what this grid still lacked:
regular straps left stacks within 1 um of 454 pin-side rail ends, in the
pins' escape, and the clustered leaf buffers at x = 190 um were the worst
VSS point at the sign-off's power.

Probes between attempts 3 and 4
-------------------------------

These were routed and judged with ``make ir-check`` on release 1.0's
instance table only (about 1 mW of new cells drew nothing), and were not run
through the sign-off:

- Thinning moved to 166 to 184 um, the west strip made dense, the dense
  margin east of the buffer block cut to 4 um: VDD 19.0 mV, VSS 18.7 mV.
  The strap nets had gone out of step around the anchors, leaving pairs of
  same-net straps side by side.
- Each regular strap then took the net opposite to its west neighbour's:
  VDD 19.3 mV, VSS 17.3 mV.
- Straps moved out of the pin escapes: VSS 22.5 mV under table 3. The map
  showed why: the rail on a macro halo's edge in y lay under the macro grid,
  which suppressed its stacks over the macro's whole width. Release 1.0 had
  11 such rails running 16.8 to 42.7 um without a stack (finding C4).
- M2 followpin rails beside M1 (as the platform's own grid has): VDD 18.0
  mV and VSS 14.3 mV, but 482 router violations after the ECO and setup
  slack down from +103 to +52 ps, so it was not taken.

Attempt 4
---------

Stacks within 1.2 um of a pin-side rail end are removed after the grid is
built (V1 to V5, the short M2 to M6 pieces, and V6 where no M6 strap meets
the strap), instead of moving straps. The macro grids stop half a row short
of the halo edge in y (0.945 um), so the rails on that edge keep their
stacks. Thinned strip 170 to 184 um. The legalizer may push a moved clock
cell back into a keep-off, so moving and legalizing alternate until nothing
moves. ``make rail-ends`` passes: 2,474 back-side and core-edge rail ends
each with a stack within 1 um, no stack within 1 um of the 1,696 pin-side
ends, no clock or high-drive cell in the twelve keep-offs and no rail
longer than 12 um between stacks.

The worst VDD point is now a leaf clock buffer beside buffer macro 1's SRAM
clock gates at (73.44, 94.23), 1.1 um from the VDD stack at x = 72.36 um in
the north band between VDD bumps. The worst VSS point is the end cap of a
rail at buffer column 0's pin side (42.77, 25.38), where the pins' escape
keeps the nearest stack 1.2 um or more away. Sign-off lines of this
attempt::

   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 5.326 % (at most 3), 37.3 mV at g_buffer[1].u_buffer.u_macro (63.148, 79.584)
         fail drop/VSS: 4.424 % (at most 3), 31 mV at g_buffer[5].u_buffer.u_macro (63.148, 31.68)
   figures: power_mw=87.238

Attempt 5: the kit's deck on every macro edge
---------------------------------------------

The sign-off's ``drc`` passed on attempt 4, but its deck runs on a sample of
71 of the die's 352 windows. ``make drc-windows`` ran the flow's deck on
windows along every macro halo edge and the core's west and east edges, on
attempt 4 and on release 1.0. One rule was new in 1.1: M4.W.3 (an M4 width
that is an even multiple of 24 nm), 838 markers on the 0.312 x 0.096 um M4
pads that the grid builder drew under every via array from the macros' M4
pins to the widened M5 straps of attempt 3. Release 1.0's single-cut vias
had 0.046 x 0.024 um pads. So the M5 straps went back to 0.12 um, at half
the pitch (1.045 um per net), which keeps single-cut vias and most of the
gain: with attempt 4's power table the own check gave 2.845% on VDD and
2.502% on VSS. The new stacks and the rail ends added no other rule. GATE.S.1
(a cell abutment) and M4.S.4 (signal line ends) showed up in a pin-side
window for the first time, from cells and wires that moved; release 1.0 has
both elsewhere.

This is the layout of release 1.1. Its clean-checkout build and sign-off
are record r19, where the worst points at the specification's power are
buffer macro 1's terminal on VDD (19.9 mV) and the same pin-side rail end
of buffer column 0 on VSS (17.5 mV). The map is ``r18-attempt-5-spec-map.png``.
