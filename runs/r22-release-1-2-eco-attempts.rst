Release 1.2: the ECO on release 1.1's routed database
=====================================================

These runs built the ECO of release 1.2 in a scratch build, on release 1.1's
routed database as ``make`` builds it (DEF checksum ab8cf082, the same as
record r19), with the patch form of record r21. Each stage saves its
database, and a changed script reran only the stages after it. Five runs
decided something.

Attempt 1: hold margin
----------------------

With a hold margin of 8 ps at FF, the gap between the flow's worst hold at
FF on release 1.1 (7.8 ps, extracted) and the sign-off's (2.0 ps), the repair
inserted 1,627 hold buffers for 13 endpoints under the margin, which alone
passes the goal of 1,000 added cells. That gap is not an offset of any one
endpoint: the two worst endpoints are different pins. ``make
hold-correlation`` compares the two timings endpoint by endpoint instead, on
release 1.1's layout against record r19's sign-off table:

::

   endpoints compared: 27176 (own 27805, sign-off 27176)
   own minus sign-off (ps): median +0.70, largest +14.82, smallest -6.63
   under 10 ps in the own timing: 102 endpoints, largest offset +1.46 ps, lowest sign-off slack +7.74 ps
   worst sign-off: +2.02 ps at u_ingress.g_link[10].u_link_rx.input_valid$_SDFF_PP0_/D (own +11.77)

Near the margin the sign-off reads at most 1.46 ps below the flow, so the
margin is 2 ps, release 1.1's own, and the start's cells are held to their
sizes, so that the repair works with buffers alone: 126 hold buffers. The
larger offsets (up to 14.8 ps) lie at endpoints with more than 10 ps of own
slack. The same comparison on the ECO's layout is in record r23.

Attempt 2: equivalence of the response flops
--------------------------------------------

The sign-off's ``equiv`` and ``rtl`` failed on ``u_regs.core_response_credit[0..7]``:

::

   fail registers: 8 of 13191 registers' next states differ from the synthesised netlist:
     u_regs.core_response_credit[0], u_regs.core_response_credit[1], ... and 3 more

Their cones took ``finish`` and the address decode from the routed design
under the old gates' names, but release 1.1's timing repair had rebuilt some
of that logic, so a gate of the old name no longer drove the old function.
The comparison now takes a routed net only where the routed netlist builds it
in the same form as the old netlist, buffers aside, and copies the rest: 23
more cells (614 before the timing ECO). The project's own equivalence run
(``make equiv`` on the ECO's netlist against the patched RTL) then gave
EQUIVALENT, and the sign-off's ``equiv`` passed 6 of 6.

Attempt 3: pin-side zones
-------------------------

With every start cell locked, the legalizer put a new high-drive buffer back
into a macro's pin-side zone in each of four rounds, and the stage stopped.
The ECO now legalizes its new cells with the zones blocked.

Attempt 4: the credit loop
--------------------------

The counters' worst setup slack fell from 102.7 ps to 56.1 ps. A group of
marks had been stitched after ``u_egress.u_allocator.output_credit[1]``, the
flop nearest to it, so the scan wire loaded that flop of the credit loop:

::

   before   3    2.5   78.1  370.4 ^ u_egress.u_allocator.output_credit[1]$_SDFF_PP1_/QN
   after    3    9.6  117.8  411.4 ^ u_egress.u_allocator.output_credit[1]$_SDFF_PP1_/QN

No group now follows an allocator flop, and the loop is back at 103.0 ps.

Attempt 5: a moved start cell
-----------------------------

The sign-off's ``frozen`` failed on placement: ``_061127_ (was 127.332 74.25
MX, is 127.278 74.25 MX)``. The repair legalizes the buffers that it inserts
and moved that inverter by one site before the stage locked the start's
cells. They are now locked before the repair, and ``frozen`` passes 7 of 7.

Result
------

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted wires)
     - release 1.1 (start)
     - after the patch
     - after the timing ECO
   * - worst setup at SS
     - +102.7 ps
     - -21.8 ps
     - +75.6 ps
   * - credit counters, setup at SS
     - +102.7 ps
     - +103.2 ps
     - +103.0 ps
   * - marks, setup at SS / hold at FF
     - none
     - +13.4 / +52.6 ps
     - +136.9 / +52.9 ps
   * - hold at FF, start endpoints
     - +7.8 ps
     - +4.1 ps
     - +7.8 ps
   * - hold at FF, new endpoints
     - none
     - +6.3 ps
     - +18.2 ps

The sign-off's ``frozen`` check on this layout: cells added 766 (614 from
the patch, 35 from setup and slew repair, 117 hold buffers), removed 25,
resized 0, moved 0, 2,128 nets rerouted. The core chains hold 809 or 810
flops (``scan-sim`` passes on the routed netlist), the own clock report gives
316.3 ps of insertion and 51.4 ps of skew (record r23), and the router left
no violation.

The sign-off of this layout in full, and every own check on it, are in
record r23.
