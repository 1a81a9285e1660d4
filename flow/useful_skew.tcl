# ============================================================================
# useful_skew.tcl  Clock buffers ahead of early leaves
# ============================================================================

# Below a gated branch the tree clocks some leaves early against the
# registers that feed them, and the 5% derate on the long uncommon part
# adds to it. A leaf whose registers fail setup at D while the paths they
# launch have room gets one or two clock buffers ahead of its sinks. Port
# registers keep their tree, since their arrivals are held near the mean.
# Hold repair after this pads the short paths into those registers.

# Port registers by database name, the scan chain ends among them, as
# sign-off counts them. Run R14 keyed them by the timer's names, which
# differ from the database's in every bus index, so leaves holding such
# registers (u_seq.rec_sent, and the chain end u_regs.lambda[36][5]) got
# up to two of these buffers and missed sign-off's port skew by 11.5 ps.
proc port_registers {} {
  set regs {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk pclk rst_n presetn scan_en test_mode}} continue
    if {[get_property $port direction] eq "input"} {
      set found [get_fanout -from $port -flat -endpoints_only -trace_arcs enabled]
    } else {
      set found [get_fanin -to $port -flat -startpoints_only -trace_arcs enabled]
    }
    foreach cell [get_cells -quiet -of_objects [get_pins -quiet $found]] {
      dict set regs [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
  return $regs
}

proc pin_slack {inst pins property} {
  set worst 1e9
  foreach pin $pins {
    if {[$inst findITerm $pin] eq "NULL"} continue
    set slack [get_property [get_pins [$inst getName]/$pin] $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc delay_early_leaves {prefix} {
  set block [ord::get_db_block]
  set port_regs [port_registers]
  set skew_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    set d_slack 1e9
    set q_slack 1e9
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL" ||
          [string match ICG* [[$inst getMaster] getName]] || [dict exists $port_regs [$inst getName]]} {
        set sinks {}
        break
      }
      lappend sinks [get_pins [$inst getName]/CLK]
      set d_slack [expr {min($d_slack, [pin_slack $inst {D SI} slack_max])}]
      set q_slack [expr {min($q_slack, [pin_slack $inst {QN Q} slack_max])}]
    }
    if {![llength $sinks] || $d_slack > -5.0 || $q_slack < 25.0} continue
    # About 25 ps a buffer at the slow corner.
    set want [expr {min(-$d_slack + 5.0, $q_slack - 15.0)}]
    set count [expr {$want > 40.0 ? 2 : 1}]
    lappend skew_nets [list [$net getName] $sinks $count]
  }
  # The placer places each new buffer as it is inserted, and needs its rows
  # set up by one legalization first.
  detailed_placement
  set inserted 0
  foreach entry $skew_nets {
    lassign $entry name sinks count
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $sinks \
        -buffer_name ${prefix}_skew_$inserted -net_name ${prefix}_skew_net_$inserted
      incr inserted
    }
  }
  utl::info FLW 94 "[llength $skew_nets] leaf nets delayed by $inserted clock buffers"
}
