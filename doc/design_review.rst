=====================================
ciip_eval Design Review Findings
=====================================

1 Scope
=======

Findings DR-01 to DR-14 come from the design review of the plan, which
worked concrete cases through it before design work, and DR-15 to DR-20
from a second reading of the plan. Each finding is
listed with its failing case, its severity, the fix taken in this design, and
the test or run that covers it. Bench runs are named by their plusargs
(``test=NAME``) in the top-level testbench.

2 Findings
==========

The following table gives every finding.

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Dependent 16x16 CUs in z-scan order wait for the previous CU's commit,
       so the pipeline idles 176 cycles or more between CUs.
     - serious
     - The 64-cycle interval holds for candidates whose neighbours are
       committed. The CU turnaround (mode decision time, commit loop and one
       candidate latency) is stated separately in the integration notes.
     - ``test=workload`` prints ``candidate_interval`` and ``cu_turnaround``
   * - DR-02
     - CU B at (16,0) after CU A at (0,0) takes its above-left sample (15,-1)
       from a top-row register that A's commit has overwritten.
     - serious
     - Corner table with one sample for every point of the region's 8-sample
       grid, written at each commit.
     - ``test=corner``: line above flat at 300, CU A flat at 700, CU B
       beside A, checked against the model
   * - DR-03
     - Gates close while beats sit in motion-estimation slices, a read-out is
       held by ``rec_ready``, or a commit reaches an idle block.
     - serious
     - A gate closes only when its unit is empty. Work includes every queued
       message, candidate, update, read-out, held output and slice beat.
     - ``test=idle``: ``me_s_ready`` and ``rec_ready`` held low with the block
       otherwise idle, a commit sent to an idle block
   * - DR-04
     - With the gates closed, a registered ready is frozen at 1 and the first
       beat after idle is counted as taken while no flop captures it.
     - serious
     - Every port register, the APB request synchronizer and the gate enable
       logic run on the port gate. A hand-over into a gated unit counts only
       in a cycle for which that unit's registered enable was set.
     - ``test=idle`` and ``test=apb``: first transfer after idle on every
       input, and an APB access from idle
   * - DR-05
     - Registers behind gates closed at power-up never see the synchronous
       reset, and a beat accepted while ``rst_n`` is low is dropped.
     - serious
     - Every gate is open during the synchronized core reset, a reset lasts at
       least 16 cycles, and readies and valids are masked by the raw reset.
     - ``test=reset_core`` and ``test=reset_apb``: each reset alone in
       mid-traffic with every stream offered from the first cycle after
       release. The four-state run after reset and the scan shift run are
       own scripts of the back end
   * - DR-06
     - A commit of another mode carries no CU size, so beats are miscounted,
       and its samples arrive 7 to 12 cycles after the commit.
     - serious
     - The boundary is sent before its commit with a header giving position
       and size in units of 8, every beat carries its kind, and the commit
       moves only a tag.
     - ``test=errors``, ``test=corner`` and ``test=sizes``: other modes from
       8x8 to 64x64, a wrong kind inside a boundary, ``commit_latency`` for
       both kinds of commit
   * - DR-07
     - The winner's slot is freed at the commit, and with ``rec_ready`` low
       the next prediction stash overwrites the read-out.
     - serious
     - The winner's reconstruction slot is freed when its ``rec_last`` is
       transferred. A commit waits while four read-outs are outstanding.
     - ``test=slots``: ``rec_ready`` held low across four commits and later
       descriptors, the fifth commit held, every committed word checked
   * - DR-08
     - The east macro of the reconstruction pair faces the die edge with no
       room for its pins.
     - serious
     - A channel of at least 14 um between the reconstruction pair and the
       east edge holds the east port registers.
     - the floorplan check in CI (pin edges face channels of at least 14 um)
       and placement with every macro pin reached
   * - DR-09
     - Port registers split between the free clock and gated branches differ
       by 27 to 44 ps of gate delay and cannot be balanced to 30 ps.
     - serious
     - Every port register is one gate below the root, and the port registers
       are balanced as one group.
     - sign-off ``clocks`` at both corners from the first clock tree, and the
       project's skew report
   * - DR-10
     - A 16x16 candidate followed by two 8x8 candidates needs a third level
       memory area while both macros are busy.
     - minor
     - Levels are saturated to 8 bits, eight a word, and the two macros
       together form one store that takes one block's writes and another's
       reads in alternate cycles.
     - ``test=workload``: 16x16, 8x8, 16x16, 8x8, 8x8, 16x16 queued back to
       back, every record and the interval checked
   * - DR-11
     - An immediate no-slot record overtakes records of candidates in flight.
     - minor
     - Records are issued in descriptor order. A no-slot record waits behind
       the records in flight, and ``cmd_ready`` is low only while that queue
       is full.
     - ``test=slots``: ten descriptors for eight slots, thirty more with the
       record queue held, order and later commits checked
   * - DR-12
     - A 64-entry lambda table cannot cover QP -12 to 63.
     - minor
     - 76 entries indexed by QP + 12, with a 7-bit QP field.
     - ``test=apb``: distinct lambda entries at QP -12, -1, 0 and 63
   * - DR-13
     - A large lambda times a large rate wraps to a small cost.
     - minor
     - The weighted rate saturates at its field's largest value.
     - ``test=apb``: largest lambda and weights on a noisy block at QP -11
   * - DR-14
     - The cell budget leaves out named storage and the hold buffers of the
       macro inputs.
     - minor
     - The budget is restated from the first synthesis, and the outline is
       set from the measured area with room for hold buffers.
     - first synthesis cell count and placed area in the run records
   * - DR-15
     - A commit decided after three of six records frees the slot of a losing
       candidate still in flight, so the next CU's prediction is overwritten
       by that candidate's reconstruction.
     - serious
     - A cancelled candidate keeps its slots until its record is transferred
       and its last reconstruction write is done.
     - ``test=slots``: commit after the first of four records, then the next
       CU, every record and read-out checked
   * - DR-16
     - The plan does not say which pending candidates a commit discards, so
       either candidates of other sizes at the same position are never freed
       or independent CUs are discarded.
     - serious
     - Losers are all other uncommitted candidates whose CU overlaps the
       committed CU, for both kinds of commit.
     - ``test=slots``: 16x16 and 8x8 candidates at one position, and
       independent CUs queued before a commit
   * - DR-17
     - Another mode's boundary changes the neighbour registers before its
       commit, so a descriptor sent between them is predicted from its own
       CU's samples.
     - serious
     - The commit must follow the boundary's last beat directly. Anything else
       sets the BOUNDARY error flag, and a boundary header waits until every
       earlier descriptor has started.
     - ``test=errors``: boundary followed by a descriptor, a commit by tag
       and an illegal kind, error flag checked
   * - DR-18
     - The middle motion-estimation slice on a unit gate misses the first beat
       after idle, or delays it to four cycles.
     - serious
     - All three slices run on the port gate.
     - ``test=idle``: one motion-estimation beat after 500 idle cycles crosses
       in exactly three cycles
   * - DR-19
     - Candidates of mixed sizes (16x16, 8x8, 16x16) find both transpose slots
       and both level macros busy, and the second 16x16 stalls 48 cycles.
     - serious
     - Each transpose pair is one ring of four 16x16 blocks, and the level
       store alternates writes and reads, so the second 16x16 does not wait.
     - ``test=workload``: mixed sizes counted in ``candidate_latency``
   * - DR-20
     - The plan gives the lambda table both 64 entries indexed by QP and 76
       entries indexed by QP + 12.
     - minor
     - 76 entries indexed by QP + 12 at APB offsets 0x100 to 0x22C.
     - ``test=apb``: lambda entries at QP -12, -1, 0 and 63
