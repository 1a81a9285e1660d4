# ============================================================================
# 5_2_route.tcl  Detailed route, first pass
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
  -output_maze          $results/maze.log \
  -drc_report_iter_step 5 \
  -verbose              1]

# The first pass only, by default. The hold cells of the ECO stage go in
# on this layout, and the ECO stage's router then runs the search and
# repair once, for the new cells and the first pass's markers together.
# ROUTE_END_ITER is the number of the router's last pass, counted from 0.
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 0}]
if {$end_iter ne ""} { lappend route_args -droute_end_iter $end_iter }
utl::info FLW 53 "router pass limit [expr {$end_iter eq {} ? {default} : $end_iter}]"

detailed_route {*}$route_args

if {![design_is_routed]} { utl::error FLW 51 "unrouted nets remain" }

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# The router's own count. Its report file holds at most 10,000 markers of
# each type, so in run R4 it gave 33,433 of 44,486.
set markers [detailed_route_num_drvs]
set summary [open $reports/backend_timing.txt a]
puts $summary [format "%-24s router markers %d after pass %s" "5_2_route" $markers $end_iter]
close $summary
utl::info FLW 52 "router markers $markers"

save_stage 5_2_route
