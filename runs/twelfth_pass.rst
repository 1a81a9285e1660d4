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

The router was at 40.0 GB by 20% of the pass. The route was stopped in its
second pass at the end of the working day, so no later pass, ECO or final
stage ran on R12.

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

8 Not done
==========

R12 has no finished route, ECO, final stage, GDS, hand-off views, own
checks on the routed netlist or sign-off run. The port registers have been
measured against the mean on estimated and global-route wires only, and
the incremental ECO route has not run on a routed database.
