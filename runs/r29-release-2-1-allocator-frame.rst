Release 2.1: the allocator's cell-time frame
============================================

Release 2.0's allocator could settle below full rate for good. Each input
stream and each output is busy for exactly 16 cycles after a grant, so it
keeps the phase (cycle mod 16) of its own last grant, and nothing in the
allocator brought the phases together. With the rotating unicast workload
and start phases k = 4, 13, 0, 13, 1, 13, 10, 1, 13, 2, 5, 10, 1, 14, 5, 11
(input ``i``'s first beat 0 at T + 83 + k(i) after a core reset) the inputs
took 279 to 311 of 375 cells from 3,000 to 9,000 cycles, and 249 to 251 in
every window of 6,000 cycles from 15,000 on. Random permutation lists and
forced table updates under full-rate multicast locked the same way. In the
same release ``tx_data`` held the beat in progress at the third edge after
``core_rst_n`` fell, where ``tx_valid`` is already low.

The testbench gained three runs for the sign-off's bench (``full_rate``,
``full_rate_random``, ``table_updates``), their long forms outside it
(``make -f tools/sim.mk bench-full-rate``), a check of ``tx_data`` and
``tx_sop`` at every cycle with ``tx_valid`` low in ``+test=resets``, and a
check that an input never passes over a head whose output has credits. Each
fails on release 2.0's RTL at ``DESC_DEPTH`` 3, 4, 7 and 8 (commit a90ec21
gives the lines).

Attempts
--------

Each attempt was judged on own scratch sweeps first (the rotating pattern
and random permutation lists, 13 and 12 seeds, windows of 6,000 cycles
after 3,000), then on the new runs, all at depth 3 unless noted. Builds for
these sweeps were compiled without optimization (40 s a build instead of
about 10 minutes).

.. list-table::
   :header-rows: 1

   * - allocator
     - rotating pattern
     - permutation lists
     - table updates
     - other bench runs
   * - release 2.0
     - 12 of 13 at full rate, the given phases not
     - 10 of 12
     - 66% to 73% (long run)
     - pass
   * - frame alone
     - 13 of 13
     - 6 of 12
     - 80%
     - pass
   * - frame, boundary after a burst of first cells
     - 13 of 13
     - 9 of 12
     - 80%
     - credit sweep missed its 24-cycle bound until the burst was limited
       to two cell times
   * - same, with a service count (request stage)
     - 13 of 13
     - 12 of 12; 29 of 30 with 18 more seeds; one list not at depths 4, 8
     - 72% to 80%
     - pass (round-robin fairness once the counts reset on a quiet tile,
       last multicast copy once a head that waited two boundaries ranks
       first)
   * - same, no pass-over of a head whose outputs are only busy (commit
       4736ec9)
     - 13 of 13
     - 64 of 64 (long run)
     - 100% (long run, 12 rounds)
     - pass, but for the regrant sweep's check that a pass-over happens
   * - same, off-boundary starts for uncontended outputs and for pairs
       that run on (commit dd54281, released)
     - 64 of 64 (long run)
     - 64 of 64 (long run)
     - 100%
     - pass, depths 3, 4, 7 and 8

Two ideas were measured and dropped: giving priority to the longer
descriptor queue (no gain on permutation lists) and to the input that had
waited longer (it locked the rotating pattern at 80%, because an input that
lost a collision kept displacing the next one).

Review
------

A reviewer who had no part in the frame ran cases through the first form of
it (design review, section Release 2.1, findings F1 to F6). Its latency case
took 25 and 26 cycles without contention, its hot output kept a waiting
input off for 931 cycles, and an output idled 13 beats between two waiting
inputs. The released allocator gives 11 cycles, 24 cycles and 16 cycles on
the same cases.

Result
------

Commit dd54281's allocator with the testbench of a90ec21, own builds at
``DESC_DEPTH`` 3, 4, 7 and 8: all eleven runs of the sign-off's bench and
the three long runs pass, every full-rate figure at 100%, latency 11 cycles.
A scratch layout gave setup +37.9 ps at ``request_outputs[6][10]`` and hold
+7.6 ps in the flow's own timing, with 67,117 cells after synthesis (60,402
in release 2.0). Record r30 is the clean build and sign-off.

Not done: the Murphi allocator model still holds the plan's pass-over rule
and has no frame or service count, so the frame's properties rest on the
testbench runs, not on a model. That random permutation lists reach full
rate is shown for the lists the runs draw, not proved.
