source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_common.tcl
set ::clock_tree_built 1
load_design $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set reports $level_dir/reports
file mkdir $reports

set lane_patch [dict create]
source $::env(ECO_PATCH)

# The cell, place and nets of every instance, to find the nets to reroute
proc instance_records {} {
  set records [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend nets [$net getName]
      }
    }
    dict set records [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $records
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Antenna diodes are not loads. A diode on a lane net would otherwise keep
# its gates out of the cone that the lane patch replaces.
proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2" } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc cell_area { } {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isCore] && [$master getType] ne "CORE_WELLTAP" } {
      set area [expr { $area + [$master getWidth] * [$master getHeight] / 1e6 }]
    }
  }
  return $area
}

# FILL
# Fill goes for the placer and comes back in the final stage.
remove_fillers
set area_before [cell_area]
set cells_before [llength [$block getInsts]]
set before [instance_records]

# LANE EDITS
set new_cells {}
set removed_total 0
dict for {lane patch} $lane_patch {
  set prefix "u_rmw/g_lane\[$lane\].u_blend/"
  set lane_insts [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [string first $prefix $name] == 0 } {
      dict set lane_insts [string range $name [string length $prefix] end] $inst
    }
  }
  if { [dict size $lane_insts] == 0 } {
    error "no cells of lane $lane in the database"
  }
  set db_prefix [escaped $prefix]

  # Registers: the product registers stay, the sum registers take new cones,
  # and every other register of the lane goes.
  set registers [dict create]
  foreach item [dict get $patch registers] {
    lassign $item name d_net q_net
    dict set registers $name [list $d_net $q_net]
  }
  set kept [dict create]
  foreach item [dict get $patch kept] {
    lassign $item name q_net
    if { ![dict exists $lane_insts $name] } {
      error "lane $lane has no register $name"
    }
    dict set kept $name $q_net
  }
  set removed_flops {}
  foreach name [lsort -dictionary [dict keys $lane_insts]] {
    set inst [dict get $lane_insts $name]
    if { [[$inst getMaster] isSequential] && ![dict exists $registers $name]
         && ![dict exists $kept $name] } {
      lappend removed_flops $inst
    }
  }
  set kept_sums {}
  set new_sums {}
  foreach name [lsort -dictionary [dict keys $registers]] {
    if { [dict exists $lane_insts $name] } {
      lappend kept_sums $name
    } else {
      lappend new_sums $name
    }
  }
  if { [llength $removed_flops] != [llength $new_sums] } {
    error "lane $lane: [llength $removed_flops] registers go but [llength $new_sums] come"
  }

  # Old cone: every gate behind the kept sum registers' D pins up to a
  # register, less any gate that also drives logic outside it.
  set targets [dict create]
  set pending {}
  foreach name $kept_sums {
    set d [[dict get $lane_insts $name] findITerm D]
    dict set targets [$d getId] 1
    lappend pending $d
  }
  set cone [dict create]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isSequential] || [dict exists $cone [$inst getName]] } {
      continue
    }
    dict set cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] } {
        lappend pending $input
      }
    }
  }
  foreach inst $removed_flops {
    dict set cone [$inst getName] $inst
  }
  set pruned 1
  while { $pruned } {
    set pruned 0
    dict for {name inst} $cone {
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
          continue
        }
        foreach load [loads_of [$iterm getNet]] {
          if { [dict exists $targets [$load getId]] || [dict exists $cone [[$load getInst] getName]] } {
            continue
          }
          # A removed register keeps only its scan successor, which its
          # replacement takes over below.
          if { [lsearch -exact $removed_flops $inst] >= 0 && [[$load getMTerm] getName] eq "SCD" } {
            continue
          }
          dict unset cone $name
          set pruned 1
          break
        }
        if { $pruned } {
          break
        }
      }
      if { $pruned } {
        break
      }
    }
  }

  # Result loads: every load of a kept sum register except its scan successor
  # moves to the new normalize output. A buffer that also drives a scan input
  # would carry the chain with it, so it stops the script.
  set result_loads [dict create]
  foreach item [dict get $patch results] {
    lassign $item bit net
    regexp {\[(\d+)\]} $bit -> index
    set flop [dict get $lane_insts "sum\[[expr { $index + 8 }]\]\$_DFF_P_"]
    set loads {}
    foreach load [loads_of [[$flop findITerm Q] getNet]] {
      if { [[$load getMTerm] getName] eq "SCD" } {
        continue
      }
      set master [[$load getInst] getMaster]
      if { [regexp {__(buf|clkbuf|dlygate|inv|clkinv)} [$master getName]] } {
        foreach output [[$load getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            foreach next [loads_of [$output getNet]] {
              if { [[$next getMTerm] getName] eq "SCD" } {
                error "lane $lane: [[$load getInst] getName] drives both result bit $index and a scan input"
              }
            }
          }
        }
      }
      lappend loads $load
    }
    dict set result_loads $net $loads
  }

  # Place for the new gates: the old cone's centre
  set sum_x 0
  set sum_y 0
  dict for {name inst} $cone {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre [list [expr { $sum_x / max(1, [dict size $cone]) }] [expr { $sum_y / max(1, [dict size $cone]) }]]

  foreach inst $removed_flops {
    if { ![dict exists $cone [$inst getName]] } {
      error "lane $lane: [$inst getName] drives logic outside the lane"
    }
  }

  # Chain slots of the registers that go. A removed register may feed the
  # next removed one, whose replacement then takes the scan input from the
  # replacement before it.
  set slots {}
  foreach inst $removed_flops {
    set scan_loads {}
    foreach load [loads_of [[$inst findITerm Q] getNet]] {
      if { ![dict exists $cone [[$load getInst] getName]] } {
        lappend scan_loads $load
      }
    }
    set scan_net [[$inst findITerm SCD] getNet]
    set scan_driver [driver_of $scan_net]
    set scan_source -1
    if { $scan_driver ne "NULL" } {
      set scan_source [lsearch -exact $removed_flops [$scan_driver getInst]]
    }
    lappend slots [dict create master [$inst getMaster] location [$inst getLocation] orient [$inst getOrient] \
      CLK [[$inst findITerm CLK] getNet] SCE [[$inst findITerm SCE] getNet] SCD $scan_net \
      source $scan_source loads $scan_loads]
  }

  # REMOVAL
  set gates_removed [expr { [dict size $cone] - [llength $removed_flops] }]
  dict for {name inst} $cone {
    odb::dbInst_destroy $inst
  }
  incr removed_total [dict size $cone]

  # NEW REGISTERS
  # Each new sum register takes the chain slot, clock leaf and place of a
  # removed register, so that the chains keep their length and order.
  set nets [dict create]
  dict for {name q_net} $kept {
    dict set nets $q_net [[[dict get $lane_insts $name] findITerm Q] getNet]
  }
  foreach name $kept_sums {
    lassign [dict get $registers $name] d_net q_net
    dict set nets $q_net [[[dict get $lane_insts $name] findITerm Q] getNet]
  }
  set new_flops {}
  foreach name $new_sums slot $slots {
    lassign [dict get $registers $name] d_net q_net
    set flop [odb::dbInst_create $block [dict get $slot master] $db_prefix[escaped $name]]
    lappend new_flops $flop
    foreach pin {CLK SCE} {
      [$flop findITerm $pin] connect [dict get $slot $pin]
    }
    set net_name $db_prefix[escaped [regsub {\$_DFF_P_$} $name {}]]
    if { [$block findNet $net_name] ne "NULL" } {
      set net_name ${net_name}_eco
    }
    set q [odb::dbNet_create $block $net_name]
    [$flop findITerm Q] connect $q
    foreach load [dict get $slot loads] {
      $load connect $q
    }
    $flop setLocation {*}[dict get $slot location]
    $flop setOrient [dict get $slot orient]
    $flop setPlacementStatus PLACED
    dict set nets $q_net $q
    lappend new_cells $flop
  }
  foreach flop $new_flops slot $slots {
    set source [dict get $slot source]
    if { $source >= 0 } {
      [$flop findITerm SCD] connect [[[lindex $new_flops $source] findITerm Q] getNet]
    } else {
      [$flop findITerm SCD] connect [dict get $slot SCD]
    }
  }

  # NEW GATES
  foreach item [dict get $patch results] {
    lassign $item bit net
    set result [odb::dbNet_create $block ${db_prefix}eco_[escaped $bit]]
    foreach load [dict get $result_loads $net] {
      $load connect $result
    }
    dict set nets $net $result
  }
  foreach item [dict get $patch cells] {
    lassign $item name master connections
    set cell [odb::dbInst_create $block [$db findMaster $master] ${db_prefix}eco[escaped $name]]
    foreach {pin net_name} $connections {
      if { ![dict exists $nets $net_name] } {
        dict set nets $net_name [odb::dbNet_create $block ${db_prefix}eco_[escaped $net_name]]
      }
      [$cell findITerm $pin] connect [dict get $nets $net_name]
    }
    $cell setLocation {*}$centre
    $cell setPlacementStatus PLACED
    lappend new_cells $cell
  }
  foreach name [concat $kept_sums $new_sums] {
    lassign [dict get $registers $name] d_net q_net
    set flop [$block findInst $db_prefix[escaped $name]]
    [$flop findITerm D] connect [dict get $nets $d_net]
  }
  puts [format "ECO lane %d: %d gates and %d registers removed, %d gates and %d registers added" \
    $lane $gates_removed [llength $removed_flops] [llength [dict get $patch cells]] [llength $new_sums]]
}

