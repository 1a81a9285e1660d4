==========================================================
Fifteenth Pass, APB Reset Fix, Useful Skew and ECO Passes
==========================================================

1 Run
=====

Run R15 takes the RTL of commit 80b832a through the whole flow from an
empty build folder. Synthesis, floorplan and placement ran once. The
tree stage and everything after it ran twice. The first attempt (R15a)
carried a lift of late port registers at the tree stage and was stopped
at the route stage, and the second (R15b) runs with the flow of commit
d86d9cd. The stages up to placement ran at eight threads, the global
route at ten and the route stage at twelve, and the ECO, final and GDS stages at eight.

2 Changes against run R14
=========================

The following table gives each change that this run carries, with the
test or figure that shows it.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Change
     - Cause
     - Test
   * - The APB bridge refuses an access on its own view of the core reset only before it raises the request, and the register file answers a request in core reset with ``pslverr`` and zero data without performing it, from two plain ``clk`` flops (``u_regs_rst_sync``) and with its acknowledge out of the core reset (commit 80b832a)
     - Since commit 73d5710 the bridge saw the core reset two ``pclk`` edges late. A read whose acknowledge was already in its synchronizer returned 0 with ``pslverr`` = 0, and a write refused by the bridge's delayed view had been performed by a core that had left a short reset
     - bench ``test=reset_core``, last part, 1,012 accesses swept across ``rst_n`` edges. On commit fcb50fb 91 of its 676 read and QROUND points fail, and all pass on 80b832a. A copy of the RTL without the reset term of ``write_ok`` fails on the LAMBDA points
   * - The useful-skew stage finds port registers by database name and counts the scan chain ends among them (commit d86d9cd)
     - Keyed by the timer's names, which differ in every bus index, the set missed most port registers, and every register over sign-off's port skew bar on run R14 sat behind one or two useful-skew buffers
     - on run R14's global route database the set now holds all 1,228 register clock pins that the port balance counts, and 1,283 cells in all
   * - The ECO stage runs its edits and the held route in passes, a later pass on a fresh extraction and only where setup, hold, slew or port skew still misses (commit dd514e6)
     - Run R14's one pass left setup at -2.6 ps, hold at -7.2 ps and three slew misses, where its route had moved a 177 um net from M6 to M2 and M4
     - trial E2 on run R14's database, section 4
   * - Each ECO pass moves a port register more than 30 ps behind the mean of all registers up past the buffer that drives its clock pin (commit b3fd33a)
     - The tree stage's estimate does not show the registers that sign-off finds late, and the ECO stage reads the same extracted wires as sign-off
     - trial E3 on run R14's database, section 4
   * - The held route of the ECO stage runs in up to three rounds, and a later round reroutes only the nets that the last round's markers name (commit 3b2b0b7)
     - R15's first held route ended with one short between an ECO net and a held net, which the router may not move
     - R15's ECO stage, section 9

The bench keeps its twelve runs. Lock, design, bench, coverage and
mutants pass on commit 80b832a
(``signoff run --only lock,design,bench,coverage,mutants``), the mutants
check with the same four survivors as before.

3 First attempt
===============

Commit dd514e6 also moved each port register more than 20 ps behind the
mean of all registers up to the input net of the tree buffer that drove
it. The tree stage moved 58 registers and reported the port registers
from -26.5 to +29.7 ps of the mean by its placement estimate. On the
global route the moved registers hung on upper tree nets of up to 218 um
with 99 to 135 ps of clock-pin slew, the stage's far-sink buffering gave
five such groups a buffer of their own, and the balance then reported
the following line.

.. code-block:: text

   [INFO FLW-0045] round 0, 1148 port registers on clk, mean of all registers 590.6 ps,
                   min 571.7, max 647.6, 5 over 47.15 ps, 43 behind, 0 leaves early

The lift made no gain, so commit d86d9cd takes it back. Reading run R14's
extracted layout then showed the cause of its late registers, which the
following lines give (lateness against the mean of all registers at the
slow corner, and the clock net above each register).

.. code-block:: text

   +64.0 u_seq.rec_sent[0]      grt_skew_net_122811 <- grt_skew_net_022810 <- clknet_leaf_7_clk_seq_regs
   +62.5 u_regs.lambda[36][5]   grt_skew_net_722817 <- clknet_1_0__leaf__161139_
   +35.4 u_seq.east_count[0]    grt_skew_net_422814 <- clknet_leaf_17_clk_seq_regs

