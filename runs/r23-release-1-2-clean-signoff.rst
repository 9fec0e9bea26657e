Release 1.2: clean-checkout build and whole sign-off of both levels
===================================================================

This run built both levels from a clean clone of commit 34e5046, with an
empty ``build/`` and an empty ``HOME``, by ``make signoff``: release 1.1's
synthesis, layout stages, timing ECO, GDS and views, whose DEF matched the
checksum of record r19 (ab8cf082, ``sha256sum -c`` in the recipe), then the
patched synthesis, the cone comparison, the three ECO stages, the ECO's GDS
and views. The ECO's DEF equals that of the scratch build of record r22
(299bd49a). The clone sat beside the specification's lock folder, so both
configurations' ``lock`` checks compared their limits.

``make signoff`` then ran the two whole sign-offs side by side with seven
threads each. Release 1.1's finished as in record r19. Release 1.2's was
killed by the kernel's out-of-memory killer about ten minutes in, when the
two runs' first timing sessions and a scratch IR run of the ECO layout held
the machine's 47 GB. ``make signoff`` went on to the own checks and was
stopped there.

A second fault came out of a release run of release 1.2 that was started
beside release 1.1's sign-off once memory allowed:
the sign-off's gate-level runs of the patched testbench failed on every
start, at 5.9 ns:

::

   fail synth/test=latency: fails from seed1, seed2, seed3, ones: BENCH FAIL (20 errors),
     after: 5.908 ns ERROR credit counts of outputs 7795 out of 0 to 8 in the model

The testbench's credit model counted from edge 0, and a netlist from a
random start shows any ``tx_sop`` and any credit before the reset has acted.
The model's credit history now starts at the edge from which the reset holds
the outputs (commit 210a5da, testbench part of the patch). The RTL runs had
passed because the RTL's outputs start low. The fixed bench passes on the
synthesized netlist from a random start and from all ones (Verilator, the
sign-off's own build command), in the runs latency, credit, resets and
workload.

The clone was then moved to commit 210a5da. ``make eco-gds`` there applied
the new patch and rebuilt nothing, because the patched RTL, and so the
synthesis hash, is unchanged, and the ECO's DEF kept its checksum. On that
build the ECO's whole sign-off ran alone with ``--record`` (``signoff run
signoff/mfe_tile_eco1.toml -j 6 --record``), beside the release run of
record r24, and the own checks ran by their make targets
(``own-1.1-fails``, ``own-1.1-views``, ``own-1.1-ir``, ``own-eco1-checks``,
``own-eco1-views``, ``own-eco1-ir``), which are the steps of ``make signoff``
after its sign-off. Release 1.1's own checks up to ``own-1.1-fails`` had
already passed inside ``make signoff``.

Release 1.1 (mfe_tile)
----------------------

::

   SIGNOFF OPEN mfe_tile (not signed off): 27 passed; open: ir; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   figures: bench_throughput_pct=100 bench_latency_cycles=11 synth_cells=60357 die_area_um2=32235
     power_mw=87.234 period_ns=0.909 setup_slack_ns=0.10858 hold_slack_ns=0.00202

Every figure is that of record r19. Own checks: clock insertion 304.6 ps and
skew 42.2 ps, straps 29.9% and 29.9%, SLVT 1.5%, utilization 50.9%, scan
shift, four-state reset and the reset tree pass, and each check's bad input
is rejected. The remaining own checks of release 1.1 (the view checks with their bad
inputs, ``make ir-check`` at 2.843% and 2.503%, ``make ir-correlate`` with
0.013 and 0.011 mV) passed by their make targets after ``make signoff`` was
stopped, as in record r19.

Release 1.2 (mfe_tile_eco1)
---------------------------

The whole sign-off, alone on the machine but for the release run:

::

   PASS  lock           2 of 2    PASS  lvs            7 of 7
   PASS  size           2 of 2    PASS  macros        11 of 11
   PASS  structure      6 of 6    PASS  gatesim       16 of 16
   PASS  design        14 of 14   PASS  power          4 of 4
   PASS  frozen         7 of 7    PASS  drc            3 of 3
   PASS  crossings      8 of 8    PASS  mutants        2 of 2
   PASS  equiv          6 of 6    PASS  exceptions     3 of 3
   PASS  placement      4 of 4    PASS  constrained   19 of 19
   PASS  electrical    13 of 13   PASS  clocks        16 of 16
   PASS  parasitics     3 of 3    PASS  sdc           21 of 21
   PASS  corners       11 of 11   PASS  goals          4 of 4
   PASS  slack         48 of 48   PASS  coverage       3 of 3
   PASS  grid           7 of 7    PASS  routing        6 of 6
   PASS  rtl            7 of 7    PASS  bench         12 of 12
   OPEN  ir             0 of 2 items passed
         fail drop/VDD: 5.2961 % (at most 3), 37.1 mV at g_buffer[1].u_buffer.u_macro (63.148, 79.584)
         fail drop/VSS: 4.4241 % (at most 3), 31 mV at g_buffer[5].u_buffer.u_macro (63.148, 31.68)
   N/A   antenna, rebuilt, levels, faults, record (15 figures written to runs/signoff.csv)
   figures: bench_throughput_pct=100 bench_latency_cycles=11 synth_cells=60402 die_area_um2=32235
     core_area_um2=30681 cell_area_um2=10489 wire_length_um=5.9883e+05 power_mw=85.928
     period_ns=0.909 setup_slack_ns=0.095319 hold_slack_ns=0.003705
   SIGNOFF OPEN mfe_tile_eco1 (not signed off): 28 passed; open: ir

