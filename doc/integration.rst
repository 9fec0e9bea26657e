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
                     ``ring_rst_n``, between x = 74.2 and 135.8 um
south  M5     38     ``core_clk`` at x = 3.18 um and ``core_rst_n`` at
                     x = 5.15 um, then ``scan_en``, ``test_mode``,
                     ``scan_in``, ``scan_out`` between x = 22.2 and 152.7 um
=====  =====  =====  =========================================================

No pin is on M6 or M7. The power straps on those layers run to the die edge
and would shut pins in, and the chip connects to them as described below. The
pin positions are those of the routed layouts of runs r14 and r19, which are the same, and
release 2.0 places every signal pin from a table of release 1.2's routed DEF
(``flow/pins.tcl``), so its LEF pins equal release 1.2's shape by shape
(``make lef-pins``, record r27). Release 2.1 places them from the same
table; its LEF was not compared again. ``tile_id`` is a static
strap that the chip ties to the tile's number on the ring.

Power grid
==========

The grid is built by the project's power grid stage and has one supply pair,
VDD and VSS, at 0.63 V at the SS corner and 0.7 V at TT.

=====  ========  ===========================================  ==================
Layer  Width     Pitch                                        Direction
=====  ========  ===========================================  ==================
M1     0.018 um  every row (0.27 um), on the cell rails       horizontal
M6     0.288 um  3.78 um per net (VDD and VSS 1.89 um         horizontal
                 apart), centred on rails of its own net
M7     0.544 um  4.32 um per net from the core's west edge    vertical
                 to 4 um past the last buffer macro column,
                 11.52 um per net from x = 170 to 184 um,
                 5.76 um per net elsewhere, the nets
                 alternating; over each buffer macro column
                 a VDD and VSS pair 1.44 um apart at a
                 quarter and three quarters of its width,
                 and over columns 1 and 2 three pairs
                 evenly spaced instead
M7     0.16 um   a VSS and a VDD strap 0.30 and 0.75 um       vertical
                 outside each macro's back halo and inside
                 the core's west and east edges
M6     0.16 um   over every other M4 supply pin of a macro    horizontal
                 (1.536 um per net), macros only
M5     0.12 um   1.045 um per net, macros only, tying the     vertical
                 M4 pins to the M6 straps
=====  ========  ===========================================  ==================

The rails are tied to M7 by via stacks wherever an M7 strap of their net
crosses them, and each M6 strap joins M7 where it crosses a strap of its own
net. Every rail end at a macro's back (the side without pins) and at the
core's west and east edges has a stack of its net within 1 um. On a
macro's pin side the stacks within 1.2 um of the halo are left out, so that
the pins' wires can leave on M2 to M6, and no clock buffer, clock gate or
cell of drive 8 or more sits on the last 3 um of those rails. No rail runs
more than 12 um between stacks of its net (``make rail-ends`` checks all
four rules). The core's M6 straps stop at the macro halos and the M7 straps
run the full height of the die. Over each macro the M6 straps lie on its M4
supply pins of the same net and reach them through the M5 straps and via
arrays at 78 nm cut pitch; the macro grids reach over the halo in x and
stop half a row short of it in y. The straps take 29.9% of the M6 tracks
and 29.9% of the M7 tracks over the whole die (runs r19, r27, r30 and r33), against the
specification's ceiling of 30%.

Feed points
-----------

The chip must feed the tile at one point for each bump over it. This is a
requirement on the chip, because the IR analysis of the tile assumes it.

* The bumps lie on a grid of 20 um along x and 40 um along y, centred on the
  die with the die's centre between bumps: 10 columns at x = 15.84 + 20i um
  and 4 rows at y = 16.14 + 40j um, in die coordinates.
* The nets alternate along each row and from row to row. The bump at
  (15.84, 16.14) is VDD, and a bump is VDD where i + j is even. Each net has
  20 bumps, one for every 1,600 um2.
* Each bump feeds its net at one point on the centre line of the nearest
  full-width (0.544 um) M7 strap of that net, at the bump's y. The narrow
  straps at the rail ends are not fed. The seven-metal stack has no layer
  above M7 on which a wider pad could join several straps, and a pad wider
  than 2.3 um on M7 would short the two nets.

