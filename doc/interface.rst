==========================
CIIP Evaluator Interface
==========================

1 Design
========

The CIIP evaluator (``ciip_eval``) scores combined inter-intra prediction candidates for 10-bit luma
CUs of 8x8, 8x16, 16x8 and 16x16 samples. The encoder sends the original samples of each 64x64 region
and one merge prediction block per candidate on the west edge, and candidate descriptors and commits
on the east edge. For every descriptor the block returns one cost record with the exact SSD and a
lambda-weighted rate estimate. For every committed candidate it returns the reconstruction, and the
committed boundary samples feed the planar prediction of later candidates. A 96-bit
motion-estimation bus passes from the north edge to the south edge, and an APB3 slave on the south
edge holds the configuration and status registers.

The core clock ``clk`` runs at 1.06 GHz (0.943 ns) and clocks every stream port. The APB clock
``pclk`` runs at 100 MHz and is asynchronous to ``clk``. The arithmetic of a candidate is given
bit-exactly in the CIIP Evaluator Algorithm. The reference model ``model/ciip_model.py`` implements
this document and the algorithm at the transaction level (section 11). Cycle counts in this document
are ``clk`` cycles.

2 Ports
=======

The ports of ``ciip_eval`` are listed in the following table.

==================  =====  =====  =====  ==========================================================
Port                Dir    Width  Edge   Description
==================  =====  =====  =====  ==========================================================
``clk``             in     1      south  Core clock
``rst_n``           in     1      south  Core reset, active low, asserted asynchronously
``pclk``            in     1      south  APB clock, asynchronous to ``clk``
``presetn``         in     1      south  APB reset, active low
``test_mode``       in     1      south  Holds every clock gate open
``scan_en``         in     1      south  Scan shift enable, also holds every SRAM enable low
``scan_in``         in     16     south  Scan chain inputs
``scan_out``        out    16     south  Scan chain outputs (0 in RTL, connected by scan insertion)
``org_valid``       in     1      west   Original samples valid
``org_ready``       out    1      west   Original samples ready
``org_data``        in     128    west   Eight original samples
``mrg_valid``       in     1      west   Merge predictions valid
``mrg_ready``       out    1      west   Merge predictions ready
``mrg_last``        in     1      west   Last beat of a merge block
``mrg_data``        in     128    west   Eight merge prediction samples
``cmd_valid``       in     1      east   Command valid
``cmd_ready``       out    1      east   Command ready
``cmd_data``        in     64     east   Command message
``cost_valid``      out    1      east   Cost record valid
``cost_ready``      in     1      east   Cost record ready
``cost_data``       out    64     east   Cost record
``rec_valid``       out    1      east   Reconstruction valid
``rec_ready``       in     1      east   Reconstruction ready
``rec_last``        out    1      east   Last beat of a read-out
``rec_data``        out    128    east   Eight reconstructed samples
``me_n_valid``      in     1      north  Motion-estimation bus valid
``me_n_ready``      out    1      north  Motion-estimation bus ready
``me_n_data``       in     96     north  Motion-estimation bus data
``me_s_valid``      out    1      south  Motion-estimation bus valid
``me_s_ready``      in     1      south  Motion-estimation bus ready
``me_s_data``       out    96     south  Motion-estimation bus data
``paddr``           in     12     south  APB byte address
``psel``            in     1      south  APB select
``penable``         in     1      south  APB enable
``pwrite``          in     1      south  APB write
``pwdata``          in     32     south  APB write data
``prdata``          out    32     south  APB read data
``pready``          out    1      south  APB ready
``pslverr``         out    1      south  APB error
==================  =====  =====  =====  ==========================================================

Every stream transfers one beat at a rising edge of ``clk`` at which its valid and its ready are both
high. A source keeps its valid and data until the beat is transferred, and the block does the same on
its outputs. Every ready and every output valid is masked by ``rst_n``, so no stream transfers while
``rst_n`` is low.

A 128-bit word carries eight samples in 16-bit containers. Sample i, counted from the left in raster
order, lies in bits [16i+15:16i] with its value in bits [16i+9:16i]. The upper six bits of each
container are zero on output and ignored on input.

3 Command messages
==================

3.1 Kinds
---------

Every command is one 64-bit beat on ``cmd_data``, and bits [63:61] give its kind as follows. Bits
that no field of a message uses are ignored.

