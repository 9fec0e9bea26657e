Release 2.1: clean-checkout build and whole sign-off
====================================================

Release 2.1 was built once from a clean clone of commit 4f3c776 (final DEF md5 90a9e21a), with an
empty ``build/`` (a link to a fresh folder) and an empty ``HOME``, by ``make
signoff SIGNOFF_THREADS=7``: synthesis, the fourteen layout stages, GDS and
views, the whole sign-off with ``--record``, and the own checks. The clone
sat beside the specification's lock folder, so the ``lock`` check compared
the locked files. It took 66.2 minutes in all, 39.5 of them in the
sign-off, whose processes peaked at 23.5 GiB. The flow and its settings are
release 2.0's; only the RTL and the testbench changed (record r29).

Sign-off
--------

::

   PASS  bench        15 of 15 items passed, 513 s
   PASS  slack        48 of 48 items passed, 711 s
   OPEN  ir           0 of 2 items passed, 942 s
           fail drop/VDD: 5.306 % (at most 3), 37.1 mV at g_buffer[1].u_buffer.u_macro [open: tool: ...]
           fail drop/VSS: 4.4133 % (at most 3), 30.9 mV at g_buffer[5].u_buffer.u_macro [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1298 s
   SIGNOFF OPEN mfe_tile (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is this run's, written by ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r27)
     - release 2.1 (r30)
   * - cells after synthesis
     - 60,402
     - 67,105 (13,294 flops)
   * - cells placed, hold buffers
     - 68,574, 1,287
     - 76,557, 1,628
   * - utilization of the core
     - 50.8%
     - 53.7%
   * - setup at SS (sign-off)
     - +77.6 ps
     - +42.2 ps, ``request_outputs[6][10]`` from ``g_queue[8].valid[1]``
   * - credit loop at SS
     - +100.7 ps
     - +58.0 ps, ``credit[7][2]`` from ``reserve_valid[7]``
   * - hold at FF (sign-off)
     - +7.5 ps
     - +9.0 ps
   * - clock insertion / skew (own report)
     - 316.0 / 67.1 ps
     - 314.0 / 52.8 ps
   * - SLVT share
     - 0.5%
     - 4.1%
   * - power at the workload
     - 85.7 mW
     - 86.4 mW
   * - IR drop, sign-off (VDD / VSS)
     - 5.27% / 4.37%
     - 5.31% / 4.41%
   * - IR drop, own at the specification's power, with correlation
     - 2.821% / 2.530%
     - 2.873% / 2.845%
   * - global route
     - overflow 0, 730,709 um
     - overflow 0 after three extra iterations, 842,773 um
   * - coverage (lines, branches)
     - 100%, 277 of 279
     - 100% (690), 291 of 293
   * - mutants (all, control)
     - 28 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - core chains, ring chain
     - 813 or 814, 217
     - 821 or 822, 217

Own checks
----------

Each own check ran with its bad input and rejected it. These passed: the
clock report (insertion 314.0 ps, skew 52.8 ps), straps (29.9% on M6 and on
M7), stack (no shape on M8, M9, V7, V8), threshold mix, floorplan and spare
checks (768 spare cells, worst reach 17.27 um), rail-end rules, scan shift
through all 17 chains (16 core chains of 821 or 822 flops, ring chain 217),
four-state reset, reset tree, the view checks (every port of the SS, TT and
FF models within 3 ps of flat timing but for the static ``tile_id``, and the
views' netlist equivalent to the RTL), ``make ir-check`` (2.871% and 2.844%),
``make ir-correlate`` (within 0.013 and 0.010 mV of the sign-off) and ``make
hold-correlation`` (under 10 ps the sign-off reads at most 0.79 ps lower
than the flow, within the 2.5 ps margin).

``make hold-classes`` failed:

::

   PASS classes add up: 1628 of 1628 hold buffers
   PASS scan hop: 185 hold buffers, limit 1000
   FAIL SRAM address: 59 hold buffers, above the limit of 44
   PASS SRAM data: 187 hold buffers, limit 317
   FAIL SRAM enable: 6 hold buffers, above the limit of 5
   FAIL flop D: 488 hold buffers, above the limit of 283
   FAIL from input port: 703 hold buffers, above the limit of 552

so ``make signoff`` ended with "sign-off exit status 0, own checks exit
status 2". Flop D and input ports are new misses: the allocator's new logic
and the same flow give more short paths, and no attempt was made on them in
this release. Each class has a pending row.

The mutant draw changed with the RTL. Survivors: 9 and 98 (the queue's test
whether a granted descriptor of input 8 or 9 leaves), 12 (link 1's
pending-header FIFO on a pop with a push), 14 and 103 (the read stream's
early flag, the mutations that ``make formal-mutant-15`` and
``formal-mutant-102`` prove unable to show), and 24 (the frame's burst
alignment). An own build with mutant 24 applied passed the long full-rate
runs at ``DESC_DEPTH`` 3 and 8.

Not run: ``make lef-pins`` and ``make drc-windows``, which need a reference
release built from its own commit, and the input hold of the views without
port drivers.

CI
--

``.ci/run`` on a clean clone of commit 8c2ace0 with an empty ``HOME``
passed 13 of 13 steps in 522 s. The commits after it change documents,
records and pending rows only.
