# Harwich-RPDCCH: the specification's limits for the level rpdcch
kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "M7"                   # M8 and M9 carry the chip's power
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0     # tone store banks
macro_mw.fakeram7_64x256 = 6.0     # estimate store
macro_mw.fakeram_256x64 = 3.0      # survivor banks
macro_mw.fakeregfile_32x46 = 1.0   # soft buffers

[timing]
max_delay_ns = 0.889               # longest bound on a crossing or an asynchronous input

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["tone_*", "est_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["slot_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["pt_in_*"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["pt_out_*"]
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.489]
output_ns = [0.0, 0.489]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_slot_cycles"       # worst slot of the workload, last tone to closing record
max = 6000

[[goal]]
figure = "bench_passthrough_cycles"
min = 2
max = 2

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"            # frozen outline 237.168 x 159.840 um, 1.5:1 at 52% starting utilization
max = 37909
