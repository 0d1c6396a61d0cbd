source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_design $level_dir/4_place.odb
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts SRAMs and engines on one macro tree, which clocks the
# SRAMs well ahead of the registers beside them. Their clock pins leave the
# net here and join the register tree after it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $srams } {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# CLOCK TREE
# Engines are sinks with the insertion delay of their timing views, so the
# top's tree reaches their clock pins that much earlier. The tree is built
# with the slow corner alone, because with two corners loaded the builder
# finds no layout for its dummy loads (CTS-0118).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin takes the leaf net of the nearest register.
set registers {}
foreach inst [$block getInsts] {
  if { [string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]] } {
    set clock [$inst findITerm CLK]
    if { $clock ne "NULL" && [$clock getNet] ne "NULL" } {
      lappend registers [list $clock {*}[lrange [$clock getAvgXY] 1 2]]
    }
  }
}
foreach {iterm net} $sram_clocks {
  lassign [$iterm getAvgXY] -> x y
  set nearest ""
  set best 1e18
  foreach register $registers {
    lassign $register clock register_x register_y
    set distance [expr { abs($register_x - $x) + abs($register_y - $y) }]
    if { $distance < $best } {
      set best $distance
      set nearest $clock
    }
  }
  set leaf [$nearest getNet]
  $iterm connect $leaf
  puts [format "CTS %s/%s on %s, %.1f um from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$leaf getName] [expr { $best / 1e3 }] [[$nearest getInst] getName]]
}
if { [llength $sram_clocks] > 0 } {
  repair_clock_nets
}

estimate_parasitics -placement
detailed_placement

write_db $level_dir/5_cts_tree.odb
