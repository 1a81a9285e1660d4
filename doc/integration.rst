======================================
ciip_eval Integration Notes
======================================

1 Block
=======

``ciip_eval`` is one flat ASAP7 block with 17 SRAM macros inside. It has two
clocks, ``clk`` at 1.06 GHz (0.943 ns) and ``pclk`` at 100 MHz, which are
asynchronous to each other, and one reset for each. Every stream port is
valid/ready on ``clk``, and the APB3 slave runs on ``pclk``. The ports,
messages and registers are given in the interface specification.

2 Throughput and turnaround
===========================

A 16x16 candidate whose reference samples are committed occupies the
pipeline for 64 cycles, so six candidates of one CU are evaluated in 384
cycles, and their cost records follow each other 64 cycles apart. A CU that
needs the reconstruction of the CU before it waits for that CU's commit. The
CU turnaround is the time from the last cost record of a CU to the first cost
record of the next, dependent CU. It is the mode decision's own time plus the
commit loop and one candidate latency. The testbench's sustained workload
measures it with a mode decision that answers 50 cycles after the last record
(section 5).

With six candidates for each dependent 16x16 CU the evaluator covers about
0.4 luma samples a cycle, so the two pipelines of the encoder cover the 498
million luma samples a second of 4K60 at 1.06 GHz. Independent 16x16 CUs of
up to four candidates each, whose neighbours are already committed, can be
queued back to back and keep the pipeline full when each is committed within
50 cycles of its last cost record.

3 Rules for the mode decision
=============================

The block relies on the following rules, which the interface specification
states in full:

1. Reference samples of a CU that is not committed yet are marked unavailable
   in every descriptor that could use them, and CUs are committed in coding
   order. A descriptor that is queued before a commit may then read either
   value, and the result does not change.
2. A commit by tag is sent only after that candidate's cost record has been
   received.
3. The boundary of a CU of another mode is followed directly by its commit.
4. Regions of one CTU row are started from left to right, and every CU of a
   region is committed before the next region starts.
5. The lambda table is loaded before the first descriptor that uses it.

4 Clocks, resets and test
=========================

``clk`` enters at the south edge and is gated at the middle of the die by one
clock gate for each unit, and one more for the port registers. The gates open
on queued work, so an idle block draws only the clock tree's power above the
gates. ``rst_n`` and ``presetn`` are asserted asynchronously and released
through synchronizers. Each must last at least 16 cycles of its clock. A reset
of either domain alone leaves the other running.

``test_mode`` holds every clock gate open and ``scan_en`` selects scan shift.
The shift mode runs both clocks at 100 MHz with ``scan_en`` and ``test_mode``
at 1.

5 Measured figures
==================

The following table gives the figures of the sustained workload of the
top-level testbench (``test=workload``) on the RTL of the commit named in the
project's README.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Figure
     - Cycles
     - Bound
   * - Interval between candidates of one CU
     - 64
     - 64
   * - Candidate latency, earliest start to cost record
     - 242
     - 250
   * - Commit latency
     - 4
     - 6
   * - CU turnaround with a 50-cycle mode decision
     - 298
     -
