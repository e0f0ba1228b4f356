source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# coarse synthesis, every module kept
# Constants cross module boundaries (-hieropt), so that the lane adders drop the logic of the
# product bits that the BF16 multipliers tie to zero.
# Copies of a high-fanout select (registers named half_select) would be merged back into one
# register, so they are kept.
yosys proc
setattr -set keep 1 w:*half_select %ci1 {t:$dff} {t:$adff} %u %i
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -hieropt -booth -noabc -run coarse:fine

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# fine synthesis
# Multipliers are Booth encoded, and carries take Yosys's Brent-Kung map rather than the
# Kogge-Stone map that ORFS adds by default.
synth -top $::env(DESIGN_NAME) -hieropt -booth -noabc -run fine:

# The fine run's cross-module pass can end before the lane adders see the product bits that the
# multipliers tie to zero, which left 128 flops and their logic in each adder (synth_r12), so
# constants are taken across the kept modules again.
opt -hier
opt -hier
opt -hier
chformal -remove
delete t:\$print
renames -wire
opt -purge

# flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# one copy for each of the 16 lanes and the 4 reducer banks
select -assert-count 20 c:*half_select*
setundef -zero

# technology mapping
# ABC maps once for area over structural choices, without the speed script's restructuring
# rounds, buffering and sizing. Those rounds took the FP32 adder from 204 to 269 um2 for a
# netlist that placement repairs on real wires anyway (runs/synth_r3.rst).
set abc_args [lreplace $abc_args 1 1 $::env(FLOW_ABC_SCRIPT)]
abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
