Release 2.4: an input that falls whole cells behind
===================================================

Release 2.3 reached full rate on permutation lists only while every input
kept in step. On the eight permutations of ``full_rate_behind``, with every
input from T + 100, input 4 silent from T + 740 to T + 787 (case A) or
starting at T + 148 (B1) left every input at 299 to 301 of 375 cells in
each window of 6,000 cycles from T + 3,000 to T + 15,000, and a start at
T + 164 (B2) at 272 or 273. The tile repeated one pattern every ten cell
times for as long as the traffic lasted.

Cause
-----

Release 2.2's rule counts an input that has sent nothing through two
boundaries as served, so that an idle link cannot hold the other service
counts at their ceiling. Its count stayed at 0 while the others dropped
once a cell time. An input that paused or started late therefore came back
level with inputs three or four cells ahead of it in the list, their
collisions went to round-robin, and no input gave way for long enough.

Fix
---

The first form (commit 85384b3) made the count signed, -7 to 7, and let a
left-out input's count keep dropping with the others. It mended A, B1 and
B2, but the sign-off bench's ``multicast`` run failed: in the pass-over
sweep input 4's last copy left 49 cycles after the input was free for it,
against three cell times (48). A head that had waited through two
boundaries ranked with -7, so the guarded heads of inputs 5 and 6
outranked input 4, which had come back at -1. A reviewer outside the
change showed the same ranking in an allocator-level model: the returning
input held the drops off while it worked up to zero, guarded heads of
other inputs outranked it, ten counts climbed to 7, where they rank
nothing, and about one random late start or pause in 300 to 400 at depths
6 and 8 settled at 73% to 86% (design review, Release 2.4, R1).

The final form (commit 8327aae) drops every count by one whenever any
count stands at 7, not below -7, so the counts keep their differences up to
a spread of 14, and ranks a head that has waited through two boundaries as
a count of 0, or by its own count where that is lower. Synthesis gives
69,017 cells and 13,310 flops at depth 3, against 65,918 and 13,294 for
release 2.3: the 16 counts have a fourth bit and the ranking has 14 levels
instead of 7.

Runs
----

Tile testbench, ``make -f tools/sim.mk bench`` at depth 3 unless a row
says otherwise. Release 2.3 is the same testbench with commit f15c845's
allocator.

.. list-table::
   :header-rows: 1

   * - run
     - release 2.3
     - first form (85384b3)
     - release 2.4
   * - ``full_rate_behind``, cases A and B1
     - FAIL: 299 to 301 of 375 in both windows
     - pass, 375 on every input
     - pass at depths 3 and 8
   * - ``full_rate_behind``, case B2
     - FAIL: 272 or 273
     - pass
     - pass at depths 3 and 8
   * - ``full_rate_behind``, random lists with one input behind
     - FAIL: 4 of 4 short (291 to 306)
     - 0 of 4 short
     - 0 of 4 short at depths 3 and 8
   * - ``full_rate_lists``
     - FAIL: 36 of 160 short (22 of 24 paused, 14 of 24 late; 288 to 322)
     - 0 of 160
     - 0 of 160 at depths 3 and 8
   * - ``full_rate_lists_long``
     - not run
     - 0 of 336
     - 0 of 336 at depths 3 and 8
   * - ``multicast``
     - pass
     - FAIL: last copy 49 cycles after the input was free, bound 48
     - pass at depths 3 and 8
   * - ``multicast_wait``, slowest arrangement
     - 71 to 87 cycles (arrangement 6)
     - 71 to 87 cycles
     - 199 to 215 cycles (arrangement 6)

