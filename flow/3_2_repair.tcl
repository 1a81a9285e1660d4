# ============================================================================
# 3_2_repair.tcl  Electrical and setup repair at both corners
# ============================================================================

source flow/load.tcl
load_stage 3_1_global_place

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

repair_design
repair_timing -setup -repair_tns 100

global_connect
check_supply_pins

save_stage 3_2_repair
