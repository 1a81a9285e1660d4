=================================================
Twelfth Pass, Port Registers at the Mean Arrival
=================================================

1 Run
=====

Run R12 rebuilds the RTL of commit c89ffe7 from an empty build folder on
a new machine, with the flow of commit 4a8a7fd. Synthesis, placement, the
clock tree and the global route ran at eight threads, the route at twelve.
Synthesis gave 173,535 cells, and scan stitching gave the same slack as
runs R8 and R10 (setup -20.9 ps at the slow corner, hold -14.7 ps at the
fast corner), so the placement is theirs.

2 Cause of the port misses of run R11
=====================================

Sign-off's slack check on run R11 missed only at ports, and the flow's own
final report showed none of those misses. The sign-off procedure that the
constraints source (``at_mean_arrival``) counts the port budgets from the
register nearest the mean clock arrival of every register on ``clk``,
macros and clock gates left out, and sign-off's clocks check holds the port
registers within 47.15 ps of that mean. The flow's port balancing instead
delayed every port-register branch to the latest one, and the own clock
report measured the port registers against their own mean. The following
table gives the figures of run R11 at the slow corner that show it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure of run R11, slow corner
     - Value (ps)
   * - Launch of ``me_n_data[24]`` in sign-off, the reference register's arrival
     - 501.4
   * - Clock arrival at its capture register in the north slice
     - 599.0
   * - Mean of the port registers on ``clk``, own clock report
     - 563.9

Each stage also read its constraints straight after its database, before
any parasitics, so that the reference register was picked by cell delays
alone. Sign-off reads the constraints after the extracted parasitics.

The flow of commit 2ebbe33 changes three things. The port balancing holds
the branches at the mean of all registers, measured by sign-off's own
procedure (midway between early and late arrival, macros and gates left
out), delays only the branches and registers ahead of it, and reports the
branches behind it. Each stage after the tree makes the SDC's clocks,
estimates or reads its parasitics, and only then reads the whole SDC.
The clock report prints the port registers against the mean of all
registers.

3 Port registers by stage
=========================

The following table gives the port registers on ``clk`` against the mean
of all 28,940 registers on ``clk`` (macros and clock gates left out), in
ps. The tree stage's figures are from the own clock report on estimated
wires. The global route stage's flow figures are from its balancing on
the global route's parasitics, and its report figures from the own clock
report on placement-estimated wires.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Stage and source
     - Mean of all
     - Port min
     - Port max
     - Farthest from mean
   * - Tree, own report, slow
     - 575.2
     - 557.2
     - 611.6
     - +36.3
   * - Tree, own report, fast
     - 337.6
     - 323.6
     - 363.8
     - +26.3
   * - Global route, flow, slow
     - 591.6
     - 576.1
     - 618.6
     - +27.0
   * - Global route, own report, slow
     - 577.1
     - 563.5
     - 612.4
     - +35.2
   * - Global route, own report, fast
     - 338.6
     - 323.9
     - 363.8
     - +25.2

No port register on ``clk`` is more than 47.15 ps from the mean in any of
these. The tree stage delayed 4 of 15 branches with 44 buffers, the global
route stage 2 with 17. Four branches lie 15 to 16 ps behind the mean and
were left alone. In run R11 the same registers lay about 62 ps after the
mean of all registers at the slow corner on the extracted layout.

4 Clock-pin slew
================

The global route stage now gives a BUFx4 of its own to each group of
registers on an upper net of the tree (a net that also drives tree
buffers) whose clock-pin slew is over 62 ps at the slow corner. It found
one, ``u_recon.order_q[7][1]`` and its neighbour on
``clknet_2_2_0_clk_mem_regs`` (99 um by 21 um), whose pin was at 65.2 ps
at the typical corner in run R11. A trial on the tree's database took its
slew from 72.5 to 14.6 ps at the slow corner. The own clock report on the
global route stage gives 36.4 ps as the largest clock-pin slew at the fast
corner, and 17 pins over 60 ps at the slow corner, all SRAM clock pins
(largest 67.5 ps). Sign-off's limit of 60 ps is at the typical corner,
which this report did not read.

5 Timing by stage
=================

The following table gives each stage's own report in ps, against run R10,
whose placement R12 repeats.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Stage
     - R10 setup WNS
     - R12 setup WNS
     - R10 hold WNS
     - R12 hold WNS
   * - Scan stitching (ideal clocks)
     - -20.9
     - -20.9
     - -14.7
     - -14.7
   * - Tree, before repair
     - not recorded
     - -236.5
     - not recorded
     - -146.1 slow, -100.8 fast
   * - Post-tree repair
     - -48.4
     - -48.4
     - -56.7 slow, -57.0 fast
     - -56.7 slow, -57.0 fast
   * - Global route, before repair
     - -71.1
     - -70.2
     - -52.9 slow, -62.9 fast
     - -60.3 slow, -64.2 fast
   * - Global route, repaired
     - +4.4
     - +4.9
     - +5.6 slow, -1.0 fast
     - -4.3 slow, +2.9 fast

