First placements at depth 4 and depth 3
=======================================

Both runs take the synthesized netlist through floorplan, power grid, taps,
scan swap, global placement, chain stitching, detailed placement and repair
(``make place``), timed at SS with ideal clocks, a planned insertion of 300 ps,
5% derates, the specification's uncertainty and the port budgets.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - core (um)
     - utilization
     - WNS / TNS (ps)
     - table address slack (ps)
   * - depth 4
     - 66,102
     - 207.36 x 147.96
     - 49.9%
     - +13.8 / 0
     - +175.7
   * - depth 3
     - 62,200
     - 203.04 x 145.80
     - 50%
     - +34.8 / 0
     - +210.9

The outline follows the measured cell area (scan flops counted at their own
size) at 48% and 1.4:1, so the core is larger than the plan's estimate of
188 x 134 um, which assumed 50,000 cells. At depth 4 the three tightest paths
started at ``core_rst_n`` through the reset synchronizer bypass mux that synthesis
merged into other gates. At depth 3 the worst path ends at the lookup's
header-check register:

::

   Endpoint: u_ingress.u_lookup.stage2_check_ok
                                 34.8   slack (MET)

The lookup-to-table paths of review finding R10 have over 200 ps in hand,
because the lookup register sits at the table macros. Placed timing is within
the 5% of the period that placement needs (worst slack -45 ps or better).
Hold is not repaired at this stage (ideal clocks). SLVT is 7.8% of the
cells after repair.