The allocator bench (``make allocator-sweep``, the allocator and its
descriptor queues behind modelled links) runs 7,800 trials at ``DESC_DEPTH``
3 to 8 with one input 33 to 96 cycles late or paused, or two inputs paused
33 to 64 cycles: all reach full rate on release 2.4. ``make
allocator-sweep-fails`` holds a left-out count at zero, as release 2.3
does, and 19 of its 50 trials fall short. A sweep of 65 to 112 cycles at
depth 3 found one late start of 98 cycles (a repeated list of seven
permutations) short, and in the model short trials grow common from about
120 cycles, so the specification gives six cells as the reach. The sweep then stopped at 96 cycles with
300 trials each, and those trials ran on their own at every depth, so each
of the 7,800 trials of ``make allocator-sweep`` ran, in two invocations
(commit 0b57067's message counts the earlier 65-to-112 form). Those runs
used a Verilator build of the bench. From commit 4a39472 the bench runs in
the simulator that the own checks use, and ``make allocator-sweep`` there
passed all 7,800 trials in one invocation, while ``make
allocator-sweep-fails`` again found 19 of 50 short. With the
first form's guard, lags of 97 to 128 cycles at depth 4 fell short in 59 of
300 late starts, against 5 of 300 with the final form.

Every own run and every long form (21 runs, ``make -f tools/sim.mk bench``
with ``TB_RUNS`` set to both lists, which holds what ``bench-full-rate``
runs) passes at ``DESC_DEPTH`` 3, 4, 7 and 8 on release 2.4's RTL with the
testbench of commit 475f2d6. That testbench lacks only the six-cell pauses
and late starts that commits e4a4435 and 3b1c5cb add to
``full_rate_behind``, and the move of its trials into ``full_rate_random``;
those run in the sign-off bench at depth 3 only (below). The figures of release
2.3 and of the first form come from builds of the testbench's earlier
commits, some at a lower C++ optimisation, and ``multicast_wait``'s
figures for both from such a build.

The starvation guard costs more than before. In ``multicast_wait``'s
arrangement 6 (eight inputs keep outputs 5 and 9 busy while input 0 streams
cells of its own ahead of its multicast cell) input 0's count stands far
above the senders', and its guarded head ranks only as a count of 0, so it
waits until their counts come up to it: 199 to 215 cycles from the
descriptor, against 71 to 87 on release 2.3. The cell is still served, and
the specification gives no bound for this case. A second step of the guard
that ranks a head first after four boundaries kept every allocator-bench
trial at full rate in a scratch model, and was not taken into this release.

Layout
------

The outline, pins, constraints, grid, macro placement, spare groups and
flow are release 2.1's. The flow's final report gives setup +36.5 ps and
hold +7.1 ps, no overflow and no router DRC.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3 (r33)
     - release 2.4
   * - setup, flow / sign-off
     - +35.6 / +29.7 ps
     - +36.5 / +41.5 ps (func SS, ``u_lookup.above_last[15]``)
   * - hold, flow / sign-off
     - +6.0 / +6.4 ps
     - +7.1 / +6.9 ps (func FF, ``u_ring_node.in_frame[11]``)
   * - credit loop (sign-off)
     - +60.0 ps
     - +55.0 ps (``credit[15][3]`` from ``output_credit[15]``)
   * - cells placed / hold buffers
     - 75,744 / 1,347
     - 78,948 / 1,185
   * - utilization / wire length
     - 53.4% / 642,477 um
     - 54.8% / 700,841 um
   * - clock insertion / skew (own report)
     - 326.8 / 68.4 ps
     - 315.5 / 62.8 ps
   * - SLVT share
     - 5.7%
     - 8.5%
   * - power (sign-off, TT)
     - 87.1 mW
     - 86.8 mW
   * - IR in the sign-off, VDD / VSS
     - 5.30% / 4.44%
     - 5.29% / 4.50%
   * - IR at the specification's power, VDD / VSS
     - 2.868% / 2.633%
     - 2.845% / 2.473% (with the correlation's 0.013 and 0.011 mV)

Sign-off
--------

``make signoff SIGNOFF_THREADS=6`` on a clean clone of c99e6b5 with an
empty HOME rebuilt everything from synthesis to views and ran the sign-off
in 68.6 minutes, at a peak of 22.6 GiB for its processes (32.2 of 47.2 GiB
on the machine). Tile testbench builds ran beside it.

::

    SIGNOFF FAIL mfe_tile (not signed off): 26 passed; failed: mutants; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail drop/VDD: 5.2887 % (at most 3), 37 mV at g_buffer[1].u_buffer.u_macro (63.148, 79.584) [open: tool: ...]
    fail drop/VSS: 4.5027 % (at most 3), 31.5 mV at g_buffer[5].u_buffer.u_macro (63.148, 31.68) [open: tool: ...]
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    note: survivor 9, 12, 14, 24, 29 (all), 96, 100, 104, 105, 108 (control)

The bench passed all 12 runs, ``full_rate_random`` with ``full_rate_behind``'s
trials among them. An earlier sign-off of commit 603540e failed ``design``
because ``full_rate_behind`` made a 13th run against the specification's 12,
and commit 703a908 moved its trials into ``full_rate_random``. Mutant 29
survived there too, so commit e4a4435 added six-cell pauses of inputs 3 and
12, and commit 3b1c5cb six-cell late starts: ``signoff run ... --only
lock,design,bench,coverage,mutants`` on 3b1c5cb passed the bench and still
gave 25 of 30. In the allocator model the same fault on every output of
input 3 or 12 stops that input for good after such a lag. The sign-off's
mutant most likely sits in the yield test of one output only (the RTL has
one such gate for each input and output), so a trial must also bring that
input's head to that output while its count is -3 or lower, and the given
list may not. This was not traced further. Commit ec77308 lists the score as a pending row.
Coverage: 696 of 696 lines and 291 of 293 branches. Control mutants 15 of
20.

Every own check passed except ``make hold-classes``: input ports 603 of
552, SRAM address 51 of 44 and SRAM enable 10 of 5 (pending rows); flop D
fell to 175 of 283 and its row is gone. Each own check's bad input was
rejected (``make own-fails``, 15 rejections), ``make views-check`` and
equivalence of the views' netlist passed, ``make ir-check`` gave 2.843% and
2.471%, ``make ir-correlate`` read the sign-off's worst drops to 0.01 mV,
and ``make hold-correlation`` found the sign-off at most 3.65 ps below the
own timing at endpoints under 20 ps. ``make signoff`` therefore ended with
the sign-off's exit status 1 and the own checks' 2. The whole command took
111.6 minutes.

Not run for this release: ``make lef-pins`` and ``make drc-windows``
(they need another release's build), and the views' input hold without
port drivers. The final form was not read again by a reviewer outside the
change.
