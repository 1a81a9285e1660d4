# ============================================================================
# port_balance.tcl  Port-register branches held at the mean arrival
# ============================================================================

# Needs near_groups from clock_leaves.tcl, and the constraints read, which
# source sign-off's procedures for the port budgets.

# Port budgets count from the mean clock arrival of every register on the
# clock, macros and clock gates left out, each register taken midway
# between its early and late arrival (at_mean_arrival). Every port register
# must stay within 5% of the period of that mean at every corner. Run R11
# delayed each branch to the latest port branch instead, which put the
# port registers 62 ps after the mean of all registers at the slow corner
# (563.9 against 501.4 ps), and sign-off's port slack missed on both edges.
# Branches ahead of the mean are delayed towards it. A branch behind it
# cannot be made earlier here and is only reported.

# Mean of all registers and latency of each register clock pin on clk at
# the slow corner, in ps, by sign-off's own measuring procedure.
proc clock_arrivals {} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict exists $means slow]} { utl::error FLW 47 "no propagated clock arrival on clk at the slow corner" }
  set latencies {}
  dict for {pin corners} $pins {
    if {[dict exists $corners slow]} { dict set latencies [get_full_name $pin] [expr {1e12 * [dict get $corners slow]}] }
  }
  return [list [expr {1e12 * [dict get $means slow]}] $latencies]
}

# Clock pins of the registers on functional port paths, each as its timer
# pin and its odb pin. Function times the scan chain ends, so scan_in and
# scan_out count, as they do in sign-off.
proc port_clock_pins {} {
  set pins {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[lsearch -exact {clk pclk rst_n presetn scan_en test_mode} $name] >= 0} continue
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

# Mean latency of the port registers below each gate on clk.
proc branch_means {pins latencies} {
  set arrivals {}
  dict for {pin iterm} $pins {
    set gate [gate_of $iterm]
    if {$gate eq "" || [gate_of [$gate findITerm CLK] 1] ne "clk"} continue
    set name [get_full_name $pin]
    if {![dict exists $latencies $name]} continue
    dict lappend arrivals $gate [dict get $latencies $name]
  }
  set means {}
  dict for {gate values} $arrivals {
    dict set means $gate [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
  return $means
}

# Each early branch is delayed at its leaves, so that gates nested below
# it keep their time. Every leaf net that clocks a port register of a
# branch more than tolerance ps ahead of the mean of all registers gets a
# buffer ahead of its flip-flops for about each 30 ps of the shortfall, up
# to three. A BUFx4 at a leaf adds about 30 ps at the slow corner. The
# caller's command estimates the parasitics again after each round.
proc balance_port_branches {prefix tolerance rounds estimate {lift 1}} {
  set pins     [port_clock_pins]
  set inserted 0
  set target   ""
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [clock_arrivals] target latencies
    set means [branch_means $pins $latencies]
    set early {}
    set late  {}
    dict for {gate mean} $means {
      if {$mean < $target - $tolerance} {
        dict set early $gate [expr {max(1, min(3, round(($target - $mean) / 30.0)))}]
      } elseif {$mean > $target + $tolerance} {
        lappend late [$gate getName]
      }
    }
    utl::info FLW 43 [format "round %d, %d branches, mean of all registers %.1f ps, earliest %.1f ps, latest %.1f ps, %d early, %d late" \
      $round [dict size $means] $target [tcl::mathfunc::min {*}[dict values $means]] \
      [tcl::mathfunc::max {*}[dict values $means]] [dict size $early] [llength $late]]
    foreach name $late { utl::info FLW 48 "branch below $name is behind the mean" }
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
    lassign [clock_arrivals] target latencies
    set late {}
    dict for {pin iterm} $pins {
      set name [get_full_name $pin]
      if {![dict exists $latencies $name] || [dict get $latencies $name] < $target + 2 * $tolerance} continue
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
# 5% of the period of the mean of all registers (47.15 ps). Groups of near
# registers on one leaf that are more than tolerance ps ahead of that mean
# get a delay buffer for about each 30 ps of the shortfall, up to three.
# Registers behind the mean are counted and left alone.
proc balance_port_registers {prefix tolerance rounds estimate {step 30.0}} {
  set pins {}
  dict for {pin iterm} [port_clock_pins] {
    if {[gate_of $iterm 1] eq "clk"} { dict set pins [get_full_name $pin] $iterm }
  }
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [clock_arrivals] mean latencies
    set arrivals {}
    set early {}
    set over  0
    set behind 0
    dict for {name iterm} $pins {
      if {![dict exists $latencies $name]} { utl::error FLW 49 "port register $name has no clock arrival" }
      set arrival [dict get $latencies $name]
      lappend arrivals $arrival
      set short [expr {$mean - $arrival}]
      if {abs($short) > 47.15} { incr over }
      if {$short < -$tolerance} { incr behind }
      if {$short <= $tolerance} continue
      dict lappend early [[$iterm getNet] getName] [list $iterm $short]
    }
    utl::info FLW 45 [format "round %d, %d port registers on clk, mean of all registers %.1f ps, min %.1f, max %.1f, %d over 47.15 ps, %d behind, %d leaves early" \
      $round [dict size $pins] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      $over $behind [dict size $early]]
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
