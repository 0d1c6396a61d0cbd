source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_design $level_dir/4_place.odb
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder puts SRAMs, engines and clock gates on one macro tree and
# balances it as a whole, which clocked the engines' registers 1.5 ns before
# the top's. SRAM and engine clock pins leave the net here and are hung on
# the register tree by hand once it is built.
# The builder takes no latch enable as a sink, so the scan lockup latches
# were left on the pin's own net, 3 mm long (849 ps of slew in run 21). They
# are hung on the register tree in the same way.
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master in $srams } {
    set pins {clk0 clk1}
  } elseif { $master eq "mvc_engine" } {
    set pins {clk_core}
  } elseif { [string match scan_lockup_* [$inst getName]] } {
    set pins {GATE_N}
  } else {
    continue
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}

# ENGINE ROW
# The four engines stand in one row across the die and block met1 to met4,
# so a clock net with pins above the row and below it runs round an engine.
# Placement parasitics do not see that detour: in run 39 two such nets of
# the builder's tree read 0.23 ns of slew at their split buffers here and
# 0.65 ns at sign-off. Clock wires cross the row only in the corridors
# between the engines and beside the outer ones, whose centres also lie in
# the gaps between the tile buffers below.
set row_y_lo 1e12
set row_y_hi -1e12
set engine_spans {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "mvc_engine" } {
    set box [$inst getBBox]
    lappend engine_spans [list [expr { [$box xMin] / 1e3 }] [expr { [$box xMax] / 1e3 }]]
    set row_y_lo [expr { min($row_y_lo, [$box yMin] / 1e3) }]
    set row_y_hi [expr { max($row_y_hi, [$box yMax] / 1e3) }]
  }
}
set core [$block getCoreArea]
set edges [list [expr { [$core xMin] / 1e3 }]]
foreach span [lsort -real -index 0 $engine_spans] {
  lappend edges {*}$span
}
lappend edges [expr { [$core xMax] / 1e3 }]
set corridors {}
foreach {left right} $edges {
  if { $right - $left >= 20 } {
    lappend corridors [expr { ($left + $right) / 2 }]
  }
}
puts [format "CTS engine row from %.1f to %.1f um, corridors at x = %s um" $row_y_lo $row_y_hi \
  [join [lmap corridor $corridors { format %.1f $corridor }] ", "]]

# The clock gate that a clock pin lies behind, or "" for none.
proc gate_of { iterm } {
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match sky130_fd_sc_hd__*dlclkp_* [[$inst getMaster] getName]] } {
      return $inst
    }
    set iterm [$inst findITerm A]
    if { $iterm eq "NULL" } {
      return ""
    }
  }
}

# REGISTERS BELOW THE ENGINE ROW
# The tile buffers' read registers stand below the engine row. On the
# builder's tree in run 39 their clock came down round the engines through
# up to 16 split buffers, 2.5 ns after the registers' mean, so that the
# read data left them late for the engines' tb_ budget and chain 3's scan
# link left them late for engine 0's scan_in budget. These registers leave
# the net before the tree is built and are fed like the macros (FEEDS),
# through a corridor, at the registers' mean arrival.
set south_clocks {}
foreach inst [$block getInsts] {
  if { ![string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [$inst findITerm CLK]
  if { [$clock getNet] eq "NULL" || [gate_of $clock] ne "" } {
    continue
  }
  lassign [$clock getAvgXY] -> x y
  if { $y / 1e3 < $row_y_lo } {
    $clock disconnect
    lappend south_clocks $clock
  }
}
puts "CTS [llength $south_clocks] registers below the engine row leave the tree"

# CLOCK TREE
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets

# CLOCK ROOT
# A buffer just inside the clk_core pin drives the tree. Without it the
# pin's own wire ran to the tree's root in the middle of the die, 1.6 ns at
# the slow corner with a slow edge at the root. It goes in after the tree,
# because the builder skips a net that a clock buffer already drives.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2e3 }]
set root_y [expr { [$core yMax] / 1e3 - 5.0 }]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net clk_core -location [list $root_x $root_y] \
  -buffer_name clock_root -net_name clk_core_root
repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A buffer placed by hand goes beside any macro that it would stand on.
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr { [$box xMin] / 1e3 - 5 }] [expr { [$box yMin] / 1e3 - 5 }] \
      [expr { [$box xMax] / 1e3 + 5 }] [expr { [$box yMax] / 1e3 + 5 }]]
  }
}

proc place_at { inst x y } {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x_min y_min x_max y_max
    if { $x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max } {
      set edges [list [list [expr { $x - $x_min }] $x_min $y] [list [expr { $x_max - $x }] $x_max $y] \
        [list [expr { $y - $y_min }] $x $y_min] [list [expr { $y_max - $y }] $x $y_max]]
      lassign [lindex [lsort -real -index 0 $edges] 0] -> x y
    }
  }
  $inst setLocation [expr { round($x * 1e3) }] [expr { round($y * 1e3) }]
  $inst setPlacementStatus PLACED
}

