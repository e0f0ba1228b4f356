source [file join [file dirname [info script]] common.tcl]

load_clocked_stage $results/5_4_fill.odb 0
global_connect
check_supplies

# database, layout and netlist, written before extraction
write_db $results/6_final.odb
write_def $results/6_final.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $results/6_final.v
write_sdc -no_timestamp $results/6_final.sdc

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $stack_dir/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef
report_stage_timing 6_final {slow fast}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# abstract
write_abstract_lef -bloat_occupied_layers $results/abg_tile.lef
puts "saved $results/6_final.odb"
