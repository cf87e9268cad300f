# Malekula-DCE, revision A0: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 70000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 24.242
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["*"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.36]

# ports in functional mode
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 4.85]
output_ns = [0.0, 4.85]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 5.45]
output_ns = [0.0, 5.45]

[[timing.port]]
name = ["coord_*"]
modes = ["func"]
input_ns = [0.0, 4.85]
output_ns = [0.0, 4.85]

[[timing.port]]
name = ["miss_*"]
modes = ["func"]
input_ns = [0.0, 4.85]
output_ns = [0.0, 4.85]

[[timing.port]]
name = ["lite_*"]
modes = ["func"]
input_ns = [0.0, 10.9]
output_ns = [0.0, 10.9]

# ports in scan shift
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 10.9]
output_ns = [0.0, 10.9]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.9]
output_ns = [0.0, 10.9]

# drivers and loads of the top
[[timing.port]]
name = ["clk", "lite_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"
load_ff = 20.0

[[timing.port]]
name = ["*"]
input_ns = [0.0, 4.85]
output_ns = [0.0, 4.85]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# throughput
[[goal]]
figure = "bench_coords_per_cycle"
min = 4.0

[[goal]]
figure = "bench_swap_cycles"
max = 56

[[goal]]
figure = "bench_workload_coords_per_cycle"
min = 2.682

# outline, fixed at RTL freeze: 3:2 die at 48% utilization
[[goal]]
figure = "die_area_um2"
max = 5645300
