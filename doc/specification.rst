==============================
Manganese-FE cell-switch tile
==============================

The tile ``mfe_tile`` is the switching element of the Manganese-FE fabric
element. It has 16 input links and 16 output links, each 32 bits wide at
1.1 GHz (35.2 Gb/s a link, 563 Gb/s a tile), and it moves 64-byte cells
between them. A unicast cell goes to one destination. A multicast cell names a
group, and the tile sends one copy to each output link that the group needs.
The fabric element places eight tiles for its 128 links, and the stage between
tiles is a separate block.

A cell is written once into a buffer used by a pair of input links. Its header
is looked up in a group table, its destinations are mapped onto output links, and
a descriptor waits in the queue of its input link until the allocator grants it
a set of output links. One read of the buffer then feeds all granted outputs
through a 16 x 16 crossbar. The buffer slot is freed when the last copy has
been read.

Each copy spends a credit of its output link, as a unicast cell does.
Replication that bypasses per-destination flow control lets a congested egress
keep receiving multicast at full rate and hurts the traffic around it
(Multicast Architectures in Crossbar-Based Routers, section Distributed Fabric
Replication). Because each copy counts as a cell of its own, multicast stays
under the same back-pressure as unicast.

The tile is laid out flat on the ASAP7 kit cut to seven metals (M1 to M7). It
is closed at the SS corner (0.63 V, 100 C) with 5% OCV, and hold is also
checked at FF. Ports, registers, the ring protocol and the behaviour at each
reset are specified in the document Tile interface.

Cells
=====

A cell is 16 beats of 32 bits on 16 consecutive cycles. ``rx_sop`` marks beat
0, which is the header. Beats 1 to 15 are payload, and the tile does not look at
them. The whole cell, header included, leaves the tile bit for bit as it came
in, so the sequence field reaches the egress device unchanged. The egress
device restores order across links from it.

.. list-table:: Header (beat 0)
   :header-rows: 1
   :widths: 10 14 76

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``mc``
     - 1 for a multicast cell, 0 for a unicast cell
   * - 30
     - ``epoch``
     - selects bitmap 0 or bitmap 1 of the group entry
   * - 29:19
     - ``group``
     - multicast group (0 to 2047). A unicast cell carries its destination in
       bits 22:19, and bits 29:23 must be zero.
   * - 18:8
     - ``sequence``
     - carried unchanged
   * - 7:0
     - ``check``
     - CRC-8 over bits 31:8

The check is a CRC-8 with polynomial x^8 + x^2 + x + 1 and initial value 0,
computed over bits 31:8 most significant bit first, with no final inversion.
Two examples help when writing a sender model. A multicast cell of group 300
in epoch 1 with sequence 5 has the header 0xC9600559. A unicast cell to
destination 9 with sequence 0x7FF has the header 0x004FFF6B. Note that an
all-zero word is a valid header (unicast to destination 0), so the check does
not catch a link that is stuck at zero while ``rx_sop`` is asserted.

Each group entry holds two bitmaps of 16 destinations. The control software
rewrites the bitmap of the idle epoch and then switches the epoch bit in the
traffic, so all stages of the fabric change tables on the same cell.

Flow control is by credit, one credit per cell. Each input link has eight
buffer slots, and its sender starts with eight credits. Each output link starts
with eight credits (``OUT_CREDITS``, the size of the downstream buffer). The
link timing and the credit rules are in the Tile interface, section Links.

Units
=====

The easiest way into the design is to follow one cell. Take a multicast cell
on input link 5 with group 300 in epoch 1. Link receive 5 registers beat 0,
takes a free slot (say slot 2) from its 8-bit free mask and starts packing beat
pairs into 64-bit words. Word ``w`` holds beat ``2w`` in bits 31:0 and beat
``2w+1`` in bits 63:32, and it is written to buffer macro 2 (links 4 and 5) at
address {1, 2, ``w``}, that is {link bit 0, slot, word}.

Meanwhile the header wins lookup arbitration. Group 300 is 0b100101100, so the
lookup reads half 0 (group bit 0) of word 37 (bits 10:3) in bank 2 (bits 2:1)
and picks bitmap 1. The bitmap of half ``h`` and epoch ``e`` sits in bits
``[16*(2h+e) +: 16]`` of the table word, here bits 31:16, and bit ``d`` of a
bitmap stands for destination ``d``. Say the bitmap holds destinations 3 and
12. Link choice maps each destination onto the reachable output link with the
most credits (at reset, destination ``d`` reaches only link ``d``), and the
descriptor {slot 2, outputs 3 and 12} enters the queue of link 5. When outputs 3 and 12 are free
and have credits, the allocator grants both at once. Read stream 5 reads slot
2 word by word and sends each beat to both outputs through the crossbar. After
word 7 has been read the slot returns to the free mask, and ``rx_credit[5]``
pulses once.

======================  =====  ==================================================
Unit                    Count  Function
======================  =====  ==================================================
link receive            16     input register, header check, beat count, slot
                               allocation from an 8-slot free mask, gearbox of
                               two beats into a word, valid-word count per slot,
                               pending-header FIFO, credit return through a
                               pending-credit counter
cell buffer             8      one 1R1W 128 x 64 macro per link pair, write mask
                               tied on
buffer write port       8      alternates the words of its two links into the
                               one write port, with a one-word skid per link
lookup                  1      16:1 round-robin over links with a waiting header
                               and a free descriptor entry, one lookup a cycle,
                               table read for multicast, decode for unicast
group table             4      single-port 256 x 64 macros (banks). A word holds
                               both bitmaps of two groups, with half = group bit
                               0, bank = group bits 2:1, word = group bits 10:3.
table update engine     1      register reads and masked writes of the table,
                               done as read, merge, write
link choice             1      16 x 16 reachability map in flops, and for each
                               destination the reachable link with most credits
descriptor queue        16     ``DESC_DEPTH`` entries of {slot, residual output
                               bitmap} in arrival order
allocator               1      one request per input, round-robin grant per
                               output in a cell-time frame, output credit
                               counters and their marks
read stream             16     reads a granted cell once, a word every other
                               cycle, and sends each beat to all granted outputs
crossbar                1      16 x 16, 32 bits, each output holding one stream
                               for 16 beats
link transmit           16     output register, ``tx_sop``, credit input
register block          1      registers, error counters, core side of the ring
                               crossing
ring node               1      passes ring frames on and executes this tile's
                               requests
======================  =====  ==================================================

The RTL splits these into four units on the top level. ``mfe_ingress`` holds
link receive, the buffer write ports, the lookup, the group table, the update
engine and link choice. ``mfe_egress`` holds the descriptor queues, the
allocator, the read streams, the crossbar and link transmit. ``mfe_regs`` is
the register block and ``mfe_ring_node`` the ring node. The SRAMs, the clock
gates and the synchronizers are used only through their wrappers
(``mfe_sram_1r1w_128x64``, ``mfe_sram_1p_256x64``, ``mfe_clock_gate``,
``mfe_sync`` and ``mfe_reset_sync``).

The boundary between ingress and egress is worth knowing. The ingress drives
one descriptor a cycle at most (``desc_valid``, ``desc_link``, ``desc_slot``,
``desc_outputs``) in the cycle before edge 4, and ``desc_outputs`` always
holds a link. The egress returns ``desc_release`` when a descriptor leaves its queue
and ``slot_free_valid`` with ``slot_free_index`` when the last stream of a cell
has read word 7. The ingress counts the descriptor entries it has reserved per
link, so the egress queue cannot overflow. ``slot_word_count`` tells each
stream how many words of the current cell a slot holds, and ``credit_count``
gives link choice the output credit counts. The register block reaches the
allocator's credit status through ``credit_select`` (the output) and
``credit_write``, and ``credit_status`` brings back its count and mark
(section Credit status).

Pipeline and latency
====================

The uncontended path of beat 0 is counted in core cycles from the cycle in
which beat 0 is at the ``rx_`` pins. The requirements allow 12 cycles, and the
design takes 11. The spare cycle is kept for a crossbar stage in case
placement needs one.

====  =====================================  ====================================
Edge  Register or macro                      Work in the cycle before the edge
====  =====================================  ====================================
1     input register                         none
2     lookup register (winning header,       lookup arbitration, with the header
      bank reservation applied)              check beside it
3     group table samples the address        address wires to the macro pins
4     descriptor written                     table read, epoch and half select
                                             (unicast: decode), destinations to
                                             links through link choice
