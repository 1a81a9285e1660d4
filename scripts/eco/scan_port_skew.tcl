# ============================================================================
# scan_port_skew.tcl  ECO delay buffers at early scan port registers
# ============================================================================

# Part of the ECO stage (flow/5_3_eco.tcl) from commit edec927 to commit
# 1778196, after global_route -start_incremental, and run there. The tree
# stage now balances the scan chain ends with the other port registers,
# and on run R14 this found no register to delay, so the flow no longer
# runs it.

# Sign-off counts the registers at scan_in and scan_out among the port
# registers, and holds them within 47.15 ps of the mean of all registers.
# On run R12 route_only four chain ends lay up to 60.1 ps ahead of the mean at the slow corner.
# Each one more than 25 ps ahead gets a BUFx4 at its clock pin for about
# each 30 ps, up to three.
source flow/port_balance.tcl
lassign [clock_arrivals] mean latencies
set scan_pins {}
foreach port [get_ports {scan_in* scan_out*}] {
  if {[get_property $port direction] eq "input"} {
    set found [get_fanout -from $port -flat -endpoints_only -trace_arcs enabled]
  } else {
    set found [get_fanin -to $port -flat -startpoints_only -trace_arcs enabled]
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects [get_pins -quiet $found]]] {
    if {[get_property $pin is_register_clock]} { dict set scan_pins [get_full_name $pin] 1 }
  }
}
set scan_buffers 0
foreach name [dict keys $scan_pins] {
  if {![dict exists $latencies $name]} continue
  set short [expr {$mean - [dict get $latencies $name]}]
  if {$short <= 25.0} continue
  set count [expr {max(1, min(3, round($short / 30.0)))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name] \
      -buffer_name eco_scan_skew_$scan_buffers -net_name eco_scan_skew_net_$scan_buffers
    incr scan_buffers
  }
}
utl::info FLW 91 [format "%d scan port registers, mean of all registers %.1f ps, %d delay buffers" \
  [dict size $scan_pins] $mean $scan_buffers]
