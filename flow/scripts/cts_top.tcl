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

# CLOCK TREE
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets

# CLOCK ROOT
# A buffer just inside the clk_core pin drives the tree. Without it the
# pin's own wire ran to the tree's root in the middle of the die, 1.6 ns at
# the slow corner with a slow edge at the root. It goes in after the tree,
# because the builder skips a net that a clock buffer already drives.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2e3 }]
set root_y [expr { [$core yMax] / 1e3 - 5.0 }]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net clk_core -location [list $root_x $root_y] \
  -buffer_name clock_root -net_name clk_core_root
repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TAPS
# A pin hung by hand takes one of the tree's buffers that no clock gate lies
# behind: the one whose arrival at the slow corner is nearest the pin's
# target, with 1 ps for each micron of new wire, within 400 um if there is
# one.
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

proc find_taps { } {
  set taps {}
  set nets [list [[[ord::get_db_block] findBTerm clk_core] getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if { ![$iterm isInputSignal] || ![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]
           || [$output getNet] eq "NULL" } {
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
  lassign [$iterm getAvgXY] -> x y
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap output tap_x tap_y arrival
    set distance [expr { (abs($tap_x - $x) + abs($tap_y - $y)) / 1e3 }]
    set cost [expr { abs($arrival - $target) + 0.001 * $distance + ($distance < 400 ? 0 : 1000) }]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best $tap
    }
  }
  lassign $best output tap_x tap_y arrival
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
    if { [string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]] } {
      set clock [$inst findITerm CLK]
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

# Branches of the macro tree that now drive nothing go.
set removed 1
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if { [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"
         && [llength [[$output getNet] getITerms]] == 1 && [llength [[$output getNet] getBTerms]] == 0 } {
      set net [$output getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
estimate_parasitics -placement

# MACROS
# An SRAM or latch pin should see the registers' mean arrival, an engine
# pin that arrival less the insertion delay of the engine's slow view.
set mean [mean [lmap item [register_arrivals] { lindex $item 1 }]]
set view [read [open $engine_view_dir/mvc_engine_slow.lib]]
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> engine_insertion
puts [format "CTS mean register arrival %.3f ns, engine insertion delay %.3f ns" $mean $engine_insertion]
set taps [find_taps]
foreach iterm $macro_clocks {
  set insertion [expr { [[[$iterm getInst] getMaster] getName] eq "mvc_engine" ? $engine_insertion : 0.0 }]
  hang $iterm [expr { $mean - $insertion }] $taps
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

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
