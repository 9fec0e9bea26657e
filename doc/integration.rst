=================
Integration notes
=================

The tile ``mfe_tile`` is a hard block of the Manganese-FE fabric element, and
the chip places eight of them. It is laid out flat on the ASAP7 kit cut to
seven metals and uses every metal from M1 to M7, so chip wires cannot cross
it. This note gives what the chip team needs to place, feed, clock, reset and
test it. The ports and their behaviour are in the Tile interface, and the
design is in the document Manganese-FE cell-switch tile.

Outline and pins
================

The outline is frozen with the RTL (``DESC_DEPTH`` 3, commit ca21059), so
later netlists keep this slot. Coordinates are in um from the lower-left
corner of the die.

=========================  ==========================================
Item                       Value
=========================  ==========================================
die                        211.68 x 152.28 um
core                       207.36 x 147.96 um (30,681 um2), inset
                           2.16 um on each side
placement site and rows    ``asap7sc7p5t``, rows 0.27 um high
layers used                M1 to M7 for signals and supply, nothing
                           above M7
macros                     eight 128 x 64 buffer macros, four 256 x 64
                           table macros, all inside the core
=========================  ==========================================

All pins sit on the die edge. The link pins are spread evenly by link, with
link 0 at the north end, so the chip should bring each link's bus to its own
sixteenth of the west or east edge (about 9.2 um each).

=====  =====  =====  =========================================================
Edge   Layer  Pins   Ports
=====  =====  =====  =========================================================
west   M4     560    ``rx_valid``, ``rx_sop``, ``rx_data``, ``rx_credit``
east   M4     560    ``tx_valid``, ``tx_sop``, ``tx_data``, ``tx_credit``
north  M5     135    ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
                     ``ring_out_data``, ``tile_id``, ``ring_clk``,
                     ``ring_rst_n``, between x = 124.9 and 139.2 um
south  M5     38     ``core_clk`` at x = 3.18 um and ``core_rst_n`` at
                     x = 5.15 um, then ``scan_en``, ``test_mode``,
                     ``scan_in``, ``scan_out`` between x = 22.2 and 152.6 um
=====  =====  =====  =========================================================

No pin is on M6 or M7. The power straps on those layers run to the die edge
and would shut pins in, and the chip connects to them as described below. The
pin positions are those of the routed layout of run r07. ``tile_id`` is a static
strap that the chip ties to the tile's number on the ring.

Power grid
==========

The grid is built by the project's power grid stage and has one supply pair,
VDD and VSS, at 0.63 V at the SS corner.

=====  ========  =========================================  ==================
Layer  Width     Pitch                                      Direction
=====  ========  =========================================  ==================
M1     0.018 um  every row (0.27 um), on the cell rails     horizontal
M6     0.288 um  3.78 um per net (VDD and VSS 1.89 um       horizontal
                 apart), centred on rails of its own net
M7     0.544 um  5.76 um per net (VDD and VSS 2.88 um       vertical
                 apart), from 1.08 um inside the core
=====  ========  =========================================  ==================

The rails are tied to M7 by via stacks, each M6 strap joins M7 where it
crosses a strap of its own net, and the macros' M4 supply pins are reached
from the M7 straps by via stacks. The M6 straps stop at the macro halos, and
the M6 and M7 straps extend to the die edge. The straps take 24.2% of the M6
tracks and 23.9% of the M7 tracks (run r06), against the specification's
ceiling of 30%.

We assume that the chip feeds VDD and VSS at points on the tile's M7 straps.
Each net gets an array at 40 um pitch in both directions, and the arrays are
offset by 20 um from each other. Nominally the VDD points lie at
(20 + 40i, 20 + 40j) um and the VSS points at (40 + 40i, 40 + 40j) um in die
coordinates, and each point is moved in x to the centre of the nearest M7
strap of its net. The exact coordinates used by the IR analysis are in the
sign-off configuration of the tile (``signoff/mfe_tile.toml``, table
``[power]``, key ``sources``), and the chip must feed the tile at those
points.

The specification's limit on static IR drop is 3% of the supply (18.9 mV) per
rail, counted from the feed points. This is the block's share only. The drop
in the chip's grid up to the feed points adds to it, so the chip's own budget
must leave the tile its 3%. For the analysis each 128 x 64 macro counts
2.0 mW and each 256 x 64 macro 1.5 mW, and the logic takes the activity of the
workload simulation. Note that the sign-off adds this macro power on top of
the macros' Liberty power rather than in its place, so the analysis counts
more macro power than the specification gives.

The tile does not meet the limit with these feed points. Sign-off's IR check
on the routed layout gave 13.4% on VDD and 18.1% on VSS (run r06), worst at
the buffer macros. The macros draw most of the power and each hangs on one or
two M7 straps, and the logic alone drops more than 3% with feed points 40 um
apart. For the tile to meet its 3% the chip must feed it at denser points, or
through pads that span several straps. This is an open item (section Open
items).

Clocks
======

``core_clk`` (909 ps, 1.1 GHz) enters at the south-west corner from the
chip's spine. Inside the tile a trunk of two buffers on M6 and M7, at double
width and spacing, runs to the core centre, and one H-tree level feeds four
quadrant taps. The leaf clusters hang under the taps, and each SRAM's clock
pins have an LVT buffer of their own fed from a leaf net. ``ring_clk`` (10 ns, 100 MHz, asynchronous to
``core_clk``) enters on the north edge and has a small tree of its own.

==============================  =============================  ==================
Budget                          Limit                          Routed (run r06)
==============================  =============================  ==================
``core_clk`` insertion delay    at most 350 ps, pin to         330.7 ps at SS
                                register clock pins
