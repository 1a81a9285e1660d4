# ============================================================================
# 2_6_scan.tcl  Scan flop replacement and clock gate test pins
# ============================================================================

source flow/load.tcl
load_stage 2_5_pdn

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_en   [$block findNet scan_en]
set test_mode [$block findNet test_mode]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Each DFF[HL]QNx* becomes the SDF[HL]x* of the same drive and Vt under the
# same name. The twin has two more pins, so odb cannot swap the master in
# place: the flop is rebuilt with its D, CLK and QN nets. SE goes to
# scan_en, and SI takes the flop's own QN until the chains are stitched
# after placement, so that no input floats.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.*)$} $master -> edge drive vt]} {
    if {[regexp {^DFF} $master]} { dict incr kept $master }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
  [$flop findITerm SE] connect $scan_en
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan flops: $swapped"
dict for {name count} $kept { puts "left without a scan twin: $count $name" }

# ----------------------------------------------------------------------------
# Clock gate test pins
# ----------------------------------------------------------------------------

# Synthesis tied SE of its inferred gates low. Joining SE to test_mode
# opens them in shift, like the gates of the RTL, so that every chain
# shifts whatever the enables hold.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net ne "NULL" && [$net getName] eq "test_mode"} continue
  $pin disconnect
  $pin connect $test_mode
  incr joined
}
puts "clock gates joined to test_mode: $joined"

global_connect
check_supply_pins

save_stage 2_6_scan
