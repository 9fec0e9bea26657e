=============
Design review
=============

The architecture was reviewed against the requirements before design work,
and each fault found is listed here with its fix and the test or run assigned
to it. Findings R1 to R10 come from that review of the plan. R11 was found
when the RTL sized the pending-header FIFO. It changes the architecture, so it
is listed here with its failing case, and its fix replaces that of R2. R12
was found by the Murphi allocator model and adds to the fix of R6. A second
reading of the plan raised four more cases. Two of them are R11 and R12 again,
and each now has a directed test at full rate. R13 is new and changed the
reset synchronizers. R14 is a fault of the plan that the specification had
already avoided, and it now has a test of its own.

The power plan was reviewed again when the feed model changed, and P1 to
P5 come from that review. They are covered by the IR attempts of runs r10
to r13 and by the integration notes. C1 to C3 were found during the closure
work on the release 1.0 layout. I1 to I5 come from the review of that
layout's drop for release 1.1, and C4 was found while working on them. E1 to
E5 come from the review of the release 1.2 ECO plan. The ECO level and its
sign-off configuration have left the main line since, so their rows name
release 1.2's own targets and records. The review of the release 2.0 plan
has a section of its own at the end.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - The request was formed from the availability of the cycle before the
       grant, so an output freed 16 cycles after its grant, and an input
       whose stream ends then, were seen one or two cycles late. Each cell
       cost 17 to 18 cycles, and the full-rate workload reached only 89 to
       94%.
     - The request is formed from availability predicted for the grant
       cycle, and the exact mask stays at the grant.
     - ``+test=back_to_back`` (``tx_sop`` 16 cycles apart, no idle beat).
       ``+test=workload`` (``throughput_pct`` 100), at ``DESC_DEPTH`` 3 and
       also at 8.
   * - R2
     - high
     - A link has eight slots and eight credits but only ``DESC_DEPTH``
       descriptor entries. With an output starved of credits, cell
       ``DESC_DEPTH + 1`` had a slot and a good header but no entry, and it
       was lost with its credit.
     - A pending-header FIFO per link of ``8 - DESC_DEPTH`` entries (at least
       one). The lookup serves a link only with a free descriptor entry,
       reserved at arbitration. The FIFO size is replaced by R11.
     - ``+test=multicast``: output starved while eight cells wait on one
       input, no loss, order kept, eight credits back, also at
       ``DESC_DEPTH`` 3 and 8.
   * - R3
     - high
     - The toggle handshake between ring and core, with either side reset
       alone in mid-request, lost a write while answering it as done,
       replayed an old request after reset, or ran a request on cleared data.
     - Four-phase level handshake. Each side resets only its own flops, the
       held data has no reset, the core-in-reset flag is synchronized into
       the ring domain, all requests are idempotent, and the outcome of each
       reset is specified.
     - ``+test=resets`` at each handshake phase. Murphi message model with
       both resets (``make model``).
   * - R4
     - high
     - A clock entering at the south-west corner needs about 320 um of tree
       to reach the north-east output registers and the table SRAMs. In RVT
       that is 380 to 500 ps of insertion against the limit of 350 ps.
     - Flops, clock gates and clock buffers in LVT, SLVT allowed on trunk
       buffers. 320 ps after the tree, with 30 ps kept for routing.
     - Insertion and skew script after the tree, and again after routing.
   * - R5
     - medium
     - The table update engine used only a bank that the lookup left idle.
       Full-rate multicast on one bank starved the update for ever, and the
       ring, which keeps one request outstanding, stopped for all tiles.
     - After 16 cycles of waiting the update reserves its bank for the read
       and again for the write, through a registered mask. The response
       follows the write.
     - ``+test=ring``: updates under one-bank multicast, response within the
       bound, two writes in a row to one word.
   * - R6
     - medium
     - An input whose oldest multicast cell still needed one busy output kept
       starting younger cells. The phase of other inputs' grants then hid
       its request for that output, and the last copy waited for ever.
     - Passing over the oldest descriptor is unlimited while its outputs lack
       credits, and allowed once while they are only busy.
     - ``+test=multicast``: last copy against two busy inputs, served within
       three cell times. Murphi allocator model.
   * - R7
     - medium
     - Two slots of one link can be freed in one cycle (the last beat of a
       dropped cell and the last read of another), but ``rx_credit`` carries
       one pulse a cycle. A credit was lost each time.
     - An 8-bit free mask and a pending-credit counter per link.
     - ``+test=errors``: coincident frees. Every run ends with eight credits
       at each sender.
   * - R8
     - medium
     - Registers behind clock gates that open only on a write saw no clock
       edge during a synchronous reset, so the reachability map and the
       counters came up unknown or kept old values.
     - The enable of each clock gate is ORed with the synchronized reset.
     - Four-state reset simulation. ``+test=resets``: identity map and zero
       counters read right after a core reset in mid-traffic.
   * - R9
     - medium
     - A cell cut after beat 0 in a reused slot sent the slot's previous cell
       bit for bit, with a valid header, sequence and payload check.
     - A cell cut before its descriptor is written is dropped. A cell cut
       later is sent with zero words past the slot's valid-word count.
     - ``+test=errors``: cuts at beats 1, 2 and 9 into reused slots.
   * - R10
     - medium
     - Lookup arbitration and address select, from the input registers at the
       west edge through an arbiter in the centre to the table macros, came
       to about 1,025 ps against 909 ps.
     - The lookup is registered at the table macros' pin edge (edge 2), and
       the address reaches the macros in the next cycle. The header check
       runs beside arbitration. Latency becomes 11 of 12 cycles.
     - Placed timing at SS on the table address pins. ``+test=latency``.
   * - R11
     - high
     - At ``DESC_DEPTH`` 8 with table updates under full-rate load from all
       links, the lookup is busy in every cycle and each update that reserves
       a bank takes a lookup cycle away. Headers that have a free descriptor
       entry then back up behind the lookup, the FIFO of ``8 - DESC_DEPTH``
       entries (one) overflows, and a cell inside its credits is dropped.
     - The pending-header FIFO has eight entries at every ``DESC_DEPTH``.
       Each waiting header holds one of its link's eight slots, so the FIFO
       cannot overflow. The cost is about 1,100 flops at depth 4.
     - ``+test=ring``: table updates under full-rate multicast on one bank at
       ``DESC_DEPTH`` 3 and 8, no header lost. ``+test=multicast``: output
       starved while eight cells wait on one input.
   * - R12
     - high
     - An input's oldest cell waits for an output whose credits come back one
       at a time. While that output has no credit the input may pass over the
       cell without limit, so it starts younger cells to other outputs and its
       stream is busy in the cycle the credit returns. The output gives the
       credit to another input whose stream is idle, and the cell can wait
       for ever (case 4 of the protocol models). The one pass-over allowed
       while outputs are only busy does not apply, because the passes are
       taken while the output has no credit.
     - Each output without credit is reserved for one input whose oldest
       descriptor needs it, picked round-robin, and grants only that input
       until it has granted it. The reservation is a registered one-hot set
       of inputs, so the one-cycle credit loop is not lengthened.
     - Murphi allocator model, bounded wait of the oldest cell (``make
       model``), and its broken variant without the reservation (``make
       model-broken``). A directed replay of case 4 through the egress at 64
       credit timings failed 31 of them on the allocator without the
       reservation and passes all 64 with it (run r05).
       ``+test=multicast``: output 0 gets one credit back every 32 cycles
       while input 5's oldest cell needs it and its younger cells stream to
       free outputs, and input 10 holds only cells for output 0. All 32
       phases of the credit run in one sweep, and beat 0 must leave within
       24 cycles of the second credit back. On the allocator without the
       reservation every phase failed, with waits of 491 to 627 cycles. The
       older starved-output cases of this run do not fail there.
   * - R13
     - high
     - The reset synchronizer's flops are cleared by the pin at any point in
       the cycle, and every other flop took their output as synchronous data.
       A core reset that falls just before the edge that loads a table write
       reaches some address flops in time and the write enable too late, so
       the macro writes the merged word at a partly cleared address. The
       group table survives a core reset, and the other group then sends its
       cells to wrong outputs. Static timing cannot time that edge and a
       simulation without delays resets every flop on one edge, so neither
       shows it.
     - Two plain flops follow the cleared pair in each synchronizer, and only
       their output reaches the logic and the clock gate enables. The domain
       enters reset two edges after the pin falls and leaves it four edges
       after the pin rises. The port timing after each reset moves by two
       edges in the Tile interface.
     - ``make reset-tree``: no flop but the synchronizer's own next flop is
       reached from a cleared flop, on the synthesized and the routed
       netlists. It found 4,209 such endpoints on the netlist before the fix
       and none after. ``+test=resets`` at the new edges.
   * - R14
     - high
     - The plan counts an input's stream as idle once its last read has
       issued. A stream granted at edge 6 reads at edges 7, 9 and on to 21,
       so a cell for another free output could be granted at edge 21, 15
       cycles later and on the other parity. Its beat 0 would reach the
       stream register at edge 25 together with the old cell's beat 15, and
       one output would send a wrong beat.
     - The specification and the RTL count an input as idle 16 cycles after
       its last grant, as for an output. Nothing changed.
     - A monitor in every testbench run: two cells of one input never start
       less than 16 cycles apart at the pins, multicast copies counted once,
       with a directed case of a second cell due 15 cycles after the first.
   * - P1
     - high
     - An earlier feed model joined several M7 straps under each bump with a
       15 um pad. The stack ends at M7, and a shape that wide on M7 would
       short VDD and VSS straps 2.88 um apart, so the drop it gave (about
       2.5%) could not be built.
     - Each bump feeds its net at one point, on the centre of the nearest M7
       strap of that net. The bumps lie on a 20 x 40 um grid centred on the
       die, alternating nets along each row and from row to row, so each
       net gets 20 points. ``scripts/power_sources.py`` writes them into the
       sign-off configuration from the routed layout.
     - Sign-off ``ir`` with the generated points, runs r10 to r13. The
       pattern is a requirement on the chip in the Integration notes.
   * - P2
     - high
     - The limits added 2.0 mW to the Liberty power of each 128x64 macro
       (about 6 mW at the workload), so the sign-off counted 83 mW of macro
       power where the specification assumes 22 mW.
     - Nothing is added to the 128x64 macro now, and 1.5 mW stays on the
       256x64 so that a gated clock cannot take it below the specification.
       The sign-off still counts the Liberty power, which it cannot replace,
       so ``make ir-check`` solves the drop again with each macro at the
       specification's power.
     - Sign-off ``ir`` and ``make ir-check``, run r13 and the final run.
   * - P3
     - medium
     - The buffer macros draw about 17 times the current per area of the
       logic. Strap density alone cannot follow that within 30% of the
       tracks of each layer.
     - The 30% is counted over the whole die, and the strap check says so.
       Straps are closer around the buffer macros and farther apart
       elsewhere, and the drop is also cut at its cause, the power.
     - ``make layout-checks`` (strap share), IR attempts 2 and 3 (runs r12
       and r13).
   * - P4
     - medium
     - With one M7 strap of each net over a buffer macro, the stacks down to
       the macro's M4 pins and the pin strips add several mV.
     - Each buffer macro gets two M7 straps of each net, at about a quarter
       and three quarters of its width, and M6 straps over its M4 supply
       pins of the same net, tied to the pins by M5 straps and via arrays.
       The table macros get the M6 and M5 straps too.
     - IR attempt 1 (run r11) with its voltage map.
   * - P5
     - low
     - The integration notes quoted 18.9 mV, 3% of 0.63 V at SS, but the
       sign-off judges the drop at the typical corner.
     - The notes quote 21 mV, 3% of 0.7 V.
     - Integration notes.
   * - C1
     - medium
     - Every SRAM input needs 50 ps of hold at every corner, and the SRAM
       clock pins were the latest sinks of the tree. Their inputs took
       several hold buffers each, and the SRAM pins set the insertion delay.
     - Each SRAM clock pin has a clock gate of its own, held off the tree
       while it is built and fed from the nearest H-tree tap through one
       buffer per tap, so the SRAMs are clocked about as early as the
       earliest registers.
     - Own clock report (insertion and skew with the SRAM pins counted),
       sign-off ``slack`` and ``clocks``, records r13 and r14.
   * - C2
     - medium
     - The timing views, written without port drivers, showed -15.5 ps of
       hold at ``scan_in[9]`` and -11.8 ps at ``scan_in[8]`` at SS. Both
       reach the first flop of a chain on a late gated branch, and the
       constraints' ``BUFx4`` driver, 30 ps at SS, had hidden the miss from
       hold repair.
     - The ECO stage repairs hold on extracted wires after routing, and the
       views and the constraints handed to the chip carry no port driver.
       The integration notes state what the chip must time into the pins.
     - ``make views-check`` (each model against flat routed timing),
       record r14.
   * - C3
     - low
     - At the specification's macro power the worst drop lay on M1 rails
       that end at a macro halo, under a clock buffer or an SRAM clock gate,
       where the nearest supply stack is a few microns away.
     - Clock buffers and SRAM clock gates are centred between M7 straps of
       the two nets, and an H-tree tap beside a macro moves clear of it.
       At the specification's power the drop still misses 3% there, by
       0.02% on VDD and 0.18% on VSS, and stays open.
     - ``make ir-check``, record r14.
   * - I1
     - high
     - Tying only the rail ends left buffer macro 2's terminal at about
       20.5 mV on VDD and the north buffer row and its channels at 16 to
       19 mV, so VDD would miss the 2.85% aim with every rail end fixed.
     - Buffer columns 1 and 2 get three pairs of M7 straps in place of two,
       the macro grids' M5 straps come twice as often, the west strip gets the
       dense strap pitch, and the east strip from 170 to 184 um gives up
       every other strap, so both layers stay under 30%. At the
       specification's power the worst VDD node is 19.9 mV (2.84%).
     - ``make ir-check`` maps and figures of each attempt, record r18.
   * - I2
     - high
     - A strap beside a halo is no stack on the rail end: buffer column 1
       had VSS straps 0.29 um from its west halo and on its east halo edge,
       and its rails still rose to 21.2 mV at the halo, fed from the next
       strap 4.3 to 4.6 um away.
     - A narrow pair of M7 straps (0.16 um, VSS 0.30 um and VDD 0.75 um
       outside the halo) at every macro back puts a stack of each net within
       1 um of every rail end there, 0.22 um clear of the halo.
     - ``make rail-ends`` (rule 1) in CI on the placed layout and in
       ``make own-checks`` on the final one, ``make rail-ends-fails``;
       the kit's DRC deck on every macro edge (``make drc-windows``).
   * - I3
     - high
     - Both worst points lay on pin sides (VSS at buffer 5's clock pins
       under its SRAM clock gates, VDD at table 0's pins). Stacks of both
       nets within 1 um of a buffer's pin edge, with its 210 M4 pins at
       0.144 um pitch, would pad M2 to M6 every 0.27 um across the escape.
     - Stacks within 1.2 um of a pin-side rail end are removed after the
       grid is built. Clock buffers, clock gates and cells of drive 8 or
       more are moved off the last 3.3 um of each pin-side rail before every
       legalization, and the SRAM clock gates are placed just past that,
       centred between a VDD and a VSS strap.
     - ``make rail-ends`` (rules 2 and 3), router violations and the
       sign-off's ``routing``, ``make ir-check``, the own clock report
       (record r19).
   * - I4
     - medium
     - The rail ends at the core's west and east edges were 4.0 and 4.7 um
       from a stack of their net and read about 19.6 mV, midway between edge
       bumps that feed each net every 80 um in y.
     - The core's west and east edges get the same narrow pair of straps as
       a macro back.
     - ``make rail-ends`` (rule 1); ``make ir-check``, record r18.
   * - I5
     - high
     - A correlation at the sign-off's power, where the worst points are
       macro terminals at 38 to 42 mV, tolerates about 2 mV of error, while
       the aim leaves about 1 mV below 21 mV; and the own analysis took its
       resistances from the RC file, which the sign-off does not read.
     - ``make ir-correlate`` compares the two analyses' node voltages over
       every node that reaches 14 mV at the specification's power, on the
       same layout, feed points and power, and adds the largest amount by
       which the own analysis reads low to its figure. The resistances agree
       (record r17). A feed pin on a strap narrower than itself read up to
       1.02 mV low, so pins are clipped to their strap and feed points land
       on full-width straps. ``make signoff`` stops on a failure of either
       check.
     - ``make ir-correlate`` and ``make ir-correlate-fails``, records r17,
       r18 and r19.
   * - C4
     - high
     - The rail on the edge of a macro halo in y lay under the macro's power
       grid, which suppressed its stacks along the macro's whole width. In
       release 1.0, 11 such rails ran 16.8 to 42.7 um without a stack, and
       in one attempt a leaf clock buffer on the rail under table 3 read
       22.5 mV.
     - The macro grids stop half a row short of the halo in y, so that rail
       keeps its stacks and the rails inside the halo stay under the grid.
     - ``make rail-ends`` (rule 4: no rail longer than 12 um between
       stacks), record r18.
   * - E1
     - high
     - A mark fed from a late copy of the count: link choice's copy resets
       to 0, so every ``CREDIT`` would read 0x0008 after a core reset, and a
       copy two cycles late could lower the mark after a write to a count
       that the link never held after it.
     - The count and the mark come from the counter itself, behind one
       buffer a bit. The mark register takes the lower of itself and the
       counter at each edge, a write loads it with the counter, and a read
       takes the lower of the register and the counter.
     - ``+test=credit`` (0x0808 after power-up and after a core reset, and a
       write with a grant or a returned credit at each edge from ``C - 2``
       to ``C + 2``), ``+test=resets`` (every ``CREDIT`` read 0x0808 after a
       core reset), record r22.
   * - E2
     - high
     - Hold repair on the new endpoints only would miss the old scan inputs
       that get new drivers after each group of marks, and the old sinks of
       the clock leaves that take new flops.
     - The timing ECO repairs hold at FF on every endpoint that misses its
       margin on extracted wires, old or new, with the start's cells held to
       their sizes. The margin is 2 ps, because on release 1.1 the 102
       endpoints under 10 ps in the flow's timing read at most 1.46 ps lower
       in the sign-off (``make hold-correlation``).
     - The ECO stage's slack report (start endpoints 7.8 ps at the start,
       4.1 ps after the patch, 7.8 ps after the repair; new endpoints
       18.2 ps), hold at FF in the ECO's sign-off (+3.7 ps) and ``make
       hold-correlation`` on the ECO's layout, records r22 and r23.
   * - E3
     - high
     - A target of about 400 added cells lies below the logic's lower bound
       before any hold buffer.
     - At most 1,000 cells added with hold buffers, checked first by a trial
       synthesis against the release netlist.
     - Goal on ``cells_added`` in the ECO's configuration (766 added, record
       r23), trial synthesis in record r21 (614 cells before the timing ECO,
       against an estimate of about 500).
   * - E4
     - high
     - The patched design and the ``[frozen]`` table in the locked limits
       file would make the lock check fail, or leave the exception names
       uncorrectable.
     - The locked ``mfe_tile_eco1.limits.toml`` holds the tile's limits only.
       The design, the ``[frozen]`` table with its reason and the goals are
       in ``signoff/mfe_tile_eco1.toml``.
     - The sign-off's ``lock`` and ``frozen`` on the ECO configuration.
   * - E5
     - low
     - Sixteen marks on each of four chains would unbalance the chains.
     - Four marks go to each of the 16 core chains, and the nine response
       flops one each to the shortest, so every core chain holds 809 or 810
       flops.
     - The ECO's patch stage log, ``make scan-sim`` on the ECO's netlist
       (``make eco-own-checks``), record r22.

