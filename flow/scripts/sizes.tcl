proc synth_area { stat_file } {
  set text [read [open $stat_file]]
  regexp {Chip area for top module '[^']+': ([0-9.]+)} $text -> area
  return $area
}

proc synth_count { stat_file cell } {
  set text [read [open $stat_file]]
  set hierarchy [lindex [split [string map {"=== design hierarchy ===" \x01} $text] \x01] end]
  if { [regexp "\n\\s+(\\d+)\\s+\\S+\\s+$cell\n" $hierarchy -> count] } {
    return $count
  }
  return 0
}

proc module_area { stat_file module } {
  set text [read [open $stat_file]]
  if { ![regexp "Chip area for module '\\\\${module}\\\$\[^']*': (\[0-9.\]+)" $text -> area] } {
    error "no area for $module in $stat_file"
  }
  return $area
}

proc lef_size { lef_file } {
  regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read [open $lef_file]] -> width height
  return [list $width $height]
}

proc snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-9) * $grid }]
}

set build_dir [file dirname $::env(LEVEL_DIR)]
set engine_stat $build_dir/mvc_engine/1_synth_stat.txt
set top_stat $build_dir/mvc_top/1_synth_stat.txt
set view_dir $build_dir/mvc_top/views

# UTILIZATION TARGETS
set engine_utilization 0.52
set top_utilization 0.46
set aspect 2.5

# GRIDS AND MARGINS
set row_height 2.72
set site_width 0.46
set engine_margin_x 5.52
set engine_margin_y 5.44
set top_margin 10.0
set sram_pitch_y 6.9
set sram_offset_y 0.8

# STACK FROM SOUTH TO NORTH
# The register channels beside the tile buffers are kept to what their
# registers and pins need, so that the band above the engines gets the
# height. The north channel also carries the primitive store's port 1 data
# west to the list builder, and at 20 um it was the one place where run 16's
# global route overflowed.
set south_channel 20.0
set port0_channel 40.0
set north_channel 30.0
set engine_channel 40.0
set row_margin 20.0
lassign [lef_size $view_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lef] tbuf_width tbuf_height
lassign [lef_size $view_dir/sky130_sram_1kbyte_1rw1r_8x1024_8.lef] small_width small_height
set north_height [expr { max($tbuf_height, $small_height) }]

# ENGINE AREA
set engine_cells [synth_area $engine_stat]
set engine_core_area [expr { $engine_cells / $engine_utilization }]

# TOP AREA
set sram_area 0.0
foreach {cell width height} [list \
    sky130_sram_2kbyte_1rw1r_32x512_8 $tbuf_width $tbuf_height \
    sky130_sram_1kbyte_1rw1r_8x1024_8 $small_width $small_height] {
  set sram_area [expr { $sram_area + [synth_count $top_stat $cell] * $width * $height }]
}
set top_cells [expr { [synth_area $top_stat] - $sram_area }]
set top_own_core [expr { ($top_cells + $sram_area) / $top_utilization }]

# BAND ABOVE THE ENGINES
# The band above the engine row carries the out_ buses of engines 0 to 2
# east past engine 3. Half of the met3 tracks (0.68 um) and a quarter of the
# met1 tracks (0.34 um, shared with cell pins) are counted as free.
set engine_netlist [read [open $build_dir/mvc_engine/1_synth.v]]
regexp {\nmodule mvc_engine\(.*?\nendmodule} $engine_netlist engine_module
set out_bits 0
foreach {-> msb lsb} [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?out_\w+;} $engine_module] {
  incr out_bits [expr { $msb eq "" ? 1 : abs($msb - $lsb) + 1 }]
}
set band_wires [expr { 3 * $out_bits }]
set band_capacity [expr { 0.5 / 0.68 + 0.25 / 0.34 }]
set band_wire_height [expr { $band_wires / $band_capacity }]

# The band also holds the logic that serves the engines' north pins: one
# router FIFO above each engine, the glyph arbiter and the write-out arbiter.
# Placed elsewhere, this logic spilled around the engines into the tile
# buffers' channels, and its nets then crossed the engine row. Its cells take
# the band at the top's utilization across the engine row, which is nearly
# the die's width.
set band_logic_area 0.0
foreach module {mvc_pixel_router mvc_glyph_arb mvc_writeout} {
  set band_logic_area [expr { $band_logic_area + [module_area $top_stat $module] }]
}

