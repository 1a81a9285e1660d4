# ============================================================================
# backend.tcl  Cell restrictions and timing summary after placement
# ============================================================================

# The platform's list: weak cells that crowd the routing, scan and gate
# cells that only the scan stage places, and DFFHQx4, which has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Setup and hold slack at each corner, in ps, printed and added to the
# stage summary.
proc report_corners {label} {
  global reports
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-24s %-5s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f" \
      $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  set summary [open $reports/backend_timing.txt a]
  foreach line $lines {
    puts $line
    puts $summary $line
  }
  close $summary
}
