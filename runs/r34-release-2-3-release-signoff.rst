Release 2.3: release run
========================

On the build of record r33 (layout of commit 773b7b6, DEF md5 dbabd81c),
moved to a clone of commit f4489e4 beside the specification's lock,
``make release-signoff SIGNOFF_THREADS=7`` (``signoff run
signoff/mfe_tile.toml --release -j 7 --out build/signoff/release``) ran
every check at the release bars, which allow nothing open, ``tool:`` rows
included. The layout was not rebuilt: f4489e4 differs from 773b7b6 only in
the specification and in the spare check's bad input. Its testbench is
773b7b6's, without the late-input trial that commit ee99b7e added to
``full_rate_random``.

::

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  ir           0 of 2 items passed, 1051 s
   PASS  mutants      2 of 2 items passed, 1325 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL mfe_tile (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults

It took 44.2 minutes, and its processes peaked at 21.1 GiB (26.5 of 47.2
GiB on the machine). ``record`` holds every figure within 2% of
``runs/signoff.csv`` as r33 wrote it. ``ir`` fails as in every release
since 1.0: the sign-off reads 5.30% and 4.44% at the buffer macros'
Liberty power, and the own analysis at the specification's power stays
under 3% (2.868% and 2.633%, record r33). The mutant survivors are r33's.

The function checks were run once more on commit 3a0a8d7, whose bench has
the late-input trial (``signoff run signoff/mfe_tile.toml --only
lock,design,bench,coverage,mutants -j 7``, 6 minutes, from a clean clone
with an empty HOME): all five pass, mutants 28 of 30 (survivors 9 and 12,
mutant 14 set aside by the sign-off's rule) and 16 of 20 (survivors 96,
100, 105 and 108), coverage 691 of 691 lines and 291 of 293 branches.

The tile is not signed off.
