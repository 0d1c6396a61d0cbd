source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set ::clock_tree_built 1
load_design $level_dir/6_route.odb
set block [ord::get_db_block]
set reports $level_dir/reports
file mkdir $reports

# Each corner gets the kit's rules for it, max RC at the slow corner and min
# RC at the fast one, as in the final stage.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rules [dict create slow max typical nom fast min]
define_process_corner -ext_model_index 0 X

# Extraction rewrites every wire as ordered paths, which the router misreads
# where a path bends (DRT-1010, a diagonal wire) once it reworks that region.
# The router's own wires are set aside and attached again after extraction.
proc read_routed_parasitics { stage } {
  global level_dir rules_dir corner_rules
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      set copy [odb::dbWire_create [ord::get_db_block]]
      $copy append $wire
      lappend kept $net $copy
    }
  }

  foreach corner [sta::scenes] {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
    write_spef $level_dir/${stage}_$corner.spef
    read_spef -corner $corner $level_dir/${stage}_$corner.spef
  }

  foreach {net copy} $kept {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setWireOrdered 0
  }
}

proc report_electrical { stage } {
  puts [format "ECO %s: %d pins over the slew limit, %d over the capacitance limit, setup WNS %.3f ns, hold WNS %.3f ns" \
    $stage [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  report_check_types -max_slew -max_capacitance -digits 4
}

# The cell, place and nets of every instance, to find what the repair
# touched. The nets are listed pin by pin, with "-" for none.
proc instance_records {} {
  set records [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend nets [$net getName]
      } else {
        lappend nets -
      }
    }
    dict set records [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $records
}

# Nets over the slew or capacitance limit, by name, each with the worst
# ratio of its pins' figure to their limit, that limit and its check, from
# the checker's own report
proc electrical_nets {} {
  set nets [dict create]
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators -digits 4 -no_line_splits
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if { ![string match "*(VIOLATED)*" $line] } {
        continue
      }
      lassign $line name limit figure
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        set pin [get_ports -quiet $name]
      }
      if { $pin eq "" || ![string is double -strict $limit] || ![string is double -strict $figure] } {
        error "unread line of the $check report: $line"
      }
      set net [get_nets -of_objects $pin]
      set name [get_full_name $net]
      set ratio [expr { $figure / $limit }]
      if { ![dict exists $nets $name] || [lindex [dict get $nets $name] 0] < $ratio } {
        dict set nets $name [list $ratio $net $limit $check]
      }
    }
  }
  return $nets
}

# The larger cells of a kit cell's family, smallest first
proc larger_cells { master } {
  if { ![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $master -> family size] } {
    return {}
  }
  set larger {}
  foreach candidate {1 2 3 4 6 8 12 16} {
    if { $candidate > $size && [[ord::get_db] findMaster ${family}_$candidate] ne "NULL" } {
      lappend larger ${family}_$candidate
    }
  }
  return $larger
}

# The worst slew over the pins of the given nets, as the timer reads it
proc worst_slew { nets } {
  set worst 0.0
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
  }
  return $worst
}

