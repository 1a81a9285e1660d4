# ============================================================================
# 4_2_cts.tcl  Clock tree under the root gates, post-tree repair
# ============================================================================

source flow/load.tcl
load_stage 4_1_scan
source flow/backend.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The platform's clock wire estimate (51 ohm/um) is for M2 and M3. The tree
# is routed on M5 and above, at 19 ohm/um.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Root gates beside the root
# ----------------------------------------------------------------------------

# The root lies at the middle of the die, moved east out of any macro and
# its halo. The unit gates fed straight from the clk port stand in a row on
# either side of it, and are locked there because the tree builder otherwise
# moves each gate to the middle of its own branch.
set die     [$block getDieArea]
set root_x  [expr {([$die xMin] + [$die xMax]) / 2}]
set root_y  [expr {([$die yMin] + [$die yMax]) / 2}]
set halo    [expr {round(1.08 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$root_x > [$box xMin] - $halo && $root_x < [$box xMax] + $halo &&
      $root_y > [$box yMin] - $halo && $root_y < [$box yMax] + $halo} {
    set root_x [expr {[$box xMax] + 2 * $halo}]
  }
}

set clk_net    [[$block findBTerm clk] getNet]
set root_gates {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend root_gates $inst }
}
set step [expr {round(1.5 * $dbu)}]
set slot 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates] {
  set offset [expr {($slot % 2 ? -1 : 1) * (($slot + 1) / 2) * $step}]
  $inst setLocation [expr {$root_x + $offset}] $root_y
  $inst setPlacementStatus PLACED
  incr slot
}
# From the middle of the die each root gate drives a subtree across it, and
# ICGx1 took up to 175 ps there. ICGx4 has the same pins and function.
set strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst $root_gates { $inst swapMaster $strong }
detailed_placement
foreach inst $root_gates { $inst setPlacementStatus LOCKED }

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put every macro on one macro tree, clocked well
# ahead of the registers around it. The macro clock pins are taken off their
# nets here and hung on the nearest leaf of the same gated branch after the
# tree is built. Each pin is kept with the gate or buffer output that drove
# it, since the tree builder renames and splits the nets.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 41 "[$inst getName]/[[$iterm getMTerm] getName] has no clock driver"
    }
    lappend macro_clocks [list $iterm $driver]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Leaf clusters are held to 25 um and 16 sinks. With the builder's own
# limits the small gated branches of run R7 kept leaf nets up to 86 um by
# 46 um, and their clock pins reached 132.8 ps of slew at the typical
# corner against 60 ps.
clock_tree_synthesis \
  -buf_list  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf  BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_max_diameter 25 \
  -sink_clustering_size 16 \
  -repair_clock_nets

# The builder's clusters still left leaf nets wider than 25 um, and leaf
# drivers far from their sinks. Leaves over 30 um are split into near
# groups of 12 um, each with its own driver, and a driver over 20 um from
# its group moves to it.
source flow/clock_leaves.tcl
split_wide_leaves cts 30.0 12.0 20.0

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Nets below a clock net reached through tree buffers only, so that a
# macro stays on its own gated branch. The builder's dummy loads have no
# output net, and the macro buffers added here are left out.
proc branch_nets {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    dict set found $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] &&
          ![string match macro_clock_* [$inst getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend todo $next }
      }
    }
  }
  return $found
}

# Clock nets from a register's clock pin up to the port, through tree
# buffers and gates.
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    lappend path $net
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return $path
}

# Each macro clock pin gets a buffer of its own at the pin, fed from the
# point where the clock of the macro's capture and write registers leaves
# the macro's own branch, usually the input of the gate inferred for those
# registers. The macro then runs a gate and a subtree ahead of them, which
# keeps hold on its inputs. Hung on a plain leaf of the branch instead, a
# macro arrived up to 500 ps after its registers.
set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set hung 0
foreach entry $macro_clocks {
  lassign $entry iterm driver
  lassign [$iterm getAvgXY] found pin_x pin_y
  set macro  [$iterm getInst]
  set branch [branch_nets [$driver getNet]]
  set votes  {}
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || ![string match SDF* [[$inst getMaster] getName]]} continue
      foreach step [clock_path [$inst findITerm CLK]] {
        if {[dict exists $branch $step]} {
          dict incr votes $step
          break
        }
      }
    }
  }
  set best [$driver getNet]
  set most 0
  dict for {net count} $votes {
    if {$count > $most} {
      set most $count
      set best $net
    }
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$macro getName]_[[$iterm getMTerm] getName] _]
  set buffer [odb::dbInst_create $block $macro_buffer macro_clock_$name]
  set box [$macro getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 2 * [$macro_buffer getWidth]}]
  } else {
    set x [expr {[$box xMax] + [$macro_buffer getWidth]}]
  }
  $buffer setLocation $x [expr {min($pin_y, [[$block getCoreArea] yMax] - [$macro_buffer getHeight])}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_net_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr hung
}
global_connect
utl::info FLW 40 "$hung macro clock pins hung on the register tree"
detailed_placement

# Port budgets count from the mean register clock arrival, so the
# constraints are read again now that the tree exists, on the tree's
# estimated wires.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers as one group
# ----------------------------------------------------------------------------

source flow/port_balance.tcl
balance_port_branches cts 15.0 10 {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement
balance_port_registers cts 25.0 2 {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement

report_corners "4_2_cts tree"
report_clock_skew -setup
save_stage 4_2_cts