5     request register                       input side of the allocator:
                                             predicted availability, oldest
                                             eligible descriptor, request
                                             vector, service-count filter
6     grant register, credit counters        output round-robin with exact
                                             availability, credit decrement
7     buffer macro samples the read address  read address select
8     read data register                     macro read
9     phase register                         holds a stream that read one cycle
                                             early
10    stream beat register                   half-word select
11    output register                        crossbar wires and 16:1 select
====  =====================================  ====================================

Each buffer macro reads one word a cycle, and its two streams take alternate
cycles (link ``2p`` on even cycles and ``2p+1`` on odd ones). A stream granted
on the wrong parity reads one cycle later. The phase register holds the early
case for one cycle, so beat 0 of each stream reaches its output register a
fixed five edges after the grant, and output cells do not overlap or leave gaps.

An output link can be granted again 16 cycles after its last grant, so
back-to-back cells leave with no idle beat. Word 0 is written at edge 4 at the
latest and read at edge 7 at the earliest, and word ``w`` two cycles later for
each step of ``w`` on both sides. A cut-through read therefore cannot overtake
the write.

Allocator, credits and ordering
===============================

Each input presents one request a cycle. It names the oldest descriptor that
has an output in its residual bitmap that will be free and credited in the
grant cycle, and it asks for all such outputs of that cell. An output that an
older descriptor of the same input still needs is left out of the request.
Because the request is registered a cycle ahead of the grant, it is formed from
availability predicted for the grant cycle. An output counts as free when its
16-cycle busy count ends by then, and an input's stream counts as idle when 16
cycles have passed since its own last grant.

Each output arbiter grants one requesting input round-robin, masked by exact
availability in the grant cycle. The output must be free, its credit count must
be above zero, and the input's stream must be idle. Grant, credit decrement and
availability form one loop of one cycle, as the requirements fix it, and only
the 16 output arbiters and the counters sit in it. An input may win several
outputs in one cycle, always for the same cell, and one read of the cell feeds
them all. Granted outputs leave the residual bitmap. A descriptor leaves its
queue when its bitmap is empty, and its slot is freed when the last stream has
read word 7.

Grants keep to a common frame of one cell time. A 4-bit count in the allocator
marks every sixteenth cycle as a boundary. At a boundary any free output can
grant any idle input. Between boundaries an output and an input can only
start a cell together in two cases:

* no descriptor of another input needs the output, so a cell that meets no
  contention leaves at once and the latency stays at 11 cycles
* both of them ended a cell in the cycle before, so a pair that runs back to
  back keeps its step

Any other pair waits for the next boundary. A reserved output (below) grants
its holder whatever the frame. While the tile is quiet (every output free and
every stream idle) each cycle is a boundary. For two cell times after a quiet
spell, or until a grant falls on a boundary, each grant moves the next
boundary to 16 cycles after it, so that the first cells of a burst, which
arrive over up to two cell times, line up behind the last of them.

The request stage offers an output that several inputs need only for a
boundary, so it must foresee every boundary that the grant stage will take.
A boundary follows a quiet cycle without a grant, or a cycle in which the
frame count is 15. The request stage therefore offers such outputs in every
quiet cycle and whenever the count is 15, and cells that wait for an output
get it at the next boundary in a quiet spell, while the frame settles and in
the steady frame alike. Where a grant in the same cycle moves the boundary,
the offer lapses for that cycle and the cells wait for the boundary that
follows. The offer cannot wait for the grant to be known, because the
request is registered a cycle ahead of it.

The frame is what keeps full rate. Each input and each output is busy for
exactly 16 cycles after a grant, so it keeps the phase (cycle mod 16) of its
last grant. An output is only served back to back when the input that needs
it next frees up in the same cycle, and under uniform unicast every input
visits every output, so that holds only when all inputs and outputs share one
phase. Without a frame the phases drift and never merge, and the tile can
settle well below full rate. With the frame, an input or output leaves the
boundary's phase only through an uncontended cell or a reservation, and it
keeps an off-boundary phase only while it is taken up in the very cycle in
which it frees up. Once it waits, it waits for the next boundary, at most 15
cycles, and from then on it starts cells on the boundary for as long as it
meets contention. Under contention, then, phases only ever merge into the
boundary's. The cost of this rule is that an output that ends a cell off the
boundary while another input waits for it stays idle until the boundary, at
most 15 cycles, once.

Inputs can also fall out of step by whole cells. Under permutation lists
(every output wanted once per cell time) an input that is one cell ahead of
the others collides in every cell time. Each input therefore counts the cells
it has started since the tile was last quiet (-7 to 7). Whenever the count of
every input that sends is above zero, and whenever any count stands at 7, all
counts drop by one (none below -7), so the counts keep their differences up
to a spread of 14. In the request stage, where several inputs ask for one
output, only those with the lowest count keep that request, so an input that
is ahead gives way and the tile falls back into step. An input that has held
no descriptor and streamed nothing through two boundaries of a busy tile does
not send, and it is left out of the first condition, because an idle link
would otherwise hold every drop off. Its count still drops with the others,
below zero. When it sends again it keeps its requests against the inputs that
kept sending, and they give way to it until their counts have come down to
its own. For example, an input that pauses for three cell times comes back
with a count about three below the others. The range of the count bounds how
far an input can fall behind and still be brought back into step. The tile
is brought back from up to six cells (a pause or a late start of up to 96
cycles) at every ``DESC_DEPTH``. From seven cells on some lists stay below
full rate, and from eight cells on most do.

An input whose oldest descriptor has waited through two boundaries ranks as
a count of 0, or by its own count where that is lower, so the count cannot
starve a cell. An input that keeps ranking ahead of it raises its own count
with every cell it starts, while the waiting input starts none and the drops
lower every count alike. For the same reason an output that ends a cell is
offered to every input in the request stage. A waiting input with a lower
count then holds back a pair that would otherwise keep the output, and takes
the output at the boundary. Round-robin decides among the inputs that keep their request.

An input may pass over its oldest descriptor without limit while none of the
outputs that the descriptor still needs has a credit, so a stalled destination
does not block the others. This holds while the input has a free descriptor
entry. When all ``DESC_DEPTH`` entries wait on outputs without credit, the
link's later cells wait in their slots until one of those outputs gets a
credit back. While some output that the oldest descriptor needs has a credit,
the input requests only for that descriptor, also when the output is busy or
held back by the frame. An output reserved for another input counts as
without credit, as the reservation paragraph below says. An input that waits
on its head meets the head's output at the next boundary at the latest. It
gets the output there unless another input with a lower count, or one whose
head has waited longer, asks for it too. A head that has waited through two
boundaries ranks at least with a count of 0, so every cell is served. Passing over a head whose
outputs are only busy would let an input that lost a collision at a boundary
start a younger cell off the frame on an output that nobody took, and inputs
would then not settle on distinct outputs after a disturbance.

The unlimited pass-over has a hazard of its own. While the oldest descriptor's
output has no credit, its input keeps starting younger cells, so its stream is
busy in the cycle in which a credit comes back, and the output gives the credit
to an input whose stream is idle. With credits returned one at a time this can
repeat without end (finding R12 of the Design review). Each output therefore
keeps a credit reservation, a registered one-hot set of inputs. While the
output has no credit and no reservation, it is reserved for one input whose
oldest descriptor needs it, picked round-robin after the last holder. A
reserved output grants only its holder, both in the exact mask at the grant
and in the other inputs' request stage, where it counts as out of credits. The
reservation ends when the output grants the holder, or when the holder's
oldest descriptor no longer needs the output. When the credit comes back the
output waits for the holder's stream, at most one cell time, and the holder's
oldest descriptor then wins its request because it is the oldest with an
available output. The reservation is read from a flop at the grant, so the
one-cycle credit loop gains only one gate input. An output that has credits is
never reserved, so full-rate traffic within its credits is not affected.

A link has eight slots and eight credits but only ``DESC_DEPTH`` descriptor
entries. A header waits in the pending-header FIFO of its link until the
lookup serves it. The lookup serves a link only when the link has a free
descriptor entry, and reserves the entry at arbitration. The FIFO has eight
entries at every ``DESC_DEPTH``. Each waiting header holds a slot, so the FIFO
cannot overflow, and no cell inside its credits is dropped for lack of room.
Fewer entries are not enough. At full rate the lookup is busy in every cycle,
and each table update that reserves a bank takes a lookup cycle away, so
headers that do have a free descriptor entry back up behind the lookup
(finding R11 of the Design review).

