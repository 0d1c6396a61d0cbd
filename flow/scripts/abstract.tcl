source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set corner $::env(CORNERS)
set view_dir $level_dir/views
file mkdir $view_dir

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model would count the clock port's driving cell into every
# arc, which makes the top read hold from this view too optimistically.
set text [string map [list "\\\n" " "] [read [open $sdc_file]]]
set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\y}]
set sdc_file $view_dir/abstract_$corner.sdc
set channel [open $sdc_file w]
puts $channel [join $lines \n]
close $channel

load_design $level_dir/4_place.odb
estimate_parasitics -placement

# TIMING VIEW
# The view rests on placement parasitics and ideal clocks, so it is an
# estimate until the engine is routed.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name mvc_engine_$corner $view_dir/mvc_engine_$corner.lib

# LAYOUT VIEW
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/mvc_engine_raw.lef
  exec python3 $::env(PROJECT_DIR)/flow/scripts/macro_views.py lef $view_dir/mvc_engine_raw.lef $view_dir/mvc_engine.lef
}
