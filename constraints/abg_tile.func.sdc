# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional operation
# scan_en is held low whenever the tile runs, so the chains and every change of scan_en are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# neighbouring tiles
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [get_ports *]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# sram macros
# The macro views are typical only, and the kit's SRAM-flavour cells are 1.5 times slower at SS than at TT,
# so macro arcs are derated 50% late, and 10% early as for any typical-only view.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.5 -cell_delay $sram_cells
set_timing_derate -early 0.9 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# load port, west
set_input_delay {*}$core -max 555 [get_ports {ld_valid ld_kind[*] ld_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ld_valid ld_kind[*] ld_data[*]}]
set_output_delay {*}$core -max 555 [get_ports ld_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ready]

# dP in and dS out, north
set_input_delay {*}$core -max 445 [get_ports {dp_valid dp_data[*] ds_ready}]
set_input_delay {*}$core -min 0 [get_ports {dp_valid dp_data[*] ds_ready}]
set_output_delay {*}$core -max 445 [get_ports {dp_ready ds_valid ds_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {dp_ready ds_valid ds_data[*]}]

# drain, east
set_input_delay {*}$core -max 500 [get_ports db_ready]
set_input_delay {*}$core -min 0 [get_ports db_ready]
set_output_delay {*}$core -max 500 [get_ports {db_valid db_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {db_valid db_data[*]}]

# register port, south
set_input_delay {*}$register_port -max 2000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_port -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_port -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_port -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan chains
# Chains 0 to 6 are clocked by clk and chain 7 by reg_clk, and each scan pin gets half the period of its chain's clock.
set_input_delay {*}$core -max 500 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$register_port -max 2500 [get_ports {scan_in[7]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_port -max 2500 [get_ports {scan_out[7]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[7]}]

# resets
# rst_n is asynchronous at the pin and enters only its reset synchronizer, so it has no input delay. Its path to the
# synchronizer is bounded to one clk period so that an assertion clears both stages within the cycle in which the pin
# falls. The synchronized reset is timed from there as a clocked path.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The release of rst_n is resynchronized, so a removal miss at the first stage is absorbed by the second.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is bounded to one reg_clk period at its own synchronizer for the same reason as rst_n.
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
# The release of reg_rst_n is resynchronized, so a removal miss at the first stage is absorbed by the second.
set_false_path -hold -from [get_ports reg_rst_n]

# clock crossings
# clk and reg_clk are asynchronous. A path from reg_clk ends at a synchronizer's first stage or at a configuration
# register that is loaded two synchronized edges after its data was held, so it is bounded to one clk period in place
# of an edge relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The two clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# A path from clk ends at a synchronizer's first stage, so it is bounded to one reg_clk period in place of an edge relation.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The two clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