Freed slots return to the free mask, and each link has a pending-credit counter
(0 to 8). Two slots of one link can be freed in one cycle (the last beat of a
dropped cell and the last read of another cell), while ``rx_credit`` carries
one pulse a cycle, so the counter sends the second pulse a cycle later.
``rx_credit`` goes high two cycles after the cycle in which a slot is freed.

Cells from one input to one output link leave in arrival order. This holds
because an input asks for an output only on behalf of its oldest descriptor
that still needs it, and an output serves one cell at a time. Order between
different inputs, and between the copies of one cell on different outputs, is
not kept.

Link choice refreshes its best link per destination every cycle from credit
counts that are two cycles old. It does not count cells that are assigned to a
link but not yet granted. Ties go by a rank, the link number XOR a free-running
counter, so that of two links with equal credits each wins in half of the
cycles. A destination with no reachable link is removed from the cell.
Two destinations that choose the same link give one copy on it.

Credit status
-------------

The ``CREDIT`` registers at 0x1300 to 0x130F (Tile interface, section Credit
status) let the chip's control software tell an output whose link partner has
stopped returning credits from one that is only busy. Each register shows the
output's credit count and its mark, the lowest count since the last write to
the register or the core reset.

The count field is the allocator's credit counter itself. Link choice keeps
its own registered copy of the counts, but that copy resets to 0, so a mark
fed from it would read 0 after every core reset. Each output has a 4-bit mark
register beside its counter, reset to 8 like the counter. At each edge it
takes the lower of itself and the counter, and a write to the output's
``CREDIT`` loads it with the counter instead. The read takes the lower of the
mark register and the counter, so that the history includes the count that
the read returns and the mark never reads above the count. No logic joins the
credit loop (grant, count and availability in one cycle). The marks, their
compares and the 16:1 read multiplexer only add loads to the counters.

The register block sends the address nibble and a write strobe to the
allocator, and 8 bits of count and mark come back, instead of 128 wires from
the marks to the register block. The register block's ordinary response logic
answers a ``CREDIT`` address ``BAD_ADDRESS`` with data 0. Nine flops beside
the response registers (``core_response_credit`` and
``core_response_credit_hit``) are loaded at the same edge, and the ring node
puts ``OK`` and the count and mark into the response in place of the ordinary
status and data. This form comes from release 1.2, where it left the response
cones of the other registers on release 1.1's layout as they were. With the
read multiplexer extended instead, synthesis rebuilt the whole response cone,
and release 1.2 would have added about 800 cells to that layout before any
hold buffer (record r21).

A write restarts the history whatever its mask and data, so a ``CREDIT``
write that runs twice after a core reset is as harmless as a counter clear
that runs twice.

Table updates
-------------

The update engine uses a bank in a cycle when the lookup leaves that bank idle.
After 16 cycles of waiting it reserves its bank for one cycle for the read and
again for the write, through a mask registered a cycle ahead, so that
multicast traffic on one bank cannot starve the ring. An update therefore
takes at most 39 core cycles from the register block's request to its
completion. Each forced update takes
two cycles from the lookup. At full load on one bank these cycles are not made
up until the load falls, so the senders see them as a short stall of their
credits.

Sizes and margins
=================

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay of the tree does not consume them. The SRAMs have typical views
only, and their arcs are derated by 10%. The figures below take about 80 ps
clock to output and 30 ps setup for an LVT scan flop at SS.

==================================  ========  ===============================
Budget                              Figure    Derivation
==================================  ========  ===============================
period                              909 ps    1 / 1.1 GHz
setup uncertainty                   27.3 ps   3% of the period (hold 8 ps)
logic and wire, flop to flop        770 ps    909 - 27.3 - 80 - 30, before
                                              the 5% derate
input pin to input register         410 ps    909 - 410 input delay - 27.3
                                              - 30 setup - 30 port skew
output register to output pin       320 ps    909 - 455 output delay - 27.3
                                              - 30 port skew - 80
SRAM clock to data                  240 ps    218 ps typical + 10%
table read to descriptor, edge 4    610 ps    909 - 27.3 - 240 - 30, for the
                                              selects, link choice and 40 to
                                              60 um of wire to the queues
ring ports                          5.7 ns    10 - 4.0 port delay - 0.3
==================================  ========  ===============================

All figures but the period, the uncertainty and the SRAM arc are approximate.

The tightest core path is lookup arbitration (edge 1 to 2), which runs from
the input registers in the west strip to the lookup register beside the table
macros. With the arbiter in the centre and the address select in the same
cycle it came to about 1,025 ps, so arbitration now ends in a register at the
macros' pin edge and the address travels in the next cycle. Its slack is
checked on the table address pins after placement.

After routing, a repair stage fixes setup and then hold at SS and FF on
extracted wires, with a hold margin of 2.5 ps. ``make hold-correlation``
compares the flow's hold at FF with the sign-off's endpoint by endpoint on
each build and fails where the sign-off reads lower by more than the margin.
One build of release 2.0 read up to 1.74 ps lower (record r27), so the margin
is 2.5 ps. A larger margin only pads endpoints that already meet hold.

Cells and area
--------------

The plan estimated the logic before the RTL was written. It expected about
11,500 flops at ``DESC_DEPTH`` 4, as SDFHx1 scan flops of 0.36 um2 about
4,200 um2, and about 38,500 other cells at an average of 0.07 um2, so about
50,000 cells and 7,000 um2. The first synthesis of the full RTL measured more
at every legal depth (run record Synthesis at three descriptor depths).

=====================  ========  ======  ===================
Source                 Cells     Flops   Cell area (um2)
=====================  ========  ======  ===================
plan, depth 4          50,000    11,500  7,000 (scan flops)
first synthesis, 3     57,072    12,822  8,197
first synthesis, 4     59,781    13,158  8,510
first synthesis, 8     67,957    14,454  9,579
=====================  ========  ======  ===================

Synthesis counts each flop at its plain size (DFFHQNx1). The scan flop that
replaces it is 0.27 um (five sites) wider, so it adds 0.073 um2. With
that added, the floorplan stage of the depth-3 placement measured 9,131.8 um2
of standard cells, which is the figure the outline is built from (section
Floorplan). Most of the growth over the plan comes from the pending-header
FIFO, which has eight entries at every depth (finding R11 of the Design
review), about 1,100 flops more than the plan at depth 4. The 98 clock gates
and the registered request path add the rest. Each step of ``DESC_DEPTH``
adds one 19-bit descriptor entry per link, about 330 flops and 2,000 to
2,700 cells.

The credit reservation (section Allocator, credits and ordering) added about
4,000 cells at depth 3. The RTL frozen at commit ca21059 synthesizes to
61,071 standard cells (run r05) with 13,094 flops. Every count is well under
the specification's ceiling of 100,000 cells.

The final RTL, with the two reset flops of finding R13 and the SRAM clock
gates, synthesizes to 60,357 standard cells with 13,098 flops and 118 clock
gates. The routed layout of release 1.1 (record r19) adds the clock tree,
the port buffers, timing repair and 4,441 hold buffers, for 15,629 um2 of
cells and macros, 51% of the frozen core of 207.36 x 147.96 um in a die of
211.68 x 152.28 um. The hold buffers were 23,085 and the utilization 57%
before hold repair was set to the margins that extraction supports
(record r13).

With the credit status (64 marks and nine response flops), the RTL
synthesizes to 60,402 standard cells (record r23). Release 1.2 added this
function as an ECO on release 1.1's routed layout, and release 2.0 has it in
the RTL and builds a new layout. Release 1.1 holds no spare cells, so release
1.2 added 766 cells at free sites (614 for the function, 35 buffers of the
setup and slew repair and 117 hold buffers), removed 25, rerouted 2,128 nets
and moved or resized no cell of release 1.1 (record r22). Utilization rose
from 50.9% to 51.2% of the core.

Release 2.0 adds 768 spare cells (section Spare cells). A group takes
5.35 um of row (1.44 um2), so the 64 groups take 92 um2, 0.3% of the core.

