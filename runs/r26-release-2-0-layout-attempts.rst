Release 2.0: spare cells, chains by clock leaf and hold at its cause
====================================================================

Release 2.0 is a new layout of ``mfe_tile`` from the RTL with the credit
status folded in (60,402 cells after synthesis, as in record r23). Twelve
runs of the whole flow, each about four minutes at four threads (eight in
the router), led to the layout that ``make signoff`` builds. Each was judged
on the flow's own figures and on ``scripts/hold_classes.py`` against
release 1.2's classes (record r25). The outline, pins, grid, constraints
and macro placement are release 1.2's, the pins from attempt 8 on.

Spares and chains
-----------------

The new stage ``6_spares`` places 64 groups of twelve cells at the free
sites nearest the points of an 8 x 8 grid (25.9 x 18.5 um), moved out of
macro halos and pin-side zones where a point falls in one. Detailed
placement moved no spare cell more than 0.76 um. The groups at columns 4
and 5 of the top row, nearest the ring node, carry the two ``ring_clk``
flops. In attempt 1 repair's legalization pushed ``spare_3_1_flop``
0.16 um into a pin-side zone (the spare check failed on it), so from
attempt 2 the spare cells are kept off pin sides like clock cells.

The chains are stitched by location after global placement, as before, so
that CI can shift them, and stitched again in the clock tree stage once the
leaves exist. Each strip takes whole leaves in order of x, cut at exact
lengths, and walks north through the leaves of its west half and south
through those of its east half. Flops within a leaf follow the nearest
neighbour. Buffers that had fed only a scan input before are removed
(34 to 37 each run).

.. list-table::
   :header-rows: 1

   * - chains (``scan_chains.py --def`` on the final layout)
     - release 1.2 (r23)
     - release 2.0 (attempt 11)
   * - core chains, ring chain
     - 809 or 810, 215
     - 813 or 814, 217
   * - clock leaves (core, ring)
     - 
     - 481, 13
   * - hops between clock leaves
     - 6,591 of 13,150
     - 492 of 13,214
   * - flop-to-flop length
     - 35,933 um
     - 24,130 um
   * - global route: overflow, total wire
     - 0, 735,949 um (release 1.1)
     - 0, 730,709 um

