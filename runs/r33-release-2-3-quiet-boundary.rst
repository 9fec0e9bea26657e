Release 2.3: cells held once the tile falls quiet
=================================================

Release 2.2's allocator brought permutation traffic to full rate but could
hold cells for good. Input 0 sent three cells to output 1 (beat 0 at
T + 100, 116 and 132), input 2 one cell to output 5 at T + 133, and inputs 3
and 4 one cell each to output 5 at T + 136 and T + 138. The cells of inputs
3 and 4 never left, and links 3 and 4 kept only 7 of their 8 credits. The
same hold followed credits that an output's partner withheld and then
returned with no other traffic.

Cause
-----

The request stage offers an output that several inputs need only for a
predicted boundary, and release 2.2 predicted it from the frame count
alone (count 15). In a quiet spell the frame block holds the count at 0
and sets the boundary in every cycle, so the request stage never saw those
boundaries. Output 5 freed up off the boundary just as input 0's last cell
ended, the tile was quiet from then on, and nothing asked for output 5
again.

Fix
---

The request stage now also predicts a boundary in every quiet cycle
(``boundary_predicted = (frame == 15) | tile_quiet``). The grant stage
takes a boundary only after a quiet cycle without a grant or after count
15, and both imply the prediction, so every boundary is offered. Where a
grant in the quiet cycle moves the boundary, the offer lapses for one
cycle. No flop is added.

A first form (commit a51df6d) also made the grant stage's boundary the
registered prediction, so that both stages agreed exactly. The cycle after
a quiet cycle that grants then became a boundary, contended cells of a
burst started one cycle after its first cell, and that boundary anchored
the frame at once. It cost full rate on random permutation lists. Limiting
the anchoring to count boundaries still left four trials short. An exact
prediction would need the cycle's grants in the request stage, which would
put the output arbiters in front of the request select in one cycle.

Runs
----

The testbench gained the case above and a sweep of 64 cases in
``back_to_back``, 32 cases of withheld credits in ``credit``, nine short
random-list trials in ``full_rate_random``, and ``full_rate_lists`` (112
trials) and ``full_rate_lists_long`` (240 trials) with random lists of 2 to
64 permutations, all inputs sending or one or two idle, and credits back 1
to 4 cycles after the cell. Verilator, ``make -f tools/sim.mk bench``:

.. list-table::
   :header-rows: 1

   * - run
     - release 2.1
     - release 2.2 (e6ffb3c)
     - first form (a51df6d)
     - release 2.3
   * - ``back_to_back``, depth 4
     - not run
     - FAIL: input 3's cell not left 140 cycles after beat 0, bound 74
     - pass
     - pass at 3, 4, 7, 8; inputs 3 and 4 leave 25 and 39 cycles after
       beat 0
   * - ``credit``, depth 4
     - not run
     - FAIL: 5 of 16 offsets late or hung
     - pass
     - pass at 3, 4, 7, 8
   * - ``full_rate_lists_long``, depth 3
     - FAIL: 5 of 240 trials short (224 to 272 of 375)
     - no short trial in the first 143
     - FAIL: 11 of 240 short (trial 7 at 281 to 282)
     - pass, 240 of 240 at 375
   * - ``full_rate_random_long``, depths 3, 4, 8
     - not run
     - pass
     - FAIL: trial 53 at 369 to 371
     - pass at 3, 4, 7, 8
   * - ``full_rate_lists``, depth 4
     - FAIL: 4 of 112 short
     - pass
     - FAIL: 2 of 112 short (one idle, 295 to 297)
     - pass at 3, 4, 7, 8

