# ============================================================================
# 2_3_pins.tcl  Port pins by edge
# ============================================================================

source flow/load.tcl
load_stage 2_2_macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Free stretches of the north and south edges
# ----------------------------------------------------------------------------

# x intervals of the core edge that no macro touches, each less a 4 um
# margin, in um.
proc free_stretches {edge} {
  global block dbu core
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set touches [expr {$edge eq "south" ? [$box yMin] - [$core yMin] < 5 * $dbu
                                        : [$core yMax] - [$box yMax] < 5 * $dbu}]
    if {$touches} { lappend spans [list [$box xMin] [$box xMax]] }
  }
  set free {}
  set from [$core xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x0 > $from} { lappend free [list $from $x0] }
    set from [expr {max($from, $x1)}]
  }
  if {[$core xMax] > $from} { lappend free [list $from [$core xMax]] }
  lmap span $free {
    lassign $span x0 x1
    list [expr {$x0 / double($dbu) + 4.0}] [expr {$x1 / double($dbu) - 4.0}]
  }
}

# South pins take the widest stretch, the gap between the merge and the
# reconstruction pairs. The motion-estimation input takes the north stretch
# of at least 20 um nearest above it, so that the bus crosses the die
# straight through its middle slice.
set widths [lmap span [free_stretches south] {list [expr {[lindex $span 1] - [lindex $span 0]}] {*}$span}]
set south [lrange [lindex [lsort -real -decreasing -index 0 $widths] 0] 1 2]
set middle [expr {([lindex $south 0] + [lindex $south 1]) / 2.0}]
set north {}
foreach span [free_stretches north] {
  lassign $span x0 x1
  if {$x1 - $x0 < 20.0} continue
  set distance [expr {abs(($x0 + $x1) / 2.0 - $middle)}]
  if {$north eq "" || $distance < $nearest} {
    set north $span
    set nearest $distance
  }
}
set south [format "%.3f-%.3f" {*}$south]
set north [format "%.3f-%.3f" {*}$north]

# The south band is the height of a 256x128 macro above the core edge.
set band_low  [expr {[$core yMin] / double($dbu)}]
set band_high [expr {$band_low + 84.0}]
set die_high  [expr {[$die yMax] / double($dbu)}]
set low  [format "%.3f-%.3f" $band_low $band_high]
set high [format "%.3f-%.3f" $band_high [expr {$die_high - 4.0}]]

# ----------------------------------------------------------------------------
# Constraints by edge
# ----------------------------------------------------------------------------

# West: original samples and merge predictions, beside their buffers
set_io_pin_constraint -region left:$low -group -order -pin_names {org_valid org_ready org_data[*]}
set_io_pin_constraint -region left:$low -group -order -pin_names {mrg_valid mrg_ready mrg_last mrg_data[*]}

# East: reconstruction beside its pair, commands and costs above
set_io_pin_constraint -region right:$low  -group -order -pin_names {rec_valid rec_ready rec_last rec_data[*]}
set_io_pin_constraint -region right:$high -group -order -pin_names {cmd_valid cmd_ready cmd_data[*]}
set_io_pin_constraint -region right:$high -group -order -pin_names {cost_valid cost_ready cost_data[*]}

# North: motion-estimation input
set_io_pin_constraint -region top:$north -group -order -pin_names {me_n_valid me_n_ready me_n_data[*]}

# South: motion-estimation output, APB, clocks, resets and test
set_io_pin_constraint -region bottom:$south -group -order -pin_names {me_s_valid me_s_ready me_s_data[*]}
set_io_pin_constraint -region bottom:$south -group -order \
  -pin_names {pclk presetn paddr[*] psel penable pwrite pwdata[*] prdata[*] pready pslverr}
set_io_pin_constraint -region bottom:$south -pin_names {clk rst_n test_mode scan_en scan_in[*] scan_out[*]}

place_pins -hor_layers M4 -ver_layers M5

save_stage 2_3_pins
