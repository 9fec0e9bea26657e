Multicast run fails on the RTL as synthesis reads it
====================================================

The first mutant run (``signoff run --only mutants``) stopped before drawing any
mutant: with no mutant on, the multicast run failed on the RTL as synthesis
reads it, while it passed in Verilator on the source.

::

   11711.101 ns ERROR output 5: cell c4000002 from input 4 out of order, 1 older cells due first
   11712.919 ns ERROR output 10: cell c6000002 from input 6 out of order, 1 older cells due first

We wrote the synthesis front end's reading of the RTL back out as Verilog, with
hierarchy kept, and swapped it in one unit at a time under the testbench. The
egress was clean; the ingress failed, and within it the table update engine.
Its merge step wrote the whole table word and then one 16-bit field of it with
a variable part-select, as two non-blocking assignments in one block:

.. code-block:: systemverilog

   word <= old_word;
   word[16*field +: 16] <= new_bitmap;

Simulation gives the second write priority, as the language says. The
synthesized logic did not, so a masked group write could disturb the other
three bitmaps of its table word and send multicast copies to the wrong links.
Equivalence of the netlist against the RTL passed because both sides were read
by the same front end.

The merge is now written field by field, with each 16-bit field chosen by a
compare against a constant. After the change all seven runs pass on the
front end's reading of the RTL, and the mutant run goes on to draw mutants
(21 of 30 caught at first, 18 of 20 in control logic).
