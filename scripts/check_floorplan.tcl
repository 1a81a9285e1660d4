# ============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ============================================================================

if {![info exists ::env(PLACED)] || ![file exists $::env(PLACED)]} {
  puts "usage: PLACED=database.odb openroad -exit scripts/check_floorplan.tcl"
  exit 2
}
read_db $::env(PLACED)

set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} { incr passed } else { incr failed }
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

# The die and the core are 2:1. The core's area must put the synthesized
# cells with their scan twins, room for five hold buffers on every driven
# macro input, and the macros at 50 to 52% (the outline snaps up to a
# 2.16 um grid). The placed design, with taps and the placer's buffers,
# must stay under 65%.
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
verdict outline [expr {abs($die_width - 2.0 * $die_height) <= 0.01}] \
  [format "die %.2f x %.2f um, width less twice height %.3f um" $die_width $die_height \
     [expr {$die_width - 2.0 * $die_height}]]

set width  [um [$core dx]]
set height [um [$core dy]]
verdict core_outline [expr {abs($width - 2.0 * $height) <= 0.01}] [format "core %.2f x %.2f um" $width $height]

proc area_um2 {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

set db [ord::get_db]
set planned 0.0
set placed  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed [expr {$placed + [area_um2 $master]}]
  if {[$master isBlock]} {
    set planned [expr {$planned + [area_um2 $master]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        set planned [expr {$planned + 5 * [area_um2 [$db findMaster BUFx2_ASAP7_75t_L]]}]
      }
    }
  }
}

set synthesized [file join [file dirname $::env(PLACED)] 2_1_floorplan.odb]
set start [odb::dbDatabase_create]
odb::read_db $start $synthesized
foreach inst [[[$start getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set planned [expr {$planned + [area_um2 $master]}]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.*)$} [$master getName] -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set planned [expr {$planned + [area_um2 $twin] - [area_um2 $master]}]
  }
}

set core_area [expr {$width * $height}]
set planned [expr {100.0 * $planned / $core_area}]
set placed  [expr {100.0 * $placed / $core_area}]
verdict utilization [expr {$planned >= 50.0 && $planned <= 52.0}] [format "%.1f%% planned at the floorplan" $planned]
verdict placed_density [expr {$placed <= 65.0}] [format "%.1f%% of the core after placement" $placed]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict macro_count [expr {[llength $macros] == 17}] "[llength $macros] macros"

set wrong {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} { lappend wrong "[$inst getName] [$inst getOrient]" }
}
verdict orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "R0 or MY"}]

# Free distance from a macro's pin edge (west in R0, east in MY) to the
# nearest macro or core edge across from it, over the pin edge's height.
proc pin_channel {inst} {
  global macros core
  set box  [$inst getBBox]
  set west [expr {[$inst getOrient] eq "R0"}]
  set edge [expr {$west ? [$box xMin] : [$box xMax]}]
  set free [expr {$west ? $edge - [$core xMin] : [$core xMax] - $edge}]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$west && [$other_box xMax] <= $edge} {
      set free [expr {min($free, $edge - [$other_box xMax])}]
    } elseif {!$west && [$other_box xMin] >= $edge} {
      set free [expr {min($free, [$other_box xMin] - $edge)}]
    }
  }
  um $free
}

set narrow {}
set least 1e9
foreach inst $macros {
  set free [pin_channel $inst]
  set least [expr {min($least, $free)}]
  if {$free < 14.0} { lappend narrow [format "%s %.2f um" [$inst getName] $free] }
}
verdict pin_channels [expr {![llength $narrow]}] \
  [expr {[llength $narrow] ? [join $narrow ", "] : [format "narrowest %.2f um" $least]}]

# Wide macros stand in the south band in back-to-back pairs: original,
# original, merge, reconstruction from the west.
set wide {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend wide $inst }
}
set wide [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $wide]
set order {}
set south_band 1
foreach inst $wide {
  regexp {(org|mrg|rec)} [$inst getName] -> role
  lappend order $role
  if {[[$inst getBBox] yMin] - [$core yMin] > 5 * $dbu} { set south_band 0 }
}
verdict south_band [expr {$order eq "org org org org mrg mrg rec rec" && $south_band}] [join $order " "]

