Release 1.1: clean-checkout build and whole sign-off
====================================================

This run built release 1.1 from a clean clone of commit 7f6a73f, with an
empty ``build/`` and an empty ``HOME``, by ``make signoff``: synthesis, the
layout stages, the timing ECO, the GDS and the views, then the whole
sign-off with ``--record``, the own checks, the view checks, the own IR
check at the specification's power and its correlation with the sign-off.
The layout is that of commit 4f2ab21, and the DEF came out identical to the
scratch build of attempt 5 (record r18). The clone sat beside the
specification's lock folder, so the sign-off's ``lock`` check compared the
limits. The pending rows of that commit still quoted attempt 4's figures;
they now quote this run's.

``make signoff`` took 132 minutes from the clone to its last check and
exited 0. The sign-off itself ran 93 minutes, beside the release run of
record r20, which started ten minutes after it on the same build. The four
timing audits finished in 87 minutes, within the patience of 6.

::

   PASS  lock          2 of 2     PASS  macros        11 of 11
   PASS  size          2 of 2     PASS  rtl            7 of 7
   PASS  structure     6 of 6     PASS  gatesim       14 of 14
   PASS  placement     4 of 4     PASS  routing        6 of 6
   PASS  design       14 of 14    PASS  power          4 of 4
   PASS  grid          7 of 7     PASS  drc            3 of 3
   PASS  crossings     8 of 8     PASS  mutants        2 of 2
   PASS  bench        11 of 11    PASS  exceptions     3 of 3
   PASS  coverage      3 of 3     PASS  constrained   19 of 19
   PASS  lvs           7 of 7     PASS  clocks        16 of 16
   PASS  electrical   13 of 13    PASS  sdc           21 of 21
   PASS  parasitics    3 of 3     PASS  goals          3 of 3
   PASS  slack        48 of 48    PASS  corners       11 of 11
   PASS  equiv         6 of 6
   OPEN  ir            0 of 2 items passed
         fail drop/VDD: 5.408 % (at most 3), 37.9 mV at g_buffer[1].u_buffer.u_macro (63.148, 79.584)
         fail drop/VSS: 4.5269 % (at most 3), 31.7 mV at g_buffer[5].u_buffer.u_macro (63.148, 31.68)
   N/A   frozen, antenna, rebuilt, levels, faults, record (15 figures written to runs/signoff.csv)
   figures: bench_throughput_pct=100 bench_latency_cycles=11 synth_cells=60357 die_area_um2=32235
     core_area_um2=30681 cell_area_um2=10404 wire_length_um=5.7969e+05 power_mw=87.234
     period_ns=0.909 setup_slack_ns=0.10858 hold_slack_ns=0.00202
   SIGNOFF OPEN mfe_tile (not signed off): 27 passed; open: ir

Own checks on the same build (``make own-checks`` and the rest of ``make
signoff``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - own clock report, SS, SRAM pins counted
     - insertion 304.6 ps, skew 42.2 ps (limits 350 and 80); earliest sink
       an SRAM clock pin (262.4 ps)
   * - strap share over the die
     - M6 29.9%, M7 29.9% (limit 30%)
   * - shapes on M8, M9, V7, V8
     - none
   * - threshold mix
     - SLVT 1.5% of 71,173 cells (limit 32%)
   * - scan shift on the routed netlist, 17 chains
     - pass; 16 core chains of 804 to 805 flops, one ring chain of 215
   * - four-state reset (RTL, synthesized and routed netlists), reset tree
     - pass
   * - rail ends (``make rail-ends``)
     - pass: 2,474 back-side and core-edge ends with a stack within 1 um,
       none within 1 um of the 1,696 pin-side ends, no clock or high-drive
       cell in the 12 keep-offs, no rail longer than 12 um between stacks
   * - view checks (LEF, Liberty at SS, TT and FF, netlist equivalence)
     - pass; every port within 3 ps of flat timing but the static
       ``tile_id`` (model up to 9.9 ps stricter); worst other arc 0.5 ps
   * - ``make ir-check`` at the specification's macro power
     - VDD 2.843% (19.9 mV at buffer macro 1's terminal), VSS 2.503%
       (17.5 mV at a pin-side rail end of buffer column 0)
   * - ``make ir-correlate`` against this run's voltages
     - pass: own 37.84 / 31.68 mV against the sign-off's 37.86 / 31.69 mV;
       reads at most 0.013 / 0.011 mV low over the 14 mV region; with that
       2.845% / 2.505%
   * - bad inputs (clock report, straps, rail ends, IR check, views, IR
       correlation)
     - each rejected, as it must

The sign-off's ``rtl`` check (the RTL against the synthesized netlist)
passed with the note "not a full proof: 6 of 41407 compare points rest on
20000 random cycles (u_regs.error_count[4][1], u_regs.error_count[4][2],
u_regs.error_count[4][3] and 3 more)", as in release 1.0. The six are bits
1 to 3 of the overrun and framing error counters (``error_count[4]`` and
``[5]``), each of which adds a 16-bit population count to a saturating
16-bit counter. The RTL builds the count as a tree of pairs, quads and
octets and one 17-bit add; synthesis rebuilds it as one sum of the base and
16 single bits, so the two sides share almost no internal points, and the
check's solver left the six undecided at its limit of 3,000 conflicts (its
``rtl/abc.log.cmd``). A copy of its leftover problem, with no registers and
only these six outputs live, proved 4 at 30,000 conflicts and all 6 at
300,000. The project's own equivalence run (``make equiv``) proves the
tile's outputs and macro pins with the registers free, so it gives no
verdict for these next states. ``make equiv-points`` proves all 176 next
states of the register block one by one with Yosys and ABC at up to
1,000,000 conflicts, the six included. On this build's netlist it printed
"next states under u_regs.: 176 proved (conflict limit 1000000)", and
``make equiv-points-fails`` saw it undecided at 3,000 conflicts and find
exactly the two swapped flops of its bad netlist different.
