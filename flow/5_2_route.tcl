# ============================================================================
# 5_2_route.tcl  Detailed route to the end, antennas
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_stage 5_1_grt
source flow/backend.tcl

if {![grt::have_routes]} { utl::error FLW 50 "5_1_grt holds no global routes" }

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7

set route_args [list \
  -output_drc           $reports/5_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1]

# The router runs its whole search and repair here, once. Runs R8 to R11
# routed a first pass, put the hold cells in on it and then routed the
# whole design again, which cost two routes (81 and 321 minutes in run R10
# and R11) and did not fit one working day. ROUTE_END_ITER, the number of
# the router's last pass counted from 0, can still stop it early.
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : ""}]
if {$end_iter ne ""} { lappend route_args -droute_end_iter $end_iter }
utl::info FLW 53 "router pass limit [expr {$end_iter eq {} ? {default} : $end_iter}]"

detailed_route {*}$route_args

# Rerouted nets can break antenna rules again, so repair and route until
# the check is clean or the rounds are spent.
set antenna_rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 3}]
set round 0
while {[check_antennas -report_file $reports/drt_antennas.log] && $round < $antenna_rounds} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}

if {![design_is_routed]} { utl::error FLW 51 "unrouted nets remain" }

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# The router's own count. Its report file holds at most 10,000 markers of
# each type, so in run R4 it gave 33,433 of 44,486.
set markers [detailed_route_num_drvs]
set summary [open $reports/backend_timing.txt a]
puts $summary [format "%-24s router markers %d after pass %s, antenna rounds %d" \
  "5_2_route" $markers [expr {$end_iter eq {} ? {last} : $end_iter}] $round]
close $summary
utl::info FLW 52 "router markers $markers"

save_stage 5_2_route
