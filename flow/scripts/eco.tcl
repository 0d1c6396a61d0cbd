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

# The cell, place and nets of every instance, to find what the repair touched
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

# ROUTED PARASITICS
read_routed_parasitics 6_route
report_electrical before

# REPAIR
# The incremental global route takes the level's own layer adjustments.
set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(PROJECT_DIR)/flow/scripts/grt_$design.tcl
global_route -start_incremental
set before [instance_records]

# The kit's extraction in sign-off read one engine driver 0.5% over its slew
# and capacitance limits where this stage's own extraction read it just
# under, so the repair keeps a margin of 5%.
#
# The top's repair is left out. Run 22's repair sized its new nets as if
# they had no wire (a clkbuf_1 for 0.09 pF, setup -1.069 ns), and run 24's,
# on the global route's parasitics, put its cells into the fetch unit's
# crowded corner under the bin lists, where the route then stalled at about
# 600 violations. The top's stage only finishes the route.
if { $design ne "mvc_top" } {
  repair_design -slew_margin 5 -cap_margin 5 -verbose
  if { [sta::worst_slack -max] < 0 } {
    repair_timing -setup -repair_tns 100 -verbose
  }
  if { [sta::worst_slack -min] < 0 } {
    repair_timing -hold -hold_margin 0.05 -verbose
  }
}

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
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

# CHANGED NETS
# The router keeps the wires of every net it is not told about, so each net
# with a new, resized, moved or removed pin loses its wire here.
set after [instance_records]
set changed_insts 0
set changed [dict create]
dict for {name record} $after {
  set old {}
  if { [dict exists $before $name] } {
    set old [dict get $before $name]
  }
  if { $old ne $record } {
    incr changed_insts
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
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# DETAILED ROUTE AND ANTENNAS
# A repair that changed nothing leaves the routed database as it is, since
# even an idle detailed route of the engine takes about 90 s.
# The top's route stage can end with a few violations or antenna nets at
# its iteration limit, so the top is always routed again here.
if { $changed_insts > 0 || $design eq "mvc_top" } {
  set route_args [list -output_drc $reports/eco_drc.rpt -output_maze $reports/eco_maze.log -drc_report_iter_step 5 -verbose 1]
  # Each round takes the level's iteration limit from load.tcl, so that a
  # round that stalls on the top still ends.
  detailed_route {*}$route_args {*}$round_route_args
  for { set round 0 } { $round < $antenna_rounds && [check_antennas] } { incr round } {
    repair_antennas sky130_fd_sc_hd__diode_2
    detailed_route {*}$route_args {*}$round_route_args
  }
}
check_antennas -report_file $reports/eco_antennas.rpt

if { ![design_is_routed] } {
  error "unrouted nets remain"
}

read_routed_parasitics 6_eco
report_electrical after
write_db $level_dir/6_eco.odb
