# ============================================================================
# 3_1_global_place.tcl  Global placement
# ============================================================================

source flow/load.tcl
load_stage 2_6_scan

set_routing_layers -signal M2-M7 -clock M4-M7
check_constraints

# Timing-driven placement had rebuffered 15,100 of 151,607 pins after 17
# minutes here, so placement is driven by wire length and the repair stage
# that follows does the timing.
global_placement -density 0.60 -pad_left 1 -pad_right 1

check_supply_pins

save_stage 3_1_global_place
