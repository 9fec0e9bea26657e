Final layout: clean-checkout build and whole sign-off
====================================================

This run built the final layout from a clean clone of commit 603f0b7 with an
empty ``build/`` and the environment of CI (an empty ``HOME``), by ``make
signoff``: synthesis, the layout stages, the timing ECO, the GDS and the
views, then the whole sign-off with ``--record``, the own checks and the
view checks. Later commits change documents and the pending rows only. The
layout came out identical, DEF for DEF, to the scratch build that set the
final grid, so the flow repeats exactly at its fixed thread counts.

The final grid differs from attempt 2 (record r12). With the SRAM clocks
gated, the worst point at the specification's macro power lay in the sparse
north-east, so the M7 straps are 4.32 um apart for each net over the buffer
macro block and 5.76 um elsewhere, and the M6 straps keep seven rows between
the nets everywhere. At the sign-off's macro power this grid drops more than
that of attempt 3 (5.95% against 5.13% on VDD), because the sign-off still
counts the buffer macros at 5.3 mW each; at the specification's power it
drops less (3.02% against 3.52% on VDD, 3.18% against 3.02% on VSS by the
instance tables of each run). The clock tree was fixed for the insertion
delay of record r13 (SLVT taps, no root buffer ahead of the trunk), and clock
buffers and SRAM clock gates are centred between supply straps, with the
taps moved clear of the macros (finding C3).

