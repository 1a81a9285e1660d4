# ============================================================================
# 6_3_views.tcl  Timing model and abstract of one corner
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
set corner $::env(LOAD_CORNER)
load_stage 6_final [list read_spef $results/6_final_$corner.spef]
set_propagated_clock [all_clocks]

# The model would otherwise count the port driving cell into every arc.
set_drive 0 [all_inputs]

write_timing_model -library_name ciip_eval_$corner -cell_name ciip_eval $results/ciip_eval_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/ciip_eval.lef
}
