# ============================================================================
# 5_3_eco.tcl  Hold and slew ECO, then the full route
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_stage 5_2_route
source flow/backend.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The misses are found on the extracted wires, as sign-off sees them. In
# run R7 the global route's estimate showed hold at +4.7 ps where the
# extracted layout had -20.4 ps at the fast corner, on 34 endpoints.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_3_eco_routed.spef
file delete -force [$block getName].totCap
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_3_eco_routed.spef
}
set_propagated_clock [all_clocks]
report_corners "5_3_eco routed"

# ----------------------------------------------------------------------------
# Hold delay cells at the failing endpoints
# ----------------------------------------------------------------------------

# Each endpoint under the margin at either corner gets one delay cell
# ahead of its pin per round, sized to the shortfall, and only where its
# setup slack can pay about three times the fast delay. The new wires are
# short and carry no parasitics until the next extraction.
set hold_margin  5.0
set setup_reserve 30.0
set delay_cells  {{25.0 HB4xp67_ASAP7_75t_R} {12.0 HB2xp67_ASAP7_75t_R} {0.0 HB1xp67_ASAP7_75t_R}}

proc pin_setup_slack {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} { return 1e9 }
  return $slack
}

# The global route follows the edits and guides the new nets.
global_route -start_incremental

# Slew and capacitance on the extracted wires. In run R8 the extracted
# one-pass layout had 11 slew misses up to 364.5 ps that the global route's
# estimate, with its 20% margin, did not show.
repair_design -slew_margin 10 -cap_margin 10
report_check_types -max_slew -max_capacitance -violators

set inserted 0
set refused  0
for {set round 0} {$round < 4} {incr round} {
  set misses [find_timing_paths -path_delay min -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $hold_margin]
  utl::info FLW 95 "round $round, [llength $misses] endpoints under $hold_margin ps of hold"
  if {![llength $misses]} break
  # Path objects die with the next timing query, so they are read first.
  set ends {}
  foreach path $misses {
    lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  set edits {}
  foreach {name slack} $ends {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set short [expr {$hold_margin - $slack}]
    foreach entry $delay_cells {
      lassign $entry floor cell
      if {$short > $floor} break
    }
    if {[pin_setup_slack $pin] < $setup_reserve + 3.0 * $short} {
      incr refused
      continue
    }
    lappend edits $name $cell
  }
  if {![llength $edits]} break
  foreach {name cell} $edits {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
      -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
    incr inserted
  }
}
utl::info FLW 96 "$inserted hold delay cells inserted, $refused endpoint rounds refused for setup"

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# ----------------------------------------------------------------------------
# Full route with the edits
# ----------------------------------------------------------------------------

# Every signal wire goes, and the router runs its whole search and repair
# from the guides, which the incremental global route has updated for the
# new nets. An incremental detailed route that keeps the first pass's wires
# needed over 64 GB in run R9 (48 GB of memory and 16 GB of swap at 10% of
# its first pass) and stopped on pins without an access point (DRT-1231)
# where the legalizer had moved cells under other nets' wires.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr destroyed
}
utl::info FLW 92 "$destroyed nets unrouted for the full route"

set route_args [list -output_drc $reports/5_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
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

if {![design_is_routed]} { utl::error FLW 93 "unrouted nets remain after the ECO" }

set markers [detailed_route_num_drvs]
set summary [open $reports/backend_timing.txt a]
puts $summary [format "%-24s hold cells %d, router markers %d, antenna rounds %d" "5_3_eco" $inserted $markers $round]
close $summary

save_stage 5_3_eco
