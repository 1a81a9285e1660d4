# ============================================================================
# bus_plan.tcl  Stations, metal layers and slack of the long buses
# ============================================================================

if {![info exists ::env(BUS_DB)]} { utl::error FLW 70 "BUS_DB is not set" }
set bus_db [file normalize $::env(BUS_DB)]
if {![file isfile $bus_db]} { utl::error FLW 71 "database $bus_db does not exist" }

set bus_corner slow
if {[info exists ::env(BUS_CORNER)] && $::env(BUS_CORNER) ne ""} { set bus_corner $::env(BUS_CORNER) }
if {$bus_corner ni {slow fast}} { utl::error FLW 72 "BUS_CORNER must be slow or fast, not '$bus_corner'" }

set bus_spef ""
if {[info exists ::env(BUS_SPEF)] && $::env(BUS_SPEF) ne ""} {
  set bus_spef [file normalize $::env(BUS_SPEF)]
  if {![file isfile $bus_spef]} { utl::error FLW 73 "parasitics $bus_spef do not exist" }
}

# ----------------------------------------------------------------------------
# Stations
# ----------------------------------------------------------------------------

# Each station is a bank of registers (or one macro) named as in the RTL, with
# the netlist patterns that find its cells, or ports after "port:". Every
# pattern must match.
set bus_stations {
  u_blend.stash_*                      {u_blend.stash_*}
  u_mem.stash_q_*                      {u_mem.stash_q_*}
  u_mem.g_rec.u_bank.wdata_q           {u_mem.g_rec*.u_bank.wdata_q* u_mem.g_rec*.u_bank.addr_q*
                                        u_mem.g_rec*.u_bank.ce_q* u_mem.g_rec*.u_bank.we_q*}
  u_mem.g_rec.u_bank.u_sram            {u_mem.g_rec*.u_bank.u_sram.u_ram}
  u_mem.g_org.u_bank.cap_data          {u_mem.g_org*.u_bank.cap_data*}
  u_recon.u_org_fifo.store             {u_recon.u_org_fifo.store*}
  u_recon.j_org                        {u_recon.j_org*}
  u_recon.a_org                        {u_recon.a_org*}
  u_recon.ssd_*                        {u_recon.ssd_ptr* u_recon.ssd_word_q* u_recon.ssd_out_q*}
  u_mem.u_ssd_queue                    {u_mem.u_ssd_queue.*}
  u_mem.g_org.u_bank.addr_q            {u_mem.g_org*.u_bank.addr_q* u_mem.g_org*.u_bank.ce_q*
                                        u_mem.g_org*.u_bank.tag_q*}
  u_east.cmd_msg                       {u_east.cmd_msg*}
  u_seq.ctx_*                          {u_seq.ctx_* u_seq.slot_avail*}
  u_seq.st_*                           {u_seq.st_*}
  u_nbr.st_*                           {u_nbr.st_*}
  u_fe_read.start_*                    {u_fe_read.start_*}
  u_seq.cm_*                           {u_seq.cm_valid* u_seq.cm_cand*}
  u_nbr.cm_*                           {u_nbr.cm_* u_nbr.top_we_q* u_nbr.left_we_q*
                                        u_nbr.corner_row_we_q* u_nbr.corner_col_we_q*
                                        u_nbr.write_flag_q*}
  u_nbr.top_q                          {u_nbr.top_q* u_nbr.left_q* u_nbr.corner_q*}
  u_recon.rb_*                         {u_recon.rb_*}
  u_nbr.rb_*                           {u_nbr.rb_*}
  u_nbr.pend_*                         {u_nbr.pend_*}
  u_seq.bd_*                           {u_seq.bd_* u_seq.bh_*}
  u_nbr.bnd_*                          {u_nbr.bnd_* u_nbr.bd_q*}
  u_mem.g_rec.u_bank.cap_data          {u_mem.g_rec*.u_bank.cap_data*}
  u_mem.u_rod_fifo.store               {u_mem.u_rod_fifo.store*}
  u_east.rec_slice.entry               {u_east.rec_slice.entry*}
  me_n_*                               {port:me_n_valid port:me_n_data*}
  u_me_north.slice                     {u_me_north.slice.*}
  u_me_middle.slice                    {u_me_middle.slice.*}
  u_me_south.slice                     {u_me_south.slice.*}
  me_s_*                               {port:me_s_valid port:me_s_data*}
  u_fe_read.org_word_q                 {u_fe_read.org_word_q*}
  u_fe_read.fe_org_data                {u_fe_read.fe_org_data*}
  u_fe_read.mrg_word_q                 {u_fe_read.mrg_word_q*}
  u_fe_read.fe_mrg_data                {u_fe_read.fe_mrg_data*}
  u_recon.u_pred_fifo.store            {u_recon.u_pred_fifo.store*}
  u_nbr.u_line.rd_q                    {u_nbr.u_line.rd_q*}
  u_fwd.u_col.fetch_bank               {u_fwd.u_col.fetch_bank*}
  u_fwd.u_col.work_*                   {u_fwd.u_col.work_*}
  u_inv.u_row.gather                   {u_inv.u_row.gather[*}
  u_inv.u_row.line                     {u_inv.u_row.line[*}
  u_rate.group_data                    {u_rate.group_data*}
}

# Each macro's read data is captured at its pin edge before it travels.
foreach bank {0 1 2 3} {
  dict set bus_stations u_mem.g_org\[$bank\].u_bank.u_sram   [list u_mem.g_org\[$bank\].u_bank.u_sram.u_ram]
  dict set bus_stations u_mem.g_org\[$bank\].u_bank.cap_data [list u_mem.g_org\[$bank\].u_bank.cap_data*]
}
foreach bank {0 1} {
  dict set bus_stations u_mem.g_mrg\[$bank\].u_bank.u_sram   [list u_mem.g_mrg\[$bank\].u_bank.u_sram.u_ram]
  dict set bus_stations u_mem.g_mrg\[$bank\].u_bank.cap_data [list u_mem.g_mrg\[$bank\].u_bank.cap_data*]
  dict set bus_stations u_mem.g_rec\[$bank\].u_bank.u_sram   [list u_mem.g_rec\[$bank\].u_bank.u_sram.u_ram]
  dict set bus_stations u_mem.g_rec\[$bank\].u_bank.cap_data [list u_mem.g_rec\[$bank\].u_bank.cap_data*]
  dict set bus_stations u_fwd.g_bank\[$bank\].u_rf           [list u_fwd.g_bank\[$bank\].u_rf.u_regfile]
  dict set bus_stations u_inv.g_bank\[$bank\].u_rf           [list u_inv.g_bank\[$bank\].u_rf.u_regfile]
}
foreach bank {0 1 2} {
  dict set bus_stations u_nbr.g_line\[$bank\].u_sram        [list u_nbr.g_line\[$bank\].u_sram.u_macro]
}
foreach bank {low high} {
  dict set bus_stations u_rate.u_level_$bank                [list u_rate.u_level_$bank.u_ram]
}

# ----------------------------------------------------------------------------
# Buses
# ----------------------------------------------------------------------------

# Each hop runs from one station to the next along the data flow. A station
# that ends a hop carries on only with the registers that the hop reached.
set bus_list {
  stash      {{u_blend.stash_*              u_mem.stash_q_*}
              {u_mem.stash_q_*              u_mem.g_rec.u_bank.wdata_q}
              {u_mem.g_rec.u_bank.wdata_q   u_mem.g_rec.u_bank.u_sram}}
  reread     {{u_mem.g_org.u_bank.cap_data  u_recon.u_org_fifo.store}
              {u_recon.u_org_fifo.store     u_recon.j_org}
              {u_recon.j_org                u_recon.a_org}}
  reread_req {{u_recon.ssd_*                u_mem.u_ssd_queue}
              {u_mem.u_ssd_queue            u_mem.g_org.u_bank.addr_q}}
  desc       {{u_east.cmd_msg               u_seq.ctx_*}
              {u_seq.ctx_*                  u_seq.st_*}
              {u_seq.st_*                   u_nbr.st_*}
              {u_seq.st_*                   u_fe_read.start_*}}
  commit     {{u_east.cmd_msg               u_seq.cm_*}
              {u_seq.cm_*                   u_nbr.cm_*}
              {u_nbr.cm_*                   u_nbr.top_q}}
  boundary   {{u_recon.rb_*                 u_nbr.rb_*}
              {u_nbr.rb_*                   u_nbr.pend_*}
              {u_nbr.pend_*                 u_nbr.top_q}}
  bnd_other  {{u_east.cmd_msg               u_seq.bd_*}
              {u_seq.bd_*                   u_nbr.bnd_*}
              {u_nbr.bnd_*                  u_nbr.top_q}}
  readout    {{u_mem.g_rec.u_bank.cap_data  u_mem.u_rod_fifo.store}
              {u_mem.u_rod_fifo.store       u_east.rec_slice.entry}}
  me         {{me_n_*                       u_me_north.slice}
              {u_me_north.slice             u_me_middle.slice}
              {u_me_middle.slice            u_me_south.slice}
              {u_me_south.slice             me_s_*}}
}

foreach bank {0 1 2 3} {
  dict set bus_list org$bank [list \
    [list u_mem.g_org\[$bank\].u_bank.u_sram u_mem.g_org\[$bank\].u_bank.cap_data] \
    [list u_mem.g_org\[$bank\].u_bank.cap_data u_fe_read.org_word_q] \
    [list u_fe_read.org_word_q u_fe_read.fe_org_data]]
}
foreach bank {0 1} {
  dict set bus_list mrg$bank [list \
    [list u_mem.g_mrg\[$bank\].u_bank.u_sram u_mem.g_mrg\[$bank\].u_bank.cap_data] \
    [list u_mem.g_mrg\[$bank\].u_bank.cap_data u_fe_read.mrg_word_q] \
    [list u_fe_read.mrg_word_q u_fe_read.fe_mrg_data]]
}
foreach bank {0 1} {
  dict set bus_list rec$bank [list \
    [list u_mem.g_rec\[$bank\].u_bank.u_sram u_mem.g_rec\[$bank\].u_bank.cap_data] \
    [list u_mem.g_rec\[$bank\].u_bank.cap_data u_recon.u_pred_fifo.store]]
}
foreach bank {0 1 2} {
  dict set bus_list line$bank [list \
    [list u_nbr.g_line\[$bank\].u_sram u_nbr.u_line.rd_q] \
    [list u_nbr.u_line.rd_q u_nbr.top_q]]
}
foreach bank {0 1} {
  dict set bus_list fwd$bank [list \
    [list u_fwd.g_bank\[$bank\].u_rf u_fwd.u_col.fetch_bank] \
    [list u_fwd.u_col.fetch_bank u_fwd.u_col.work_*]]
  dict set bus_list inv$bank [list \
    [list u_inv.g_bank\[$bank\].u_rf u_inv.u_row.gather] \
    [list u_inv.u_row.gather u_inv.u_row.line]]
}
foreach bank {low high} {
  dict set bus_list level_$bank [list [list u_rate.u_level_$bank u_rate.group_data]]
}

if {[info exists ::env(BUS_ONLY)] && $::env(BUS_ONLY) ne ""} {
  foreach name $::env(BUS_ONLY) {
    if {![dict exists $bus_list $name]} { utl::error FLW 74 "BUS_ONLY names no bus '$name'" }
  }
  set bus_list [dict filter $bus_list script {name hops} { expr {$name in $::env(BUS_ONLY)} }]
}

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------

# The flow's own loader reads a stage by name from RESULTS_DIR, so that folder
# is pointed at the database given.
set ::env(RESULTS_DIR) [file dirname $bus_db]
if {![info exists ::env(REPORTS_DIR)]} {
  set ::env(REPORTS_DIR) [string map {/results/ /reports/} $::env(RESULTS_DIR)]
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
}
if {![info exists ::env(SDC_FILE)]} { set ::env(SDC_FILE) constraints/func.sdc }

# Paths are relative to the repository root. The port budgets follow the
# built tree only when this is set before the constraints are read.
set ::clock_tree_built 1
source flow/load.tcl
load_stage [file rootname [file tail $bus_db]]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set guided 1
    break
  }
}

