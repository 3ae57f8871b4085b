# Faaborg-XBAR sign-off configuration, following the implementation

include = "signoff/faaborg_xbar.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/faaborg_xbar/base/1_2_yosys.v"
odb = "build/flow/results/asap7/faaborg_xbar/base/6_final.odb"
gds = "build/flow/results/asap7/faaborg_xbar/base/6_final.gds"

# graded slow libraries from scripts/grade_libs.py
[[corner]]
name = "SS_aged"
lib = ["build/grade/*.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement"

# Port budgets that the specification leaves to the implementation: the
# functional ports keep their functional budgets in shift mode, and the scan
# ports take the slices' budget in func mode and 2 ns of the 10 ns shift period.
[[timing.port]]
name = ["sh*"]
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["sl*"]
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.request_level", "u_reg_block.fabric_ack"]
reason = "the request level enters clk, and the acknowledge level returns to reg_clk, through two-stage sync_cell synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.held_write", "u_reg_block.held_addr", "u_reg_block.held_wdata"]
reason = "direction, address and write data are captured in reg_clk with the request and stay still until the acknowledge; clk uses them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.fabric_rdata"]
reason = "read data has no reset and loads only on an access, on the clk edge that raises the acknowledge level; the request synchronizer and the acknowledge stay out of the fabric reset, no access starts in reset and the acknowledge holds until the synchronized request falls, so no later access, before or after a fabric reset, loads it again until the request level has fallen, and reg_clk takes it only after the synchronized acknowledge (specification, Clock domain crossing)"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["g_shader_pins[*].u_reset_sync.stages", "g_slice_pins[*].u_reset_sync.stages", "u_reset_sync_fabric.stages"]
modes = ["func"]
reason = "fabric reset, asserted asynchronously and released through reset_sync in clk, one for the core and one for each shader and slice pin group"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset_sync_register.stages"]
modes = ["func"]
reason = "register port reset, asserted asynchronously and released through reset_sync in reg_clk"

# write data bits 16 to 31 have no register behind them
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every configuration register is 16 bits wide, so reg_wdata[31:16] is ignored, as the interface states"

# read data bits 16 to 31 that are 0 in the ID register
[[allow]]
what = "constant_output"
names = ["reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "only the ID register (0x46415842) is wider than 16 bits, so the bits of reg_rdata[31:16] that are 0 in it read 0 from every register, as the interface's register table gives"

# port stops' near and far half-sector registers under the top-level bench's traffic, on RTL only
[[extra_bench]]
top = "far_mark_tb"
files = ["tb/faaborg_xbar_tb.sv", "tb/far_mark_tb.sv"]
plusargs = ["+test=latency", "+test=workload", "+test=reset", "+test=random +seed=1", "+test=random +seed=2"]

# activity for power from the all-port read window of the workload run
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Hand-off views of the release: the committed copies in views/ must equal what make views
# rebuilds from the final database.
[[rebuilt]]
committed = "views/faaborg_xbar.lef"
built = "build/views/faaborg_xbar.lef"

[[rebuilt]]
committed = "views/faaborg_xbar_SS_aged.lib"
built = "build/views/faaborg_xbar_SS_aged.lib"

[[rebuilt]]
committed = "views/faaborg_xbar_TT.lib"
built = "build/views/faaborg_xbar_TT.lib"

[[rebuilt]]
committed = "views/faaborg_xbar_FF.lib"
built = "build/views/faaborg_xbar_FF.lib"
