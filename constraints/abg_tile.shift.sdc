# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shift and capture
# scan_en is left free, so that its fall before a capture edge and its rise after it are timed to every scan flop, clock
# gate and macro enable, with the budgets of the scan chains below. The functional paths are timed here at the shift
# period as well.

# tester and neighbouring tiles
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

# functional ports
# During shift the functional ports only hold their values or show the chains' side effects, so every port gets half the
# 10 ns shift period.
set_input_delay {*}$core -max 5000 [get_ports {ld_valid ld_kind[*] ld_data[*] dp_valid dp_data[*] ds_ready db_ready}]
set_input_delay {*}$core -min 0 [get_ports {ld_valid ld_kind[*] ld_data[*] dp_valid dp_data[*] ds_ready db_ready}]
set_output_delay {*}$core -max 5000 [get_ports {ld_ready dp_ready ds_valid ds_data[*] db_valid db_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {ld_ready dp_ready ds_valid ds_data[*] db_valid db_data[*]}]
set_input_delay {*}$register_port -max 5000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_port -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_port -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_port -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan chains
# Chains 0 to 6 are clocked by clk and chain 7 by reg_clk.
set_input_delay {*}$core -max 5000 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
# scan_en also reaches the scan flops of chain 7, so it is timed from reg_clk as well.
set_input_delay {*}$register_port -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$register_port -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$register_port -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_port -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[7]}]

# resets
# rst_n is asynchronous at the pin and enters only its reset synchronizer, so it has no input delay. Its path to the
# synchronizer is bounded to one shift period so that an assertion clears both stages within the cycle in which the pin
# falls. The synchronized reset is timed from there as a clocked path.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# The release of rst_n is resynchronized, so a removal miss at the first stage is absorbed by the second.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is bounded to one shift period at its own synchronizer for the same reason as rst_n.
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
# The release of reg_rst_n is resynchronized, so a removal miss at the first stage is absorbed by the second.
set_false_path -hold -from [get_ports reg_rst_n]

# clock crossings
# No chain crosses between the domains, so a path between them is a functional crossing that carries no shift data.
# It ends at a synchronizer or a handshake-qualified register, as in functional operation, and is bounded to one shift
# period in place of an edge relation.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The two clocks are timed as unrelated, as in functional operation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# A path from clk ends at a synchronizer's first stage, so it is bounded to one shift period in place of an edge relation.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The two clocks are timed as unrelated, as in functional operation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