Release 2.0
===========

Release 2.0 is a new layout of the same tile. It has release 1.2's credit
status in the RTL, 64 groups of spare cells for metal-only fixes, and scan
chains ordered by clock leaf once the tree is built, to cut the hold buffers
on shift hops. One reviewer read its plan once, with the requirements, the
whole plan and the sign-off's pages on ECOs, frozen checks and equivalence,
and S1 to S5 come from that reading.

The reviewer also expected about 60,800 cells after synthesis. We did not
take that figure, because the RTL with the credit status synthesized to
60,402 cells (record r23). Synthesis restructures the register block's
response cones rather than adding the cones that release 1.2's ECO copied.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - S1
     - high
     - The ECO level was to leave the main line while its limits file stayed
       in the lock. The lock check wants an equal copy of every locked file,
       so CI would fail on the first landing of the new base and on every one
       after it, and the project cannot mend the lock itself.
     - The ECO level's limits file left the lock in the same step as the
       level left the main line, so the lock holds no file of the ECO level.
     - ``signoff lock`` in CI (``make signoff-ci``) on the first landing
       without the ECO level.
   * - S2
     - medium
     - Spare flops off the chains, with D, SI and SE tied and QN open, are
       dead logic that a later netlist comparison sweeps away (64 flops in
       neither netlist). A fix that uses one would leave a state bit that no
       chain loads or unloads, and stitching it in by metal would lengthen one
       chain, flip its inversion and add two hops between leaves.
     - Every spare flop has D tied low and sits on a scan chain of its
       domain, spread so that the 16 core chains stay balanced within one
       flop (813 or 814 flops, ring chain 217). It is a sink of its domain's
       tree and is held (``dont_touch``) once the tree is built.
     - The spare check of ``make layout-check``
       (``scripts/check_floorplan.py``, count by kind and domain) and
       ``make scan-sim`` through every chain with the spares on it, on the
       release 2.0 layout, record r27.
   * - S3
     - medium
     - The hold buffer classes did not add up (3,014 + 850 + 406 + 246 =
       4,516 against 4,441 buffers, taken from two different layouts), and a
       total cap of 2,400 with at most 1,000 on scan hops left 1,400 for
       classes that held 1,427 to 1,502 and that the plan only reported, so
       the cap would fail even with every planned step done.
     - ``hold_classes.py`` counts each buffer once, by its first load, so
       that the classes add up to the total. Release 1.2's table is the
       baseline. The targets are at most 1,000 buffers on scan hops and no
       other class above its baseline, so the total falls by at least the
       cut on scan hops.
     - ``make hold-classes`` (``hold_classes.py``) on the routed netlists of
       release 1.2 (record r25) and release 2.0 (record r27).
   * - S4
     - low
     - With every spare flop on the core tree, a metal fix in the ring node
       that needs one more register bit would put a core-clock flop among
       ring-domain logic, with two unsynchronized crossings.
     - The two groups nearest the ring node carry a ``ring_clk`` flop on the
       ring tree and the ring chain. The other 62 carry ``core_clk`` flops.
     - The spare count by domain in ``make layout-check`` and the sign-off's
       ``crossings``, record r27.
   * - S5
     - low
     - The budget counted 640 spare cells for groups of twelve (768), started
       power from release 1.1's 87.2 mW rather than release 1.2's 85.9 mW,
       and said that spares do not switch, while the spare flops sit on a
       running clock.
     - 768 spare cells. Power starts from release 1.2's sign-off figure, and
       the spare flops' clock pins (about 0.3 mW) are weighed against the
       hold buffers removed from scan hops, whose inputs toggle with their
       flops in functional mode.
     - The sign-off's ``power`` on the release 2.0 layout against release
       1.2's 85.9 mW, record r27.