# DEAD LOGIC
# Nets left without a driver or without loads lose their diodes, then the
# gates that drove nothing, until nothing changes.
set swept 0
set changed 1
while { $changed } {
  set changed 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set iterms [$net getITerms]
    set driver [driver_of $net]
    set others {}
    foreach iterm $iterms {
      if { [[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2" && $iterm ne $driver } {
        lappend others $iterm
      }
    }
    if { [llength $others] > 0 && $driver ne "NULL" } {
      continue
    }
    if { $driver ne "NULL" } {
      set inst [$driver getInst]
      set used 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
             && [llength [loads_of [$iterm getNet]]] > 0 } {
          set used 1
        }
      }
      if { $used || [[$inst getMaster] isSequential] } {
        continue
      }
      odb::dbInst_destroy $inst
      incr swept
      set changed 1
    } elseif { [llength $others] > 0 } {
      error "net [$net getName] has loads but no driver"
    }
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
      incr swept
    }
    odb::dbNet_destroy $net
    set changed 1
  }
}
puts "ECO $swept dead cells swept"
global_connect

# GLOBAL ROUTE
# The incremental global route starts once the netlist is edited, because
# ending it after nets had been destroyed under it crashed the router
# (signal 11 in updateDirtyRoutes). It then follows the placement below.
set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(PROJECT_DIR)/flow/scripts/grt_$design.tcl
global_route -start_incremental

