source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_common.tcl
set ::clock_tree_built 1
load_design $level_dir/6_route_first.odb
set block [ord::get_db_block]
set reports $level_dir/reports
file mkdir $reports

# The violations of a router report, each as its nets and its box in
# database units. The names keep the report's escapes, as the database
# does. A line that is not read stops the stage.
proc route_markers { report } {
  set file [open $report]
  set markers {}
  foreach line [split [read $file] \n] {
    if { [regexp {^violation type:} $line] } {
      lappend markers [list {} {}]
    } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] && [llength $markers] > 0 } {
      set nets {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if { [regexp {^net:(.+)$} $source -> name] } {
          lappend nets $name
        } elseif { ![regexp {^(inst|iterm|bterm|obs|blockage):} $source] && $source ne "PIN/OBS" } {
          close $file
          error "unread source $source in $report"
        }
      }
      lset markers end 0 $nets
    } elseif { [regexp {^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer \S+$} $line -> x1 y1 x2 y2]
               && [llength $markers] > 0 } {
      lset markers end 1 [lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }]
    } elseif { [string trim $line] ne "" } {
      close $file
      error "unread line of $report: $line"
    }
  }
  close $file
  foreach marker $markers {
    if { [llength [lindex $marker 1]] != 4 } {
      error "a violation in $report has no box"
    }
  }
  return $markers
}

# ROUNDS
# In run 28 one unlimited route took 22 iterations from 12 violations to 1
# and then an hour on its 53rd without ending. In run 31 two rounds that
# only ripped up and routed again the nets that the report named came back
# with 15 and more violations at the same places: shorts and spacings on
# met1 between pins of new gates that stand side by side in lane 0's
# cluster, and two against the engine's clock trunk. Each round therefore
# also gives every standard cell within 1 um of a violation one site of
# padding on each side and lets the detailed placer move those cells alone,
# every other cell locked. Their nets and the named nets lose their wires,
# and an incremental global route and a detailed route of 16 iterations at
# most take them up again. A clock net keeps its wire where a signal net
# shares the violation, since the tree's trunks are routed with their own
# rules.
#
# In run 31 none of the 13 cells moved and the first round came to 23
# violations after six iterations, but the padding had never reached the
# placer: get_cells, given the list of escaped names, found none of them
# (13 STA-0349 warnings). A trial that first pushed each cell half its width
# onto its neighbour moved 5 of them and then held at 207 violations; that
# step is not kept. Since then eco_blend.tcl spreads the new gates by a
# global placement before the first route. The stage fails when violations
# remain.
set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(PROJECT_DIR)/flow/scripts/grt_$design.tcl
set route_args [list -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log -drc_report_iter_step 5 -verbose 1]
set markers [route_markers $level_dir/6_route_first.drc]
set rounds 4
set margin [ord::microns_to_dbu 1]
for { set round 1 } { $round <= $rounds && [llength $markers] > 0 } { incr round } {
  global_route -start_incremental

  # Cells beside the violations
  set spread [dict create]
  foreach marker $markers {
    lassign [lindex $marker 1] x1 y1 x2 y2
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { ![$master isCore] || [$master getType] eq "CORE_WELLTAP" || [$inst getPlacementStatus] ne "PLACED" } {
        continue
      }
      set box [$inst getBBox]
      if { [$box xMin] <= $x2 + $margin && [$box xMax] >= $x1 - $margin
           && [$box yMin] <= $y2 + $margin && [$box yMax] >= $y1 - $margin } {
        dict set spread [$inst getName] $inst
      }
    }
  }
  set places [dict create]
  dict for {name inst} $spread {
    dict set places $name [$inst getLocation]
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  if { [dict size $spread] > 0 } {
    # get_cells takes the escaped names one at a time: given the list, it
    # found none of them (run 31).
    set cells {}
    foreach name [dict keys $spread] {
      lappend cells [get_cells $name]
    }
    set_placement_padding -instances $cells -left 1 -right 1
  }
  legalize_only $spread

  # Nets to route again
  set unwire [dict create]
  set moved 0
  dict for {name inst} $spread {
    if { [$inst getLocation] ne [dict get $places $name] } {
      incr moved
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] } {
          dict set unwire [$net getName] $net
        }
      }
    }
  }
  foreach marker $markers {
    set signals {}
    set clocks {}
    foreach name [lindex $marker 0] {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        error "the route report names $name, which the database does not hold"
      }
      if { [$net isSpecial] } {
        continue
      } elseif { [$net getSigType] eq "CLOCK" } {
        lappend clocks $net
      } else {
        lappend signals $net
      }
    }
    foreach net [expr { [llength $signals] > 0 ? $signals : $clocks }] {
      dict set unwire [$net getName] $net
    }
  }
  set unwired 0
  dict for {name net} $unwire {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco_route_$round.rpt
  puts [format "ECO route round %d: %d violations, %d cells beside them padded, %d moved, wires of %d nets removed" \
    $round [llength $markers] [dict size $spread] $moved $unwired]
  detailed_route {*}$route_args -droute_end_iter 16
  set markers [route_markers $reports/route_drc.rpt]
}

