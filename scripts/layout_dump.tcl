# ============================================================================
# layout_dump.tcl  Instance boxes of a database for the layout picture
# ============================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [[$inst getMaster] getType]
  puts $out "[$inst getName] $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
