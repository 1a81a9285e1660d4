# ============================================================================
# eco_route.tcl  ECO route around held wires in a second session
# ============================================================================

# The incremental router takes every routed wire for its own to rip up,
# which on the whole block costs a full route. A second session therefore
# reads the design from a DEF and makes each net that keeps its wires a
# special net, so that only the unrouted nets are routed.

set ::eco_route_script [file normalize [info script]]

set ::wire_opcodes {}
foreach opcode {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set ::wire_opcodes [set ::odb::dbWireDecoder_$opcode] $opcode
}
unset opcode

# ----------------------------------------------------------------------------
# Wire contents
# ----------------------------------------------------------------------------

# Shapes as drawn: segments with their extensions and rule widths, vias at
# their origin, and patches. A patch is stored relative to the last point
# and has no shape of its own in odb, so its corners are read from the
# wire's data words.
proc wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  while {[set op [dict get $::wire_opcodes [$decoder next]]] ne "END_DECODE"} {
    switch $op {
      PATH - JUNCTION {
        set points 0
        set drawn  1
      }
      SHORT - VWIRE {
        set points 0
        set drawn  0
      }
      POINT - POINT_EXT {
        lassign [expr {$op eq "POINT" ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
        if {[incr points] > 1 && $drawn} {
          set shape [$wire getShape [$decoder getJunctionId]]
          lappend shapes [list [[$shape getTechLayer] getName] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          $shape -delete
        }
      }
      VIA      { lappend shapes [list [[$decoder getVia] getName] $x $y] }
      TECH_VIA { lappend shapes [list [[$decoder getTechVia] getName] $x $y] }
      RECT {
        set id [$decoder getJunctionId]
        lappend shapes [list [[$decoder getLayer] getName] \
          [expr {$x + [$wire getData $id]}]             [expr {$y + [$wire getData [expr {$id + 1}]]}] \
          [expr {$x + [$wire getData [expr {$id + 2}]]}] [expr {$y + [$wire getData [expr {$id + 3}]]}]]
      }
    }
  }
  $decoder -delete
  return $shapes
}

proc shapes_digest {shapes} {
  return [zlib crc32 [join [lsort $shapes] \n]]
}

# Every opcode and data word of a wire, for the check that held wires
# come through untouched.
proc wire_digest {wire} {
  set words {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    lappend words [$wire getOpcode $i] [$wire getData $i]
  }
  return [zlib crc32 $words]
}

# Whether any shape on the given layers or vias touches a box in the
# buckets, which are keyed by x and y divided by the bucket size.
proc shapes_over {shapes layers vias buckets size} {
  foreach shape $shapes {
    if {[llength $shape] == 3} {
      lassign $shape via x y
      if {![dict exists $vias $via]} continue
      lassign [dict get $vias $via] x1 y1 x2 y2
      set x1 [expr {$x + $x1}]
      set y1 [expr {$y + $y1}]
      set x2 [expr {$x + $x2}]
      set y2 [expr {$y + $y2}]
    } else {
      lassign $shape layer x1 y1 x2 y2
      if {![dict exists $layers $layer]} continue
    }
    for {set bx [expr {$x1 / $size}]} {$bx <= $x2 / $size} {incr bx} {
      for {set by [expr {$y1 / $size}]} {$by <= $y2 / $size} {incr by} {
        if {![dict exists $buckets $bx,$by]} continue
        foreach box [dict get $buckets $bx,$by] {
          lassign $box px1 py1 px2 py2
          if {$x1 <= $px2 && $px1 <= $x2 && $y1 <= $py2 && $py1 <= $y2} { return 1 }
        }
      }
    }
  }
  return 0
}

# Paths, points, vias and patches in the order the router wrote them,
# with names in place of database ids. The router starts a path for each
# segment, via and patch, so junctions, shorts and virtual wires never
# appear. ASAP7 has no mask layers, so a colour is refused.
proc wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [dict get $::wire_opcodes [$decoder next]]] ne "END_DECODE"} {
    switch $op {
      PATH {
        set path [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
        if {[dict get $::wire_opcodes [$decoder peek]] eq "RULE"} {
          $decoder next
          lappend path [[[$decoder getRule] getNonDefaultRule] getName]
        }
        lappend ops $path
      }
      POINT - POINT_EXT {
        if {[$decoder getColor] ne "NULL"} {
          $decoder -delete
          utl::error FLW 101 "[[$wire getNet] getName] has mask colours, which the ECO route does not carry"
        }
        lappend ops [list POINT {*}[expr {$op eq "POINT" ? [$decoder getPoint] : [$decoder getPoint_ext]}]]
      }
      VIA       { lappend ops [list VIA [[$decoder getVia] getName]] }
      TECH_VIA  { lappend ops [list TECH_VIA [[$decoder getTechVia] getName]] }
      RECT {
        set id [$decoder getJunctionId]
        lappend ops [list RECT [$wire getData $id] [$wire getData [expr {$id + 1}]] \
          [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
      }
      default {
        $decoder -delete
        utl::error FLW 101 "[[$wire getNet] getName] has a $op in its wires, which the ECO route does not carry"
      }
    }
  }
  $decoder -delete
  return $ops
}

# ----------------------------------------------------------------------------
# ECO route
# ----------------------------------------------------------------------------

# Where the route leaves markers, the nets that they name lose their wires
# and are routed again around all others, held or just routed, in a new
# session. Returns the number of such extra rounds.
proc eco_route {block nets workdir threads {rounds 3}} {
  for {set round 0} {1} {incr round} {
    set dir [expr {$round ? "${workdir}_$round" : $workdir}]
    set markers [eco_route_round $block $nets $dir $threads]
    if {!$markers} { return $round }
    set nets {}
    set file [open $dir/eco_route_drc.rpt]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getTermCount] < 2 || ![llength [$net getGuides]]} continue
      if {$name in $nets} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      lappend nets $name
    }
    close $file
    if {$round + 1 >= $rounds || ![llength $nets]} {
      utl::error FLW 112 "ECO route left $markers markers after [expr {$round + 1}] rounds, see $dir/eco_route_drc.rpt"
    }
    utl::warn FLW 118 "ECO route round [expr {$round + 1}] left $markers markers, [llength $nets] named nets routed again"
  }
}