========  ========  =================================================
Kind      Name      Message
========  ========  =================================================
1         REGION    Start of a 64x64 region
2         DESC      Candidate descriptor
3         BHDR      Boundary header of a CU of another mode
4         BDATA     Six boundary samples
5         COMMIT    Commit of a candidate or of the boundary just sent
0, 6, 7             Illegal (section 6)
========  ========  =================================================

3.2 Region start
----------------

A REGION message starts a region of the picture. Its fields are given in the following table.

=======  ========  ==============================================================
Bits     Field     Meaning
=======  ========  ==============================================================
[60:55]  xctb      Region column (x / 64), 0 to 59
[54:49]  yctb      Region row (y / 64), 0 to 33
[48]     obuf      Original buffer that holds the region
=======  ========  ==============================================================

The n-th REGION after a core reset must name buffer n mod 2, because the original stream fills the
two buffers in turn (section 4.1). A mismatch is not checked.

3.3 Descriptor
--------------

A DESC message describes one CIIP candidate. Its fields are given in the following table.

=======  ========  ==============================================================
Bits     Field     Meaning
=======  ========  ==============================================================
[60:53]  tag       Candidate tag, returned in the cost record
[52:50]  x8        CU column in the region, in units of 8 samples
[49:47]  y8        CU row in the region, in units of 8 samples
[46]     wlog      Width, 0 for 8 and 1 for 16
[45]     hlog      Height, 0 for 8 and 1 for 16
[44:38]  qp        QP, two's complement, valid from -12 to 63
[37:31]  avail     Availability of the reference samples
=======  ========  ==============================================================

The CU lies at x = 8 x8 and y = 8 y8 in the region and is w samples wide and h samples high. The
availability bits cover the reference samples as follows. A bit at 1 marks its samples available.

=====  =====================================================================
Bit    Reference samples
=====  =====================================================================
[37]   Corner p[-1][-1]
[36]   Left, rows 0 to h - 1
[35]   Below-left, rows h to h + 7
[34]   Below-left, rows h + 8 to h + 15 (ignored when h = 8)
[33]   Above, columns 0 to w - 1
[32]   Above-right, columns w to w + 7
[31]   Above-right, columns w + 8 to w + 15 (ignored when w = 8)
=====  =====================================================================

Left and below-left samples in rows below the region (y + row > 63) are unavailable whatever the
bits say. The mode decision must mark a sample available only when the CU that contains it has been
committed.

3.4 Boundary of another mode
----------------------------

When the mode decision selects a CU of another mode, it sends the CU's boundary so that later
candidates can predict from it. The boundary is one BHDR message, then exactly ceil((w + h - 1) / 6)
BDATA messages, then a COMMIT with bnd = 1, with no other message between them. The BHDR fields are
given in the following table.

=======  ========  ==============================================================
Bits     Field     Meaning
=======  ========  ==============================================================
[60:58]  x8        CU column in the region, in units of 8 samples
[57:55]  y8        CU row in the region, in units of 8 samples
[54:52]  w8m1      Width / 8 - 1
[51:49]  h8m1      Height / 8 - 1
[48]     intra     Intra flag of the CU
=======  ========  ==============================================================

The CU can be 8 to 64 samples on each side, so its boundary takes 3 to 22 BDATA beats. A BDATA
message holds six 10-bit samples, sample i in bits [10i+9:10i]. The samples are sent in the
following order:

1. the bottom row from left to right, w samples at (x + i, y + h - 1),
2. the right column from top to bottom without its last sample, h - 1 samples at (x + w - 1, y + j)
   for j = 0 to h - 2.

The last beat is padded with zeros.

3.5 Commit
----------

A COMMIT message selects the winner of a CU. Its fields are given in the following table.

=======  ========  ==============================================================
Bits     Field     Meaning
=======  ========  ==============================================================
[60]     bnd       1 commits the boundary sent just before, 0 commits by tag
[59:52]  tag       Tag of the committed candidate (ignored when bnd = 1)
=======  ========  ==============================================================

4 Data streams
==============

4.1 Original samples
--------------------

The original stream carries one region at a time as 512 beats in raster order. Beat 8r + g holds row
r (0 to 63), columns 8g to 8g + 7. Regions fill original buffer 0, 1, 0, 1 and so on in turn from
the core reset. A region is in use from its REGION message until a later REGION has been decoded and
every candidate of the older region has finished its last original read. Its buffer is released only
when the region is no longer in use and its 512 beats have been written, so a REGION can wait at
``cmd_ready`` for the original stream. While the buffer to be written still holds 512 beats of a
region not yet released, up to two beats wait in the port register and ``org_ready`` is low after
that.