if {$bus_spef ne ""} {
  read_spef -corner $bus_corner $bus_spef
  set parasitics "read from $bus_spef"
} elseif {$guided} {
  estimate_parasitics -global_routing
  set parasitics "estimated on the global route"
} else {
  utl::error FLW 75 "$bus_db holds no global route, so BUS_SPEF is needed"
}

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

set layers {M1 M2 M3 M4 M5 M6 M7}

# Wire length per layer in um of one net, from its routed wire or, where it
# has none, from its global-route guides. A guide covers one routing cell
# across its run, so its length is the long side less the short one. The
# detailed router writes each segment as a path of its own, so a wire with
# junctions or virtual wires is refused rather than decoded by guesswork.
set decoder [odb::dbWireDecoder]

proc net_layers {net} {
  global dbu decoder net_cache wire_nets guide_nets
  set name [$net getName]
  if {[info exists net_cache($name)]} { return $net_cache($name) }
  set lengths {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wire_nets
    $decoder begin $wire
    set previous {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH} {
        set previous {}
      } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        utl::error FLW 84 "wire of net $name has a junction, short or virtual wire"
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [$decoder getPoint]
        if {[llength $previous]} {
          set run [expr {abs([lindex $point 0] - [lindex $previous 0]) +
                         abs([lindex $point 1] - [lindex $previous 1])}]
          dict incr lengths [[$decoder getLayer] getName] $run
        }
        set previous $point
      }
    }
  } elseif {[llength [set guides [$net getGuides]]]} {
    incr guide_nets
    foreach guide $guides {
      set box [$guide getBox]
      set dx  [expr {[$box xMax] - [$box xMin]}]
      set dy  [expr {[$box yMax] - [$box yMin]}]
      dict incr lengths [[$guide getLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  } else {
    utl::error FLW 76 "net $name has neither a routed wire nor global-route guides"
  }
  set result {}
  dict for {layer length} $lengths { dict set result $layer [expr {double($length) / $dbu}] }
  set net_cache($name) $result
  return $result
}

# Centre of a pin in um.
proc pin_centre {pin} {
  global dbu
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    set box [[sta::sta_to_db_port [sta::sta_pin_to_port $pin]] getBBox]
  } else {
    set box [$iterm getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc mean_of {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Cell of a pin, or the port itself.
proc owner {name} {
  set slash [string last / $name]
  expr {$slash < 0 ? $name : [string range $name 0 $slash-1]}
}

# Root clock gates of a set of cells, found by walking each clock pin's net
# up through tree buffers and the synthesized enable gates.
proc root_gates {cells} {
  global gate_cache port_names
  set gates {}
  foreach cell $cells {
    if {[dict exists $port_names [get_full_name $cell]]} {
      dict set gates port 1
      continue
    }
    set clock_pin ""
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        set clock_pin $pin
        break
      }
    }
    if {$clock_pin eq ""} { utl::error FLW 81 "[get_full_name $cell] has no clock pin" }
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    set start [$net getName]
    if {![info exists gate_cache($start)]} {
      set gate ""
      for {set depth 0} {$depth < 64 && $gate eq ""} {incr depth} {
        if {[llength [$net getBTerms]]} {
          set gate [[lindex [$net getBTerms] 0] getName]
          break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { utl::error FLW 82 "clock net $start has no driver" }
        set inst [$driver getInst]
        if {[regexp {^(g_[a-z]+)\.} [$inst getName] -> gate]} break
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
      }
      if {$gate eq ""} { utl::error FLW 83 "clock net $start reaches no root gate" }
      set gate_cache($start) $gate
    }
    dict set gates $gate_cache($start) 1
  }
  join [lsort [dict keys $gates]] +
}

set port_names {}

proc station_cells {label} {
  global bus_stations port_names
  if {![dict exists $bus_stations $label]} { utl::error FLW 77 "no station is named $label" }
  set cells {}
  foreach pattern [dict get $bus_stations $label] {
    if {[string match port:* $pattern]} {
      set found [get_ports -quiet [string range $pattern 5 end]]
      foreach port $found { dict set port_names [get_full_name $port] 1 }
    } else {
      set found [get_cells -quiet $pattern]
    }
    if {![llength $found]} { utl::error FLW 78 "station $label is missing from the netlist: nothing matches $pattern" }
    lappend cells {*}$found
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Hops
# ----------------------------------------------------------------------------

set wire_nets  0
set guide_nets 0
set rows {}

dict for {bus hops} $bus_list {
  set reached {}
  foreach hop $hops {
    lassign $hop from to
    if {[dict exists $reached $from]} {
      set from_cells [dict get $reached $from]
    } else {
      set from_cells [station_cells $from]
    }
    set to_cells [station_cells $to]
    set from_names {}
    foreach cell $from_cells { dict set from_names [get_full_name $cell] 1 }

    set ends [find_timing_paths -from $from_cells -to $to_cells -corner $bus_corner -path_delay max \
                -group_path_count 1000000 -endpoint_path_count 1]

    # Scan inputs are timed in function too, so a chain that runs from one
    # station into the next is left out.
    set worst    ""
    set end_pins {}
    set end_cells {}
    foreach path_end $ends {
      set pin  [$path_end pin]
      set name [get_full_name $pin]
      if {[regexp {/(SI|SE)$} $name]} continue
      set slack [expr {1e12 * [$path_end slack]}]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      dict set end_pins $name $pin
      dict set end_cells [owner $name] 1
    }
    if {$worst eq ""} { utl::error FLW 79 "$bus: no timed path from $from to $to" }

    set reached_cells {}
    foreach cell $to_cells {
      if {[dict exists $end_cells [get_full_name $cell]]} { lappend reached_cells $cell }
    }
    dict set reached $to $reached_cells

    # The hop's nets are those of the pins that lie both in the fan-out of the
    # first station and in the fan-in of the endpoints reached.
    set forward {}
    set outputs {}
    set from_insts {}
    foreach cell $from_cells {
      if {[dict exists $port_names [get_full_name $cell]]} {
        lappend outputs $cell
      } else {
        lappend from_insts $cell
      }
    }
    if {[llength $from_insts]} {
      lappend outputs {*}[get_pins -of_objects $from_insts -filter "direction == output"]
    }
    foreach pin [get_fanout -from $outputs -flat -trace_arcs enabled] {
      dict set forward [get_full_name $pin] 1
    }
    set nets {}
    set start_pins {}
    foreach pin [get_fanin -to [dict values $end_pins] -flat -trace_arcs enabled] {
      set name [get_full_name $pin]
      if {![dict exists $forward $name]} continue
      if {[dict exists $from_names [owner $name]] &&
          ([sta::pin_direction $pin] eq "output" || [dict exists $port_names $name])} {
        dict set start_pins $name $pin
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
    if {![dict size $start_pins]} { utl::error FLW 80 "$bus: no pin of $from leads to $to" }

    set from_points {}
    dict for {name pin} $start_pins { lappend from_points [pin_centre $pin] }
    set to_points {}
    dict for {name pin} $end_pins { lappend to_points [pin_centre $pin] }
    lassign [mean_of $from_points] from_x from_y
    lassign [mean_of $to_points] to_x to_y

    set gates "[root_gates $from_cells]>[root_gates $reached_cells]"

    set per_layer {}
    dict for {name net} $nets {
      dict for {layer length} [net_layers $net] {
        if {![dict exists $per_layer $layer]} { dict set per_layer $layer 0.0 }
        dict set per_layer $layer [expr {[dict get $per_layer $layer] + $length}]
      }
    }
    set total [tcl::mathop::+ 0.0 {*}[dict values $per_layer]]
    set shares {}
    foreach layer $layers {
      if {$total > 0 && [dict exists $per_layer $layer]} {
        lappend shares [format %3.0f [expr {100.0 * [dict get $per_layer $layer] / $total}]]
      } elseif {$total > 0} {
        lappend shares "  0"
      } else {
        lappend shares "  -"
      }
    }

    lappend rows [list $bus $from $to $gates $from_x $from_y $to_x $to_y \
                    [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}] $shares $total \
                    [dict size $nets] [dict size $end_pins] $worst]
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Bus plan of $bus_db, corner $bus_corner, parasitics $parasitics"
lappend lines [format "Worst setup slack of the design at this corner %.1f ps" \
  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $bus_corner] max]}]]
lappend lines "Locations and lengths in um, layers in percent of the hop's wire, setup slack in ps"
lappend lines ""
lappend lines [format "%-10s %-36s %-36s %-15s %7s %6s %7s %6s %7s %s %8s %6s %6s %7s" \
  bus from to gates from_x from_y to_x to_y length [join [lmap layer $layers {format %3s $layer}] " "] \
  wire nets ends slack]
foreach row $rows {
  lassign $row bus from to gates from_x from_y to_x to_y length shares total nets ends worst
  lappend lines [format "%-10s %-36s %-36s %-15s %7.1f %6.1f %7.1f %6.1f %7.1f %s %8.0f %6d %6d %7.1f" \
    $bus $from $to $gates $from_x $from_y $to_x $to_y $length [join $shares " "] $total $nets $ends $worst]
}
lappend lines ""
lappend lines "Layers from routed wires on $wire_nets nets and from global-route guides on $guide_nets nets."
lappend lines "A hop whose wire stays inside one routing cell shows '-' for its layers."

set report_file [file join $::env(REPORTS_DIR) bus_plan_$bus_corner.txt]
set report [open $report_file w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
