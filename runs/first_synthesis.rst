=====================================
First Synthesis of the Full RTL
=====================================

1 Run
=====

The complete RTL was synthesized flat by OpenROAD-flow-scripts with the
project's synthesis script (``make synth``) at the slow corner (SS, 0.63 V,
100 C), with LVT, RVT and SLVT cells, ``SYNTH_ARGS = -noabc``, an empty
adder map and the ABC speed script at 943 ps. DFFHQx4 was barred so that
every flip-flop has a scan twin, and Yosys ``clockgate`` inferred ICGx1
gates for enables of eight or more flip-flops. A second run kept every module
(``make units``) for the count by unit only.

2 Results
=========

The following table compares the flat netlist with the budget of the
architecture plan (section 9).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Budget
     - Synthesized
   * - Cells, macros included
     - 50,000
     - 161,952
   * - Cells other than buffers and ties
     -
     - 150,638
   * - Flip-flops
     - 13,000
     - 24,556
   * - Clock gates (8 root, 637 inferred)
     -
     - 645
   * - Standard-cell area (Liberty)
     - 8,000 um2
     - 21,203 um2
   * - SLVT share
     - 32% at most
     - 14.1%

The size check of sign-off allows 1.5 times the planned 100,000 cells,
buffers and ties aside. The flat netlist holds 150,638 such cells, so it
fails that check by 638 cells. A trial with the platform's adder map (full
and half adder cells) gave 153,537 cells, 144,139 of them other than
buffers and ties, and 19,175 um2 of standard cells. It was not placed, so
its timing is unknown, and the flow keeps the empty adder map.

The following table gives the count by unit from the run that keeps every
module. That run has 186,645 cells because nothing is optimized across unit
boundaries. The memory unit's area includes its eleven macros.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Unit
     - Cells
     - Area (um2)
   * - u_inv
     - 47,434
     - 6,854
   * - u_fwd
     - 45,606
     - 6,454
   * - u_nbr
     - 32,201
     - 6,706
   * - u_quant
     - 17,211
     - 2,233
   * - u_rate
     - 9,544
     - 1,994
   * - u_recon
     - 8,607
     - 1,206
   * - u_regs
     - 6,677
     - 883
   * - u_mem
     - 5,614
     - 11,851
   * - u_seq
     - 5,366
     - 758
   * - u_west
     - 2,356
     - 320
   * - u_blend
     - 2,012
     - 239
   * - u_east
     - 1,278
     - 202
   * - u_fe_read
     - 769
     - 128
   * - u_me_north, u_me_middle, u_me_south
     - 1,629
     - 258
   * - u_apb, u_gate_ctrl, synchronizers, root gates, top
     - 341
     - 48

The flip-flops by unit in the flat netlist are 6,435 in u_nbr, 4,132 in
u_inv, 3,778 in u_fwd, 1,755 in u_mem, 1,696 in u_recon, 1,337 in u_regs,
1,273 in u_seq, 1,082 in u_rate and 981 in u_quant.

3 Clock gate enables
====================

The enable of g_port comes from ``port_en``, a register that only reset
writes. Yosys replaces such a register by a constant 1, and OpenSTA passes
no rising edge through an ICG whose enable is tied high, which leaves every
port register untimed in the flow. On a development netlist with that tie
the flow stopped as follows::

    Warning: There are 3176 unconstrained endpoints.
    [ERROR FLW-0002] check_setup is not clean: Warning: There are 3176 unconstrained endpoints.

The synthesis script now gives every register that feeds a clock gate's
enable an init value of 0 before the coarse passes, so that it is kept. The
netlist then holds ``u_gate_ctrl.port_en$_DFFE_PN_`` on the ENA pin of
``g_port.icg``, and the flow finds no unconstrained endpoint.

4 Outline
=========

The floorplan stage measures the netlist and sizes the core for 52%. The
following table gives the terms.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Term
     - Value
   * - Synthesized cells (LEF area)
     - 21,531 um2
   * - Scan twins, added area
     - 1,790 um2
   * - Hold room, five BUFx2 on each of 2,069 driven macro inputs
     - 754 um2
   * - Macros
     - 15,188 um2
   * - Core at 52%
     - 75,506 um2
   * - Core, 2:1 on a 2.16 um grid
     - 388.80 x 194.40 um
   * - Die, 2.16 um margin
     - 393.12 x 198.72 um

The plan's outline of about 300 x 150 um rested on 8,000 um2 of cells and
no longer holds.

5 Open
======

The cell count exceeds the size limit and the flip-flop count is nearly
twice the budget. Both need a decision on the RTL or on the synthesis
settings before RTL freeze.