# The engines take the widest row that the die allows, with a 20 um margin
# at each end for the bus's port buffers, so that they are as low as their
# area permits. The band takes the height that is left. Run 15's placement
# showed why: 617 nets crossed the middle of a 200 um band under the glyph
# store, against about 700 horizontal tracks, and global route overflowed.
# The die and the engine are solved together in a few passes, since the
# engine's footprint enters the die's area.
set engine_height [expr { sqrt($engine_core_area / 3.0) }]
set engine_width [expr { 3.0 * $engine_height }]
for { set pass 0 } { $pass < 6 } { incr pass } {
  set top_core_area [expr { $top_own_core + 4 * $engine_width * $engine_height }]

  # (H - 2m) (2.5 H - 2m) = core area, solved for the die height H
  set m $top_margin
  set die_height [expr { (7 * $m + sqrt(49 * $m * $m - 10 * (4 * $m * $m - $top_core_area))) / 5 }]
  set core_top [expr { $die_height - $m }]
  set core_top [expr { $sram_offset_y + [snap_up [expr { $core_top - $sram_offset_y }] $sram_pitch_y] }]
  set die_height [expr { $core_top + $m }]
  set die_width [snap_up [expr { $aspect * $die_height }] $site_width]

  set grid [expr { 2 * $site_width }]
  set engine_width [expr { floor(($die_width - 2 * $m - 3 * $engine_channel - 2 * $row_margin) / 4 / $grid) * $grid }]
  set engine_core_height [expr { $engine_core_area / ($engine_width - 2 * $engine_margin_x) }]
  set engine_height [snap_up [expr { $engine_core_height + 2 * $engine_margin_y }] $row_height]
}
set engine_core_height [expr { $engine_height - 2 * $engine_margin_y }]

# Tile buffers sit with their top edge on the 6.9 um pitch above the south
# channel, and the north SRAMs below the north channel.
set tbuf_top [expr { $sram_offset_y + [snap_up [expr { $m + $south_channel + $tbuf_height - $sram_offset_y }] $sram_pitch_y] }]
set engine_y [snap_up [expr { $tbuf_top + $port0_channel }] $row_height]
set north_sram_top [expr { $core_top - $north_channel }]
set north_sram_top [expr { $north_sram_top - fmod($north_sram_top - $sram_offset_y, $sram_pitch_y) }]
set band_height [expr { $north_sram_top - $north_height - $engine_y - $engine_height }]
set row_width [expr { 4 * $engine_width + 3 * $engine_channel }]
set band_needed [expr { $band_wire_height + $band_logic_area / ($top_utilization * $row_width) }]
set min_engine_width [snap_up [expr { $tbuf_width + 60 - $engine_channel }] [expr { 2 * $site_width }]]
set engine_x0 [expr { floor(($die_width - $row_width) / 2 / (2 * $site_width)) * 2 * $site_width }]
set tbuf_gap [expr { $engine_width + $engine_channel - $tbuf_width }]

puts "SIZES engine cell area        [format %10.0f $engine_cells] um2 (synthesis)"
puts "SIZES engine core at [format %2.0f%% [expr {100 * $engine_utilization}]]     [format %10.0f $engine_core_area] um2"
puts "SIZES top cell area           [format %10.0f $top_cells] um2 (synthesis, engines and SRAMs aside)"
puts "SIZES SRAM area               [format %10.0f $sram_area] um2"
puts "SIZES top own core at [format %2.0f%% [expr {100 * $top_utilization}]]    [format %10.0f $top_own_core] um2"
puts "SIZES four engine footprints  [format %10.0f [expr {4 * $engine_width * $engine_height}]] um2"
puts "SIZES die 5:2, margin $top_margin       [format %.2f $die_width] x [format %.2f $die_height] um"
puts [format "SIZES band                    %d out_ wires / %.2f per um = %.2f um, logic %.0f um2 at %.0f%% over %.2f um = %.2f um,\
      %.2f um needed, %.2f um given" $band_wires $band_capacity $band_wire_height $band_logic_area \
      [expr { 100 * $top_utilization }] $row_width [expr { $band_logic_area / ($top_utilization * $row_width) }] \
      $band_needed $band_height]
puts [format "SIZES stack from the south     margin %.1f, channel %.1f, tile buffer %.2f (top edge at %.2f),\
      channel to the engine row at %.2f, engine %.2f, band %.2f, north SRAMs %.2f (top edge at %.2f),\
      channel %.1f, margin %.1f" $top_margin $south_channel $tbuf_height $tbuf_top $engine_y $engine_height \
      $band_height $north_height $north_sram_top $north_channel $top_margin]
puts "SIZES engine                  [format %.2f $engine_width] x [format %.2f $engine_height] um, core\
      [format %.2f [expr {$engine_width - 2 * $engine_margin_x}]] x [format %.2f $engine_core_height] um"
puts [format "SIZES engine row              %.2f um from x = %.2f, tile buffers %.2f um apart" $row_width $engine_x0 $tbuf_gap]

if { $engine_height < 100 || $engine_width < $min_engine_width || $band_height < $band_needed } {
  error "the engine row and the out_ band do not fit the die"
}
if { $tbuf_gap < 60 } {
  puts "WARNING: tile buffers stand [format %.1f $tbuf_gap] um apart, under 60 um"
}
