===================================================
IBAGUE-CIIP Evaluator (ciip_eval) Specification
===================================================

1 Design
========

The CIIP evaluator ``ciip_eval`` scores combined inter-intra prediction
candidates for one pipeline of a 4K60 VVC encoder. For each 10-bit luma CU of
8x8, 8x16, 16x8 or 16x16 samples it forms the planar intra prediction from
committed reconstructed neighbours, blends it with a merge candidate's
prediction, transforms and quantizes the residual, reconstructs it, and reports
the exact SSD and a lambda-weighted rate estimate. The mode decision commits one
candidate per CU, or sends the boundary of a CU coded in another mode, and the
committed boundary samples feed the planar prediction of the CUs that follow.

The block is one flat ASAP7 level with 17 SRAM macros, clocked at 1.06 GHz
(0.943 ns). The datapath has four lanes (``LANES = 4``). A 16x16 candidate
occupies every stage for 64 cycles, and candidates whose neighbours are
committed follow each other without a gap.

The ports, messages, registers and ordering rules are given in the interface
specification. The arithmetic is given bit-exactly in the algorithm chapter.
This document gives the structure, the pipeline, the memories, the floorplan
and the clocking.

2 Units
=======

The block contains six units and four port stages. The following table lists
them with their RTL modules.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Unit
     - Modules
     - Work
   * - Neighbour store and planar predictor
     - ``ciip_nbr_store``, ``ciip_planar``
     - Top-line memories, region neighbour registers, corner table, pending
       boundary slots, commit and boundary updates, reference substitution,
       smoothing and planar prediction at four samples a cycle
   * - Blend and residual
     - ``ciip_blend``
     - CIIP weight, blend, residual, prediction stash
   * - Forward transform
     - ``ciip_fwd_xform``
     - DCT-II of 8 or 16 points, rows then columns, through the forward
       transpose pair
   * - Quantizer and rate estimate
     - ``ciip_quant``, ``ciip_rate``
     - Quantizer with the programmable rounding offset, dequantizer, level
       store in reverse diagonal order, rate and lambda weighting
   * - Inverse transform, reconstruction and SSD
     - ``ciip_inv_xform``, ``ciip_recon``
     - Inverse DCT-II, columns first with intermediate clipping,
       reconstruction in place, SSD against the original
   * - CU sequencer with APB registers
     - ``ciip_seq``, ``ciip_regs``, ``ciip_apb``
     - Command decode, candidate and reconstruction slots, starts, region
       switching, record order, read-out, register file and APB bridge
   * - West input stage
     - ``ciip_west``, ``ciip_mem``, ``ciip_fe_read``
     - Original and merge port registers, the eight wide memories and their
       arbitration, front-end reads
   * - East stage
     - ``ciip_east``
     - Command, cost and reconstruction port registers
   * - Motion-estimation slices
     - ``ciip_me_slice`` (three)
     - The 96-bit bus from the north edge to the south edge
   * - Clock gating
     - ``ciip_gate_ctrl``, ``ciip_clock_gate``
     - Unit clock gates at the root and their registered enables

3 Pipeline and latency
======================

A candidate starts with its first memory read. Its original samples, merge
prediction and planar prediction reach the blend stage as one beat of four
samples a cycle, seven cycles after the start, in raster order. After the blend
the data pass through the forward row pass, the forward transpose, the forward
column pass, the quantizer and dequantizer, the inverse column pass, the
inverse transpose and the inverse row pass, and the reconstruction stage writes
the reconstructed samples over the stashed prediction and closes the SSD.

The forward column pass can start only when the last row has been written into
the forward transpose, and the inverse row pass only when the last column group
has been written into the inverse transpose. The coefficient stream between the
two column passes runs in column-group order (four columns at a time, vertical
frequency inner), so no third transpose is needed, and a 4x4 coefficient group
arrives as four consecutive beats for the level store.

The following table gives the depth budget in cycles from a 16x16 candidate's
first memory read.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycles
   * - Memory read, capture and lane serializer, with the planar prediction
       in parallel (reference samples copied at the start)
     - 7
   * - Blend and residual
     - 2
   * - Forward row pass, transpose write and read, forward column pass
     - 12
   * - Quantizer and dequantizer
     - 6
   * - Inverse column pass, transpose write and read, inverse row pass
     - 14
   * - Reconstruction, memory write, SSD and record
     - 9
   * - Three block times
     - 192
   * - Total, against a bound of 250
     - 242

The total is the latency that the testbench measures from a candidate's
earliest possible start to its cost record. The planned margin of 16 cycles
was reduced to 8 by the registers that the placements called for: one in
the front end, two in the forward transform, four in the inverse transform
and one in the reconstruction.

