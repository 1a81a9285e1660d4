=====================================
ciip_eval Run Table
=====================================

Every run that decided something is listed in the following table, with
its record. Timing is at the slow corner (setup) and the fast corner (hold)
with placement-estimated wires and ideal clocks, except in runs C1, R1 to R15 and E1 to E3, which have a built tree and, in R1, R2,
R3, R5, R12, R14 and E1, wires from the global route. Runs R4, R7 and R8 are timed on
the extracted layout at both corners, runs R9 and R10 on the extracted
first routing pass before the ECO, runs R11 to R15, E2 and E3 on the extracted full route, and run R6 after the tree with
estimated wires. Area is the placed standard-cell and macro area.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 10 12 9 9 8 10 8

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - before 82819b4
     - detailed placement
     - -279
     - -1,122,076
     - -15
     - not routed
     - not routed
     - 39,044
     - First Synthesis of the Full RTL, First Placement of the Full RTL
   * - P2
     - 9cc4be6
     - detailed placement
     - -124
     - -152,723
     - -13
     - not routed
     - not routed
     - 40,862
     - Second Placement After RTL Pipelining
   * - P3
     - 0bac0ed
     - detailed placement
     - -102
     - -100,107
     - -15
     - not routed
     - not routed
     - 40,722
     - Third Placement After the Second Round
   * - P4
     - 5a5959d
     - detailed placement
     - -28
     - -66
     - -15
     - not routed
     - not routed
     - 40,906
     - Fourth Placement After the Third Round
   * - R1
     - 0bac0ed (P3 database)
     - global route and repair
     - -175
     - -272,047
     - -1
     - 0
     - 54,334 after the first of the router's passes, stopped
     - 43,986
     - First Pass Through the Back End
   * - R2
     - 5a5959d (P4 database)
     - global route and repair
     - -129
     - -6,497
     - +10
     - 0
     - not routed
     - 44,242
     - Frozen RTL Through Global Route
   * - R3
     - 5a5959d (clean rebuild)
     - global route and repair, detailed route stopped in its second pass
     - -60
     - -1,392
     - +5
     - 0
     - 44,486 after the router's first pass, not saved
     - not recorded
     - Frozen RTL Rebuilt Into Detailed Routing
   * - R4
     - 5a5959d (R3 database)
     - detailed route (one pass), fill, extraction, GDS, whole sign-off run cut off
     - -31
     - -226
     - -31 slow, -25 fast
     - 0
     - 44,486 after the router's one pass
     - 44,568
     - First Routed Database, GDS and Sign-off Run
   * - R5
     - f6cd0c6 (clean rebuild)
     - global route, stopped in its hold pass
     - -102
     - -29,449
     - -56
     - not reached
     - not routed
     - not recorded
     - Fifth Pass With the Flow Fixes of Run R4
   * - R6
     - f6cd0c6 (synthesis of S3)
     - clock tree and repair
     - -82
     - -16,431
     - -39
     - not routed
     - not routed
     - not recorded
     - Fifth Pass With the Flow Fixes of Run R4
   * - R7
     - f6cd0c6 (clean rebuild, synthesis of S4)
     - detailed route (one pass), fill, extraction, GDS, whole sign-off run
     - -66
     - -2,169
     - -7 slow, -20 fast
     - 0
     - 45,476 after the router's one pass
     - 45,110
     - Seventh Pass, Routed Database and Whole Sign-off
   * - R8
     - c89ffe7 (clean rebuild)
     - detailed route (one pass), fill, extraction, GDS; a route with the router's own limit stopped in its second pass
     - -4
     - -9
     - -14 slow, -9 fast
     - 0
     - 44,696 after the router's one pass
     - 44,968
     - Eighth Pass, Fixes From the Sign-off of Run R7
   * - R9
     - c89ffe7 (R8 database)
     - ECO and full detailed route, stopped in the final stage by the machine's shutdown
     - -4
     - -9
     - -14 slow, -9 fast
     - 0
     - 0 after the full route
     - not recorded
     - Ninth Pass, Hold ECO Before the Full Route
   * - R10
     - c89ffe7 (clean rebuild)
     - first detailed routing pass and ECO, full route stopped at 50% of its first pass
     - -2
     - -2
     - -24 slow, -21 fast
     - 0
     - 44,251 after the router's first pass
     - not recorded
     - Tenth Pass, Clock Leaves and the Full Route
   * - R11
     - c89ffe7 (R10 databases)
     - ECO on R10's first pass, full route, final stage and GDS
     - +2
     - 0
     - -2 (fast)
     - 0
     - 0 after the full route, in seven passes
     - 45,003
     - Eleventh Pass, Full Route of the Tenth Pass
   * - R12
     - c89ffe7
     - full route, ECO edits not routed, final stage and GDS of the variant route_only
     - +11
     - 0
     - -15 (fast)
     - 0
     - 0 after the full route, in seven passes
     - 44,975
     - Twelfth Pass, Port Registers at the Mean Arrival
   * - R13
     - c89ffe7 (R12 route)
     - ECO stage with the router's patches kept, its incremental route stopped in the second pass; final stage, GDS and whole sign-off of the variant route_only
     - +11
     - 0
     - -15 (fast)
     - 0
     - 0 from the route, sign-off drc passes
     - 44,975
     - Thirteenth Pass, ECO on the Routed Database
   * - R14
     - 73d5710
     - full route, ECO edits routed around the held wiring, final stage and GDS of the 2:1 die; sign-off clocks, slack and electrical on the variant route_only
     - -3
     - -3
     - -7 (fast)
     - 0
     - 0 from the route and the ECO route
     - 45,075
     - Fourteenth Pass, New Layout After RTL and Outline Fixes
   * - R15a
     - 80b832a
     - tree with port registers moved up, global route; stopped in the route stage
     - +2 (global route)
     - 0
     - +1 (slow)
     - 0
     - not routed
     - not recorded
     - Fifteenth Pass, APB Reset Fix, Useful Skew and ECO Passes
   * - R15
     - 80b832a
     - full route, two ECO passes, final stage, GDS and a whole sign-off run, open on size, slack, clocks and electrical
     - +2
     - 0
     - -4 (fast)
     - 0
     - 0 from the route and the ECO route, sign-off drc passes
     - 45,133
     - Fifteenth Pass, APB Reset Fix, Useful Skew and ECO Passes
   * - E2
     - 73d5710 (R14 ECO database)
     - two ECO passes and the final stage; sign-off slack and electrical pass
     - +8
     - 0
     - +4 (fast)
     - not rerouted
     - 0 from the ECO route
     - not recorded
     - Fifteenth Pass, APB Reset Fix, Useful Skew and ECO Passes
   * - E3
     - 73d5710 (R14 ECO database)
     - ECO passes with port register moves, stopped in the second pass's route
     - -3 (before the second pass)
     - -3
     - +4 (fast)
     - not rerouted
     - 0 from the first pass's ECO route
     - not recorded
     - Fifteenth Pass, APB Reset Fix, Useful Skew and ECO Passes
   * - S1 to S4
     - f6cd0c6
     - synthesis, rtl check only
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 38,500 in S4 (synthesis)
     - Synthesis Trials Against the RTL Check
   * - E1
     - 5a5959d (R2 database)
     - global route, leaf clock buffers and repair, not rerouted
     - -37
     - -1,012
     - +5
     - not rerouted
     - not routed
     - not recorded
     - Useful Skew and Repair Order Trial
   * - C1
     - before 82819b4 (P1 database)
     - clock tree and repair
     - -238
     - -845,593
     - -20
     - not routed
     - not routed
     - not recorded
     - Clock Tree Trial on the First Placement

The checks of the flow were each seen to fail on a broken input, as the
record Flow Checks on Bad Inputs gives, and the own checks of the back end
as the record Own Checks of the Back End gives.