# REGISTERS ON UPPER TREE NETS
# The builder hangs a few registers on nets that also drive its clock
# buffers. Such a net runs hundreds of microns, and in run 24 three of these
# clock pins had 245 ps of slew at tt against 150. Each such register moves
# to the output net of the nearest clock buffer on its net.
set rehung 0
foreach inst [$block getInsts] {
  if { ![string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if { $net eq "NULL" } {
    continue
  }
  lassign [$clock getAvgXY] -> x y
  set nearest ""
  set nearest_distance 1e12
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match sky130_fd_sc_hd__clkbuf_* [[$load getMaster] getName]]
         || [[$load findITerm X] getNet] eq "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] -> load_x load_y
    set distance [expr { abs($load_x - $x) + abs($load_y - $y) }]
    if { $distance < $nearest_distance } {
      set nearest_distance $distance
      set nearest $load
    }
  }
  if { $nearest ne "" } {
    $clock disconnect
    $clock connect [[$nearest findITerm X] getNet]
    incr rehung
  }
}
estimate_parasitics -placement
puts "CTS $rehung registers moved from upper tree nets to their nearest clock buffer"

# LONG TREE NETS
# Some of the builder's nets run round the tile buffers to leaves on both
# sides, up to 0.6 pF and 0.9 ns of slew at ss against the 0.5 ns limit.
# On a net whose slew is over 0.25 ns, the loads over 120 um from the driver
# are grouped within 120 um of the farthest one and get a clock buffer of
# their own half way between the driver and the group's centre. Four passes
# take the new nets in turn. The threshold was 0.4 ns until run 26, whose
# tree nets read up to 1.6 times this placement estimate at global route
# (clock_split_81, under 0.35 ns here, 0.559 ns there) and 0.51 to 0.62 ns
# at sign-off on six nets.
# A new net takes its buffer's name with the suffix _net. Until run 27 both
# had one name, and the ECO stage's parasitics, read back from its SPEF,
# missed these nets: it counted 13 pins over the slew limit where the final
# stage, after renaming them, counted 28 on the same wires.
set db [ord::get_db]
set split 0
for { set pass 0 } { $pass < 4 } { incr pass } {
  set drivers {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if { [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"
         && [get_property [get_pins [$inst getName]/X] slew_max] > 0.25 } {
      lappend drivers $output
    }
  }
  foreach output $drivers {
    set net [$output getNet]
    lassign [$output getAvgXY] -> driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if { $iterm eq $output || [$iterm isOutputSignal] } {
        continue
      }
      lassign [$iterm getAvgXY] -> x y
      set distance [expr { (abs($x - $driver_x) + abs($y - $driver_y)) / 1e3 }]
      if { $distance > 120 } {
        lappend far [list $distance [expr { $x / 1e3 }] [expr { $y / 1e3 }] $iterm]
      }
    }
    set far [lsort -real -decreasing -index 0 $far]
    while { [llength $far] > 0 } {
      lassign [lindex $far 0] -> seed_x seed_y
      set group {}
      set rest {}
      foreach load $far {
        lassign $load -> x y
        if { abs($x - $seed_x) + abs($y - $seed_y) <= 120 } {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set far $rest
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        set sum_x [expr { $sum_x + [lindex $load 1] }]
        set sum_y [expr { $sum_y + [lindex $load 2] }]
      }
      set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_8] clock_split_$split]
      place_at $buffer [expr { ($sum_x / [llength $group] + $driver_x / 1e3) / 2 }] \
        [expr { ($sum_y / [llength $group] + $driver_y / 1e3) / 2 }]
      set branch [odb::dbNet_create $block clock_split_${split}_net]
      $branch setSigType CLOCK
      [$buffer findITerm X] connect $branch
      foreach load $group {
        set iterm [lindex $load 3]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      incr split
    }
  }
  global_connect
  estimate_parasitics -placement
}
puts "CTS $split clock buffers on long tree nets"