Before routing, the placed netlist of attempt 1 with its spares went
through ``signoff run signoff/mfe_tile.toml -D layout=build/layout/10_cts
--only structure,electrical,equiv``: ``structure`` 6 of 6 and ``equiv`` 6 of
6 passed (with notes that only ``scan_en`` = 0 is compared and that the scan
outputs are not), so the open gate outputs and the tied inputs raise
nothing. ``electrical`` could not run before routing ("extraction found no
routed net") and is judged on the routed layout only.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers (scan hop, SRAM address / data / enable, flop D, input port)
     - flow after the ECO stage: setup SS, hold FF
   * - release 1.2
     - baseline (record r25)
     - 4,558 (3,343, 44 / 317 / 5, 283, 552), 14 on output ports
     - 
   * - 1
     - spares and chains by leaf, margins as in release 1.2 (0, 8 and 2 ps)
     - 1,942 (239, 64 / 453 / 14, 376, 796)
     - +63.5 ps, +7.0 ps
   * - 2
     - SRAM clock buffers fed from the H-tree ahead of the taps, spares off
       pin sides, no hold margin at global route
     - 1,700 (295, 4 / 5 / 0, 444, 952)
     - +85.7 ps, +4.3 ps
   * - 3
     - hold margin just under zero at the tree and at global route
     - 1,474 (240, 4 / 5 / 0, 300, 925)
     - +84.3 ps, +4.2 ps
   * - 4
     - each link's input clock gate one level up the tree
     - 1,131 (236, 1 / 0 / 0, 371, 523)
     - +98.9 ps, +3.9 ps
   * - 5
     - each stream's beat gate on the leaf of its read gate
     - 992 (215, 3 / 0 / 0, 218, 556)
     - +60.2 ps, +4.5 ps
   * - 6
     - hold margin on extracted wires 1.5 ps, from the correlation
     - 931 (205, 3 / 0 / 0, 189, 534)
     - +60.2 ps, +3.3 ps
   * - 7
     - each chain starts on an ungated leaf
     - 910 (203, 3 / 0 / 0, 202, 502)
     - +93.8 ps, +3.4 ps
   * - 8
     - pins from a table of release 1.2's
     - 813 (119, 5 / 1 / 0, 193, 495)
     - +94.1 ps, +6.2 ps
   * - 9
     - a port buffer only within 5 um of its pin; views read the
       constraints after the parasitics
     - 851 (122, 5 / 1 / 0, 190, 533)
     - +93.8 ps, +5.1 ps
   * - 10
     - SRAM clock buffers beside their taps, fed from the tap; the tree's
       skew bounded at 40 ps
     - 1,146 (116, 55 / 351 / 8, 144, 472)
     - +89.0 ps, +6.0 ps
   * - 11
     - the SRAM clock buffers in SLVT (``BUFx16f``)
     - 1,168 (119, 56 / 342 / 10, 151, 490)
     - +66.1 ps, +6.5 ps
   * - 12
     - each stream's beat gate placed beside its read gate (taken back)
     - 1,184 (119, 56 / 343 / 9, 159, 498)
     - +53.6 ps, +6.9 ps

Attempt 1 cut the scan hops as planned but raised every other class. Three
causes were found, and each was fixed where it arose.

*SRAM pins.* At FF the flops' mean clock arrival was 183.8 ps, and the five
SRAMs of one quadrant were clocked 5.5 to 11.3 ps after it, where in release
1.1 every SRAM came 4.6 to 18.7 ps before it. Their group buffer hung on the
quadrant's tap net, and its input arrived 13.3 ps after the tap's output
(8 ps in release 1.1) because the tree builder loaded and routed that net
differently. Fed from the H-tree net ahead of the taps, the SRAMs are
clocked ahead of the registers in every quadrant, and the SRAM classes fell
from 531 to 9 buffers. The flops into the SRAMs had at least 93 ps of setup
in the sign-off's table of attempt 1, so an earlier SRAM clock costs no
setup closure.

*Padding of narrowly met ends.* At a margin of zero the repair also pads
every end that meets hold narrowly: in attempt 2 that took 1,150 buffers at
global route for 1,011 ends that met hold. From attempt 3 the tree and global
route stages repair only real misses (a margin of -0.01 ps), and the ECO
stage repairs the rest on extracted wires at its own margin.

*Link inputs.* ``rx_data`` has a minimum input delay of 0 from the tree's
mean arrival, and its registers sit behind each link's input clock gate and
one more buffer, 18 to 26 ps after that arrival (path of ``rx_data[5]`` at
FF: reference flop at 164.9 ps, ``input_data[5]`` at 191.3 ps). With 8 ps of
hold uncertainty and 6.4 ps of hold time, each bit needed about 40 ps of
delay, a delay cell as its port buffer and one or two hold buffers. Feeding
the 16 input gates from the net above their leaves clocks those registers
one buffer earlier, and the input class fell from 925 to 523. The registers
behind them (``low_half``) then met their data sooner, and attempt 4's flop
D class rose to 371.

*Streams.* 202 of those flop D buffers sat between ``read_word`` and
``high_hold`` or ``beat`` in the read streams, two registers behind two clock
gates with no logic between. With each stream's beat gate on the leaf of its
read gate, the two gated branches differ only below the gates, and the class
fell to 218 in attempt 5.

*Margin.* The ECO stage's hold margin was release 1.2's 2 ps. ``make
hold-correlation`` on attempt 1 (sign-off ``--only slack``: setup +76.2 ps,
hold +6.5 ps at FF) found that among the 109 endpoints under 10 ps in the
flow's own timing the sign-off reads at most 1.36 ps lower, so attempt 6
repairs to 1.5 ps. The final layout's correlation is checked again by
``make signoff`` (record r27).

*Chain heads.* The timing views of attempt 6, written without port drivers,
showed input hold of -12.3 ps at SS from a scan input into the first flop of
its chain, ``u_egress.g_stream[14].u_stream.high_hold[12]``, which sits
behind a stream's beat gate. Eleven of the 17 chains started behind a clock
gate, 20 ps or more after the mean arrival from which the scan inputs'
minimum delay counts, and hold repair, which sees the constraints' ``BUFx4``
driver (13 ps at FF, 30 ps at SS), saw them as met. In attempt 7 each chain
starts on the southmost ungated leaf of its strip, and no chain starts
behind a clock gate.

*Release 1.2's scan_in[9].* Release 1.2's chain 9 started at
``u_egress.g_link[15].u_link.tx_data[23]``, which was clocked 1 ps before the
mean, so its views' miss had other causes, found by timing both releases
in openroad on their DEF and per-corner SPEF, one corner a session. The
views read the constraints before the parasitics, so the port budgets
counted from a register chosen on bare wires, 4.1 ps after the routed mean
in release 1.1 and 4.4 ps before it in release 1.2. That alone made
release 1.1's +0.3 ps into release 1.2's -8.1 ps at SS, while the data path
was the same cells in the same places. Counted from the routed mean, the
miss was -4.0 ps (release 1.1) and -4.9 ps (release 1.2) at SS, and -6.4 and
-7.1 ps at FF. Its cause is in the layout: ``scan_in[9]``'s pin net ran
93 um unbuffered to a slew repair's ``BUFx4``, which the port-buffer step
took for the port buffer. The constraints' ``BUFx4`` driver makes that net
worth 41 ps at SS, so repair and the sign-off saw +43.6 ps, and without a
driver it is worth 5 ps. 144 inputs of release 1.2 were below zero at FF
without drivers. From attempt 9 a port buffer counts only within 5 um of
its pin, and the views read the constraints after the parasitics.

*Pins.* The LEF of attempt 7 differed from release 1.2's in 660 pins
(``make lef-pins``): the pin placer orders the pins within their regions by
the netlist, and the folded RTL is another netlist. From attempt 8 the
floorplan places every signal pin from ``flow/pins.tcl``, generated by
``scripts/pin_table.py`` from release 1.2's routed DEF, and the LEF's pins
equal release 1.2's (record r27).

*Skew.* Attempt 9 met every class limit (851 buffers, 122 on scan hops), but
the own clock report, which counts the SRAM clock pins, gave 107.5 ps of
skew against the specification's 80 ps (insertion 326.1 ps). Fed from the
H-tree, the SRAMs were clocked from 218.6 ps at SS, and the latest register,
``u_egress.g_stream[3].u_stream.high_hold[29]`` behind its stream's beat
gate, at 326.1 ps, while the registers alone spread from 268 to 326 ps
(release 1.2: 283 to 316 ps). In attempt 10 the SRAM clock buffers stand
beside their taps and take the tap's output over a short wire, and the tree
builder's skew is bounded at 40 ps, which it otherwise spends on data paths:
skew 63.9 ps, insertion 317.5 ps. The SRAMs then come 8 to 24 ps before the
registers' mean at FF (release 1.1: 5 to 19 ps), but their hold classes rose
to 55, 351 and 8 buffers, above release 1.2's 44, 317 and 5, because the
registers that drive them now sit closer in time. Attempt 11 made the SRAM
clock buffers SLVT to bring the SRAMs a little earlier (skew 67.1 ps), which
moved the SRAM classes by under 10 buffers. Attempt 12 placed each beat gate
beside its read gate, to shorten the leaf net that the pairing lengthened,
and changed nothing (latest register 319.5 ps), so it was taken back.

The SRAMs' clock sets the SRAM classes, and the skew limit bounds how early
they can be clocked: about 13 ps of skew are left (67.1 of 80 ps), and each
structural step tried moves them by 15 to 35 ps. The three SRAM classes stay
above release 1.2's as pending rows after four attempts (1, 2, 10 and 11),
with the best figures of a layout that meets the skew limit: 56, 342 and 10.

Attempt 11 is release 2.0 but for one change in the ECO stage, made after
its clean-checkout sign-off failed on one slew (record r27): the port
buffers are held during the ECO's hold repair, which then adds 48 more
buffers. Attempt 11 had 119 buffers on scan hops against 1,000, flop D 151
and input ports 490 within release 1.2's, the SRAM classes above it, 1,168
in total against 4,558; release 2.0 has 119, 56 / 342 / 10, flop D 165 and
input ports 524, 1,216 in total. Its skew is 67.1 ps and insertion 316.0 ps.
The flow's worst setup at SS moved between +54 and +99 ps with the
placement over the attempts, and is +66.1 ps in attempt 11 (the sign-off's
figures are in record r27). Without port drivers, attempt 11's views have no
input below zero hold at SS, one at TT (-0.1 ps) and 28 at FF (worst
-3.0 ps, at ``ring_in_data[13]``), and no scan input among them (release
2.0: 34 at FF, since the held port buffers are no longer made delay cells;
record r27). Attempt 6's whole sign-off, run as a trial beside this work (``signoff run ...
-D layout=build/trial_a6/final``), is in record r27.

Not done here: the flow's settings were not swept, and each attempt changed
what its reasoning named. The attempts' layouts were not kept.