proc eco_route_round {block nets workdir threads} {
  set tech [$block getTech]
  file mkdir $workdir
  foreach name {eco.def eco.guide held.txt routed.txt markers.txt eco_route_drc.rpt} { file delete -force $workdir/$name }

  # Nets to route
  set targets {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 102 "ECO net $name is not in the design" }
    if {[$net getWire] ne "NULL"} { utl::error FLW 102 "ECO net $name still has wires" }
    if {[$net getTermCount] < 2} continue
    if {![llength [$net getGuides]]} { utl::error FLW 102 "ECO net $name has no global route" }
    dict set targets $name $net
  }

  # Pins of freed cells
  # A held wire over a pin of a cell whose nets are all rerouted can leave
  # that pin no access point, and the router cannot move a held wire. Nets
  # with wires over such pins, on the pin layer or the one above, are
  # therefore routed again from their global route.
  set cells {}
  dict for {name net} $targets {
    foreach iterm [$net getITerms] { dict set cells [[$iterm getInst] getName] [$iterm getInst] }
  }
  set freed {}
  set freed_cells 0
  set pin_level 1
  dict for {name inst} $cells {
    set iterms {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {![dict exists $targets [$net getName]]} {
        set iterms {}
        break
      }
      lappend iterms $iterm
    }
    if {[llength $iterms]} { incr freed_cells }
    foreach iterm $iterms {
      lappend freed $iterm
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set pin_level [expr {max($pin_level, [[$box getTechLayer] getRoutingLevel])}]
        }
      }
    }
  }
  set bucket_size 2000
  set margin      [[$tech findRoutingLayer [expr {$pin_level + 1}]] getPitch]
  set buckets {}
  foreach iterm $freed {
    set box [$iterm getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    for {set bx [expr {$x1 / $bucket_size}]} {$bx <= $x2 / $bucket_size} {incr bx} {
      for {set by [expr {$y1 / $bucket_size}]} {$by <= $y2 / $bucket_size} {incr by} {
        dict lappend buckets $bx,$by [list $x1 $y1 $x2 $y2]
      }
    }
  }
  set low_layers {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level > 0 && $level <= $pin_level + 1} { dict set low_layers [$layer getName] 1 }
  }
  set low_vias {}
  foreach via [concat [$tech getVias] [$block getVias]] {
    if {[[$via getBottomLayer] getRoutingLevel] > $pin_level} continue
    set box [$via getBBox]
    dict set low_vias [$via getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Held nets
  set digests {}
  set released 0
  set file [open $workdir/held.txt w]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $targets $name]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[$net getTermCount] > 1} { utl::error FLW 103 "net $name has no wires and is not among the ECO nets" }
      continue
    }
    set shapes [wire_shapes $wire]
    if {[llength [$net getGuides]] && [shapes_over $shapes $low_layers $low_vias $buckets $bucket_size]} {
      odb::dbWire_destroy $wire
      dict set targets $name $net
      incr released
      continue
    }
    dict set digests $name [wire_digest $wire]
    puts $file [list $name [shapes_digest $shapes]]
  }
  close $file
  utl::info FLW 114 "[llength $freed] pins of $freed_cells cells freed, $released held nets over them routed again"

  # Design and guides
  write_def $workdir/eco.def
  set file [open $workdir/eco.guide w]
  dict for {name net} $targets {
    puts $file "$name\n("
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $file ")"
  }
  close $file

  # The platform's LEF of the technology and of each library in the database.
  set lefs [list $::env(PLATFORM_DIR)/lef/[$tech getName].lef]
  foreach lib [[ord::get_db] getLibs] {
    lappend lefs $::env(PLATFORM_DIR)/lef/[$lib getName].lef
  }
  foreach lef $lefs {
    if {![file exists $lef]} { utl::error FLW 104 "no LEF $lef for the ECO route" }
  }
  set layers {}
  foreach level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] \
                      [$block getMinLayerForClock] [$block getMaxLayerForClock]] {
    set layer [$tech findRoutingLayer $level]
    if {$layer eq "NULL"} { utl::error FLW 104 "routing layers are not set for the ECO route" }
    lappend layers [$layer getName]
  }

  set script [open $workdir/route_session.tcl w]
  puts $script [list source $::eco_route_script]
  puts $script [list route_held $workdir $lefs $layers]
  close $script
  if {[catch {exec openroad -no_init -threads $threads -exit $workdir/route_session.tcl >@ stdout 2>@ stderr} message]} {
    utl::error FLW 105 "ECO route session failed: $message"
  }
  foreach name {routed.txt markers.txt} {
    if {![file exists $workdir/$name]} { utl::error FLW 105 "ECO route session wrote no $name" }
  }
  set file [open $workdir/markers.txt]
  set markers [string trim [read $file]]
  close $file
  if {![string is integer -strict $markers]} { utl::error FLW 105 "ECO route session wrote no marker count" }

  # Splice
  set encoder [odb::dbWireEncoder]
  set file [open $workdir/routed.txt]
  set spliced 0
  while {[gets $file line] >= 0} {
    lassign $line name ops
    if {![dict exists $targets $name]} { utl::error FLW 106 "ECO route returned $name, which is not an ECO net" }
    set net [dict get $targets $name]
    if {[$net getWire] ne "NULL"} { utl::error FLW 106 "ECO route returned $name twice" }
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    foreach op $ops {
      set values [lrange $op 1 end]
      switch [lindex $op 0] {
        PATH {
          lassign $values layer type rule
          set layer [$tech findLayer $layer]
          if {$rule eq ""} {
            $encoder newPath $layer $type
          } else {
            set ndr [$block findNonDefaultRule $rule]
            if {$ndr eq "NULL"} { set ndr [$tech findNonDefaultRule $rule] }
            $encoder newPath $layer $type [$ndr getLayerRule $layer]
          }
        }
        POINT    { $encoder addPoint {*}$values }
        TECH_VIA { $encoder addTechVia [$tech findVia $values] }
        VIA {
          set via [$block findVia $values]
          if {$via eq "NULL"} { utl::error FLW 106 "ECO route used via $values, which this design lacks" }
          $encoder addVia $via
        }
        RECT { $encoder addRect {*}$values }
      }
    }
    $encoder end
    if {[catch {wire_ops $wire} encoded] || $encoded ne $ops} {
      utl::error FLW 107 "wires of $name differ from those the ECO route wrote"
    }
    incr spliced
  }
  close $file
  $encoder -delete
  if {$spliced != [dict size $targets]} {
    utl::error FLW 106 "ECO route returned $spliced of [dict size $targets] nets"
  }

  # Held wires unchanged
  set changed 0
  dict for {name digest} $digests {
    if {[wire_digest [[$block findNet $name] getWire]] ne $digest} { incr changed }
  }
  if {$changed} { utl::error FLW 108 "$changed held nets changed their wires in the ECO route" }
  utl::info FLW 109 "ECO route: $spliced nets routed around [dict size $digests] held nets, $markers markers"
  return $markers
}

