# ============================================================================
# port_balance.tcl  Port-register branches delayed to the latest
# ============================================================================

# Needs near_groups from clock_leaves.tcl.

# Port budgets count from the mean clock arrival of the port registers, and
# each register must stay within 5% of the period of that mean. The tree
# builder balances each gated branch on its own, so the branches' means
# spread by the depth of the gates above them (78 ps in run R7, 490.8 to
# 568.4 ps). A branch cannot be made earlier, so every early one is
# delayed towards the latest.

# Clock pins of the registers on functional port paths, each as its timer
# pin and its odb pin.
proc port_clock_pins {} {
  set pins {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[lsearch -exact {clk pclk rst_n presetn scan_en test_mode} $name] >= 0 ||
        [string match scan_* $name]} continue
    if {[get_property $port direction] eq "input"} {
      set found [get_fanout -from $port -flat -endpoints_only -trace_arcs enabled]
    } else {
      set found [get_fanin -to $port -flat -startpoints_only -trace_arcs enabled]
    }
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects [get_pins -quiet $found]]] {
      if {![get_property $pin is_register_clock]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {![[[$iterm getInst] getMaster] isBlock]} { dict set pins $pin $iterm }
    }
  }
  return $pins
}

# The first gate above a clock pin, or with through_gates the clock port at
# the root, through tree buffers.
proc gate_of {iterm {through_gates 0}} {
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] { return [expr {$through_gates ? [$bterm getName] : ""}] }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {!$through_gates} { return $inst }
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
}

# Mean late arrival of the port registers below each gate on clk.
proc branch_means {pins} {
  set arrivals {}
  dict for {pin iterm} $pins {
    set gate [gate_of $iterm]
    if {$gate eq "" || [gate_of [$gate findITerm CLK] 1] ne "clk"} continue
    dict lappend arrivals $gate [get_property $pin arrival_max_rise]
  }
  set means {}
  dict for {gate values} $arrivals {
    dict set means $gate [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
  return $means
}

# Each early branch is delayed at its leaves, so that gates nested below
# it keep their time. Every leaf net that clocks a port register of a
# branch more than tolerance ps ahead of the latest gets a buffer ahead of
# its flip-flops, two where the branch is more than 60 ps ahead. A BUFx4
# at a leaf adds about 30 ps at the slow corner. The target is the latest branch at
# the start, and the caller's command estimates the parasitics again after
# each round.
proc balance_port_branches {prefix tolerance rounds estimate {lift 1}} {
  set pins     [port_clock_pins]
  set inserted 0
  set target   ""
  for {set round 0} {$round < $rounds} {incr round} {
    set means [branch_means $pins]
    if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $means]] }
    set early {}
    dict for {gate mean} $means {
      if {$mean < $target - $tolerance} { dict set early $gate [expr {$target - $mean > 60.0 ? 2 : 1}] }
    }
    utl::info FLW 43 [format "round %d, %d branches, target %.1f ps, earliest %.1f ps, latest %.1f ps, %d early" \
      $round [dict size $means] $target [tcl::mathfunc::min {*}[dict values $means]] \
      [tcl::mathfunc::max {*}[dict values $means]] [dict size $early]]
    if {![dict size $early]} break
    set leaves {}
    dict for {pin iterm} $pins {
      set gate [gate_of $iterm]
      if {$gate eq "" || ![dict exists $early $gate]} continue
      dict set leaves [[$iterm getNet] getName] [dict get $early $gate]
    }
    set block [ord::get_db_block]
    dict for {name count} $leaves {
      set flops {}
      foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] ||
            [[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[$inst getMaster] getName]]} continue
        lappend flops $iterm
      }
      # One buffer chain for each near group, so that no BUFx4 drives the
      # whole leaf. In run R8 a single one spanned 120 um by 40 um and its
      # clock pins reached 111.6 ps of slew at the typical corner.
      foreach group [near_groups $flops 10.0] {
        set loads [lmap iterm $group {get_pins [[$iterm getInst] getName]/CLK}]
        for {set i 0} {$i < $count} {incr i} {
          insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
            -buffer_name ${prefix}_port_balance_$inserted -net_name ${prefix}_port_balance_net_$inserted
          incr inserted
        }
      }
    }
    {*}$estimate
  }
  utl::info FLW 42 "$inserted delay buffers put ahead of early port-register leaves"

  # A register far behind the target, usually the one remote sink of its
  # leaf, moves up to the input of the delay buffer that drives it. The
  # move is made in the database, which parasitics from the global route
  # do not follow (EST-0104), so lift is 0 after the global route.
  set moved 0
  for {set round 0} {$lift && $round < 3 && $target ne ""} {incr round} {
    set late {}
    dict for {pin iterm} $pins {
      if {[get_property $pin arrival_max_rise] < $target + 2 * $tolerance} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match *_port_balance_* [[$driver getInst] getName]]} continue
      lappend late $iterm [[[$driver getInst] findITerm A] getNet]
    }
    if {![llength $late]} break
    foreach {iterm upstream} $late {
      $iterm disconnect
      $iterm connect $upstream
      incr moved
    }
    {*}$estimate
  }
  utl::info FLW 44 "$moved late port registers moved up one delay buffer"
  return $inserted
}

# ----------------------------------------------------------------------------
# Single port registers
# ----------------------------------------------------------------------------

# Sign-off holds every port register, not only each branch mean, within
# 5% of the period of the mean of all of them (47.15 ps). After the branch
# balancing the farthest register of run R8 stood 52.0 ps from the mean.
# Groups of near registers on one leaf that are more than tolerance ps
# ahead of the mean get a delay buffer for about each 30 ps of the
# shortfall, up to three. Registers behind the mean are left alone.
proc balance_port_registers {prefix tolerance rounds estimate {step 30.0}} {
  set pins {}
  dict for {pin iterm} [port_clock_pins] {
    if {[gate_of $iterm 1] eq "clk"} { dict set pins $pin $iterm }
  }
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [lmap pin [dict keys $pins] {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set early {}
    set over  0
    dict for {pin iterm} $pins {
      set short [expr {$mean - [get_property $pin arrival_max_rise]}]
      if {abs($short) > 47.15} { incr over }
      if {$short <= $tolerance} continue
      dict lappend early [[$iterm getNet] getName] [list $iterm $short]
    }
    utl::info FLW 45 [format "round %d, %d port registers on clk, mean %.1f ps, min %.1f, max %.1f, %d over 47.15 ps, %d leaves early" \
      $round [dict size $pins] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      $over [dict size $early]]
    if {![dict size $early]} break
    dict for {net members} $early {
      set by_iterm {}
      foreach member $members { dict set by_iterm [lindex $member 0] [lindex $member 1] }
      foreach group [near_groups [dict keys $by_iterm] 10.0] {
        set shorts [lmap iterm $group {dict get $by_iterm $iterm}]
        set short  [expr {[tcl::mathop::+ {*}$shorts] / double([llength $shorts])}]
        set count  [expr {max(1, min(3, round($short / $step)))}]
        set loads  [lmap iterm $group {get_pins [[$iterm getInst] getName]/CLK}]
        for {set i 0} {$i < $count} {incr i} {
          insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
            -buffer_name ${prefix}_port_skew_$inserted -net_name ${prefix}_port_skew_net_$inserted
          incr inserted
        }
      }
    }
    {*}$estimate
  }
  utl::info FLW 46 "$inserted delay buffers put ahead of early port registers"
  return $inserted
}
