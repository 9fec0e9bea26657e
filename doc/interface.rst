==============
Tile interface
==============

The tile ``mfe_tile`` has four groups of ports. The input links and their
credit returns are on the west edge, the output links and their incoming
credits on the east edge, the register ring on the north edge and the test
ports on the south edge. The link ports are timed by ``core_clk`` (1.1 GHz) and
the ring ports by ``ring_clk`` (100 MHz, asynchronous to ``core_clk``). Both
resets are active low and asserted asynchronously, and both clocks must run
while their resets are asserted. The parameter ``DESC_DEPTH`` (3 unless set, 3
to 8 allowed) changes no port behaviour described here, except how many cells
of an input can wait on outputs without credit (section Output links).

Ports
=====

Link ``i`` uses bits ``[32*i+31:32*i]`` of ``rx_data`` and ``tx_data`` and bit
``i`` of the other link vectors.

==================  ===  =====  ======  ============================================
Name                Dir  Width  Clock   Description
==================  ===  =====  ======  ============================================
``core_clk``        in   1              core clock, 909 ps
``core_rst_n``      in   1      async   core reset, active low
``ring_clk``        in   1              ring clock, 10 ns
``ring_rst_n``      in   1      async   ring reset, active low
``rx_valid``        in   16     core    a beat is on the input link
``rx_sop``          in   16     core    the beat is beat 0 of a cell
``rx_data``         in   512    core    beat data, 32 bits per link
``rx_credit``       out  16     core    one credit back to the sender for each cycle
                                        it is high
``tx_valid``        out  16     core    a beat is on the output link
``tx_sop``          out  16     core    the beat is beat 0 of a cell, low while
                                        ``tx_valid`` is low
``tx_data``         out  512    core    beat data, 32 bits per link, zero while
                                        ``tx_valid`` is low
``tx_credit``       in   16     core    one credit back from the egress device for
                                        each cycle it is high
``ring_in_valid``   in   1      ring    a frame is on ``ring_in_data``
``ring_in_data``    in   64     ring    incoming ring frame
``ring_out_valid``  out  1      ring    a frame is on ``ring_out_data``
``ring_out_data``   out  64     ring    outgoing ring frame, stale while
                                        ``ring_out_valid`` is low
``tile_id``         in   3      static  number of this tile on the ring, tied off
                                        by the chip
``scan_en``         in   1      shift   scan shift enable, also opens all clock
                                        gates
``test_mode``       in   1      static  1 in test, takes the reset synchronizers
                                        out of the reset path
``scan_in``         in   17     shift   chain inputs, 15:0 on ``core_clk``, 16 on
                                        ``ring_clk``
``scan_out``        out  17     shift   chain outputs (the chains invert), low
                                        while ``scan_en`` is low
==================  ===  =====  ======  ============================================

In functional use ``scan_en`` and ``test_mode`` are held low. The header format
of beat 0 is given in the specification, section Cells.

Links
=====

Input links
-----------

A cell is 16 beats with ``rx_valid`` high on 16 consecutive cycles, and
``rx_sop`` is high with beat 0 only. The next cell may start in the cycle after
beat 15. The sender holds eight credits after a core reset and spends one for
each cell. It must not start a cell without a credit. Each cycle in which
``rx_credit[i]`` is high returns one credit, and pulses may come on successive
cycles. A cell is taken and checked as follows:

* A header that finds no free slot is dropped with the whole cell and counted
  in ``ERR_OVERRUN``. It earns no credit back.
* A cell that fails its header check, a unicast cell with bits 29:23 not zero
  and a cell whose link set is empty are dropped and counted. Their credit
  comes back after beat 15.
* A cycle with ``rx_valid`` low, or a new ``rx_sop``, before beat 15 ends the
  cell and counts one ``ERR_FRAMING``. A new ``rx_sop`` also starts a new cell.
* A beat with ``rx_valid`` high and ``rx_sop`` low outside a cell, and the
  beats that follow an overrun header, are ignored and not counted.

Each freed slot returns one credit, and ``rx_credit[i]`` is high two cycles
after the cycle in which the slot is freed. On an idle tile the credit of a
forwarded cell comes back about 24 cycles after its beat 0. The error
counters move one cycle after the decision that they count, because the
events are registered on their way to the register block.

Output links
------------

A cell leaves with ``tx_valid`` high on 16 consecutive cycles and ``tx_sop`` on
beat 0. Cells on one output may follow back to back, with the next ``tx_sop``
16 cycles after the last. The tile starts each output with eight credits
(``OUT_CREDITS``) after a core reset and spends one for each copy it sends.
Each cycle in which ``tx_credit[o]`` is high returns one credit. The pulse is
registered at the pin, so a pulse in cycle ``t`` is added to the counter at
the end of cycle ``t + 1``.

