=====================================
Third Placement After the Second Round
=====================================

1 Run
=====

The RTL of commit 0bac0ed was synthesized and placed with ``make place``
at eight threads, with the settings of the earlier placements. Since the
second placement, the inverse engines take their sign flips ahead of the
tree registers and keep one width flag for each tree, the inverse row
engine registers its output, the blend registers its prediction as
carry-save pairs and sends the stash a stage later, the planar predictor's
second stage registers two carry-save pairs, the forward engine keeps
per-lane copies of its tree selects, and a few control registers are
decoded ahead. The candidate latency grew from 240 to 241 cycles.

An attempt to register the forward row engine's output ahead of the column
pass's accumulators was reverted before this run, because it held back
blocks that arrive back to back (the forward unit bench's back-to-back runs
reached 103 cycles of latency).

2 Results
=========

The following table compares the three placements.

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 18

   * - Figure
     - P1
     - P2
     - P3
   * - Cells after synthesis
     - 161,952
     - 170,391
     - 168,565
   * - Cells other than buffers and ties
     - 150,638
     - 157,972
     - 156,215
   * - Flip-flops
     - 24,556
     - 27,526
     - 27,888
   * - Setup WNS before repair (ps)
     - -844
     - -665
     - -493
   * - Setup WNS after detailed placement (ps)
     - -279
     - -124
     - -102
   * - Setup TNS (ps)
     - -1,122,076
     - -152,723
     - -100,107
   * - Hold WNS, fast corner (ps)
     - -15
     - -13
     - -15
   * - Utilization
     - 52%
     - 52%
     - 52%
   * - SLVT share of placed cells
     - 15.4%
     - 12.6%
     - 12.4%

The repair stage reported the following::

       0* | 0 |    0 |   0 | 0 |   0 | +0.0% | -493.074 | -101926.2 | -765657.5 | 5095
    final | 8 | 3600 | 464 | 3 | 234 | +0.2% | -101.229 |  -61983.7 |  -97134.5 | 2673

3 Remaining paths
=================

The worst groups after detailed placement are the forward row engine's
output and the column pass's snoop select into its accumulators (-92 to
-102 ps), the width flags of the inverse engines into their trees (-95 ps),
a state register of the rate unit into the level memory address (-93 ps),
the neighbour store's boundary grid enables (-89 to -91 ps), the forward
row engine's input selects (-82 to -90 ps) and the forward column engine's
sign selects (-90 ps). 2,690 endpoints fail. The target at this stage is
-47 ps, so it is not met.

4 Not done
==========

Hold was not repaired, because it waits for the clock tree. Nothing was
routed. The forward column pass needs its snoop path registered without
losing the overlap of one group's transfer with the next group's reads.
