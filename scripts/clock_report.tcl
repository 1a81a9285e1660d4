# ============================================================================
# clock_report.tcl  Clock latency and skew at port registers and gates
# ============================================================================

# openroad -exit scripts/clock_report.tcl, from the repository root, with
# REPORT_DB, REPORT_CORNER (slow, typical or fast) and optionally
# REPORT_SPEF.

set platform $::env(FLOW_HOME)/platforms/asap7
set db_file  $::env(REPORT_DB)
set corner   $::env(REPORT_CORNER)
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]

if {$corner ni {slow typical fast}} { error "REPORT_CORNER must be slow, typical or fast, not '$corner'" }
foreach file [list $db_file $sdc_file] {
  if {![file readable $file]} { error "cannot read $file" }
}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl
suppress_message STA 1111
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set libraries [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${kit_corner}_nldm_2*.lib*]
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach file $libraries { read_liberty $file }

read_db $db_file
if {![llength [get_cells -quiet clkbuf*]]} { error "$db_file holds no clock tree" }
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Register latencies
# ----------------------------------------------------------------------------

# Latency of a register's clock pin in ps, midway between its early and late
# arrivals, as the port budgets count it; "" where no clock arrives.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] ||
      abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

set registers {}
set unclocked {}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set inst  [get_cells -of_objects $pin]
  set cell  [get_full_name $inst]
  set value [latency $pin]
  dict set clock_pins $cell [sta::sta_to_db_pin $pin]
  if {$value eq ""} {
    lappend unclocked $cell
  } else {
    dict set registers $cell $value
  }
}
if {![dict size $registers]} { error "no register in $db_file has a clock arrival" }

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Port registers: the first stage after an input and the last stage before
# an output, tracing only enabled arcs. Function times the scan chain ends
# too, so they count as port registers, as in sign-off, and also get a row
# of their own.
proc port_group {port} {
  set name [get_full_name $port]
  foreach {pattern group} {clk none pclk none rst_n none presetn none scan_en none test_mode none
                           scan_in* scan scan_out* scan} {
    if {[string match $pattern $name]} { return $group }
  }
  return port
}

set port_registers {}
set scan_registers {}
proc add_port_register {group cell} {
  global registers port_registers scan_registers
  if {![dict exists $registers $cell]} return
  dict set port_registers $cell 1
  if {$group eq "scan"} { dict set scan_registers $cell 1 }
}
foreach port [all_inputs] {
  set group [port_group $port]
  if {$group eq "none"} continue
  set ends [get_fanout -from $port -flat -endpoints_only -trace_arcs enabled]
  foreach cell [get_cells -quiet -of_objects [get_pins -quiet $ends]] { add_port_register $group [get_full_name $cell] }
}
foreach port [all_outputs] {
  set group [port_group $port]
  if {$group eq "none"} continue
  set starts [get_fanin -to $port -flat -startpoints_only -trace_arcs enabled]
  foreach cell [get_cells -quiet -of_objects [get_pins -quiet $starts]] { add_port_register $group [get_full_name $cell] }
}
if {![dict size $port_registers]} { error "no port registers found" }

# The gate whose branch a register sits on, or with through_gates the clock
# port at the root, tracing up through tree buffers.
proc clock_parent {name through_gates} {
  global clock_pins
  set net [[dict get $clock_pins $name] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { error "clock net of $name has no driver" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {!$through_gates} { return [$inst getName] }
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  error "clock of $name is deeper than 64 stages"
}

set branches {}
dict for {cell value} $registers {
  dict lappend branches [clock_parent $cell 0] $value
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc row {label values} {
  set count [llength $values]
  set low   [tcl::mathfunc::min {*}$values]
  set high  [tcl::mathfunc::max {*}$values]
  set mean  [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set off   0.0
  foreach value $values { set off [expr {max($off, abs($value - $mean))}] }
  format "%-36s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $label $count $low $mean $high [expr {$high - $low}] $off
}

set header [format "%-36s %6s %8s %8s %8s %8s %8s" group sinks min mean max skew "off mean"]
puts "Clock latency in ps at corner $corner, $db_file"
puts ""
puts $header
set by_clock  {}
set by_branch {}
dict for {cell value} $registers {
  if {![dict exists $port_registers $cell]} continue
  dict lappend by_clock  [clock_parent $cell 1] $value
  dict lappend by_branch [clock_parent $cell 0] $value
}
foreach clock [lsort [dict keys $by_clock]] {
  puts [row "port registers on $clock" [dict get $by_clock $clock]]
}

# Port budgets and sign-off's port skew count from the mean of every
# register on the clock, macros and clock gates left out, not from the
# port registers' own mean.
set all_by_clock {}
dict for {cell value} $registers {
  set master [[[dict get $clock_pins $cell] getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  dict lappend all_by_clock [clock_parent $cell 1] $value
}
set port_names {}
dict for {cell value} $registers {
  if {[dict exists $port_registers $cell]} { dict lappend port_names [clock_parent $cell 1] $cell }
}
foreach clock [lsort [dict keys $by_clock]] {
  set values [dict get $all_by_clock $clock]
  set mean   [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set limit  [expr {$clock eq "clk" ? 47.15 : 500.0}]
  set far    0.0
  set far_name ""
  set over   0
  foreach cell [dict get $port_names $clock] {
    set off [expr {[dict get $registers $cell] - $mean}]
    if {abs($off) > $limit} { incr over }
    if {abs($off) > abs($far)} {
      set far $off
      set far_name $cell
    }
  }
  puts [format "port registers on %s against the mean of all %d registers (%.1f ps): farthest %+.1f ps at %s, %d over %.2f ps" \
          $clock [llength $values] $mean $far $far_name $over $limit]
}
set values {}
dict for {cell value} $registers {
  if {[dict exists $scan_registers $cell]} { lappend values $value }
}
if {[llength $values]} { puts [row "scan chain ends" $values] }
foreach branch [lsort -dictionary [dict keys $by_branch]] {
  puts [row "  below $branch" [dict get $by_branch $branch]]
}
puts ""
puts $header
foreach branch [lsort -dictionary [dict keys $branches]] {
  puts [row $branch [dict get $branches $branch]]
}
if {[llength $unclocked]} {
  puts ""
  puts "[llength $unclocked] registers receive no clock edge, for example [lindex $unclocked 0]"
}

# ----------------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------------

# Largest transition at a register or macro clock pin, against the 60 ps
# that sign-off allows at the typical corner.
set slew_limit 60.0
set slews {}
foreach pin [all_registers -clock_pins] {
  set value [get_property $pin slew_max]
  if {![string is double -strict $value]} { error "no slew at [get_full_name $pin]" }
  lappend slews [list [expr {$value}] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews { if {[lindex $entry 0] > $slew_limit} { incr over } }
puts ""
puts [format "Clock-pin slew at corner %s, %d pins, largest %.1f ps at %s, %d over %.0f ps" \
        $corner [llength $slews] {*}[lindex $slews 0] $over $slew_limit]
