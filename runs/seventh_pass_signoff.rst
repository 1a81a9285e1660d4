=================================================
Seventh Pass, Routed Database and Whole Sign-off
=================================================

1 Run
=====

Run R7 rebuilt the RTL of commit f6cd0c6 from an empty build folder with
the flow of commit cfdfa43, which holds the synthesis of run S4 and the
flow fixes of run R4 (one tie cell per load, the grid's M5 to M8 stacks
held to four cut rows, the shift-mode bound of ``rst_n`` and a hold margin
of 5 ps at global route). The stages up to global route ran at eight
threads. The route was held to the router's first pass
(``ROUTE_END_ITER=0``, ``ANTENNA_ROUNDS=0``) at eleven threads, so that the
whole sign-off run would fit the same working session. The sign-off
command then ran every group at twelve cores
(``signoff run signoff/ciip_eval.toml -j 12 --record``), with the own
checks, the clock report, the hand-off views and the bus plan beside it at
low priority.

2 Stage times
=============

The following table gives the wall time of each stage, read from the
times of the saved databases.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Time (min)
   * - Synthesis
     - 7
   * - Floorplan to detailed placement
     - 22
   * - Scan stitching and clock tree
     - 7
   * - Post-tree repair
     - 22
   * - Global route and repair
     - 71
   * - Detailed route, one pass, with load and save
     - 41
   * - Fill, extraction, reports and GDS
     - 6
   * - Whole sign-off run
     - 121

The router's first pass took 35 minutes at eleven threads with memory up
to 47.8 GB, against 76 minutes at ten threads in run R4.

3 Stage results
===============

The following table gives the stage summaries (setup at the slow corner,
hold at the fast corner, in ps). The global route had no overflow, with M2
at 47.4% and M3 at 43.8% of their capacity.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage
     - WNS
     - TNS
     - Hold WNS
     - Hold TNS
   * - Scan stitching, estimated wires
     - -51.7
     - -2,266.9
     - -15.0
     - -8,898.7
   * - Tree built
     - -263.8
     - -58,935.4
     - -95.0
     - -99,027.1
   * - Tree repaired
     - -66.7
     - -9,118.0
     - -50.9
     - -1,408.3
   * - Global route
     - -96.1
     - -33,255.2
     - -50.5
     - -1,414.4
   * - Global route, after useful skew
     - -96.1
     - -28,044.2
     - -50.5
     - -2,117.0
   * - Global route, repaired
     - -84.5
     - -4,653.1
     - +4.7
     - 0
   * - Extracted after one routing pass
     - -66.3
     - -2,168.8
     - -20.4
     - -161.1

The router's first pass left 45,476 markers (run R4 44,486), most of them
on M2, as the following excerpt of the log shows::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0      0    492      0    463      0
    EOL                  0      0   2085      0    309      0    210      0     19
    Metal Spacing      369      0   1004      0   2804      0    946      0    250
    Recheck             49      0   8708      0   5126      0   1172      0    186
    Short                0      1   3024     90    714     42    659     52    275
    eolKeepOut           0      0  13911      0   1066      0   1073      0     78

The routed signal wires are 1,357,397 um long, with 2,074,608 vias. The
final standard-cell area is 29,921.7 um2, 56.2% of the core with taps and
macros.

4 Whole sign-off run
====================

The whole run took 121 minutes and ended with ``SIGNOFF FAIL`` (18
passed, rtl, structure, routing, ir and clocks failed, size, drc, lvs,
slack and electrical open on the pending list, six not applicable). The
following table gives every check.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Check
     - Result
     - Figure and cause
   * - lock, design, bench
     - PASS
     - 2, 14 and 16 items. Candidate interval 64 cycles, candidate latency 242, commit latency 4, CU turnaround 298
   * - coverage, mutants
     - PASS
     - 3 and 2 items. The survivors are the four of run R4, with their reasons in the test case record
   * - gatesim, equiv
     - PASS
     - 24 items in 704 s and 6 items in 262 s
   * - rtl
     - FAIL
     - every compare point matches (354 of 90,421 on 20,000 random cycles, the rest by proof). The check fails only because the pending row of the earlier layouts was still listed. With the row removed, a run of rtl alone on this layout passed (7 of 7 items, 672 s)
   * - structure
     - FAIL
     - the allow entry for ``cost_data[55]`` matches no finding. Status bit 3 comes from scan flip-flops on the final netlist, which the check does not take as constant, where the synthesized netlist ties it. With the entry removed, a run of structure alone on this layout passed (7 of 7 items)
   * - size
     - OPEN
     - 160,960 cells other than buffers and ties against 150,000, on the pending list
   * - crossings, grid, placement, macros, power, parasitics, corners
     - PASS
     - 7, 7, 4, 19, 4, 3 and 11 items. The workload power is 149 mW
   * - sdc, constrained, exceptions
     - PASS
     - 21, 19 and 3 items
   * - rebuilt, frozen, antenna
     - N/A
     - nothing to judge. The kit has no antenna rules
   * - drc
     - OPEN
     - 3 of 21 items. M4.S.2 136, V4.S.1-2-3 124, M4.S.1 114, M4.AUX.3 110, M5.S.2 16 and counts under 10 on 13 more rules, on 173 of 861 windows, from the router's one pass. No M6.W.2 marker was found in those windows
   * - lvs
     - OPEN
     - 2,723 shorts, those of the router's one pass
   * - electrical
     - OPEN
     - 4 of 13 items. 197 slew misses at the slow corner up to 422 ps against 320 ps, one capacitance miss of 25.3 fF against 23.04 fF on an AOI21x1 output, and 262 ports that meet logic with no buffer
   * - slack
     - OPEN
     - 35 of 42 items. Setup slow -66.3 ps (89 endpoints, TNS -2.169 ns) in the forward column pass, hold slow -7.1 ps, typical -13.8 ps and fast -20.4 ps (34 endpoints) on scan inputs of the west merge store. Shift mode meets setup
   * - clocks
     - FAIL
     - 13 of 16 items. Port register skew -60.6 ps from the mean at the slow corner against 47.15 ps (194 of 1,147 port registers over), clock-pin slew at the typical corner up to 132.8 ps against 60 ps (122 of 29,026 pins, 34 of them in ``u_fe_read.fe_org_data``)
   * - ir
     - FAIL
     - 0 of 2 items. Static drop 6.49% on VDD and 6.08% on VSS against 3%, worst at the level macro ``u_rate.u_level_low`` at the north edge
   * - routing
     - FAIL
     - 4 of 42 items. The router's markers of its one pass, 13,752 of them M2 end-of-line keep-out, with cut spacing on V3 to V6 (995) and shorts. The check took 7,210 s
   * - levels
     - N/A
     - no macro is a hardened block
   * - goals
     - PASS
     - 3 items. Candidate interval ratio 1.0, candidate latency 8 cycles under its bound, commit latency 4
   * - faults
     - N/A
     - no fault is listed
   * - record
     - N/A
     - the run wrote 21 figures to ``runs/signoff.csv``, the first record, so nothing was compared

