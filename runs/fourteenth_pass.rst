=====================================================
Fourteenth Pass, New Layout After RTL and Outline Fixes
=====================================================

1 Run
=====

Run R14 takes the RTL of commit 73d5710 through the whole flow from an
empty build folder, with the flow and floorplan of commit 29522b7. It is
the first run with the 2:1 die. The stages up to the global route ran at
ten threads and the route stage at twelve.

2 Changes against run R12
=========================

The following table gives each change that this run carries, with the
test that shows it. Each test fails on commit a57fdf0 and passes on the
commit named.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Change
     - Cause
     - Test
   * - A DESC waits while its merge-ring block still has a drop pending from the previous lap (``ciip_seq``, ``ciip_west``, commit 73d5710)
     - The 17th dropped descriptor ahead of the merge stream overwrote the pending drop of the first, whose block was then kept and never claimed, so the merge writes stopped
     - bench ``test=errors`` and ``test=slots`` (second parts, 16 and 17 descriptors with BAD_DESC and NO_SLOT); on a57fdf0 the assertion ``second drop pending on one merge block`` fails, and without it the merge stream hangs
   * - Queue-overflow assertions of ``ciip_recon`` and ``ciip_mem`` allow a push into a full queue in the cycle of a pop (commit 73d5710)
     - The rate queue's assertion fired on a legal push that met a pop, which the FIFO accepts
     - bench ``test=corner`` and ``test=extremes`` (second parts, 16x16 candidates followed by four and seven 8x8 ones); on a57fdf0 the assertion ``rate queue overflow`` fails
   * - The APB bridge sees the core reset through two plain ``pclk`` flops (``u_core_rst_sync``) after its ``pclk`` reset synchronizer (commit 73d5710)
     - 35 bridge flops used the asynchronously cleared synchronizer output as a synchronous select
     - ``scripts/reset_data`` fails on a57fdf0 at ``u_apb.req``, ``pready_q``, ``pslverr`` and ``prdata`` (35 bits) and passes on 73d5710
   * - The die is 2:1, 410.40 x 205.20 um, with the core unchanged (commit 29522b7)
     - The die was 406.08 x 205.20 um (1.979:1), and the floorplan check judged the core only
     - the floorplan check's ``outline`` item, section 3
   * - The port balance at the tree and useful-skew stages counts the scan chain ends with the other port registers, and the own clock report judges the same set (commit 29522b7)
     - Sign-off counted 1,147 port registers on ``clk`` and the flow 1,120, and four chain ends lay up to 60.1 ps ahead of the mean on run R12 ``route_only``
     - the tree stage's own count and the clock report, section 5

The bench keeps its 12 runs, the specification's limit, and passes all of
them on commit 52ccee1 with line coverage of 99.79% and branch coverage of
99.42% (``signoff run --only lock,design,bench,coverage,mutants``). The
mutants check passes with the same four survivors as before, listed in
the testbench cases' description.

3 Floorplan
===========

The floorplan stage reports the following figures.

.. code-block:: text

   synthesized cells               23605.7 um2
   scan twins, added                2115.7 um2
   flip-flops                        29022
   driven macro inputs                2069
   hold room                         754.2 um2
   macros                          15188.4 um2
   core needed at 52%              80123.2 um2
   core                             401.76 x 200.88 um
   die                              410.40 x 205.20 um

The floorplan check passes all of its items on the global placement,
with the outline at ``die 410.40 x 205.20 um, width less twice height
0.000 um``. On a copy of the same database with the die set back to
406.08 x 205.20 um it fails with ``FAIL outline die 406.08 x 205.20 um,
width less twice height -4.320 um``.

4 Timing by stage
=================

The following table gives the flow's own timing report at each stage, in
ps, at the slow corner for setup and at both corners for hold.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Setup WNS
     - Hold WNS
   * - Scan stitching (ideal clocks)
     - -19.8
     - +25.5 slow, -14.5 fast
   * - Tree, before repair
     - -228.7
     - -168.0 slow, -116.0 fast
   * - Post-tree repair
     - -23.8
     - -58.2 slow, -54.8 fast
   * - Global route, before repair
     - -45.7
     - -56.1 slow, -61.1 fast
   * - Global route, after useful skew
     - -28.4
     - -56.1 slow, -61.1 fast
   * - Global route, repaired
     - +4.7
     - +3.5 slow, +1.1 fast

The global route ends with no overflow. M2 is the fullest layer at 46.5%
of its resource.

5 Port registers
================

The tree stage now balances 1,148 port registers on ``clk``, the chain
ends among them. Its balance reported the following, by its own
estimate at the slow corner.

.. code-block:: text

   [INFO FLW-0042] 158 delay buffers put ahead of early port-register leaves
   [INFO FLW-0045] round 1, 1148 port registers on clk, mean of all registers 606.6 ps,
                   min 586.4, max 657.2, 1 over 47.15 ps, 1 behind, 0 leaves early

The useful-skew stage after the global route found no early register and
the same one register behind the mean (676.8 against 622.2 ps). The own
clock report on the global route database, with wires estimated from the
placement, gives the following lines.

