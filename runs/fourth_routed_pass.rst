==============================================
First Routed Database, GDS and Sign-off Run
==============================================

1 Run
=====

Run R4 took the global-route database of run R3 (frozen RTL of commit
5a5959d, flow of commit 4ae419c) through one pass of detailed routing, fill,
extraction, GDS, the hand-off views, the clock report, the bus plan and the
own checks, and then made a whole sign-off run with the configuration of
commit c23719f. The route was held to its first pass (``ROUTE_END_ITER=0``)
with no antenna round (``ANTENNA_ROUNDS=0``), so that a routed database,
GDS and the whole sign-off run would fit one working session. Detailed
routing ran at ten threads, fill and extraction at eight, and the sign-off
command at eight cores (``-j 8``).

2 Stage times
=============

The following table gives the wall time of each stage after global route.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Stage
     - Time (min)
   * - Detailed route, one pass, with load and save
     - 94
   * - Fill, netlist, extraction and reports
     - 13
   * - GDS
     - 1
   * - Hand-off views, both corners
     - 8
   * - Clock report, both corners
     - 7
   * - Bus plan
     - 8
   * - Whole sign-off run
     - over 129, cut off before its last line

The first attempt of the fill stage stopped after writing the parasitics,
on a variable that the back-end environment does not set. Commit 00f3cf5
names the file after the block, and the stage was run again from the
routed database.

3 Detailed route
================

Pass 0 took 76 minutes, with memory up to 47.8 GB. It left 44,486
markers, the same number as pass 0 of run R3, as the following excerpt of
the log shows::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0      0    397      0    402      0
    EOL                  0      0   1998      0    298      0    186      0     26
    Metal Spacing      335      0    986      0   2619      0    884      0    269
    Recheck             43      0   8732      0   5120      0   1303      0    253
    Short                0      1   3062     89    693     40    667     71    214
    eolKeepOut           0      0  13344      0   1093      0   1013      0     93

The routed signal wires are 1,324,547 um long, with 2,027,827 vias. The
antenna check found no violation, since the kit has no antenna rules. The
stage summary counted 33,433 markers, because the router's report file
holds at most 10,000 of each type. Commit e344eb8 takes the count from the
router itself.

4 Timing on the extracted layout
================================

The fill stage extracted the routed layout and timed it with the mode's
constraints as loaded with the database. The following table gives the
result.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 17

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - Slow
     - -30.7
     - -226.3
     - -31.6
     - -507.7
   * - Fast
     - +191.6
     - 0
     - -25.4
     - -1,563.2

Setup fails on the forward column pass (``capture_ctl`` to ``work_o``,
-30.7 ps, and ``snoop_word`` to ``work_eo``, -23.5 ps) and on the commit
hop into the top-row registers (``cm_slot_q`` to ``top_q``, -14.5 ps). Hold
fails at the inputs of the north motion-estimation slice, whose registers
are clocked 123 ps after the early arrival of the reference register::

        448.1   clock network delay of the reference register (early)
        471.7 v me_n_data[11] (in)
        532.5 v hold4982/Y (BUFx2_ASAP7_75t_R)
        547.9 v u_me_north.slice.entry[1][11]$_DFFE_PP_/D
        578.9   capture clock with uncertainty
        -31.6   slack (VIOLATED)

The electrical report gives 230 slew violations, all on two tie nets. One
tie-high cell drove 274 macro write-mask pins and one tie-low cell 489
loads, from single cells that synthesis left for the whole block, at slews
of up to 14.8 ns. Commit 9b9a552 gives every load a tie of its own in the
floorplan stage, with commit 4388426.

5 Clock tree on the extracted layout
====================================

The project's clock report (``make clock_report``) read the extracted
layout at the slow corner. The 1,125 port registers on ``clk``, which all
hang one gate below the root, arrive between 468.4 and 536.1 ps, with a
mean of 509.9 ps. Their skew is 67.7 ps, and the farthest lies 41.4 ps from
the mean that the port budgets count from. The 84 port registers on
``pclk`` arrive at a mean of 132.7 ps with 7.0 ps of skew.

6 Bus plan
==========

The bus plan script (``make bus_plan``) timed the 65 hops of the plan on
the extracted layout at the slow corner. Three hops miss setup, the commit
hop into the top-row registers (commit 3, -14 ps) and the regfile fetch
into the column accumulators of both forward banks (fwd0 2, -6 ps, and
fwd1 2, -14 ps). The motion-estimation hop from the north ports meets
setup by 136 ps. The full table was not committed, and the bus plan
document keeps the tables of runs R1 and R2.