5 Causes of the new failures
============================

The checks clocks and ir gave their first results on this layout, since
run R4 was cut off before them.

The port registers on ``clk`` hang under 15 first-level branches of the
tree, as the project's clock report gives. Within each branch they spread
by 17 ps at most, but the branch means lie between 490.8 and 568.4 ps at
the slow corner, so the group spreads over 83.4 ps.

The 122 clock pins with slow edges lie in the front-end read (51), the
line store (27), the merge banks (16), the original sample FIFO (15), the
east cost slice (8) and the planar predictor (5). The worst, in
``u_fe_read.fe_org_data``, are on a net of 16 loads driven by a long-wire
buffer (BUFx16f, ``wire5166``) behind a tree buffer. The other nets
have not been traced yet.

The static drop map of VDD shows the middle rows within 7 mV of the
supply and the rows between the north macros and along the south macro
band down to 655 mV. The cause has not been traced yet.

The worst setup path runs from ``u_fwd.u_col.fetch_bank[50]`` through 25
cells of the forward column pass to ``u_fwd.u_col.work_c[287]``. The data
path takes 942.7 ps with the register's clock to output, the whole
period, and the launch clock
arrives 18.6 ps after the capture clock net of reconvergence pessimism.
The worst hold path ends on a scan input, from ``u_nbr.u_planar.side_q``
to ``u_west.u_mrg_port.store``, a chain hop. After the global-route repair
no hold path had less than 4.7 ps of slack on estimated wires.

The electrical misses come after the last repair, which ran on the global
route's parasitics. The flow buffers no port, and the 262 ports that meet
logic directly have no buffer of their own.

6 Own checks
============

The own checks ran on the routed netlist after fill, as the following
table gives.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Script
     - Result
   * - ``scripts/scan_shift``
     - 29,020 flip-flops in 16 chains (15 of 1,929 or 1,930, one of 82), each chain shifts a random pattern through in exactly its length, ``SCAN_SHIFT PASS`` in 33 minutes
   * - ``scripts/slvt_share``
     - 23,028 of 204,769 cells SLVT (11.2%), limit 32%, ``SLVT_SHARE PASS``
   * - ``scripts/utilization``
     - starting 48.2% (limit 52%), final 56.2% with taps, ``UTILIZATION PASS``
   * - ``scripts/idle_power``
     - standard cells 2.840 mW idle and 162.300 mW on the workload with the slow-corner parasitics, ratio 1.7% (limit 15%), ``IDLE_POWER PASS``
   * - ``scripts/xcheck``
     - 10 control outputs, no unknown value in 559 cycles after reset, ``XCHECK PASS``
   * - ``scripts/clock_report.tcl``
     - port registers on ``clk`` at the slow corner from 486.4 to 569.8 ps (mean 528.4, skew 83.4, 42.0 from the mean at most), at the fast corner from 284.2 to 328.7 ps (mean 311.5, skew 44.5). Port registers on ``pclk`` within 6.0 ps

The clock report counts 1,120 port registers on ``clk`` and sign-off
1,147, and the two means differ by 15 ps, so the report's own figure
passes where sign-off's fails.

7 Bus plan
==========

The bus plan script timed the 65 hops on the extracted layout. Two hops
miss setup, the regfile fetch into the column accumulators of both forward
banks (fwd0 2, -66 ps, and fwd1 2, -58 ps). The commit hop into the
top-row registers, which missed in run R4, meets setup by 6 ps. The bus
plan document gives the full table.

8 Result
========

Run R7 is the first routed layout of the current RTL, synthesis and flow
with a whole sign-off run that printed every check. Each failure is listed
above and in the sign-off pending list. The route is not clean, the
timing ECO has not run, and the clocks, ir and electrical failures need
flow changes before the next pass.
