# ============================================================================
# load.tcl  Corners, database and checks shared by every stage
# ============================================================================

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
set sdc_file $::env(SDC_FILE)
file mkdir $reports

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Liberty of one corner: every cell group in each Vt, then the macros, which
# ship a single typical view used at both corners.
proc corner_libraries {corner} {
  global platform
  set files {}
  foreach vt {L R SL} {
    foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120 SEQ_*_220123} {
      lassign [split $group *] kind date
      lappend files [glob $platform/lib/NLDM/asap7sc7p5t_${kind}${vt}VT_${corner}_nldm${date}.lib*]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64} {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  return $files
}

# The fast Liberty's arcs differ slightly from the slow one's in a few cells
# (STA-1111), and each macro's single view is read once for each corner
# (STA-1140). Both are expected.
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

# A timing view is written with its own corner alone, because with both
# loaded the fast view takes the slow clock-to-output.
set corners {slow fast}
if {[info exists ::env(LOAD_CORNER)]} { set corners $::env(LOAD_CORNER) }
define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_libraries [dict get {slow SS fast FF} $corner]] {
    read_liberty -corner $corner $file
  }
}

# ----------------------------------------------------------------------------
# Stage database
# ----------------------------------------------------------------------------

# The cells barred in synthesis stay barred: sub-x1 cells, and DFFHQx4,
# which has no scan twin. Clock gates and scan flops are placed only on
# purpose.
proc load_stage {name {parasitics {}}} {
  global results platform
  read_db $results/$name.odb
  source $platform/setRC.tcl
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */SDF* */DFFHQx4_ASAP7_75t_*}]
  if {$parasitics ne ""} { clock_parasitics $parasitics }
  read_constraints
}

# After the tree, at_mean_arrival picks its reference register when the
# constraints are read, by the arrivals of that moment. Read without
# parasitics, the pick rests on cell delays alone, and the flow's final
# report on run R11 found none of the port misses that sign-off found,
# which reads the SDC after the parasitics. The SDC's clocks are therefore
# made first, the parasitics estimated or read, and only then is the whole
# SDC read, which makes the clocks again. No port delay exists before that
# read, so none is replaced.
proc clock_parasitics {command} {
  global sdc_file
  set file [open $sdc_file]
  set clocks [regexp -all -inline -line {^create_clock .*$} [read $file]]
  close $file
  if {![llength $clocks]} { utl::error FLW 11 "$sdc_file creates no clock" }
  foreach line $clocks { eval $line }
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  eval $command
}

# Parasitics extracted from the routed wires, written to a SPEF under
# results and read at both corners. The kit has one rule set.
proc extracted_parasitics {name} {
  global results platform corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$name.spef
  file delete -force [[ord::get_db_block] getName].totCap
  foreach corner $corners {
    read_spef -corner $corner $results/$name.spef
  }
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every name in the SDC must match an object, so any warning while it is
# read stops the stage.
proc read_constraints {} {
  global sdc_file
  utl::teeStringBegin
  read_sdc $sdc_file
  set said [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $said line]} {
    utl::error FLW 1 "$sdc_file: $line"
  }
}

# No endpoint may be left untimed and no clock may miss a register.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set said [utl::teeStringEnd]
  if {[string trim $said] ne ""} {
    utl::error FLW 2 "check_setup is not clean: [lindex [split [string trim $said] \n] 0]"
  }
}

# Each macro lies inside the core, on the manufacturing grid, a row boundary
# and the site grid, in R0 or MY, fixed, and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set grid  [$tech getManufacturingGrid]
  set core  [$block getCoreArea]
  set row   [lindex [$block getRows] 0]
  lassign [$row getOrigin] row_x row_y
  set row_h [[$row getSite] getHeight]
  set row_w [[$row getSite] getWidth]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 3 "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      utl::error FLW 4 "$name has orientation [$inst getOrient]"
    }
    if {$x % $grid || $y % $grid} {
      utl::error FLW 5 "$name is off the manufacturing grid"
    }
    if {($y - $row_y) % $row_h || ($x - $row_x) % $row_w} {
      utl::error FLW 6 "$name is not on a row boundary and a site"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 7 "$name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        utl::error FLW 8 "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Every supply pin is on a supply net of its kind.
proc check_supply_pins {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        utl::error FLW 9 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}

# Every supply pin is on its net, and each net is one piece that reaches
# every placed instance.
proc check_supplies {} {
  check_supply_pins
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file [file join $::reports grid_$net.rpt]}]} {
      utl::error FLW 10 "$net has unconnected grid parts or instances"
    }
  }
}
