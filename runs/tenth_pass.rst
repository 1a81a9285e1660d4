=================================================
Tenth Pass, Clock Leaves and the Full Route
=================================================

1 Run
=====

Run R10 rebuilds the RTL of commit c89ffe7 from an empty build folder on
a new machine, with the flow of commit 1d353ee. Synthesis, placement, the
clock tree and the global route ran at eight threads, the route and ECO
stages at twelve. The route and ECO stages are those of run R9: the
router's first pass, extraction of it, slew repair and hold delay cells,
and the full route of the whole design.

2 Clock leaves
==============

The clock report of the tree stage at the typical corner, on estimated
wires, found 163 register clock pins over the 60 ps bar of the
specification, the largest at 103.8 ps. Every one sat on a leaf net of
the tree builder in one of two shapes. The following table gives them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Shape
     - Example
   * - Leaf wider than the 25 um cluster limit
     - ``clknet_3_7_0__161327_``, 15 sinks over 86.9 um by 17.6 um, 60.7 ps
   * - Leaf driver far from its sinks, beside the builder's dummy load
     - ``clknet_3_2__leaf__161428_``, 15 sinks within 9 um by 33 um, with its BUFx12 and an INVx6 dummy load 43 um east of them, 103.8 ps

The tree stage now splits each leaf wider than 30 um into near groups of
12 um, each driven by a copy of the leaf driver fed from the driver's
input, and moves a driver more than 20 um from the group it keeps to that
group, with its dummy loads (``flow/clock_leaves.tcl``). The first
version of the split skipped every leaf with a dummy load and split 44
leaves. The second split 85 leaves with 131 copies and moved 121 drivers.
The port-register balancing of the tree and global route stages now puts
one delay buffer chain on each near group of a leaf, rather than one
BUFx4 on the whole leaf, and a last step delays single early port
registers. The following table gives the tree stage's clock report at
the typical corner before and after, both on estimated wires.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Without the driver move
     - With it
   * - Clock pins over 60 ps
     - 163
     - 1
   * - Largest clock-pin slew (ps)
     - 103.8
     - 64.4
   * - Port registers on ``clk``, min to max latency (ps)
     - not read
     - 420.0 to 452.4 (mean 436.5)

The one pin left is on ``clknet_2_2_0_clk_mem_regs``, a net of the tree's
second level that drives registers beside leaf buffers, which the split
leaves alone.

3 Timing by stage
=================

The following table gives each stage's own report at the slow corner
(setup) and both corners (hold), in ps, against run R8, whose placement
and netlist R10 repeats. Up to the tree, R10 equals R8 where both were
read.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Stage
     - R8 setup WNS
     - R10 setup WNS
     - R8 hold WNS
     - R10 hold WNS
   * - Scan stitching (ideal clocks)
     - -20.9
     - -20.9
     - -14.7
     - -14.7
   * - Post-tree repair
     - -47.4
     - -48.4
     - -57.0
     - -56.7 slow, -57.0 fast
   * - Global route, before repair
     - -66.9
     - -71.1
     - -82.8
     - -52.9 slow, -62.9 fast
   * - Global route, repaired
     - +2.1
     - +4.4
     - -5.0
     - +5.6 slow, -1.0 fast

After the global route's repair the slow corner's TNS is 0 and the fast
corner's hold TNS is -1.6 ps. The global route stage delayed 4 of 15
port-register branches with 45 buffers, and its single-register step
found none more than 25 ps ahead of the mean (636.0 to 684.9 ps, mean
652.6 ps, on the global route's wires). Its repair inserted 515 buffers
in 255 nets for slew and capacitance, and 19 hold buffers.

4 First routing pass and ECO
============================

The router's first pass took 81.1 minutes at twelve threads and left
44,251 markers (R8 44,696). Its memory rose to 40 GB by 10% of the pass
and peaked at 47.8 GB, with up to 9 GB of swap, so the pass ran at the
machine's memory limit and took over twice the 32.7 minutes of the
first pass of R9's full route. The following table gives the extracted
first pass as the ECO stage read it, and the stage's edits.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - R9 (R8 layout)
     - R10
   * - Setup WNS and TNS, slow corner (ps)
     - -3.8 and -9.1
     - -2.4 and -2.4
   * - Hold WNS, slow and fast corners (ps)
     - -13.7 and -8.7
     - -24.4 and -20.7
   * - Slew misses found with a 10% margin, buffers inserted
     - 18, 21
     - 17, 19
   * - Endpoints under 5 ps of hold, rounds 0 to 3
     - 180, 67, 2, 0
     - 175, 37, 11, 1
   * - Hold delay cells
     - 249
     - 224
   * - Nets unrouted for the full route
     - 200,828
     - 200,851

The full route of the ECO stage was stopped at 50% of its first pass
(16,735 markers after 27 minutes), as it could not have ended within the
time left for this run. R10 therefore has no final stage, GDS or sign-off run.

5 Clock report on the extracted first pass
==========================================

The project's clock report (``scripts/clock_report.tcl``) ran on the
database of the first routing pass with the parasitics that the ECO
stage extracted from it, one session for each corner. The typical and
fast corners read the slow corner's parasitics, as the kit has one
extraction rule set. The following table gives it against run R8's one
pass layout, read the same way.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - R8
     - R10
   * - Clock pins over 60 ps, typical corner
     - 83
     - 1
   * - Largest clock-pin slew, typical corner (ps)
     - 128.6
     - 64.6
   * - Clock pins over 60 ps, slow and fast corners
     - not read
     - 18 and 1
   * - Farthest port register on ``clk`` from the mean, slow corner (ps)
     - 52.0
     - 32.0
   * - Same, typical and fast corners (ps)
     - not read and 26.1
     - 26.2 and 23.1
   * - Port registers on ``clk``, latency range at the slow corner (ps)
     - not read
     - 537.9 to 597.7 (mean 565.7)

Every port register on ``clk`` now lies within the 47.15 ps of the
specification at all three corners in this report. The one pin over
60 ps at the typical corner is ``u_recon.order_q[7][1]`` on
``clknet_2_2_0_clk_mem_regs``, the second-level net that the leaf split
leaves alone. These are the project's own figures on the first pass,
not sign-off's, whose clocks check has not run on R10.

6 Not done
==========

R10 has no full route, final stage, GDS, hand-off views, own checks or
sign-off run. The next run needs the full route of the ECO stage, about
two hours at twelve threads, then the final stage and the whole sign-off.
