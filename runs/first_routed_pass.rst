=====================================
First Pass Through the Back End
=====================================

1 Run
=====

Run R1 took the detailed placement of run P3 (RTL of commit 0bac0ed)
through the back-end stages of commit f8dd625 in the results folder
``p3``: scan stitching, the clock tree, post-tree repair, global route with
repair, detailed route, fill, extraction and GDS. The placement database
was copied from run P3 and kept (``make ... -o``), so the placement itself
was made with the earlier constraints, which differ only in the clock of
scan chain 15. The stages ran at eight threads up to global route and at
ten for detailed routing.

2 Scan
======

The scan stage stitched 27,882 flip-flops into sixteen chains by location.
Fifteen chains hold 1,853 or 1,854 flip-flops on ``clk`` and chain 15 holds
the 82 on ``pclk``, with scan_in[15] and scan_out[15]. Both synchronizer
pairs stay in order inside their chains. The soft blockages at the channel
mouths are removed at the start of this stage, because the legalization
after the tree otherwise rejected 202 taps and end caps under them.

3 Clock tree
============

The seven unit gates and the port gate stand in a row at the middle of the
die and drive their subtrees. The 21 macro clock pins were taken off the
tree and hung on the branch of their capture registers after it. The
project's clock report gave the following at the slow corner, with wires
estimated on M5.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Group
     - Sinks
     - Mean (ps)
     - Skew (ps)
     - Off mean (ps)
   * - Port registers on clk
     - 1,125
     - 551.4
     - 77.5
     - 49.5
   * - Port registers on pclk
     - 84
     - 137.0
     - 5.7
     - 3.0
   * - Below ``g_fwd``
     - 1,397
     - 522.1
     - 91.5
     - 73.6
   * - Below ``g_inv``
     - 1,462
     - 561.0
     - 89.7
     - 82.3
   * - Below ``g_quant``
     - 1,901
     - 544.5
     - 97.1
     - 67.9
   * - Below ``g_mem``
     - 477
     - 511.1
     - 103.1
     - 75.0

The port registers on ``clk`` lie up to 49.5 ps from their mean, against the
47 ps (5% of the period) that sign-off allows. The skew inside the larger
gated branches comes from the inferred clock gates, whose clock pins the
tree builder clocks on a branch of their own at about 320 ps while the
registers beside them arrive at about 545 ps. The delay buffers that it
inserted for balance did not close the gap. A trial with
``-balance_levels`` gave the same tree and the same slack.

A trial that clocked the gate enable registers early, from the port gate's
output, was dropped. The raw ``cmd_valid`` reaches those registers through
logic, so setup on them fell to -452 ps, and the enables feed unit logic as
data, so hold there fell to -238 ps.

4 Repair and global route
=========================

The post-tree repair first ran over every failing endpoint and stalled at
-166 ps after 25 minutes at about 0.75 s an endpoint. It was stopped, and
the stage now works on the worst tenth of them. The following table gives
the stage results at both corners.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Stage
     - Setup WNS slow (ps)
     - Setup TNS slow (ns)
     - Hold WNS slow (ps)
     - Hold WNS fast (ps)
   * - Scan, placed
     - -112.5
     - -123.3
     - -6.9
     - -14.6
   * - Tree built
     - -385.3
     - -335.8
     - -139.1
     - -86.1
   * - Tree repaired
     - -165.8
     - -206.2
     - -19.8
     - -39.8
   * - Global route
     - -284.2
     - -309.2
     - -141.7
     - -110.6
   * - Global route repaired
     - -174.7
     - -272.0
     - +13.8
     - -1.1

The post-tree hold repair inserted 8,159 buffers (3.8% of the area). Most
hold endpoints were scan inputs, where neighbours of a chain sit on
different gated branches. Global route had no overflow on any layer; the
usage was 42% on M2, 40% on M3, 23% on M4, 10% on M5, 14% on M6 and 0.2% on
M7, with 1,708,523 um of wire over 194,077 nets.

The worst setup paths after repair are the forward column pass's snoop and
capture selects into its accumulators, as in the third placement, now with
the tree's skew against them. The frozen RTL of run P4 removes most of
those groups.

5 Detailed route
================

Detailed routing ran at ten threads. Its memory rose to 47 GB in the first
pass, beyond the machine's 48 GB less the other jobs, so swap space was
added to the machine during the run and the placement of the frozen RTL
through the tree was stopped to free memory. The first pass took 52 minutes
and left 54,334 markers, mostly on M2, as the following excerpt shows::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    EOL                  0      0   3205      0    600      0    236
    Metal Spacing      355      0   1457      0   3438      0    771
    Recheck             62      0   8002      0   4853      0   1271
    Short                0      2   5384    170   1263     42    638
    eolKeepOut           0      0  17514      0   2065      0   1080

The run was stopped at the start of the second pass, because the passes
that remain would not have ended within the working time, and a stopped
router keeps nothing. Global route of the next pass keeps M2 and M3
emptier (run R2).

6 Not done
==========

Detailed routing, fill, extraction, GDS, the hand-off views and the whole
sign-off run were not reached. The idle power ratio and the static drop were
not measured.