Each sits behind buffers of the useful-skew stage, which was meant to
leave port registers alone (section 2). The first attempt was stopped in
the route stage's first pass, and the second starts again at the scan
stage.

4 ECO trial E2 on run R14's database
====================================

Trial E2 runs the two-pass ECO stage on run R14's ECO database, taken as
the routed input. The first pass found 3 slew misses and inserted 3
buffers, inserted 73 hold delay cells for 72 endpoints (3 rounds refused
for setup) and routed 709 nets around the held wiring in 19 minutes. The
second pass started from a fresh extraction with setup at -2.6 ps and
hold and slew met, changed one cell's Vt, inserted one hold cell and
routed 17 nets. The following table gives the final stage's own report
and sign-off's slack and electrical checks on the result, in ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - R14 final
     - E2 own report
     - E2 sign-off
   * - Setup WNS, slow
     - -2.6
     - +7.6
     - +7.6
   * - Hold WNS, slow
     - +1.0
     - +5.0
     - +5.0
   * - Hold WNS, typical
     - -4.8 (sign-off)
     - not read
     - +6.3
   * - Hold WNS, fast
     - -7.2
     - +3.8
     - +3.8
   * - Slew misses
     - 3
     - not read
     - 0

Sign-off's slack and electrical checks pass at every corner on E2
(``signoff run -D variant=eco2trial --only slack,electrical``), with the
worst slew 284.4 ps against 320 ps. E2 carries the RTL of commit 73d5710
and is not a candidate for sign-off.

Trial E3 repeats E2 with the port register moves of commit b3fd33a. Its
first pass moved ten registers up past their useful-skew buffers, as the
following lines give, beside 3 slew buffers and 72 hold cells, and
routed 719 nets around the held wiring.

.. code-block:: text

   [INFO FLW-0116] u_seq.east_count[0]$_SDFF_PN0_/CLK 35.4 ps late, moved up past grt_skew_422815, estimate -7.3 ps
   [INFO FLW-0116] u_seq.rec_sent[0]$_SDFFE_PP0P_/CLK 64.0 ps late, moved up past grt_skew_122812, estimate 15.8 ps
   [INFO FLW-0116] u_regs.lambda[36][5]$_DFFE_PP_/CLK 62.5 ps late, moved up past grt_skew_722818, estimate 28.8 ps
   [INFO FLW-0117] 10 late port registers moved up, 0 buffers removed, 0 left

The second pass's extraction then read the following line.

.. code-block:: text

   [INFO FLW-0115] pass 1 starts with setup misses at 1 corners, hold misses at 0 corners,
                   0 slew and capacitance misses, 0 port registers over 47.15 ps

Setup (-2.6 ps at one endpoint) and hold (+5.0 ps slow, +4.0 ps fast)
read as in E2, so the moves cost no slack there. The second pass moved
``u_regs.lambda[36][5..6]``, then at +31.0 ps, up once more. E3 was
stopped in its second route to free memory for the route stage of R15b,
so it has no final stage and no sign-off figure.

5 Floorplan and placement
=========================

The floorplan stage reports the following figures, and the floorplan
check passes all of its 19 items on the detailed placement, the outline
among them (``die 410.40 x 205.20 um, width less twice height 0.000
um``).

.. code-block:: text

   synthesized cells               23552.1 um2
   scan twins, added                2115.8 um2
   flip-flops                        29024
   driven macro inputs                2069
   hold room                         754.2 um2
   macros                          15188.4 um2
   core needed at 52%              80020.2 um2
   core                             401.76 x 200.88 um
   die                              410.40 x 205.20 um

Synthesis gave 173,046 cells (38,412 um2), against 173,357 on R14.

6 Timing by stage
=================

The following table gives the flow's own timing report at each stage of
R15b, in ps, at the slow corner for setup and at both corners for hold.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Setup WNS
     - Hold WNS
   * - Scan stitching (ideal clocks)
     - -22.8
     - +23.9 slow, -15.3 fast
   * - Tree, before repair
     - -224.4
     - -161.9 slow, -117.8 fast
   * - Post-tree repair
     - -57.3
     - -75.6 slow, -74.1 fast
   * - Global route, before repair
     - -75.0
     - -69.2 slow, -73.2 fast
   * - Global route, after useful skew
     - -69.5
     - -69.2 slow, -73.2 fast
   * - Global route, repaired
     - -0.8 (one endpoint)
     - +3.3 slow, +1.6 fast