The exact points are generated from the routed layout by
``scripts/power_sources.py`` and listed in the sign-off configuration
(``signoff/mfe_tile.toml``, table ``[power]``, key ``sources``). They moved
with the straps in release 1.1; the bump pattern did not change. They are
also the supply pins of the LEF abstract, whose VDD and VSS pins are the
whole M7 straps.

IR drop
-------

The specification allows a static drop of 3% per rail, counted from the feed
points. The sign-off judges it at the typical corner, so the tile's share is
21 mV of 0.7 V. The drop in the chip's grid up to the feed points adds to
it, and the chip's budget must leave the tile its 3%.

The sign-off counts each buffer macro's Liberty power at the workload,
about 5.3 mW, where the specification assumes 2.0 mW, and it can only add to
that figure. On the routed layout of release 2.4 (run r35) it gives 5.29%
(37.0 mV) on VDD and 4.50% (31.5 mV) on VSS, both at buffer macros. With
every macro at the specification's power (2.0 mW for each 128x64, 1.5 mW
for each 256x64) and the rest at the workload's power, our own check
(``make ir-check``) gives 2.84% (19.9 mV) on VDD, at buffer macro 1 at
(63.1, 79.6) um, and 2.47% (17.3 mV) on VSS, at (123.4, 38.9) um. The same
analysis at the sign-off's power reads at most 0.013 mV less than the
sign-off at any node above 14 mV (``make ir-correlate``, records r17, r19,
r27, r30, r33 and r35). So the tile meets its share at the specification's power, and
the chip should plan for about 5.5% inside the
tile if the macros draw their Liberty power.

Clocks
======

``core_clk`` (909 ps, 1.1 GHz) enters at the south-west corner from the
chip's spine. Inside the tile an entry buffer drives a trunk on M6 and M7, at
double width and spacing, to a buffer at the core centre, and one H-tree
level of SLVT buffers feeds four quadrant taps. The leaf clusters hang under
the taps. Each SRAM clock pin has a clock gate of its own, enabled by its
port's enable, and the gates of each quadrant share one SLVT buffer that
stands beside the quadrant's tap and is fed from it, so the SRAMs are
clocked somewhat ahead of the registers that drive their inputs (at SS the
latest register at 315.5 ps in release 2.4). ``ring_clk`` (10 ns, 100 MHz, asynchronous to
``core_clk``) enters on the north edge and has a small tree of its own.

==============================  =============================  ==================
Budget                          Limit                          Routed (run r35)
==============================  =============================  ==================
``core_clk`` insertion delay    at most 350 ps, pin to         315.5 ps at SS
                                register and SRAM clock pins
``core_clk`` skew               at most 80 ps                  62.8 ps at SS
setup uncertainty               3% of each period (27.3 ps
                                core, 300 ps ring and shift)
hold uncertainty                8 ps
==============================  =============================  ==================

The routed figures come from the project's own clock report
(``make layout-checks``). The chip must match the insertion delay when it
balances its own registers against the tile's.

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
16 core        ``scan_in[15:0]``, ``scan_out[15:0]``   ``core_clk``  822 or 823
                                                                     flops each
1 ring         ``scan_in[16]``, ``scan_out[16]``       ``ring_clk``  217 flops
=============  ======================================  ============  ==========

The lengths are those of release 2.4 and include the 64 spare flops, 62 on
the core chains (none to eight on each) and two on the ring chain (release
1.0 and 1.1: 804 or 805 and 215; release 1.2: 809 or 810 and 215; release
2.0: 813 or 814 and 217; releases 2.1 and 2.3: 821 or 822 and 217). The chains are
stitched by clock leaf once the clock tree is built, so the flop order
changes from one layout to the next: take it from the release's
``mfe_tile.v``, not from an earlier release. Each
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

