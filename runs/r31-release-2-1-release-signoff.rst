Release 2.1: release run
========================

On the build of record r30 (commit 4f3c776, DEF md5 90a9e21a), ``signoff
run signoff/mfe_tile.toml --release -j 7 --out build/signoff/release`` ran
every check at the release bars, which allow nothing open, ``tool:`` rows
included. The pending file was that of commit 8c2ace0, whose rows differ
from r30's only in text (release 2.1's figures, and the mutant rows of this
draw in place of release 2.0's mutant 31); none of them is read by a check
that passed.

::

   FAIL  ir           0 of 2 items passed, 1145 s
   PASS  mutants      2 of 2 items passed, 1358 s
   PASS  sdc          21 of 21 items passed, 2257 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL mfe_tile (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults

It took 37.8 minutes, and its processes peaked at 22.8 GiB (29.3 of 47.2
GiB on the machine). ``record`` holds every figure within 2% of
``runs/signoff.csv`` as r30 wrote it. ``ir`` fails as in release 2.0: the
sign-off reads 5.31% and 4.41% at the buffer macros' Liberty power, and the
own analysis at the specification's power stays under 3% (record r30). The
tile is not signed off.