The tree's worst setup path before repair runs into the read address of
``u_inv.g_bank[1].u_rf.u_regfile``, whose clock arrives 255 ps before that
of the launching register, as the SRAM clock pins are hung ahead of their
registers for hold. After the global route's repair the slow corner's TNS
is 0 and its hold TNS is -19.7 ps. The global route has no overflow on any
layer (M2 48.2%, M3 44.0% of resources used).

The picture ``runs/pictures/global_route_r12.png`` shows the global route
stage's cells coloured by unit and the macros in black, drawn by
``scripts/layout_picture.py`` from that database.

6 Route
=======

The route stage now runs the router's whole search and repair once, and
the ECO stage routes only the nets of its new and resized cells, with
every other cell locked while the new ones are legalized. Where the
incremental route stops, the ECO stage routes the whole design again from
the guides, as in runs R9 and R11.

The ECO stage's edits up to its route were tried on a copy of the global
route stage's database, with placement-estimated wires in place of the
extraction, which a database without detailed wires does not allow. Its
repair inserted 33 buffers in 31 nets, its hold round 35 delay cells, and
the legalization of the 68 new cells passed the placement check with every
other cell locked. That database has no detailed wires, so no net was
unrouted and the incremental route did not run.

The whole route ran at twelve threads. The following table gives its
first pass against the first passes of the same placement in runs R10
and R11, by the router's own count and elapsed time.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R10
     - R11
     - R12
   * - Markers after pass 0
     - 44,251
     - 44,685
     - 44,965
   * - Pass 0 time (min)
     - 81.1
     - 91.1
     - 72.3
   * - Router memory at its peak (GB)
     - 47.8
     - 47.8
     - 47.2, with 8.3 GB of swap

The router was at 40.0 GB by 20% of the pass. That route was stopped in
its second pass at the end of a working day. The whole route was then
started again from the saved global route database at twelve threads,
and converged to no markers in seven passes (0 to 6). The following table
gives its passes by the router's own count and elapsed time.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pass
     - Markers after the pass
     - Time (min)
   * - 0
     - 44,965
     - 81.2
   * - 1
     - 5,311
     - 88.1
   * - 2
     - 3,060
     - 46.8
   * - 3
     - 81
     - 32.4
   * - 4
     - 5
     - 5.0
   * - 5
     - 5
     - 0.4
   * - 6
     - 0
     - 4.9

The router's elapsed time was 258.9 minutes, with memory at 47.8 GB at
its peak and up to 18.4 GB of swap. The antenna check after the route
found nothing to repair.

6.1 ECO on the routed database
------------------------------

The ECO stage's extraction of the full route gives the following timing
in its own report, in ps.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - Slow
     - +10.8
     - 0
     - -14.3
     - -172.7
   * - Fast
     - +202.0
     - 0
     - -14.5
     - -137.4

Its slew repair found 16 slew misses, inserted 15 buffers and resized 2
cells. Its hold rounds found 251, 88, 27 and then no endpoint under the
margin of 5 ps, and inserted 366 delay cells, none refused for setup. The
legalization moved the 383 new and resized cells by 2.6 um at most, with
every other cell locked. The nets of those cells and 854 nets of cells
within four sites of them lost their wires (853 nets had wires), and the
router's pin access on the incremental route ended with no pin short of
an access point.

The incremental route's first pass reached 10% after 7.7 minutes with
33.8 GB of memory, against 2.9 minutes and 21.0 GB in the whole route's
first pass, and the machine was at 45.9 GB two minutes later. Its first
pass alone would then have taken over an hour, with its later passes and
the sign-off run still to come, so it was stopped. The incremental route
loads every wire of the design into each window of its first pass, which
on this block costs more time and memory than a fresh pass.

6.2 Route without edits
-----------------------

The variant ``route_only`` takes the whole route to the final stage and
GDS with the ECO stage's edits left out (``ECO_EDITS=0``), so that the
port registers and the constraints can be judged on an extracted full
route. Its hold misses of section 6.1 are known and not repaired.

7 Stage times
=============

The following table gives each stage's elapsed time on this machine, from
the write times of the stage databases, for a plan of the whole flow in one
working day.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Stages
     - Threads
     - Elapsed (min)
   * - Synthesis
     - 8
     - 13
   * - Floorplan to detailed placement
     - 8
     - 37
   * - Scan stitching
     - 8
     - 8
   * - Tree
     - 8
     - 13
   * - Post-tree repair
     - 8
     - 34
   * - Global route and repair
     - 8
     - 55

The flow from an empty build folder reaches the route in 2 hours 40
minutes. The whole route took 140 and 321 minutes in runs R9 and R11, so a
rebuild to GDS and a whole sign-off run of about two hours do not fit one
working day of eight hours on this machine.

8 Final stage of the route without edits
=========================================

