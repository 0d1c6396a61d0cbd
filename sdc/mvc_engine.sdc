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
  default { error "mvc_engine.sdc: unknown mode $mode" }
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

# BUDGETS FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# RESET
set_input_delay {*}$outside -max 4.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# WINDOW PIXELS
set pixel_in [get_ports -filter "direction == input" pix_*]
set_input_delay {*}$outside -max 4.0 $pixel_in
set_input_delay {*}$outside -min 0.0 $pixel_in
set_output_delay {*}$outside -max 8.5 [get_ports pix_ready]
set_output_delay {*}$outside -min 0.0 [get_ports pix_ready]

# JOBS
set job_in [get_ports -filter "direction == input" job_*]
set job_out [get_ports -filter "direction == output" job_*]
set_input_delay {*}$outside -max 6.0 $job_in
set_input_delay {*}$outside -min 0.0 $job_in
set_output_delay {*}$outside -max 9.0 $job_out
set_output_delay {*}$outside -min 0.0 $job_out

# GLYPH READS
set glyph_in [get_ports -filter "direction == input" gs_*]
set glyph_out [get_ports -filter "direction == output" gs_*]
set_input_delay {*}$outside -max 6.0 $glyph_in
set_input_delay {*}$outside -min 0.0 $glyph_in
set_output_delay {*}$outside -max 7.5 $glyph_out
set_output_delay {*}$outside -min 0.0 $glyph_out

# TILE BUFFER
set tile_buffer_in [get_ports -filter "direction == input" tb_*]
set tile_buffer_out [get_ports -filter "direction == output" tb_*]
set_input_delay {*}$outside -max 3.5 $tile_buffer_in
set_input_delay {*}$outside -min 0.0 $tile_buffer_in
set_output_delay {*}$outside -max 4.0 $tile_buffer_out
set_output_delay {*}$outside -min 0.0 $tile_buffer_out

# FINISHED TILES
set tile_in [get_ports -filter "direction == input" out_*]
set tile_out [get_ports -filter "direction == output" out_*]
set_input_delay {*}$outside -max 5.0 $tile_in
set_input_delay {*}$outside -min 0.0 $tile_in
set_output_delay {*}$outside -max 9.0 $tile_out
set_output_delay {*}$outside -min 0.0 $tile_out

# STATUS
set_output_delay {*}$outside -max 7.5 [get_ports stat_*]
set_output_delay {*}$outside -min 0.0 [get_ports stat_*]

# PASS-THROUGH BUS
# The stage register is the only register between two neighbours. Each side
# leaves 7.5 ns outside, which is the top's 6.8 ns plus the wire from the die
# edge to engine 0 or 3, and between abutting engines it still leaves 2.8 ns.
set_input_delay {*}$outside -max 7.5 [get_ports {bus_in_data* bus_in_side*}]
set_input_delay {*}$outside -min 0.0 [get_ports {bus_in_data* bus_in_side*}]
set_output_delay {*}$outside -max 7.5 [get_ports {bus_out_data* bus_out_side*}]
set_output_delay {*}$outside -min 0.0 [get_ports {bus_out_data* bus_out_side*}]

# SCAN
# Scan budgets are shares of the mode's period. The lockup latch at the end of
# each chain launches scan_out on the falling edge, so scan_in, which comes
# from the neighbour's latch, arrives late in the cycle (65%) and scan_out
# leaves 35% outside. scan_en crosses the top from its north pin (60%).
# The flow times shift paths at the functional period, where the engine's
# own scan_en tree does not fit in 40% of 12.5 ns, and repair_timing
# chasing it crashed (signal 11), so the flow keeps the earlier 50%.
set scan_en_share [expr { $mode eq "flow" ? 0.50 : 0.60 }]
set_input_delay {*}$outside -max [expr {0.65 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.35 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
set_input_delay {*}$outside -max [expr {$scan_en_share * $period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
