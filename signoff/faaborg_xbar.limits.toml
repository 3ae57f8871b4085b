# Faaborg-XBAR limits, from the specification

kind = "block"
kit = "asap7"

# ceiling: the planned size as corrected at first synthesis, about 150,000 cells
# for the storage at the derived queue depths (the first estimate was 50,000)
cells = 150000

# setup on the graded SS libraries, hold at SS and FF
[[corner]]
name = "SS_aged"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram7_64x256 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_slew_ns = 0.12

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# shader ports
[[timing.port]]
name = ["sh*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# slices
[[timing.port]]
name = ["sl*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# throughput
[[goal]]
figure = "bench_lone_port_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_all_port_read_bytes_per_cycle"
min = 64.0

[[goal]]
figure = "bench_all_port_min_beats_per_cycle"
min = 0.5

# latency without contention
[[goal]]
figure = "bench_request_latency_cycles"
max = 9

[[goal]]
figure = "bench_read_latency_cycles"
max = 13

# outline fixed at RTL freeze: 355.968 by 222.480 um, 1.6:1 at 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 79196
