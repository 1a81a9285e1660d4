# ============================================================================
# 5_3_eco.tcl  Timing ECO on the routed database
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_stage 5_2_route
source flow/backend.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The edits are judged on the global route's parasitics, since the
# resizer's incremental updates need that source and cannot start from
# extracted nets.
estimate_parasitics -global_routing
set_propagated_clock [all_clocks]
report_corners "5_3_eco routed"

# ----------------------------------------------------------------------------
# Snapshot of the placed cells
# ----------------------------------------------------------------------------

# Each cell's master, origin, orientation and signal nets. After the edits,
# every net of a cell that is new, gone, resized or moved loses its wires
# and is routed again.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend nets [$net getName] }
  }
  return $nets
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [cell_state $inst] [signal_nets $inst]]
}

# ----------------------------------------------------------------------------
# Useful skew at the leaves
# ----------------------------------------------------------------------------

source flow/useful_skew.tcl
delay_early_leaves eco
report_corners "5_3_eco useful skew"

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

unset_dont_use [get_lib_cells {*/HB*x*}]
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold  -hold_margin 5 -max_buffer_percent 40 -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
set_dont_use [get_lib_cells {*/HB*x*}]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------

set dirty {}
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend dirty {*}[lindex $state 1]
  } elseif {[cell_state $inst] ne [lindex $state 0]} {
    lappend dirty {*}[lindex $state 1] {*}[signal_nets $inst]
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend dirty {*}[signal_nets $inst] }
}
set destroyed 0
foreach name [lsort -unique $dirty] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 92 "$destroyed nets unrouted for the ECO"

detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1

if {![design_is_routed]} { utl::error FLW 93 "unrouted nets remain after the ECO" }

save_stage 5_3_eco

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_3_eco.spef
file delete -force [$block getName].totCap
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_3_eco.spef
}
report_corners "5_3_eco rerouted"
