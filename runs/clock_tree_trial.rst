=====================================
Clock Tree Trial on the First Placement
=====================================

1 Run
=====

The stages after placement were tried on the database of the first
placement (run P1), which is older than the current RTL, to learn what
the clock tree and the scan chains do on the full design. Scan stitching
(``flow/4_1_scan.tcl``) and the clock tree with repair after it
(``flow/4_2_cts.tcl``) ran with three threads. The clock tree stage took
about 50 minutes. Nothing after it was run.

2 Results
=========

Scan stitching made 16 chains: fifteen over the ``clk`` flip-flops with
1,631 or 1,632 flip-flops each, and one over the 82 ``pclk`` flip-flops.

The following table gives the timing before and after the clock tree, with
the constraints read again after the tree so that the port budgets follow
it.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Point
     - Setup WNS slow (ps)
     - Setup TNS slow (ps)
     - Hold WNS fast (ps)
     - Hold TNS fast (ps)
   * - After scan stitching, ideal clocks
     - -288
     - -1,160,125
     - -15
     - -8,668
   * - After the tree and repair
     - -238
     - -845,593
     - -20
     - -365

The worst setup skew reported is 472 ps, from the gate enable register
``u_gate_ctrl.en_nbr`` (clock arrival 563 ps) to the clock pin of the root
gate ``g_nbr.icg`` (108 ps): the enables of the root gates are timed
against a clock that reaches the gates long before it reaches the enable
registers. The stage now swaps the root gates to ICGx4, because ICGx1 took
up to 175 ps driving a subtree across the die.

3 Not done
==========

The run used an old database, so its figures do not describe the current
RTL. Hold at the fast corner was left at -20 ps, and the enable timing of
the root gates needs the enable registers clocked from the root side or a
half-cycle budget. Routing, GDS and the own checks were not run on the full
design.