Release 2.1
===========

Release 2.1 mends two defects of release 2.0's RTL and is laid out anew.
Full-rate unicast could settle below full rate for good from some start
phases (T1), and ``tx_data`` carried a beat at the edge at which a core reset
drops ``tx_valid`` (T2). The mend of T1 changes the allocator, so one
reviewer who had no part in it read the first form of the cell-time frame
(specification and RTL) and ran cases through the tile's testbench. F1 to F6
come from that reading. The allocator as released has the fixes given below,
and F6 is answered by reviewing text and RTL of one commit.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - T1
     - high
     - The rotating unicast workload with start phases k = 4, 13, 0, 13, 1,
       13, 10, 1, 13, 2, 5, 10, 1, 14, 5, 11 took 279 to 311 of 375 cells per
       input from 3,000 to 9,000 cycles and 249 to 251 from 15,000 on. Each
       input and output keeps the phase of its own last grant, and nothing
       brings the phases together. Random permutation lists and forced table
       updates under full-rate multicast locked the same way.
     - Grants keep to a cell-time frame, inputs that fall a cell behind
       catch up by a service count, and an input no longer passes over a
       head whose outputs are only busy (specification, section Allocator,
       credits and ordering).
     - ``full_rate``, ``full_rate_random`` and ``table_updates`` in the
       bench, their long forms by ``make -f tools/sim.mk bench-full-rate`` at
       ``DESC_DEPTH`` 3, 4, 7 and 8, record r29.
   * - T2
     - medium
     - A core reset in the middle of a cell: at the third edge after the
       fall ``tx_valid`` is low, but ``tx_data`` holds the beat for one
       cycle, because the data register's gate opens in reset while the
       crossbar select clears at the same edge.
     - The data register loads zero in reset.
     - ``+test=resets`` checks ``tx_data`` and ``tx_sop`` in every cycle
       with ``tx_valid`` low, the reset edge included.
   * - F1
     - high
     - An input running back to back on an output off the boundary kept it
       from a waiting input for 931 cycles, since the waiting input had only
       been free since the boundary.
     - The service count (a waiting input with a lower count holds the pair
       back), and an output that ends a cell may run on to an input that has
       been waiting since the boundary.
     - The reviewer's case replayed: the two inputs alternate on the output.
       ``+test=back_to_back`` round-robin fairness.
   * - F2
     - high
     - A stream of one input to free outputs on a busy tile took 26 cycles a
       cell for good, and a cell that came a cycle after its input's stream
       ended took 25, with no contention.
     - An output that no other input's descriptors need may be taken off
       the boundary, and an input that ends a cell may run on to an idle
       output.
     - The reviewer's case replayed: 11 cycles a cell.
       ``+test=latency``.
   * - F3
     - high
     - The rotating workload from some other start vectors, and 19 of 40
       random permutation lists, stayed at 58% to 80% with the first form
       of the frame.
     - The service count, and no pass-over of a head whose outputs are only
       busy.
     - ``full_rate_random`` and its long form (64 vectors and lists) at
       ``DESC_DEPTH`` 3, 4, 7 and 8, record r29.
   * - F4
     - medium
     - A second input waiting for an output that had just ended a cell was
       held to the next boundary, leaving 13 idle beats on the output.
     - As F1: the output runs on to the waiting input.
     - The reviewer's case replayed: ``tx_sop`` 16 cycles apart.
       ``+test=back_to_back``.
   * - F5
     - low
     - The text promised the latency, the bound on falling back into the
       frame and full rate with three entries, against F1 to F3.
     - Text restated for the allocator as built.
     - This review's cases and the runs above.
   * - F6
     - low
     - The allocator changed while it was being reviewed, so text and RTL
       were read at different states.
     - Text and RTL of one commit describe the released allocator.
     - Record r29 names the commit.

