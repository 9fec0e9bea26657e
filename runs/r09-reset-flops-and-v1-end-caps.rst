Plain reset flops, V1 end caps and the second whole sign-off
============================================================

This run rebuilt the tile after two changes and ran the whole sign-off on it
with ``--record``. The RTL change (commit 7153414) adds two plain flops behind
each reset synchronizer, so that the cleared flops no longer feed the logic
(finding R13 of the Design review). The flow change (commit 0786134) clears the
two DRC classes of record r08.

Synthesis gave 61,708 cells with 13,098 registers, 12 more flops and about 600
more cells than the frozen netlist of record r07 (the cell mix moved with the
new crossing start in the constraints). The flow ran from the floorplan to GDS
in 4.5 minutes on four threads and eight for the detailed router, with no
overflow after global routing and no router violation.

The V1 markers sat at the last cut of the grid's seven-cut V1 arrays. The
deck's rule V1.S.3 asks 30 nm between the corners of two cuts that both lack
a 5 nm M2 end cap, and the arrays ended with 2 nm of M2 past the last cut. A
first fix kept signal V1 12 nm further from each array during detailed
routing. The sampled drc check then still found 16 markers, now against V1
cuts inside the scan flops (for example at (164.77, 77.20), a cut of an
``SDFHx1`` 27 nm below the rail and 9 nm past the array's end). With a 10 nm
M2 end cap in the generated via rule the end cuts fall under the 27 nm rule
V1.S.4, and a clip of five marker sites run through the kit's deck showed no
marker. The two M5.W.3 markers came from 88 M5 patches of 336 nm, an even
multiple of the 24 nm minimum width, over the pins of one macro column. Each patch
now gets a cover 24 nm wider.

The kit's V1 and M5 width rules run over the whole die of this layout:

::

   V1.S.4 2     (inside the kit's DFFASRHQNx1 layout, a class that stock blocks share)
   M5.W.2 17078 (a class that stock blocks share)

Sign-off lines for this layout (``signoff run signoff/mfe_tile.toml -j 8
--record``, commit 6d7c021):

::

   PASS  lock         2 of 2      PASS  lvs           7 of 7
   PASS  size         2 of 2      PASS  electrical   13 of 13
   PASS  structure    6 of 6      PASS  parasitics    3 of 3
   PASS  placement    4 of 4      PASS  slack        48 of 48
   PASS  design      14 of 14     PASS  corners      11 of 11
   PASS  grid         7 of 7      PASS  rtl           7 of 7
   PASS  bench       11 of 11     PASS  macros       11 of 11
   PASS  crossings    8 of 8      PASS  gatesim      14 of 14
   PASS  coverage     3 of 3      PASS  power         4 of 4
   PASS  equiv        6 of 6      PASS  routing       6 of 6
   PASS  drc          3 of 3      PASS  mutants       2 of 2
   PASS  constrained 19 of 19     PASS  exceptions    3 of 3
   PASS  clocks      16 of 16     PASS  sdc          21 of 21
   PASS  goals        2 of 2
   FAIL  ir (open)
           fail drop/VDD: 13.463 % (at most 3), 94.2 mV at g_buffer[3].u_buffer.u_macro (116.716, 79.584)
           fail drop/VSS: 18.052 % (at most 3), 126 mV at g_buffer[6].u_buffer.u_macro (89.932, 31.68)
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row mfe_tile:record: remove the row
   SIGNOFF FAIL mfe_tile (not signed off): 27 passed; failed: record; open: ir

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (frozen RTL)
     - r09
   * - standard cells after synthesis
     - 61,065
     - 61,708
   * - setup WNS, func SS (sign-off)
     - +83.9 ps
     - +70.8 ps
   * - hold WNS, func FF (sign-off)
     - +6.0 ps
     - +10.2 ps
   * - DRC markers beyond stock classes
     - 111 (V1.S.3, M5.W.3)
     - 0
   * - IR drop VDD / VSS
     - 13.44% / 18.16%
     - 13.46% / 18.05%
   * - power (workload, TT)
     - 125 mW
     - 125.7 mW
   * - utilization after fill
     - 56%
     - 57%
   * - insertion / skew, own script
     - 330.7 / 30.8 ps
     - 340.3 / 37.8 ps

The record check failed only on its own pending row, since this run wrote
``runs/signoff.csv``. With that row removed the verdict is ``SIGNOFF OPEN``,
ir being the one open check. The exceptions check passes (20 exceptions, 282
excepted endpoints), so its row of record r08 is gone too. Coverage is 100% of
608 lines and 264 of 267 branches, and the mutant draws caught 27 of 30 and 18
of 20, with the survivors of record r08.

The IR drop stands as before (record r06). Insertion delay rose by 10 ps with
the new netlist and stays inside the 350 ps limit. The run took 71 minutes,
most of it in the path audit of the timing checks.
