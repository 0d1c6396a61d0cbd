set failures {}
proc fail { text } {
  lappend ::failures $text
  puts "FAIL  $text"
}

# Reads doc/budgets.rst and returns every list-table as a list of rows, each
# a list of cells.
proc read_tables { path } {
  set tables {}
  set table {}
  set inside 0
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^\.\. list-table::} $line] } {
      if { [llength $table] > 0 } {
        lappend tables $table
      }
      set table {}
      set inside 1
    } elseif { !$inside || [string trim $line] eq "" || [regexp {^\s+:} $line] } {
      continue
    } elseif { [regexp {^\s+\* - (.*)$} $line -> text] } {
      lappend table [list $text]
    } elseif { [regexp {^\s+- (.*)$} $line -> text] && [llength $table] > 0 } {
      lset table end [concat [lindex $table end] [list $text]]
    } elseif { [regexp {^\s+(\S.*)$} $line -> text] && [llength $table] > 0 } {
      set row [lindex $table end]
      lset table end end "[lindex $row end] $text"
    } else {
      set inside 0
    }
  }
  close $handle
  if { [llength $table] > 0 } {
    lappend tables $table
  }
  return $tables
}

proc column { header title } {
  set index [lsearch -exact $header $title]
  if { $index < 0 } {
    error "budget table has no column '$title'"
  }
  return $index
}

# The budget row of an engine port: its exact name, else the longest prefix
# (a name that ends in an underscore), in the port's direction.
proc budget_of { port direction } {
  set best ""
  set best_length -1
  foreach row $::budget_rows {
    lassign $row names row_direction budget label
    if { $row_direction ne "any" && $row_direction ne $direction } {
      continue
    }
    foreach name $names {
      if { $name eq $port } {
        set length 1000
      } elseif { [string index $name end] eq "_" && [string first $name $port] == 0 } {
        set length [string length $name]
      } else {
        continue
      }
      if { $length > $best_length } {
        set best $row
        set best_length $length
      }
    }
  }
  return $best
}

proc extreme { function values } {
  set numbers {}
  foreach value $values {
    if { [number $value] } {
      lappend numbers $value
    }
  }
  if { [llength $numbers] == 0 } {
    return ""
  }
  return [tcl::mathfunc::$function {*}$numbers]
}