``make views`` builds every view from a clean checkout and the installed
tools into ``build/views``, and ``make views-check`` checks each one. None is
committed.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - View
     - Contents
     - Use
   * - ``mfe_tile.gds``
     - the routed tile merged with the kit's cell layouts, seven metals,
       nothing on M8, M9, V7 or V8
     - the chip's GDS merge
   * - ``mfe_tile.lef``
     - outline, signal pins on their edges and layers, VDD and VSS pins on
       the whole M7 straps, obstructions on M1 to M7
     - chip floorplan and routing
   * - ``mfe_tile.v``
     - the routed netlist with the scan chains
     - chip netlist, gate-level simulation, test
   * - ``mfe_tile.ss.lib``, ``mfe_tile.tt.lib``, ``mfe_tile.ff.lib``
     - timing model at SS, TT and FF, each written in a session of its own
     - chip static timing
   * - ``mfe_tile.ss.spef`` and the other corners
     - extracted parasitics at each corner
     - flat chip timing with the netlist
   * - ``mfe_tile.func.sdc``, ``mfe_tile.shift.sdc``
     - the functional and shift constraints without the port drivers
     - chip constraints
   * - ``make_tech7.py``
     - writes the seven-metal technology LEF, RC file, layer map and KLayout
       technology from the installed kit
     - rebuilding the stack

The constraints leave out the ``BUFx4`` port drivers of our own constraints,
because the chip times its own drivers into the tile's pins, and a model
written with a driver on the clock port would carry that driver's delay in
every arc.

The checks are our own and each fails on a bad input (``make
views-check-fails``). The LEF is read back into OpenROAD with the seven-metal
technology LEF, its pins are matched to the netlist's ports by name,
direction, edge and layer, its size is the frozen outline, and every bump of
the pattern above lands on a supply pin of its net. Each Liberty model is
placed in a wrapper and compared port by port with flat routed timing at the
same corner. Every arc lies within 3 ps (runs r19, r27 and r30), except hold on
``tile_id``, where the model is up to 9.9 ps stricter than flat timing because
the router's timer takes a faster arc through one cell whose two inputs
share that net. ``tile_id`` is a static strap, and the stricter figure is
safe. The netlist is proved equal to the RTL in functional mode.

Hold at the input ports
-----------------------

Every input has a minimum delay of 0, counted from the early clock arrival
of the register nearest the tile's mean arrival. Hold repair and the
sign-off time each input through the constraints' ``BUFx4`` driver, which
adds about 11.5 ps at FF and 24 ps at SS to a port whose buffer sits at the
pin. The views leave the driver out, and without it the release 2.0 views
(record r27; not measured again for release 2.1) show one input below zero hold at SS, ``scan_in[3]`` at
-0.9 ps into the head of core chain 3, one at TT (-0.1 ps,
``ring_in_data[57]``) and 27 at FF, worst -2.7 ps at ``rx_valid[5]`` and
``ring_in_data[57]``. The 27 at FF are 10 ``ring_in_data`` bits, the
removal checks of ``ring_rst_n`` at both stages of the ring's reset
synchronizer (-0.4 ps), and link inputs of links 0 to 6 (13 ``rx_data``
bits, ``rx_valid[5]`` and ``rx_sop[5]``). The chip's driver and wire into
each pin must therefore add at least 2.7 ps at FF, 0.9 ps at SS and 0.1 ps
at TT beyond a minimum external delay of 0. Any driving cell does, and the
sign-off meets hold at every corner with the ``BUFx4`` driver.

The head of chain 3 lies 140 um from the ``scan_in`` pins, and its pin net
is buffered at the pin. On the build before the last (record r27, commit
ed349a2) the same path had +0.7 ps at SS. The data path is the same cells
with the same delays; the port budgets count from the register nearest the
mean clock arrival, and the timing ECO's wider hold margin moved that
choice from ``u_egress.u_allocator.g_output[0].u_arbiter.priority_mask[7]``
(215.1 ps) to ``u_egress.u_allocator.request_slot[12][0]`` (213.4 ps). It was not
repaired further.

``scan_in[9]``, which release 1.2's views showed at -8.1 ps (SS) and
-5.1 ps (FF), now has +39.7 ps at SS, +30.7 ps at TT and +20.9 ps at FF
into the head of core chain 9, ``u_egress.g_link[15].u_link.tx_sop``, on an
ungated leaf (timed on the release 2.0 views' parasitics and constraints,
one corner a session).