4.2 Merge predictions
---------------------

The merge stream carries one block per descriptor in descriptor order, including descriptors that
turn out to be invalid or find no slot. The block of a w x h candidate is w h / 8 beats in raster
order (one beat a row for w = 8, two for w = 16), and ``mrg_last`` marks its last beat. The block
holds up to 16 merge blocks of 32 beats.

4.3 Cost records
----------------

One record is issued for every descriptor in descriptor order. Its format is given in the following
table.

=======  ========  ==============================================================
Bits     Field     Meaning
=======  ========  ==============================================================
[63:56]  tag       Tag of the descriptor
[55:52]  status    Outcome, as in the next table
[51:24]  ssd       Sum of squared differences of the reconstruction, 28 bits
[23:0]   wrate     Lambda-weighted rate, saturated at 2^24 - 1
=======  ========  ==============================================================

The status codes are listed in the following table.

======  ==========  ===============================================================
Code    Name        Meaning
======  ==========  ===============================================================
0       OK          Candidate evaluated
1       NO_SLOT     All 8 candidate slots held, not evaluated, ssd and wrate 0
3       BAD_DESC    Invalid descriptor (section 6), not evaluated, ssd and wrate 0
4       MERGE_LEN   Merge block of the wrong length, ssd and wrate undefined
======  ==========  ===============================================================

Codes 2 and 5 to 15 are reserved.

4.4 Committed reconstruction
----------------------------

One read-out is issued for every COMMIT with bnd = 0 that takes effect, in commit order. It holds the
candidate's w h / 8 reconstructed beats in raster order with the packing of the merge stream, and
``rec_last`` marks its last beat. ``rec_ready`` never depends on ``cmd_ready``.

A read-out runs at two beats in five cycles at most. It reaches that rate while ``rec_ready`` is
high and no candidate is running, so a 16x16 read-out then takes 80 cycles. Running candidates have
priority at the reconstruction macros, and the read-out then gets at least one beat in 16 cycles. In
the testbench's runs it never fell below one beat in four cycles (122 cycles for a 16x16 read-out in
``test=extremes``).

4.5 Motion-estimation bus
-------------------------

The motion-estimation bus passes through three register slices with registered ready. A beat
transferred at the north port at edge t is presented at the south port from edge t + 2 and, with
``me_s_ready`` high, transfers there at edge t + 3. ``me_n_ready`` is high whenever the north slice
has room, so an idle bus takes a beat at once. The bus runs at full throughput, never changes
the data and is independent of every other interface.

5 Operation
===========

5.1 Regions
-----------

A REGION message is held at ``cmd_ready`` until every earlier descriptor has started, every earlier
commit is done and the original buffer that the region two back used has been released (section
4.1). The block then writes the bottom row of the previous region back into the top-line
memory, loads the top row of the new region and cancels every uncommitted candidate of the previous
region. The first region after a core reset has no write-back. Candidates of the new region start
only when the load is done. The left-column registers keep the right column of the previous region.

5.2 Neighbour registers
-----------------------

The samples that a candidate predicts from are held in the registers listed in the following table.
Each sample of T and L carries the intra flag of its CU.

==========  ==========  ==============================================================
Register    Index       Content
==========  ==========  ==============================================================
T[c]        -1 to 79    Last committed sample in column c at or above the region's row -1
L[r]        0 to 63     Last committed sample in row r at or left of the region's column -1
C[i][j]     0 to 7      Sample at (8i - 1, 8j - 1), the above-left sample of grid point (8i, 8j)
==========  ==========  ==============================================================

A CU at (x, y) takes p[-1][-1] = C[x8][y8], p[c][-1] = T[x + c] for c = 0 to 2w - 1 and
p[-1][r] = L[y + r] for the rows r = 0 to 2h - 1 that lie inside the region. The CIIP weight reads
the flags of T[x + w - 1] and L[y + h - 1].

A region load sets the registers as given in the following table, where xctb is the new region's
column.

===============  ================================================================================
Register         Value after the load
===============  ================================================================================
T[-1]            T[63] of the previous region as loaded when xctb > 0, undefined when xctb = 0
T[0] to T[15]    T[64] to T[79] of the previous region as loaded when xctb > 0, else memory columns 0 to 15
T[16] to T[79]   Memory columns 64 xctb + 16 to 64 xctb + 79
C[i][0]          T[8i - 1] for i = 0 to 7
C[0][j]          L[8j - 1] for j = 1 to 7
===============  ================================================================================