The rate estimate reads the level store while the inverse transform runs, and
is ready before the SSD closes. The commit loop has its own bound of 6 cycles
(section 5).

4 Memories
==========

All memories are single-port macros except the transpose buffers, whose read
and write clocks are both tied to the core clock. The following table lists
them.

.. list-table::
   :header-rows: 1
   :widths: 22 8 40 30

   * - Macro
     - Count
     - Use
     - Streams in words a cycle
   * - ``fakeram_256x128``
     - 4
     - Original region, two 64x64 buffers of two macros
     - west write up to 1 on the free buffer, front-end read 0.5, SSD
       re-read 0.5
   * - ``fakeram_256x128``
     - 2
     - Merge predictions, a ring of 16 blocks of 32 words
     - west write up to 1, front-end read 0.5
   * - ``fakeram_256x128``
     - 2
     - Candidate reconstructions, 16 slots of 32 words
     - prediction stash 0.5, prediction read 0.5, reconstruction write 0.5,
       commit read-out in free cycles
   * - ``fakeram_256x64``
     - 3
     - Top line of a 3840-wide picture, five samples and five intra flags a
       word, interleaved over the three macros by 5-column group
     - region load and write-back
   * - ``fakeregfile_128x64``
     - 4
     - Forward transpose pair and inverse transpose pair, four 16-bit values a
       word, each pair one ring of 256 words
     - write 1 and read 1 a pair
   * - ``fakeram7_128x64``
     - 2
     - Level magnitudes for the rate estimate, saturated to 8 bits, eight a
       word
     - write 0.5 and read 0.5

The original, merge and reconstruction pairs are word-interleaved, so each
stream spreads evenly over both macros. Each transpose pair is one ring that
holds up to four 16x16 blocks in arrival order, so a short block that waits
behind a long one never blocks the block after it. The level store takes a
block's writes and another block's reads in alternate cycles, so a block never
waits for a level macro.

5 Candidates and the commit loop
================================

A descriptor takes one of eight candidate slots when it is decoded, and a
candidate takes one of 16 reconstruction slots when it starts. A commit frees
the winner's candidate slot at once and its reconstruction slot when its last
read-out beat is transferred. The commit cancels every other uncommitted
candidate whose CU overlaps the committed CU. A cancelled candidate is
evaluated to the end and its record is issued as usual, and its slots are freed
only after its record is transferred and its last reconstruction write is done,
because until then the pipeline still reads and writes its reconstruction slot.

The boundary samples (bottom row and right column) of every candidate are sent
to its pending boundary slot beside the planar predictor while the candidate is
reconstructed, and they are in place before its cost record is issued. The
planar predictor copies the reference samples that a candidate needs when the
candidate starts, so the registers can change behind it. A commit therefore
moves only a candidate slot number across the die. From the commit's transfer
at the east port to the neighbour registers the loop has a fixed depth of at
most 6 cycles, and the command port holds ``cmd_ready`` low until the update is
done, so every later message sees it. The RTL asserts the depth.

The boundary of a CU coded in another mode is sent before its commit and is
written into the neighbour registers as its beats arrive, once every earlier
descriptor has started. Its commit must follow its last beat directly.

The neighbour store keeps the region's top row (64 columns, the corner and 16
top-right columns), its left column (64 rows) and a corner table with one
sample for every point of the region's 8-sample grid. A commit writes the CU's
bottom row and right column into the first two and the samples at grid points
into the corner table, because a later commit overwrites the row and column
registers at the points that a following CU needs as its above-left sample.

6 Floorplan and long buses
==========================

The RTL was frozen at commit 5a5959d, and a later change needs a reason
from a report, a review or a failing test. The outline is a 2:1 rectangle,
long east-west, around a core that was fixed at the freeze from the area that
run P4 measured. The following table gives both.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Size (um)
     - Area (um2)
   * - Die
     - 410.40 x 205.20
     - 84,214.1
   * - Core, 4.32 um inside the die east and west, 2.16 um north and south
     - 401.76 x 200.88
     - 80,705.5
   * - Synthesized cells (23,108.1), scan twins (2,074.0), hold room (754.2) and macros (15,188.4)
     -
     - 41,124.7
   * - The same at 52% utilization
     -
     - 79,086.0

The starting utilization is therefore 51.0%. The hold room is five
BUFx2 buffers for each of the 2,069 driven macro inputs. The floorplan stage
stops if a netlist needs more than the fixed core at 52%.