.. code-block:: text

   port registers on clk against the mean of all 28940 registers (608.5 ps):
     farthest +54.9 ps at u_seq.rec_sent[0]$_SDFFE_PP0P_, 10 over 47.15 ps    (slow)
   port registers on clk against the mean of all 28940 registers (356.8 ps):
     farthest +38.6 ps at u_inv.u_row.order[288]$_DFFE_PP_, 0 over 47.15 ps   (fast)

Every register over the bar at this stage lies behind the mean. The
balance delays early branches only, so a late one stays late. The figure
that counts is sign-off's on the extracted route.

6 Route of the ECO edits around held wiring
===========================================

Run R13's incremental route cost a full routing pass for each of its
passes, because the router takes every routed wire for its own. The ECO
stage can now route the unrouted nets in a second session in which every
other net's wiring is held as special wiring (``ECO_ROUTE=held``,
``flow/eco_route.tcl``), and splice the new wiring back. It was tried on
the flow's gcd design for the kit and on an 18,001-cell block synthesized
for the trial, not on this block. The following
table gives the trials against the incremental route of the same edits,
at four threads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Held route
     - Incremental route
   * - gcd, 20 new cells, 133 nets routed (s)
     - 25
     - 43
   * - gcd, held nets changed
     - 0 of 318
     - 5
   * - 18,001-cell block, 20 new cells, 155 nets routed (s)
     - 209
     - 320
   * - 18,001-cell block, held nets changed
     - 0 of 21,426
     - 4
   * - Router markers after the route
     - 0 on both
     - 0 on both

Most of each pass is the router's own cost for every window of the die,
not the held wires, so on this block the held route can be expected to
save about a third of each pass, not to make the ECO small. Every error
of the procedure (FLW 101 to 113) was seen to stop it on a bad input.

7 Full route
============

The route stage ran the whole route at twelve threads from the global
route database, and it converged to no markers in eight passes (0 to 7).
The following table gives its passes by the router's own count and
elapsed time, against the same passes of run R12 on the earlier machine.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Pass
     - R14 markers
     - R14 time (min)
     - R12 markers
     - R12 time (min)
   * - 0
     - 44,892
     - 38.5
     - 44,965
     - 81.2
   * - 1
     - 5,347
     - 52.6
     - 5,311
     - 88.1
   * - 2
     - 3,237
     - 26.8
     - 3,060
     - 46.8
   * - 3
     - 45
     - 12.6
     - 81
     - 32.4
   * - 4
     - 7
     - 1.9
     - 5
     - 5.0
   * - 5
     - 5
     - 0.3
     - 5
     - 0.4
   * - 6
     - 5
     - 0.3
     - 0
     - 4.9
   * - 7
     - 0
     - 4.7
     - not run
     - not run

The router's elapsed time was 137.9 minutes, with memory at 47.8 GB at
its peak and up to 16 GB of swap from its second pass on. The antenna
check after the route found no pin to repair.

8 ECO with the held route
=========================

The extraction of the full route gives the following timing in the ECO
stage's own report, in ps.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - Slow
     - +8.6
     - 0
     - -12.1
     - -143.4
   * - Fast
     - +224.9
     - 0
     - -14.5
     - -183.7

The ECO stage ran at six threads with ``ECO_ROUTE=held``. It found no
scan port register more than 25 ps ahead of the mean of all registers
(``FLW-0091 32 scan port registers, mean of all registers 558.4 ps, 0
delay buffers``), so its scan section made no edit. Its slew repair found
14 slew misses, inserted 15 buffers and resized 1 cell, and its hold
rounds found 233, 15, 5 and 1 endpoints under the margin of 5 ps and
inserted 250 delay cells, 4 endpoint rounds refused for setup. 266 cells
were new, resized or moved, and their nets and 781 nets of nearby cells
lost their wires. The held route freed 1,457 pins of 574 cells and routed
1,314 more nets whose wires lay over them, 2,587 nets in all, around
199,603 held nets. The following table gives its passes.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Pass
     - Markers after the pass
     - Time (min)
   * - Pin access and guides
     - not counted
     - 7.4
   * - 0
     - 2,946
     - 13.0
   * - 1
     - 227
     - 13.7
   * - 2
     - 103
     - 0.7
   * - 3 to 6
     - 11, 1, 1, 0
     - 0.7

The router took 28.2 minutes in all with 39.6 GB at its peak, and ended
with no marker. The whole ECO stage took 44 minutes, against 104 minutes
for the first pass alone of run R13's incremental route on the earlier
machine. The procedure's own check found every held wire unchanged, and
the antenna check found no violation.

9 Final stage and sign-off figures
==================================

The variant ``route_only`` takes the full route through the ECO stage
without edits (``ECO_EDITS=0``) and the final stage, and the base takes
it through the ECO edits of section 8. The final stage's own report on
the extracted layout gives the following timing, in ps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout
     - Setup WNS slow
     - Setup TNS slow
     - Hold WNS slow
     - Hold WNS fast
   * - ``route_only``
     - +8.6
     - 0
     - -12.1
     - -14.5
   * - base, with the ECO edits
     - -2.6
     - -2.6
     - +1.0
     - -7.2

