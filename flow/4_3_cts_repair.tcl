# ============================================================================
# 4_3_cts_repair.tcl  Setup and hold repair on the built tree
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_stage 4_2_cts {estimate_parasitics -placement}
source flow/backend.tcl

set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners "4_3_cts_repair tree"

# ----------------------------------------------------------------------------
# Post-tree repair at both corners
# ----------------------------------------------------------------------------

# Setup repair works on the worst tenth of the failing endpoints. Over all
# of them it took about 0.75 s an endpoint here and stalled at the same WNS.
# Hold buffers on the fakeram inputs are the bulk of the hold repair, so the
# buffer limit is raised above the default 20% and the HB delay cells are
# allowed for it.
unset_dont_use [get_lib_cells {*/HB*x*}]
repair_timing -setup -setup_margin 0 -repair_tns 10 -verbose
repair_timing -hold  -hold_margin 15 -max_buffer_percent 40 -verbose
set_dont_use [get_lib_cells {*/HB*x*}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_corners "4_3_cts_repair repaired"
report_clock_skew -setup
report_clock_skew -hold

save_stage 4_3_cts_repair
