source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set ::clock_tree_built 1
load_design $level_dir/5_cts.odb
set reports $level_dir/reports
file mkdir $reports

# LAYERS
# Signals and the clock stay on met1 to met4 at both levels. Met5 carries
# only the top's power straps.
set_routing_layers -signal met1-met4 -clock met3-met4

# Each level sets its layer adjustments and the parasitics that its repairs
# read in a file of its own, so that a change at one level leaves the other's
# stage as it is.
source $::env(PROJECT_DIR)/flow/scripts/grt_$design.tcl

# GLOBAL ROUTE
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR
# Routed wires come out longer than the global route's, so slew and
# capacitance are repaired with a margin. The router follows each repair
# incrementally.
global_route -start_incremental
estimate_parasitics $repair_parasitics
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

global_route -start_incremental
estimate_parasitics $repair_parasitics
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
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