The data flow from west to
east. The eight 256x128 macros (16.72 x 84 um) stand in the south band in
back-to-back pairs, from the west original region 0, original region 1, merge,
and the reconstruction pair near the east edge. Their pin edges face channels
of at least 14 um, which hold the capture and write registers of each macro. A
channel of the same width lies between the reconstruction pair and the east
edge and holds the east port registers. The logic runs along the north band
from the west input stage through the front end, the forward transform, the
quantizer and the inverse transform to the reconstruction stage. The top-line
macros stand against the north edge above the neighbour store, and the
transpose and level macros against the north edge above their units. The
register file, the clock root and the middle motion-estimation slice sit in the
south band between the merge pair and the reconstruction pair. Macros keep R0
or MY orientation, so their M4 pins are reached on M4 tracks.

Every macro's read data is registered at its pin edge before it travels. A long
bus carries at most one die crossing a cycle. Horizontal runs use M4 in the
channels and M6 over the macros, vertical runs M5 and M7. The bus plan lists
each long bus with its layers, stations and slack.

7 Clocks, reset, test and power
===============================

The core clock enters at the south edge and its root is at the middle of the
die. One clock gate for each unit group sits next to the root: sequencer,
memories, neighbour store, blend, forward transform, quantizer and inverse
transform. Each gated clock drives its unit's subtree, including that unit's
stations across the die. The port registers of every interface, all three
motion-estimation slices, the APB request synchronizer and the gate enable
logic sit behind one more gate of the same kind, whose enable comes from a
register that resets to 1 and stays at 1. Every port register is then one gate
below the root, and the port registers are held as one group at the mean
clock arrival of all registers on ``clk``, from which the port budgets count.
Macros and clock gates are not counted in that mean, and each register is
taken midway between its early and late arrival. A branch ahead of the mean
gets delay buffers at its leaves. A branch behind it is reported, and on
the extracted route the ECO stage moves each port register more than 30 ps
behind the mean up past the buffer that drives its clock pin.

Below the gates, a leaf whose registers fail setup at their data inputs while
every path that they launch has at least 25 ps of slack gets one or two clock
buffers of about 25 ps each ahead of its sinks, after global routing. Port
registers never get such a buffer, since their arrivals are held near the
mean.

Gate enables are registered. A unit's gate opens when work for it is queued and
closes only when the unit is empty. Work includes a queued message of any kind,
a candidate in flight, an outstanding commit update or read-out, a top-line
transfer, an output that holds valid, and a synchronized APB request. Logic on
the port gate hands a beat to a gated unit only in a cycle for which that
unit's registered enable was set, so the first beat after an idle period is
never lost. The SRAM chip enables are low whenever the macros are not
accessed.

Both clock domains release reset through their own synchronizer, and all other
registers reset synchronously, because no ASAP7 scan flip-flop has an
asynchronous reset. Every gate is held open while the synchronized core reset
is asserted, and a reset must last at least 16 cycles of its clock. The stream
readies and output valids are also masked by the raw reset, so no stream port
accepts or offers a transfer while ``rst_n`` is low. The APB bridge and the
register file each take the core reset from two more plain flops on their own
clock, never from an asynchronously cleared flop. The bridge refuses an access
only before it raises the request, and the register file refuses a request
that meets its reset without performing it.

There are 16 scan chains. Fifteen are balanced over the ``clk`` registers and
one holds the ``pclk`` registers, so no chain crosses a clock domain, and no
chain ends on the first stage of a synchronizer. In mode ``shift`` the clock
gates are held open by ``test_mode``, the SRAM enables are held low by
``scan_en``, and both clocks run at 100 MHz.

The power grid has M1 and M2 rails, M5 and M6 stripes and an M8 and M9 mesh,
with the block's supply pins on M9. M7 carries vias only. Each macro's M4
supply stripes are joined by M5 straps over the macro, and these reach the M8
mesh through stacked vias. The M8 mesh holds one strap in every band between
the M6 stripe pairs, at a pitch of 10.8 um for each net. The static drop limit of
3% is taken at the macro powers of the specification (2.5, 1.5 and 1.0 mW for
the 256x128, 256x64 and 128x64 macros).

8 Budgets
=========

The following table gives the targets of the specification.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Target
   * - Core clock
     - 0.943 ns at SS, 0.63 V, 100 C with 5% OCV, hold also at FF
   * - Uncertainty
     - 28 ps setup, 8 ps hold
   * - Throughput
     - one 16x16 candidate every 64 cycles, back to back
   * - Candidate latency
     - at most 250 cycles from first read to cost record
   * - Commit loop
     - at most 6 cycles
   * - Starting utilization
     - 52%
   * - SLVT share
     - at most 32% of cells
   * - Idle power
     - standard cells at most 15% of the sustained workload's
   * - Static IR drop
     - at most 3% per rail
   * - Scan
     - 16 chains
   * - Cells
     - 169,755 at synthesis, 157,643 other than buffers and ties, 28,456
       flip-flops (run P4, corrected from the first estimate of 50,000)