The final stage of ``route_only`` filled every row site (9,552 tap
cells), extracted the filled layout and streamed the GDS. Its own report
gives setup +10.8 ps (TNS 0) and hold -14.3 ps (TNS -172.7 ps) at the
slow corner, and setup +202.0 ps and hold -14.5 ps (TNS -137.4 ps) at the
fast corner, as the ECO stage read before its edits. The worst hold
endpoints are the macro enable of ``u_mem.g_mrg[0].u_bank``, the north
motion-estimation slice from ``me_n_data[5]`` and ``u_east.cmd_msg`` from
``cmd_data[57]``. The slow corner's slew report lists 11 pins over
320 ps, up to 371.7 ps, eight of them data inputs of the north slice.
Cells and macros take 44,975 um2, 56% of the core. These misses are the
ones that the ECO stage's edits of section 6.1 repair.

The picture ``runs/pictures/routed_r12.png`` shows this GDS, drawn by
``scripts/gds_picture.py`` (signal wires M2 to M7 by layer).

9 Clock report on the extracted full route
==========================================

The project's clock report (``make clock_report FLOW_VARIANT=route_only``)
ran on the final database with its extracted parasitics, one session for
each corner. The following table gives the port registers on ``clk``
against the mean of all 28,940 registers on ``clk``, in ps, and the
largest clock-pin slew.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Corner
     - Mean of all
     - Port registers
     - Farthest from mean
     - Largest clock-pin slew
   * - Slow
     - 535.9
     - 521.9 to 571.9
     - +36.0
     - 65.6 (17 SRAM pins over 60)
   * - Typical
     - 394.6
     - 379.9 to 419.8
     - +25.2
     - 43.7 (none over 60)
   * - Fast
     - 316.7
     - 301.6 to 338.5
     - +21.8
     - 35.8 (none over 60)

Every port register on ``clk`` lies within the 47.15 ps of the
specification at every corner, where run R11's lay about 62 ps after the
mean of all registers at the slow corner. The port registers on ``pclk``
lie within 3.5 ps of their mean. The pin that had 65.2 ps at the typical
corner in run R11 is no longer the largest, and no clock pin is over
60 ps at the typical corner, at which sign-off judges clock edges.

10 Sign-off checks
==================

Sign-off groups ran with ``--only`` on the final database and GDS of
``route_only`` (``-D variant=route_only``), in two runs side by side. The
following table gives each check that ended before this record was
written.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Result
     - Figure
   * - lvs
     - fail
     - 6 of 7 items, 852 s. The item gds/wires finds 44 wires, vias or pins of the database missing from the GDS, all on M2 (the first at 228.576, 20.637 um). The trace of the GDS's metal to the cells' pins passed. Run R11's GDS, streamed the same way, passed this item, and the cause has not been traced
   * - slack
     - open
     - 36 of 42 items, 3,883 s. Setup is met in both modes at every corner (+10.8 ps at the slow corner). Hold misses by 15.3 ps at the slow corner at ``me_n_data[5]`` into the north slice (40 endpoints), by 8.5 ps typical and 14.5 ps fast, on paths that the ECO stage's 366 delay cells were placed for
   * - clocks
     - open
     - 15 of 16 items, 7,372 s. Port skew at the slow corner is 60.1 ps against 47.15 ps at ``u_nbr.u_planar.p1_left_sel_q[14]`` (475.8 ps against the mean of 535.9 ps), 4 of 1,147 port registers over. These registers count as port registers in sign-off but not in the own clock report (1,120 registers), and lie early rather than late. Clock edges pass at every corner
   * - electrical
     - open
     - 9 of 13 items, 3,879 s. Slew over 320 ps on 11 pins at the slow corner (371.7 ps at ``u_me_north.slice.entry[1][72]``) and 6 at the typical corner
   * - drc
     - fail
     - 50,383 markers of V1.M2.EN.2 (enclosure of V1 by M2) and 21 of V1.S.3 on 173 of 861 windows, where run R11's GDS passed. The probable cause, not yet confirmed, is that the ECO stage extracts its parasitics before it saves, which drops the router's patches, and that ``route_only`` saves that database without routing again. The same would hold for the incremental ECO route outside its own nets
   * - slack, typical corner only
     - open
     - the typical corner's reports of both modes, read from the run's folder before the check ended. Setup is met everywhere, ports included (worst +156.1 ps in func, from ``rst_n`` to ``cmd_ready``). Hold misses by 8.5 ps from ``u_inv.u_col.fill[889]`` to ``u_seq.finished[2]`` and by 8.3 ps at ``cmd_data[57]`` into ``u_east.cmd_msg[57]``. The port budgets' reference register is ``u_nbr.corner_q[266]`` at 394.6 ps, the mean of all registers that the own clock report gives at this corner
   * - slack, fast corner only
     - open
     - setup met in both modes (worst +221.7 ps in func). Hold misses by 14.5 ps in func at the macro enable of ``u_mem.g_mrg[0].u_bank`` and in shift at ``cmd_data[57]`` into ``u_east.cmd_msg[57]``, as the final stage's own report gives (-14.5 ps). No slew miss at this corner
   * - electrical, typical corner only
     - open
     - slew over 320 ps on the north motion-estimation slice's data inputs, up to 335.3 ps at ``u_me_north.slice.entry[1][72]``

11 Not done
===========

The ECO stage's edits were not routed, so ``base`` has no final database.
The hand-off views, the bus plan, the own checks on the routed netlist and
a whole sign-off run were not made on R12.
