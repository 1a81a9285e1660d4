=====================================
Second Placement After RTL Pipelining
=====================================

1 Run
=====

The RTL of commit 9cc4be6 was synthesized and placed with ``make place``
at eight threads, with the same settings as the first placement. The
changes since the first placement are registers that the first run's
failing paths called for: registered macro read data and engine inputs in
the transforms, one-hot selects and carry-save stages in the planar
predictor, a capture stage in the reconstruction, a registered record-queue
head in the sequencer, early write enables in the neighbour store, and
rebalanced stages in the quantizer, the west stage, the top-line transfer
and the rate engine. The candidate latency measured by the testbench grew
from 234 to 240 cycles.

2 Results
=========

The following table compares the two placements.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - P1
     - P2
   * - Cells after synthesis
     - 161,952
     - 170,391
   * - Cells other than buffers and ties
     - 150,638
     - 157,972
   * - Flip-flops
     - 24,556
     - 27,526
   * - Setup WNS before repair (ps)
     - -844
     - -665
   * - Setup WNS after detailed placement (ps)
     - -279
     - -124
   * - Setup TNS (ps)
     - -1,122,076
     - -152,723
   * - Hold WNS, fast corner (ps)
     - -15
     - -13
   * - Core (um)
     - 388.80 x 194.40
     - 397.44 x 198.72
   * - Utilization
     - 52%
     - 52%
   * - SLVT share of placed cells
     - 15.4%
     - 12.6%

The repair stage reported the following::

       0* |  0 |    0 |   0 | 0 |   0 |  +0.0% | -664.828 | -159251.9 | -969058.6 | 5245
    final | 15 | 6218 | 563 | 5 | 300 |  +0.3% | -120.326 |  -84123.4 | -149562.5 | 2988

3 Remaining paths
=================

The worst groups of failing endpoints after detailed placement are the
forward row engine's output into the column pass's accumulators (-124 ps),
the column pass's capture selects (-120 ps), the row engine's input selects
(-119 ps), the control fan-out into the carry-save trees of all four passes
(-92 to -110 ps), the prediction stash in the blend unit (-111 ps), the
planar predictor's second stage (-109 ps) and a few state registers of the
rate unit, the sequencer and the reconstruction (about -95 ps). The
target at this stage is -47 ps (5% of the period).

4 Not done
==========

Hold was not repaired, because it waits for the clock tree. Nothing was
routed. The cell count is over the sign-off size bar of 150,000 cells other
than buffers and ties, by 7,972.
