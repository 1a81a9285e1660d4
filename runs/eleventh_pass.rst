=================================================
Eleventh Pass, Full Route of the Tenth Pass
=================================================

1 Run
=====

Run R11 takes the databases of run R10 (RTL of commit c89ffe7, flow of
commit 1d353ee) from the router's first pass onwards. It repeats R10's
ECO stage at twelve threads, since the databases of R10 up to the first
routing pass were still in the build folder, and runs the full route of
the ECO stage to its end. No script of the stages up to the ECO changed
between R10 and R11, so the ECO stage's inputs are those of R10.

2 ECO edits
===========

The ECO stage read the extracted first pass as in R10 (setup -2.4 ps and
TNS -2.4 ps at the slow corner, hold -24.4 ps slow and -20.7 ps fast) and
made the same edits. Its repair found 17 slew misses with a 10% margin,
inserted 19 buffers in 16 nets and resized one cell. Its hold rounds
found 175, 37, 11 and 1 endpoints under 5 ps of hold and inserted 224
delay cells, none refused for setup. It then removed the signal wires of
200,851 nets for the full route.

3 Full route
============

The following table gives the router's passes on the whole design with
the ECO's edits, at twelve threads, against those of run R9 on the R8
layout. The times are the router's own elapsed times.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Pass
     - R9 markers
     - R9 time (min)
     - R11 markers
     - R11 time (min)
   * - 0
     - 44,450
     - 32.7
     - 44,685
     - 91.1
   * - 1
     - 5,353
     - 55.8
     - 5,282
     - 123.1
   * - 2
     - 2,959
     - about 28
     - 2,995
     - 64.0
   * - 3
     - 69
     - not recorded
     - 55
     - 31.2
   * - 4
     - 15
     - not recorded
     - 9
     - 5.1
   * - 5
     - 9
     - not recorded
     - 9
     - 2.2
   * - 6
     - 9
     - not recorded
     - 0
     - 4.1
   * - 7
     - 0
     - not recorded
     - not run
     - not run

The router's memory peaked at 47.8 GB, as in R9, with up to 17 GB of
swap, and a reading during the second pass found the machine swapping
in and out at 10 and 42 MB/s. Passes 0 to 2 took 2.2 to 2.8 times as long
as in R9. The first pass used 17.0 CPU hours, where R9's first pass of
32.7 minutes at twelve threads could use at most 6.5.

The full route converged to no markers in seven passes (0 to 6), against
eight in R9, and took 321 minutes of the router's elapsed time. Pass 6 is
the first of the router's stubborn passes. The ECO stage's antenna
check after the route found no net and no pin violation. The whole ECO
stage took 346 minutes.

4 Final stage
=============

The final stage filled every row site (9,552 tap cells), wrote the
netlist and extracted the parasitics, and the GDS was streamed from its
DEF. Its own report on the extracted layout gives the following figures
at the slow and fast corners, in ps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - Slow
     - +1.6
     - 0
     - +2.4
     - 0
   * - Fast
     - +203.8
     - 0
     - -1.6
     - -1.6

The one hold miss at the fast corner is the scan input of
``u_mem.g_org[1].u_bank.we_q``, already behind an ECO delay cell. The
cell and macro area is 45,003 um2 at 56% utilization in the final
stage's report. The slew report at the slow corner lists 10 pins over
the 320 ps limit, up to 429.4 ps. Four are data inputs of the north
motion-estimation slice (``u_me_north.slice.entry``), four are inputs of
ECO hold cells and two are SE pins.

5 Clock report on the full route
================================

The project's clock report (``make clock_report``) ran on the final
database with its extracted parasitics, one session for each corner. The
typical corner reads the slow corner's parasitics, as the kit has one
extraction rule set. The following table gives it against R10's report on
the extracted first pass.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - R10 first pass
     - R11 full route
   * - Clock pins over 60 ps, slow, typical and fast corners
     - 18, 1 and 1
     - 18, 1 and 1
   * - Largest clock-pin slew, typical corner (ps)
     - 64.6
     - 65.2
   * - Farthest port register on ``clk`` from the mean, slow, typical and fast corners (ps)
     - 32.0, 26.2 and 23.1
     - 35.5, 29.2 and 25.8
   * - Port registers on ``clk``, latency range at the slow corner (ps)
     - 537.9 to 597.7 (mean 565.7)
     - 537.3 to 599.4 (mean 563.9)
   * - Farthest port register on ``pclk`` from the mean, slow corner (ps)
     - not read
     - 3.6

