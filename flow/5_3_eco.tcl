# ============================================================================
# 5_3_eco.tcl  Slew and hold ECO on the routed database
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
source flow/extract.tcl
load_stage 5_2_route {routed_parasitics 5_2_route 5_3_eco_routed}
source flow/backend.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# The misses are found on the extracted wires, as sign-off sees them. In
# run R7 the global route's estimate showed hold at +4.7 ps where the
# extracted layout had -20.4 ps at the fast corner, on 34 endpoints.
set_propagated_clock [all_clocks]
report_corners "5_3_eco routed"

# ECO_EDITS=0 saves the routed database unchanged, for a variant that
# takes the route to the final stage without edits.
if {[info exists ::env(ECO_EDITS)] && !$::env(ECO_EDITS)} {
  set summary [open $reports/backend_timing.txt a]
  puts $summary [format "%-24s no edits (ECO_EDITS=0)" "5_3_eco"]
  close $summary
  save_stage 5_3_eco
  exit
}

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

set route_args [list -output_drc $reports/5_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]

# Nets of the instance or pin that a router error names, so that a pin
# without an access point (DRT-1231) on an untouched net can be unrouted
# and the incremental route tried again.
proc named_nets {block message} {
  set nets {}
  foreach token [regexp -all -inline {[^\s(){}\[\],]+} $message] {
    set inst [$block findInst $token]
    if {$inst eq "NULL" && [string first / $token] > 0} {
      set inst [$block findInst [string range $token 0 [expr {[string last / $token] - 1}]]]
    }
    if {$inst eq "NULL"} {
      set net [$block findNet $token]
      if {$net ne "NULL"} { dict set nets [$net getName] $net }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Late port registers
# ----------------------------------------------------------------------------

# Sign-off holds every port register within 5% of the period (47.15 ps)
# of the mean clock arrival of all registers. A port register more than
# late_margin ps behind that mean at the slow corner moves up past the
# buffer that drives its clock pin, onto the buffer's input net, where a
# pin of that net lies within reach um and the estimate keeps it within
# late_margin of the mean. Every buffer keeps at least its least late
# sink, so that none is left without loads. The tree stage's estimate does
# not show these registers (run R14, +50.6 ps there against +64.0 ps on
# the extracted route).
source flow/port_balance.tcl

proc lift_late_port_registers {late_margin reach} {
  lassign [clock_arrivals] target latencies
  set candidates {}
  set skipped 0
  dict for {pin iterm} [port_clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $latencies $name]} continue
    set late [expr {[dict get $latencies $name] - $target}]
    if {$late <= $late_margin} continue
    set net    [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      incr skipped
      continue
    }
    set input    [[$driver getInst] findITerm A]
    set upstream [$input getNet]
    lassign [$iterm getAvgXY] found x y
    set nearest 1e9
    foreach other [$upstream getITerms] {
      lassign [$other getAvgXY] found ox oy
      set nearest [expr {min($nearest, (abs($ox - $x) + abs($oy - $y)) / 1000.0)}]
    }
    set arrival_pin   [get_property $pin arrival_max_rise]
    set arrival_input [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]
    # About 0.3 ps a micron of added clock wire at the slow corner.
    set estimate [expr {$late - ($arrival_pin - $arrival_input) + 0.3 * $nearest}]
    if {$nearest > $reach || $estimate < -$late_margin || $estimate >= $late} {
      incr skipped
      continue
    }
    dict lappend candidates [$net getName] [list $late $iterm $upstream $name $estimate [[$driver getInst] getName]]
  }
  set block [ord::get_db_block]
  set lifted 0
  set nets {}
  dict for {name entries} $candidates {
    set net [$block findNet $name]
    set sinks [expr {[$net getITermCount] - 1}]
    set entries [lsort -real -decreasing -index 0 $entries]
    if {[llength $entries] >= $sinks} {
      set entries [lrange $entries 0 end-1]
      incr skipped
    }
    foreach entry $entries {
      lassign $entry late iterm upstream pin_name estimate buffer
      utl::info FLW 116 [format "%s %.1f ps late, moved up past %s, estimate %.1f ps" $pin_name $late $buffer $estimate]
      dict set nets $name 1
      dict set nets [$upstream getName] 1
      $iterm disconnect
      $iterm connect $upstream
      incr lifted
    }
  }
  utl::info FLW 117 "$lifted late port registers moved up, $skipped left"
  return [list $lifted [dict keys $nets]]
}

# A second pass starts from a fresh extraction of the first pass's route.
# On run R14 the one pass left setup at -2.6 ps, hold at -7.2 ps at the
# fast corner and three slew misses at hold cell inputs, where the ECO
# route had moved a 177 um net from M6 to M2 and M4. The own final
# extraction read the same figures as sign-off.
set passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 2}]
for {set pass 0} {$pass < $passes} {incr pass} {
  if {$pass > 0} {
    save_stage 5_3_eco_pass$pass
    routed_parasitics 5_3_eco_pass$pass 5_3_eco_pass${pass}_routed
    report_corners "5_3_eco pass $pass"
    set setup_misses 0
    set hold_misses  0
    foreach corner {slow fast} {
      set scene [sta::find_scene $corner]
      if {[sta::worst_slack_scene $scene max] < 0} { incr setup_misses }
      if {[sta::worst_slack_scene $scene min] < 0} { incr hold_misses }
    }
    set slew_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    lassign [clock_arrivals] target latencies
    set port_misses 0
    dict for {pin iterm} [port_clock_pins] {
      set name [get_full_name $pin]
      if {[dict exists $latencies $name] && abs([dict get $latencies $name] - $target) > 47.15} { incr port_misses }
    }
    utl::info FLW 115 "pass $pass starts with setup misses at $setup_misses corners, hold misses at $hold_misses corners, $slew_misses slew and capacitance misses, $port_misses port registers over 47.15 ps"
    if {!$setup_misses && !$hold_misses && !$slew_misses && !$port_misses} break
  }

  # Placement and master of every cell before the edits, so that the nets
  # of new, resized and moved cells can be found afterwards.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }

  # The global route follows the edits and guides the new nets.
  global_route -start_incremental

  lassign [lift_late_port_registers 30.0 20.0] lifted lifted_nets


  # Slew and capacitance on the extracted wires. In run R8 the extracted
  # one-pass layout had 11 slew misses up to 364.5 ps that the global route's
  # estimate, with its 20% margin, did not show.
  repair_design -slew_margin 10 -cap_margin 10
  report_check_types -max_slew -max_capacitance -violators

  # Setup misses left by the first pass are mended by cells of the same
  # footprint only, so that no neighbour moves.
  if {$pass > 0 && $setup_misses} {
    repair_timing -setup -setup_margin 2 -match_cell_footprint -skip_pin_swap -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal
  }

  set inserted 0
  set refused  0
  for {set round 0} {$round < 4} {incr round} {
    set misses [find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $hold_margin]
    utl::info FLW 95 "pass $pass, round $round, [llength $misses] endpoints under $hold_margin ps of hold"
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
        -buffer_name eco_hold_${pass}_$inserted -net_name eco_hold_net_${pass}_$inserted
      incr inserted
    }
  }
  utl::info FLW 96 "pass $pass, $inserted hold delay cells inserted, $refused endpoint rounds refused for setup"

  # ----------------------------------------------------------------------------
  # Legalization of the new cells alone
  # ----------------------------------------------------------------------------

  # Every cell that was there before with its master is locked, so that
  # only new and resized cells move. A cell moved under another net's wires
  # can lose its pin access, and the incremental router then stops with
  # DRT-1231.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} { $inst setPlacementStatus [lindex [dict get $before $name] 2] }
  }
  check_placement -verbose

  # Nets of every new, resized or moved cell lose their wires, and the
  # router connects them again from the updated guides.
  set touched {}
  set changed 0
  set changed_names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] location master
      if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
    }
    incr changed
    lappend changed_names $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
    }
  }
  foreach name $lifted_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
  }
  # Cells within four sites of a new or moved cell in its row can lose the
  # access points that their wires end on. Their nets are unrouted too.
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set bucket_width 10000
  set buckets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bucket_width}]} {$x <= [$box xMax] / $bucket_width} {incr x} {
      dict lappend buckets "[$box yMin],$x" $inst
    }
  }
  set neighbours 0
  foreach name $changed_names {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMin] - 4 * $site_width}]
    set x1 [expr {[$box xMax] + 4 * $site_width}]
    for {set x [expr {$x0 / $bucket_width}]} {$x <= $x1 / $bucket_width} {incr x} {
      if {![dict exists $buckets "[$box yMin],$x"]} continue
      foreach other [dict get $buckets "[$box yMin],$x"] {
        if {[$other getName] in $changed_names} continue
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
  utl::info FLW 98 "$neighbours nets of nearby cells added"

  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr destroyed
  }
  utl::info FLW 92 "$changed cells new, resized or moved, $destroyed of their nets unrouted"

  # ----------------------------------------------------------------------------
  # Incremental route
  # ----------------------------------------------------------------------------

  # The unrouted nets are routed in a second session with every other wire
  # held as special wiring (flow/eco_route.tcl), since the router's own
  # incremental route costs a whole pass of the block for each of its
  # passes. ECO_ROUTE=incremental selects that route instead.
  set held_route [expr {!([info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "incremental")}]
  set full 0
  set retries 0
  if {[dict size $touched] && $held_route} {
    source flow/eco_route.tcl
    set retries [eco_route $block [dict keys $touched] $results/5_3_eco_route_$pass [ord::thread_count]]
  } elseif {[dict size $touched]} {
    while {[catch {detailed_route {*}$route_args} message]} {
      set named [named_nets $block $message]
      if {$retries < 3 && [dict size $named]} {
        incr retries
        utl::warn FLW 99 "incremental route stopped ($message), [dict size $named] named nets unrouted, try [expr {$retries + 1}]"
        dict for {name net} $named {
          set wire [$net getWire]
          if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        continue
      }
      # Where the router still stops, every signal wire goes and the whole
      # design is routed again from the guides, as runs R9 and R11 did.
      utl::warn FLW 97 "incremental route stopped ($message), routing the whole design again"
      foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      }
      detailed_route {*}$route_args
      set full 1
      break
    }
  }

  set antenna_rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 3}]
  set round 0
  while {[check_antennas -report_file $reports/eco_antennas.log] && $round < $antenna_rounds} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
  }

  if {![design_is_routed]} { utl::error FLW 93 "unrouted nets remain after the ECO" }

  # The held route ends with no marker or stops, and counts its rounds.
  set markers [expr {[dict size $touched] && !$held_route ? [detailed_route_num_drvs] : 0}]
  set summary [open $reports/backend_timing.txt a]
  puts $summary [format "%-24s port registers moved %d, hold cells %d, cells changed %d, nearby nets %d, router markers %d, retries %d, full route %d, antenna rounds %d" \
    "5_3_eco pass $pass" $lifted $inserted $changed $neighbours $markers $retries $full $round]
  close $summary
}

save_stage 5_3_eco
