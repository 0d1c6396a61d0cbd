source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set ::clock_tree_built 1
load_design $level_dir/5_cts.odb
set reports $level_dir/reports
file mkdir $reports

# LAYERS
# Signals and the clock stay on met1 to met4 at both levels. Met5 carries
# only the top's power straps.
set_routing_layers -signal met1-met4 -clock met3-met4

# Stronger adjustments on met1 and met2 (0.45, 0.35, 0.2, 0.1) pushed wires
# onto the engine's met3, where antenna repair then needed 372 diodes and
# overflowed while it placed them, so the engine keeps the stock 0.2.
# The top uses 22% of its tracks, but at 0.2 and 0.1 single gcells at the
# macros' pin fields stayed one track over after 50 iterations and the
# router did not converge. At 0.05 it converges in one round, and detailed
# routing has the space around those gcells.
if { $design eq "mvc_top" } {
  set_global_routing_layer_adjustment met1-met4 0.05
} else {
  set_global_routing_layer_adjustment met1-met4 0.2
}

# GLOBAL ROUTE
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Routed wires come out longer than the global route's, so slew and
# capacitance are repaired with a margin.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# ANTENNAS
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $level_dir/5_grt.odb