Release 2.1's allocator, with the cell-time frame, the service counts and
the test of which outputs several inputs need (section Allocator, credits and
ordering), synthesizes to 67,105 standard cells with 13,294 flops (record
r30), 6,703 cells more than release 2.0. Release 2.2 changes only the
frame's rule off the boundary and the service count, and synthesizes to
67,543 cells with the same 13,294 flops (record r32). Release 2.3 changes
only the request stage's view of the boundary after a quiet cycle and
synthesizes to 65,906 cells with the same flops (record r33). Release 2.4
gives each service count a sign bit and ranks 14 levels instead of 7, and
synthesizes to 69,017 cells (68,911 by the sign-off's count) with 13,310
flops (record r35).

Credits and buffers
-------------------

On an idle tile a slot is held from beat 0 (edge 1) until word 7 has been read
at edge 21 or 22, and its credit leaves about two cycles later, so a slot
turns over in about 24 cycles. At full rate a link needs a new slot every 16
cycles, and eight slots cover 128 cycles. The sender can therefore take up to
about 100 cycles from an ``rx_credit`` pulse to the beat 0 that uses it, less
any time its cells wait for a grant, before the link falls below full rate.

An output copy is granted five cycles before its beat 0 leaves. Eight output
credits cover 128 cycles at one cell per 16 cycles, so the egress device must
return a credit within about 120 cycles after beat 0 to keep its link at full
rate. A downstream tile of this design returns it in about 24 cycles when
uncontended.

Descriptor depth
----------------

At full rate the lookup is busy in each cycle (16 links, one header each 16
cycles), so the round-robin makes a header wait at most 15 cycles. A cell
that meets contention starts on a frame boundary (section Allocator, credits
and ordering), so it waits up to 15 cycles for the boundary after its
descriptor is written, and a cell that loses a collision there waits one cell
time more. Two entries cover a cell waiting for its boundary while the next
header is reserved, and the third covers a cell that lost a collision, so
that its input still takes the next arrival. Above eight nothing is gained,
since a link cannot hold more than eight cells.

We build ``DESC_DEPTH`` 3. It is the legal depth whose cell count at the
first synthesis (57,072) comes nearest the planned 50,000, where depth 4 gave
59,781 and depth 8 gave 67,957. The full-rate runs of the testbench (section
Verification) pass at depths 3, 4, 7 and 8.

Drops and errors
================

+------------------------------------+---------------------+----------------------------------+
| Case                               | Counter             | What happens                     |
+====================================+=====================+==================================+
| header check fails                 | ``ERR_HEADER``      | cell dropped, slot freed after   |
|                                    |                     | its last beat                    |
+------------------------------------+---------------------+----------------------------------+
| unicast cell with bits 29:23 not   | ``ERR_DESTINATION`` | cell dropped, slot freed after   |
| zero                               |                     | its last beat                    |
+------------------------------------+---------------------+----------------------------------+
| destination with no reachable link | ``ERR_UNREACHABLE`` | destination removed from the     |
|                                    |                     | cell                             |
+------------------------------------+---------------------+----------------------------------+
| empty link set (empty bitmap, or   | ``ERR_EMPTY``       | cell dropped, slot freed after   |
| no destination reachable)          |                     | its last beat                    |
+------------------------------------+---------------------+----------------------------------+
| header with no free slot (sender   | ``ERR_OVERRUN``     | whole cell dropped, no slot      |
| over its credits)                  |                     | used, no credit returned         |
+------------------------------------+---------------------+----------------------------------+
| valid gap or new ``rx_sop`` inside | ``ERR_FRAMING``     | cell ended early, see below      |
| a cell                             |                     |                                  |
+------------------------------------+---------------------+----------------------------------+

The checks are made in the order of the table, and a cell that fails one is
not checked further, except that a cut always counts in ``ERR_FRAMING``, so a
cut cell with a faulty header counts in both. A cell that loses all its destinations as unreachable is
counted in both ``ERR_UNREACHABLE`` and ``ERR_EMPTY``. A dropped cell gets no
descriptor, but its words are still written into its slot, which is harmless
because no stream reads them. A beat with ``rx_valid`` high outside a cell, and
the beats that follow an overrun header, are ignored and not counted. The
events are registered before they reach the counters, so a counter moves one
cycle after the decision that it counts.

A cell that is cut by a gap or a new ``rx_sop`` is dropped if its descriptor
has not been written when the cut is seen. On an idle tile this is the case
for a cut at beat 1 or 2 (the first missing beat). A cut at beat 3 is seen at
edge 4, together with the descriptor, so the cell is sent with a valid-word
count of 1 (word 0, beats 0 and 1), and its other seven words go out as zero.
Under load a lookup can come later than the cut, and the cell is then dropped
whatever the beat. A cell whose cut is seen before its descriptor is written
counts in neither ``ERR_UNREACHABLE`` nor ``ERR_EMPTY``. A cell cut after its descriptor is written is still sent
in full length. Its stream sends a zero word for each word index at or
above the slot's valid-word count, so the egress device's payload check rejects
it. The count restarts at zero when a slot is given to a new cell, so a stream
cannot send the words of the slot's previous cell.

Register ring and resets
========================

The register ring runs on ``ring_clk`` at 100 MHz and visits the eight tiles
of the fabric element. Its controller keeps one request outstanding at a time.
The ring node passes frames for other tiles on in one ring cycle, takes a
request for this tile off the ring, hands it to the core domain and answers it
with one response frame. The frame format, the register map and the status
codes are in the Tile interface. Each node answers only the requests addressed
to it, so tiles can be added without a central decoder (Wire-Speed Multicast
Switching Fabric, section Register system).

The map holds the group bitmaps, the reachability map, saturating error
counters and the output credit status. No read has a side effect, and a
masked write applied twice gives the same result, so any request can safely
run twice. The response to a table
write is sent after the write has landed. A counter clear and an event of that
counter in the same cycle leave the counter holding that cycle's events, so no
event is lost.

The crossing into the core is a four-phase level handshake on held data,
given in the Tile interface, section Ring-to-core crossing. We chose level
signalling over a toggle because each side can then be reset alone. Each side
resets only its own flops, and the held data has no reset, so it is stable
whenever its control signal can be seen high.

Each clock domain has its own reset synchronizer. Its first two flops are
cleared by the pin and release on the second edge after it rises. Two plain
flops follow them, and only their output resets the logic, which uses it
synchronously because ASAP7 has no scan flop with an asynchronous reset. The
enable of each clock gate is ORed with that output, so that gated registers
see edges during reset.

The plain flops are there because the cleared flops fall at any point in the
cycle. Without them, the falling reset would reach some flops of a table
write just before a clock edge and others just after it, and the macro could
write the merged word at a partly cleared address with its enable still set.
The group table survives a core reset, so the wrong group would keep a wrong
bitmap. Static timing cannot time that edge, because it has no relation to
the clock, and a simulation without delays resets every flop on one edge. With
the plain flops the logic enters reset on a clock edge, two edges after the
pin falls, and leaves it four edges after the pin rises. A reset pulse of any
width still resets the domain, because the cleared flops stay low until the
second edge after the pin rises. The check that no flop but the first plain
flop is reached from the cleared flops is ``make reset-tree`` (section
Verification).

A core reset alone clears all core state except the SRAMs. Cells in flight are
lost, an output in mid-cell stops, and the output's link partner is reset with
it, as are the input senders. The reachability map returns to its identity
value, the counters to zero, and all credit counts to eight. The group table
keeps its contents. While the core is in reset the ring node answers requests
for this tile with the status ``CORE_RESET``. A request already raised when the
core reset comes is executed once the reset ends and answered once.

After its reset the register block takes no request for 32 core cycles. The
ring node samples the response registers two ring edges after it has caught
an acknowledge, and a core reset can drop that acknowledge in between. If the
core executed the still-raised request at once after its reset, it could
rewrite the response registers while the ring node reads them. The 32 cycles
(29 ns) cover the ring node's read, and the response registers have no clock
gate, because a gate opened by the reset would load them too.

A ring reset alone clears the ring node and drops its pending request without
a response. The core finishes a request that it has already seen and then
returns to idle. When the core sees the synchronized request fall before it
has finished (a withdrawn request), it completes the access but raises no
acknowledge. Without this rule the acknowledge of an old access could answer
the ring's next request after a short ring reset. The rule holds for a ring
reset of any width, so no minimum pulse width is asked of ``ring_rst_n``. Cells are not affected. The cycles in which each port takes
its first transfer after a reset are given in the Tile interface, section
Resets.

Clocking
========

=====================  ======  ==============================================
Clock                  Period  Use
=====================  ======  ==============================================
``core_clk``           909 ps  everything but the ring node, setup uncertainty
                               27.3 ps, hold 8 ps
``ring_clk``           10 ns   ring node, asynchronous to ``core_clk``, setup
                               uncertainty 300 ps
both, mode ``shift``   10 ns   scan shift
=====================  ======  ==============================================

Eight signals cross between the domains. ``ring_request``, ``core_ack`` and
the core's synchronized reset (the ring node's core-in-reset flag) pass
through ``mfe_sync``. ``ring_request_frame``, ``core_response_status``,
``core_response_data``, ``core_response_credit_hit`` and
``core_response_credit`` are held and are sampled only after their control
signal has been synchronized. All paths between the two clocks are bound to
909 ps with clock latency ignored, and their hold checks are dropped. The core
first uses the frame two core edges after the earliest edge that can see the
request, so the bound leaves a full period of margin. The reset pins are
asynchronous and bound in the same way.

