source $::env(PROJECT_DIR)/flow/scripts/load.tcl
read_db $level_dir/4_place.odb
set block [ord::get_db_block]

# SHAPES FOR THE PICTURE
# One line for each shape: kind and box in database units. Cells carry the
# name of their module in the level, which gives them a colour. The picture
# itself is drawn by klayout from this list.
set shapes [open $level_dir/4_place_shapes.txt w]
puts $shapes "die [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [$master getType] eq "CORE_WELLTAP" } {
    continue
  } else {
    set kind cell:[lindex [split [$inst getName] /] 0]
  }
  set box [$inst getBBox]
  puts $shapes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
# The top's straps are too dense for a picture of this size, so only the
# engine shows its own.
foreach net [$block getNets] {
  if { $design ne "mvc_engine" || [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] in {met4 met5} } {
        puts $shapes "[[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
      }
    }
  }
}
close $shapes

exec klayout -zz -r $::env(PROJECT_DIR)/flow/scripts/image.py -rd shapes=$level_dir/4_place_shapes.txt \
  -rd output=$::env(IMAGE) -rd width=$::env(IMAGE_WIDTH) -rd height=$::env(IMAGE_HEIGHT)