# WIDE LEAVES
# The builder clusters some registers in rows up to 440 um long. In run 39
# four such leaf nets of u_writeout's skid registers, 390 to 445 um across
# with 17 to 23 pins, gave 57 register clock pins 157 to 167 ps of slew at
# tt against 150, and no leaf under 300 um across was over 145 ps. A net
# of registers whose loads span over 250 um (width and height) is split
# in two across its longer side: the far half gets a clkbuf_16 of its own
# at its centre, and the driver moves to the centre of the near half. The
# new buffer is fed from the net that feeds the leaf's driver, so that it
# takes no stage more, while that net has fewer than 16 loads; else from
# the leaf's own net, one stage later. Clones without that limit put up to
# 33 loads on three nets of the tree, which read 0.58 to 0.75 ns of slew at
# ss on global-route parasitics in a first trial.
# The pass runs again after registers have moved to taps and after the
# feeds are built, since both widen leaf nets: in a first trial of this
# pass, run after the split pass only, moved registers left leaf nets up to
# 850 um across, and six read 150 to 200 ps at tt on global-route parasitics.
proc load_centre { loads } {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set sum_x [expr { $sum_x + [lindex $load 1] }]
    set sum_y [expr { $sum_y + [lindex $load 2] }]
  }
  return [list [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]]
}
proc split_wide_leaves { step } {
  global block db cloned
  set before $cloned
  set sub_buffers 0
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set wide {}
    foreach net [$block getNets] {
      set driver [$net getFirstOutput]
      if { [$net getSigType] ne "CLOCK" || $driver eq "NULL" } {
        continue
      }
      set driver_inst [$driver getInst]
      if { ![string match sky130_fd_sc_hd__clkbuf_* [[$driver_inst getMaster] getName]]
           || [[$driver_inst findITerm A] getNet] eq "NULL" } {
        continue
      }
      set loads {}
      set registers 0
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        lassign [$iterm getAvgXY] -> x y
        lappend loads [list $iterm [expr { $x / 1e3 }] [expr { $y / 1e3 }]]
        if { [string match sky130_fd_sc_hd__*df* [[[$iterm getInst] getMaster] getName]] } {
          incr registers
        }
      }
      if { $registers == 0 || [llength $loads] < 2 } {
        continue
      }
      set xs [lmap load $loads { lindex $load 1 }]
      set ys [lmap load $loads { lindex $load 2 }]
      set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
      set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
      if { $width + $height > 250 } {
        lappend wide [list $net $loads [expr { $width >= $height ? 1 : 2 }]]
      }
    }
    if { [llength $wide] == 0 } {
      break
    }
    foreach item $wide {
      lassign $item net loads axis
      set driver_inst [[$net getFirstOutput] getInst]
      lassign [[$driver_inst findITerm X] getAvgXY] -> driver_x driver_y
      set loads [lsort -real -index $axis $loads]
      set half [expr { [llength $loads] / 2 }]
      set first [lrange $loads 0 [expr { $half - 1 }]]
      set second [lrange $loads $half end]
      lassign [load_centre $first] first_x first_y
      lassign [load_centre $second] second_x second_y
      if { abs($first_x - $driver_x / 1e3) + abs($first_y - $driver_y / 1e3)
           > abs($second_x - $driver_x / 1e3) + abs($second_y - $driver_y / 1e3) } {
        set far $first
        lassign [list $second_x $second_y $first_x $first_y] near_x near_y far_x far_y
      } else {
        set far $second
        lassign [list $first_x $first_y $second_x $second_y] near_x near_y far_x far_y
      }
      set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] clock_clone_$cloned]
      place_at $buffer $far_x $far_y
      set branch [odb::dbNet_create $block clock_clone_${cloned}_net]
      $branch setSigType CLOCK
      [$buffer findITerm X] connect $branch
      foreach load $far {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
      set upstream [[$driver_inst findITerm A] getNet]
      set upstream_loads 0
      foreach iterm [$upstream getITerms] {
        if { [$iterm isInputSignal] } {
          incr upstream_loads
        }
      }
      if { $upstream_loads < 16 } {
        [$buffer findITerm A] connect $upstream
      } else {
        [$buffer findITerm A] connect $net
        incr sub_buffers
      }
      place_at $driver_inst $near_x $near_y
      incr cloned
    }
    global_connect
    estimate_parasitics -placement
  }
  puts "CTS [expr { $cloned - $before }] leaf nets over 250 um split in two $step, [expr { $cloned - $before - $sub_buffers }] by a clone and $sub_buffers by a buffer behind the leaf's driver"
}
set cloned 0
split_wide_leaves "after the split pass"

# TAPS
# A pin hung by hand takes one of the tree's buffers that no clock gate lies
# behind: the one whose arrival at the slow corner is nearest the pin's
# target, with 1 ps for each micron of new wire, within 400 um if there is
# one, and with fewer than four pins hung on it. Without that limit the 15
# clock gates of one router FIFO took one tree net 220 to 310 um away, which
# read 0.444 ns of slew at ss on global-route parasitics in a first trial,
# where routed nets of this tree read up to a tenth more.
set hung [dict create]
proc find_taps { } {
  set taps {}
  set nets [list [[[ord::get_db_block] findBTerm clk_core] getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if { ![$iterm isInputSignal] || ![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]
           || [string match clock_feed* [$inst getName]] || [$output getNet] eq "NULL" } {
        continue
      }
      lassign [$output getAvgXY] -> x y
      lappend taps [list $output $x $y [get_property [get_pins [$inst getName]/X] arrival_max_rise]]
      lappend nets [$output getNet]
    }
  }
  return $taps
}

