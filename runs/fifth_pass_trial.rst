=============================================
Fifth Pass With the Flow Fixes of Run R4
=============================================

1 Runs
======

Run R5 rebuilt the RTL of commit f6cd0c6 from a clean checkout at eight
threads, with the flow fixes that run R4 called for. These are one tie cell
per load, the grid's M5 to M8 stacks held to four cut rows, the shift-mode
bound of ``rst_n``, and a hold margin of 30 ps in the global-route repair.
Run R6 took the synthesis of run S3 (Synthesis Trials Against the RTL
Check) through the clock tree and its repair at six threads, beside run R5.

2 Results
=========

The following table gives the stage summaries of both runs (slow corner
setup, fast corner hold, in ps).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Stage
     - R5 WNS
     - R5 TNS
     - R5 hold
     - R6 WNS
     - R6 hold
   * - Tree built
     - -244.1
     - -60,078
     - -100.3
     - -211.0
     - not recorded
   * - Tree repaired
     - -70.2
     - -13,376
     - -56.6
     - -82.3
     - -39.2
   * - Global route, after useful skew
     - -102.5
     - -29,449
     - -56.0
     - not run
     - not run

The grid of run R5 has no M6 pad over 0.29 um, against 3,429 pads up to
1.54 um tall in the grid of run R4, with every supply shape connected.

3 Hold margin
=============

The hold pass of the global-route stage found 18,311 endpoints under the
30 ps margin. After 16,200 iterations it had inserted 230 buffers, and
the stage had run 4 hours 26 minutes, so it was stopped with no database
saved. The global-route stage now sets the margin back to 5 ps. The loss of hold from
global route to the extracted layout is left to the ECO stage on the
routed database, which has not yet run on one.

4 Result
========

Run R5 gave no routed database. The grid fix is measured on its power
grid, and the tie, reset and constraint fixes are in its databases up to
global route, but none of them has been judged by sign-off on a routed
layout. The synthesis of run R6 was replaced by that of run S4 before it
reached global route.