# Cells by row, as x intervals, to find the free sites beside a cell. The
# engines and SRAMs go into every row that they cross.
proc row_cells {} {
  set rows [dict create]
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if { [[$inst getMaster] isBlock] } {
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    } else {
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  dict for {y cells} $rows {
    foreach macro $macros {
      lassign $macro x_min y_min x_max y_max name
      if { $y >= $y_min - $row_height && $y < $y_max } {
        dict lappend rows $y [list $x_min $x_max $name]
      }
    }
  }
  return $rows
}

# The x at which a cell widened to $width overlaps no other cell of its row
# and stays in the core, or "" if there is none. The cell keeps its left
# edge where it can, or else shifts left within the free span around it, so
# that no other cell moves.
proc widened_x { rows inst width } {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set low [$core xMin]
  set high [$core xMax]
  foreach cell [dict get $rows [$box yMin]] {
    lassign $cell left right name
    if { $name eq [$inst getName] } {
      continue
    }
    if { $right <= [$box xMin] } {
      set low [expr { max($low, $right) }]
    } elseif { $left >= [$box xMax] } {
      set high [expr { min($high, $left) }]
    } else {
      return ""
    }
  }
  if { $high - $low < $width } {
    return ""
  }
  return [expr { min([$box xMin], $high - $width) }]
}

# ROUTED PARASITICS
read_routed_parasitics 6_route
report_electrical before

# INCREMENTAL ROUTE
# The incremental global route takes the top's own layer adjustments.
set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(PROJECT_DIR)/flow/scripts/grt_mvc_top.tcl
global_route -start_incremental
set before [instance_records]

# REPAIR BY SIZING
# The top's stage does not run repair_design. Run 22's sized its new nets as
# if they had no wire (a clkbuf_1 for 0.09 pF, setup -1.069 ns), and run 24's,
# on the global route's parasitics, put its cells into the fetch unit's
# crowded corner under the bin lists, where the route then stalled at about
# 600 violations. Instead every net over a limit keeps its wire, and its
# driver takes a larger cell of its own family. Each size is tried in turn
# on the routed parasitics, and the first whose net and input nets read at
# most 0.9 of the limit is kept, or else the one that reads least. Run 29's
# sizing stepped one or two sizes by the ratio alone and left 16 pins over
# at sign-off: its size list lacked the size 1, so that an o21ai_0 could not
# become an o21ai_1 of the same width, and a wire buffer that had grown
# from buf_6 to buf_8 still gave 0.58 ns at an SRAM address pin, where a
# buf_16 on the same wires reads 0.38 ns. The pass is run again while a
# net is over, up to three times, since a larger wire buffer also sharpens
# the next one's input.
#
# The new cell keeps its place where it fits in the free sites beside it.
# Elsewhere legalization finds it the nearest free sites, and only it moves,
# except in the strip under the bin lists (below), whose cells stay where
# they are: a cell there that does not fit keeps its size. With new
# buffers beside the SRAM pins and cells moved aside, that corner stalled
# (run 26). Engine and SRAM pins and nets that no larger cell helps are
# left and listed.
set bin_lists [[$block findInst u_bin_lists/u_macro] getBBox]
set strip_bottom [expr { [$bin_lists yMin] - [ord::microns_to_dbu 100] }]
proc in_strip { inst } {
  global bin_lists strip_bottom
  lassign [$inst getLocation] x y
  return [expr { $x >= [$bin_lists xMin] && $x <= [$bin_lists xMax]
                 && $y >= $strip_bottom && $y <= [$bin_lists yMin] }]
}
# Whether a point lies on an engine or an SRAM
proc on_block { x y } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
        return 1
      }
    }
  }
  return 0
}