The egress device must accept back-to-back cells and must return one credit
for each cell it has freed. It must not return more credits than cells
received, because the counter holds 0 to 8 only. To keep a link at full rate it
returns a credit within about 120 cycles after the cell's beat 0. It restores
order across links from the sequence field, and it must reject a cell that
fails its payload check.

An input's cells for other outputs pass those for an output without credit
while fewer than ``DESC_DEPTH`` of its cells wait on outputs without credit;
after that they wait for a credit.

Cells from one input to one output leave in the order in which they arrived.
Cells from different inputs, and the copies of one cell on different outputs,
are in no defined order. The latency from ``rx_`` pins to ``tx_`` pins is
given in the specification, section Pipeline and latency.

A cell cut by a valid gap or a new ``rx_sop`` is either dropped or sent in
full length. When it is sent, each 64-bit word (two beats) that was not
completely received before the stream read it is sent as zero, and no word of
an earlier cell in the same slot is ever sent. On an idle tile a cut at beat 1
or 2 (the first missing beat) drops the cell, and a cut at beat 3 or later
sends it. A cut at beat 3 sends word 0 (beats 0 and 1) and zero for the other
seven words. Under load a later cut may still drop the cell, because its
descriptor may not yet have been written when the cut is seen.

Register ring
=============

Frames
------

The ring carries one 64-bit frame in each cycle with ``ring_in_valid`` high.

=======  ========  =====================================================
Bits     Field     Meaning
=======  ========  =====================================================
63       response  0 request, 1 response
62:60    tile      target tile of a request, answering tile of a response
59       write     1 write, 0 read
58:56    status    status code of a response, 0 in requests
55:48    tag       chosen by the ring controller, copied into the response
47:32    address   register address, copied into the response
31:16    mask      write mask of a write request, 0 in responses
15:0     data      write data in a write request, read data in a read
                   response, 0 in a write response and in any response
                   whose status is not ``OK``
=======  ========  =====================================================

A response carries one of these status codes.

======  ===============  ==================================================
Code    Name             Meaning
======  ===============  ==================================================
0       ``OK``           the request was executed
1       ``BAD_ADDRESS``  write to ``INFO`` or to an unmapped address, or read
                         of an unmapped address. Nothing was changed.
2       ``CORE_RESET``   the core was in reset. Nothing was executed.
3 to 7                   not used
======  ===============  ==================================================

Ring node
---------

The node registers each frame on the way in and again on the way out. A
frame sampled from ``ring_in_data`` at one rising ``ring_clk`` edge is on
``ring_out_data`` from the next edge, so it spends one ring cycle in the node.
A request (bit 63 low) whose tile field equals ``tile_id`` is taken off the
ring and not forwarded. All other frames, including a response that carries
this tile's number, pass unchanged.

Each request taken off is answered by one response frame. The response has bit
63 high and this tile's number, and it copies the write bit, the tag and the
address of the request. It is sent in the first cycle in which the node has no
frame to forward. The ring controller keeps one request outstanding. A second
request for this tile that arrives while one is outstanding is discarded
without a response. When the ring carries nothing for the node to forward, the
response is on ``ring_out_data`` at the latest from the tenth rising
``ring_clk`` edge after the edge that took the request, for any register
including a table write on a bank that full-rate traffic keeps busy.

Register map
------------

All registers are 16 bits wide. A read returns the register, and a write
response carries data 0. A masked write sets the register to
``(old & ~mask) | (data & mask)``, so a masked write applied twice gives the
same result. No read has a side effect.

================  ===================  ===========  ================  ==========================
Address           Name                 Access       Reset             Contents
================  ===================  ===========  ================  ==========================
0x0000 to 0x0FFF  ``GROUP_BITMAP``     RW, masked   none              destination bitmap of group
                                                                      ``address[11:1]`` in epoch
                                                                      ``address[0]``, bit ``d``
                                                                      for destination ``d``
0x1000 to 0x100F  ``REACH``            RW, masked   ``1 << d``        for destination
                                                                      ``d = address[3:0]``, bit
                                                                      ``l`` set when output link
                                                                      ``l`` reaches ``d``
0x1100            ``ERR_HEADER``       R, W clears  0                 cells whose header check
                                                                      failed
0x1101            ``ERR_DESTINATION``  R, W clears  0                 unicast cells with header
                                                                      bits 29:23 not zero
