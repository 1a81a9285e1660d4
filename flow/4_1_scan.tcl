# ============================================================================
# 4_1_scan.tcl  Sixteen scan chains stitched by location
# ============================================================================

source flow/load.tcl
load_stage $::env(PLACED_STAGE)
source flow/backend.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The channel-mouth blockages steer global placement only. Left in, they
# make each later legalization reject the taps and end caps under them.
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr soft
  }
}
utl::info FLW 19 "$soft soft placement blockages removed"

# ----------------------------------------------------------------------------
# Nets and drivers
# ----------------------------------------------------------------------------

# What drives a net: {port NAME}, {pin ITERM} or {}.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {}
}

proc is_buffer {master} {
  regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

# A port's net, created if the port has none.
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 20 "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The input port behind a net, through buffers, inverters and clock gates,
# or "" where logic or nothing drives it.
proc port_behind {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind ne "pin"} { return $driver }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Remove a constant driver that has nothing left to drive.
proc drop_if_unloaded {net} {
  global block
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads || $driver eq "NULL"} return
  set inst [$driver getInst]
  if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} return
  set input NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  drop_if_unloaded $input
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The flops were rebuilt as scan flops and the clock gates joined to
# test_mode before placement. Anything left over stops the stage here.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF(HQN|LQN|HQx4|LQx4)} $name]} {
    utl::error FLW 22 "[$inst getName] ($name) is not a scan flop"
  }
  if {[string match ICG* $name] && [port_behind [[$inst findITerm SE] getNet]] ne "test_mode"} {
    utl::error FLW 23 "clock gate [$inst getName] is not opened by test_mode"
  }
  if {[string match SDFL* $name]} {
    utl::error FLW 29 "[$inst getName]: falling-edge flops have no place in the chains"
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[port_behind [[$inst findITerm SE] getNet]] ne "scan_en"} {
    utl::error FLW 24 "scan enable of [$inst getName] does not come from scan_en"
  }
  lappend flops $inst
}

# ----------------------------------------------------------------------------
# Units by clock domain
# ----------------------------------------------------------------------------

# A unit is one flop, or a synchronizer's two stages in order, so that a
# first stage drives nothing but its second stage.
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc next_stage {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $load
        } elseif {[is_buffer [$load getMaster]]} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    utl::error FLW 30 "synchronizer stage [$inst getName] feeds [llength $found] flops"
  }
  return [lindex $found 0]
}

set second_stages {}
set pairs {}
foreach inst $flops {
  if {[regexp {\.first_stage(\$|$)} [$inst getName]]} {
    set second [next_stage $inst]
    dict set pairs $inst $second
    lappend second_stages $second
  }
}

set units [dict create clk {} pclk {}]
foreach inst $flops {
  if {$inst in $second_stages} continue
  set domain [port_behind [[$inst findITerm CLK] getNet]]
  if {![dict exists $units $domain]} {
    utl::error FLW 25 "[$inst getName] is clocked from '$domain'"
  }
  set members [list $inst]
  if {[dict exists $pairs $inst]} { lappend members [dict get $pairs $inst] }
  dict lappend units $domain [list {*}[centre $inst] $members]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Units of one chain in a U: up the west half and down the east half, each
# half in bands whose height matches the mean spacing of its flops, with the
# direction alternating from band to band. Both chain ends then lie at the
# south edge, where the scan ports are.
proc snake {units upward} {
  if {![llength $units]} { return {} }
  set xs [lmap unit $units { lindex $unit 0 }]
  set ys [lmap unit $units { lindex $unit 1 }]
  set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) *
                           ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
  set band [expr {max(1.08, sqrt($area / [llength $units]))}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {int(floor($y / $band))}]
    set rank [expr {$upward ? $row : -$row}]
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $rank $along $unit]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

proc u_order {units} {
  set units [lsort -real -index 0 $units]
  set half  [expr {[llength $units] / 2}]
  concat [snake [lrange $units 0 [expr {$half - 1}]] 1] [snake [lrange $units $half end] 0]
}

