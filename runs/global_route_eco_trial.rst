=====================================
Useful Skew and Repair Order Trial
=====================================

1 Run
=====

Run E1 applied the edits of the ECO stage (``flow/5_3_eco.tcl``) to the
global-route database of run R2, with the global route's parasitics and
without the reroute that ends the stage. It tests two changes against the
remaining paths of run R2: clock buffers ahead of early leaves below the
gated branches (``flow/useful_skew.tcl``), and setup repair before and after
hold repair. Run E1 used two threads beside the detailed route of run R2.

2 Cause
=======

The remaining setup failures of run R2 fall into two kinds. On the six
merge-port paths, a hold repair with a 10 ps margin added a second HB4xp67
where one left 7.4 ps of hold slack at the fast corner. The second cell
gives 114 ps at the fast corner and 246 ps at the slow one, so the path ends
with 121.1 ps of hold slack and -128.7 ps of setup slack. On the forward column pass, the accumulator registers below an
inferred gate are clocked 76 ps before the ``capture_ctl`` registers that
feed them, late arrival against early, and the 5% derates on about 300 ps of
uncommon tree add to it::

    564.2 ^ u_fwd.u_col.capture_ctl[70]$_DFF_P_/CLK (launch)
   1431.4 ^ u_fwd.u_col.work_o[557]$_DFFE_PP_/CLK (capture, 943 later)
     32.2   clock reconvergence pessimism
    -52.4   slack (VIOLATED)

A report by leaf net gave 103 leaves whose registers fail setup by more
than 15 ps at D while every path they launch has room. The port registers
are excluded, since their arrivals are held within the sign-off bound of the
mean.

3 Results
=========

The following table gives the timing after each step, with setup at the
slow corner and hold at both corners.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold slow (ps)
     - Hold fast (ps)
   * - R2 global route repaired
     - -128.7
     - -6.50
     - +10.1
     - +9.9
   * - 47 clock buffers on 44 leaves
     - -128.7
     - -5.12
     - -39.3
     - -23.5
   * - Setup, hold and setup repair
     - -37.1
     - -1.01
     - +10.1
     - +5.3

The first setup pass found 586 failing endpoints, inserted 364 buffers,
resized 825 cells and removed 19 buffers. The hold pass inserted 72 hold
buffers for 76 endpoints. The second setup pass left 88 failing endpoints.
The merge-port paths now pass, and the worst paths are again the forward
column selects (``capture_ctl`` to ``work_c`` and ``work_o``, -37.1 ps).

4 Tool faults on the way
========================

Three forms of the edits stopped before the one above ran.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Edit
     - Result
   * - ``remove_buffers`` on the hold buffers of failing paths
     - segmentation fault in ``grt::GlobalRouter::removeNet`` while the nets were merged
   * - ``replace_cell`` of those buffers by smaller delay cells
     - the next ``insert_buffer`` stopped with EST-0104 (inconsistent parasitics state), also after a new ``estimate_parasitics -global_routing``
   * - ``insert_buffer`` in a session without a legalization
     - segmentation fault in ``dpl::Opendp::pointOffMacro``

The stage therefore leaves the delay cells to the repair passes, which may
size the HB cells since they are free there, and legalizes once before it
inserts clock buffers.

5 Follow-up
===========

The same edits now run in the global-route stage (``flow/5_1_grt.tcl``)
ahead of detailed routing. The ECO stage (``make eco``) keeps them for the
routed database, where it also reroutes the changed nets. Neither has been
run through detailed routing yet.
