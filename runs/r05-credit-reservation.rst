Allocator model finds an unbounded wait for credits
===================================================

The allocator model (``make model``, cut down to three slots, a queue and
FIFO of two and one credit per output) broke its starvation invariant. Its
trace, written out as case 4 in the model folder's README, is a unicast cell at
the head of input 0 that waits for output 0, whose credits come back one at a
time. While output 0 has no credit, input 0 may pass over its head without
limit, so it starts younger cells for output 1. Its read stream is then busy
in the cycle in which the credit returns, and output 0's arbiter grants input
1, whose stream is idle. The plan's limit of one pass over a head that waits
only for busy outputs never applies, because every pass is taken while
output 0 lacks credits. This contradicts review finding R6 for the
credit-limited case.

The fix reserves an output that has no credit for one input whose oldest
descriptor needs it, chosen round-robin after the last holder. A reserved
output grants only its holder, and the other inputs see it as without credit
when they form their requests. The reservation is a flop, so the one-cycle
grant and credit loop gains one gate input. It ends when the holder is granted
or its oldest descriptor no longer needs the output.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - allocator model (starvation invariant)
     - fails
     - no error, 4,240,467 states, 119 s
   * - model with the reservation removed (broken variant)
     - not present
     - fails as it should
   * - case 4 replayed through the egress, 64 credit timings
     - 31 of 64 fail, cell never sent in 3,900 cycles
     - 64 of 64 pass, worst 24 cycles with a credit before the grant
   * - testbench, DESC_DEPTH 3 and 8
     - pass
     - pass, throughput 100%, latency 11
   * - cells after synthesis (depth 3)
     - 57,072
     - 61,071

Not checked: the model's drain liveness at the larger size did not finish in
five minutes and is proved only at two slots and a queue of one.