The views list every input below zero in their logs. Release 1.2's views
read the constraints before the parasitics, so their port budgets counted
from a register 4 to 9 ps off the routed mean, and its figures (-8.1 ps at
SS on ``scan_in[9]``) were that error and a pin net that ran 93 um to its
first buffer. Timed from the routed mean, release 1.2 had 144 inputs below
zero at FF without drivers, worst -7.1 ps, and -4.9 ps at SS. Release 2.0
keeps each port buffer within 5 um of its pin.

Spare cells
===========

Release 2.0 holds 64 groups of spare cells for metal-only fixes, on a grid
of about 26 x 18.5 um (8 columns by 8 rows over the core), so that every
standard cell lies within 20 um of a group. Each group holds twelve LVT
cells: two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI22x1``, an
``OAI22x1``, an ``XOR2x1``, a ``BUFx4``, an ``SDFHx1`` scan flop and a
``TIELOx1``. The instances are named ``spare_<column>_<row>_<kind>``
(column 0 at the west edge, row 0 at the south edge; kinds ``inv0``,
``inv1``, ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``aoi22``, ``oai22``,
``xor2``, ``buf``, ``flop`` and ``tielo``), and the tie-low output net is
``spare_<column>_<row>_tie``.

Every gate input and the flop's D are on the group's tie-low, and every gate
output is open. The flops are sinks of the clock tree and sit on the scan
chains: 62 on ``core_clk`` and the core chains, and two on ``ring_clk`` and
the ring chain, in groups 4_7 and 5_7 nearest the ring node. A fix that
uses a spare gate moves its inputs from the tie net to the logic and
connects its output, on metal alone. A fix that needs a register bit takes
the flop of the nearest group of its clock domain and rewires only D and QN's
functional load, so the flop stays clocked and scanned. The spares are held
from resizing and removal in the flow (``dont_touch``) and are counted by
kind and domain on every final layout (``make layout-check``).

Release history
===============

Each release has the same outline, pins and pin order, power grid, bump
and feed pattern, constraints and clock structure, and its LEF pins equal
those of the release before it.

* Release 1.1 changed the power grid and the placement of clock cells at the
  macros' rail ends.
* Release 1.2 added the ``CREDIT`` registers at 0x1300 to 0x130F (Tile
  interface, section Credit status) as a functional ECO on release 1.1's
  routed database. Release 1.1 had no spare cells, so that ECO changed base
  layers, and the chip had to take release 1.2's GDS whole.
* Release 2.0 is a new layout with the ``CREDIT`` registers in the RTL, the
  spare groups above, and the scan chains ordered by clock leaf. It changes
  nothing at the pins and nothing in the register map. For test, the chains
  are longer by the spare flops and their order is new.
* Release 2.1 is a new layout with the allocator's cell-time frame and
  service counts, which bring full-rate unicast back to full rate from any
  start phases, and with ``tx_data`` held at zero from the edge at which a
  core reset drops ``tx_valid``. For test, the chain lengths changed (821 or
  822 core flops, 217 on the ring chain).
* Release 2.2 mended the allocator's frame rule and service count, so that
  permutation traffic reaches full rate also where a group of inputs alone
  wants a group of outputs, and with idle inputs. Its layout (commit
  d421c72) was not signed off and must not be used, because its allocator
  can hold cells that several inputs wait for on one output once the rest of
  the tile falls quiet.
* Release 2.3 is a new layout with release 2.2's allocator and that hold
  mended, so that waiting cells leave at the next frame boundary whatever
  the rest of the tile does. The pins, register map and port behaviour are
  release 2.1's.
* Release 2.4 is a new layout with the service count mended, so that
  permutation traffic comes back to full rate after an input pauses or
  starts up to six cells after the others. The pins, register map and port
  behaviour are release 2.1's. For test, the 16 counts have one flop more
  each, so the chain lengths changed (822 or 823 core flops, 217 on the
  ring chain).

Open items
==========

* The sign-off's static IR drop is 5.31% and 4.41% at the Liberty power of
  the buffer macros, which it cannot replace with the specification's
  2.0 mW; at the specification's power the tile meets its 3% share (2.87%
  and 2.84%, as given under Power grid). The sign-off leaves ``ir`` open,
  so the tile is not signed off.
* The release verdicts and every open item of the tile are listed in the
  README, section Releases and Open.
