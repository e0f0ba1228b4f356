source [file join [file dirname [info script]] common.tcl]

load_clocked_stage $results/4_1_cts.odb 0
check_constrained
free_scan_enable
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement
report_stage_timing 4_2_repair_before {slow fast}

# setup and hold at both corners (margins in ps)
set setup_margin 5
set hold_margin 15
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_stage_timing 4_2_repair {slow fast}
report_design_area
save_stage 4_2_repair