``core_clk`` skew               at most 80 ps                  30.8 ps at SS
setup uncertainty               3% of each period (27.3 ps
                                core, 300 ps ring and shift)
hold uncertainty                8 ps
==============================  =============================  ==================

The routed figures come from the project's own clock report. The insertion
is within the limit but above the 320 ps that the plan aimed at after the
tree.

The chip only has to deliver ``core_clk`` to the corner pin. Its own skew
between the tile's pin and the link partners' registers must be planned
with the tile's insertion delay in mind, because the port budgets below
count from the tile's mean clock arrival at its registers.

Port timing
===========

Each budget is the external delay at the pin, measured from the mean clock
arrival at the tile's registers in the clock named. The minimum delay is 0 at
every port. Inputs are driven by a ``BUFx4`` cell and every port has a 10 fF
load in the constraints.

=============================================  =====  ======  ========
Ports                                          Dir    Clock   Budget
=============================================  =====  ======  ========
``rx_valid``, ``rx_sop``, ``rx_data``          in     core    410 ps
``tx_credit``                                  in     core    410 ps
``tx_valid``, ``tx_sop``, ``tx_data``          out    core    455 ps
``rx_credit``                                  out    core    455 ps
``ring_in_valid``, ``ring_in_data``,           in     ring    4.0 ns
``ring_rst_n``
``ring_out_valid``, ``ring_out_data``          out    ring    4.0 ns
``tile_id``                                    in     ring    4.0 ns
``core_rst_n``, core ``scan_in`` and           both   core    364 ps
``scan_out`` in mode ``func``
scan and test ports in mode ``shift``          both   both    4.0 ns
=============================================  =====  ======  ========

Every link port goes straight to or from a register inside the tile.

Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released through a two-flop synchronizer in each domain. Both clocks must run
while their resets are asserted. Either reset may be used alone, and the other
domain keeps running. The Tile interface, section Resets, gives the full
behaviour. These are the points that the chip must arrange:

* The link partners share the core reset. Each upstream sender starts with
  eight credits for its input link, and each downstream egress device starts
  with room for eight cells, so both ends of every link start with full
  credits.
* The tile takes its first beat on ``rx_*`` and ``tx_credit`` at the fifth
  rising ``core_clk`` edge after ``core_rst_n`` rises, and nothing before.
  ``rx_credit`` and ``tx_valid`` are low from the third rising edge after
  ``core_rst_n`` falls until the reset ends.
* The ring node takes its first frame at the fifth rising ``ring_clk`` edge
  after ``ring_rst_n`` rises. The ring controller is reset with the ring.
* During a core reset the ring answers requests for this tile with the status
  ``CORE_RESET``. A request taken at the fourth rising ``ring_clk`` edge after
  ``core_rst_n`` rises, or later, is executed.
* No minimum pulse width is asked of either reset, but the clock must run
  while the reset is asserted. The synchronizer clears asynchronously, and
  two plain flops behind it bring both edges into the domain on a clock edge.
  The domain enters reset at the second clock edge after the pin falls and
  leaves it at the fourth edge after the pin rises.

Scan
====

The tile has full scan with SDFHx1 flops. This cell has only a QN output, so
every flop inverts, and the pattern generator must model the inversion at each
flop of a chain. Clock gates open while ``scan_en`` is high.

=============  ======================================  ============  ==========
Chains         Ports                                   Clock         Length
=============  ======================================  ============  ==========
16 core        ``scan_in[15:0]``, ``scan_out[15:0]``   ``core_clk``  804 or 805
                                                                     flops each
1 ring         ``scan_in[16]``, ``scan_out[16]``       ``ring_clk``  213 flops
=============  ======================================  ============  ==========

The lengths come from the frozen netlist's layout (run r07). Each
``scan_out`` passes an AND gate with ``scan_en``, so it is low in functional
mode. Shift runs at 100 MHz on both
clocks in mode ``shift``, with ``scan_en`` high and ``test_mode`` high.
``test_mode`` takes the reset synchronizers out of the reset path and hands
each reset pin straight to its logic, through an inverter and an AO22 kit cell
in each synchronizer. The four flops of the reset
synchronizers keep their asynchronous clear and are not on any chain, so the
tester holds both resets high while shifting. In functional use ``scan_en``
and ``test_mode`` are tied low.

Hand-off views
==============

The Makefile builds every view from a clean checkout and the installed tools.

==================  =========================================================
View                Contents
==================  =========================================================
GDS                 the routed tile merged with the kit's cell layouts, seven
                    metals, no shapes on M8, M9, V7 or V8
LEF abstract        outline, pins and obstructions of the routed tile
Liberty             timing model of the tile at the sign-off corners
netlist             Verilog of the routed tile, with scan chains
SPEF                parasitics extracted from the routed tile
SDC                 constraints for the modes ``func`` and ``shift``
technology script   one script that writes the seven-metal technology files
                    from the installed kit, on which the kit's DRC and LVS
                    decks run unchanged
==================  =========================================================

Open items
==========

At this point the routed views and sign-off are not complete. The GDS,
netlist, SPEF and LEF abstract are written by the layout flow, but none of
them has passed sign-off yet, and the layout stage does not yet write the
Liberty model. The whole sign-off of the frozen layout has not been recorded
yet.

The static IR drop misses the specification's 3% (13.4% on VDD and 18.1% on
VSS, run r06), and the tile's grid cannot close it within the strap ceiling.
It stays open until the chip provides denser feed points or pads that span
several straps. The README and the run table give the state of each check.
