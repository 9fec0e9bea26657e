Release 1.2: trial synthesis of the credit status patch
=======================================================

Before the ECO ran, the patched RTL was synthesized with release 1.1's script
and settings (``make eco-synth``) and compared with the release netlist by
``scripts/eco_cones.py``, which gives the cells that the ECO would copy into
the routed database. The plan estimated about 500 cells: 64 marks, 64 count
buffers, 16 compares and write decodes of about 10 cells, the 8-bit 16:1
multiplexer and the register block's resynthesized response cones.

Synthesis does not keep the old netlist's form. The patched netlist met the
clock at -0.7 ps where the release netlist had -33.5 ps, and 11,028 register
inputs came out in another structure, although only the new registers and
the response registers change function. The comparison therefore copies the
cones of the registers that the patch adds or changes, takes every input of
those cones that the old netlist builds the same way from the routed
database, and leaves the proof that nothing else changed to the equivalence
runs (record r22).

Three forms of the RTL were tried.

.. list-table::
   :header-rows: 1

   * - form of the response
     - cone cells
     - count buffers
     - flops
     - cells before the timing ECO
     - cells removed
   * - ``CREDIT`` in the register block's read multiplexer and status decode
     - 734
     - (none, pattern fault)
     - 64
     - 798
     - 305
   * - old response OR a credit term, in the register block
     - 700
     - 64
     - 64
     - 828
     - 308
   * - nine response flops beside the old ones, merged at the ring node
     - 477
     - 64
     - 73
     - 614
     - 25

In the first two forms synthesis rebuilt the whole response cone, about 560
cells with the reachability and counter multiplexers, of which the routed
design held only a few in the same form. The third form leaves the old
response logic as it was: a ``CREDIT`` access still answers ``BAD_ADDRESS``
with data 0 there, and the ring node puts the new flops' ``OK`` and data in
its place. Its cones are the marks with their compares and write decodes
(357 cells), the read multiplexer with its lower-of compare, and the ring
node's response registers. The last row is the one taken, after the routed
design's own logic was checked gate by gate (record r22): 614 cells against
the estimate of about 500, with room for hold buffers under the goal of
1,000.

::

   old netlist: 60369 cells, new netlist: 60414 cells, routed: 534486 cells
   registers added: 73
   registers with a changed input: 19
   cone cells added: 477
   count buffers added: 64
   cells added before timing repair: 614
   cells removed: 25
   cone inputs taken from the routed design: 82 gate, 2 port, 87 state

Not checked here: the timing of the copied cones, which the ECO's timing
stage and the sign-off judge.
