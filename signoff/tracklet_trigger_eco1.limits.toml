kind = "block"
kit = "sky130hd"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[timing]
max_delay_ns = 12.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.port]]
name = "frame_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[goal]]
figure = "bench_cycles_per_sample"
max = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 20.0

# outline fixed at RTL freeze: the L's bounding box, 2,250 x 2,160 um, at 45% utilization after SRAMs and halos
[[goal]]
figure = "die_area_um2"
max = 4860000