``core_clk`` enters within 10 um of the south-west corner. A scripted trunk
runs from an entry buffer at the pin to a buffer at the core centre, and one
H-tree level of four SLVT buffers feeds the quadrant taps. The trunk and the
H-tree are routed on M6 and M7 at double width and spacing. The tree builder
then grows the leaf clusters under each tap, with the trunk, the taps and the
pin's net held, so that it adds no root buffer of its own. A tap that falls
beside a macro moves 6 um clear of its halo.

Each SRAM clock pin has a clock gate of its own, enabled by the enable of its
port (both ports of a buffer macro, the single port of a table macro) and
opened by ``scan_en`` for shift. The macros hold their read data while their
port is idle, so the gates change no result, and the sign-off counts
1.345 pJ for every macro clock edge. In the workload the table macros are not
read at all and the buffer macros' ports are idle 15% of the time. The tree
builder would put these gates at the leaves, and the SRAMs would then be
clocked after the registers that drive their inputs, which need 50 ps of
hold at every corner. So the gates are held apart while the builder runs,
sized up to ICGx5 beside their macro's clock pin, and fed from the nearest
H-tree tap through one buffer per tap. The SRAMs are then clocked about as
early as the earliest registers (record r14), which takes the hold need of
their inputs off the hold repair.

Clock buffers and the SRAM clock gates draw tens of times the current of a
logic cell, and the M1 rails are the most resistive part of the supply. Each
one is therefore centred between neighbouring M7 straps of the two nets,
where the rails meet their stacks, and none sits on the last 3.3 um of a
rail at a macro's pin side, where the stacks are left out. The SRAM clock
gates stand just past that keep-off, 6.5 um from their clock pins. Flops, clock gates and the leaf buffers
are LVT, and SLVT is allowed on the trunk and tap buffers.

The insertion delay must stay within 350 ps and the skew within 80 ps. The
plan aimed at 320 ps after clock tree synthesis. Our own script measures both
at SS on the routed layout, SRAM clock pins included, and the README's
targets table gives the figures of the current release. The input and output registers are kept
close to their mean arrival because the port budgets count from it.
``ring_clk`` has a small tree of its own in the north.

Floorplan
=========

The outline comes from the measured cell area at 48% starting utilization,
which the crossbar's wiring asks for, and an aspect ratio of 1.4:1. Flops
are counted at their scan size, and the macros take 5,056.1 um2 (four 16.72 x
42.0 um table macros and eight 8.36 x 33.6 um buffer macros). The height is
rounded so that the table row spans whole rows plus whole steps of the
2.16 um macro grid, and the width is rounded up to the grid. At depth 4 this
gave a core of 207.36 x 147.96 um (run r02-d4).

The outline is frozen with the RTL at that size, so later netlists keep the
chip's slot. The core is 207.36 x 147.96 um (30,681 um2, 1.40:1), set in the
flow settings as ``frozen_core_size``, and the frozen netlist starts at about
50% (run r05). A margin of 2.16 um on each side makes the die 211.68 x
152.28 um.

The plan's estimate, made before the RTL from 50,000 cells and about
7,000 um2 of logic, was a core of 188 x 134 um. The measured logic is about
30% larger (section Cells and area).

=================  ============================================================
Region             Contents
=================  ============================================================
west strip, 30 um  link receive 0 to 15 in pin order, north to south
centre west        the eight buffer macros in two rows of four (pairs 0 to 3
                   north, 4 to 7 south), with write and read logic in the
                   channel east of each macro
centre             lookup, link choice, descriptor queues, allocator and credit
                   counters
north centre       the four table macros in a row on the north edge, with the
                   ring node and the register block beside them
east strip, 25 um  crossbar output selects and link transmit 0 to 15 in pin
                   order, north to south
=================  ============================================================

Both macros have their pins on the west side in R0. The buffer macros are
mirrored so that their pins face east into their channels. Each column takes
8.36 um of macro and an 18.36 um channel (14 um of rows and the two halos).
The first column starts 30.0 um east of the core's west edge, and each column
is moved east by whole sites until its M4 pins sit on the M5 tracks as the
first column's do. The south row sits 12.96 um and the north row 60.48 um
above the core's south edge, which leaves about 13, 14 and 12 um of rows
below, between and above the two rows. The table macros form two facing pairs whose pins share one
channel of 18.36 um, where the lookup register and the address drivers of the
two banks sit. The row is 103.66 um wide, centred, and 42.12 um tall
(156 rows) against the north edge. Macro corners lie on a 2.16 um grid, which
is eight rows and 45 M4 tracks, so the macros' M4 pins land on tracks. The
halos are 2.16 um at the sides and 1.08 um above and below.

=====  ======  =====  =======================================================
Edge   Layer   Pins   Ports
=====  ======  =====  =======================================================
west   M4      560    ``rx_valid``, ``rx_sop``, ``rx_data``, ``rx_credit``,
                      link 0 at the north end, each link in its own
                      sixteenth of the edge
east   M4      560    ``tx_valid``, ``tx_sop``, ``tx_data``, ``tx_credit``,
                      link 0 at the north end, as on the west edge
north  M5      135    ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
                      ``ring_out_data``, ``tile_id``, ``ring_clk``,
                      ``ring_rst_n``, over the table row
south  M5      38     ``core_clk`` and ``core_rst_n`` within 10 um of the
                      south-west corner, ``scan_en``, ``test_mode``,
                      ``scan_in``, ``scan_out`` at least 20 um from the
                      corners
=====  ======  =====  =======================================================

The link pins share the core's height of 147.96 um, about 3,080 M4 tracks, so
the 560 pins of a side use about one track in five, and each link has about
9.2 um of edge for its 35 pins. The plan also allowed M6 and M7 for pins. We
dropped them because the straps on those layers reach the die edge and shut
in the pins placed among them.

Power grid
----------

The grid is made of M1 rails along the rows and straps on M6 (horizontal) and
M7 (vertical). Each layer's straps may take at most 30% of its tracks,
counted over the whole die, so the straps are spent where the current is.

=====  ========  ============================  =================================
Layer  Width     Pitch                         Placement
=====  ========  ============================  =================================
M1     0.018 um  every row (0.27 um)           on the cell rails
M6     0.288 um  3.78 um per net, VDD and      centred on a rail of its own
                 VSS 1.89 um apart             net, stopped at the macro halos
M7     0.544 um  4.32 um per net from the      to the die edge, nets
                 core's west edge to 4 um      alternating; a VDD and VSS pair
                 past the last buffer macro    1.44 um apart at a quarter and
                 column, 11.52 um from x =     three quarters of buffer macro
                 170 to 184 um, 5.76 um        columns 0 and 3, three pairs
                 elsewhere                     evenly spaced over columns 1
                                               and 2
M7     0.16 um   one pair at each rail end     VSS 0.30 um and VDD 0.75 um
                 that must be tied             outside each macro's back halo
                                               and inside the core's west and
                                               east edges
M6     0.16 um   1.536 um per net, on every    over each macro's M4 supply
                 other M4 supply pin           pins of the same net
M5     0.12 um   1.045 um per net              over each macro, tying its M4
                                               pins to its M6 straps
=====  ========  ============================  =================================

The rails are tied to M7 by via stacks, and each core M6 strap joins the
stack of its net wherever it crosses an M7 strap of that net. Half the M6
pitch is an odd number of rows, so both nets land on rails of their own. At
0.288 um an M6 strap and its spacing stop short of the stacks on the
neighbouring rails of the other net. The grid tool stops on every rail
without an M6 strap once M6 is part of the rail grid, so the core M6 straps
are drawn by a database script in the power grid stage, while the macro
straps are the grid tool's. All stacks through V6 use a 78 nm cut pitch.

