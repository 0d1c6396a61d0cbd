source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_design $level_dir/1_synth.v
source $::env(PROJECT_DIR)/flow/scripts/sizes.tcl
set block [ord::get_db_block]

# OUTLINE AND ROWS
set core_right [expr { $die_width - $top_margin }]
set core_top [expr { $die_height - $top_margin }]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $top_margin $top_margin $core_right $core_top]
source $platform_dir/make_tracks.tcl

# MACROS BY QUERY
set engines {}
set tile_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master eq "mvc_engine" } {
    lappend engines $name
  } elseif { $master eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [string match *tbuf* $name] } {
    lappend tile_buffers $name
  } elseif { $master eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [string match *prim* $name] } {
    set prim_store $name
  } elseif { $master eq "sky130_sram_1kbyte_1rw1r_8x1024_8" && [string match *glyph* $name] } {
    set glyph_store $name
  } elseif { $master eq "sky130_sram_1kbyte_1rw1r_8x1024_8" && [string match *bin* $name] } {
    set bin_lists $name
  }
}
set engines [lsort -dictionary $engines]
set tile_buffers [lsort -dictionary $tile_buffers]
if { [llength $engines] != 4 || [llength $tile_buffers] != 4 } {
  error "expected four engines and four tile buffers, found $engines and $tile_buffers"
}

# ENGINE ROW AND TILE BUFFERS
# Each tile buffer is mirrored about the x axis, so that port 0 faces its
# engine to the north and port 1 the read registers in the south channel.
# The engine's own abstract gives its size. It must match the derivation,
# or the engine was built from another pair of netlists.
set engine_master [[$block findInst [lindex $engines 0]] getMaster]
set abstract_width [expr { [$engine_master getWidth] / 1e3 }]
set abstract_height [expr { [$engine_master getHeight] / 1e3 }]
if { abs($abstract_width - $engine_width) > 0.01 || abs($abstract_height - $engine_height) > 0.01 } {
  error "engine abstract is $abstract_width x $abstract_height um, the derivation gives $engine_width x $engine_height um"
}
for { set i 0 } { $i < 4 } { incr i } {
  set x [expr { $engine_x0 + $i * ($engine_width + $engine_channel) }]
  place_macro -macro_name [lindex $engines $i] -location [list $x $engine_y] -orientation R0 -exact
  set centre [expr { $x + $engine_width / 2 }]
  set tbuf_x [expr { round(($centre - $tbuf_width / 2) / $site_width) * $site_width }]
  place_macro -macro_name [lindex $tile_buffers $i] -location [list $tbuf_x [expr { $tbuf_top - $tbuf_height }]] \
    -orientation MX -exact
}

# NORTH SRAMS
# The bin lists and the primitive store stand east of the middle of the die,
# 60 um apart, where the binner and the north pins are. The glyph store
# stands over the channel between engines 0 and 1. At the middle, beside the
# bin lists, it made one wall with them, and about 800 nets crossed the band
# under its west edge, where global route overflowed (run 19). The area
# between the glyph store and the bin lists is left open to the north edge.
# All three top edges lie on the 6.9 um pitch.
set north_gap 60.0
set middle_x [expr { round(($die_width - $small_width) / 2 / $site_width) * $site_width }]
set bin_x [expr { round(($middle_x + $small_width + $north_gap) / $site_width) * $site_width }]
set glyph_x [expr { round(($engine_x0 + $engine_width + $engine_channel / 2 - $small_width / 2) / $site_width) * $site_width }]
set prim_x [expr { round(($bin_x + $small_width + $north_gap) / $site_width) * $site_width }]
place_macro -macro_name $glyph_store -location [list $glyph_x [expr { $north_sram_top - $small_height }]] -orientation R0 -exact
place_macro -macro_name $bin_lists -location [list $bin_x [expr { $north_sram_top - $small_height }]] -orientation R0 -exact
place_macro -macro_name $prim_store -location [list $prim_x [expr { $north_sram_top - $tbuf_height }]] -orientation R0 -exact

