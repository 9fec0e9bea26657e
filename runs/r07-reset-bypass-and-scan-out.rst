Reset bypass folded by synthesis; scan_out unknown after reset
==============================================================

The first whole sign-off run, on commit 2ace284, failed the reset crossing:

::

   FAIL  crossings    7 of 8 items passed, 356 s
           fail reset/core_rst_n: core_rst_n reaches u_egress.g_link[0].u_link.u_data_gate.u_icg.ENA,
           which is no flip-flop, ... and 4168 more

Each reset synchronizer hands the reset pin to the logic when ``test_mode`` is
high. Synthesis folded that select into the gates behind it, and one of them
kept a consensus term, for example an OA222 of (!test_mode | rst) (test_mode |
sync) (rst | sync). Holding ``test_mode`` low makes that gate equal to the
synchronized reset, but the reset pin still reaches its output through the
third term, so a structural search finds the raw reset at every register. The
select is now an inverter and an AO22 cell instantiated in the synchronizer,
which synthesis keeps as they are. With ``test_mode`` low the AO22's first
term is held at zero and the reset pin stops there.

The same layout failed the project's four-state reset check on the routed
netlist: ``scan_out`` read ``xxxxxxx111111111x`` after reset, because chains 0
and 10 to 16 end on flops that no reset reaches, such as the ring node's
``response_data[11]``. The RTL ties ``scan_out`` low, so the RTL and the
synthesized netlist passed. The stitch stage now drives each scan output
through an AND gate with ``scan_en``, so the port stays low in functional
mode, as the RTL has it, and equivalence compares it again.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - sign-off crossings (reset/core_rst_n)
     - fails, 4,171 endpoints
     - see the whole run of record r08
   * - reset check on the routed netlist
     - fails on scan_out
     - passes (3.5 s)
   * - scan shift, 17 chains
     - passes, 804/805 and 213 flops
     - passes, 804/805 and 213 flops
   * - router violations
     - 0
     - 0
   * - flow's own final timing, setup SS / hold FF (ps)
     - +17.5 / +5.8
     - +71.3 / +6.0

The RTL is frozen at this change (commit ca21059). The outline is frozen with
it: die 211.68 x 152.28 um, core 207.36 x 147.96 um (30,681 um2).