proc hang { iterm target taps } {
  global hung
  lassign [$iterm getAvgXY] -> x y
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap output tap_x tap_y arrival
    if { [dict exists $hung $output] && [dict get $hung $output] >= 4 } {
      continue
    }
    set distance [expr { (abs($tap_x - $x) + abs($tap_y - $y)) / 1e3 }]
    set cost [expr { abs($arrival - $target) + 0.001 * $distance + ($distance < 400 ? 0 : 1000) }]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best $tap
    }
  }
  lassign $best output tap_x tap_y arrival
  dict incr hung $output
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect [$output getNet]
  puts [format "CTS %s/%s on %s, target %.3f ns, tap %.3f ns, %.0f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[$output getNet] getName] $target $arrival \
    [expr { (abs($tap_x - $x) + abs($tap_y - $y)) / 1e3 }]]
}

proc register_arrivals { } {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if { [string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]] && [$clock getNet] ne "NULL" } {
      lappend arrivals [list [gate_of $clock] [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]]
    }
  }
  return $arrivals
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# CLOCK GATES
# The builder hangs the clock gates on its macro tree, and the registers
# behind them arrived 1.6 ns before the others. Each gate moves to the tap
# whose arrival is the free registers' mean less the gate's own delay to its
# registers.
set free {}
set gated [dict create]
foreach item [register_arrivals] {
  lassign $item gate arrival
  if { $gate eq "" } {
    lappend free $arrival
  } else {
    dict lappend gated $gate $arrival
  }
}
set free_mean [mean $free]
set taps [find_taps]
dict for {gate arrivals} $gated {
  set clock [$gate findITerm CLK]
  set delay [expr { [mean $arrivals] - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise] }]
  hang $clock [expr { $free_mean - $delay }] $taps
}

