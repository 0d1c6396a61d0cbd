# The frozen build is the variant base. The ECO build is the variant eco
# (-D variant=eco), and its files and [frozen] table stand in its own file.
include = ["signoff/mvc_engine.limits.toml", "signoff/mvc_engine_$variant.toml"]
patience = 2

[vars]
variant = "base"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/mvc_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/mvc_engine.sdc"]

# MACROS
# The bench runs the engine inside the whole top, so the top's SRAMs need their
# kit models here.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into four chains after global placement"

# Each chain ends in a negative-level latch, so that the next engine's first
# scan flop captures on the same rising edge without a hold race between the
# two clock trees.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches at the four chain ends, open only while the clock is low"

# PORT BUDGETS
# Derived in the note Engine port budgets from the floorplan and the top's registers.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "pix_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 8.5]

[[timing.port]]
name = "job_*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "gs_*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "tb_*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "out_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 7.5]

[[timing.port]]
name = "bus_in_*"
input_ns = [0.0, 7.5]

[[timing.port]]
name = "bus_out_*"
output_ns = [0.0, 7.5]

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 65.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 35.0]

[[timing.port]]
name = "scan_en"
input_pct = [0.0, 60.0]
