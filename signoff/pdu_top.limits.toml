kind = "block"
kit = "sky130hd"
cells = 40000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[timing]
max_delay_ns = 9.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.09
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "n_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "e_*"
modes = ["func"]
input_ns = [0.0, 5.9]
output_ns = [0.0, 5.9]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "s_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "w_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[goal]]
figure = "bench_round_cycles"
max = 110

[[goal]]
figure = "die_area_um2"
max = 6448540