0x1102            ``ERR_EMPTY``        R, W clears  0                 cells dropped because their
                                                                      link set was empty (empty
                                                                      bitmap or no destination
                                                                      reachable)
0x1103            ``ERR_UNREACHABLE``  R, W clears  0                 cells from which at least
                                                                      one destination was removed
                                                                      as unreachable
0x1104            ``ERR_OVERRUN``      R, W clears  0                 headers that found no free
                                                                      slot
0x1105            ``ERR_FRAMING``      R, W clears  0                 cells ended early by a valid
                                                                      gap or a new ``rx_sop``
0x1200            ``INFO``             R            ``DESC_DEPTH``    bits 3:0 ``DESC_DEPTH``,
                                                                      other bits 0
0x1300 to 0x130F  ``CREDIT``           R, W resets  0x0808            for output link
                                       the mark                       ``o = address[3:0]``, bits
                                                                      3:0 its credit count (0 to
                                                                      8), bits 11:8 its mark,
                                                                      other bits 0
================  ===================  ===========  ================  ==========================

All other addresses are unmapped. The group bitmaps are held in SRAM, which no
reset clears, so the control software writes each group before traffic uses
it. A write to ``GROUP_BITMAP`` is done as a read, merge and write of the
64-bit table word, which also holds three other bitmaps that it leaves as they
were.

The error counters count from zero and stop at 0xFFFF. Each adds the number of
its events in a cycle, which for ``ERR_OVERRUN`` and ``ERR_FRAMING`` can be up
to 16. Any write clears a counter, whatever its mask and data. A write and
events of that counter in one cycle leave the counter holding that cycle's
events. A cell whose
destinations are all unreachable counts in both ``ERR_UNREACHABLE`` and
``ERR_EMPTY``, and a cell that fails the header check is not checked further,
except that a cut always counts in ``ERR_FRAMING``, so a cut cell with a
faulty header counts in both.

Credit status
-------------

``CREDIT`` lets the control software tell an output whose link partner has
stopped returning credits (count and mark stay at 0) from one that is only
busy (the count moves and the mark dips). Release 1.2 added it, and on
releases 1.0 and 1.1 its addresses are unmapped and answer ``BAD_ADDRESS``.

The count field is the output's credit counter itself, the one that the
allocator spends and that ``tx_credit`` refills (section Output links). The
mark field is the lowest count that the output has held since the last write
to its ``CREDIT`` register, or since the core reset, up to and including the
count that the same read returns. The mark therefore never reads above the
count. Once the count is back at 8, the mark keeps its low value until the
register is written. A core reset sets the counter to 8 and clears the
history, so every ``CREDIT`` reads 0x0808 after a core reset until a cell is
granted to that output.

Any write to ``CREDIT``, whatever its mask and data, restarts the history at
the count and is answered ``OK`` with data 0. The count is not changed by a
write. Reads and writes of 0x1310 to 0x13FF answer ``BAD_ADDRESS``.

Let ``C`` be the rising ``core_clk`` edge at which the register block
captures the request (see below). The count at ``C`` means the counter's value
just after edge ``C``. It includes a cell granted in the cycle that ends at
``C`` and a ``tx_credit`` pulse in the cycle that ends at ``C - 1``, since the
pulse is registered at the pin.

* A read returns the count at ``C`` in bits 3:0, and in bits 11:8 the lowest
  count from the start of the history up to the count at ``C``.
* A write starts the history with the count at ``C``. Counts from edge
  ``C + 1`` on join it. A cell granted in the cycle after ``C`` (the write's
  own cycle) lowers the count at ``C + 1``, so that lower count is in the
  history. A credit returned at ``C + 1`` raises the count, and the mark stays
  at the count at ``C``.

The mark is held in a register beside each counter, which takes the lower of
itself and the count at every edge. A write loads it at edge ``C + 1`` with
the count at ``C``. A read takes the lower of that register and the count.

A cell is granted to an output five rising edges before the edge that puts
its beat 0 on ``tx_data`` (specification, section Pipeline and latency), and
the count falls at that grant edge.

A request taken from ``ring_in_data`` at ring edge ``R`` raises the request to
the core at ring edge ``R + 2``, provided that the node's synchronized
``core_ack`` of the previous request is already low. When the register block
is idle and its hold-off after reset has ended, ``C`` is the third rising
``core_clk`` edge
after ring edge ``R + 2``: two for the synchronizer and one to capture. This
holds exactly in a simulation without delays in which no core edge falls on
ring edge ``R + 2``. In silicon the synchronizer may add one core cycle.

Reads have no side effect. A ``CREDIT`` write that runs twice (a request
raised across a core reset, section Resets) restarts the history a second
time, which is harmless, as the history after a core reset starts at the
count anyway.

