# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and gets
# the functional clock with scan_en free, so that repair also sees the shift
# paths at the faster clock.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} else {
  set mode flow
}
switch -- $mode {
  func    { set period 12.5 }
  shift   { set period 40.0 }
  flow    { set period 12.5 }
  default { error "mvc_top.sdc: unknown mode $mode" }
}

# CLOCK
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their own delays take 10% on both
# sides where every other cell takes 5%.
set sram_masters [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_delay $sram_masters

# TEST MODE
if {$mode eq "func"} {
  # Functional timing holds the scan muxes and the clock gates' test enables
  # on their functional inputs.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift timing holds every scan mux on scan data and every clock gate open.
  set_case_analysis 1 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SRAM INPUT EDGES
# The SRAM views limit addr and wmask edges to 0.04 ns, which no cell of the
# kit drives. Their setup and hold tables are flat, so the whole top is held
# to 0.5 ns instead, the limit that the same views set on their other inputs.
set_max_transition 0.5 [current_design]

# BUDGETS FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# RESET
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
# rst_n is asynchronous and meets only the first stage of mvc_reset_sync.
# The bound keeps its wire from the north pin within the north budget.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
# Hold is left out because the second stage takes any arrival of rst_n.
set_false_path -hold -from [get_ports rst_n]

# SOURCE STREAM
set source_in [get_ports -filter "direction == input" src_*]
set_input_delay {*}$outside -max 5.0 $source_in
set_input_delay {*}$outside -min 0.0 $source_in
set_output_delay {*}$outside -max 5.0 [get_ports src_tready]
set_output_delay {*}$outside -min 0.0 [get_ports src_tready]

# FETCH REQUESTS
set_input_delay {*}$outside -max 5.0 [get_ports fetch_ready]
set_input_delay {*}$outside -min 0.0 [get_ports fetch_ready]
set fetch_out [get_ports -filter "direction == output" fetch_*]
set_output_delay {*}$outside -max 5.0 $fetch_out
set_output_delay {*}$outside -min 0.0 $fetch_out

# TILE STREAM
set_input_delay {*}$outside -max 5.6 [get_ports tile_tready]
set_input_delay {*}$outside -min 0.0 [get_ports tile_tready]
set tile_out [get_ports -filter "direction == output" tile_*]
set_output_delay {*}$outside -max 5.6 $tile_out
set_output_delay {*}$outside -min 0.0 $tile_out

# PASS-THROUGH BUS
set_input_delay {*}$outside -max 6.8 [get_ports {bus_in_data* bus_in_side*}]
set_input_delay {*}$outside -min 0.0 [get_ports {bus_in_data* bus_in_side*}]
set_output_delay {*}$outside -max 6.8 [get_ports {bus_out_data* bus_out_side*}]
set_output_delay {*}$outside -min 0.0 [get_ports {bus_out_data* bus_out_side*}]

# INTERRUPT
set_output_delay {*}$outside -max 4.4 [get_ports irq]
set_output_delay {*}$outside -min 0.0 [get_ports irq]

# SCAN
# The tester and its pads take a quarter of the cycle on each side of the
# scan ports (10 ns at the 40 ns shift clock). The same share in the other
# modes keeps the chain ends bound though nothing is sampled there.
set scan_share [expr {0.25 * $period}]
set_input_delay {*}$outside -max $scan_share [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

if {$mode eq "flow"} {
  # scan_en is held at 0 in func and at 1 in shift, and the tester changes
  # it only between shift cycles of 40 ns. In the flow it is free at the
  # 12.5 ns clock, so its tree to every flop of the die gets three cycles
  # (37.5 ns, within one shift cycle) and keeps its hold check at edge 0.
  set_multicycle_path -setup 3 -from [get_ports scan_en]
  set_multicycle_path -hold 2 -from [get_ports scan_en]

  # Scan data moves only in shift mode too. Where a chain changes row or
  # level its hop runs across the die, up to 3 mm from the last flop of the
  # top's segment to the lockup latch at engine 0, so scan data gets the
  # same three cycles.
  set scan_data [concat [get_pins -hierarchical */SCD] [get_pins scan_lockup_*/D] [get_pins u_engine*/scan_in*]]
  set_multicycle_path -setup 3 -to $scan_data
  set_multicycle_path -hold 2 -to $scan_data
} elseif {$mode eq "func"} {
  # The engines' timing views keep a setup check at scan_in that no case
  # analysis can switch off, so the hop from the top's segment through the
  # lockup latch to engine 0 is timed in func mode as well. With scan_en at
  # 0 nothing there is sampled: the engine's rtl check proves every engine
  # register equal to the RTL, which reads no scan_in, with scan_en held at
  # 0. The hop gets the flow's three cycles. It is named from the latches,
  # which drive nothing else, so that flat timing through the engine's
  # netlist sees the same exception. The synthesised netlist has no latches
  # yet, since placement inserts them.
  set lockups [get_cells -quiet scan_lockup_*]
  if {[llength $lockups] > 0} {
    set_multicycle_path -setup 3 -from $lockups
    set_multicycle_path -hold 2 -from $lockups
  }
}
