kind = "block"
kit = "sky130hd"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 8.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["src_*", "fetch_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "tile_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "bus_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 6.8]

[[timing.port]]
name = "bus_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 6.8]

[[timing.port]]
name = "irq"
modes = ["func", "shift"]
output_ns = [0.0, 4.4]

[[goal]]
figure = "bench_tile_cycles"
max = 128
