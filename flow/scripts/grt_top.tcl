source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set ::clock_tree_built 1
load_design $level_dir/5_cts.odb
set reports $level_dir/reports
file mkdir $reports

# LAYERS
set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(PROJECT_DIR)/flow/scripts/grt_mvc_top.tcl

# CLOCK RULES
# Repair's incremental route stopped on a clock net of the router's FIFOs
# with a heap underflow in the maze router (GRT-0183), which the tree's
# non-default rules cause, so the clock nets route with the default rule.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
  }
}

# GLOBAL ROUTE
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR
global_route -start_incremental
estimate_parasitics $repair_parasitics
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# Timing is repaired on the global route's parasitics. Repaired on placement
# parasitics, the band's long nets read 2.1 ns worse once routed globally.
# Slew and capacitance are repaired again on them first: the placement's
# estimate missed about 720 nets that the route sends round the band, and
# the routed top of run 22 still had 761 pins over the slew limit.
# The detailed route lengthens nets further. In run 24, with a margin of 10%
# here, 88 nets ended over the limit at sign-off, most between 0.5 and
# 0.7 ns, so the margin is now 30%. In run 26 10 nets still ended over it,
# at 1.5 to 2.2 times this estimate. A margin of 50%, here or on placement
# parasitics before the global route, kept repair_design in its first
# iteration for over 20 minutes (run 27).
# Hold is repaired with 0.1 ns of margin. With 0.05 ns the flow's own final
# report read +0.011 ns and sign-off's extraction -0.025 ns at ff.
global_route -start_incremental
estimate_parasitics -global_routing
puts [format "GRT before the second repair: %d pins over the slew limit, %d over the capacitance limit" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
repair_design -slew_margin 30 -cap_margin 20

# CLOCK DRIVERS
# repair_design leaves the clock nets alone. Where the builder's tree joins
# a buffer on one side of the engine row to loads on the other, the route
# runs round an engine: in run 27 the net of clock_split_144 took 0.28 pF of
# wire for 350 um between its pins, and sign-off read 0.747 to 0.769 ns of
# slew at ss on it behind a clkbuf_8. A clock buffer whose net reads over
# 0.35 ns here becomes a clkbuf_16, as the global route's lengths show the
# detour and the detailed route added up to half again in run 26.
set clock_drivers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set output [$inst findITerm X]
  if { ![regexp {^sky130_fd_sc_hd__clkbuf_[1248]$} $master] || [$output getNet] eq "NULL" } {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/X]]] {
    set slew [get_property $pin slew_max]
    if { [string is double -strict $slew] && $slew > $worst } {
      set worst $slew
    }
  }
  if { $worst > 0.35 && [replace_cell [$inst getName] sky130_fd_sc_hd__clkbuf_16] } {
    incr clock_drivers
  }
}
puts "GRT $clock_drivers clock buffers over 0.35 ns of slew became clkbuf_16"
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# ANTENNAS
# After global route 1,166 of the top's nets broke the antenna rules. Jumpers
# mended 621 of them. Diodes for the other 545, beside the gates, then left
# the incremental route overflowing for over 15 minutes, so the top takes
# jumpers only here and leaves the diodes to the antenna rounds of detailed
# routing, where the router finds room for them itself.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -jumper_only
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
puts [format "GRT end: %d pins over the slew limit, %d over the capacitance limit" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
write_db $level_dir/5_grt.odb
