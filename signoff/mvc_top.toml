# The feed points of the power grid are written by make power-sources.
# The frozen build is the variant base. The ECO build is the variant eco
# (-D variant=eco), which keeps the top's database and takes the engine's
# GDS and views from the ECO build.
include = ["signoff/mvc_top.limits.toml", "signoff/mvc_top.sources.toml", "signoff/mvc_top_$variant.toml"]
design = "design.json"
patience = 4

[vars]
variant = "base"
build = "build"

[files]
synth = "$build/mvc_top/1_synth.v"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/mvc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/mvc_top.sdc"]

# MACROS
# The run-time LEF copies add ANTENNAGATEAREA to every input pin, which the
# kit's abstracts lack, so that antenna repair and checks see the nets.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/mvc_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$build/mvc_top/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# SCAN
# The top's own segment of each chain is stitched in between scan_in and
# engine 0, so engine 0's scan_in pins are driven from the segment's lockup
# latch instead of the port. With scan_en low the engine's scan muxes ignore
# them, so they are held for the comparison.
[[inserted]]
hold = { scan_en = 0, "u_engine0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into four chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches where each chain leaves the top's segment for engine 0, open only while the clock is low"

[[allow]]
what = "constant_output"
names = ["fetch_data[29]", "fetch_data[30]", "fetch_data[31]"]
reason = "bits 31 to 29 of the fetch request word are reserved and sent as zero"

# RESET
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and passes the two-stage synchroniser in mvc_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift"]
reason = "the scan stitch leaves the flops of u_reset_sync out of the chains, so in shift mode too rst_n meets only the first stage of the same two-stage synchroniser"

# SRAM PINS
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit these pins to 0.04 ns, which no kit cell drives; their setup and hold tables are flat, so the SDC's 0.5 ns applies"

# SCAN PORT BUDGETS
# The tester and its pads take a quarter of the clock cycle on each side.
[[timing.port]]
name = ["scan_en", "scan_in*"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 25.0]

# RATE AT THE DMA BOUND
# The spread run repeats the whole workload frame with each response start drawn
# from 0 to 64 cycles after its request. Its rate is held to the workload's goal
# here rather than failing inside the bench, so that the run's own tile, port
# and stall checks still gate the bench.
[[goal]]
figure = "bench_tile_cycles_spread"
max = 128

# OUTLINE
# The die is locked at the RTL freeze (commit 8c349d2). The floorplan rules
# of the design specification (section "Floorplan", "RTL freeze and die
# area") give 3,787.64 x 1,515.00 um from
# the frozen design's synthesis cell areas: the top's own cells and SRAMs at
# 46% and the four engine outlines make the core, at 5:2 with a 10 um
# margin. The goal holds the die to that area within 1 um2 on either side.
[[goal]]
figure = "die_area_um2"
min = 5738274
max = 5738275
