source [file join [file dirname [info script]] common.tcl]

load_timing_stage $results/3_place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement
report_stage_timing 3_resized_before

# port buffers
# Every port that switches gets a buffer of its own, so that its load and drive are the buffer's
# and no internal net reaches the pin. The clocks' ports already drive their trunk buffers.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# slew, capacitance and fanout, then setup
# A 20% margin on slew and capacitance leaves room for the routed parasitics, which raised the
# slew of the scan enable tree above the Liberty limit without it.
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
check_supplies
report_stage_timing 3_resized
report_design_area
save_stage 3_resized

# congestion estimate; the routes are not kept
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $reports/3_resized_congestion.rpt -allow_congestion