# UTILIZATION
set cell_area 0.0
set sram_area 0.0
set engine_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
  if { [$master getName] eq "mvc_engine" } {
    set engine_area [expr { $engine_area + $area }]
  } elseif { [$master isBlock] } {
    set sram_area [expr { $sram_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { ($core_right - $top_margin) * ($core_top - $top_margin) - $engine_area }]
puts [format "UTILIZATION top cells %.0f and SRAMs %.0f um2 over core less engines %.0f um2 = %.1f%%" \
  $cell_area $sram_area $core_area [expr { 100 * ($cell_area + $sram_area) / $core_area }]]

# KEEP-OUTS AND TAPS
# Rows stop 5 um short of every macro. Soft blockages keep the placer's
# logic out of the channels between the tile buffers and between the bin
# lists and the primitive store, whose mouths global routing needs.
set halo 5.0
set halo_dbu [expr { round($halo * [$block getDbUnitsPerMicron]) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}

# The first 15 um above the engine row hold no rows. With cells, rails and
# taps there, the gcells where the engines' north pins meet the band's
# east-west wiring stayed one or two tracks over, and global route did not
# converge. Without rows it converges in one round.
set strip_low [expr { round(($engine_y + $engine_height) * [$block getDbUnitsPerMicron]) }]
set strip_high [expr { $strip_low + round(15.0 * [$block getDbUnitsPerMicron]) }]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $strip_low && [$box yMax] <= $strip_high } {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "FLOORPLAN $removed rows removed above the engine row"
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo -halo_width_y $halo

set channel_count 0
foreach row [list $tile_buffers [list $prim_store $bin_lists]] {
  set boxes {}
  foreach name $row {
    lappend boxes [[$block findInst $name] getBBox]
  }
  set boxes [lsort -command {apply {{a b} { expr { [$a xMin] - [$b xMin] } }}} $boxes]
  for { set i 0 } { $i < [llength $boxes] - 1 } { incr i } {
    set left [lindex $boxes $i]
    set right [lindex $boxes [expr { $i + 1 }]]
    set blockage [odb::dbBlockage_create $block [$left xMax] \
      [expr { max([$left yMin], [$right yMin]) }] [$right xMin] [expr { min([$left yMax], [$right yMax]) }]]
    $blockage setSoft
    incr channel_count
  }
}
puts "FLOORPLAN $channel_count soft blockages between SRAMs"

# TILE-BUFFER FENCES
# The port 1 channel under each tile buffer and the port 0 channel above it
# hold that buffer's registers and nothing else. Without the fences the
# router's FIFOs spilled into these channels, and their nets crossed the
# engine row, where the top has no routing layer. Each fence reaches half
# way into the gaps beside its buffer, and the soft blockages in the gaps
# take the clock and repair buffers that belong to no fence.
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set engine_row_bottom [expr { round($engine_y * $dbu) }]
for { set i 0 } { $i < 4 } { incr i } {
  set box [[$block findInst [lindex $tile_buffers $i]] getBBox]
  set tbuf [lindex [split [lindex $tile_buffers $i] /] 0]
  set reach [expr { round($tbuf_gap / 2 * $dbu) }]
  set region [odb::dbRegion_create $block ${tbuf}_channels]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr { [$box xMin] - $reach }] [$core_box yMin] [expr { [$box xMax] + $reach }] \
    [expr { [$box yMin] - $halo_dbu }]
  odb::dbBox_create $region [expr { [$box xMin] - $reach }] [expr { [$box yMax] + $halo_dbu }] \
    [expr { [$box xMax] + $reach }] [expr { $engine_row_bottom - $halo_dbu }]
  set group [odb::dbGroup_create $region ${tbuf}_cells]
  set members 0
  foreach inst [$block getInsts] {
    if { [string match $tbuf/* [$inst getName]] && ![[$inst getMaster] isBlock] } {
      $group addInst $inst
      incr members
    }
  }
  puts "FLOORPLAN fence for $tbuf with $members cells"
}

# BUS PINS
# Top bus pins sit at the heights of engine 0's inputs on the west edge and
# of engine 3's outputs on the east edge, so every bit runs straight.
set west_y [[[$block findInst [lindex $engines 0]] getBBox] yMin]
set east_y [[[$block findInst [lindex $engines 3]] getBBox] yMin]
foreach port {data side} width {128 16} {
  for { set i 0 } { $i < $width } { incr i } {
    set in_box [[lindex [[$engine_master findMTerm bus_in_${port}\[$i\]] getMPins] 0] getBBox]
    set y [expr { ($west_y + ([$in_box yMin] + [$in_box yMax]) / 2) / 1e3 }]
    place_pin -pin_name bus_in_${port}\[$i\] -layer met3 -location [list 0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
    set out_box [[lindex [[$engine_master findMTerm bus_out_${port}\[$i\]] getMPins] 0] getBBox]
    set y [expr { ($east_y + ([$out_box yMin] + [$out_box yMax]) / 2) / 1e3 }]
    place_pin -pin_name bus_out_${port}\[$i\] -layer met3 -location [list $die_width $y] -pin_size {1.0 0.3} -force_to_die_boundary
  }
}

# OTHER PINS
# North pins stand east of the primitive store, above the parser and binner. The
# tile stream and scan outputs leave on the east edge above the engine row,
# beside the write-out arbiter.
set prim_right [expr { [[[$block findInst $prim_store] getBBox] xMax] / 1e3 }]
set north_ports [get_ports {clk_core rst_n src_* fetch_* irq scan_en scan_in*}]
set_io_pin_constraint -pin_names $north_ports -region top:[format %.2f [expr { $prim_right + 20 }]]-[format %.2f [expr { $core_right - 20 }]]
set east_low [expr { $engine_y + $engine_height + 20 }]
set_io_pin_constraint -pin_names [get_ports {tile_* scan_out*}] -region right:[format %.2f $east_low]-[format %.2f [expr { $core_top - 20 }]]
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

# TIE CELLS
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

write_db $level_dir/2_floorplan.odb
