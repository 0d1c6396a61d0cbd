source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set ::clock_tree_built 1
load_design $level_dir/6_eco.odb

# FILL
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
check_placement
global_connect

# NAMES
# The top's clock feeds and splits name each buffer and its output net
# alike, which Verilog takes as one name declared twice. Such nets get a
# suffix before any file is written.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if { [[ord::get_db_block] findInst $name] ne "NULL" } {
    $net rename ${name}_net
    incr renamed
  }
}
puts "FINAL $renamed nets renamed"

write_db $level_dir/6_final.odb

# HAND-OFF FILES
# KLayout streams the GDS from the DEF.
write_def $level_dir/6_final.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} $level_dir/6_final.v
write_sdc $level_dir/6_final.sdc

# PARASITICS
# One SPEF for each corner from the kit's extraction rules: max RC for the
# slow corner, nominal for the typical one and min RC for the fast one.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max typical nom fast min} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $level_dir/6_final_$corner.spef
}
