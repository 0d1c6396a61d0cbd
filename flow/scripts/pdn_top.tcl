source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_design $level_dir/2_floorplan.odb

# SUPPLY NETS
# The SRAMs' vccd1 and vssd1 join the core supplies.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# CORE GRID
# Met5 straps cross the whole die and are fed at their west and east ends.
# At 1.6 um wide, the straps over the middle of the engine row dropped about
# 2.2% from the ends alone, over the top's 2.0% share, so they are 3.2 um.
# Met4 straps stop at the macros' halos, so they only serve the top's own
# rows.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRIDS
# Engines and SRAMs bring their own met4 supply pins, which the met5 straps
# above them join.
define_pdn_grid -name engines -macro -cells mvc_engine -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid engines -layers {met4 met5}
define_pdn_grid -name srams -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} \
  -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}
pdngen

write_db $level_dir/3_pdn.odb
