source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set stage $::env(STAGE)
if { $stage ne "4_place" } {
  set ::clock_tree_built 1
}
load_design $level_dir/$stage.odb
set block [ord::get_db_block]

# PARASITICS
# The SDC brings the 5% derates, and 10% on the SRAMs' typical-only views.
# The final database is read with its extracted parasitics, max RC at the
# slow corner and min RC at the fast one.
switch -- $stage {
  4_place - 5_cts {
    estimate_parasitics -placement
  }
  5_grt {
    estimate_parasitics -global_routing
  }
  6_final {
    read_spef -corner slow $level_dir/6_final_slow.spef
    read_spef -corner fast $level_dir/6_final_fast.spef
  }
}

# UTILIZATION
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
  if { [$master getName] eq "mvc_engine" } {
    set block_area [expr { $block_area + $area }]
  } elseif { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] eq "CORE_WELLTAP" } {
    set tap_area [expr { $tap_area + $area }]
  } elseif { [$master getType] eq "CORE_SPACER" } {
    continue
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / 1e6 - $block_area }]
set utilization [expr { 100 * ($cell_area + $macro_area) / $core_area }]

# TIMING
set report $level_dir/${stage}_timing.rpt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set summary [format "%s %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, utilization %.1f%% (cells %.0f, taps %.0f, SRAMs %.0f um2 over core %.0f um2 less engines)" \
  $design $stage $setup_wns $setup_tns $hold_wns $utilization $cell_area $tap_area $macro_area $core_area]
puts "REPORT $summary"
set corner_lines {}
foreach name [sta::scenes] {
  lappend corner_lines [format "%s %s %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" \
    $design $stage $name [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
    [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
  puts "REPORT [lindex $corner_lines end]"
}

set channel [open $report w]
puts $channel $summary
puts $channel [join $corner_lines \n]
close $channel
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report