Each run of release 2.3 is ``make -f tools/sim.mk bench`` with the own runs
and every long form (``TB_RUNS`` plus ``TB_LONG_RUNS``, 19 runs) at
``DESC_DEPTH`` 3, 4, 7 and 8: 19 of 19 pass at every depth, every
full-rate figure at 100%. The testbench was that of commit 6c5fd1e, which
differs from 773b7b6 in comments only. The simulator's four-state run of
``back_to_back``, ``credit`` and ``full_rate_random`` passes too. The
evidence on release 2.1 and 2.2 comes from builds at a lower C++
optimisation, with the same Verilator command otherwise, and release 2.2's
``full_rate_lists_long`` was stopped after 143 of its 240 trials.

Layout
------

The outline, pins, constraints, grid, macro placement, spare groups and
flow are release 2.1's. Synthesis gives 65,918 cells (65,906 by the
sign-off's count) with the same 13,294 flops. The first form's trial layout
(a51df6d) reached setup +51.6 ps and hold +4.4 ps in the flow and was not
used.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (r30)
     - release 2.3
   * - setup, flow / sign-off
     - n/a / +42.2 ps
     - +35.6 / +29.7 ps (func SS, ``reserve_input[4][14]``)
   * - hold, flow / sign-off
     - n/a / +9.0 ps
     - +6.0 / +6.4 ps (func FF, ``u_ring_node.in_frame[6]``)
   * - credit loop (sign-off)
     - +58.0 ps
     - +60.0 ps (``credit[4][3]``)
   * - overflow, router DRC
     - 0, 0
     - 0, 0 (tightest area 120% of what detailed routing can fill, 4.5% of
       the die above 100%)
   * - cells placed / hold buffers
     - 76,557 / 1,628
     - 75,744 / 1,347
   * - utilization
     - 53.7%
     - 53.4%
   * - clock insertion / skew
     - 314.0 / 52.8 ps
     - 326.8 / 68.4 ps
   * - power (sign-off, TT)
     - 86.4 mW
     - 87.1 mW
   * - IR at the specification's power, VDD / VSS
     - 2.873% / 2.845%
     - 2.868% / 2.633%

Sign-off
--------

``make signoff SIGNOFF_THREADS=7`` on a clean clone of 773b7b6 with an empty
HOME rebuilt everything from synthesis to views in about 10 minutes and ran
the sign-off in 45.7 minutes, at a peak of 25.8 GiB for its processes (32.7
of 47.2 GiB on the machine). The whole command took 69.8 minutes.

::

    SIGNOFF OPEN mfe_tile (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    fail drop/VDD: 5.3023 % (at most 3), 37.1 mV at g_buffer[1].u_buffer.u_macro (63.148, 79.584) [open: tool: ...]
    fail drop/VSS: 4.438 % (at most 3), 31.1 mV at g_buffer[5].u_buffer.u_macro (63.148, 31.68) [open: tool: ...]
    PASS  mutants      2 of 2 items passed
            note: survivor 9 (all), 12 (all), 14 (all), 96 (control), 100 (control), 105 (control), 108 (control)

The clone sat where the sign-off could not find the specification's lock,
so ``lock`` did not apply there. The release run (record r34) ran from a
clone beside it and passed ``lock``. Mutants: 27 of 30 and 16 of 20.
Mutant 24, the burst alignment that survived release 2.1's bench, is now
caught by ``full_rate_ring``. Coverage: 691 of 691 lines and 291 of 293
branches.

Every own check passed except ``make hold-classes`` (flop D 300 of 283,
input ports 556 of 552, SRAM address 56 of 44, SRAM enable 7 of 5, all
pending rows) and ``make spare-check-fails``. That one could not build its
bad copy, because the one core chain of 822 flops holds no spare flop on
this layout (``no spare group sits on a longest core chain``). Commit
f4489e4 takes the group from a shorter chain and expects the chain balance
to fail as well, and ``make own-fails`` then passed on the same build, with
the copy rejected for exactly spare count, core chains balanced and spare
reach. ``make signoff`` therefore ended with exit status 2 on 773b7b6.

Not run for this release: ``make lef-pins`` and ``make drc-windows``
(they need another release's build), and the views' input hold without
port drivers. No reviewer outside the change read it.