A rail end is where the drop collects, because the M1 rail is the most
resistive part of the grid. So every rail end at a macro's back (the side
without pins) and at the core's west and east edges has a stack of its net
within 1 um, from the narrow pair of straps there. A buffer macro's pin edge
has 210 M4 pins at 0.144 um pitch, and a column of stacks beside it would
pad M2 to M6 across the pins' escape. So on a pin side the stacks within
1.2 um of the halo are removed after the grid is built, and clock buffers,
clock gates and cells of drive 8 or more are kept off the last 3.3 um of
those rails at every legalization. The macro grids reach over the halo in
x and stop half a row short of it in y: a grid over the rail on the halo's
edge in y suppressed that rail's stacks along the whole macro (finding C4).
``make rail-ends`` checks all of this on the DEF. The straps take 29.9% of
the M6 tracks and 29.9% of the M7 tracks over the die (record r19).

The chip feeds each net at one point for each bump over the tile: a grid of
20 um along x and 40 um along y, centred on the die, with the nets
alternating along each row and from row to row, so each net has 20 points.
Each point lies on the centre of the nearest full-width M7 strap of its net.
The integration notes give the pattern as a requirement on the chip, and the
sign-off configuration lists the points, generated from the routed layout.

The static drop must stay within 3% per rail, counted from the feed points
and judged at the typical corner, so 21 mV of 0.7 V. That is the block's
share, and the chip's grid up to the feed points adds to it. For the analysis
the specification assumes 2.0 mW for each 128x64 macro and 1.5 mW for each
256x64 macro, and the logic takes the activity of the workload run. The
sign-off cannot replace a macro's Liberty power, only add to it. It counts
the buffer macros' Liberty power at the workload, about 5.3 mW each, and adds
1.5 mW to each table macro. So our own analysis (``make ir-check``) judges
the drop at the specification's power, with the sign-off's feed points and
per-instance power, and ``make ir-correlate`` shows on each layout that at
the sign-off's power it reads the sign-off's node voltages to within
hundredths of a millivolt.

Three attempts worked the drop down for release 1.0 (records r10 to r14),
from 10.6% and 8.8% to 5.95% and 5.44% at the sign-off's power and 3.02% and
3.18% at the specification's. Four more for release 1.1 (record r18) tied
the rail ends and gave the middle buffer columns more supply. The grid has
not changed since, and the README's targets table gives the drop of the
current release at both powers.

Spare cells
-----------

From release 2.0 the tile holds 64 groups of spare cells, so that a later fix
can be made in the metal layers alone. The groups stand on an 8 x 8 grid over
the core, columns 0 to 7 from west to east and rows 0 to 7 from south to
north. The point of column ``c`` and row ``r`` lies (``c`` + 0.5) x 25.92 um
east and (``r`` + 0.5) x 18.495 um north of the core's south-west corner, and
its group is placed at the free sites nearest to it, outside the macro halos,
the pin-side zones and a 3 um band inside the core's edges. Every standard cell must lie within 20 um of a group.
No cell is more than half a grid diagonal (15.9 um) from a grid point, which
leaves about 4 um for groups that a macro pushes off their points.

A group holds twelve LVT cells (suffix ``_ASAP7_75t_L``), named
``spare_<column>_<row>_<kind>``.

=============  ========  ====================================================
Kind           Cell      Connection
=============  ========  ====================================================
inv0, inv1     INVx2     inputs on the tie net, output open
nand0, nand1   NAND2x1   inputs on the tie net, output open
nor0, nor1     NOR2x1    inputs on the tie net, output open
aoi22          AOI22x1   inputs on the tie net, output open
oai22          OAI22x1   inputs on the tie net, output open
xor2           XOR2x1    inputs on the tie net, output open
buf            BUFx4     input on the tie net, output open
flop           SDFHx1    D on the tie net, CLK on its domain's clock tree, SE
                         on ``scan_en``, SI and QN on a scan chain
tielo          TIELOx1   L drives the tie net ``spare_<column>_<row>_tie``
=============  ========  ====================================================

The tie net drives nothing but the group's own inputs, and the open outputs
have no net. The groups are added after global placement, and the gates and
tie nets are held (``dont_touch``) from then on, so that no repair or
dead-logic removal takes them. The flop is a sink of its domain's tree and sits
on a chain like any other scan flop, so a fix that uses it rewires only D and
its functional load, and the flop stays scanned. It is held only once the tree
is built, because the tree builder stops on a held sink. The two groups
nearest the ring node (``u_ring_node``) carry a ``ring_clk`` flop on the ring
chain, so that a fix inside the ring node needs no crossing. The other 62
carry ``core_clk`` flops on the core chains. That is 768 cells, 64 of each
kind.

Test
====

The tile has full scan with SDFHx1 flops. This cell has only a QN output, so
each flop inverts and a chain's data alternates in polarity along it. There
are 16 core chains (``scan_in[15:0]`` to ``scan_out[15:0]``), balanced within
one flop, and one ring chain (``scan_in[16]`` to ``scan_out[16]``), so no
chain crosses a clock domain. The RTL only carries the ports.

=========  ==================  ==========  =====================================
Release    Core chains         Ring chain  Source
=========  ==================  ==========  =====================================
1.0, 1.1   804 or 805 flops    215 flops   record r14
1.2        809 or 810 flops    215 flops   record r23, with four credit marks on
                                           each core chain and the nine
                                           response flops one each on the
                                           shortest
2.0        813 or 814 flops    217 flops   target, with the 62 core and two ring
                                           spare flops
2.1        821 or 822 flops    217 flops   record r30, with the allocator's frame
                                           and service counts
2.4        822 or 823 flops    217 flops   record r35, with the service counts'
                                           sign bits
=========  ==================  ==========  =====================================

