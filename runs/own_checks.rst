=====================================
Own Checks of the Back End
=====================================

1 Checks
========

Six scripts of the project check what the sign-off command does not. Each
was run on the design and on a bad input, and each stops with a non-zero
exit and an error line when its input is missing or cannot be read. The
following table gives the runs on the design, all from run R1 unless
stated.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Script
     - Input
     - Result
   * - ``scripts/xcheck``
     - RTL of commit 5a5959d, four-state Icarus run of 559 cycles after reset
     - 10 control outputs, 0 unknown values, ``XCHECK PASS``
   * - ``scripts/slvt_share``
     - R1 netlist after global route
     - 23,603 of 195,948 cells SLVT (12.0%), limit 32%, ``SLVT_SHARE PASS``
   * - ``scripts/utilization``
     - R1 floorplan and global-route databases
     - starting 48.2% (limit 52%), 56.0% after global route with taps, ``UTILIZATION PASS``
   * - ``scripts/clock_report.tcl``
     - R1 tree, both corners
     - port registers on clk 551.4 ps mean at the slow corner (49.5 ps off the mean at most), 321.6 ps at the fast corner (30.4 ps)
   * - ``scripts/scan_shift``
     - R1 netlist after global route, Icarus with the kit's cell models, 37 minutes
     - 27,882 flip-flops in 16 chains (15 of 1,853 or 1,854, one of 82), a random pattern leaves each chain after exactly its length, and the lengths add up to every scan flop, ``SCAN_SHIFT PASS``
   * - ``scripts/idle_power``
     - R1 netlist after global route, with no SPEF, Verilator with Liberty-derived models, 25 minutes
     - standard cells 2.610 mW idle and 148.300 mW on the workload, ratio 1.8%, ``IDLE_POWER ESTIMATE`` (exit 3, not judged)

2 Bad inputs
============

The following table gives the run of each script on an input made wrong on
purpose, or on a real fault that it found.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Script
     - Bad input
     - Result
   * - ``scripts/xcheck``
     - RTL of commit 0bac0ed, whose reconstruction output slice has no reset (a real fault, fixed in commit 68f1412)
     - ``rec_last unknown in 559 cycles``, ``XCHECK FAIL``
   * - ``scripts/slvt_share``
     - R1 netlist with every LVT and RVT cell renamed to SLVT
     - share 100.0%, ``SLVT_SHARE FAIL``, exit 1
   * - ``scripts/utilization``
     - a final database that does not exist
     - usage error, exit 1
   * -
     - a floorplan of the stand-in netlist with an undersized core
     - starting 59.3%, ``UTILIZATION FAIL``
   * - ``scripts/clock_report.tcl``
     - the P4 detailed placement, which has no tree
     - ``holds no clock tree``, exit 1
   * - ``scripts/scan_shift``
     - a stand-in netlist with one chain cut
     - ``the chains do not hold every scan flop``, ``SCAN_SHIFT FAIL``
   * -
     - a netlist that does not exist
     - usage error, exit 1
   * - ``scripts/idle_power``
     - the stand-in netlist driven by the workload in both runs
     - idle ratio 100.0%, ``IDLE_POWER FAIL``

The utilization, scan shift and idle power runs on the stand-in netlist
were made with the scripts before this pass. The idle power script has
since changed its cell models, not its judgement.

3 Not done
==========

The idle power ratio needs the extracted final layout to be judged. Before
extraction the script gives only the estimate above, from pin loads without
wire parasitics, at the typical corner. Its gate-level workload now passes
with models built from the Liberty files, where the kit's own models had
failed at cycle 1,148 in the earlier trial. The first run of this pass
stopped on a fault of the script's own, which read the bench's verdict from
the last three lines of the log, where Verilator's report stands; it now
takes the last line before that report.

4 Run R4
========

Run R4 ran the own checks on its routed netlist after fill, beside the
whole sign-off run. The scan shift simulation stopped at its own limit of
3,600 s, which counts as a failure, and the make chain stopped with it. The
four-state check, the SLVT share, the idle power ratio and the utilization
were started again on the same databases and gave no result before the
machine was shut down. None of them has a result on a routed layout yet.

5 Four-state check of the current RTL
=====================================

``scripts/xcheck`` ran on the RTL of commit f6cd0c6 in 50 s and found no
unknown value on the 10 control outputs in 559 cycles after reset
(``XCHECK PASS``).

6 Run R7
========

Run R7 ran every own check on its routed netlist after fill, beside its
whole sign-off run. The scan shift simulation passed in 33 minutes through
16 chains of 29,020 flip-flops, the SLVT share is 11.2%, the starting
utilization 48.2%, the idle power ratio 1.7% with the slow-corner
parasitics, and the four-state check found no unknown control output.
The record Seventh Pass, Routed Database and Whole Sign-off gives the
figures.

7 Equivalence of a changed module
=================================

``scripts/equiv_change`` proves a module of the frozen RTL equivalent to
its version at a given commit, by register correspondence, SAT and
induction in Yosys. The following table gives its runs on the forward
column pass of commit c89ffe7 against commit a2172bb, each about seven
minutes on one core.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Result
   * - ``rtl/ciip_fwd_col.sv`` of commit c89ffe7
     - 42,751 equivalence cells proven, 0 unproven, ``EQUIV PASS``
   * - The same file with the subtraction's carry-in tied to 0
     - 440 cells unproven, ``EQUIV FAIL``, exit 1

8 Run R8
========

Three own checks ran on run R8's one-pass layout after fill. The SLVT share
of the final netlist is 12.0% (``SLVT_SHARE PASS``), the starting
utilization 48.2% with 55.7% at the final stage (``UTILIZATION PASS``), and
the four-state check of the RTL of commit c89ffe7 found no unknown value on
the 10 control outputs in 559 cycles (``XCHECK PASS``). The scan shift
simulation and the idle power ratio were not run on R8.

9 Resets used as data
=====================

``scripts/reset_data`` elaborates the RTL of ``design.json`` in Yosys and
follows the output of every flip-flop with an asynchronous clear, and each
raw reset, to the flip-flops, memories, macros and clock gates that it
reaches. A stage output may reach the synchronous reset of flip-flops on its
own clock whose domain takes that raw reset, the next stage of its chain, a
plain two-flop synchronizer with no logic before it, and output ports. A raw
reset may reach clear pins and output ports only. Where Yosys does not give a
flip-flop's reset as a synchronous reset pin, the flip-flop passes only if a
three-valued evaluation of its data and enable cones, with the reset asserted
and every other input unknown, gives it a constant next state. The following
table gives its runs, each about 11 s on one core.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Result
   * - RTL of commit 73d5710, with two plain pclk flip-flops between ``u_rst_core_apb`` and the APB bridge
     - 1,370 flip-flop bits at their synchronous reset and 5 reset through logic (``u_gate_ctrl.port_en``, ``u_recon.pred_limit_q``, ``u_seq.err_set[4]``), 4 next stages or synchronizer flip-flops, 8 masked output ports, 0 violations, ``RESET_DATA PASS``
   * - RTL of commit a57fdf0, whose bridge takes ``u_rst_core_apb`` directly
     - ``u_apb.req``, ``pready_q``, ``pslverr`` and ``prdata`` (35 bits) take it at their data or enable inputs, ``RESET_DATA FAIL``, exit 1
   * - RTL of commit e344eb8, before the west stage change of commit f6cd0c6
     - the same 35 bits, and the raw ``rst_n`` at the write enables, counts and write pointers of both west port FIFOs and at their two ready registers, ``RESET_DATA FAIL``, exit 1
