# ============================================================================
# 3_3_detail_place.tcl  Legal placement and the placed timing
# ============================================================================

source flow/load.tcl
load_stage 3_2_repair

set_routing_layers -signal M2-M7 -clock M4-M7

detailed_placement
optimize_mirroring
check_placement -verbose

check_supplies

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
utl::teeFileBegin $reports/place_timing.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded
report_design_area
utl::teeFileEnd

save_stage 3_3_detail_place