Ring-to-core crossing
=====================

The ring node and the register block meet through a four-phase handshake with
held data. Both control signals pass through two-flop synchronizers.

============================  ====  ============================================
Signal                        From  Meaning
============================  ====  ============================================
``ring_request``              ring  a request is waiting, reset low
``ring_request_frame``        ring  the request frame, held, no reset
``core_ack``                  core  the request is done, reset low
``core_response_status``      core  status of the response, held, no reset
``core_response_data``        core  read data of the response, held, no reset
``core_response_credit_hit``  core  a ``CREDIT`` access, whose status is then
                                    ``OK``, held, no reset
``core_response_credit``      core  count and mark of a ``CREDIT`` read, 0 for
                                    a write, held, no reset
``core_reset_n``              core  the core's synchronized reset, the ring
                                    node's core-in-reset flag
============================  ====  ============================================

A request goes through four phases:

#. The ring side loads ``ring_request_frame`` and raises ``ring_request``. It
   does so only while its synchronized ``core_ack`` is low and its
   core-in-reset flag is clear.
#. The core sees the synchronized request high with ``core_ack`` low, executes
   the request, sets the status and data, and raises ``core_ack``. The core
   raises ``core_ack`` at most 42 core cycles after the first cycle in which
   its synchronizer shows the request. This includes a table update, which
   takes at most 39 cycles from the register block's request to its
   completion with two waits for a bank.
#. The ring side sees the synchronized ``core_ack`` high, sends the response
   with the held status and data, and lowers ``ring_request``.
#. The core sees the request low and lowers ``core_ack``.

Each side resets only its own flops. The held data has no reset, so it is
stable whenever the other side can see its control signal high.

If the synchronized request falls before the core has finished (the request
is withdrawn by a ring reset), the core completes the access but does not
raise ``core_ack``. It returns to idle and waits for the next request. After
its own reset the register block takes no request for 32 core cycles, so that
a request that is still raised cannot rewrite the response registers while
the ring node may still be reading them.

Resets
======

A reset of one domain leaves the other domain running. No port takes a
transfer while the logic behind it is in reset.

Core reset
----------

From the third rising ``core_clk`` edge after ``core_rst_n`` falls, ``tx_valid``
and ``rx_credit`` are low, and they stay low until the reset ends. The two
edges before it carry the assertion through the synchronizer's plain flops
(Manganese-FE cell-switch tile, section Register ring and resets). An output in
the middle of a cell stops, and the link partners are reset with the core. All
core state is cleared except the group table. ``REACH`` returns to ``1 << d``,
the counters to zero, all output credit counts to eight, and all slots are
free, so each sender again holds eight credits.

The tile takes a beat on ``rx_valid``, ``rx_sop`` and ``rx_data`` at the fifth
rising edge of ``core_clk`` after ``core_rst_n`` rises, and at each edge
after. ``tx_credit`` is taken from the same edge. Nothing is taken before it.

The ring keeps running during a core reset. The register block's hold-off
after its reset (section Ring-to-core crossing) delays a request but does not
change the outcomes below. A request for this tile whose frame
is taken from the fourth rising ``ring_clk`` edge after ``core_rst_n`` falls up
to the last edge before it rises is answered ``CORE_RESET`` and not executed. A
request taken at the fourth rising ``ring_clk`` edge after ``core_rst_n`` rises,
or later, is executed. In the edges between, either may happen. For example,
a request taken at the first ring edge after the rise is executed when the pin
rose early enough in that ring cycle for the core to have left reset, about
four core cycles, before the edge. A request taken at the last rising
``ring_clk`` edge before ``core_rst_n`` falls, or earlier, is raised to the
core and executed once the reset ends, and answered once. One taken at the
first to third edge after the fall is answered ``CORE_RESET`` or executed
after the reset. It may be executed twice if the reset came after it was
executed, which is harmless because all requests are idempotent.

Ring reset
----------

From the third rising ``ring_clk`` edge after ``ring_rst_n`` falls,
``ring_out_valid`` is low, and the ring controller is reset with the ring. A
frame taken at the first rising edge after ``ring_rst_n`` falls, or earlier,
is forwarded, and a response can still leave at the first two edges. Frames
taken from the second edge on are lost until the node takes frames again. A request still pending at the third edge is dropped without a
response. The core finishes a request that it has already seen and
returns to idle. If it had not finished when the request fell, it raises no
``core_ack`` for it, and if it had already raised ``core_ack``, it lowers it.
The ring node raises its next request only once its synchronized ``core_ack``
is low, so an acknowledge of a request from before the reset never completes
a new one. Cells are not affected, and registers change only by that request.
No minimum width is asked of ``ring_rst_n``.