The write-back of the previous region stores T[0] to T[63] into its 64 memory columns before the load.
Columns beyond 3839 are neither read nor written, and the registers that would take them keep their
values. Because T[-1] and T[0] to T[15] are taken from the previous region, the regions of one region
row must be started from left to right, one after the other. The top-line memory holds one line of
3840 samples with their intra flags and has no reset.

A commit of a CU at (x, y) of size w x h writes its bottom row into T[x] to T[x + w - 1] and its right
column into L[y] to L[y + h - 1]. It also writes the corner table at each grid point
(x + 8a, y + h) for a = 1 to w / 8 and (x + w, y + 8b) for b = 1 to h / 8 that has both coordinates
at most 56. The sample written into C[gx / 8][gy / 8] is the boundary sample at (gx - 1, gy - 1). The
corner table is needed because a later commit overwrites T and L at the points that a following CU
takes as its above-left sample. The flags are written with the samples (0 for a CIIP candidate, the
BHDR intra bit for another mode).

5.3 Candidates
--------------

A valid descriptor that finds a free slot takes one of 8 candidate slots. It starts when its region's
buffer holds all 512 beats, its merge block is complete and the region load is done. The candidate
copies its reference samples from the neighbour registers when it starts and is evaluated as the
CIIP Evaluator Algorithm specifies, with the lambda entry for qp + 12. Its record is issued in
descriptor order.

Candidates whose neighbours are committed start back to back, and a 16x16 candidate takes 64 cycles
in each pipeline stage. At most 250 cycles pass from a 16x16 candidate's first memory read to its last
reconstructed sample written and its record issued.

5.4 Commit by tag
-----------------

A COMMIT with bnd = 0 must name a candidate whose record has been transferred on the cost port and
that is neither committed nor cancelled. It has the following effects:

1. The candidate's bottom row and right column are written into the neighbour registers with intra
   flag 0 (section 5.2).
2. Every other candidate that holds a slot, is not committed and whose CU overlaps the committed CU
   is cancelled. A cancelled candidate that is in flight or not yet started is evaluated to the end
   and its record is issued as for any other candidate. Its slot is freed after its record is
   transferred and its last internal write is done, or at once when its record was already
   transferred. The boundary of a cancelled candidate never reaches the neighbour registers.
3. The reconstruction is queued for read-out and the candidate slot is freed. The reconstruction
   slot is freed when ``rec_last`` is transferred.

A COMMIT with bnd = 0 is held at ``cmd_ready`` while 4 read-outs are outstanding.

5.5 Commit of another mode
--------------------------

A BHDR message is held at ``cmd_ready`` until every earlier descriptor has started and no region
load is in progress, because the load rewrites the top-row registers. Its samples are
then written into the neighbour registers as the BDATA beats arrive, with the header's intra bit and
by the rules of a commit (section 5.2). The COMMIT with bnd = 1 that follows cancels every candidate
that overlaps the header's rectangle, as in section 5.4, and has no other effect.

5.6 Slots and command flow
--------------------------

A candidate slot is held from the descriptor's decode until it is freed as section 5.4 describes. A
valid descriptor decoded while all 8 slots are held gets status NO_SLOT. Descriptors never wait for a
slot. The records of NO_SLOT and BAD_DESC descriptors queue in descriptor order behind the records in
flight.

``cmd_ready`` is low exactly when one of the following holds:

1. ``rst_n`` is low,
2. the port register holds a message that cannot be decoded yet (a REGION or BHDR waiting as in
   sections 5.1 and 5.5, a COMMIT with bnd = 0 while 4 read-outs are outstanding, a DESC while
   the record queue is full, a DESC in the cycle after a REGION is decoded, or a DESC while the
   descriptor 16 places before it was dropped as NO_SLOT or BAD_DESC and its merge block has not
   been received in full),
3. a commit update is in progress.

One merge-ring block holds one pending drop, so at most 16 dropped descriptors can run ahead of their
merge blocks. The wait for a pending drop ends when the merge stream delivers the blocks of
descriptors already decoded, and writing those blocks depends on no later command, so the wait
cannot deadlock.

