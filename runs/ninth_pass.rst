=================================================
Ninth Pass, Hold ECO Before the Full Route
=================================================

1 Run
=====

Run R9 continues run R8 (RTL of commit c89ffe7) from its saved first
routing pass, with the route and ECO stages of commit c5e0e35. Placement,
the clock tree and the global route are those of R8 and were not run
again. The route stage now stops after the router's first pass, which is
what R8 saved. The ECO stage extracts that pass, repairs slew and
capacitance, puts hold delay cells at the endpoints under 5 ps at either
corner, and then routes the whole design again from the guides with the
router's own pass limit. The detailed route ran at twelve threads.

2 Incremental route attempts
============================

Two attempts kept the first pass's wires and let the router repair its
markers around the new cells. The following table gives what each saw.
Both were stopped.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Attempt
     - Result
   * - Incremental, ten threads, first try
     - 39 GB at 10% of the router's first pass, rising about 4 GB a minute. Two pins without an access point (DRT-1231) by then, a flip-flop D pin and a scan input, both of cells that the legalizer had moved beside new delay cells
   * - Incremental, ten threads, second try
     - 48 GB of memory and 16 GB of swap by 10% of the first pass, with the machine swapping at 1% user time, and three more DRT-1231 pins. Stopped after 27 minutes
   * - Full route from the guides, twelve threads
     - Converged to no markers in eight passes, 47.8 GB of memory at its peak and about 16 GB of swap

In the incremental mode the router's first three passes route only the
nets without wires, but each window still loads every wire of the first
pass, so the memory of a window exceeds that of a fresh route. The ECO
stage therefore removes every signal wire and runs the full route.

3 ECO on the extracted first pass
=================================

The following table gives the ECO stage's edits on the first pass of
run R8.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Edit
     - Count
   * - Slew misses found by ``repair_design`` with a 10% margin
     - 18
   * - Buffers inserted and cells resized for slew
     - 21 and 1
   * - Endpoints under 5 ps of hold at either corner, rounds 0 to 3
     - 180, 67, 2, 0
   * - Hold delay cells inserted
     - 249, none refused for setup
   * - Largest legalization move
     - 7.1 um (149 um in total)

The following table gives the extracted first pass before these edits,
as the ECO stage's own report read it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Slow corner
     - Fast corner
   * - Setup WNS and TNS (ps)
     - -3.8 and -9.1
     - not recorded
   * - Hold WNS and TNS (ps)
     - -13.7 and -218.6
     - -8.7 and -64.6

After the edits 200,828 signal and clock nets were unrouted for the full
route.

4 Full route
============

The following table gives the router's passes on the whole design with
the ECO's edits, at twelve threads. Pass 7 is the first of the router's
stubborn passes.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pass
     - Markers after it
     - Time (minutes)
   * - 0
     - 44,450
     - 32.7
   * - 1
     - 5,353
     - 55.8
   * - 2
     - 2,959
     - about 28
   * - 3
     - 69
     - not recorded
   * - 4
     - 15
     - not recorded
   * - 5
     - 9
     - not recorded
   * - 6
     - 9
     - not recorded
   * - 7
     - 0
     - not recorded

The whole ECO stage, with its extraction, edits and passes, took 140
minutes, so passes 3 to 7 and the edits took about 23 minutes together. This is the
first route of the design that ends with no markers. Runs R4, R7 and R8
held the router to its first pass, and run R8's route with the router's
own limit stopped in its second pass.

5 Not done
==========

The machine that ran R9 was shut down during the final stage, so the
final extraction, fill, GDS, clock report, own checks and whole sign-off
of R9 were not made, and its routed timing was not read. Its databases
were lost with the machine. Run R10 repeats the flow from synthesis on
the same RTL, with the clock-leaf and port-register fixes of its own
record.