proc size_electrical { label } {
  set rows [row_cells]
  set resized [dict create]
  set moving 0
  set left [dict create]
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set over [electrical_nets]
    if { [dict size $over] == 0 } {
      break
    }
    set changed_in_pass 0
    dict for {net_name item} $over {
      lassign $item ratio net limit check
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if { [llength $driver] != 1 } {
        dict set left $net_name 1
        continue
      }
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set cell [get_cells -of_objects $driver]
      if { [$inst isDoNotTouch] || [[sta::sta_to_db_net $net] isDoNotTouch] || [[$inst getMaster] isBlock] } {
        dict set left $net_name 1
        continue
      }

      # Clock nets are left to the tree. In run 39 a buf_8 repeater on a
      # tree net over the slew limit delayed every register behind it, and
      # the routed top fell from -0.092 to -1.075 ns of setup and to -0.578 ns
      # of hold.
      if { [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
        dict set left $net_name 1
        continue
      }
      set nets [list $net]
      foreach input [get_pins -quiet -of_objects $cell -filter "direction==input"] {
        set input_net [get_nets -quiet -of_objects $input]
        if { $input_net ne "" } {
          lappend nets $input_net
        }
      }
      # A net over the capacitance limit is judged by the count of such pins.
      set original [[$inst getMaster] getName]
      set best $original
      if { $check eq "-max_slew" } {
        set best_figure [worst_slew $nets]
        set target [expr { 0.9 * $limit }]
      } else {
        set best_figure [sta::max_capacitance_violation_count]
        set target [expr { $best_figure - 1 }]
      }
      foreach candidate [larger_cells $original] {
        replace_cell $cell $candidate
        if { $check eq "-max_slew" } {
          set figure [worst_slew $nets]
        } else {
          set figure [sta::max_capacitance_violation_count]
        }
        if { $figure < $best_figure } {
          set best $candidate
          set best_figure $figure
        }
        if { $figure <= $target } {
          break
        }
      }
      replace_cell $cell $original
      set width [[[ord::get_db] findMaster $best] getWidth]
      set x [widened_x $rows $inst $width]
      if { $best ne $original && $x eq "" && [in_strip $inst] } {
        # In the strip, the largest of the helpful sizes that fits in place
        set best $original
        foreach candidate [larger_cells $original] {
          set candidate_width [[[ord::get_db] findMaster $candidate] getWidth]
          if { $candidate_width > $width } {
            break
          }
          set candidate_x [widened_x $rows $inst $candidate_width]
          if { $candidate_x ne "" } {
            set best $candidate
            set x $candidate_x
          }
        }
      }
      replace_cell $cell $best
      if { $best eq $original && $check eq "-max_slew" } {
        # REPEATER
        # A net that no larger driver helps and whose loads lie over 100 um
        # away splits its wire: a buf_8 takes every load at a corner of the
        # L from the driver to the loads' centre, one that lies on no engine
        # or SRAM, so that each half carries about half the wire. In run 30
        # a wire buffer's net still read 0.509 ns at the end of a 500 um hop
        # round the bin lists after the sizing. Legalization finds the
        # buffer its free sites. The strip under the bin lists gets none.
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        set xs {}
        set ys {}
        foreach load $loads {
          lassign [[sta::sta_to_db_pin $load] getAvgXY] -> x y
          lappend xs $x
          lappend ys $y
        }
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] -> driver_x driver_y
        set load_x 0
        set load_y 0
        if { [llength $xs] > 0 } {
          set load_x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
          set load_y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
        }
        if { [llength $xs] > 0 && ![in_strip $inst]
             && abs($load_x - $driver_x) + abs($load_y - $driver_y) > [ord::microns_to_dbu 100] } {
          set corner ""
          foreach point [list [list $driver_x $load_y] [list $load_x $driver_y]] {
            if { ![on_block {*}$point] } {
              set corner $point
              break
            }
          }
          if { $corner eq "" } {
            set corner [list [expr { ($driver_x + $load_x) / 2 }] [expr { ($driver_y + $load_y) / 2 }]]
          }
          set index 0
          while { [[ord::get_db_block] findInst eco_repeater_$index] ne "NULL" } {
            incr index
          }
          insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads \
            -location [list [expr { [lindex $corner 0] / 1e3 }] [expr { [lindex $corner 1] / 1e3 }]] \
            -buffer_name eco_repeater_$index -net_name eco_repeater_${index}_net
          puts [format "ECO repeater eco_repeater_%d on %s at (%.1f, %.1f) um" $index $net_name \
            [expr { [lindex $corner 0] / 1e3 }] [expr { [lindex $corner 1] / 1e3 }]]
          dict unset left $net_name
          dict set resized eco_repeater_$index sky130_fd_sc_hd__buf_8
          incr changed_in_pass
          incr moving
          continue
        }
      }
      if { $best eq $original } {
        dict set left $net_name 1
        continue
      }
      dict unset left $net_name
      dict set resized [$inst getName] $best
      incr changed_in_pass
      set y [lindex [$inst getLocation] 1]
      if { $x ne "" } {
        $inst setLocation $x $y
        dict lappend rows $y [list $x [expr { $x + [[$inst getMaster] getWidth] }] [$inst getName]]
      } else {
        incr moving
      }
    }
    puts [format "ECO sizing pass %d: %d nets over, %d drivers resized" [expr { $pass + 1 }] [dict size $over] $changed_in_pass]
    if { $changed_in_pass == 0 } {
      break
    }
  }
  puts [format "ECO %s: %d drivers resized or repeaters added, %d of them left to legalization, %d nets left (%s)" \
    $label [dict size $resized] $moving [dict size $left] [join [dict keys $left] " "]]
  return [dict size $resized]
}
size_electrical sizing

# CROWDED STRIP
# The rows under the bin lists' pin edge are the top's most crowded. Every
# repair that touched them stalled there in the route: run 24's at about 600
# violations, a trial with new buffers on run 24's routed top at 2,314 after
# seven iterations, and one with cells resized in place and hold buffers on
# run 26's routed top at 49 after twelve, all at x = 2,400 to 2,550 um
# (run 26). Those routes ended without congestion allowed, which ripped up
# unchanged nets. From run 29 the sizing above reaches the strip too, as
# it moves no other cell and its seven nets there were over the slew limit
# at sign-off in run 27; its cells and nets are held from here on, through
# the setup and hold repairs.
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![in_strip $inst] } {
    continue
  }
  $inst setDoNotTouch 1
  lappend held_insts $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}