The node takes a ring frame at the fifth rising edge of ``ring_clk`` after
``ring_rst_n`` rises, and at each edge after.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource, or says that their order is free.

+--------------------------------+------------------------------------------------+
| Requests that meet             | Outcome                                        |
+================================+================================================+
| a ring write of a table word   | The write is a read, merge and write. A lookup |
| and a lookup of the same word  | between the read and the write sees the old    |
|                                | word, and a lookup after the write sees the    |
|                                | new one. The response is sent after the write, |
|                                | so any header looked up after the response     |
|                                | uses the new bitmap.                           |
+--------------------------------+------------------------------------------------+
| two ring writes to one table   | The ring keeps one request outstanding, and    |
| word (same or different group  | each write is a read, merge and write of its   |
| or epoch)                      | own 16 bits. Both land.                        |
+--------------------------------+------------------------------------------------+
| a forced table update and a    | The update has the bank. The lookup serves a   |
| lookup on one bank in one      | header for another bank or waits a cycle.      |
| cycle                          |                                                |
+--------------------------------+------------------------------------------------+
| headers of several links       | Served round-robin, one a cycle. The order     |
| waiting for the lookup         | across links is free.                          |
+--------------------------------+------------------------------------------------+
| two slot frees of one link in  | Both slots return. ``rx_credit`` pulses on two |
| one cycle                      | successive cycles through the pending-credit   |
|                                | counter.                                       |
+--------------------------------+------------------------------------------------+
| words of both links of a       | The links alternate, and the word that waits   |
| buffer pair at its write port  | sits in its link's one-word skid for one       |
| in one cycle                   | cycle. Not visible at the ports.               |
+--------------------------------+------------------------------------------------+
| the two streams of a buffer    | The streams read on alternate cycles by cycle  |
| pair at its read port          | parity. A stream granted on the wrong parity   |
|                                | reads one cycle later, and the phase register  |
|                                | evens this out. Beat 0 leaves five cycles      |
|                                | after each grant.                              |
+--------------------------------+------------------------------------------------+
| several inputs requesting one  | One is granted. The order between inputs is    |
| output in one cycle            | free.                                          |
+--------------------------------+------------------------------------------------+
| two destinations of one cell   | One copy on that link.                         |
| choosing one output link       |                                                |
+--------------------------------+------------------------------------------------+
| a grant and a ``tx_credit``    | The pulse is counted one cycle after the pin.  |
| pulse on one output            | When it is counted in the cycle of a grant on  |
|                                | that output, the count does not change.        |
+--------------------------------+------------------------------------------------+
| a ``CREDIT`` access and a      | The access takes the count at its capture      |
| grant or a ``tx_credit`` pulse | edge ``C``. Section Credit status gives what   |
| on that output                 | a grant or a returned credit in the cycle      |
|                                | after ``C`` leaves in the mark.                |
+--------------------------------+------------------------------------------------+
| a ``REACH`` write and link     | Descriptors formed in the cycle of the write   |
|                                | (the cycle after ``C``)                        |
| choice reading the map         | and in the next cycle use the old row. From    |
|                                | the second cycle after the write the new row   |
|                                | decides which destinations are reachable and   |
|                                | by which links. The response comes later, so   |
|                                | a header looked up after it uses the new map.  |
|                                | The credit counts that rank the links are two  |
|                                | cycles old. Ties go by the link number XOR a   |
|                                | free-running counter.                          |
+--------------------------------+------------------------------------------------+
| a counter clear and an event   | The counter holds that cycle's events after    |
| of that counter in one cycle   | the clear. No event is lost.                   |
+--------------------------------+------------------------------------------------+
| a counter read and an event of | The read returns the value before the event.   |
| that counter in one cycle      |                                                |
+--------------------------------+------------------------------------------------+
| a frame to forward and a       | The frame is forwarded, and the response waits |
| response to send in one ring   | for the first cycle with nothing to forward.   |
| cycle                          |                                                |
+--------------------------------+------------------------------------------------+
| a second request for this tile | Discarded without a response.                  |
| while one is outstanding       |                                                |
+--------------------------------+------------------------------------------------+
| a request for this tile during | As section Core reset gives.                   |
| a core reset                   |                                                |
+--------------------------------+------------------------------------------------+
| a ring reset and a request in  | As section Ring reset gives. A withdrawn       |
| the crossing                   | request is completed without ``core_ack``.     |
+--------------------------------+------------------------------------------------+
