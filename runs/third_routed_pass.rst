==============================================
Frozen RTL Rebuilt Into Detailed Routing
==============================================

1 Run
=====

Run R3 rebuilt the frozen RTL (commit 5a5959d) from a clean checkout on a
new machine with the flow of commit 4ae419c, from synthesis into detailed
routing, at eight threads up to global route and ten for detailed routing.
It is the first run with the global-route stage of the useful skew trial
(run E1): clock buffers ahead of early leaves, then setup, hold and setup
repair. The detailed route was given a pass limit (``ROUTE_END_ITER=1``),
so that GDS and a whole sign-off run would fit the working session, and was
stopped in its second pass (section 5).

2 Stage times
=============

The following table gives the wall time of each stage from the database
dates.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Stage
     - Time (min)
   * - Synthesis
     - 12
   * - Floorplan, macros, pins, taps, grid, scan flops
     - 6
   * - Global placement, repair, detailed placement
     - 15
   * - Scan stitching and clock tree
     - 15
   * - Post-tree repair
     - 33
   * - Global route with repair
     - 108

3 Global route
==============

Up to the repaired tree the figures equal those of run R2 to the tenth of
a picosecond, so the stages repeat at a pinned thread count. Global route
had no overflow, with the same usage as in run R2 (46.9% on M2, 43.1% on
M3). The following table gives the timing after each step of the stage,
with setup at the slow corner and hold at both corners.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold slow (ps)
     - Hold fast (ps)
   * - Routed
     - -99.1
     - -20.10
     - -12.4
     - -16.9
   * - 93 clock buffers on 73 leaves
     - -98.6
     - -15.29
     - -44.4
     - -53.8
   * - Setup repair
     - -47.9
     - -1.47
     - not reported
     - not reported
   * - Hold repair
     - not reported
     - not reported
     - +5.1
     - not reported
   * - Second setup repair
     - -39.9
     - -1.15
     - not reported
     - not reported
   * - Incremental route and legalization
     - -59.7
     - -1.39
     - +5.1
     - +4.6

The first setup pass worked on all 1,030 failing endpoints for about 80
minutes. It inserted 783 buffers, resized 1,776 cells (1,345 of them to a
faster Vt), swapped pins on 550 and cloned 6, and left 141 endpoints
failing. The hold pass inserted 14 hold buffers for 375 endpoints, and the
second setup pass left 85. The incremental route of the repaired nets and
the legalization (at most 11.8 um of movement) took 20 ps of setup back.
Against run R2, the stage ends 69 ps better in WNS and 5.1 ns better in TNS.
Against run E1, which stopped before the reroute, it ends 22.6 ps worse.

4 Remaining paths at global route
=================================

A report on the global-route database with the router's parasitics gave 99
failing endpoints in the groups of the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Slack (ps)
     - Endpoints
     - Start group to end group
   * - -57.1
     - 2
     - ``mrg_data`` port to ``u_west.u_mrg_port.store``
   * - -40.7 to -14.2
     - 90
     - ``u_fwd.u_col.capture_ctl`` to the column pass's accumulators and ``vector``
   * - -19.6 to -18.5
     - 6
     - ``u_fwd.u_col.snoop_word`` to ``fill_c`` and ``fill_eo``
   * - -6.6
     - 1
     - ``u_fwd.u_col.capture_ctl`` to ``fill_ee``

On the worst merge-port path the input budget counts from the late
arrival of the reference register that ``at_mean_arrival`` chose, 580.9 ps
at the slow corner, while the capture register is clocked at 489.8 ps with
the early derate. The mean arrival of the registers of ``clk`` at the slow
corner is 535.8 ps, and the capture register's own late arrival is 562.2
ps. The path also carries a hold cell and a buffer that together give 371
ps at the slow corner, since the hold cell drives 13.4 fF at a slew of 315
ps::

    1016.8 ^ mrg_data[21] (in, 425 ps after the reference arrival)
    1234.2 ^ hold5533/Y (HB4xp67_ASAP7_75t_R, 13.41 fF)
    1388.3 ^ hold4512/Y (BUFx2_ASAP7_75t_R, 22.71 fF)
    1420.1 ^ u_west.u_mrg_port.store[0][15]$_DFFE_PP_/D
     -57.1   slack (VIOLATED)

A later leaf is no cure here. The register already lies 26 ps after the
mean, against the sign-off bound for registers on port paths (5% of the
period or 30 ps on ASAP7), and its leaf also drives one of the tree's dummy loads, which the useful skew
step does not handle. The cause to remove is the hold cells' delay at the
slow corner, from a cell that drives a long wire at the fast corner's
minimum size. On the forward column pass the accumulators are clocked 99 ps
before the ``capture_ctl`` register that selects their inputs, behind a
path of 28 cells, and their own output paths leave too little room for a
later leaf.

5 Detailed route
================

Detailed routing ran at ten threads with the pass limit set to 1, which the
router counts as the number of its last pass, so it made passes 0 and 1.
Pass 0 took 70 minutes, with memory up to 47.8 GB, and swap space was in use
near its end. It left 44,486 markers, as the following excerpt of the log
shows::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0      0    397      0    402      0
    EOL                  0      0   1998      0    298      0    186      0     26
    Metal Spacing      335      0    986      0   2619      0    884      0    269
    Recheck             43      0   8732      0   5120      0   1303      0    253
    Short                0      1   3062     89    693     40    667     71    214
    eolKeepOut           0      0  13344      0   1093      0   1013      0     93

Against pass 0 of run R1 (54,334 markers), the emptier M2 and M3 of the
global route left 18% fewer, with the end-of-line keep-outs on M2 down from
17,514 to 13,344 and the shorts on M2 from 5,384 to 3,062.

Pass 1 reached 10% in 10 minutes with memory at 47.2 GB and 8 GB of swap
in use, a rate that would have ended it about 100 minutes later. The router
keeps nothing until its last pass ends, and fill, extraction, GDS and the
whole sign-off run would have needed about an hour after it, beyond the
working session. The route was therefore stopped in pass 1 and no routed
database was saved.

6 Not done
==========

No routed database, GDS, extraction, hand-off view, clock report on the
extracted layout, bus plan of this run or whole sign-off run was made, and
the own checks were not run on this layout. The stages up to global route
take 3 hours 10 minutes from a clean checkout at eight threads, and pass 0
of the detailed route 70 minutes more, so a routed first pass with GDS and
a whole sign-off run needs about 5 hours 20 minutes of one session, with
the route held to one pass (``ROUTE_END_ITER=0``).
