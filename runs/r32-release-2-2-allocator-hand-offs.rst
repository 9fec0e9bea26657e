Release 2.2: off-frame hand-offs and saturated service counts
==============================================================

Release 2.1's allocator still settled below full rate for good under
traffic that wants every output once per cell time. With the two
permutations P[0] = 2, 13, 5, 10, 6, 12, 15, 3, 14, 8, 0, 7, 11, 9, 1, 4 and
P[1] = 7, 9, 5, 6, 4, 15, 3, 12, 0, 11, 2, 14, 8, 1, 10, 13 in turn and
input ``i``'s first beat 0 at T + 100 + k(i), k = 15, 2, 5, 14, 15, 14, 4,
0, 0, 0, 8, 1, 4, 15, 3, 3, inputs 0, 8, 10 and 11 took 281 or 282 of 375
cells in every window to 99,000 cycles, also with input 7 idle. Random
lists of 64 permutations with one input idle settled at 55% to 65% in some
trials.

Cause
-----

Inputs 0, 8, 10 and 11 are the only ones to want outputs 0, 2, 7 and 14.
A trace of ``mfe_allocator`` showed their grants at frame counts 0, 5 and
10: three grants per cell time for four inputs. Each off-boundary grant was
an output that had just ended a cell passing to an input that had been free
since the boundary (or the reverse). Such a start hands one side's phase to
the other, so the three phases survived. None of the four ever asked for an
output in the same cycle as another, so the service count never acted.

With an idle input, the service counts of all other inputs rose to 7 and
stayed there, because all counts drop only when every input has started a
cell. At 7 the counts rank nothing.

Fix
---

Off the boundary a pair may now start only when no other input's
descriptors need the output, or when both sides ended a cell in the cycle
before. The settled flags (32 flops) are gone. An input that has held no
descriptor and streamed nothing through two boundaries of a busy tile is
counted as served (a 2-bit count per input, 32 flops). A first try counted
an empty input as served at once. That let the counts of the first inputs
of a burst drop before the last input had started, and the ring stayed at
75% with the off-frame rule mended.

Runs
----

Scratch sweeps, built by the simulator without optimization and not part
of the repository, came first: random lists of 2 to 64 permutations,
start phases at random within one cell time, egress credits 1 to 4 cycles
after the cell, windows of 6,000 cycles after 3,000.

.. list-table::
   :header-rows: 1

   * - case
     - release 2.1
     - release 2.2
   * - given lists (``full_rate_ring``), depths 3, 4, 7, 8
     - 281 to 282 of 375
     - 375 at every input
   * - the same, input 7 idle (``full_rate_ring_idle``)
     - 281 to 282
     - 375
   * - ``full_rate_ring_long`` (to 99,000 and 63,000 cycles, input 7 at
       each phase)
     - fails, 15 of 17 trials short
     - passes at depths 3, 4, 7, 8
   * - scratch: 64-permutation lists, one input idle, 40 trials, depth 4
     - 4 of 40 short (slowest input 221 to 233 of 375)
     - 40 of 40 at 375
   * - scratch: lists of 2 to 64, zero, one or two idle inputs, 480
       trials at depths 3 and 8, 160 at depth 4
     - not run
     - all at 375
   * - ``full_rate_long``, ``full_rate_random_long``,
       ``table_updates_long``, depths 3 and 8
     - pass
     - pass

The eleven earlier bench runs pass at depth 4 with a latency of 11 cycles.
The cost of the rule: an output that ends a cell off the boundary while
another input waits for it idles until the boundary, at most 15 cycles,
once.

Layout
------

The change is small in cells but not local to a few gates, so release 2.2
is a new run of release 2.1's flow rather than an ECO. A trial run on the
RTL of commit 6927288 gave 67,543 cells after synthesis (release 2.1:
67,105) with 13,294 flops, and a routed layout with setup +30.2 ps and
hold +7.3 ps in the flow's final report. The whole sign-off of commit d421c72 (45.7 min)
gave SIGNOFF FAIL: 25 checks pass, ir is open on its tool: rows, and design
fails on 13 bench runs against 12, which commit 00aab7a mends. It was not
repeated.