The post-tree worst path runs from ``u_recon.in_k[0]`` to
``u_recon.j_org[38]`` through about 400 ps of wire buffers, launched
104 ps after its capture at the slow corner. The global route ends with
no overflow, M2 the fullest layer at 46.8% of its resource before repair.

7 Port registers
================

The tree stage and the global route stage report the port registers on
``clk`` against the mean of all registers, by their own estimates at the
slow corner, in the following lines.

.. code-block:: text

   4_2_cts  [INFO FLW-0045] round 0, 1148 port registers on clk, mean of all registers 573.6 ps,
                            min 548.6, max 650.9, 7 over 47.15 ps, 14 behind, 0 leaves early
   5_1_grt  [INFO FLW-0045] round 0, 1148 port registers on clk, mean of all registers 590.5 ps,
                            min 566.9, max 671.8, 4 over 47.15 ps, 12 behind, 0 leaves early

The latest at the tree stage are ``u_inv.u_row.order[305]`` (+77.3 ps),
below a local clock gate in the inverse transform's tree, and six west
port registers (+53.8 to +59.2 ps) behind a leaf split buffer on an
89 um by 51 um net of the port gate's tree. The useful-skew stage now
leaves every port register leaf alone, and the late ones are left to the
ECO stage's moves of section 4.

The picture ``pictures/placed_r15.png`` shows the placement after the
tree and its repair, coloured by unit, with unnamed cells in grey
(``scripts/layout_dump.tcl`` and ``scripts/layout_picture.py`` on
``4_3_cts_repair.odb``).

8 Full route
============

The route stage ran the whole route of R15b at twelve threads from the
global route database, and it converged to no markers in eight passes
(0 to 7). The following table gives its passes by the router's own
count and elapsed time, against the same passes of run R14.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Pass
     - R15 markers
     - R15 time (min)
     - R14 markers
     - R14 time (min)
   * - 0
     - 45,410
     - 35.3
     - 44,892
     - 38.5
   * - 1
     - 5,699
     - 54.5
     - 5,347
     - 52.6
   * - 2
     - 3,110
     - 29.3
     - 3,237
     - 26.8
   * - 3
     - 92
     - 15.8
     - 45
     - 12.6
   * - 4
     - 4
     - 2.2
     - 7
     - 1.9
   * - 5 and 6
     - 3, 3
     - 0.1
     - 5, 5
     - 0.6
   * - 7
     - 0
     - 3.9
     - 0
     - 4.7

The router's elapsed time was 141.1 minutes, with 47.8 GB at its peak and
up to 18 GB of swap. The antenna check after the route found no
violation.

9 ECO stage
===========

The ECO stage ran on R15b's routed database at eight threads with the
flow of commit 3b2b0b7, in 75 minutes. The first attempt, with the flow
of commit 786249f, stopped at the end of its held route, which had left
one M3 short between the ECO net ``_008015_`` and the held net
``u_nbr.u_planar.edge_sum[52]`` after 64 router passes. Commit 3b2b0b7
lets a further round reroute the nets that a round's markers name. The
following table gives the two passes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Pass 0
     - Pass 1
   * - Setup WNS at its start, slow and fast (ps)
     - +2.0, +217.4
     - +1.7, +201.1
   * - Hold WNS at its start, slow and fast (ps)
     - -21.8, -12.5
     - -3.8, -26.7
   * - Port registers moved up, left
     - 7, 2
     - 0, 8
   * - Slew buffers
     - 9 on 8 nets
     - 0
   * - Hold delay cells
     - 351 (13 endpoint rounds refused for setup)
     - 44
   * - Nets routed around the held wiring
     - 2,959 in round 1 (one marker), 2 in round 2 (none)
     - 448 (none)

The route session of round 1 peaked at 41.0 GB and routed for 32.3
minutes. Round 2 read the same design and routed its two nets in 32
seconds. Pass 1 began with 7 port registers over 47.15 ps by its own
extraction and moved none of them.

10 Final stage and port registers
=================================