Sign-off's clocks, slack, electrical and goals checks ran on
``route_only`` (``signoff run --only clocks,slack,electrical,goals -D
variant=route_only -j 3``). Slack and electrical ended open on their
pending rows and clocks on its own. The following lines are from its
report.

.. code-block:: text

   fail hold/func/SS: -0.012102 ns, u_inv.u_col.work[919]$_DFFE_PP_/QN to u_quant.dq_blk[6]$_DFF_P_/SI;
        34 of 58545 endpoints miss
   fail hold/func/FF: -0.014477 ns, u_nbr.u_planar.p1_sum_q[45]$_DFFE_PP_/QN to
        u_west.u_org_port.store[0][79]$_DFFE_PP_/SI; 45 of 58545 endpoints miss
   fail slew/func/SS: 10 pins over; worst u_me_north.slice.entry[0][28]$_DFFE_PP_/D 0.3586 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.05865 ns (at most 0.04715), u_seq.rec_sent[0]$_SDFFE_PP0P_/CLK at 0.6171,
        mean 0.5584; 7 of 1148 port registers over

Setup is met at every corner on ``route_only`` (+8.6 ps). The goals check
found none of its figures in a partial run, which measures no die size or
bench figure, so it ended with an error and judges nothing here.

Sign-off now counts the same 1,148 port registers that the tree stage
balances, and no chain end is ahead of the bar. Seven registers lie
behind it, the latest ``u_seq.rec_sent[0]`` at 58.7 ps after the mean of
all registers at the slow corner. The balance delays early branches only,
so the port skew bar is missed by 11.5 ps on late registers. The own
clock report on the base's extracted layout, over the same set, gives the
following lines.

.. code-block:: text

   slow     farthest +64.0 ps at u_seq.rec_sent[0]$_SDFFE_PP0P_, 9 over 47.15 ps
   typical  farthest +52.4 ps at u_regs.lambda[36][5]$_DFFE_PP_, 2 over 47.15 ps
   fast     farthest +47.4 ps at u_regs.lambda[36][5]$_DFFE_PP_, 2 over 47.15 ps

The largest clock-pin slew is 45.0 ps at the typical corner, with no pin
over 60 ps.

Sign-off's slack, electrical and goals checks then ran on the base with
the ECO edits (``signoff run --only slack,electrical,goals -D
variant=base -j 4``). Both ended open on their pending rows, with the
following lines.

.. code-block:: text

   fail setup/func/SS: -0.002616 ns, u_fwd.u_col.capture_ctl[47]$_DFF_P_/QN to
        u_fwd.u_col.work_o[429]$_DFFE_PP_/D; 1 of 59763 endpoints miss
   fail hold/func/TT: -0.004834 ns, u_inv.u_row.u_idct.out_data[34]$_DFFE_PP_/QN to
        u_seq.slot_wrate[4][13]$_DFFE_PN_/SI; 2 of 58545 endpoints miss
   fail hold/func/FF: -0.00721 ns, same path; 7 of 58545 endpoints miss
   fail slew/func/SS: 3 pins over; worst eco_hold_3523617/A 0.4022 ns (at most 0.32)

The ECO edits clear hold at the slow corner and every slew miss of the
north motion-estimation slice. The hold misses left are 5 to 7 ps, under
the ECO's margin of 5 ps on its own estimate, and the new slew misses lie
at the inputs of hold delay cells, which the slew repair runs ahead of.

10 Stage times
==============

The following table gives each stage's elapsed time on this machine,
from the write times of the stage databases and the router's own times.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Stages
     - Threads
     - Elapsed (min)
   * - Synthesis
     - 8
     - 7
   * - Floorplan to detailed placement
     - 10
     - 15
   * - Scan stitching
     - 10
     - 3
   * - Tree
     - 10
     - 7
   * - Post-tree repair
     - 10
     - 13
   * - Global route and repair
     - 10
     - 30
   * - Route
     - 12
     - 145
   * - ECO with the held route
     - 6
     - 44
   * - Final stage
     - 8
     - 12

The flow from an empty build folder reached the final stage in about
4 hours 40 minutes, so on this machine a rebuild and a whole sign-off run
of about two and a half hours fit one working day of eight hours, with
little to spare.

11 Not run and open
===================

No whole sign-off run was made on this layout, so drc, lvs, routing, ir,
crossings, equiv, rtl and the other checks have not judged it, and the
goals check, which needs the figures of a whole run, judged nothing. The
hand-off views, the own checks of the back end and the bus plan were not
run on it. With the ECO edits, sign-off still finds hold misses of up to 7.2 ps at
the typical and fast corners, setup 2.6 ps short at one endpoint, and
three slew misses at hold cell inputs (section 9). The port skew bar is missed on late port registers
(section 9), for which the flow has no repair yet.