``frozen`` passes with the 25 removed gates and the 73 new flops that its
``except`` names, and gives cells added 766, removed 25, resized 0, moved 0
and 2,128 nets rerouted. The goals are met: 766 of at most 1,000 added cells,
throughput 100%, latency 11 cycles, die area 32,235 um2. ``equiv`` (against
the patched synthesis) and ``rtl`` (against the patched RTL) pass. The worst
setup is +95.3 ps at SS, on the new path from the access address to
``u_regs.core_response_credit[6]``, and the worst hold +3.7 ps at FF, at
``rx_valid[10]`` as in release 1.1 (+2.0 ps there). Coverage is 100% of 622
lines and 277 of 279 branches, and the mutants are 28 of 30 and 19 of 20,
with the same three survivors as release 1.1, which ``make formal-mutants``
proves unable to show.

Own checks on the ECO's layout (``make eco-own-checks``, the view checks,
``make lef-pins``, ``make ir-check`` and ``make ir-correlate`` with the ECO's
folders):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - own clock report, SS, SRAM pins counted
     - insertion 316.3 ps, skew 51.4 ps (limits 350 and 80)
   * - strap share, shapes above M7
     - M6 29.9%, M7 29.9%; none on M8, M9, V7, V8
   * - threshold mix, floorplan and scan targets
     - SLVT 1.5%, utilization 51.2%, 16 core chains of 809 to 810 flops,
       13,167 scan flops all on chains
   * - scan shift on the routed netlist
     - every chain shifts, 0 wrong bits
   * - four-state reset, reset tree
     - pass on the patched RTL, the patched synthesis and the routed netlist
   * - rail-end rules
     - pass
   * - views: LEF, Liberty at SS, TT and FF, netlist
     - LEF matches the netlist, outline and bumps; every port within 3 ps of
       flat timing; routed netlist equal to the patched RTL
   * - LEF pins against release 1.1's
     - 1,295 pins with 1,587 shapes equal (``make lef-pins``), and a moved
       pin is caught
   * - ``make ir-check`` at the specification's power
     - VDD 2.836% (19.85 mV, buffer macro 1), VSS 2.472% (17.3 mV, a
       pin-side rail end of buffer column 0)
   * - ``make ir-correlate``
     - own 37.06 and 30.96 mV against the sign-off's 37.07 and 30.97 mV; at
       most 0.013 and 0.011 mV lower over 66,616 and 5,814 nodes; 2.838% and
       2.474% with the amounts
   * - ``make hold-correlation`` (study)
     - 147 endpoints under 10 ps in the flow's own timing at FF, where the
       sign-off reads at most 3.90 ps lower; its worst, +3.71 ps, has 7.54 ps
       in the flow

Without port drivers the ECO's views show input hold of -8.1 ps at SS and
-5.1 ps at FF at the first flop of core chain 9 (release 1.1: +0.3 and
-0.3 ps). The data from ``scan_in[9]`` arrives 5.9 ps earlier and the clock
2.4 ps later at SS. The cause was not traced, and the integration notes give
the figure.

The tile is not signed off: ``ir`` is open at both levels on ``tool:`` rows,
and the sign-off's own figure is not the specification's analysis.

Not run here: ``make drc-windows``, which needs a reference layout and stays
outside ``make signoff`` (its failure on release 1.1 is listed in the
README). CI (``.ci/run``) ran from a clean clone of commit 737f527 with an
empty HOME and passed 14 of 14 steps in 988 s, the new step with the ECO
configuration's lock, design and bench (113 s) among them.


.. image:: r23-release-1-2-layout.png
   :width: 640
   :alt: release 1.2: release 1.1's layout with the 766 cells that the ECO added in black

Release 1.2 drawn from its routed layout without signal wiring, with the
766 cells that its ECO added in black. Most stand between the register
block and the allocator's credit counters, and a column of them fills the
channel between the two middle table macros. The picture was made by the
``eco-picture`` target of commit 75f001b's Makefile (``scripts/layout_picture.py
--added-since``), which left the main line with the ECO level in release 2.0.
