source [file join [file dirname [info script]] common.tcl]

load_timing_stage $results/3_1_scan_swap.odb 0
check_constrained
free_scan_enable
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# global placement
# The placer's timing-driven mode rebuffers every net at each of its timing iterations, which
# took over 50 minutes a call at 134,000 cells, so timing is repaired once in the next stage.
global_placement -routability_driven -density 0.6 -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_stage_timing 3_place_global

# scan chains by placement
set ::env(SCAN_CHAINS) $results/scan_chains.txt
source $flow_dir/scan_stitch.tcl
global_connect

detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_stage_timing 3_place
report_design_area

save_stage 3_place
