=====================================
Fourth Placement After the Third Round
=====================================

1 Run
=====

The RTL of commit 5a5959d was synthesized and placed with ``make place``
at six threads, with the settings of the earlier placements. Since the
third placement, the forward column pass decodes its snoop, capture and
accumulator selects a cycle ahead into kept copies for each column and
registers the snooped row from the row engine's next result, the forward
engines select per lane and take their sign flips in the slot stage, the
inverse engines keep a width flag for each tree row and register the
column engine's output, and the rate unit, quantizer, reconstruction,
neighbour store, planar predictor and west stage register or copy their
select and enable terms. The candidate latency grew from 241 to 242 cycles,
and the CU turnaround from 297 to 298.

Copies of one register were merged by synthesis in the third placement
unless the keep attribute stood on the copy's own process as well as on
its declaration. Both are now used.

2 Results
=========

The following table compares the third and fourth placements.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - P3
     - P4
   * - Cells after synthesis
     - 168,565
     - 169,755
   * - Cells other than buffers and ties
     - 156,215
     - 157,643
   * - Flip-flops
     - 27,888
     - 28,456
   * - Setup WNS before repair (ps)
     - -493
     - -272
   * - Setup WNS after repair (ps)
     - -101
     - +0.1
   * - Setup WNS after detailed placement (ps)
     - -102
     - -28
   * - Setup TNS (ps)
     - -100,107
     - -66
   * - Failing endpoints
     - 2,690
     - 25
   * - Hold WNS, fast corner (ps)
     - -15
     - -15
   * - Starting utilization
     - 52%
     - 51.0%
   * - SLVT share of placed cells
     - 12.4%
     - 10.7%

The repair stage reported the following::

       0* | 0 |   0 |   0 | 0 |   0 | +0.0% | -271.695 | -67435.2 | -104601.7 | 1747
    final | 8 | 645 | 248 | 1 | 104 | +0.1% |    0.065 | -50465.0 |       0.0 |    0

3 Remaining paths
=================

Legalization took the repaired slack of +0.1 ps to -28 ps. The failing
endpoints are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Slack (ps)
     - Endpoints
     - Start group to end group
   * - -27.6
     - 2
     - ``u_nbr.u_planar.p2_carry_q`` to ``p3_data_q``
   * - -5.2
     - 2
     - ``u_inv.u_row.u_idct.even_carry_q`` to ``out_data``
   * - -3.6 to -0.5
     - 19
     - forward column pass selects and fetch registers to its accumulators
   * - -2.0, -0.3
     - 2
     - transpose regfile read and write addresses

The target at this stage was a WNS within about 5% of the period (-47 ps),
so it is met. The planar predictor's third stage is the one group that
needs more than the post-tree repair.

4 Outline
=========

This run fixed the outline at RTL freeze. The floorplan stage measured
23,108.1 um2 of synthesized cells, 2,074.0 um2 for their scan twins,
754.2 um2 of hold room and 15,188.4 um2 of macros, which need 79,086.0 um2
at 52% utilization. The 2:1 core is 401.76 x 200.88 um (80,705.5 um2) and
the die 406.08 x 205.20 um (83,327.6 um2). Later runs keep these sizes.

5 Not done
==========

Hold is repaired only after the clock tree. The cell count stays over the
sign-off size bar of 150,000 (signoff/pending).
