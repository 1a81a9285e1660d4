# ============================================================================
# clock_leaves.tcl  Near groups and wide clock leaves split
# ============================================================================

# Groups of pins whose cells lie within reach um of the group's first cell
# in x and y, taken from west to east.
proc near_groups {iterms reach} {
  set limit [expr {round($reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set placed {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend placed [list $x $y $iterm]
  }
  set groups {}
  foreach entry [lsort -integer -index 0 $placed] {
    lassign $entry x y iterm
    set joined 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] gx gy members
      if {abs($x - $gx) <= $limit && abs($y - $gy) <= $limit} {
        lappend members $iterm
        lset groups $i [list $gx $gy $members]
        set joined 1
        break
      }
    }
    if {!$joined} { lappend groups [list $x $y [list $iterm]] }
  }
  return [lmap group $groups {lindex $group 2}]
}

proc group_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# ----------------------------------------------------------------------------
# Wide leaves
# ----------------------------------------------------------------------------

# A leaf net whose register clock pins spread wider than span um in x or y
# keeps its near group closest to the driver, and each other near group
# gets a copy of the driver beside it, fed from the driver's input. The
# slew of such a leaf is the wire's, which a larger driver does not cure.
# A driver more than far um (x plus y) from the centre of the group it
# keeps moves there, with the builder's dummy loads (clkload), which add
# only capacitance. In run R8 a BUFx12 leaf of 10 sinks over 88.6 um by
# 48.9 um reached 128.6 ps at the typical corner against 60 ps, and in run
# R10's tree a leaf of 15 sinks within 9 um by 33 um reached 103.8 ps with
# its driver and dummy load 43 um east of them.
proc split_wide_leaves {prefix span reach far} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set limit [expr {round($span * $dbu)}]
  set apart [expr {round($far * $dbu)}]
  set split  0
  set clones 0
  set moved  0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {![string match BUF* [[$source getMaster] getName]]} continue
    set sinks   {}
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
        continue
      }
      if {[$master isBlock] || [regexp {^(BUF|INV|ICG)} [$master getName]]} {
        set sinks {}
        break
      }
      lappend sinks $iterm
    }
    if {![llength $sinks]} continue
    set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $limit ||
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $limit} {
      set groups [near_groups $sinks $reach]
    } else {
      set groups [list $sinks]
    }

    # The driver keeps the group nearest to it.
    lassign [$source getLocation] sx sy
    set nearest 0
    set best    ""
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [group_centre [lindex $groups $i]] gx gy
      set distance [expr {abs($gx - $sx) + abs($gy - $sy)}]
      if {$best eq "" || $distance < $best} {
        set best    $distance
        set nearest $i
      }
    }
    if {$best > $apart} {
      lassign [group_centre [lindex $groups $nearest]] gx gy
      foreach inst [concat [list $source] $dummies] {
        $inst setLocation $gx $gy
        $inst setPlacementStatus PLACED
      }
      incr moved
    }
    if {[llength $groups] < 2} continue
    set input [[$source findITerm A] getNet]
    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {$i == $nearest} continue
      set group [lindex $groups $i]
      set clone [odb::dbInst_create $block [$source getMaster] ${prefix}_leaf_split_$clones]
      lassign [group_centre $group] gx gy
      $clone setLocation $gx $gy
      $clone setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block ${prefix}_leaf_split_net_$clones]
      $leaf setSigType CLOCK
      [$clone findITerm A] connect $input
      [$clone findITerm Y] connect $leaf
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $leaf
      }
      incr clones
    }
    incr split
  }
  global_connect
  utl::info FLW 47 "$split clock leaves wider than $span um split, $clones driver copies placed, $moved drivers moved to their sinks"
  return $clones
}
