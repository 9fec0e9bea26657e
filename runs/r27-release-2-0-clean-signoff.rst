Release 2.0: clean-checkout builds and whole sign-off
=====================================================

Release 2.0 was built three times from a clean clone, each with an empty
``build/`` (a link to a fresh folder) and an empty ``HOME``, by ``make
signoff SIGNOFF_THREADS=7``: synthesis, the fourteen layout stages, GDS and
views, the whole sign-off with ``--record``, and the own checks. The clones
sat beside the specification's lock folder, so the ``lock`` check compared
the locked files. The layout stages took about four minutes each time. The
third build, of commit e98ef78, is release 2.0; the first two each found a
fault that the flow then fixed.

Build 1: commit f00732f, a slew miss after the ECO
--------------------------------------------------

The layout was attempt 11 of record r26. The sign-off's ``electrical``
check failed 13 minutes in:

::

   fail slew/func/SS: 1 pins over; worst spare_4_0_flop/SI 0.3245 ns (at most 0.32)
   fail slew/shift/SS: 1 pins over; worst spare_4_0_flop/SI 0.3245 ns (at most 0.32)

``spare_4_0_flop`` heads core chain 2, 95 um from the ``scan_in[2]`` pin.
The port buffer was a ``BUFx4f`` through global and detailed routing, and
the timing ECO's hold repair at FF made it an ``HB1xp67`` delay cell, which
then drove the 104 um wire at 327.8 ps of slew at SS in the flow's own
timing. No slew repair follows the ECO's hold repair. Commit ed349a2 holds
every port buffer (``dont_touch``) during the ECO's repair, which then adds
its own hold buffers, and ends the ECO stage with a check of every pin's
slew and load at both corners against the libraries' limits. A copy of the
stage with the port buffers left free (``eco_free.tcl`` in a scratch
folder) repeated the delay cell and stopped on the check:

::

   spare_4_0_flop/SI                     320.0  327.8   -7.8 (VIOLATED)
   Electrical limits: 1 slew and 0 capacitance violations
   Error: eco_free.tcl, 173 electrical limits violated: 1 slew, 0 capacitance

The run was stopped 26 minutes into its sign-off, when 23 checks had
reported (21 of them passed, ``electrical`` failed and ``ir`` was open).

Build 2: commit ed349a2, the hold margin
----------------------------------------

The sign-off gave SIGNOFF OPEN with 27 passes and ``ir`` open (55.9
minutes, 21.3 GiB at most for its processes): setup +77.6 ps at SS, hold
+7.2 ps at FF (``ring_in_data[13]``), power 85.7 mW, 1,216 hold buffers.
Its release run gave SIGNOFF FAIL with 28 passes, ``record`` among them,
and ``ir`` failed (50.4 minutes, 21.3 GiB). Three own checks failed:

* ``make hold-correlation``: under 10 ps in the flow's own timing at FF the
  sign-off read up to 1.74 ps lower (47 endpoints, the worst at
  ``u_ingress.g_link[15].u_link_rx.g_count[7].count[2]``), beyond the ECO's
  hold margin of 1.5 ps, which attempt 1 of record r26 had set at 1.36 ps.
  No endpoint was near the margin, so the sign-off's hold was met, but an
  ECO that left endpoints at 1.5 ps could have missed by 0.24 ps. Commit
  e98ef78 sets the margin at 2.5 ps. A sign-off timing run of that layout
  (``signoff run ... --only slack`` on a scratch build of the same DEF)
  then read at most 1.34 ps lower near the margin.
* ``make views-check-fails``: the bad netlist had its first XOR2 turned
  into an XNOR2, a gate on buffer macro 0's enables, and equivalence found
  points that differ but no trace to a port within its search, so it
  ended INCONCLUSIVE (exit 2) where the check wants NOT-EQUIVALENT. From
  commit 2adb29f the bad netlist flips the XOR2 fewest registers from an
  output port (one, ``_062381_``), which equivalence finds unequal in 14 s.
  On the same build this and every other bad input was then rejected as it
  must be.
* ``make hold-classes`` on the SRAM classes, as below.

``make signoff`` stopped the hold correlation behind the failed hold
classes; from commit f7e697b each runs as a target of its own.

Build 3: commit e98ef78, release 2.0
------------------------------------

The final DEF (md5 45224b1a) equals that of a scratch build of the same
commit.