Because ``cmd_ready`` is registered, it can also stay low for one cycle after such a condition has
ended, and for one cycle after a DESC is transferred while the descriptor 15 places before it has a
drop pending. A COMMIT with bnd = 0 that waits for a free read-out is not yet decoded, so its commit
latency counts from its decode rather than from its transfer.

5.7 Commit latency
------------------

The commit latency L is the number of cycles from the edge at which a COMMIT of either kind is
transferred to the next edge at which ``cmd_ready`` is high. ``cmd_ready`` stays low after the
transfer until the commit's samples are in the neighbour registers, so every later message sees the
commit. L is at most 6, and the RTL asserts this bound.

6 Errors
========

An error sets a bit of the ERROR register (section 8) and never stops the block. The rules are given
in the following table.

=============================================================  ==========  ==========  ===================================================
Condition                                                      ERROR bit   Status      Effect
=============================================================  ==========  ==========  ===================================================
Kind 0, 6 or 7                                                 KIND                    Message dropped
BDATA outside a boundary                                       KIND                    Message dropped
DESC with qp < -12, x8 + w / 8 > 8 or y8 + h / 8 > 8           DESC        BAD_DESC    Not evaluated, no slot, merge block dropped
DESC whose tag is held by a live candidate                     DESC, TAG   BAD_DESC    Not evaluated, no slot, merge block dropped
Merge block length other than w h / 8 beats                    MERGE       MERGE_LEN   Evaluated with what the ring holds, slot taken
BHDR with x8 + w8 > 8 or y8 + h8 > 8                           DESC                    Header and its BDATA beats dropped
Other message where a BDATA is due                             BOUNDARY                Boundary ends, the message is processed normally
Message other than COMMIT bnd = 1 after the last BDATA         BOUNDARY                Boundary ends, the message is processed normally
COMMIT bnd = 1 without a complete valid boundary just before   COMMIT                  Ignored
COMMIT bnd = 0 naming no committable candidate                 COMMIT                  Ignored
=============================================================  ==========  ==========  ===================================================

A live candidate is one that holds a slot and is neither committed nor cancelled. A descriptor that is
invalid gets BAD_DESC even when no slot is free. The merge block length counts every beat up to and
including the one with ``mrg_last``, and beats past the 32nd are dropped. The length is checked only
for descriptors that are evaluated, so the blocks of NO_SLOT and BAD_DESC descriptors are dropped
unchecked. The samples of an interrupted boundary that were already written stay in the registers. A
dropped BHDR counts its BDATA beats as part of it, and the COMMIT with bnd = 1 after them sets COMMIT.
A message can set two bits: an illegal kind or a BDATA that interrupts a boundary sets both BOUNDARY
and KIND.

7 Ordering
==========

The following table gives the outcome wherever two requests can meet on one address or resource.
Where the order is free, the testbench must accept either outcome.

=========================================  ================================================================================
Requests                                   Outcome
=========================================  ================================================================================
APB write to LAMBDA, QROUND, RATE0 or      A candidate uses the value present when it is quantized (QROUND) or when its rate
RATE1 against candidates in flight         is weighted (the others). Candidates whose descriptor is transferred after the
                                           write's ``pready`` use the new value. For candidates already accepted the order
                                           is free.
COMMIT against outstanding read-outs       A COMMIT with bnd = 0 waits at ``cmd_ready`` while 4 read-outs are outstanding.
                                           A reconstruction slot is freed only after ``rec_last``, so no later candidate
                                           overwrites a reconstruction that is being read out.
DESC against a commit update               A descriptor transferred after the commit sees the update. A descriptor accepted
                                           before the commit but not yet started may read either value. Because the mode
                                           decision marks the samples of uncommitted CUs unavailable and commits CUs in
                                           coding order, the order is immaterial to the result.
Two streams on one memory macro            Internal arbitration affects ready timing and latency only, never data. The
                                           original stream writes only a buffer that holds no region in use.
BHDR against earlier descriptors           The BHDR is decoded only after every earlier descriptor has started, so earlier
                                           descriptors never see its samples and later ones always do.
DESC against a cancelled candidate still   The cancelled candidate keeps its slot until its record is transferred and its
in flight                                  last write is done, so the descriptor may get NO_SLOT or a slot (order free). A
                                           test that needs a definite answer lets cancelled candidates finish first. The
                                           cancelled candidate's tag no longer counts as a duplicate.
REGION against candidates of the           The REGION waits until every earlier descriptor has started and every commit is
previous region                            done. Candidates still in flight finish and issue their records as cancelled
                                           candidates do.
