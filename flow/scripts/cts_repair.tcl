source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set ::clock_tree_built 1
load_design $level_dir/5_cts_tree.odb

# Port budgets count from the registers' mean clock arrival, so the SDC is
# read with the tree built and the clocks propagated.
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -include_internal_latency
}

# TIMING REPAIR
# Both corners are loaded: setup is repaired at ss_100C_1v60 and hold, with
# margin, at ff_n40C_1v95.
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $level_dir/5_cts.odb