::

   PASS  lock           3 of 3    PASS  power          4 of 4
   PASS  size           2 of 2    PASS  routing        6 of 6
   PASS  structure      6 of 6    PASS  gatesim       16 of 16
   PASS  design        14 of 14   PASS  drc            3 of 3
   PASS  grid           7 of 7    PASS  mutants        2 of 2
   PASS  placement      4 of 4    PASS  exceptions     3 of 3
   PASS  crossings      8 of 8    PASS  clocks        16 of 16
   PASS  equiv          6 of 6    PASS  constrained   19 of 19
   PASS  lvs            7 of 7    PASS  sdc           21 of 21
   PASS  bench         12 of 12   PASS  goals          3 of 3
   PASS  macros        11 of 11   PASS  electrical    13 of 13
   PASS  coverage       3 of 3    PASS  slack         48 of 48
   PASS  parasitics     3 of 3    PASS  rtl            7 of 7
   PASS  corners       11 of 11
   OPEN  ir             0 of 2 items passed
         fail drop/VDD: 5.2693 % (at most 3), 36.9 mV at g_buffer[1].u_buffer.u_macro (63.148, 79.584)
         fail drop/VSS: 4.3684 % (at most 3), 30.6 mV at g_buffer[5].u_buffer.u_macro (63.148, 31.68)
   N/A   frozen, antenna, rebuilt, levels, faults, record (15 figures written to runs/signoff.csv)
   figures: bench_throughput_pct=100 bench_latency_cycles=11 synth_cells=60402 die_area_um2=32235
     core_area_um2=30681 cell_area_um2=10351 wire_length_um=5.7301e+05 power_mw=85.707
     period_ns=0.909 setup_slack_ns=0.077648 hold_slack_ns=0.007519 timed_endpoints=56151
   SIGNOFF OPEN mfe_tile (not signed off): 27 passed; open: ir; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

The sign-off took 57.4 minutes at seven threads. ``scripts/peak_memory.py``
sampled every 5 s: at most 24.2 GiB for the sign-off's process tree and
24.5 of 47.2 GiB in use on the machine, which leaves about half the
machine free. The worst setup is +77.6 ps at SS, at
``u_egress.u_allocator.input_count[13][0]`` from
``reserve_input[0][0]``, and the credit loop's worst (``credit[13][3]``
from ``reserve_valid[13]``) is +100.7 ps. The worst hold is +7.5 ps at FF,
from ``rx_valid[5]`` to ``u_ingress.g_link[5].u_link_rx.input_valid``, and
the worst between registers +8.6 ps, a scan hop into
``u_egress.g_stream[3].u_stream.beat[14]``. Release 1.2 had +95.3 ps and
+3.7 ps. Power at the workload is 85.7 mW (release 1.2: 85.9 mW), with the
64 spare flops on the running clocks.
Coverage is 100% of lines and 277 of 279 branches. The mutants are 28 of
30 and 19 of 20: 5 and 15 were set aside by the sign-off's rule and
redrawn, and 12, 31 and 102 survive. Mutant 31 writes the push of a pop and
push at seven pending headers to entry 7 in place of entry 6 of a link's
FIFO; ``make formal-mutant-31`` proves the FIFO's order against a reference
queue (k-induction, 24 s) and its run on the mutant fails at step 9, so the
mutant can show at the pins and the bench, locked for this release, misses
it (pending row ``bench/mutant-31``). ``rtl`` passes with 6 of 41,683
compare points on random cycles, as before.

A trial of the whole sign-off on attempt 6 of record r26, before the pins
and the clock changes (``-D layout=build/trial_a6/final -j 6``), had
given 27 passes, ``ir`` open at 5.28% and 4.35%, setup +70.4 ps and hold
+3.7 ps, in 86.8 minutes with 18.9 GiB at six threads.

Own checks
----------