proc worst_end { side } {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if { [number $slack] && ($worst eq "" || $slack < [lindex $worst 0]) } {
      set worst [list $slack [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

proc count_violations { side } {
  return [llength [find_timing_paths -path_delay $side -slack_max -1e-6 -group_path_count 1000000 \
    -endpoint_path_count 1]]
}

proc ns { value } {
  if { [number $value] } {
    return [format %.3f $value]
  }
  return "-"
}

proc figure { name value } {
  if { [string is integer -strict $value] } {
    puts "figure $name $value"
  } else {
    puts "figure $name [ns $value]"
  }
}

if { [catch {
  source [file join [file dirname [info script]] flat_load.tcl]

  # BUDGETS
  # Port budgets of the engine, counted from the mean clock arrival at the
  # engine's registers. Scan budgets are shares of the mode's period.
  set budget_file [file normalize [setting budget_file BUDGET_FILE $project_dir/doc/budgets.rst]]
  if { ![file readable $budget_file] } {
    error "missing $budget_file"
  }
  set budget_rows {}
  set scan_column [dict get {func {Func (ns)} shift {Shift (ns)}} $mode]
  foreach table [read_tables $budget_file] {
    set header [lindex $table 0]
    if { "Budget (ns)" in $header } {
      set names_column [column $header Ports]
      set direction_column [column $header Dir]
      set budget_column [column $header "Budget (ns)"]
      set direction_map {in input out output}
    } elseif { $scan_column in $header } {
      set names_column [column $header Port]
      set direction_column ""
      set budget_column [column $header $scan_column]
    } else {
      continue
    }
    foreach row [lrange $table 1 end] {
      set label [string map {`` ""} [lindex $row $names_column]]
      set names [regexp -all -inline {``(\w+)``} [lindex $row $names_column]]
      set names [lmap {whole name} $names { set name }]
      # A budget that the note marks open (for example "4.0, open") is one
      # that no budget can close, and it is held to its figure all the same.
      set status ""
      if { [llength $names] == 0
           || ![regexp {^([0-9]+(?:\.[0-9]+)?)(?:, (open))?$} [lindex $row $budget_column] -> budget status] } {
        error "cannot read the budget row '[join $row { | }]' of $budget_file"
      }
      if { $direction_column eq "" } {
        set direction any
      } elseif { [dict exists $direction_map [lindex $row $direction_column]] } {
        set direction [dict get $direction_map [lindex $row $direction_column]]
      } else {
        error "cannot read the direction of '$label' in $budget_file"
      }
      lappend budget_rows [list $names $direction $budget $label $status]
    }
  }
  if { [llength $budget_rows] < 10 } {
    error "found [llength $budget_rows] budget rows in $budget_file"
  }

  # PARASITICS
  set annotation [unannotated_nets]
  puts "\nPARASITICS"
  puts [format "  %d nets without parasitics, %d partly annotated drivers, %d unused outputs" \
    [dict get $annotation unannotated] [dict get $annotation partial] [dict get $annotation floating]]
  set unannotated [expr { [dict get $annotation unannotated] + [dict get $annotation partial] }]
  figure unannotated_nets $unannotated
  if { $unannotated > 0 } {
    fail "parasitics: $unannotated nets are not or only partly annotated"
  }

  # CLOCK ARRIVALS
  set period [get_property [get_clocks clk_core] period]
  set groups [clock_pin_groups]
  puts "\nMEAN CLOCK ARRIVAL AT REGISTERS"
  foreach group [list top {*}$engines] {
    set arrivals [dict values [dict get $groups $group]]
    if { [llength $arrivals] == 0 } {
      error "no clocked register in $group"
    }
    set mean_arrival($group) [mean $arrivals]
    puts [format "  %-10s %6d registers  %7.3f ns" $group [llength $arrivals] $mean_arrival($group)]
  }

  # SETUP
  # Setup is signed off at the slow corner only.
  if { $corner eq "slow" } {
    puts "\nWORST SETUP"
    report_checks -path_delay max -format end -group_path_count 10 -digits 3
    report_checks -path_delay max -format full -digits 3
    lassign [worst_end max] setup_wns setup_endpoint
    set setup_violations [count_violations max]
    figure setup_wns_ns $setup_wns
    puts "figure setup_violations $setup_violations"
    if { $setup_wns eq "" } {
      fail "setup: no constrained path"
    } elseif { $setup_wns < 0 } {
      fail [format "setup: worst slack %.3f ns at %s, %d endpoints below zero" $setup_wns $setup_endpoint $setup_violations]
    }
  }

  # HOLD
  puts "\nWORST HOLD"
  report_checks -path_delay min -format end -group_path_count 10 -digits 3
  report_checks -path_delay min -format full -digits 3
  lassign [worst_end min] hold_wns hold_endpoint
  set hold_violations [count_violations min]
  figure hold_wns_ns $hold_wns
  puts "figure hold_violations $hold_violations"
  if { $hold_wns eq "" } {
    fail "hold: no constrained path"
  } elseif { $hold_wns < 0 } {
    fail [format "hold: worst slack %.3f ns at %s, %d endpoints below zero" $hold_wns $hold_endpoint $hold_violations]
  }

  # ENGINE EDGES
  # The edge of an engine is taken at its input buffers and its output
  # buffers, which sit at its pins. The top's part of an input is the late
  # arrival there less the engine's mean clock arrival, and of an output the
  # period less the setup uncertainty (375 ps in both SDCs) and the time
  # that is left from the engine's mean clock arrival to the late required
  # time there. Each is held to the budget that the engine closed against.
  set setup_uncertainty 0.375
  set edge_rows [dict create]
  set untimed {}
  foreach engine $engines {
    foreach pin [get_pins $engine/*] {
      set name [get_full_name $pin]
      set port [string range $name [string length $engine/] end]
      set base [regsub {\[\d+\]$} $port {}]
      if { $base eq "clk_core" } {
        continue
      }
      set direction [get_property $pin direction]
      set net [get_nets -quiet $engine/$port]
      if { [llength $net] != 1 } {
        error "cannot find the net of $name inside $engine"
      }
      set leaves {}
      foreach leaf [get_pins -quiet -of_objects $net] {
        if { [get_property $leaf direction] eq $direction && [get_property $leaf lib_pin_name] ne "DIODE" } {
          lappend leaves $leaf
        }
      }
      if { [llength $leaves] == 0 } {
        error "no cell inside $engine on the net of $name"
      }

      set setup_slacks {}
      set hold_slacks {}
      set late {}
      foreach leaf $leaves {
        lappend setup_slacks [get_property $leaf slack_max]
        lappend hold_slacks [get_property $leaf slack_min]
        foreach edge {rise fall} {
          set arrival [get_property $leaf arrival_max_$edge]
          set slack [get_property $leaf slack_max_$edge]
          if { $direction eq "input" } {
            lappend late $arrival
          } elseif { [number $arrival] && [number $slack] } {
            lappend late [expr { $arrival + $slack }]
          }
        }
      }
      set setup_slack [extreme min $setup_slacks]
      set hold_slack [extreme min $hold_slacks]
      if { $direction eq "input" } {
        set time [extreme max $late]
        set used [expr { $time eq "" ? "" : $time - $mean_arrival($engine) }]
      } else {
        set time [extreme min $late]
        set used [expr { $time eq "" ? "" : $period - $setup_uncertainty - ($time - $mean_arrival($engine)) }]
      }
      if { $used eq "" && $hold_slack eq "" } {
        lappend untimed $name
        continue
      }

      set budget_row [budget_of $base $direction]
      if { $budget_row eq "" } {
        error "no budget in $budget_file for $direction $port of $engine"
      }
      lassign $budget_row names row_direction budget label status
      set key [list $label $direction $status]
      set item [list $engine $name $setup_slack $hold_slack $used $budget]
      dict lappend edge_rows $key $item
    }
  }

  # The worst of the four engines for each budget row.
  puts "\nENGINE EDGES ($corner)"
  if { $corner eq "slow" } {
    puts [format "  %-28s %-9s %7s %7s %7s %8s %-10s %8s %-10s" Ports Dir Budget Used Margin Setup Engine Hold Engine]
  } else {
    puts [format "  %-28s %-9s %8s %-10s" Ports Dir Hold Engine]
  }
  set worst_pin [dict create]
  set budget_margin ""
  set over_budget {}
  dict for {key items} $edge_rows {
    lassign $key label direction status
    set worst_setup ""
    set worst_hold ""
    set worst_used ""
    foreach item $items {
      lassign $item engine name setup_slack hold_slack used budget
      set side [expr { $direction eq "input" ? "into" : "out_of" }]
      foreach {check slack} [list setup $setup_slack hold $hold_slack] {
        if { [number $slack] && (![dict exists $worst_pin $side,$check]
                                 || $slack < [lindex [dict get $worst_pin $side,$check] 0]) } {
          dict set worst_pin $side,$check [list $slack $name]
        }
      }
      if { [number $setup_slack] && ($worst_setup eq "" || $setup_slack < [lindex $worst_setup 0]) } {
        set worst_setup [list $setup_slack $engine]
      }
      if { [number $hold_slack] && ($worst_hold eq "" || $hold_slack < [lindex $worst_hold 0]) } {
        set worst_hold [list $hold_slack $engine]
      }
      if { [number $used] && ($worst_used eq "" || $used > [lindex $worst_used 0]) } {
        set worst_used [list $used $engine $name]
      }
      if { $corner eq "slow" && [number $used] && $used > $budget } {
        lappend over $name
      }
    }
    set direction_label [dict get {input in output out} $direction]
    if { $status ne "" } {
      append direction_label ", $status"
    }
    if { [info exists over] } {
      lassign $worst_used used used_engine used_name
      lappend over_budget [format "budget: %s (%s), %d pins over, worst %s with %.3f ns outside the engine against %.3f ns" \
        $label $direction_label [llength $over] $used_name $used $budget]
      unset over
    }
    if { $corner eq "slow" } {
      lassign $worst_used used used_engine
      set margin [expr { [number $used] ? $budget - $used : "" }]
      if { [number $margin] && ($budget_margin eq "" || $margin < $budget_margin) } {
        set budget_margin $margin
      }
      puts [format "  %-28s %-9s %7.3f %7s %7s %8s %-10s %8s %-10s" $label $direction_label $budget \
        [ns $used] [ns $margin] [ns [lindex $worst_setup 0]] [lindex $worst_setup 1] \
        [ns [lindex $worst_hold 0]] [lindex $worst_hold 1]]
    } else {
      puts [format "  %-28s %-9s %8s %-10s" $label $direction_label [ns [lindex $worst_hold 0]] [lindex $worst_hold 1]]
    }
  }
  if { [llength $untimed] > 0 } {
    puts "  [llength $untimed] engine pins carry no timed path in this mode, among them [lrange $untimed 0 3]"
  }
  foreach text $over_budget {
    fail $text
  }
  if { $corner eq "slow" } {
    figure budget_margin_ns $budget_margin
  }

  # WORST PATHS ACROSS AN ENGINE EDGE
  set checks [expr { $corner eq "slow" ? {setup hold} : {hold} }]
  foreach side {into out_of} {
    foreach check $checks {
      set path_delay [dict get {setup max hold min} $check]
      if { ![dict exists $worst_pin $side,$check] } {
        fail "$check: no timed path [string map {_ { }} $side] an engine"
        continue
      }
      lassign [dict get $worst_pin $side,$check] slack name
      puts "\nWORST $check PATH [string toupper [string map {_ { }} $side]] AN ENGINE, THROUGH $name"
      report_checks -through [get_pins $name] -path_delay $path_delay -format full -digits 3
      figure ${side}_${check}_ns $slack
      if { $slack < 0 } {
        fail [format "%s: %.3f ns through %s" $check $slack $name]
      }
    }
  }
} message] } {
  fail $message
}

set session [expr { [info exists corner] ? "$mode $corner" : "" }]
if { [llength $failures] > 0 } {
  puts "FLAT TIMING FAIL $session: [llength $failures] failures"
  exit 1
}
puts "FLAT TIMING PASS $session"
exit 0