The largest clock-pin slew at every corner is at
``u_recon.order_q[7][1]``, the pin that R10's report found on the
second-level net ``clknet_2_2_0_clk_mem_regs``. Every port register
lies within the 47.15 ps of the specification at all three corners in
this report.

6 Own checks and sign-off checks
================================

The project's own checks ran on the final netlist and database of R11.
The following table gives those that ended in this run.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Result
     - Figure
   * - ``make slvt_share``
     - pass
     - 24,172 of 201,700 cells SLVT (12.0%), limit 32%, 17 macros left out
   * - ``make utilization``
     - pass
     - starting utilization 48.2% (limit 52%), final 55.8% of the core of 80,705.5 um2
   * - ``make xcheck``
     - pass
     - 559 cycles, 10 control outputs, no unknown value after reset
   * - ``make scan_shift``
     - pass
     - 16 chains, 15 of 1,929 or 1,930 flip-flops on ``clk`` and one of 82 on ``pclk``, 29,020 flip-flops in chains, every scan flop of the netlist
   * - ``make idle_power``
     - pass
     - 2.0% (3.23 mW idle, 163.3 mW workload, cells only, slow-corner parasitics), limit 15%

The hand-off views (``make views``) and the bus plan were not run on R11.

Sign-off groups ran with ``--only`` on R11's final database and GDS, as a
whole run could not end within the time left. The following table gives
each check that ended.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Result
     - Figure
   * - placement
     - pass
     - 4 of 4 items, 328 s
   * - grid
     - pass
     - 7 of 7 items, 1,459 s
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - lvs
     - pass
     - 7 of 8 items, 720 s. The eighth item failed only because the pending row of the one-pass layouts was still listed. The check traced the GDS's metal and vias to the cells' pins, with the four macro types taken as their LEF pins, as the kit has no LVS deck
   * - drc
     - pass
     - 3 of 4 items, 3,424 s. The fourth item failed only because the pending row of the one-pass layouts was still listed. The deck ran on 173 of the die's 861 windows, and the check's note gives 63,818 markers in 15 rules that it does not judge, as stock blocks break them too
   * - parasitics, corners
     - pass
     - 3 of 3 and 11 of 11 items. One set of RC rules serves the slow and the fast corner
   * - electrical
     - open
     - 7 of 13 items. Slew over 320 ps on 10 pins at the slow corner (429.4 ps at ``u_me_north.slice.entry[1][5]``), 7 at the typical and 5 at the fast, in both modes. No capacitance miss
   * - slack
     - open
     - 35 of 42 items. Internal setup and hold are met in both modes at every corner. Output setup misses by 15.1 ps at the slow corner (``u_east.cost_slice.rd_ptr`` to ``cost_data[49]``, 16 of 298 endpoints). Input hold misses by 16.1 ps at the slow corner (``me_n_data[24]`` into the north slice, 63 endpoints), 11.2 ps typical and 11.0 ps fast (``rec_ready`` into ``u_east.rec_slice.rd_ptr``)

The checks clocks, power and ir of that run had not ended when this
record was written. The checks lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, frozen, macros, routing,
sdc, constrained, exceptions, rebuilt, levels, goals, faults and record
were not run on R11, so R11 has no whole sign-off run.

7 Next
======

The remaining misses are at the ports and on a few nets. Hold at the
input ports of the north motion-estimation slice and the east stage, and
output setup at ``cost_data``, differ from the final stage's own report,
which shows no miss there, so the next step is to trace the arrival that
sign-off takes as the mean against the one the constraints use. The slew
misses sit on the north slice's input nets and on ECO hold cells, which
need a slew repair after the full route. Then the whole sign-off run is
made on the routed layout.