# ----------------------------------------------------------------------------
# Second session
# ----------------------------------------------------------------------------

# Every signal net with wires becomes special, its shapes fixed boxes in
# place. A box is given a shape type so that the router reads it flush,
# since untyped special boxes gain a half width at each end. The router
# reads a box as a path as wide as one of its even sides and stops on a box
# odd in both, so such a box goes in as two overlapping boxes of even width.
proc route_held {workdir lefs layers} {
  foreach lef $lefs { read_lef $lef }
  read_def $workdir/eco.def
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  lassign $layers signal_bottom signal_top clock_bottom clock_top
  set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top
  read_guides $workdir/eco.guide

  set expected {}
  set file [open $workdir/held.txt]
  while {[gets $file line] >= 0} { dict set expected {*}$line }
  close $file

  # Held nets
  set held 0
  set differ {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $expected $name]} { utl::error FLW 110 "$name has wires in the DEF but is not held" }
    set shapes [wire_shapes $wire]
    if {[shapes_digest $shapes] ne [dict get $expected $name]} { lappend differ $name }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[llength $shape] == 3} {
        lassign $shape via x y
        set object [$tech findVia $via]
        if {$object eq "NULL"} { set object [$block findVia $via] }
        odb::dbSBox_create $swire $object $x $y COREWIRE
        continue
      }
      lassign $shape layer x1 y1 x2 y2
      set layer [$tech findLayer $layer]
      if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
        odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 COREWIRE
        odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 COREWIRE
      } else {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  if {[llength $differ]} {
    utl::error FLW 110 "[llength $differ] held nets read from the DEF differ from the design, first [lindex $differ 0]"
  }
  if {$held != [dict size $expected]} {
    utl::error FLW 110 "$held of [dict size $expected] held nets have wires in the DEF"
  }
  utl::info FLW 111 "$held nets held as special wires"

  detailed_route -output_drc $workdir/eco_route_drc.rpt -verbose 1

  set markers [detailed_route_num_drvs]
  set routed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { utl::error FLW 113 "ECO route left [$net getName] unrouted" }
    lappend routed [list [$net getName] [wire_ops [$net getWire]]]
  }

  # The file appears only once it is whole.
  set file [open $workdir/routed.part w]
  puts $file [join $routed \n]
  close $file
  file rename -force $workdir/routed.part $workdir/routed.txt
  set file [open $workdir/markers.txt w]
  puts $file $markers
  close $file
}
