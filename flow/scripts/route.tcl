source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set ::clock_tree_built 1
load_design $level_dir/5_grt.odb
set reports $level_dir/reports
file mkdir $reports

# ENTRY CHECK
# Detailed routing takes most of the run, so it starts only from a global
# route whose setup slack is within 100 ps of closure.
estimate_parasitics -global_routing
set setup_wns [sta::worst_slack -max]
if { $setup_wns < -0.1 } {
  error [format "setup WNS %.3f ns at global route, so detailed routing is not started" $setup_wns]
}

# DETAILED ROUTE
set_routing_layers -signal met1-met4 -clock met3-met4
set route_args [list -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log -drc_report_iter_step 5 -verbose 1]
# The level's iteration limits and antenna rounds are set in load.tcl.
detailed_route {*}$route_args {*}$first_route_args

# ANTENNAS
# Diodes added now need another detailed route.
for { set round 0 } { $round < $antenna_rounds && [check_antennas] } { incr round } {
  repair_antennas sky130_fd_sc_hd__diode_2
  detailed_route {*}$route_args {*}$round_route_args
}
check_antennas -report_file $reports/route_antennas.rpt

if { ![design_is_routed] } {
  error "unrouted nets remain"
}
write_db $level_dir/6_route.odb