# PLACEMENT
# The new gates start at the centre of the cells they connect to. A global
# placement of the new gates alone, every other cell locked, then spreads
# them into the room round that centre, and the detailed placer legalizes
# them and the new registers.
#
# Without the global placement the detailed placer packed each lane's 206
# gates into the free sites nearest their centre. Measured in windows of
# 10 by 10.88 um round each cell, the new gates then stood at a mean cell
# density of 0.755 to 0.790 with 43 to 45 signal pins, against 0.631 to
# 0.682 and 33.5 to 37.6 pins round the gates they replace in the frozen
# engine, and the first route of runs 28 and 31 left 12 violations between
# pins of neighbouring new gates in lane 0 after 30 iterations. At a target
# density of 0.70, below the engine's own 0.75, the new gates stood at 0.609
# to 0.625 with 29.8 to 33.2 pins, and the estimated setup slack after the
# global route stayed at +0.38 ns (0.60 spread them further for no gain in
# pins; padding each new gate by one site in the detailed placer alone moved
# gates up to 32.1 um and the slack fell to -1.43 ns).
for { set pass 0 } { $pass < 4 } { incr pass } {
  foreach cell $new_cells {
    if { [[$cell getMaster] isSequential] } {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] ne $cell } {
          lassign [[$other getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if { $count > 0 } {
      $cell setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
    }
  }
}
set new_gates [dict create]
foreach cell $new_cells {
  if { ![[$cell getMaster] isSequential] } {
    dict set new_gates [$cell getName] 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_gates [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -skip_initial_place -density 0.70 -pad_left 1 -pad_right 1
# The new registers take the places of removed ones. In the trial some of
# them overlapped their neighbours there until the detailed placer moved
# them, so they are free again for it.
foreach cell $new_cells {
  if { [[$cell getMaster] isSequential] } {
    $cell setPlacementStatus PLACED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
write_db $level_dir/5_patch.odb

# CHANGED NETS
# Every net with a new, removed, moved or resized pin loses its wire, and
# the incremental global route gives it a new guide.
proc changed_nets { before after } {
  set changed [dict create]
  dict for {name record} $after {
    if { ![dict exists $before $name] || [dict get $before $name] ne $record } {
      foreach net [lindex $record 3] {
        dict set changed $net 1
      }
    }
  }
  dict for {name record} $before {
    if { ![dict exists $after $name] || [dict get $after $name] ne $record } {
      foreach net [lindex $record 3] {
        dict set changed $net 1
      }
    }
  }
  return $changed
}

# The incremental route gives no guide to a new net whose pins lie in one
# routing tile, and the detailed router then leaves it open (five nets on
# the first run). Each such net gets the guides that a full global route
# gives a local net: its tiles on li1 and met1.
proc tile_span { edges low high } {
  set first [lindex $edges 0]
  set last [lindex $edges end]
  foreach edge $edges {
    if { $edge <= $low } {
      set first $edge
    }
    if { $edge >= $high } {
      set last $edge
      break
    }
  }
  return [list $first $last]
}

proc guide_local_nets {} {
  set block [ord::get_db_block]
  set grid_x [[$block getGCellGrid] getGridX]
  set grid_y [[$block getGCellGrid] getGridY]
  set guided 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]] > 0
         || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    set x_low [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y_low [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x_high [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y_high [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    lassign [tile_span $grid_x $x_low $x_high] x_low x_high
    lassign [tile_span $grid_y $y_low $y_high] y_low y_high
    foreach layer {li1 met1} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      odb::dbGuide_create $net $tech_layer $tech_layer [odb::new_Rect $x_low $y_low $x_high $y_high] 0
    }
    incr guided
  }
  return $guided
}

set after [instance_records]
set changed_nets [changed_nets $before $after]
set unwired 0
set gone 0
set unrouted 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    incr gone
  } elseif { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  } else {
    incr unrouted
  }
}

# The incremental route ends with congestion allowed, so that it reroutes
# only the changed nets. Without it the router ripped up every net through
# the gcells that the new gates crowd, and destroyed the wires of 1,014
# nets that the patch never touched, among them the enable trees and the
# diode-laden pix_ nets in the full rows under the north pins.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco_blend.rpt

set lost 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $changed_nets [$net getName]] } {
    incr lost
  }
}
puts "ECO [guide_local_nets] local nets given guides"

set moved 0
dict for {name record} $before {
  if { [dict exists $after $name] && [lrange [dict get $after $name] 1 2] ne [lrange $record 1 2] } {
    incr moved
  }
}
puts [format "ECO cells %d before, %d after (%d removed, %d added, %d moved), cell area %.0f um2 before, %.0f um2 after" \
  $cells_before [llength [$block getInsts]] [expr { $removed_total + $swept }] [llength $new_cells] $moved \
  $area_before [cell_area]]
puts [format "ECO %d nets changed: %d went with their cells, %d are new, %d lost their wires" \
  [dict size $changed_nets] $gone $unrouted $unwired]
puts "ECO $lost unchanged nets without a wire after the global route"

# SIZING
# The new cells come from synthesis at their smallest sizes, and some drive
# long wires: gates to the sum registers that stay, and new registers, in
# the chain slots of removed ones, back to the new gates. In run 32
# eco.tcl's repair on the routed parasitics took eco_2933_ only from xnor2_1
# to xnor2_2, which then drove 0.081 pF over 140 um (1.567 ns at ss against
# its limit of 1.493). The global route reads 0.072 pF on that net, so the
# new cells are repaired here on its parasitics, with a margin of 20%.
# Every other net is held, so that only the new cells and their output nets
# can change. The cells that change are placed and routed again.
estimate_parasitics -global_routing
puts [format "ECO before sizing: %d pins over the slew limit, %d over the capacitance limit" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
set before_sizing [instance_records]
global_route -start_incremental
set_dont_touch [get_nets *]
foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      unset_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}
repair_design -slew_margin 20 -cap_margin 20 -verbose
unset_dont_touch [get_nets *]

set sized [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before_sizing $name] || [lindex [dict get $before_sizing $name] 0] ne [[$inst getMaster] getName] } {
    dict set sized $name $inst
  }
}
legalize_only $sized

set sized_nets [changed_nets $before_sizing [instance_records]]
foreach name [dict keys $sized_nets] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco_sizing.rpt
puts "ECO sizing: [dict size $sized_nets] nets changed, [guide_local_nets] local nets given guides"

estimate_parasitics -global_routing
puts [format "ECO after sizing: %d pins over the slew limit, %d over the capacitance limit" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_worst_slack -max
report_worst_slack -min
write_db $level_dir/5_grt.odb

# FIRST DETAILED ROUTE
# The router runs in this session, because a new one does not take the
# incremental route's guides back from the database. In run 28 the route
# came down to 12 violations by iteration 30, about 50 minutes in, but then
# took 22 more iterations to reach 1, and its 53rd ran for over an hour. So
# this route stops after iteration 30, and its database and report go to
# eco_route.tcl, a stage of its own, which mends what is left.
set route_args [list -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args -droute_end_iter 30
file copy -force $reports/route_drc.rpt $level_dir/6_route_first.drc
write_db $level_dir/6_route_first.odb
