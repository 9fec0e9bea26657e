Hold buffer classes: release 1.1 and 1.2 baselines
==================================================

Release 2.0 must cut the hold buffers on scan hops, and it can only be held
to that if the classes add up to the total. ``scripts/hold_classes.py`` used
to class whole chains of hold buffers by every endpoint that they reached,
so a buffer that fed two kinds of endpoint fell into a ``mixed`` class. It
now counts each hold buffer (an instance named ``holdN``) once, by its first
load, and fails when the classes do not add up to the number of ``holdN``
instances.

Counting rule
-------------

We take the loads of the buffer's output net in order of instance and pin
name, with an output port counted as a load under its own name. A further
hold buffer is passed on to its own first load, and the first endpoint
reached gives the class. Logic is crossed one cell at a time, and only where
no endpoint is reached through hold buffers alone. The search stops after
four logic cells, so a buffer that reaches no endpoint by then is counted as
``other``. The launch point is found by looking back through buffers,
inverters and the scan-out gate.

.. list-table::
   :header-rows: 1

   * - class
     - launch point
     - first endpoint
   * - scan hop
     - flop
     - scan SI of a flop
   * - SRAM address, SRAM data, SRAM enable
     - flop or logic
     - the macro's address, write data and mask, or enable pins
   * - flop D
     - flop or logic
     - D of a flop
   * - output port
     - flop or logic
     - an output port
   * - clock gate
     - flop or logic
     - a clock gating cell
   * - from input port
     - input port
     - any
   * - other
     - any other case
     - scan SI from logic, other flop or macro pins, none within four cells

A ``holdN`` instance that is not a buffer cannot be classed, so the classes
then fall short of the total and the script fails. ``--limit CLASS=N`` fails
any class above its limit.

Baselines
---------

The script ran with one thread on the routed netlists of release 1.1 (record
r19, DEF checksum ab8cf082, as rebuilt in record r23) and release 1.2
(record r23, DEF checksum 299bd49a), in about 45 s each. The last column
gives the old chain rule on release 1.2.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - release 1.2
     - release 1.2, chain rule
   * - scan hop
     - 3,280
     - 3,343
     - 3,343
   * - SRAM address
     - 44
     - 44
     - 43
   * - SRAM data
     - 312
     - 317
     - 315
   * - SRAM enable
     - 5
     - 5
     - 5
   * - flop D
     - 262
     - 283
     - 283
   * - output port
     - 0
     - 14
     - 14
   * - clock gate
     - 0
     - 0
     - n/a
   * - from input port
     - 538
     - 552
     - 552
   * - other
     - 0
     - 0
     - 0
   * - mixed
     - n/a
     - n/a
     - 3
   * - total
     - 4,441
     - 4,558
     - 4,558

::

   PASS classes add up: 4558 of 4558 hold buffers
   PASS classes add up: 4441 of 4441 hold buffers

Only the three ``mixed`` buffers move, and they are the same three on both
releases. Each is a single buffer that drives logic alone, and that logic
spreads to more than one kind of endpoint. For ``hold8986`` these are 16 read
address pins, three read enables, three clock gates and 22 flop D pins. The
other two reach write data pins of four table macros, besides a flop D pin or
paths longer than four cells. The first endpoint lies one logic cell on in
each case, so ``hold8986`` goes to ``raddr_in[6]`` of ``g_buffer[7]`` (SRAM
address), and ``hold8972`` and ``hold9069`` go to ``wd_in[32]`` and
``wd_in[10]`` of the first table macro (SRAM data). A
buffer by buffer comparison with the chain rule found no other move, so no
chain on either netlist was split between classes. The endpoint column of
the report now counts distinct first endpoints only (309 for SRAM data on
release 1.2, where the chain rule counted 379 reached endpoints), and the
sources and ``via logic`` columns count buffers rather than chains.

Release 2.0 limits
------------------

Release 2.0 allows at most 1,000 hold buffers on scan hops and no other class
above its count on release 1.2:

.. list-table::
   :header-rows: 1

   * - class
     - limit
   * - scan hop
     - 1,000
   * - SRAM address
     - 44
   * - SRAM data
     - 317
   * - SRAM enable
     - 5
   * - flop D
     - 283
   * - output port
     - 14
   * - clock gate
     - 0
   * - from input port
     - 552
   * - other
     - 0

With these limits release 1.2 fails on scan hops alone (``make
hold-classes`` with ``LAYOUT_DIR`` set to its build):

::

   FAIL scan hop: 3343 hold buffers, above the limit of 1000
   PASS SRAM address: 44 hold buffers, limit 44
   ...
   PASS other: 0 hold buffers, limit 0

``make hold-classes-fails`` limits every class to its own count and scan hops
to one below theirs, and must see exactly that one FAIL line. It passed on
both builds (``FAIL scan hop: 3343 hold buffers, above the limit of 3342`` on
release 1.2, 3,280 against 3,279 on release 1.1). It also requires the two
bad netlists in ``tests/cases`` to fail for their own reasons, a ``holdN``
AND gate (classes add up to 1 of 2) and a behavioural line (line 14 not
parsed).

Open points
-----------

The class of a buffer that fans out to more than one kind of endpoint
depends on instance names, so a rebuild that renames cells can move it. That
affected three buffers here. No buffer reached the four-cell search limit on
either netlist. The main line's own layout was not counted in this run.
