=====================================
Frozen RTL Through Global Route
=====================================

1 Run
=====

Run R2 took the detailed placement of run P4 (the frozen RTL of commit
5a5959d) through scan stitching, the clock tree, post-tree repair and
global route with repair, with the flow of commit 45b5041 at eight threads.
Global route now keeps M2 and M3 emptier than the layers above (adjustments
0.50, 0.40 and 0.25), because the detailed router of run R1 left most of its
markers on M2. Detailed routing was not started, since run R1 showed that it
needs about 47 GB and more than three hours at this size.

2 Results
=========

The following table compares the two passes stage by stage, with setup at
the slow corner and hold at both corners.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - R1 setup WNS (ps)
     - R2 setup WNS (ps)
     - R2 setup TNS (ns)
     - R2 hold WNS slow / fast (ps)
   * - Tree built
     - -385.3
     - -124.4
     - -47.9
     - -95.3 / -75.4
   * - Tree repaired
     - -165.8
     - -50.1
     - -4.9
     - -2.7 / -17.2
   * - Global route
     - -284.2
     - -99.1
     - -20.1
     - -12.4 / -16.9
   * - Global route repaired
     - -174.7
     - -128.6
     - -6.5
     - +10.1 / +9.9

The post-tree repair inserted 400 buffers and 557 hold buffers, against
8,159 hold buffers in run R1. Global route had no overflow. The usage was
47% on M2, 43% on M3, 28% on M4, 14% on M5, 16% on M6 and 0.7% on M7, with
1,667,428 um of wire over 195,772 nets. Against run R1, M2 carries 24% less
demand and M3 15% less. The standard cells cover 29,053.7 um2 and the
utilization with taps and macros is 55.2%.

The clock report gave the following at the slow corner.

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
     - 538.8
     - 61.5
     - 32.0
   * - Below ``g_fwd``
     - 1,507
     - 528.6
     - 102.7
     - 88.0
   * - Below ``g_quant``
     - 1,906
     - 551.5
     - 83.6
     - 72.8
   * - Below ``g_mem``
     - 536
     - 515.7
     - 86.8
     - 69.2

3 Remaining paths
=================

After the repair, 536 endpoints fail setup. The worst groups are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Slack (ps)
     - Endpoints
     - Start group to end group
   * - -128.7
     - 6
     - ``mrg_data`` port to ``u_west.u_mrg_port.store``
   * - -52.4 to -23.7
     - 253
     - ``u_fwd.u_col.capture_ctl`` to the column pass's accumulators
   * - -49.8
     - 29
     - ``cmd_data`` port to ``u_east.cmd_msg``
   * - -23.5 to -18.5
     - 120
     - engine trees of both transforms, quantizer, rate unit, planar references

The six merge port paths carry two hold buffers each (HB4xp67, 205 and 288
ps), inserted by the hold repair of the tree and global-route stages. The
input budget counts from the register clock arrival nearest the mean, which
lies 50 ps after the port register's own at the slow corner. The two
repairs traded setup on these paths for hold margin and were not checked
against each other. The accumulator selects of the forward column pass
lose about 30 ps more to the skew inside the ``g_fwd`` branch than they did
at placement.

4 Early sign-off
================

``signoff run --early`` on the global-route database is the first early
run with stitched chains, in which the scan ports drive logic. It failed
the sdc group at first, because no port budget of the configuration
covered the scan ports in func::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more:
      no [[timing.port]] gives input_ns (the SDC has [0, 0.471] ns as written at SS)

The configuration now gives every scan port at least 0.471 ns in func, the
half period that shift gives the chains of clk. The second run passed lock,
placement, constrained, exceptions and sdc (21 of 21 items), over 118,390
timed endpoints and 16 exceptions.

``signoff run --only gatesim,size`` on the frozen RTL's synthesized netlist
passed every run of the bench on it from three random starts and from all
ones (12 of 13 items). The thirteenth, the final netlist, does not exist
yet. The size check counted 169,740 cells and stays open on its pending
row.

5 Not done
==========

Detailed routing, extraction, GDS and the whole sign-off run were not made
on this run.
