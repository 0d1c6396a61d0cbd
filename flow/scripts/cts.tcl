source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_design $level_dir/4_place.odb
set block [ord::get_db_block]

# CLOCK TREE
# The tree is built with the slow corner alone, because with two corners
# loaded the builder finds no layout for its dummy loads (CTS-0118).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets

estimate_parasitics -placement
detailed_placement

write_db $level_dir/5_cts_tree.odb