COMMIT against the named record            A COMMIT with bnd = 0 sent before the named record has been transferred sets
                                           ERROR.COMMIT and is ignored. A COMMIT transferred at the same edge as its record
                                           takes effect.
Error flag against a W1C write of ERROR    When a new error and a write that clears the same bit fall in the same cycle, the
                                           bit is set.
APB access against an ``rst_n`` edge       An access that completes at one of the first four ``pclk`` rising edges after
                                           ``rst_n`` falls, or one of the first six after it rises, may see either state,
                                           but it sees one. It is performed as outside the reset, or it is refused with
                                           ``pslverr`` = 1 and ``prdata`` = 0 and has no effect (section 8.1).
=========================================  ================================================================================

8 Registers
===========

8.1 Access
----------

The APB3 slave decodes a 12-bit byte address, and every register is 32 bits wide at an address that
is a multiple of 4. An access crosses from ``pclk`` to ``clk`` through a four-phase request and
acknowledge handshake with two-flop synchronizers in both directions, and ``pready`` rises when it is
done. An access to an unmapped or unaligned address, or a write to a read-only register, completes
with ``pslverr`` = 1, the write is ignored and ``prdata`` is 0. While ``presetn`` is low ``pready``
stays 0 and the core is untouched. Bits that a register does not define read 0 and ignore writes.

Each side of the handshake sees the core reset through its own flops, and the outcome of an access
is decided on one side only. The bridge sees the core reset through the reset synchronizer of
``rst_n`` in the ``pclk`` domain and two more ``pclk`` flops. It sees ``rst_n`` low from the second
``pclk`` rising edge after ``rst_n`` falls and high again from the fourth after it rises, or one edge
later when ``rst_n`` changes close to a ``pclk`` edge. While it sees ``rst_n`` low it raises no
request, and an access completes after one wait state with ``pslverr`` = 1 and ``prdata`` = 0. A
request that the bridge has raised ends only with the core's answer. The register file sees the core
reset through two ``clk`` flops in the same way, from the second ``clk`` rising edge after ``rst_n``
falls until the fourth after it rises. A request that reaches it in that time is answered with ``pslverr`` = 1 and
``prdata`` = 0 and is not performed. An answer is held until the bridge drops the request, also
through a core reset.

8.2 Register map
----------------

The registers are listed in the following table.

===============  ==========  ======  ============  ======================================
Offset           Name        Access  Reset         Content
===============  ==========  ======  ============  ======================================
0x000            ID          RO      0x43494950    Block identifier
0x004            STATUS      RO      0             Slots, read-outs, buffers and activity
0x008            ERROR       W1C     0             Error flags
0x00C            QROUND      RW      171           [8:0] quantizer rounding offset, in 1/512
0x010            RATE0       RW      0x08042010    Rate weights
0x014            RATE1       RW      0x00101018    Rate weights
0x100 + 4i       LAMBDA[i]   RW      none          [15:0] lambda for QP = i - 12, i = 0 to 75
===============  ==========  ======  ============  ======================================

The lambda table therefore occupies 0x100 to 0x22C. It has no reset and keeps its contents through a
core reset, so every entry that a candidate uses must be written after power-up.

8.3 Fields
----------

The STATUS fields are given in the following table. STATUS is a snapshot of the core.

=======  ===========================================================================================
Bits     Content
=======  ===========================================================================================
[3:0]    Candidate slots in use, 0 to 8
[6:4]    Read-outs outstanding, 0 to 4
[8]      Original buffer 0 holds 512 beats of a region not yet released
[9]      Original buffer 1 holds 512 beats of a region not yet released
[16]     Busy: a candidate slot held (evaluated, uncommitted candidates included), a read-out, record
         or message outstanding, a unit at work, an original buffer waiting to be released, or an
         input beat waiting with room to be written
=======  ===========================================================================================

The ERROR flags are given in the following table. A flag is set by the rules of section 6 and cleared
by writing 1 to it.

=====  ==========  ===========================================================
Bit    Name        Set by
=====  ==========  ===========================================================
0      KIND        Illegal kind, or BDATA outside a boundary
1      BOUNDARY    Boundary interrupted or not followed by its commit
2      COMMIT      COMMIT that cannot take effect
3      DESC        Invalid descriptor or boundary header
4      MERGE       Merge block of the wrong length
5      TAG         Descriptor tag held by a live candidate
=====  ==========  ===========================================================

