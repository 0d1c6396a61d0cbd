source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_design $level_dir/1_synth.v
source $::env(PROJECT_DIR)/flow/scripts/sizes.tcl
set block [ord::get_db_block]

# OUTLINE AND ROWS
set core_right [expr { $engine_width - $engine_margin_x }]
set core_top [expr { $engine_height - $engine_margin_y }]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $engine_width $engine_height] \
  -core_area [list $engine_margin_x $engine_margin_y $core_right $core_top]
source $platform_dir/make_tracks.tcl

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / 1e6 }]
}
set core_area [expr { ($core_right - $engine_margin_x) * ($core_top - $engine_margin_y) }]
puts [format "UTILIZATION engine cells %.0f um2 over core %.0f um2 = %.1f%%" \
  $cell_area $core_area [expr { 100 * $cell_area / $core_area }]]

# TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# TIE CELLS
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# BUS AND SCAN PINS
# Each packet bit enters and leaves at the same height, bit 0 (data 0) at the
# south end and side 15 at the north end, so the top routes it straight
# across. The four scan ports take the slots at the quarter heights.
set bits {}
foreach port {data side} width {128 16} {
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits [list bus_in_${port}\[$i\] bus_out_${port}\[$i\]]
  }
}
set slots [expr { [llength $bits] + 4 }]
set scan_slots {}
for { set i 0 } { $i < 4 } { incr i } {
  lappend scan_slots [expr { int(($i + 0.5) * $slots / 4) }]
}
set track_pitch 0.68
set track_offset 0.34
set slot_pitch [expr { ($core_top - $engine_margin_y) / $slots }]
set scan_index 0
set bit_index 0
for { set slot 0 } { $slot < $slots } { incr slot } {
  set y [expr { $engine_margin_y + ($slot + 0.5) * $slot_pitch }]
  set y [expr { $track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch }]
  if { [lsearch $scan_slots $slot] >= 0 } {
    set pair [list scan_in\[$scan_index\] scan_out\[$scan_index\]]
    incr scan_index
  } else {
    set pair [lindex $bits $bit_index]
    incr bit_index
  }
  place_pin -pin_name [lindex $pair 0] -layer met3 -location [list 0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
  place_pin -pin_name [lindex $pair 1] -layer met3 -location [list $engine_width $y] -pin_size {1.0 0.3} -force_to_die_boundary
}

# NORTH AND SOUTH PINS
# North pins run west to east in the order of their partners in the top:
# the pixel router, the issuer, the glyph arbiter, then the write-out
# arbiter at the east end.
set_io_pin_constraint -pin_names [get_ports tb_*] -region bottom:*
set north_groups {pix_* job_* gs_* {clk_core rst_n scan_en} stat_* out_*}
set north_ports {}
foreach pattern $north_groups {
  lappend north_ports [get_ports $pattern]
}
set north_count 0
foreach ports $north_ports {
  incr north_count [llength $ports]
}
set x $engine_margin_x
foreach ports $north_ports {
  set span [expr { ($core_right - $engine_margin_x) * [llength $ports] / $north_count }]
  set_io_pin_constraint -pin_names $ports -region top:[format %.2f $x]-[format %.2f [expr { $x + $span }]]
  set x [expr { $x + $span }]
}
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

write_db $level_dir/2_floorplan.odb
