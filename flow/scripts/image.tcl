source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set stage [expr { [info exists ::env(STAGE)] ? $::env(STAGE) : "4_place" }]
read_db $level_dir/$stage.odb
set block [ord::get_db_block]

# SHAPES FOR THE PICTURE
# One line for each shape: kind and box in database units. Cells carry the
# name of their module in the level, which gives them a colour. The picture
# itself is drawn by klayout from this list.
set shapes [open $level_dir/${stage}_shapes.txt w]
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

# Routed pictures show the signal wires of met3 and met4 over the cells.
if { $stage eq "6_final" } {
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $piece] } {
        set shape [$piece cget -shape]
        if { [$shape isVia] } {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        if { $layer in {met3 met4} } {
          puts $shapes "wire:$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
    }
  }
}
close $shapes

exec klayout -zz -r $::env(PROJECT_DIR)/flow/scripts/image.py -rd shapes=$level_dir/${stage}_shapes.txt \
  -rd output=$::env(IMAGE) -rd width=$::env(IMAGE_WIDTH) -rd height=$::env(IMAGE_HEIGHT)