The rate weights are unsigned 8-bit fields placed as in the following table. Their use is given in
the CIIP Evaluator Algorithm.

========  =======  ========  =====
Register  Bits     Weight    Reset
========  =======  ========  =====
RATE0     [7:0]    W_ZERO    16
RATE0     [15:8]   W_BASE    32
RATE0     [23:16]  W_POS     4
RATE0     [31:24]  W_SIG0    8
RATE1     [7:0]    W_SIG     24
RATE1     [15:8]   W_GT1     16
RATE1     [23:16]  W_REM     16
========  =======  ========  =====

9 Reset
=======

Each clock domain has its own reset, which must last at least 16 cycles of its clock. The effect of
each reset alone is given in the following table.

===========  ========================================================================================
Reset        Effect
===========  ========================================================================================
``rst_n``    Every core register returns to its reset value, including QROUND, RATE0, RATE1, ERROR,
             the slots, the queues, the merge ring and the boundary state. Stream readies and output
             valids are low from the moment ``rst_n`` falls, and beats not yet transferred are lost.
             APB accesses complete with ``pslverr``. The lambda table and the top-line memory keep
             their contents, and each top-line column holds what the last write-back into it stored.
             After a reset in region (xctb, yctb) once its load is done, columns 0 to 64 xctb - 1
             hold the bottom row of region row yctb and the others that of the row above, so the
             mode decision can resume at region xctb, whose T[16] to T[79] are loaded from the
             memory. A reset before that load is done can leave the columns of region xctb - 1 partly
             written. The neighbour registers are not specified after the reset, so the first region
             after it has L and T[-1] undefined, and T[0] to T[15] too when its xctb > 0, until a
             commit or boundary writes them. The next REGION counts as the first (no write-back,
             buffer 0), and the original and merge streams start afresh.
``presetn``  Only the APB bridge is reset. ``pready`` is 0 while ``presetn`` is low, and the core keeps
             running with its registers unchanged. An access in flight when ``presetn`` falls may or
             may not take effect.
===========  ========================================================================================

A stream port must not accept a transfer while the logic behind it is still in reset, so each ready
rises only after the synchronized core reset is released. A beat offered from the first cycle after
``rst_n`` rises is transferred without loss when its ready rises. An APB access may start in the
first ``pclk`` cycle after ``presetn`` rises. An APB access that completes at one of the first six
``pclk`` rising edges after ``rst_n`` rises can still be refused (section 7).

10 Undefined results
====================

The results listed below are undefined, and the testbench must not compare them:

1. ssd and wrate of a MERGE_LEN record, and the read-out data and boundary samples of a committed
   MERGE_LEN candidate,
2. a candidate that uses an available reference sample or intra flag that has not been written since
   power-up or that section 9 leaves undefined after a core reset, or a lambda entry not written since
   power-up,
3. a descriptor sent before the first REGION after a core reset,
4. a region whose REGION names the wrong original buffer,
5. T[-1] of a region with xctb = 0, and T[-1] and T[0] to T[15] of a region whose previous region
   is not its left neighbour.

11 Reference model
==================

The reference model takes the port traffic in transfer order and gives the expected records and
read-out beats. Its calls are listed in the following table.

=================================  ============================================================
Call                               Use
=================================  ============================================================
``Evaluator()``                    Block state after both resets
``apb_write(addr, data)``          Register write, returns ``pslverr``
``apb_read(addr)``                 Register read as (``prdata``, ``pslverr``)
``org_beat(data)``                 One beat of the original stream
``mrg_beat(data, last)``           One beat of the merge stream
``cmd(data)``                      One command message
``reset_core()``                   Effect of ``rst_n`` alone
``cost_records``, ``cost_masks``   Expected records and their defined bits
``rec_beats``, ``rec_masks``       Expected read-out beats as (data, last) and their defined bits
``error``                          ERROR register
``records_taken``                  Cost records transferred so far, or None when every record
                                   counts as transferred at once
=================================  ============================================================

The model evaluates a descriptor when ``cmd`` receives it, so its whole original region and its merge
block must be given first. It frees the slot of a cancelled candidate at the commit, and a test must
keep the timing such that this holds in the RTL. It raises ``UndefinedResult`` when a candidate would
depend on a result of section 10, and ``ModelError`` for a sequence that it cannot take. STATUS reads
return the slot count only, because the other fields depend on timing.
