Release 2.4: release run
========================

``make release-signoff SIGNOFF_THREADS=5`` ran in a clean clone of commit
ec77308, whose ``build/`` was the build of record r35 (clone of c99e6b5;
the RTL, flow and constraints are the same, and the views and GDS were
written again from the same layout). The release bars allow no open row,
so ``ir`` fails on its two ``tool:`` rows, as in every release since 1.0,
and ``mutants`` fails on its pending row too.

The release run ended::

    SIGNOFF FAIL mfe_tile (not signed off): 26 passed; failed: mutants, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    FAIL  ir           0 of 2 items passed, 2374 s
    FAIL  mutants      1 of 2 items passed, 3661 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       19 of 22 items passed, 0 s

Every other check passed: 26 in all, ``lock`` among them. ``record``
failed because the clone of ec77308 still held release 2.3's
``runs/signoff.csv``: the figures that record r35's ``--record`` wrote
were committed later, in dd3ad17, and ``record`` compares with the
committed table. The run took about 86 minutes.

The release run ran beside the own checks of record r35, a run of
``.ci/run`` (whose sign-off part covers ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants``), the tile testbench's runs at three depths and
the allocator bench, so its times are longer than record r35's.