The own checks ran inside ``make signoff`` on build 3, each with its bad
input, which every check rejected as it must:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - own clock report, SS, SRAM pins counted
     - insertion 316.0 ps, skew 67.1 ps (limits 350 and 80); earliest SRAM
       pin 249.0 ps, latest register 316.0 ps
   * - strap share, shapes above M7
     - M6 29.9%, M7 29.9%; none on M8, M9, V7, V8
   * - threshold mix, floorplan
     - SLVT 0.5%; utilization 50.8%, core 1.40:1, no cell in a macro halo
   * - spare checks
     - 768 cells in 64 groups, 64 of each of the 12 kinds, 62 flops on
       ``core_clk`` and 2 on ``ring_clk`` (groups 4_7 and 5_7, 16.8 and
       20.3 um from the ring node), every cell within 17.20 um of a group,
       every input on its group's tie net, no gate output connected
   * - scan targets and shift
     - 16 core chains of 813 or 814 flops and the ring chain of 217,
       13,231 scan flops all on chains; every chain shifts on the routed
       netlist with 0 wrong bits
   * - rail-end rules
     - pass
   * - four-state reset, reset tree
     - pass on the RTL, the synthesized and the routed netlist; 4 cleared
       flops reach only their own synchronizers
   * - views: LEF, Liberty at SS, TT and FF, netlist
     - LEF matches the netlist, outline and bumps; every port within 3 ps of
       flat timing; routed netlist equal to the RTL
   * - ``make ir-check`` at the specification's power
     - VDD 2.819% (19.7 mV, buffer macro 1), VSS 2.529% (17.7 mV, cell
       ``_074308_`` at (48.5, 113.9) um)
   * - ``make ir-correlate``
     - own 36.87 and 30.57 mV against the sign-off's 36.88 and 30.58 mV; at
       most 0.013 and 0.009 mV lower over the region above 14 mV (72,443
       and 7,716 nodes); 2.821% and 2.530% with the amounts
   * - ``make hold-correlation`` (margin 2.5 ps)
     - 28 endpoints under 10 ps in the flow's timing at FF, where the
       sign-off reads at most 1.34 ps lower; the lowest sign-off slack among
       them is +7.52 ps. PASS
   * - ``make hold-classes``
     - FAIL on the three SRAM classes (below)

``make signoff`` therefore ends with exit status 1 ("sign-off exit status
0, own checks exit status 2"), on the hold classes alone.

Hold buffers by class
---------------------

``make hold-classes`` on the routed netlist, against release 1.2's classes
(record r25):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2 (limit)
     - release 2.0
   * - scan hop
     - 3,343 (limit 1,000)
     - 129
   * - SRAM address
     - 44
     - 56 (FAIL)
   * - SRAM data
     - 317
     - 342 (FAIL)
   * - SRAM enable
     - 5
     - 10 (FAIL)
   * - flop D
     - 283
     - 200
   * - output port
     - 14
     - 0
   * - clock gate, other
     - 0, 0
     - 0, 0
   * - from input port
     - 552
     - 550
   * - total
     - 4,558
     - 1,287

The three SRAM classes are pending rows (record r26). ``make
hold-classes`` fails on them, so ``make signoff`` ends with a failure
although the sign-off is OPEN and every other own check passes.

Not run here
------------

``make drc-windows`` and ``make lef-pins`` need a reference layout and stay
outside ``make signoff``. ``make lef-pins`` ran on build 3 and ``make
drc-windows`` on a scratch build of commit e98ef78 with the same DEF, both
against release 1.2 rebuilt from a clean clone of
commit 75f001b (``make tech synth gds views eco-gds`` and the ECO's views;
ECO DEF 299bd49a, as in record r23):

* ``make lef-pins``: ``PASS: 1295 pins with 1587 shapes equal``, and
  ``make lef-pins-fails`` rejects a copy with ``tx_valid[3]`` moved.
* ``make drc-windows``: 50 windows, 1,255 s of deck time. It fails on one
  rule, LIG.LISD.S.7, with 32 markers in the top and bottom windows of
  buffer macros 0 to 3 and none in release 1.2's windows of that class.
  All 32 lie inside the ``TIELOx1`` cells of spare groups 1_2 to 4_3, which
  stand at those macro edges. The kit's deck on a 4 x 3.5 um clip around a
  ``TIELOx1`` of release 1.2 away from the macros (``_108138_``) gives the
  same four LIG.LISD.S.7 markers inside the cell, so the rule belongs to
  the kit's tie cell; the sign-off's ``drc`` passes.

The views of release 2.0, timed without port drivers, give ``scan_in[9]``
+39.7 ps at SS, +30.7 ps at TT and +20.9 ps at FF into the head of core chain
9 (release 1.2: -8.1 ps at SS and -5.1 ps at FF); the cause and the figures
of the inputs still below zero are in the integration notes, section Hold at
the input ports. Heads of the chains lie 14 to 243 um and tails 21 to 169 um
from their pins, because the 17 ``scan_in`` pins sit between x = 22.2 and
23.7 um and the ``scan_out`` pins between 150.5 and 152.7 um.

CI (``.ci/run``, which calls ``make ci``) ran from a clean clone of commit
d9e165c with an empty HOME and passed 13 of 13 steps in 581 s, the proof of
mutant 31 among ``formal-mutants`` (59 s with the others) and its bad input
among ``formal-mutants-fails``. Later commits change records only.