# Branches of the tree that now drive nothing go, with the dummy loads that
# the builder hangs on its nets for balance (inverters whose output is
# left open), once nothing else is on their net.
proc is_dummy_load { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return 0
    }
  }
  return [string match sky130_fd_sc_hd__clkinv* [[$inst getMaster] getName]]
}
proc remove_idle_branches { } {
  set removed 1
  while { $removed } {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      set output [$inst findITerm X]
      if { ![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]] || [$output getNet] eq "NULL"
           || [llength [[$output getNet] getBTerms]] > 0 } {
        continue
      }
      set net [$output getNet]
      set dummies {}
      set idle 1
      foreach iterm [$net getITerms] {
        if { $iterm eq $output } {
          continue
        } elseif { [is_dummy_load [$iterm getInst]] } {
          lappend dummies [$iterm getInst]
        } else {
          set idle 0
          break
        }
      }
      if { $idle } {
        foreach dummy $dummies {
          odb::dbInst_destroy $dummy
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  estimate_parasitics -placement
}
remove_idle_branches

# LATE AND PORT REGISTERS
# The splits above lengthen some branches more than others. In run 27
# sign-off clocked one of the parser's port registers 0.514 ns after the
# mean, where port registers must stay within 0.5 ns of it. A register that
# no clock gate lies behind moves to a tap that drives registers, within
# 250 um (400 um for a port register) and within 0.15 ns of the mean: any
# such register over 0.4 ns late, and a register on a port path over 0.25 ns
# early or late. It moves only where its own slack pays for the shift and
# keeps 0.2 ns: its data inputs' setup slack for an earlier clock, the slack
# of the paths that it launches for a later one. A tap takes at most six
# moved registers, and none that would spread its loads over 250 um (WIDE
# LEAVES): without that rule, 65 leaf nets were over it after the moves. A port register that finds no such tap, and whose slack
# pays for the shift to the mean, is fed (FEEDS).
proc register_slack { inst side } {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if { [$iterm getNet] eq "NULL" || $name eq "CLK" || [$iterm isSpecial]
         || ($side eq "out") != [$iterm isOutputSignal] || !([$iterm isInputSignal] || [$iterm isOutputSignal]) } {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/$name] slack_max]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Port budgets count from the registers' mean arrival, so the SDC is read
# again with the tree built, as the repair stage reads it. Read before the
# tree, it timed the port paths from an ideal clock, 7.3 ns before the
# registers' own.
set ::clock_tree_built 1
read_sdc $sdc_file

# Port registers are the cells at the far end of the timing paths that start
# or end at a port. The reset and the scan enable reach every register: the
# scan enable is held constant in each mode, and the reset's paths have a
# max delay of their own, so they are left out. This finds 283 port
# registers on run 27's placement, the count that sign-off reported.
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { $name in {clk_core rst_n scan_en} || [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  if { [$bterm getIoType] eq "INPUT" } {
    foreach path [find_timing_paths -from [get_ports $name] -group_path_count 1000 -endpoint_path_count 1] {
      if { ![catch { get_cells -of_objects [get_property $path endpoint] } cell] && $cell ne "" } {
        dict set port_registers [[sta::sta_to_db_inst $cell] getName] 1
      }
    }
  } elseif { [$bterm getIoType] eq "OUTPUT" } {
    foreach path [find_timing_paths -to [get_ports $name] -group_path_count 1000 -endpoint_path_count 1000] {
      if { ![catch { get_cells -of_objects [get_property $path startpoint] } cell] && $cell ne "" } {
        dict set port_registers [[sta::sta_to_db_inst $cell] getName] 1
      }
    }
  }
}
puts "CTS [dict size $port_registers] cells on port paths"
set mean [mean [lmap item [register_arrivals] { lindex $item 1 }]]
set leaf_taps {}
foreach tap [find_taps] {
  foreach iterm [[[lindex $tap 0] getNet] getITerms] {
    if { [$iterm isInputSignal] && [string match sky130_fd_sc_hd__*df* [[[$iterm getInst] getMaster] getName]] } {
      lappend leaf_taps $tap
      break
    }
  }
}
set tap_loads [dict create]
proc widened { box x y } {
  if { $box eq "" } {
    return [list $x $y $x $y]
  }
  lassign $box x_min y_min x_max y_max
  return [list [expr { min($x_min, $x) }] [expr { min($y_min, $y) }] [expr { max($x_max, $x) }] [expr { max($y_max, $y) }]]
}
set tap_boxes [dict create]
foreach tap $leaf_taps {
  set output [lindex $tap 0]
  set box {}
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] -> x y
      set box [widened $box $x $y]
    }
  }
  dict set tap_boxes $output $box
}
set moved_late 0
set moved_port 0
set kept_late 0
set kept_port {}
set port_clocks {}
foreach inst [$block getInsts] {
  if { ![string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [$inst findITerm CLK]
  if { [$clock getNet] eq "NULL" || [gate_of $clock] ne "" } {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set port [dict exists $port_registers [$inst getName]]
  if { !($arrival - $mean > 0.4 || ($port && abs($arrival - $mean) > 0.25)) } {
    continue
  }
  lassign [$clock getAvgXY] -> x y
  set best ""
  set best_cost 1e9
  foreach tap $leaf_taps {
    lassign $tap output tap_x tap_y tap_arrival
    set distance [expr { (abs($tap_x - $x) + abs($tap_y - $y)) / 1e3 }]
    set shift [expr { $tap_arrival - $arrival }]
    if { $distance > ($port ? 400 : 250) || abs($tap_arrival - $mean) > 0.15
         || ([dict exists $tap_loads $output] && [dict get $tap_loads $output] >= 6) } {
      continue
    }
    lassign [widened [dict get $tap_boxes $output] $x $y] x_min y_min x_max y_max
    if { ($x_max - $x_min + $y_max - $y_min) / 1e3 > 250 } {
      continue
    }
    set cost [expr { abs($tap_arrival - $mean) + 0.001 * $distance }]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best $tap
    }
  }
  set reason "no tap"
  if { $best ne "" } {
    set shift [expr { [lindex $best 3] - $arrival }]
    set slack [expr { $shift < 0 ? [register_slack $inst in] + $shift : [register_slack $inst out] - $shift }]
    if { $slack < 0.2 } {
      set best ""
      set reason [format "slack %.3f ns after the shift" $slack]
    }
  }
  if { $best eq "" && $port && $reason eq "no tap" } {
    set shift [expr { $mean - $arrival }]
    set slack [expr { $shift < 0 ? [register_slack $inst in] + $shift : [register_slack $inst out] - $shift }]
    if { $slack >= 0.2 } {
      $clock disconnect
      lappend port_clocks $clock
      continue
    }
    set reason [format "no tap, slack %.3f ns after a feed" $slack]
  }
  if { $best eq "" } {
    if { $port } {
      lappend kept_port [format "%s %+.3f ns (%s)" [$inst getName] [expr { $arrival - $mean }] $reason]
    } else {
      incr kept_late
    }
    continue
  }
  set output [lindex $best 0]
  dict incr tap_loads $output
  dict set tap_boxes $output [widened [dict get $tap_boxes $output] $x $y]
  $clock disconnect
  $clock connect [$output getNet]
  if { $port } {
    incr moved_port
  } else {
    incr moved_late
  }
}
remove_idle_branches
puts [format "CTS %d late registers and %d port registers moved to taps near the mean of %.3f ns; %d late registers left; %d port registers with no tap left for feeds" \
  $moved_late $moved_port $mean $kept_late [llength $port_clocks]]
foreach item $kept_port {
  puts "CTS port register left: $item"
}
split_wide_leaves "after the register moves"

# MACROS
# An SRAM or latch pin should see the registers' mean arrival, an engine
# pin that arrival less the mean insertion delay of the engine's registers.
# The slow view states the shortest and longest insertion delay on clk_core
# (min_ and max_clock_tree_path), and the mean is taken half way between
# their rising values. Run 26 aimed at the longest (1.815 ns), while flat
# timing gave the engines' registers 1.694 ns on average, so all four
# engines came early, by 0.137 ns on average and engine 0 by 0.309 ns.
set mean [mean [lmap item [register_arrivals] { lindex $item 1 }]]
set view_file [open $engine_view_dir/mvc_engine_slow.lib]
set view [read $view_file]
close $view_file
set tree_path_pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
foreach bound {min max} {
  if { ![regexp $bound$tree_path_pattern $view -> tree_path($bound)] } {
    error "the engine's slow view states no ${bound}_clock_tree_path on clk_core"
  }
}
set engine_insertion [expr { ($tree_path(min) + $tree_path(max)) / 2.0 }]
puts [format "CTS mean register arrival %.3f ns, engine insertion delay %.3f ns (%.3f to %.3f ns)" \
  $mean $engine_insertion $tree_path(min) $tree_path(max)]

# FEEDS
# In run 22 no tree buffer near engines 1 and 3 was early enough, and their
# registers arrived up to 0.8 ns after the top's. Each group of hand-hung
# pins therefore gets a feed of its own: a chain of clock buffers from
# beside an early tree buffer to beside the pins, one every 1,200 um at
# most, each moved off any macro to the macro's nearest edge.
# Macro pins with one target within 150 um of each other share a feed, and
# the registers below the engine row and the port registers that found no
# tap are fed at the registers' mean arrival. A feed ends in a clkbuf_8, or
# a clkbuf_16 for more than four pins: on a clkbuf_8, 16 registers read
# 150 ps of slew at tt on global-route parasitics in a first trial. A feed's delay is first taken as
# 0.58 ns plus 0.44 ps per micron, as a fit to the first trial's feeds gave
# at ss.
set feed_step 1200.0
set feed_base 0.58
set feed_per_um 0.00044
set feed_groups {}
foreach iterm $macro_clocks {
  set insertion [expr { [[[$iterm getInst] getMaster] getName] eq "mvc_engine" ? $engine_insertion : 0.0 }]
  set target [expr { $mean - $insertion }]
  lassign [$iterm getAvgXY] -> x y
  set x [expr { $x / 1e3 }]
  set y [expr { $y / 1e3 }]
  set found -1
  for { set index 0 } { $index < [llength $feed_groups] } { incr index } {
    lassign [lindex $feed_groups $index] group_target group_x group_y group_pins
    if { abs($group_target - $target) < 0.001 && abs($group_x - $x) + abs($group_y - $y) < 150 } {
      set found $index
      break
    }
  }
  if { $found < 0 } {
    lappend feed_groups [list $target $x $y [list $iterm]]
  } else {
    set count [llength $group_pins]
    set group_x [expr { ($group_x * $count + $x) / ($count + 1) }]
    set group_y [expr { ($group_y * $count + $y) / ($count + 1) }]
    lset feed_groups $found [list $target $group_x $group_y [concat $group_pins [list $iterm]]]
  }
}
# Registers are fed in groups of at most 16 within 150 um of the group's
# centre.
proc register_groups { clocks } {
  set pins {}
  foreach iterm $clocks {
    lassign [$iterm getAvgXY] -> x y
    lappend pins [list [expr { $x / 1e3 }] [expr { $y / 1e3 }] $iterm]
  }
  set groups {}
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin x y iterm
    set found -1
    for { set index 0 } { $index < [llength $groups] } { incr index } {
      lassign [lindex $groups $index] group_x group_y group_pins
      if { [llength $group_pins] < 16 && abs($group_x - $x) + abs($group_y - $y) < 150 } {
        set found $index
        break
      }
    }
    if { $found < 0 } {
      lappend groups [list $x $y [list $iterm]]
    } else {
      set count [llength $group_pins]
      set group_x [expr { ($group_x * $count + $x) / ($count + 1) }]
      set group_y [expr { ($group_y * $count + $y) / ($count + 1) }]
      lset groups $found [list $group_x $group_y [concat $group_pins [list $iterm]]]
    }
  }
  return $groups
}
foreach {kind clocks} [list "registers below the engine row" $south_clocks "port registers" $port_clocks] {
  set groups [register_groups $clocks]
  foreach group $groups {
    lassign $group x y pins
    lappend feed_groups [list $mean $x $y $pins]
  }
  puts "CTS [llength $groups] feeds for [llength $clocks] $kind"
}

# ROW CROSSINGS
# A feed whose tap and pins lie on opposite sides of the engine row runs
# from the tap along y to 10 um off the row, along x to the corridor that
# makes the run shortest, through it along y to the pins' height and along
# x to the pins, with a buffer at each corner. Each of its nets is then a
# straight run that the placement estimate measures as routed. A tap
# within the row's height feeds no pins outside it.
proc crosses_row { tap_y y } {
  global row_y_lo row_y_hi
  return [expr { ($y < $row_y_lo && $tap_y > $row_y_hi) || ($y > $row_y_hi && $tap_y < $row_y_lo) }]
}

proc in_row { y } {
  global row_y_lo row_y_hi
  return [expr { $y >= $row_y_lo && $y <= $row_y_hi }]
}

proc corridor_route { tap_x tap_y x y } {
  global row_y_lo row_y_hi corridors
  set side [expr { $tap_y > $row_y_hi ? $row_y_hi + 10 : $row_y_lo - 10 }]
  set best ""
  set best_run 1e12
  foreach corridor $corridors {
    set run [expr { abs($tap_x - $corridor) + abs($x - $corridor) }]
    if { $run < $best_run } {
      set best_run $run
      set best $corridor
    }
  }
  return [list [list $tap_x $side] [list $best $side] [list $best $y] [list $x $y]]
}

# Length of a feed's run in um, from a tap at (tap_x, tap_y) to pins at
# (x, y), all in um.
proc feed_length { tap_x tap_y x y } {
  if { [crosses_row $tap_y $y] } {
    set length 0.0
    lassign [list $tap_x $tap_y] from_x from_y
    foreach point [corridor_route $tap_x $tap_y $x $y] {
      lassign $point to_x to_y
      set length [expr { $length + abs($to_x - $from_x) + abs($to_y - $from_y) }]
      lassign $point from_x from_y
    }
    return $length
  }
  if { [in_row $tap_y] && ![in_row $y] } {
    return 1e6
  }
  return [expr { abs($tap_x - $x) + abs($tap_y - $y) }]
}

proc best_tap { target x y taps } {
  global feed_base feed_per_um
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap output tap_x tap_y arrival
    set distance [feed_length [expr { $tap_x / 1e3 }] [expr { $tap_y / 1e3 }] $x $y]
    set cost [expr { abs($arrival + $feed_base + $feed_per_um * $distance - $target) + 0.00005 * $distance }]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

# A feed that crosses no row runs along x first, then along y, with its
# buffers spread evenly.
proc build_feed { index tap x y pins } {
  global block db feed_step
  lassign $tap output tap_x tap_y
  set tap_x [expr { $tap_x / 1e3 }]
  set tap_y [expr { $tap_y / 1e3 }]
  set points {}
  if { [crosses_row $tap_y $y] } {
    lappend points [list $tap_x $tap_y]
    lassign [list $tap_x $tap_y] from_x from_y
    foreach corner [corridor_route $tap_x $tap_y $x $y] {
      lassign $corner to_x to_y
      set length [expr { abs($to_x - $from_x) + abs($to_y - $from_y) }]
      if { $length >= 1.0 } {
        set pieces [expr { int(ceil($length / $feed_step)) }]
        for { set piece 1 } { $piece <= $pieces } { incr piece } {
          lappend points [list [expr { $from_x + ($to_x - $from_x) * $piece / $pieces }] \
            [expr { $from_y + ($to_y - $from_y) * $piece / $pieces }]]
        }
        lassign $corner from_x from_y
      }
    }
  } else {
    set distance [expr { abs($x - $tap_x) + abs($y - $tap_y) }]
    set count [expr { max(2, int(ceil($distance / $feed_step)) + 1) }]
    set run_x [expr { abs($x - $tap_x) }]
    for { set step 0 } { $step < $count } { incr step } {
      set along [expr { $distance * $step / ($count - 1) }]
      if { $along <= $run_x } {
        lappend points [list [expr { $tap_x + ($x > $tap_x ? $along : -$along) }] $tap_y]
      } else {
        lappend points [list $x [expr { $tap_y + ($y > $tap_y ? 1 : -1) * ($along - $run_x) }]]
      }
    }
  }
  set net [$output getNet]
  set buffers {}
  set count [llength $points]
  for { set step 0 } { $step < $count } { incr step } {
    lassign [lindex $points $step] buffer_x buffer_y
    set master [expr { $step == $count - 1 && [llength $pins] <= 4 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_16" }]
    set buffer [odb::dbInst_create $block [$db findMaster $master] clock_feed${index}_$step]
    place_at $buffer $buffer_x $buffer_y
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_feed${index}_${step}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    lappend buffers $buffer
  }
  foreach iterm $pins {
    $iterm connect $net
  }
  return $buffers
}

proc pin_mean { pins } {
  set arrivals {}
  foreach iterm $pins {
    lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  }
  return [mean $arrivals]
}

set taps [find_taps]
set feeds {}
for { set index 0 } { $index < [llength $feed_groups] } { incr index } {
  lassign [lindex $feed_groups $index] target x y pins
  set tap [best_tap $target $x $y $taps]
  lappend feeds [list $tap [build_feed $index $tap $x $y $pins]]
}
global_connect
estimate_parasitics -placement

# Six rounds of moving feeds: with the registers' feeds, 18 of 56 feeds
# still moved in a third round. The slope of feed delay over distance is
# fitted to all feeds, and each feed's own delay, carried to another tap's
# distance by that slope, predicts its arrival from that tap. A feed moves
# only where that gains at least 20 ps.
proc feed_state { index } {
  global feed_groups feeds
  lassign [lindex $feed_groups $index] target x y pins
  lassign [lindex $feeds $index] tap buffers
  set tap_arrival [get_property [get_pins [[lindex $buffers 0] getName]/A] arrival_max_rise]
  lassign $tap output tap_x tap_y
  set distance [feed_length [expr { $tap_x / 1e3 }] [expr { $tap_y / 1e3 }] $x $y]
  return [list $distance [expr { [pin_mean $pins] - $tap_arrival }]]
}

for { set round 1 } { $round <= 6 } { incr round } {
  set sum_d 0.0
  set sum_t 0.0
  set sum_dd 0.0
  set sum_dt 0.0
  set count [llength $feed_groups]
  for { set index 0 } { $index < $count } { incr index } {
    lassign [feed_state $index] distance delay
    set sum_d [expr { $sum_d + $distance }]
    set sum_t [expr { $sum_t + $delay }]
    set sum_dd [expr { $sum_dd + $distance * $distance }]
    set sum_dt [expr { $sum_dt + $distance * $delay }]
  }
  set spread [expr { $count * $sum_dd - $sum_d * $sum_d }]
  if { $count > 1 && $spread > 0 } {
    set feed_per_um [expr { max(0.0, ($count * $sum_dt - $sum_d * $sum_t) / $spread) }]
  }
  puts [format "CTS feed delay slope, round %d: %.3f ps per um" $round [expr { $feed_per_um * 1e3 }]]

  set taps [find_taps]
  set moved 0
  for { set index 0 } { $index < $count } { incr index } {
    lassign [lindex $feed_groups $index] target x y pins
    lassign [lindex $feeds $index] tap buffers
    lassign [feed_state $index] old_distance old_delay
    set error [expr { abs([pin_mean $pins] - $target) }]
    set best ""
    set best_cost 1e9
    foreach candidate $taps {
      lassign $candidate output tap_x tap_y arrival
      set distance [feed_length [expr { $tap_x / 1e3 }] [expr { $tap_y / 1e3 }] $x $y]
      set predicted [expr { $arrival + $old_delay + $feed_per_um * ($distance - $old_distance) }]
      set cost [expr { abs($predicted - $target) + 0.00005 * $distance }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best $candidate
      }
    }
    if { $best_cost > $error - 0.02
         || [[[lindex $best 0] getNet] getName] eq [[[lindex $tap 0] getNet] getName] } {
      continue
    }
    foreach iterm $pins {
      if { [$iterm getNet] ne "NULL" } {
        $iterm disconnect
      }
    }
    foreach buffer $buffers {
      foreach iterm [list [$buffer findITerm A] [$buffer findITerm X]] {
        set net [$iterm getNet]
        $iterm disconnect
        if { [llength [$net getITerms]] == 0 } {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $buffer
    }
    lset feeds $index [list $best [build_feed $index $best $x $y $pins]]
    incr moved
  }
  global_connect
  estimate_parasitics -placement
  puts "CTS feed round $round moved $moved of $count feeds"
}

for { set index 0 } { $index < [llength $feed_groups] } { incr index } {
  lassign [lindex $feed_groups $index] target x y pins
  lassign [lindex $feeds $index] tap buffers
  puts [format "CTS feed %d: %d pins at (%.0f, %.0f), %d buffers from %s, target %.3f ns, arrival %.3f ns" \
    $index [llength $pins] $x $y [llength $buffers] [[[lindex $tap 0] getNet] getName] $target [pin_mean $pins]]
}

split_wide_leaves "after the feeds"

# BALANCE
set all {}
set free {}
foreach item [register_arrivals] {
  lassign $item gate arrival
  lappend all $arrival
  if { $gate eq "" } {
    lappend free $arrival
  }
}
set mean [mean $all]
set free_mean [mean $free]
puts [format "CTS registers %.3f ns on average, %.3f ns behind no gate" $mean $free_mean]
foreach iterm $macro_clocks {
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  set insertion [expr { [[$inst getMaster] getName] eq "mvc_engine" ? $engine_insertion : 0.0 }]
  puts [format "CTS %s/%s arrives at %.3f ns, registers behind it at %.3f ns" \
    [$inst getName] [[$iterm getMTerm] getName] [get_property $pin arrival_max_rise] \
    [expr { [get_property $pin arrival_max_rise] + $insertion }]]
}

detailed_placement
write_db $level_dir/5_cts_tree.odb
