=============================================
Synthesis Trials Against the RTL Check
=============================================

1 Runs
======

Sign-off's rtl check failed on the routed netlist of run R4 while equiv and
gatesim passed. Four runs of the check alone
(``signoff run signoff/ciip_eval.toml --only rtl``, four cores) were made on
synthesized netlists of the RTL of commit f6cd0c6, each given to the command
as the final netlist of a variant of its own. The following table gives
them.

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 40

   * - Run
     - Synthesis
     - Time (s)
     - Result
   * - S1
     - flow of commit f5c489c (the netlist of run R5)
     - 671
     - 271 of 330 outputs and 5,189 of 29,196 register next states differ, 16 macro inputs, 373 RTL registers without a partner
   * - S2
     - S1 with register arrays mapped to flip-flops before ``opt_mem``
     - 661
     - outputs pass, 3,031 of 29,291 register next states differ, 16 macro inputs, 269 RTL registers without a partner
   * - S3
     - S2 without FSM recoding and with ``-keepdc`` on every optimization
     - 144
     - every item passes (7 of 7 with the pending row, which then has nothing under it)
   * - S4
     - S2 without FSM recoding and with ``-keepdc`` only on the passes that merge and fold flip-flops
     - 583
     - every item passes, 355 of 90,421 compare points on random cycles

2 Causes
========

Run S1 gave the same counts as run R4, so the failure lies between the RTL
and synthesis and not in the back end. Three effects of Yosys caused it.

1. ``opt_mem`` dropped the constant upper bits of two-entry register arrays
   and renumbered the rest, so that the flip-flop named
   ``u_east.rec_slice.entry[1][70]`` held bit 112. Mapping the arrays to
   flip-flops first keeps each bit at its own name (run S2).
2. FSM recoding turned the 3-bit ``u_seq.cm_cand`` into eight one-hot bits
   of the same name, and recoded ``u_nbr.u_line.state_q`` and
   ``u_fwd.u_row.entry_group``.
3. Registers without a reset that are loaded alike were merged, such as
   eight bits of ``u_nbr.u_planar.left_own_q``, and registers with a
   constant input were folded into it. From a start state of the RTL in
   which the merged bits differ, the next states differ too.

3 Cost
======

Synthesis of run S3 gave 174,455 cells and 38,735 um2, against 169,387
cells and 37,965 um2 for run S2 (+3.0% cells, +2.0% area). Its floorplan
came to 52.1% in the landing check, over the starting utilization of 52%.
Run S4 keeps the don't-care optimizations of all other logic and gave
38,500 um2 with 29,020 flip-flops (29,467 in run S3). It folds the
constant bits of the sample containers again, which the check takes on
random cycles, so the structure allow list keeps those outputs. The flow
synthesizes as run S4 does. No routed layout has it yet.