The chains are stitched by location after placement and stitched again by
clock leaf once the tree is built. Consecutive flops of a chain then share a
leaf buffer wherever they can, and the chain moves from leaf to leaf along a
short walk. Each chain keeps its strip and its direction (north along the
strip's west half and south along its east half), so a core chain starts
and ends towards the south end of its strip (the ring chain stays in the
ring node by the north edge), and a leaf is split only where a strip ends. The
scan pins do not follow the strips: the outline and pins are frozen, and all
17 ``scan_in`` pins sit between x = 22.2 and 23.7 um and all ``scan_out``
pins between 150.5 and 152.7 um on the south edge. Each pin net is buffered
beside its pin, and in release 2.0 a head lies 14 to 243 um of Manhattan
distance from its ``scan_in`` pin and a tail 21 to 169 um from its
``scan_out`` pin (record r27), timed in mode ``shift`` against the 4.0 ns
port budget. A shift hop inside a leaf sees only that leaf's own skew, so
it needs little or no hold repair.

The hold buffers are counted by class on the routed netlist (``make
hold-classes``), each buffer once, by its first load, so that the classes add
up to the total. Release 1.2's class table (record r25) is the baseline.
Release 2.0 must have at most 1,000 hold buffers on scan shift hops and no
other class above its baseline.

The RTL ties ``scan_out`` low. The stitch stage drives each ``scan_out``
through an AND gate with ``scan_en``, so the port is low in functional mode
as in the RTL. Without the gate, chains that end on flops without a reset
left ``scan_out`` unknown after reset (run r07).

The four flops of the two reset synchronizers keep their asynchronous clear,
because ASAP7 has no scan flop with one, and they stay off the chains. In test
``test_mode`` takes them out of the path and hands the reset pin straight to
the logic. This select is an inverter and an AO22 kit cell instantiated in
``mfe_reset_sync``. When synthesis was left to build it, it folded the select
into the gates behind it and kept a consensus term, so the reset pin still
reached the logic with ``test_mode`` held low and the reset crossing check
failed (run r07). The ``mfe_sync`` flops have no reset and sit on the chain of
their receiving domain.

Clock gates are ICG cells behind ``mfe_clock_gate``, with the test enable on
``scan_en`` so that gated registers shift. They gate the receive and
gearbox registers, the read streams, the crossbar stage and the register block.
In the ``shift`` mode both clocks run at 100 MHz with 4.0 ns port delays.

Verification
============

This document and a reference model in SystemVerilog come before the RTL. The
self-checking testbench is written from them and not from the RTL. It checks
every output cell against the model for contents, order per input and output,
credit accounting, drops and counters. Each run ends by checking that each
sender holds its eight credits again, and all runs together stay under 40
seconds.

===========================  ==================  ===========================================
Run                          Figure              What it checks
===========================  ==================  ===========================================
``+test=workload``           ``throughput_pct``  400 cell times at full rate on every input,
                                                 unicast, input ``i``'s ``n``-th cell to
                                                 destination (``i`` + ``n``) mod 16, random
                                                 start phases, with 32 ``CREDIT`` reads and
                                                 some writes, each read checked against the
                                                 model and mark <= count. It also gives the
                                                 activity for power.
``+test=latency``            ``latency_cycles``  single cells on an idle tile, every input to
                                                 every output
``+test=back_to_back``                           two inputs to one output, and eight cells in
                                                 a row on one input to free outputs.
                                                 ``tx_sop`` is 16 cycles apart with no idle
                                                 beat, and ``rx_credit`` keeps pace. An
                                                 input's cells behind a head that waits on
                                                 a busy output with credits, over 16
                                                 offsets, are never started ahead of it and
                                                 start exactly 16 cycles apart. Input 0
                                                 sends three cells to output 1 (beat 0 at
                                                 T + 100, 116, 132), input 2 one to output
                                                 5 at T + 133, inputs 3 and 4 one each to
                                                 output 5 at T + 136 and 138: input 3's cell
                                                 starts within 15 cycles of the end of
                                                 input 2's and input 4's a cell time later.
                                                 The same with input 2's cell at each of 16
                                                 offsets and two or three inputs waiting,
                                                 on a tile that falls quiet or beside
                                                 traffic on outputs 8 to 15. A cell that k
                                                 other cells of its case need its output
                                                 for leaves within 11 + 16(k + 1) + 15
                                                 cycles.
``+test=multicast``                              random groups in both epochs with fanout 1
                                                 to 16. An output starved of credits while
                                                 eight cells wait on one input loses nothing,
                                                 keeps order and gives eight credits back. A
                                                 cell's last copy against two busy inputs is
                                                 served within three cell times. An oldest
                                                 cell waits at an output whose credits come
                                                 back one every 32 cycles while its input
                                                 streams younger cells, at all 32 phases,
                                                 and leaves within 24 cycles of the second
                                                 credit back. After a gap the reservation
                                                 of outputs 9 and 15 passes round-robin
                                                 after its last holder.
``+test=ring``                                   register reads and masked writes, table
                                                 updates under full-rate multicast on one
                                                 bank (response within the bound of the Tile
                                                 interface, no header lost, also at
                                                 ``DESC_DEPTH`` 8), two writes in a row
                                                 to one table word (both land), reads
                                                 back to back with the core clock slowed
                                                 below the ring clock, so that the node
                                                 must wait for the last acknowledge to
                                                 fall, unmapped addresses, and a
                                                 ``CREDIT`` write answered ``OK``
``+test=resets``                                 each reset alone in mid-traffic and at each
                                                 handshake phase (each request answered at
                                                 most once, nothing written without a
                                                 request), ``tx_data`` and ``tx_sop`` zero
                                                 in every cycle with ``tx_valid`` low from
                                                 the reset edge on, with outputs stopped
                                                 in mid-cell, a transfer in the first cycle
                                                 after each reset, identity map and zero
                                                 counters read right after a core reset,
                                                 20 ``CREDIT`` writes around a core reset,
                                                 each answered once, and every ``CREDIT``
                                                 0x0808 after it
``+test=errors``                                 header check failure, bad destination, empty
                                                 group, no reachable link, credit overrun,
                                                 cuts at beats 1, 2 and 9 into reused slots
                                                 (no old data), a slot freed by a drop in the
                                                 cycle in which another is freed by a read
``+test=credit``                                 0x0808 after power-up and after a core
                                                 reset; outputs 0 to 7 given k = 1 to 8 cells
                                                 with their credits withheld read count
                                                 and mark 8 - k; after the credits return
                                                 the count reads 8 and the mark holds until
                                                 a write; writes with masks and data 0,
                                                 0xFFFF and random; 0x1310 to 0x13FF
                                                 answer ``BAD_ADDRESS``; writes elsewhere
                                                 leave the marks; on output 6, writes and
                                                 reads with a grant, a returned credit or
                                                 both at each edge from ``C - 2`` to
                                                 ``C + 2``, each read exact. Output 5's
                                                 partner withholds credits while inputs 2,
                                                 3, 4 and 6 queue three cells each and
                                                 returns them at each of 16 offsets, alone
                                                 or after traffic on output 1: every cell
                                                 leaves within 11 + 16 x 4 + 15 cycles of
                                                 the return
``+test=full_rate``          worst input %       rotating unicast at full rate within the
                                                 senders' credits after a core reset, input
                                                 ``i``'s first beat 0 at T + 83 + k(i), k =
                                                 4, 13, 0, 13, 1, 13, 10, 1, 13, 2, 5, 10,
                                                 1, 14, 5, 11, and 375 cells per input from
                                                 cycle 3,000 to 9,000 after T
``+test=full_rate_random``   worst input %       the same from four random start vectors,
                                                 and with four random permutation lists
                                                 (every output wanted once per cell time)
                                                 at random start phases, each judged from
                                                 cycle 3,000 to 9,000, then nine random
                                                 lists of 2 to 64 permutations in turn
                                                 with none, one and two inputs idle (three
                                                 each) and egress credits back 1 to 4
                                                 cycles after beat 15, judged on every
                                                 sending input, and one trial of random
                                                 permutations with input 4 starting 32
                                                 cycles after the others;
                                                 ``+test=full_rate_lists`` 160 such lists
                                                 (16, 48 and 48, then 24 with one input
                                                 pausing 33 to 64 cycles once and 24 with
                                                 one input starting 33 to 64 cycles late)
``+test=full_rate_behind``   worst input %       unicast within the senders' credits, input
                                                 ``i``'s ``n``-th cell to P[``n`` mod
                                                 8][``i``], with P[0] = 0, 14, 4, 10, 13, 9,
                                                 8, 1, 5, 11, 15, 2, 6, 12, 7, 3; P[1] = 6,
                                                 11, 14, 15, 1, 13, 7, 10, 4, 12, 8, 9, 0,
                                                 2, 5, 3; P[2] = 8, 14, 4, 7, 5, 2, 10, 11,
                                                 0, 1, 12, 15, 13, 9, 6, 3; P[3] = 7, 11,
                                                 13, 10, 12, 2, 0, 3, 6, 1, 5, 8, 14, 15, 9,
                                                 4; P[4] = 13, 10, 11, 15, 4, 5, 8, 3, 7,
                                                 14, 2, 6, 12, 1, 9, 0; P[5] = 12, 11, 13,
                                                 4, 7, 5, 6, 10, 9, 3, 14, 8, 15, 0, 2, 1;
                                                 P[6] = 12, 3, 1, 15, 4, 13, 11, 6, 5, 14,
                                                 9, 8, 2, 0, 10, 7; P[7] = 12, 7, 0, 11, 5,
                                                 1, 9, 3, 8, 15, 14, 6, 2, 10, 4, 13, every
                                                 first beat 0 at T + 100: input 4 silent
                                                 from T + 740 to T + 787, then input 4
                                                 first at
                                                 T + 148, then at T + 164, and 375 cells per
                                                 input in each window of 6,000 cycles from
                                                 3,000 to 15,000 after T; then two random
                                                 lists with one input paused and two with
                                                 one input late, 33 to 64 cycles. Input 3,
                                                 then input 12, pauses 96 cycles before its
                                                 cell 40 on the same list, judged from
                                                 3,000 to 9,000. The sign-off bench makes
                                                 these trials inside
                                                 ``+test=full_rate_random``.
``+test=full_rate_ring``     worst input %       unicast within the senders' credits after
                                                 a core reset, input ``i``'s ``n``-th cell
                                                 to P[``n`` mod 2][``i``], with P[0] = 2,
                                                 13, 5, 10, 6, 12, 15, 3, 14, 8, 0, 7, 11,
                                                 9, 1, 4 and P[1] = 7, 9, 5, 6, 4, 15, 3,
                                                 12, 0, 11, 2, 14, 8, 1, 10, 13, first beat
                                                 0 at
                                                 T + 100 + k(i), k = 15, 2, 5, 14, 15, 14,
                                                 4, 0, 0, 0, 8, 1, 4, 15, 3, 3, and 375
                                                 cells per input from cycle 3,000 to 9,000;
                                                 ``+test=full_rate_ring_idle`` the same with
                                                 input 7 idle, judged on the other fifteen
