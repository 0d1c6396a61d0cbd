source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_design $level_dir/3_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set chains 4

# SCAN FLOPS
# Every flop becomes its scan twin in place: dfxtp to sdfxtp, edfxtp to
# sedfxtp and so on, with SCE on scan_en. The reset synchronizer stays out
# of the chains, so that no chain can end on its first stage.
set scan_en_net [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if { ![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [[$inst getMaster] getName] -> base] } {
    continue
  }
  if { [string match *u_reset_sync/* [$inst getName]] } {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$base]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_en_net
  lappend flops $flop
}
global_connect
puts "SCAN [llength $flops] flops swapped"

# BUFFERS
# Synthesis buffers go, every port gets its own buffer, and high-fanout nets
# such as scan_en get buffer trees before the placer sees them.
remove_buffers

# The engine's RTL ties scan_out low. The ties go once the synthesis
# buffers in front of the ports are gone and before the placer and resizer
# know them, and the chains drive the ports after placement.
for { set chain 0 } { $chain < $chains } { incr chain } {
  foreach iterm [[[$block findBTerm scan_out\[$chain\]] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1" } {
      set tie [$iterm getInst]
      $iterm disconnect
      if { [[$tie findITerm HI] getNet] eq "NULL" && [[$tie findITerm LO] getNet] eq "NULL" } {
        odb::dbInst_destroy $tie
      }
    }
  }
}

buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -pre_placement

# GLOBAL PLACEMENT
set cell_area 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCore] } {
    set cell_area [expr { $cell_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6 }]
  }
}
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr { $free_area + [$box dx] * [$box dy] / 1e6 }]
}
set density [format %.2f [expr { min(0.9, $cell_area / $free_area + 0.1) }]]
if { $design eq "mvc_top" } {
  # The top's rows hold more than twice its cell area. At a density near that
  # ratio the placer spread the router and binner over every channel and
  # margin of the die, and the routability mode then doubled the cells'
  # size on a congestion estimate that does not see the macros. At 0.5 the
  # logic stays near the pins that it serves.
  # Global placement pads each cell by one site on either side as well, so
  # that it spreads the clusters that detailed placement then keeps apart.
  set density [expr { max($density, 0.5) }]

  # The job queues, router FIFO 2 and the middle of the write-out arbiter
  # meet in the band over the inner halves of engines 1 and 2, where run 21
  # filled 100 um squares to 0.65 and its detailed route stalled. A partial
  # blockage holds that part of the band to 70% while the placer runs.
  set engine_boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "mvc_engine" } {
      lappend engine_boxes [$inst getBBox]
    }
  }
  set engine_boxes [lsort -command {apply {{a b} { expr { [$a xMin] - [$b xMin] } }}} $engine_boxes]
  lassign [lrange $engine_boxes 1 2] engine1 engine2
  set band_top [[$block getCoreArea] yMax]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [[$inst getMaster] isBlock] && [$box yMin] >= [$engine1 yMax] } {
      set band_top [expr { min($band_top, [$box yMin]) }]
    }
  }
  set crowded [odb::dbBlockage_create $block [expr { ([$engine1 xMin] + [$engine1 xMax]) / 2 }] [$engine1 yMax] \
    [expr { ([$engine2 xMin] + [$engine2 xMax]) / 2 }] $band_top]
  $crowded setMaxDensity 70

  # ENGINE PORT SLICES
  # Each engine's out_ slice and reset register serve that engine alone, but
  # the timing-driven placer pulled engine 0's slice 1.5 mm east towards the
  # write-out arbiter. Their cells go into the first rows over the engine's
  # out_ and rst_n pins and stay there while the placer runs. A fence of
  # that size made the placer diverge (GPL-0304).
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set held {}
  for { set index 0 } { $index < 4 } { incr index } {
    set engine [$block findInst u_engine$index]
    set origin [$engine getBBox]
    set pin_min 1e12
    set pin_max -1e12
    foreach mterm [[$engine getMaster] getMTerms] {
      if { [string match out_* [$mterm getName]] || [$mterm getName] eq "rst_n" } {
        set pin_box [[lindex [$mterm getMPins] 0] getBBox]
        set pin_min [expr { min($pin_min, [$origin xMin] + [$pin_box xMin]) }]
        set pin_max [expr { max($pin_max, [$origin xMin] + [$pin_box xMax]) }]
      }
    }
    set cells {}
    foreach inst [$block getInsts] {
      if { [string match u_out_slice$index/* [$inst getName]] || [string match u_engine_reset$index/* [$inst getName]] } {
        lappend cells $inst
      }
    }
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { [$box yMin] >= [$origin yMax] && [$box xMin] <= $pin_min && [$box xMax] >= $pin_max } {
        lappend rows [list [$box yMin] $row]
      }
    }
    set rows [lsort -integer -index 0 $rows]
    set row_index 0
    set row [lindex $rows $row_index 1]
    set x $pin_min
    foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $cells] {
      set width [[$inst getMaster] getWidth]
      if { $x + $width + $site_width > $pin_max } {
        incr row_index
        set row [lindex $rows $row_index 1]
        set x $pin_min
      }
      set row_x [[$row getBBox] xMin]
      set x [expr { $row_x + (($x - $row_x + $site_width - 1) / $site_width + 1) * $site_width }]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lappend held $inst
      set x [expr { $x + $width + $site_width }]
    }
    puts [format "PLACE %d cells of u_out_slice%d and u_engine_reset%d held in %d rows over its pins" \
      [llength $cells] $index $index [expr { $row_index + 1 }]]
  }

  puts [format "PLACE cells %.0f um2 in rows of %.0f um2, target density %s" $cell_area $free_area $density]
  global_placement -density $density -timing_driven -pad_left 1 -pad_right 1
  odb::dbBlockage_destroy $crowded
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
} else {
  # OUTPUT BUFFERS
  # The placer left output buffers up to 130 um from their pins, and the
  # route from buffer to pin ran round the crowded north edge (0.134 pF on
  # out_data[46]). The timing view states that wire as the pin's own
  # capacitance, which gave the top a 0.6 ns edge at every engine pin of
  # that kind, against its 0.5 ns limit. Each output buffer now goes into the
  # rows at its pin, packed along the edge, and stays there while the placer
  # runs.
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]
  set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]]
  set row_height [[lindex $rows 0 1] getBBox]
  set row_height [$row_height dy]
  set held {}
  set edge_buffers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match sky130_fd_sc_hd__buf_* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set distances [list [list [expr { $pin_y - [$core yMin] }] south] [list [expr { [$core yMax] - $pin_y }] north] \
      [list [expr { $pin_x - [$core xMin] }] west] [list [expr { [$core xMax] - $pin_x }] east]]
    set edge [lindex [lsort -integer -index 0 $distances] 0 1]
    dict lappend edge_buffers $edge [list [expr { $edge in {north south} ? $pin_x : $pin_y }] [$driver getInst]]
  }

  # North and south buffers fill the rows nearest the edge from the pin's x
  # onwards, a row further in where the row is taken. West and east buffers
  # go into the row at the pin's height, side by side from the edge.
  set taken [dict create]
  dict for {edge buffers} $edge_buffers {
    foreach item [lsort -integer -index 0 $buffers] {
      lassign $item along inst
      set width [expr { [[$inst getMaster] getWidth] + 2 * $site_width }]
      if { $edge in {north south} } {
        set order [expr { $edge eq "south" ? $rows : [lreverse $rows] }]
        foreach entry $order {
          set row [lindex $entry 1]
          set row_box [$row getBBox]
          set key [$row getName]
          set start [expr { [dict exists $taken $key] ? max([dict get $taken $key], $along - $width / 2) : $along - $width / 2 }]
          set start [expr { [$row_box xMin] + (($start - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width }]
          if { $start + $width <= [$row_box xMax] && $start - $along < 20000 } {
            break
          }
        }
        set x [expr { $start + $site_width }]
        dict set taken $key [expr { $start + $width }]
      } else {
        set entry [lindex $rows [expr { min([llength $rows] - 1, max(0, ($along - [$core yMin]) / $row_height)) }]]
        set row [lindex $entry 1]
        set row_box [$row getBBox]
        set key "$edge [$row getName]"
        set used [expr { [dict exists $taken $key] ? [dict get $taken $key] : 0 }]
        dict set taken $key [expr { $used + $width }]
        set x [expr { $edge eq "west" ? [$row_box xMin] + $used + $site_width
                      : [$row_box xMax] - $used - $width + $site_width }]
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  puts "PLACE [llength $held] output buffers held at their pins"

  puts [format "PLACE cells %.0f um2 in rows of %.0f um2, target density %s" $cell_area $free_area $density]
  global_placement -density $density -timing_driven -routability_driven
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Fences serve global placement only. The detailed placer crashes in its
# padding check beside a fence (signal 11 in checkPadding), so they go before
# legalisation, and their cells stay where global placement put them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The top's global placement leaves cells over the macros' edges, so its
# flops are legalized before the chains are stitched by row.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if { $design eq "mvc_top" } {
  detailed_placement
}

# SCAN CHAINS
# The engine's flops are cut into four strips of equal count from south to
# north, and each strip is walked in 20 um columns, up one column and down
# the next, west to east from scan_in to scan_out.
set column 20.0

# The port's buffer may have become a clkbuf in repair_design, and missing it
# once put the top's lockup latch at the north pins, 3 mm from engine 0.
proc inner_net { port } {
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if { [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[[$iterm getInst] getMaster] getName]] } {
      set pin [expr { [$port getIoType] eq "INPUT" ? "X" : "A" }]
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  return $net
}
# The latch goes beside the engine pin that the chain feeds, past any
# repeaters that repair put on the way from the scan_in port.
proc sink_through_buffers { iterm } {
  while { [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[[$iterm getInst] getMaster] getName]] } {
    set loads {}
    foreach load [[[[$iterm getInst] findITerm X] getNet] getITerms] {
      if { [$load isInputSignal] } {
        lappend loads $load
      }
    }
    if { [llength $loads] != 1 } {
      break
    }
    set iterm [lindex $loads 0]
  }
  return $iterm
}

set die [$block getDieArea]
set positions {}
foreach flop $flops {
  set box [$flop getBBox]
  lappend positions [list $flop [expr { ([$box xMin] + [$box xMax]) / 2e3 }] [expr { ([$box yMin] + [$box yMax]) / 2e3 }]]
}
set positions [lsort -real -index 2 $positions]
set per_chain [expr { int(ceil([llength $positions] / double($chains))) }]

# The top's flops lie in rows between macro rows that its wires cannot cross:
# the south channel, the tile buffers' port 0 channel, the engine row with
# the band above it, and the row of the north SRAMs. Each row is walked in
# columns of its own, westwards and eastwards in turn from the north, so that
# a chain changes rows only in the margins, and the walk is cut into four
# chains. Strips across the rows sent every column over the engines.
if { $design eq "mvc_top" } {
  set engine_bottoms {}
  set engine_tops {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "mvc_engine" } {
      lappend engine_bottoms [[$inst getBBox] yMin]
      lappend engine_tops [[$inst getBBox] yMax]
    }
  }
  set engine_bottom [tcl::mathfunc::min {*}$engine_bottoms]
  set engine_top [tcl::mathfunc::max {*}$engine_tops]
  set tbuf_tops {}
  set north_bottoms {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [[$inst getMaster] isBlock] && [$box yMax] <= $engine_bottom } {
      lappend tbuf_tops [$box yMax]
    } elseif { [[$inst getMaster] isBlock] && [$box yMin] >= $engine_top } {
      lappend north_bottoms [$box yMin]
    }
  }
  set bounds [list [expr { [tcl::mathfunc::max {*}$tbuf_tops] / 1e3 }] [expr { $engine_bottom / 1e3 }] \
    [expr { [tcl::mathfunc::min {*}$north_bottoms] / 1e3 }]]

  set walk {}
  set westwards 1
  for { set zone 3 } { $zone >= 0 } { incr zone -1 } {
    set keyed {}
    foreach item $positions {
      lassign $item flop x y
      set flop_zone 0
      foreach bound $bounds {
        if { $y >= $bound } {
          incr flop_zone
        }
      }
      if { $flop_zone != $zone } {
        continue
      }
      set distance [expr { $westwards ? [$die xMax] / 1e3 - $x : $x }]
      set index [expr { int($distance / $column) }]
      lappend keyed [list $flop $index [expr { $index % 2 ? -$y : $y }]]
    }
    foreach item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend walk [lindex $item 0]
    }
    set westwards [expr { !$westwards }]
  }
}

set open_outputs 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  if { $design eq "mvc_top" } {
    set order [lrange $walk [expr { $chain * $per_chain }] [expr { ($chain + 1) * $per_chain - 1 }]]
  } else {
    set strip [lrange $positions [expr { $chain * $per_chain }] [expr { ($chain + 1) * $per_chain - 1 }]]
    set keyed {}
    foreach item $strip {
      lassign $item flop x y
      set index [expr { int($x / $column) }]
      set key [expr { $index % 2 ? -$y : $y }]
      lappend keyed [list $flop $index $key]
    }
    set order {}
    foreach item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend order [lindex $item 0]
    }
  }

  set head_net [inner_net [$block findBTerm scan_in\[$chain\]]]
  set tail_pins {}
  foreach iterm [$head_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend tail_pins $iterm
      $iterm disconnect
    }
  }
  set previous_net $head_net
  foreach flop $order {
    [$flop findITerm SCD] connect $previous_net
    set q [$flop findITerm Q]
    if { [$q getNet] eq "NULL" } {
      set net [odb::dbNet_create $block scan_q_[incr open_outputs]]
      $q connect $net
    }
    set previous_net [$q getNet]
  }

  # A latch open while clk_core is low closes the chain, so that the next
  # segment, clocked from another branch of the tree, samples it a half
  # cycle late.
  # The latch stands at the hand-off, beside engine 0's scan_in pin or the
  # engine's own scan_out pin, so that its half cycle carries no long wire.
  set latch [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__dlxtn_1] scan_lockup_$chain]
  [$latch findITerm D] connect $previous_net
  [$latch findITerm GATE_N] connect [[$block findBTerm clk_core] getNet]
  if { [llength $tail_pins] > 0 } {
    lassign [[sink_through_buffers [lindex $tail_pins 0]] getAvgXY] -> x y
    set tail_net [odb::dbNet_create $block scan_link_$chain]
    foreach iterm $tail_pins {
      $iterm connect $tail_net
    }
  } else {
    set pin [[lindex [[$block findBTerm scan_out\[$chain\]] getBPins] 0] getBBox]
    set x [$pin xMin]
    set y [$pin yMin]
    set tail_net [inner_net [$block findBTerm scan_out\[$chain\]]]
  }
  set core [$block getCoreArea]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [[$latch getMaster] getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [[$latch getMaster] getHeight]) }]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED

  # The engine's scan_out had only a tie before, so buffer_ports left it
  # without a buffer, and the latch gets one in front of the port.
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  if { [llength $tail_pins] == 0 && $tail_net eq $port_net } {
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_4] scan_out_buffer_$chain]
    set tail_net [odb::dbNet_create $block scan_tail_$chain]
    [$buffer findITerm A] connect $tail_net
    [$buffer findITerm X] connect $port_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  [$latch findITerm Q] connect $tail_net
  puts "SCAN chain $chain: [llength $order] flops"
}
global_connect

# REPAIR AND LEGALIZATION
# The engine's wires are held to 150 um. A longer met3 run, such as a
# pass-through bit crossing half the engine, breaks the antenna side-area
# rule even with several diodes, while 150 um passes with one and 30% margin.
# At the top that limit put 13,655 buffers (a fifth of its cell area) on the
# long nets, 8,501 of them in the band above the engines. Its wires are held
# to 300 um, which halves them and leaves a similar count of nets for diodes.
set max_wire [expr { $design eq "mvc_top" ? 300 : 150 }]
estimate_parasitics -placement
repair_design -max_wire_length $max_wire
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers come without supply connections.
global_connect

write_db $level_dir/4_place.odb