puts [format "ECO %d cells and %d nets under the bin lists held" [llength $held_insts] [llength $held_nets]]

# SETUP REPAIR
# Run 27's tree clocked the parser's beat registers 0.3 ns after the glyph
# arbiter that they feed, and the routed top missed setup there by 0.171 ns
# at ss. The repair only resizes and swaps pins, so that no buffer goes into
# a routed wire.
if { [sta::worst_slack -max] < 0 } {
  repair_timing -setup -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
}

# HOLD REPAIR
# Since the engine's output buffers stand at its pins, engine 3's
# pass-through outputs reach the top's east pins sooner, and on the routed
# top of run 26 98 bus_out_data ports missed hold by up to 0.093 ns at ff,
# although global route had read +0.09 ns. On extracted parasitics the
# margin is the engine's ECO margin.
if { [sta::worst_slack -min] < 0.05 } {
  repair_timing -hold -hold_margin 0.05 -verbose
}

# HOLD CELLS AT THEIR LOADS
# repair_timing puts its hold cells beside the pin that it splits off. In
# run 26 three of them (dlygate4sd3_1, the weakest driver of the hold cells)
# stood about 70 um from the out_ slice registers of engine 1 that they
# drive, and their own wires gave 0.77 to 0.92 ns of slew at ss. Each new
# cell moves to the centre of the old pins and ports that it drives, through
# any other new cells behind it, so that the long wire stays with the old
# driver ahead of it. Legalization then finds it the nearest free sites.
proc sink_centre { inst } {
  global before
  set xs {}
  set ys {}
  set queue [list $inst]
  set seen [dict create [$inst getName] 1]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue cell]
    foreach output [$cell getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
        continue
      }
      set net [$output getNet]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if { ![$iterm isInputSignal] || [dict exists $seen [$load getName]] } {
          continue
        }
        if { ![dict exists $before [$load getName]] } {
          dict set seen [$load getName] 1
          lappend queue $load
        } else {
          lassign [$iterm getAvgXY] -> x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          set box [$bpin getBBox]
          lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
          lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
      }
    }
  }
  if { [llength $xs] == 0 } {
    return ""
  }
  return [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
}
set moved_hold 0
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] || [[$inst getMaster] isBlock] } {
    continue
  }
  set centre [sink_centre $inst]
  if { $centre eq "" } {
    continue
  }
  lassign $centre x y
  $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] $y
  incr moved_hold
}
puts "ECO $moved_hold new cells moved to the centre of the pins that they drive"

foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
proc legalize_changed { before } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
         && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# CHANGED NETS
# The router keeps the wires of every net it is not told about, so each net
# with a new, resized, moved or removed pin loses its wire here. The names
# of those nets are returned.
proc unwire_changed_nets { before } {
  set block [ord::get_db_block]
  set after [instance_records]
  set changed_insts 0
  set changed [dict create]
  # An engine or SRAM that only had one pin moved to a new buffer's net
  # keeps the wires of its other nets.
  dict for {name record} $after {
    if { ![dict exists $before $name] } {
      incr changed_insts
      foreach net [lindex $record 3] {
        dict set changed $net 1
      }
      continue
    }
    set old [dict get $before $name]
    if { $old eq $record } {
      continue
    }
    incr changed_insts
    if { [lrange $old 0 2] eq [lrange $record 0 2] } {
      foreach old_net [lindex $old 3] new_net [lindex $record 3] {
        if { $old_net ne $new_net } {
          dict set changed $old_net 1
          dict set changed $new_net 1
        }
      }
    } else {
      foreach net [concat [lindex $old 3] [lindex $record 3]] {
        dict set changed $net 1
      }
    }
  }
  dict for {name record} $before {
    if { ![dict exists $after $name] } {
      incr changed_insts
      foreach net [lindex $record 3] {
        dict set changed $net 1
      }
    }
  }
  dict unset changed -
  set unwired 0
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts [format "ECO %d instances changed, %d nets to reroute, %d wires removed" \
    $changed_insts [dict size $changed] $unwired]
  return [dict keys $changed]
}