The final stage's extraction reads setup +1.7 ps slow and +201.7 ps
fast, and hold +5.0 ps slow and -3.9 ps fast at one endpoint
(``u_mem.u_ssd_queue.store[2][8]`` from ``u_seq.ctx_y8[16]``). The own
clock report (``make clock_report``) gives the following lines at the
slow corner.

.. code-block:: text

   port registers on clk against the mean of all 28942 registers (530.4 ps):
     farthest +104.1 ps at u_west.org_ready_q$_SDFF_PN0_, 7 over 47.15 ps
   Clock-pin slew at corner slow, 29047 pins, largest 294.6 ps at
     u_west.u_org_port.wr_ptr$_SDFFE_PN0P_/CLK, 23 over 60 ps

The ECO stage's moves made the west port registers worse. The leaf net
``clknet_2_0__leaf_clk_port_regs`` is driven by a BUFx12 at (149.6, 86.4)
and reaches split buffers at x = 61 and x = 105. Two registers moved
past ``cts_leaf_split_90`` now hang at its far end, 111 um from the
driver, with 272 ps of clock-pin slew at the slow corner, and the
register kept on that buffer became the latest port register. The
move's estimate took the distance to the nearest pin of the upstream
net, here the split buffer's own input, and not the upstream net's
length and load.

The own checks on the final netlist (``make own_checks``) pass scan
shift (16 chains, all 29,024 scan flops), the four-state reset check,
the SLVT share (10.8% of 203,557 cells) and utilization (55.9% of the
core at the final stage), and the idle power check passes at 2.0%
(3.29 mW idle against 162.3 mW in the workload, slow-corner parasitics).

11 Sign-off
===========

A whole sign-off run (``signoff run signoff/ciip_eval.toml -j 14
--record``) ran on R15's final database, GDS and netlist of the flow of
commit 3b2b0b7 in 115 minutes, routing the longest check at 106
minutes. It ended with the following line.

.. code-block:: text

   SIGNOFF FAIL ciip_eval (not signed off): 22 passed; failed: routing, ir;
   open: size, slack, clocks, electrical

Routing and ir failed only on their rows of ``signoff/pending``, under
which nothing failed any more, and both rows are removed. Drc passed in
19 minutes and lvs passed. The static drop that ir reads is 13.5 mV on
VDD and 14.3 mV on VSS (1.9% and 2.0% of 0.7 V). The following table
gives the open checks.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Figure
     - Cause
   * - size
     - about 160,450 cells other than buffers and ties, against 150,000
     - the four-lane transforms
   * - slack
     - hold -3.9 ps at the fast corner at one endpoint, with setup met at every corner (+1.7 ps slow)
     - the second ECO pass's hold cells are judged on its own estimate only
   * - electrical
     - slew 385.2 ps against 320 ps at the slow corner on 4 pins, 2 at the typical and 2 at the fast corner
     - inputs of the second ECO pass's hold cells, with no extraction after them
   * - clocks
     - port skew 104.1 ps against 47.15 ps at the slow corner, 7 of 1,148 registers over (8 at the fast corner), and clock-pin slew 292.2 ps against 60 ps at the typical corner on 6 pins
     - the ECO stage's port register moves, section 10

12 Pictures
===========

The picture ``pictures/routed_r15.png`` shows the routed and filled
layout streamed to GDS (``scripts/gds_picture.py`` on ``6_final.gds``,
signal wires M2 to M7 by layer).

13 Open items
=============

The four open checks of section 11 remain. Each has a row in
``signoff/pending`` with its figure. The following items are known and
not yet run.

* The port register move of the ECO stage takes the distance to the
  nearest pin of the upstream net as its cost. On R15 that pin was the
  far split buffer's input, so the moved registers hung on the far end of
  a 111 um leaf net. The late west port registers sit 90 um or more from
  their leaf buffer, a placement of the port gate's tree that the tree
  stage leaves and the ECO stage cannot mend by moves.
* The last ECO pass inserts hold cells with no extraction after them, so
  its own slew and hold misses reach sign-off. A third pass, or a check
  of the last pass's cells on a fresh extraction, is not in the flow.
* The keep-one-sink rule of commit 786249f ran on R15 (the registers on
  ``cts_leaf_split_90`` and ``cts_leaf_split_91`` kept one sink each),
  and the kept register on ``cts_leaf_split_90`` became the latest port
  register.
