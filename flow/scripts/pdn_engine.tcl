source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_design $level_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# RAILS AND STRAPS
# The met4 straps run to the die edge and are the block's supply pins, so
# the top lands met5 on them wherever its straps cross the engine.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
pdngen

write_db $level_dir/3_pdn.odb
