IR correlation: the own analysis against the sign-off's, on release 1.0
=======================================================================

``make ir-check`` judges the drop at the specification's macro power, which
the sign-off cannot count. Before it can stand in for the sign-off's ``ir``
it must be shown to judge the same grid. So this run took the layout of
release 1.0 (record r14) and ran ``scripts/ir_check.tcl`` with the
sign-off's own instance power: its ``power/instances.tsv`` of run r16, with
each 256x64 macro at its Liberty power plus 1.5 mW, as the sign-off adds it
(``IR_MACRO_MW="fakeram_256x64+=1.5"``). Its feed points are the 20 points a
net that the sign-off read. The node voltages were then compared with the
sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of run r16,
node by node by layer and location (``scripts/ir_correlate.py``).

The nodes compared are those that reach 14 mV (two thirds of the 21 mV
limit) at the specification's power in ``make ir-check``: the rail ends at
the halos and core edges, the buffer macro terminals and the north buffer
row with its channels. Every node of that region is in both files.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
   * - sign-off worst (r16)
     - 41.64 mV at buffer macro 2
     - 38.09 mV at buffer macro 5
   * - own worst, same power and points
     - 41.63 mV, same node
     - 38.08 mV, same node
   * - nodes at 14 mV or more at the specification's power
     - 45,433, all in both
     - 24,570, all in both
   * - largest amount by which the own analysis reads less drop, region
     - 0.015 mV
     - 0.012 mV
   * - the same over the whole die
     - 0.015 mV
     - 0.012 mV
   * - largest amount by which it reads more
     - 0
     - 0

Both analyses total 87.16 mW, and no instance lacks a power figure. The
resistances agree: the RC file gives ohms per micron at each layer's least
width, and ``ir_check.tcl`` turns them into the sign-off's figures (M1
1.268, M2 0.832, M3 0.654, M4 0.487, M5 0.463, M6 0.380 and M7 0.401 ohm a
square, 17.2 ohm a cut for V1 to V3, 11.8 for V4 and V5, 8.2 for V6). The
feed pins are 0.544 um squares on 0.544 um straps in both. So nothing in
the analysis needed a fix, and the amounts are two orders of magnitude
below the tenths of a millivolt that would matter.

A later attempt showed where the two can part (record r18, attempt 1): with
feed points on the 0.288 um rail-end straps, the own 0.544 um pin overhung
the strap where the sign-off clips its source to the wire, and the own
analysis read up to 1.02 mV low. The analysis now clips a feed pin to its
strap, and feed points land on full-width straps only.

``make ir-correlate`` repeats this on the final layout, after the whole
sign-off of ``make signoff``, and fails when the own worst drop reads more
than 5% below the sign-off's, or when the specification-power figure plus
the amount exceeds 3%. ``make ir-correlate-fails`` runs the own analysis
with M7 made ideal and requires both nets to fail the first test.