The whole run took 86 minutes, 5,162 s from the clone to the end of the
sign-off. The sign-off (``signoff run signoff/mfe_tile.toml -j 8 --record``)
passed 22 checks and left ``ir`` open, but failed four without a result: the
timing audits of both modes, which ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` read, had not finished when the 60-minute time-out of the
default patience ran out. In record r09 the same audits had finished within
it, and here a CI run and our own IR checks shared the machine during the
first half of the sign-off. The configuration now sets ``patience = 6``, and
the release run of record r15 gives those four results. Because the
sign-off failed, ``make`` stopped before the own checks and the view checks,
and they were run on the same build afterwards with the same ``make``
targets.

::

   PASS  size         2 of 2      PASS  lvs           7 of 7
   PASS  structure    6 of 6      PASS  parasitics    3 of 3
   PASS  placement    4 of 4      PASS  electrical   13 of 13
   PASS  design      14 of 14     PASS  slack        48 of 48
   PASS  bench       11 of 11     PASS  corners      11 of 11
   PASS  crossings    8 of 8      PASS  rtl           7 of 7
   PASS  grid         7 of 7      PASS  macros       11 of 11
   PASS  coverage     3 of 3      PASS  routing       6 of 6
   PASS  equiv        6 of 6      PASS  gatesim      14 of 14
   PASS  drc          3 of 3      PASS  power         4 of 4
   PASS  mutants      2 of 2      PASS  goals         3 of 3
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 5.9491 % (at most 3), 41.6 mV at g_buffer[2].u_buffer.u_macro (89.932, 79.584)
         fail drop/VSS: 5.4413 % (at most 3), 38.1 mV at g_buffer[5].u_buffer.u_macro (63.148, 31.68)
   ERROR sdc, exceptions, clocks, constrained: openroad had not finished after 60 minutes
   N/A   lock (no lock folder beside the clone), frozen, antenna, rebuilt, levels, faults,
         record (11 figures written to runs/signoff.csv, not compared)
   figures: bench_throughput_pct=100 bench_latency_cycles=11 synth_cells=60357 die_area_um2=32235
     core_area_um2=30681 cell_area_um2=10422 wire_length_um=5.8038e+05 power_mw=87.164
     period_ns=0.909 setup_slack_ns=0.12493 hold_slack_ns=0.008001
   SIGNOFF FAIL mfe_tile (not signed off): 22 passed; failed: clocks, sdc, constrained, exceptions; open: ir

Coverage was 100% of lines and 265 of 267 branches, mutants 28 of 30 and 19
of 20 (survivors 12, 15 and 102, the three of the README), hold +8.0 ps at
func FF and +12.7 ps at TT, and the worst slew 311 ps at a hold delay cell
against 320 ps.

.. list-table:: Closure figures
   :header-rows: 1

   * - figure
     - r09/r10 (before)
     - r14 (final)
   * - static drop VDD / VSS, sign-off
     - 10.63% / 8.78% (r10)
     - 5.95% / 5.44%
   * - static drop VDD / VSS, macros at the specification's power (own check)
     - 4.74% / 4.59% (r10)
     - 3.02% / 3.18%
   * - power, sign-off figure
     - 109.7 mW (r10)
     - 87.2 mW
   * - buffer macros, table macros, flops, logic (instance table)
     - 49.0, 12.4, 19.0, 11.2 mW
     - 42.1, 0.5, 19.1, 11.1 mW
   * - clock tree, clock gates, hold buffers (instance table)
     - 7.4, 0.3, 4.5 mW
     - 7.1, 0.5, 0.7 mW
   * - hold buffers
     - 23,085
     - 4,519
   * - utilization (cells and macros in the core)
     - 57%
     - 51% (15,647 um2)
   * - setup / hold slack, sign-off
     - +70.8 ps SS / +10.2 ps FF (r09)
     - +124.9 ps SS / +8.0 ps FF
   * - insertion delay / skew at SS (own report)
     - 340.3 / 37.8 ps (r09)
     - 301.5 / 36.6 ps
   * - M6 / M7 strap share over the die
     - 24.2% / 23.9%
     - 29.8% / 29.7%
   * - standard cells after synthesis
     - 61,696
     - 60,357

The remaining hold buffers (``scripts/hold_classes.py`` on the routed
netlist): 3,014 on scan shift hops (2,374 endpoints), 850 behind input ports
(789 on ``rx_data``), 406 on SRAM pins, 246 on flop D pins and 3 mixed. The
timing ECO found five hold misses on extracted wires (-7.0 ps at FF) and
added 578 buffers, with no router violation after.

Own checks on this build (``make own-checks``, 246 s): clock insertion
301.5 ps and skew 36.6 ps at SS with the 20 SRAM clock pins counted, straps
29.8% of M6 and 29.7% of M7 over the die, nothing on M8, M9, V7 or V8, SLVT
1.4% of the cells, the floorplan check (utilization 51.0%, no cell in a
macro halo), scan shift through all 17 chains (16 of 804 or 805 flops and
one of 215), the four-state reset run on the RTL and on the synthesized and
routed netlists, and the reset tree check on the routed netlist all pass.

The view checks (``make views-check``, 475 s) pass: the LEF reads back with
1,293 signal pins on their edges and layers, the frozen outline and all 40
bumps on supply pins of their nets; every port of each corner's model lies
within 3 ps of flat routed timing (worst -0.5 ps), except hold and setup on
the static ``tile_id`` pins, where the model is up to 9.9 ps stricter; the
view netlist is equivalent to the RTL in functional mode. Each check
rejected its bad input for its own fault (``make views-check-fails``), once
the LEF's bad input was changed to drop the VDD strap under a bump (commit
6828e74; before, it dropped a strap that no bump needed). The strap and
clock checks rejected their bad inputs (``make layout-checks-fail``), and
the own IR check rejected a grid fed at one point a net (``make
ir-check-fails``).

The own IR check at the specification's macro power (``make ir-check``,
60.5 mW in all) fails::

   FAIL drop VDD: 3.018% (21.1 mV, at most 3%) at FILLER_395_1318 (73.3860, 108.8100)
   FAIL drop VSS: 3.176% (22.2 mV, at most 3%) at FILLER_165_1249 (69.6600, 46.9800)

Both points lie on M1 rails that end at a macro halo: VDD beside the table
macro 0, under the SRAM clock buffer of its tap, and VSS beside buffer macro
5, under its two SRAM clock gates. Its map is in ``r14-ir-spec-map.png``
(red at 25 mV).

The voltage maps of the sign-off (VDD left, VSS right, red at 75 mV) are in
``r14-ir-map.png``.
