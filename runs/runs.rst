Runs
====

The RTL was frozen at commit ca21059 (run r07) and changed twice after, at
commit 7153414 (run r09) and commit 7a86761 (run r13). Release 1.2 changed it
by a patch applied to a copy (runs r21 to r24), and release 2.0 folds that
patch into ``rtl/`` (runs r26 to r28). Release 2.1 changes the allocator
(runs r29 to r31), release 2.2 changes its frame and service count (run r32), and release 2.3
its boundary prediction (runs r33 and r34). Each row is one run of the flow, at SS with the specification's uncertainty and
5% derates unless the stage says otherwise. Slack is in ps and area is the
standard-cell area from the stage's own report. A record of each run that
decided something is beside this file. ``signoff.csv`` is generated: the
sign-off command writes it with ``--record`` (run r09), and its record check
holds later runs within 2% of it.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01-d3
     - DESC_DEPTH 3
     - synthesis
     - -173.9
     - -47,224
     - n/a
     - n/a
     - n/a
     - 8,197
     - r01
   * - r01-d4
     - DESC_DEPTH 4
     - synthesis
     - -44.0
     - -2,784
     - n/a
     - n/a
     - n/a
     - 8,510
     - r01
   * - r01-d8
     - DESC_DEPTH 8
     - synthesis
     - -52.6
     - -4,067
     - n/a
     - n/a
     - n/a
     - 9,579
     - r01
   * - r02-d4
     - DESC_DEPTH 4
     - repair after placement
     - +13.8
     - 0
     - -4.9 (ideal clocks)
     - n/a
     - n/a
     - 15,100 (49.9%)
     - r02
   * - r02-d3
     - DESC_DEPTH 3
     - repair after placement
     - +34.8
     - 0
     - not repaired
     - n/a
     - n/a
     - 14,901 (50%)
     - r02
   * - r03
     - DESC_DEPTH 3
     - detailed route, GDS
     - +0.7 (global route)
     - 0
     - +3.5 at FF
     - 0
     - 1,503
     - 15,583 (53%)
     - r03
   * - r05
     - credit reservation
     - repair after placement
     - +40.0
     - 0
     - not repaired
     - n/a
     - n/a
     - 15,222 (50%)
     - r05
   * - r06
     - credit reservation
     - GDS, sign-off (part)
     - +1.3 (sign-off)
     - 0
     - +7.9 at FF (sign-off)
     - 0
     - 0
     - 17,415 (57%)
     - r06
   * - r07
     - frozen (ca21059)
     - GDS
     - +71.3 (flow)
     - 0
     - +6.0 at FF (flow)
     - 0
     - 0
     - 17,225 (56%)
     - r07
   * - r08
     - frozen (ca21059)
     - whole sign-off
     - +83.9 (sign-off)
     - 0
     - +6.0 at FF (sign-off)
     - 0
     - 111 (V1.S.3, M5.W.3)
     - 17,225 (56%)
     - r08
   * - r09
     - reset flops (7153414)
     - whole sign-off
     - +70.8 (sign-off)
     - 0
     - +10.2 at FF (sign-off)
     - 0
     - 0
     - 17,360 (57%)
     - r09
   * - r10
     - reset flops (7153414)
     - power and IR on the r09 layout, new limits and feed points
     - as r09
     - as r09
     - as r09
     - 0
     - 0
     - 17,360 (57%)
     - r10
   * - r11
     - reset flops (7153414)
     - GDS, power and IR (IR attempt 1)
     - +78.7 (flow)
     - 0
     - +5.0 at FF (flow)
     - 0
     - 0 (router)
     - 16,814 (55%)
     - r11
   * - r12
     - reset flops (7153414)
     - GDS, power and IR (IR attempt 2)
     - +56.5 (flow)
     - 0
     - +8.3 at FF (flow)
     - 0
     - 0 (router)
     - 16,753 (55%)
     - r12
   * - r13
     - SRAM clock gates (7a86761)
     - GDS, power and IR (IR attempt 3), DRC
     - +106.6 (flow)
     - 0
     - +7.9 at FF (flow)
     - 0
     - 0 beyond stock classes (sign-off)
     - 15,591 (51%)
     - r13
   * - r14
     - SRAM clock gates (7a86761)
     - clean checkout to GDS, views, whole sign-off with ``--record``
     - +124.9 (sign-off)
     - 0
     - +8.0 at FF (sign-off)
     - 0
     - 0 beyond stock classes (sign-off)
     - 15,647 (51%)
     - r14
   * - r15
     - SRAM clock gates (7a86761)
     - release sign-off on the r14 layout
     - +124.9 (sign-off)
     - 0
     - +8.0 at FF (sign-off)
     - 0
     - 0 beyond stock classes (sign-off)
     - 15,647 (51%)
     - r15
   * - r16
     - SRAM clock gates (7a86761)
     - whole sign-off with ``--record`` on the r14 layout
     - +124.9 (sign-off)
     - 0
     - +8.0 at FF (sign-off)
     - 0
     - 0 beyond stock classes (sign-off)
     - 15,647 (51%)
     - r16
   * - r17
     - SRAM clock gates (7a86761)
     - own IR analysis against the sign-off's, on the r14 layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,647 (51%)
     - r17
   * - r18-1
     - SRAM clock gates (7a86761)
     - GDS, power and IR (release 1.1 attempt 1)
     - +115.3 (flow)
     - 0
     - +7.1 at FF (flow)
     - 0
     - 0 (router)
     - 15,640 (51%)
     - r18
   * - r18-2
     - SRAM clock gates (7a86761)
     - GDS, power and IR (release 1.1 attempt 2)
     - +110.2 (flow)
     - 0
     - +7.2 at FF (flow)
     - 0
     - 0 (router)
     - 15,635 (51%)
     - r18
   * - r18-3
     - SRAM clock gates (7a86761)
     - GDS, power and IR (release 1.1 attempt 3)
     - +111.4 (flow)
     - 0
     - +6.9 at FF (flow)
     - 0
     - 0 (router)
     - 15,654 (51%)
     - r18
   * - r18-4
     - SRAM clock gates (7a86761)
     - GDS, power and IR (release 1.1 attempt 4)
     - +102.6 (flow)
     - 0
     - +7.7 at FF (flow)
     - 0
     - 0 (router)
     - 15,634 (51%)
     - r18
   * - r18-5, r19
     - SRAM clock gates (7a86761)
     - clean checkout to GDS, views, whole sign-off with ``--record`` (release 1.1)
     - +108.6 (sign-off)
     - 0
     - +2.0 at FF (sign-off)
     - 0
     - 0 beyond stock classes (sign-off)
     - 15,629 (51%)
     - r18, r19
   * - r20
     - SRAM clock gates (7a86761)
     - release sign-off on the r19 layout
     - +108.6 (sign-off)
     - 0
     - +2.0 at FF (sign-off)
     - 0
     - 0 beyond stock classes (sign-off)
     - 15,629 (51%)
     - r20
   * - r21
     - credit status patch
     - trial synthesis and cone comparison
     - -0.7 (synthesis)
     - -1.4
     - n/a
     - n/a
     - n/a
     - 614 cells to add
     - r21
   * - r22
     - credit status patch
     - ECO on release 1.1's database to GDS (five attempts)
     - +75.6 (flow)
     - 0
     - +7.8 at FF (flow)
     - 0
     - 0 (router)
     - 766 cells added, 25 removed
     - r22
   * - r23
     - credit status patch
     - clean checkout, both levels to GDS, whole sign-off of each with ``--record``
     - +95.3 (sign-off)
     - 0
     - +3.7 at FF (sign-off)
     - 0
     - 0 beyond stock classes (sign-off)
     - 766 cells added, 25 removed (51.2%)
     - r23
   * - r24
     - credit status patch
     - release sign-off of release 1.2 on the r23 layout
     - +95.3 (sign-off)
     - 0
     - +3.7 at FF (sign-off)
     - 0
     - 0 beyond stock classes (sign-off)
     - 766 cells added, 25 removed (51.2%)
     - r24
   * - r25
     - credit status patch
     - hold buffer classes of the routed netlists of releases 1.1 and 1.2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,441 and 4,558 hold buffers classed
     - r25
   * - r26
     - credit status in the RTL
     - twelve attempts of release 2.0 to GDS (attempt 11 shown)
     - +66.1 (flow)
     - 0
     - +6.5 at FF (flow)
     - 0
     - 0 (router)
     - 15,567 (51%), 1,168 hold buffers
     - r26
   * - r27
     - credit status in the RTL
     - clean checkout to GDS and views, whole sign-off with ``--record`` (build 3 of three)
     - +77.6 (sign-off)
     - 0
     - +7.5 at FF (sign-off)
     - 0
     - 0 beyond stock classes (sign-off)
     - 15,577 (51%), 1,287 hold buffers
     - r27
   * - r28
     - credit status in the RTL
     - release sign-off of release 2.0 on the r27 layout
     - +77.6 (sign-off)
     - 0
     - +7.5 at FF (sign-off)
     - 0
     - 0 beyond stock classes (sign-off)
     - 15,577 (51%)
     - r28
   * - r29
     - cell-time frame in the allocator (attempts)
     - testbench sweeps and scratch layouts of each attempt
     - +37.9 (flow, released allocator)
     - 0
     - +7.6 at FF (flow)
     - 0
     - not run
     - not recorded
     - r29
   * - r30
     - cell-time frame in the allocator
     - clean checkout to GDS and views, whole sign-off with ``--record``
     - +42.2 (sign-off)
     - 0
     - +9.0 at FF (sign-off)
     - 0
     - 0 beyond stock classes (sign-off)
     - 16,475 (54%), 1,628 hold buffers
     - r30
   * - r31
     - cell-time frame in the allocator
     - release sign-off of release 2.1 on the r30 layout
     - +42.2 (sign-off)
     - 0
     - +9.0 at FF (sign-off)
     - 0
     - 0 beyond stock classes (sign-off)
     - 16,475 (54%)
     - r31
   * - r32
     - off-frame hand-offs removed, idle inputs out of the service count
     - scratch sweeps, then synthesis to GDS and views (flow only)
     - +30.2 (flow)
     - 0
     - +7.3 at FF (flow)
     - 0
     - 0 (router)
     - 16,501 (54%)
     - r32
   * - r33
     - quiet cycles predicted as boundaries in the request stage
     - synthesis to GDS and views, then the whole sign-off
     - +29.7 (sign-off)
     - 0
     - +6.4 at FF (sign-off)
     - 0
     - 0 (router)
     - 16,392 (53%)
     - r33
   * - r34
     - quiet cycles predicted as boundaries in the request stage
     - release sign-off of release 2.3 on the r33 layout
     - +29.7 (sign-off)
     - 0
     - +6.4 at FF (sign-off)
     - 0
     - 0 beyond stock classes (sign-off)
     - 16,392 (53%)
     - r34
   * - r35
     - service count signed, drops at the ceiling, guard as a count of 0
     - synthesis to GDS and views, then the whole sign-off
     - +41.5 (sign-off)
     - 0
     - +6.9 at FF (sign-off)
     - 0
     - 0 (router)
     - 16,642 (55%)
     - r35
   * - r36
     - service count signed, drops at the ceiling, guard as a count of 0
     - release sign-off of release 2.4 on the r35 layout
     - +41.5 (sign-off)
     - 0
     - +6.9 at FF (sign-off)
     - 0
     - 0 beyond stock classes (sign-off)
     - 16,642 (55%)
     - r36