7 Own checks
============

The own checks ran on the routed netlist after fill, as the following
table gives.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Script
     - Result
   * - ``scripts/scan_shift``
     - stopped by its own time limit of 3,600 s with the machine loaded by the sign-off run, which counts as a failure
   * - ``scripts/xcheck``, ``scripts/slvt_share``, ``scripts/idle_power``, ``scripts/utilization``
     - started again after the scan shift stopped, with no result before the machine was shut down

8 Whole sign-off run
====================

The whole run (``signoff run signoff/ciip_eval.toml -j 8 --record``)
started 129 minutes before the machine was shut down and had not printed
its verdict by then. The following table gives every check that printed
a result.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Check
     - Result
     - Figure and cause
   * - lock, design, bench
     - PASS
     - 16 bench items, candidate interval 64, latency 242, commit loop 4, turnaround 298
   * - coverage, mutants
     - PASS
     - 3 and 2 items. Survivors 29 (``fakeram_256x64`` bit 61), 103 (``ciip_xpose4`` read index reset), 105 (``ciip_rate`` row count enable) and 109 (``gate_ctrl`` neighbour enable)
   * - equiv
     - PASS
     - 6 items, 504 s
   * - gatesim
     - PASS
     - 24 items, 2,442 s
   * - power
     - PASS
     - 4 items, 3,031 s
   * - grid, placement, parasitics, corners
     - PASS
     - 7, 4, 3 and 11 items
   * - rebuilt, frozen, antenna
     - N/A
     - nothing to judge. The kit has no antenna rules
   * - size
     - OPEN
     - 157,630 cells other than buffers and ties against 150,000, on the pending list
   * - structure
     - FAIL
     - 49 constant outputs and 96 unread inputs, the unused upper bits of the sample containers and status bit 3. Commit 36d796b lists them, and the check passes with them on this netlist
   * - crossings
     - FAIL
     - the raw ``rst_n`` reaches four clock-gate enables of the west stores and eight west-stage registers. Commit f6cd0c6 masks only the ready outputs with it
   * - rtl
     - FAIL
     - 271 of 330 outputs and 5,184 of 29,190 register next states differ, 16 of 2,069 macro inputs, 381 RTL and 95 netlist registers without a partner, 67 points undecided. Cause not found
   * - drc
     - FAIL
     - 3 of 21 items. M2.S.6 5, M3.S.6 5, M4.AUX.3 166, M4.S.1 137, M4.S.2 120, M5.S.2 24, M6.W.2 307 and smaller counts, on 173 of 861 windows
   * - lvs
     - FAIL
     - 2,679 shorts, those of the router's first pass
   * - electrical
     - FAIL
     - 0 of 13 items. 230 slew misses on the two tie nets (14.84 ns) and 3 capacitance misses (25.9 fF against 23.04 fF)
   * - slack
     - FAIL
     - 32 of 42 items. Setup slow -30.7 ps (21 endpoints, TNS -0.226 ns), hold slow -31.5 ps (40), hold typical -19.3 ps (53), hold fast -24.1 ps (213, -1.466 ns), shift mode output setup -4.42 ns from ``rst_n`` to ``cost_valid``

The checks ir, routing, clocks, sdc, constrained, exceptions, macros,
goals, faults, levels and record gave no result before the machine was
shut down, and the run's report was lost with it.

The M6.W.2 markers lie at the crossings of the M5 stripes with the M8
straps, 5.4 um apart in x. The M5 to M8 via stack puts an M6 pad of the
strap's width of 1.6 um there, above the rule's maximum of 0.64 um. Commit
c9589a7 holds those stacks to four cut rows, which leaves no M6 pad over
0.29 um on the grid of run R5.

The RTL change of commit f6cd0c6 was made while the run went on, so the
rtl check may have compared this layout with the later RTL. That would
explain output differences in random cycles, not the register
next-state differences inside the east stage, and the cause of those
stays open.

9 Result
========

Run R4 gave the first routed database and GDS, and every failure that the
sign-off checks printed is listed above. The tie fan-out, the structure
allow list, the reset fix, the grid's via stacks, the shift-mode reset bound
and a hold margin of 30 ps at global route are in the flow, the
configuration and the RTL after it. The route is
not clean, setup and hold miss at both corners, and eleven checks gave no
result. Each open item is in the sign-off pending list.
