# ============================================================================
# 5_1_grt.tcl  Global route, repair on routed parasitics, antennas
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_stage 4_3_cts_repair {estimate_parasitics -placement}
source flow/backend.tcl

# Signals on M2 to M7 and the tree from M4 up. M8 and M9 carry the grid.
set_routing_layers -signal M2-M7 -clock M4-M7
# M2 and M3 are kept emptier than the layers above. In run R1, with 0.25
# on every layer, the global route filled M2 to 42% and M3 to 40%, and the
# detailed router's first pass left 54,334 markers, 38,000 of them on M2.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25

# ----------------------------------------------------------------------------
# Registers on upper tree nets
# ----------------------------------------------------------------------------

# The leaf split leaves alone a net of the tree's upper levels that drives
# registers beside its buffers. On such a net of runs R10 and R11
# (clknet_2_2_0_clk_mem_regs, 99 um by 21 um) u_recon.order_q[7][1] had a
# clock-pin slew of 65.2 ps at the typical corner against 60 ps. Registers
# there over 62 ps at the slow corner get a BUFx4 of their own beside them.
proc buffer_far_clock_sinks {prefix limit} {
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set buffers 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && [regexp {^BUF} [[[$other getInst] getMaster] getName]]} { incr buffers }
    }
    if {!$buffers} continue
    dict lappend groups [$net getName] $pin
  }
  set inserted 0
  dict for {name loads} $groups {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
      -buffer_name ${prefix}_clock_sink_$inserted -net_name ${prefix}_clock_sink_net_$inserted
    incr inserted
  }
  utl::info FLW 58 "$inserted register groups on upper tree nets over $limit ps given a buffer of their own"
  return $inserted
}

set_propagated_clock [all_clocks]
detailed_placement
buffer_far_clock_sinks grt 62.0
detailed_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Without -allow_congestion the router stops on any overflow.
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corners "5_1_grt routed"

# The port-register branches again, now on routed clock wires rather
# than the tree's M5 estimate. The placer places each new buffer as it is
# inserted, and needs its rows set up by one legalization first.
source flow/clock_leaves.tcl
source flow/port_balance.tcl
detailed_placement
balance_port_branches grt 15.0 6 {estimate_parasitics -global_routing} 0
balance_port_registers grt 25.0 2 {estimate_parasitics -global_routing}

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

# Slew and capacitance keep a fifth in hand for the extracted wires. In
# run R7 the plain limits left 197 slew misses after extraction, most on
# hold buffers and the wires behind them.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
source flow/useful_skew.tcl
delay_early_leaves grt
report_corners "5_1_grt useful skew"

# Setup first, then hold, then setup again. In run R2 a single hold pass
# with a 10 ps margin put a second HB4xp67 on input paths a few ps short of
# it, which cost them up to 250 ps at the slow corner. The last setup pass
# can size such cells down, since the HB cells are free here. Run R4 lost
# 37 ps of hold from this stage's estimate to the extracted layout, but a
# margin of 30 ps kept run R5's hold pass at 18,311 endpoints for over two
# hours, so the rest is left to the ECO on the routed database.
unset_dont_use [get_lib_cells {*/HB*x*}]
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold  -hold_margin 5 -max_buffer_percent 40 -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
set_dont_use [get_lib_cells {*/HB*x*}]
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# ASAP7's technology LEF states no antenna rules, so this normally finds
# nothing. It stays for a kit update that adds them.
if {[check_antennas -report_file $reports/grt_antennas.log]} {
  repair_antennas -iterations 5
  check_placement -verbose
}

check_placement -verbose
estimate_parasitics -global_routing
report_corners "5_1_grt repaired"

save_stage 5_1_grt