proc flop_count {units} {
  set count 0
  foreach unit $units { incr count [llength [lindex $unit 2]] }
  return $count
}

# Fifteen strips of the clk flops, west to east, equal in flop count.
set core_chains 15
set core_units  [lsort -real -index 0 [dict get $units clk]]
set total       [flop_count $core_units]
if {$total < $core_chains} { utl::error FLW 26 "only $total clk scan flops" }
set chains {}
set strip  {}
set done   0
set index  1
foreach unit $core_units {
  lappend strip $unit
  incr done [llength [lindex $unit 2]]
  if {$done >= $index * $total / double($core_chains) - 0.5 && $index < $core_chains} {
    lappend chains [list clk [u_order $strip]]
    set strip {}
    incr index
  }
}
lappend chains [list clk [u_order $strip]]

if {![llength [dict get $units pclk]]} { utl::error FLW 27 "no pclk scan flops" }
set chains [lsort -command {apply {{a b} {
  expr {[lindex [lindex [lindex $a 1] 0] 0] < [lindex [lindex [lindex $b 1] 0] 0] ? -1 : 1}}}} $chains]
lappend chains [list pclk [u_order [dict get $units pclk]]]
if {[llength $chains] != 16} { utl::error FLW 28 "[llength $chains] chains instead of 16" }

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The pclk chain takes scan_in[15] and scan_out[15], so that the constraints
# can name its ports. The clk chains take the other ports in pin order, west
# to east.
proc pin_x {name} {
  global block dbu
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}
}

set ports {}
for {set k 0} {$k < 15} {incr k} { lappend ports [list $k [pin_x scan_in\[$k\]]] }
set ports [lsort -real -index 1 $ports]
lappend ports {15 0}

# A port buffer goes to the core edge next to its pin, and the legalizer
# moves it into a row.
set port_buffer [$db findMaster BUFx4_ASAP7_75t_R]
proc buffer_at {port name input output} {
  global block port_buffer
  set inst [odb::dbInst_create $block $port_buffer $name]
  set pin  [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $inst setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}] \
                    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-5s %7s  %-40s %-40s" chain clock flops first last]

foreach chain $chains port $ports {
  lassign $chain domain ordered
  set k [lindex $port 0]

  set first_net [odb::dbNet_create $block scan_in_buffered_$k]
  buffer_at scan_in\[$k\] scan_in_buffer_$k [port_net scan_in\[$k\]] $first_net

  set previous $first_net
  set members {}
  foreach unit $ordered {
    foreach inst [lindex $unit 2] {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_qn]
        $qn connect $net
      }
      set previous [$qn getNet]
      lappend members $inst
    }
  }

  # The RTL ties scan_out low. The tie and its buffer go, and the chain's
  # last flop drives the port through a buffer of its own.
  set out_bterm [$block findBTerm scan_out\[$k\]]
  set old [$out_bterm getNet]
  if {$old ne "NULL"} {
    $out_bterm disconnect
    drop_if_unloaded $old
  }
  set out_net [$block findNet scan_out\[$k\]]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block scan_out\[$k\]]
  }
  $out_bterm connect $out_net
  buffer_at scan_out\[$k\] scan_out_buffer_$k $previous $out_net

  puts $report [format "%-6d %-5s %7d  %-40s %-40s" $k $domain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}

puts $report ""
puts $report [format "%-20s %6d" "scan flops"         [llength $flops]]
puts $report [format "%-20s %6d" "synchronizer pairs" [dict size $pairs]]
close $report
puts [exec cat $reports/scan_chains.txt]

# ----------------------------------------------------------------------------
# Legalize and repair
# ----------------------------------------------------------------------------

global_connect
detailed_placement

# scan_en and test_mode are constant in function, so repair would leave
# their nets, with a load on every flop, without buffers. The case analysis
# is lifted while the nets are repaired and then set again.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

report_corners 4_1_scan
save_stage 4_1_scan