set lonely {}
foreach {west east} $wide {
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {[$west getOrient] ne "R0" || [$east getOrient] ne "MY" || $gap > 0.1} {
    lappend lonely "[$west getName] [$east getName]"
  }
}
verdict back_to_back [expr {![llength $lonely]}] [expr {[llength $lonely] ? [join $lonely ", "] : "4 pairs"}]

set east_free [um [expr {[$core xMax] - [[[lindex $wide end] getBBox] xMax]}]]
verdict east_channel [expr {$east_free >= 14.0}] [format "%.2f um" $east_free]

set away {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} continue
  if {[$core yMax] - [[$inst getBBox] yMax] > 5 * $dbu} { lappend away [$inst getName] }
}
verdict north_band [expr {![llength $away]}] [expr {[llength $away] ? [join $away ", "] : "9 macros on the north edge"}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No row may come within 1 um of a macro, and the four south channels carry
# a soft blockage at their mouths.
set close {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMax] > [$box xMin] - $dbu && [$row_box xMin] < [$box xMax] + $dbu &&
        [$row_box yMax] > [$box yMin] - $dbu && [$row_box yMin] < [$box yMax] + $dbu} {
      lappend close "[$row getName] [$inst getName]"
    }
  }
}
verdict row_halo [expr {![llength $close]}] [expr {[llength $close] ? [lindex $close 0] : "rows 1 um clear of macros"}]

set mouths 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr mouths }
}
verdict channel_mouths [expr {$mouths == 4}] "$mouths soft blockages"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set sides {
  west  {org_* mrg_*}
  east  {cmd_* cost_* rec_*}
  north {me_n_*}
  south {me_s_* paddr* psel penable pwrite pwdata* prdata* pready pslverr
         pclk presetn clk rst_n test_mode scan_en scan_in* scan_out*}
}

proc side_of {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr count
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set expected $side }
    }
  }
  if {![llength [$bterm getBPins]]} {
    lappend misplaced "$name unplaced"
  } elseif {[side_of $bterm] ne $expected} {
    lappend misplaced "$name on [side_of $bterm], not $expected"
  }
}
verdict pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] wrong, first [lindex $misplaced 0]" : "$count signal pins"}]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signal pins and the flow's routing stay on M1 to M7, supply pins are on M9
# and the mesh uses M8 and M9.
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {(!$supply && $layer in {M8 M9 Pad}) || ($supply && $layer ne "M9")} {
        lappend high "[$bterm getName] $layer"
      }
    }
  }
}
verdict pin_layers [expr {![llength $high]}] [expr {[llength $high] ? [lindex $high 0] : "signals on M1-M7, supplies on M9"}]

set mesh {}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} continue
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { dict set mesh [[$wire getTechLayer] getName] 1 }
    }
  }
}
verdict mesh [expr {[dict exists $mesh M8] && [dict exists $mesh M9] && ![dict exists $mesh M7]}] \
  "supply layers [lsort [dict keys $mesh]]"

set settings {}
foreach file [glob flow/*.tcl] {
  set text [read [set channel [open $file]]]
  close $channel
  foreach {all top} [regexp -all -inline {set_routing_layers -signal M\d+-(M\d+)} $text] {
    lappend settings "[file tail $file] $top"
  }
}
set above [lsearch -all -inline -not -glob $settings "* M7"]
verdict routing_layers [expr {[llength $settings] && ![llength $above]}] \
  [expr {[llength $above] ? [join $above ", "] : "[llength $settings] settings up to M7"}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Every flop is a scan flop except the synchronizers, whose asynchronous
# reset has no scan twin.
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    lappend plain [$inst getName]
  }
}
verdict scan_flops [expr {$scan > 0 && ![llength $plain]}] \
  [expr {[llength $plain] ? "[llength $plain] plain flops, first [lindex $plain 0]" : "$scan scan flops"}]

set ports 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} { incr ports }
}
verdict scan_ports [expr {$ports == 32}] "$ports of 16 chains' in and out pins"

puts "floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
