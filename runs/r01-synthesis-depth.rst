Synthesis at three descriptor depths
====================================

The first synthesis of the full RTL counted the cells at the planned
``DESC_DEPTH`` of 4 and at both ends of the legal range, to choose the depth
that comes nearest the planned 50,000 cells. Each run is ``make synth
DESC_DEPTH=N`` on the same RTL, at SS with ideal clocks, LVT and SLVT cells and
registers kept.

.. list-table::
   :header-rows: 1

   * - ``DESC_DEPTH``
     - standard cells
     - flops
     - SLVT
     - cell area (um2)
     - synthesis WNS / TNS (ps)
   * - 3
     - 57,072
     - 12,822
     - 3.4%
     - 8,197
     - -173.9 / -47,224
   * - 4
     - 59,781
     - 13,158
     - 4.0%
     - 8,510
     - -44.0 / -2,784
   * - 8
     - 67,957
     - 14,454
     - 4.7%
     - 9,579
     - -52.6 / -4,067

Every depth lands above the plan's 50,000, mostly because the pending-header
FIFO holds eight entries at every depth (review finding R11) and because
the 98 clock gates and the registered request path add flops. The count is
well under the specification's ceiling of 100,000 cells.

We set ``DESC_DEPTH`` to 3, the nearest to 50,000. The testbench keeps 100%
throughput at depth 3 (workload run), as it does at 4 and 8.

The depth-3 synthesis slack looks poor, but its worst path is a fan-out estimate
problem rather than logic depth. It runs from one link's pending-header count
through the lookup arbiter to another link's FIFO entries, with an INVx1 driving
27 loads before any buffering:

::

   u_ingress.g_link[9].u_link_rx.u_pending.count[0]  -> ... -> _095255_/Y (INVx1, fanout 27, 118 ps)
   ... -> u_ingress.g_link[13].u_link_rx.u_pending.entries[1][2]/D   slack -173.9

Placement with repair closes it (record r02). Synthesis' own layout estimate
already met 909 ps at every depth, with 2 to 3 ps to spare.