# The incremental route ends with congestion allowed, so that it reroutes
# only the changed nets. On the engine's ECO build the router otherwise
# ripped up every net through the gcells that the new cells crowded, and
# destroyed the wires of 1,014 nets that the patch never touched.
proc end_incremental_route { changed report } {
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  set names [dict create]
  foreach name $changed {
    dict set names $name 1
  }
  set lost 0
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $names [$net getName]] } {
      incr lost
    }
  }
  puts "ECO $lost unchanged nets without a wire after the global route"
}

# DETAILED ROUTE AND ANTENNAS
# The route stage can end with a few violations or antenna nets at its
# iteration limit, so the top is always routed again here. Each round takes
# the top's iteration limit from load.tcl, so that a round that stalls
# still ends.
#
# The rounds' global route allows congestion as the incremental route above
# does: in run 30 the top's first round (26 diodes) left its guides
# congested, and the detailed router then stopped (DRT-0352).
#
# ANTENNA BUFFERS
# In run 29 the two rounds (20 and 15 diodes) left one net, a tile_tdata
# register's D input with a met1 side-area ratio of 1,239 against 400, and a
# third round's diode left that ratio exactly as it was, so the diode did not
# join the gate's met1 wire. A gate still in violation gets a buf_8 beside it, whose
# input gate (0.74 um2 against 0.16 for the register's D) takes the long
# wire instead, and the two nets are routed again.
proc route_with_antennas { tag } {
  global reports round_route_args antenna_rounds
  set block [ord::get_db_block]
  set route_args [list -output_drc $reports/eco_drc.rpt -output_maze $reports/eco_maze.log -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$route_args {*}$round_route_args
  for { set round 0 } { $round < $antenna_rounds && [check_antennas] } { incr round } {
    repair_antennas sky130_fd_sc_hd__diode_2 -allow_congestion
    detailed_route {*}$route_args {*}$round_route_args
  }

  check_antennas -report_file $reports/eco_antennas_rounds.rpt
  set report_file [open $reports/eco_antennas_rounds.rpt]
  set gate_pins {}
  set pin ""
  foreach line [split [read $report_file] \n] {
    if { [regexp {^\s*Pin:\s+(\S+)} $line -> name] } {
      set pin $name
    } elseif { [regexp {^Net:} $line] } {
      set pin ""
    } elseif { [string match "*VIOLATED*" $line] && $pin ne "" && $pin ni $gate_pins } {
      lappend gate_pins $pin
    }
  }
  close $report_file
  if { [llength $gate_pins] > 0 } {
    global_route -start_incremental
    set before [instance_records]
    set index 0
    foreach name $gate_pins {
      set iterm [$block findITerm $name]
      if { $iterm eq "NULL" } {
        error "antenna report names $name, which the database does not hold"
      }
      # A name of its own for each round's buffers
      while { [$block findInst ${tag}antenna_buffer_$index] ne "NULL" } {
        incr index
      }
      lassign [$iterm getAvgXY] -> x y
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [get_pins $name] \
        -location [list [expr { $x / 1e3 }] [expr { $y / 1e3 }]] \
        -buffer_name ${tag}antenna_buffer_$index -net_name ${tag}antenna_buffer_${index}_net
      incr index
    }
    legalize_changed $before
    set changed [unwire_changed_nets $before]
    end_incremental_route $changed $reports/congestion_eco_antenna.rpt
    puts [format "ECO %d antenna buffers at %s, nets %s routed again" [llength $gate_pins] [join $gate_pins " "] [join $changed " "]]
    detailed_route {*}$route_args {*}$round_route_args
  }
  check_antennas -report_file $reports/eco_antennas.rpt

  if { ![design_is_routed] } {
    error "unrouted nets remain"
  }
}

legalize_changed $before
end_incremental_route [unwire_changed_nets $before] $reports/congestion_eco.rpt
route_with_antennas ""
read_routed_parasitics 6_eco
report_electrical after

# SIZING ON THE ROUTED TOP
# The nets that the first route gives new wires read their own slew only
# once routed. In run 30 it left 7 pins over: wire buffers whose loads had
# been resized got longer routes (0.23 pF in place of about 0.16 on a
# 500 um hop), and an o21ai_1 drove an o21ai_2 that had replaced an
# o21ai_1. So while pins are over, up to two more rounds size on the
# routed parasitics, legalize, route and read the parasitics again.
for { set round 1 } { $round <= 2 } { incr round } {
  if { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] == 0 } {
    break
  }
  global_route -start_incremental
  set before [instance_records]
  set count [size_electrical "sizing round $round"]
  legalize_changed $before
  end_incremental_route [unwire_changed_nets $before] $reports/congestion_eco_round$round.rpt
  if { $count == 0 } {
    break
  }
  route_with_antennas "round${round}_"
  read_routed_parasitics 6_eco
  report_electrical "after round $round"
}