# ANTENNAS
# In run 32 repair_antennas stopped with signal 11 on this stage's database
# (a null instance in setDiodeLoc, with or without a global route in the
# session). The stage therefore puts in its own diodes: one at each gate
# pin that check_antennas reports, legalized with every other cell locked,
# and the pin's net routed again. The global route allows congestion as
# above: in run 30 the top's first antenna round left its guides congested,
# and the detailed router then stopped (DRT-0352).
proc antenna_pins { report } {
  set file [open $report]
  set pins [dict create]
  set net ""
  set pin ""
  foreach line [split [read $file] \n] {
    if { [regexp {^Net: (\S+)$} $line -> net] } {
      set pin ""
    } elseif { [regexp {^\s+Pin:\s+(\S+) \(\S+\)$} $line -> pin] } {
    } elseif { [regexp {^\s+Required ratio:\s+[\d.]+ \([^)]+\)\s*\(VIOLATED\)$} $line] } {
      if { $net eq "" || $pin eq "" } {
        close $file
        error "a violation in $report has no net or pin"
      }
      dict set pins $pin $net
    } elseif { ![regexp {^\s*$|^\s+Layer: \S+$|^\s+(Partial|Cumulative) (side )?area ratio:\s+[\d.]+$|^\s+Required ratio:\s+[\d.]+ \([^)]+\)\s*$} $line] } {
      close $file
      error "unread line of $report: $line"
    }
  }
  close $file
  return $pins
}

set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
for { set round 0 } { $round < $antenna_rounds } { incr round } {
  check_antennas -report_file $reports/eco_route_antennas_$round.rpt
  set pins [antenna_pins $reports/eco_route_antennas_$round.rpt]
  if { [dict size $pins] == 0 } {
    break
  }
  global_route -start_incremental
  set added [dict create]
  set nets [dict create]
  dict for {pin_name net_name} $pins {
    set gate [$block findInst [string range $pin_name 0 [expr { [string last / $pin_name] - 1 }]]]
    set net [$block findNet $net_name]
    if { $gate eq "NULL" || $net eq "NULL" } {
      error "the antenna report names $pin_name on $net_name, which the database does not hold"
    }
    set diode [odb::dbInst_create $block $diode_master eco_antenna_$diodes]
    incr diodes
    [$diode findITerm DIODE] connect $net
    $diode setLocation {*}[$gate getLocation]
    $diode setPlacementStatus PLACED
    dict set added [$diode getName] $diode
    dict set nets $net_name $net
  }
  legalize_only $added
  dict for {name net} $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco_antennas_$round.rpt
  puts "ECO antenna round [expr { $round + 1 }]: [dict size $pins] pins, [dict size $added] diodes on [dict size $nets] nets"
  detailed_route {*}$route_args -droute_end_iter 16
}
check_antennas -report_file $reports/route_antennas.rpt
set antennas [dict size [antenna_pins $reports/route_antennas.rpt]]
set markers [route_markers $reports/route_drc.rpt]
puts "ECO route: [llength $markers] violations and $antennas antenna pins left"
if { [llength $markers] > 0 || $antennas > 0 } {
  error "[llength $markers] route violations and $antennas antenna pins remain"
}
if { ![design_is_routed] } {
  error "unrouted nets remain"
}
write_db $level_dir/6_eco.odb

# ELECTRICAL
# The ECO build runs no post-route repair of the level. eco.tcl repairs the
# whole engine: on this stage's database in run 32 it put hold buffers on
# frozen registers (u_pixel_in's spare bits, at -0.002 ns on its own
# extraction), which the frozen layout does not allow, and its incremental
# route, which does not allow congestion, took up the wires of hundreds of
# nets round lane 0 and still left 376 violations after nine iterations.
# The new cells are repaired on the global route's parasitics in
# eco_blend.tcl, and the routed result is checked here.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $reports/eco_route_$corner.spef
  read_spef -corner $corner $reports/eco_route_$corner.spef
}
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]
puts [format "ECO routed: %d pins over the slew limit, %d over the capacitance limit, setup WNS %.3f ns, hold WNS %.3f ns" \
  $slew_pins $cap_pins [sta::worst_slack -max] [sta::worst_slack -min]]
if { $slew_pins > 0 || $cap_pins > 0 } {
  file delete $level_dir/6_eco.odb
  error "$slew_pins pins over the slew limit and $cap_pins over the capacitance limit"
}