Release 2.2
===========

Release 2.2 mends the allocator once more (T3). Its frame rule and service
count change, so a reviewer who had no part in the change read the new text
and RTL of commit 6927288 and ran cases through the tile's testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - T3
     - high
     - Two permutations in turn (P[0] = 2, 13, 5, 10, 6, 12, 15, 3, 14, 8, 0,
       7, 11, 9, 1, 4 and P[1] = 7, 9, 5, 6, 4, 15, 3, 12, 0, 11, 2, 14, 8,
       1, 10, 13), first beats at T + 100 + k(i), k = 15, 2, 5, 14, 15, 14,
       4, 0, 0, 0, 8, 1, 4, 15, 3, 3: inputs 0, 8, 10 and 11 took 281 or 282
       of 375 cells in every window to 99,000 cycles, also with input 7
       idle. Lists of 64 permutations with one idle input settled at 55%
       to 65% in some trials. Off-boundary hand-offs kept three phases in a
       closed group, and an idle input held the service counts at 7.
     - Off the boundary only uncontended cells and pairs that both ended a
       cell in the cycle before start. An input that holds no descriptor
       and streams nothing through two boundaries of a busy tile leaves the
       service count (specification, section Allocator, credits and
       ordering).
     - ``full_rate_ring`` and ``full_rate_ring_idle`` in the bench,
       ``full_rate_ring_long`` at ``DESC_DEPTH`` 3, 4, 7 and 8, record r32.
   * - F4
     - medium
     - Release 2.1's answer to F4 (an output that ends a cell runs on to an
       input waiting since the boundary) is one of the hand-offs that T3
       removes.
     - An output that ends a cell off the boundary while another input
       waits for it idles until the boundary, at most 15 cycles, once. Both
       are then on the frame.
     - ``+test=back_to_back`` (two inputs on one output from a quiet tile,
       16 cycles apart).