``+test=table_updates``      worst input %       multicast of fanout 1 in the rotating
                                                 pattern on one table bank at full rate,
                                                 150 ring writes that force table updates,
                                                 then 375 cells per input from cycle 3,000
                                                 to 9,000 after the last write, two rounds
===========================  ==================  ===========================================

The model tracks each output's count edge by edge and finds the capture edge
``C`` of each request from the ring edges, so that every read is checked to
the exact value.

Each full-rate run prints the worst input's share of full rate over its
windows as the figure ``<run>_worst_input_pct``. The long forms
(``+test=full_rate_long`` to 100,000 cycles, ``full_rate_random_long`` with
64 vectors and 64 lists, ``table_updates_long`` with 12 rounds and four
windows each, ``full_rate_ring_long`` with both ring cases to 99,000 and
63,000 cycles and input 7 at each of its 16 start phases, and
``full_rate_lists_long`` with 336 random lists, 48 with all inputs sending,
96 each with one and two idle, and 48 each with one input paused or late
by 33 to 64 cycles) are too long for the sign-off's bench and run by ``make
-f tools/sim.mk bench-full-rate`` at ``DESC_DEPTH`` 3, 4, 7 and 8.

The own run ``+test=multicast_wait`` times a multicast cell of input 0 to
outputs 5 and 9 while other inputs keep both outputs busy with
back-to-back cells, in seven arrangements at 16 offsets each, from its
descriptor to the later copy, and prints the slowest as
``multicast_wait_slowest_cycles``. It fails only if the cell is not served
before the busy streams end, because the specification gives no bound for
it.

The allocator bench (``make allocator-sweep``) runs the allocator with its
descriptor queues behind modelled links, a three-stage lookup and credits
back 1 to 4 cycles after the cell, at ``DESC_DEPTH`` 3 to 8. At each depth
it runs 300 random permutation workloads with one input 33 to 64 cycles
late, 300 with one input pausing that long, 100 with two inputs pausing,
and 300 each with one input 65 to 96 cycles late or paused, and every output
must start a cell in each cell time from cycle 3,000 to 9,000.

``throughput_pct`` counts the cells whose beat 0 leaves any output from cell
time 64 to cell time 400 (cycles 1,024 to 6,399), divides by 16 cells per cell
time and gives percent. The specification's limit is 100. ``latency_cycles``
is the largest number of cycles from beat 0 at an ``rx_`` pin to beat 0 at a
``tx_`` pin over all pairs, and the specification's limit is 12. The testbench
prints both as ``FIGURE`` lines.

In every run a monitor checks that two cells of one input never start less
than 16 cycles apart at the pins, copies of one cell counting once, and the
reset runs check the first transfer at the exact edge of the Tile interface
with a transfer offered one edge early.

The sign-off bench builds the default ``DESC_DEPTH`` of 3. All runs are also
made at ``DESC_DEPTH`` 4, 7 and 8 by building the testbench with the parameter
set (``make bench-depths``), outside the sign-off bench.

The project's own scripts add a scan shift simulation through every chain, a
four-state reset simulation in the simulator in which no control output is
unknown after reset, a check that the flops cleared by a reset pin reach only
their own synchronizer's next flop (``make reset-tree``, on the synthesized
and the routed netlists), flat timing across the units, the insertion and skew
measurement, a check of the placed and the final design against the
floorplan, spare cell and scan targets of this document (spares counted by
group, kind and clock domain), and the count of hold buffers by class.

The link credit and ordering rules are model-checked in Murphi before the
allocator's RTL is written. One model covers the messages (cells, credits,
slots, and the ring handshake with each reset alone). The other follows the
allocator pipeline cycle by cycle, with its pending headers, pass-over rule,
credit reservation and credit counters, at two inputs, two outputs and a queue of two.
It holds the plan's pass-over rule and not the cell-time frame, as its README
says. Both run by
``make model``, outside CI.

Each figure in this document names the run that made it. The runs and their
records are kept in the run table. The results of the testbench runs and of
sign-off are kept there too, and this document quotes only those that decided
the design.

Changes from the plan
=====================

The RTL departs from the plan in these points, and this document describes
the RTL.

* The pending-header FIFO has eight entries at every ``DESC_DEPTH``, not
  ``8 - DESC_DEPTH``, because table updates take lookup cycles at full rate
  and a shorter FIFO then drops cells inside their credits (finding R11 of the
  Design review).
* ``DESC_DEPTH`` is 3, not 4, because depth 3 comes nearest the planned cell
  count (section Descriptor depth).
* On an idle tile a cell cut at beat 3 is sent with one valid word instead of
  being dropped, because the cut is seen in the cycle in which the descriptor
  is written. The stream sends zero words past the count, so the egress
  device still rejects the cell.
* A request that the ring withdraws is completed without an acknowledge, and
  the register block waits 32 core cycles after its reset. This replaces the
  minimum ring reset width that the first version of this document asked for
  (section Register ring and resets).
* A counter clear keeps the events of its own cycle, where the first version
  of this document let the clear win. The counter adds the events to the
  cleared value, so no event is lost.
* An input's stream counts as busy for 16 cycles after its grant rather than
  until its last read. Sixteen cycles is one cell time, so the cells of one
  input still follow each other without a gap.
* An output without credit is reserved for one input whose oldest descriptor
  needs it, which the plan does not have. Without it an oldest cell can be
  starved when credits come back one at a time (finding R12 of the Design
  review).
* ``tx_credit`` is registered at the pin and counted a cycle later, so that
  the 410 ps input delay stays out of the one-cycle credit loop.
* The link pins are on M4 (west and east) and the north and south pins on
  M5. The plan's M6 and M7 pin layers were dropped because the straps on
  those layers shut the pins in.
* The outline is frozen with the RTL at a core of 207.36 x 147.96 um, larger
  than the plan's 188 x 134 um (section Floorplan).

Protocol model findings
=======================

Two Murphi models check the link credits, the ring handshake and the
allocator. They run by ``make model``, outside CI, and the model folder's
README gives what each leaves out. Four counterexamples came out of them.

* Case 1. A ring reset during a slow request (a table write waiting for its
  bank) let the node raise a new request before the core finished, and the
  old result answered it. The model's core compares the held frame with its
  own copy when it finishes. The RTL reaches the same end by withdrawal. A
  request whose synchronized copy falls before the core finishes gets no
  acknowledge.
* Case 2. A short core reset in the acknowledge phase let the core run the
  old request again and raise an acknowledge into the next request. The model
  adds a guard time, so the node raises a new request only after its
  synchronized acknowledge has been low for two ring cycles. In the RTL the
  register block's hold-off of 32 core cycles after its reset plays this part.
* Case 3. A ring reset with the acknowledge high needs the ring reset held for
  at least two ring cycles. The ring's reset synchronizer provides that width
  for a pulse of any length on ``ring_rst_n``, so none is asked of the chip.
* Case 4. An input's oldest cell could wait without bound for an output whose
  credits come back one at a time. The credit reservation (section Allocator,
  credits and ordering) fixes it, and finding R12 of the Design review
  records it.

With these decisions both models pass, and each broken variant (no frame
compare, no reservation) fails as it should (``make model-broken``). The
models check the frame compare and the guard time as written there, not the
RTL's withdrawal and hold-off, which only the testbench's reset runs check.
The drain property of the allocator is proved only at two slots and a queue
of one.

The other decisions that the models rely on are these:

* All requests are idempotent. A read has no side effect, a masked write gives
  the same result twice, and a counter clear twice leaves zero. A request that
  runs again after a core reset is therefore harmless.
* Each side of the crossing resets only its own flops, and the held frame and
  response have no reset.
* The ring side raises a request only when its synchronized acknowledge is low
  and its core-in-reset flag is clear.
* The ring node keeps one request outstanding and discards a second request
  for this tile without a response.
* A credit is returned once for each slot freed, through the pending-credit
  counter, and each copy spends one output credit at its grant.
* An input requests an output only for its oldest descriptor that still needs
  it, and passes over the oldest once while its outputs are only busy.

References
==========

* Multicast Architectures in Crossbar-Based Routers, section Distributed
  Fabric Replication.
* Wire-Speed Multicast Switching Fabric, section Register system.
