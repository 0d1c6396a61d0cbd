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

# TIMING VIEW
# From the routed engine the view takes the corner's extracted parasitics
# and the built tree, whose insertion delay it states on clk_core for the
# top's tree. From the placed engine it rests on placement parasitics and
# ideal clocks, and is an estimate.
set stage $::env(ABSTRACT_STAGE)
load_design $level_dir/$stage.odb
if { $stage eq "6_final" } {
  read_spef $level_dir/6_final_$corner.spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name mvc_engine_$corner $view_dir/mvc_engine_$corner.lib

# LAYOUT VIEW
# The abstract states no antenna gate area, so each input pin gets the gate
# area of the cells that its net reaches inside the engine, taken from the
# cells' LEF. Diodes inside are left out, which errs on the safe side. A nominal area would ask the top for diodes on nets that the
# engine's own input buffers protect.
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/mvc_engine_raw.lef
  set channel [open $view_dir/mvc_engine_gates.txt w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if { [$iterm isInputSignal] && ![string match sky130_fd_sc_hd__diode_* $master] } {
        puts $channel "[$bterm getName] $master [[$iterm getMTerm] getName]"
      }
    }
  }
  close $channel
  exec python3 $::env(PROJECT_DIR)/flow/scripts/macro_views.py lef $view_dir/mvc_engine_raw.lef $view_dir/mvc_engine.lef \
    --gates $view_dir/mvc_engine_gates.txt --cell-lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
}