Release 2.3
===========

Release 2.3 mends a hang that release 2.2's allocator brought (T4). The
change is one term of the request stage's boundary prediction. It was
checked by the testbench runs below and was not read by a reviewer outside
the change.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - T4
     - high
     - Input 0 sends three cells to output 1 (beat 0 at T + 100, 116 and
       132), input 2 one cell to output 5 at T + 133, and inputs 3 and 4 one
       cell each to output 5 at T + 136 and T + 138. Output 5 frees up off
       the boundary just as the rest of the tile falls quiet, and the cells
       of inputs 3 and 4 never leave. The same hold follows withheld credits
       that return with no other traffic.
     - The request stage offers contended outputs in every quiet cycle as
       well as at frame count 15, so it foresees every boundary that the
       grant stage takes (specification, section Allocator, credits and
       ordering).
     - ``+test=back_to_back`` (the case above and a sweep of 64 cases),
       ``+test=credit`` (withheld credits, 32 cases), ``full_rate_lists``
       and ``full_rate_lists_long`` at ``DESC_DEPTH`` 3, 4, 7 and 8, record
       r33.

Release 2.4
===========

Release 2.4 mends the service count once more (T5). A reviewer who had no
part in the change read the first form (commit 85384b3) with its text and
ran cases through a model of the allocator with its descriptor queues behind
modelled links. The allocator bench (``make allocator-sweep``) grew out of
that model.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - T5
     - high
     - The eight permutations of ``full_rate_behind`` in turn, every input
       from T + 100, input 4 silent from T + 740 to T + 787, or starting at
       T + 148 or T + 164: every input took 299 to 301 of 375 cells in each
       window of 6,000 cycles (272 or 273 for T + 164). An input left out of
       the count held it at 0 while the others dropped, so it came back
       level with inputs several cells ahead of it.
     - A left-out input's count drops with the others, below zero down to
       -7 (specification, section Allocator, credits and ordering).
     - ``full_rate_behind`` in the bench, the paused and late lists of
       ``full_rate_lists`` and its long form, ``make allocator-sweep``.
   * - R1
     - high
     - First form, depth 8, random permutations, input 6 about 58 cycles
       late: heads of other inputs that had waited through two boundaries
       ranked with -7 and outranked it for four cell times, no count
       dropped, ten counts reached 7 and the tile settled at 77%. About one
       late or paused input in 300 to 400 at depths 6 and 8. The same
       ranking cost a multicast cell one cycle over its three cell times in
       ``+test=multicast``.
     - Every count drops when any count stands at 7, and a waiting head
       ranks as a count of 0 or by its own count where that is lower.
     - ``make allocator-sweep`` (7,800 trials at ``DESC_DEPTH`` 3 to 8),
       ``+test=multicast``.
   * - R2
     - low
     - The first form's text said that a returning input catches up. It
       cannot start more than one cell a cell time, so the others give way.
     - Text reworded.
     - None (text).
