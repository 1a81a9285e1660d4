# ============================================================================
# 2_1_floorplan.tcl  Outline from the measured synthesized area
# ============================================================================

source flow/load.tcl
load_stage 1_synth

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------------

proc area_um2 {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.*)$} [$master getName] -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [area_um2 $twin] - [area_um2 $master]}]
    incr flops
  }
}

# Each macro input that a net drives can take up to five hold buffers.
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set macro_inputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      incr macro_inputs
    }
  }
}
set hold_area [expr {5 * $macro_inputs * [area_um2 $hold_buffer]}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline was fixed at RTL freeze from run P4, where the cells with
# their scan twins, the hold room and the macros needed 79,086 um2 at 52%
# utilization. The height is a multiple of 2.16 um (eight rows, and the M4
# pitch) so that macros on that grid meet both rows and tracks. A netlist
# that needs more than 52% of this core stops the flow. The die is 2:1 as
# well, so the east and west margins are twice the north and south ones.
set utilization 0.52
set needed      [expr {($cell_area + $scan_area + $hold_area + $macro_area) / $utilization}]
set margin_x    4.32
set margin_y    2.16
set core_width  401.76
set core_height 200.88
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
if {$needed > $core_width * $core_height} {
  utl::error FLW 14 "the netlist needs [format %.0f $needed] um2 at 52% utilization, more than the fixed core"
}

# The south band needs four macro pairs, five 14 um channels and 40 um
# between merge and reconstruction for the APB registers and the clock
# root. The height needs the 84 um south band, a 42 um top-line macro and a
# channel between them for the spine.
set pair       [expr {2 * 16.72}]
set channel    14.0
set min_width  [expr {4 * $pair + 5 * $channel + 40.0}]
set min_height [expr {84.0 + 42.0 + $channel}]
if {$core_width < $min_width || $core_height < $min_height} {
  utl::error FLW 11 "core $core_width x $core_height um is under the $min_width x $min_height um that the macros need"
}

set report [open $reports/floorplan.txt w]
puts $report [format "%-28s %10.1f um2" "synthesized cells"  $cell_area]
puts $report [format "%-28s %10.1f um2" "scan twins, added"  $scan_area]
puts $report [format "%-28s %10d"       "flip-flops"          $flops]
puts $report [format "%-28s %10d"       "driven macro inputs" $macro_inputs]
puts $report [format "%-28s %10.1f um2" "hold room"          $hold_area]
puts $report [format "%-28s %10.1f um2" "macros"             $macro_area]
puts $report [format "%-28s %10.1f um2" "core needed at 52%" $needed]
puts $report [format "%-28s %10.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-28s %10.2f x %.2f um" "die"  $die_width $die_height]
close $report
puts [exec cat $reports/floorplan.txt]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell of each level for the whole block. In run
# R4 they drove 274 and 489 loads across the die, at slews of 14.8 ns. Each
# load gets a tie of its own, placed beside it.
set tie_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      set lib [get_name [get_property [lindex [get_lib_cells [$master getName]] 0] library]]
      lappend tie_pins $lib/[$master getName]/[$mterm getName]
    }
  }
}
set tie_pins [lsort -unique $tie_pins]
if {![llength $tie_pins]} { utl::error FLW 15 "no tie cell in the synthesized netlist" }
foreach tie_pin $tie_pins {
  repair_tie_fanout -separation 0 $tie_pin
}

# The new ties sit beside macro pins that are not placed yet, off the rows.
# Global placement places them with the other cells.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} { $inst setPlacementStatus UNPLACED }
}
utl::info FLW 16 "tie fanout repaired for [join $tie_pins {, }]"

save_stage 2_1_floorplan
