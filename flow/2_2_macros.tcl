# ============================================================================
# 2_2_macros.tcl  Macro placement, halos and channel keep-outs
# ============================================================================

source flow/load.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------------

# Instances of one master whose name matches a pattern, in name order, so
# that index 0 is the first of a pair.
proc macros_of {master pattern count} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if {[llength $found] != $count} {
    utl::error FLW 12 "expected $count $master matching '$pattern', found [llength $found]"
  }
  return $found
}

set original       [macros_of fakeram_256x128    {^u_mem\.g_org} 4]
set merge          [macros_of fakeram_256x128    {^u_mem\.g_mrg} 2]
set reconstruction [macros_of fakeram_256x128    {^u_mem\.g_rec} 2]
set top_line       [macros_of fakeram_256x64     {^u_nbr\.}      3]
set forward        [macros_of fakeregfile_128x64 {^u_fwd\.}      2]
set inverse        [macros_of fakeregfile_128x64 {^u_inv\.}      2]
set levels         [macros_of fakeram7_128x64    {^u_rate\.}     2]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# x on the 0.054 um site grid, y on 2.16 um, where rows and M4 tracks meet,
# so that every macro pin lies on a track.
set site  0.054
set pitch 2.16
proc snap_x {x direction} {
  global core_x0 site
  expr {$core_x0 + [tcl::mathfunc::$direction [expr {($x - $core_x0) / $site - 1e-6}]] * $site}
}
proc snap_y {y direction} {
  global pitch
  expr {[tcl::mathfunc::$direction [expr {$y / $pitch - 1e-6}]] * $pitch}
}

# R0 puts the pins on the west edge and MY on the east edge.
proc put {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

proc width_of {name} {
  global block dbu
  expr {[[[$block findInst $name] getMaster] getWidth] / double($dbu)}
}

proc height_of {name} {
  global block dbu
  expr {[[[$block findInst $name] getMaster] getHeight] / double($dbu)}
}

# Place a back-to-back pair from its west edge, pins facing outward, and
# return its east edge.
proc put_pair {names x y} {
  lassign $names west east
  put $west $x $y R0
  set x [snap_x [expr {$x + [width_of $west]}] ceil]
  put $east $x $y MY
  expr {$x + [width_of $east]}
}

# ----------------------------------------------------------------------------
# South band
# ----------------------------------------------------------------------------

# From the west: original region 0, original region 1 and merge, each pair
# after a channel, then the reconstruction pair one channel from the east
# edge. The APB registers, the clock root and the middle motion-estimation
# slice take the space between merge and reconstruction.
set channel 14.0
set south   [snap_y $core_y0 ceil]

set x [snap_x [expr {$core_x0 + $channel}] ceil]
set x [put_pair [lrange $original 0 1] $x $south]
set x [snap_x [expr {$x + $channel}] ceil]
set x [put_pair [lrange $original 2 3] $x $south]
set x [snap_x [expr {$x + $channel}] ceil]
put_pair $merge $x $south

set pair_width [expr {[width_of [lindex $reconstruction 0]] + [width_of [lindex $reconstruction 1]] + $site}]
set x [snap_x [expr {$core_x1 - $channel - $pair_width}] floor]
put_pair $reconstruction $x $south

# ----------------------------------------------------------------------------
# North band
# ----------------------------------------------------------------------------

# The datapath runs along the north band in data-flow order. Each unit gets
# a stretch of the core width in proportion to its flip-flops, which the
# flat netlist still names by unit, and its macros stand against the north
# edge centred over that stretch: top line over the neighbour store, the
# transpose pairs over the transforms and the levels over the rate unit.
set spine {u_west u_fe_read u_nbr u_blend u_fwd u_quant u_rate u_inv u_recon u_east}
set flops [dict create]
foreach unit $spine { dict set flops $unit 0 }
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit]
      && [dict exists $flops $unit]} {
    dict incr flops $unit
  }
}
set total [tcl::mathop::+ {*}[dict values $flops]]
set from 0
foreach unit $spine {
  set to [expr {$from + [dict get $flops $unit]}]
  dict set centre $unit [expr {$core_x0 + ($core_x1 - $core_x0) * ($from + $to) / 2.0 / $total}]
  set from $to
}

proc north_of {name} {
  global core_y1
  snap_y [expr {$core_y1 - [height_of $name]}] floor
}

# West edge of a group of the given width centred on a unit, kept a channel
# clear of the group before it and of the east edge.
proc group_start {unit width previous} {
  global centre channel core_x1
  set x [expr {max([dict get $centre $unit] - $width / 2.0, $previous + $channel)}]
  snap_x [expr {min($x, $core_x1 - $channel - $width)}] ceil
}

set line_width [expr {3 * [width_of [lindex $top_line 0]] + $channel}]
set x [group_start u_nbr $line_width $core_x0]
set x [put_pair [lrange $top_line 0 1] $x [north_of [lindex $top_line 0]]]
set x [snap_x [expr {$x + $channel}] ceil]
put [lindex $top_line 2] $x [north_of [lindex $top_line 2]] R0
set x [expr {$x + [width_of [lindex $top_line 2]]}]

set x [group_start u_fwd [expr {2 * [width_of [lindex $forward 0]]}] $x]
set x [put_pair $forward $x [north_of [lindex $forward 0]]]

set x [group_start u_rate [expr {2 * [width_of [lindex $levels 0]]}] $x]
set x [put_pair $levels $x [north_of [lindex $levels 0]]]

set x [group_start u_inv [expr {2 * [width_of [lindex $inverse 0]]}] $x]
put_pair $inverse $x [north_of [lindex $inverse 0]]

check_macros

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------

# Every wire of a south channel turns north at its open end. A soft blockage
# there keeps the placer from filling the turn with logic, and still lets
# the legalizer and the repair buffers use it.
set mouth  10.0
set top    [expr {$south + [height_of [lindex $original 0]]}]
set edges  [list $core_x0]
foreach name [lsort -command {apply {{a b} {
    global block
    expr {[[[$block findInst $a] getBBox] xMin] - [[[$block findInst $b] getBBox] xMin]}
  }}} [concat $original $merge $reconstruction]] {
  set box [[$block findInst $name] getBBox]
  lappend edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
lappend edges $core_x1
foreach {x0 x1} $edges {
  if {$x1 - $x0 < 1.0 || $x1 - $x0 > 2 * $channel} continue
  create_blockage -region [list $x0 [expr {$top - $mouth}] $x1 [expr {$top + $mouth}]] -soft
}

set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend placed [list [[$inst getBBox] xMin] $inst] }
}
set report [open $reports/macros.txt w]
foreach entry [lsort -integer -index 0 $placed] {
  set inst [lindex $entry 1]
  set box  [$inst getBBox]
  puts $report [format "%-40s %-20s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report

save_stage 2_2_macros
