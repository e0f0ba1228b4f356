include = ["signoff/abg_tile_1ghz.limits.toml", "signoff/abg_tile_1ghz.bumps.toml"]
design = "design.json"

[vars]
results = "build/flow/results/asap7/abg_tile/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/abg_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abg_tile.shift.sdc"]

# sram macros
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# seven-layer stack
[platform]
lef = [
  "build/stack/asap7/lef/asap7_tech_7m.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# outline, fixed with the netlist of synth_r14: 268.272 x 190.080 um (1.4:1 at 48% starting utilization)
[[goal]]
figure = "die_area_um2"
min = 50992
max = 50994

# the release's target
[[goal]]
figure = "die_area_um2"
max = 54000

# ir drop
[power]
mode = "func"

# clock crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each reset pin asserts its domain's two-stage reset synchronizer at once and is released through it"

[[crossing]]
scheme = "synchroniser"
from = ["core_control.core_report", "core_control.core_report_ack", "regs.reg_report", "regs.core_report_seen"]
reason = "reset report and acknowledge levels of both domains, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["regs.start_req", "core_control.start_ack"]
reason = "four-phase start handshake, each level through a two-stage synchronizer"

# The LSE/D register file is written on reg_clk and read on clk inside the macro, where no crossing is searched.
# Its halves are handed over by the full and consumed levels below.
[[crossing]]
scheme = "synchroniser"
from = ["regs.lsed_full", "sequencer.lsed_consumed"]
reason = "four-phase full and consumed handshake of each LSE/D half, each level through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_control.busy", "core_control.done", "core_control.in_abort", "core_control.run_aborted", "core_control.load_error_flag", "regs.load_error_ack"]
reason = "status levels for the register port and the load error flag with its acknowledge, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["regs.passes", "regs.scale"]
reason = "PASSES and SCALE are held while start_req is high and are loaded into the core only on the synchronized start"

# register names
[[retimed]]
registers = ["g_lane*.lane_group.chunk_pipe*"]
reason = "synthesis renames the elements of the chunk pipeline, an unpacked array of 2-bit words indexed from 1, so that chunk_pipe[1][0] of the netlist is another bit than the RTL's; the random runs compare what they feed"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight chains are swapped in and stitched on the placed database, and scan_out is tied low in the RTL until then"