# SCAN LINKS
# Each chain's lockup latch stands beside engine 0's scan_in pin, but the
# stitching in placement handed it the first buffer of the route from the
# scan_in port on the north edge, and the data came back along that route:
# 26 buffers and 7.8 ns in shift mode in run 30, which missed the engine's
# scan_in budget. The latch now drives the engine's pin, and the buffers
# of the old route go, with the diodes on it and on the link. Placement
# cannot be changed for this, since its script is shared with the frozen
# engine.
#
# The step comes last and routes only the four links. As the stage's first
# step it changed every route after it, and the stage ended with
# u_prim_store/u_macro/addr0[8] at 0.581 ns against 0.5 where it otherwise
# ends with no pin over. The cells are disconnected here and destroyed only
# once the links are routed: destroyed first, they made repair_antennas stop
# with signal 11 (a null instance in setDiodeLoc).
global_route -start_incremental
set before [instance_records]
proc is_diode { inst } {
  return [string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]]
}
set link_buffers 0
set link_diodes 0
set link_removed {}
for { set chain 0 } { $chain < 4 } { incr chain } {
  set latch [$block findInst scan_lockup_$chain]
  if { $latch eq "NULL" } {
    error "no lockup latch scan_lockup_$chain"
  }
  set link [[$latch findITerm Q] getNet]
  set buffers {}
  set diodes {}
  set net $link
  while { 1 } {
    set sinks {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      } elseif { [is_diode [$iterm getInst]] } {
        lappend diodes [$iterm getInst]
      } else {
        lappend sinks $iterm
      }
    }
    if { [llength $sinks] != 1 } {
      error "scan link $chain: net [$net getName] has [llength $sinks] loads, expected one"
    }
    set sink [lindex $sinks 0]
    set inst [$sink getInst]
    if { ![regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]] } {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm X] getNet]
  }
  if { [[$sink getInst] getName] ne "u_engine0" || [[$sink getMTerm] getName] ne "scan_in\[$chain\]" } {
    error "scan link $chain ends at [[$sink getInst] getName]/[[$sink getMTerm] getName], not at u_engine0/scan_in\[$chain\]"
  }
  if { [llength $buffers] == 0 } {
    continue
  }
  $sink disconnect
  $sink connect $link
  set outputs {}
  foreach inst [concat $diodes $buffers] {
    if { ![is_diode $inst] } {
      lappend outputs [[$inst findITerm X] getNet]
    }
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    lappend link_removed $inst
  }
  foreach net $outputs {
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
  incr link_buffers [llength $buffers]
  incr link_diodes [llength $diodes]
  puts [format "ECO scan link %d: scan_lockup_%d drives u_engine0/scan_in\[%d\], %d buffers and %d diodes removed" \
    $chain $chain $chain [llength $buffers] [llength $diodes]]
}
puts "ECO scan links: $link_buffers buffers and $link_diodes diodes removed"
end_incremental_route [unwire_changed_nets $before] $reports/congestion_eco_links.rpt
route_with_antennas "links_"
read_routed_parasitics 6_eco
report_electrical "after the scan links"
foreach inst $link_removed {
  odb::dbInst_destroy $inst
}

# SETUP ON THE ROUTED TOP
# The setup repair above reads the new nets as estimates. In run 40 it read
# +0.017 ns, and the stage ended at -0.020 ns on the routed parasitics
# (u_binner/u_fetch/fetch_data[20], a port register fed at the registers'
# mean). So while setup is missed on the routed parasitics, up to two more
# rounds resize with 0.05 ns of margin, legalize, route and read the
# parasitics again.
for { set round 1 } { $round <= 2 } { incr round } {
  if { [sta::worst_slack -max] >= 0 } {
    break
  }
  global_route -start_incremental
  set before [instance_records]
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
  legalize_changed $before
  end_incremental_route [unwire_changed_nets $before] $reports/congestion_eco_setup$round.rpt
  route_with_antennas "setup${round}_"
  read_routed_parasitics 6_eco
  report_electrical "after setup round $round"
}
write_db $level_dir/6_eco.odb
