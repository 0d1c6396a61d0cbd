set failures {}
proc fail { text } {
  lappend ::failures $text
  puts "FAIL  $text"
}

proc row { label pins values } {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "  %-12s %6d %8.3f %8.3f %8.3f %8.3f %9.3f" $label $pins [mean $values] $low $high \
    [expr { $high - $low }] [expr { [mean $values] - $::top_mean }]]
}

if { [catch {
  source [file join [file dirname [info script]] flat_load.tcl]

  # The skew that the engine's port budgets assume between a top register and
  # the registers or SRAM clock pins at the other end of a port.
  set engine_limit 0.3
  set sram_limit 0.5

  set groups [clock_pin_groups]
  set unclocked [dict get $groups unclocked]
  if { [llength $unclocked] > 0 } {
    fail "[llength $unclocked] register clock pins see no clock, among them [lrange $unclocked 0 3]"
  }
  foreach group [list top sram {*}$engines] {
    if { [dict size [dict get $groups $group]] == 0 } {
      error "no clocked register in group $group"
    }
  }
  set top_mean [mean [dict values [dict get $groups top]]]

  # REGISTER GROUPS
  puts "\nCLOCK ARRIVAL OF clk_core AT REGISTER CLOCK PINS, $corner corner, ns from the clk_core port"
  puts [format "  %-12s %6s %8s %8s %8s %8s %9s" Group Pins Mean Min Max Spread "From top"]
  row top [dict size [dict get $groups top]] [dict values [dict get $groups top]]
  foreach engine $engines {
    row $engine [dict size [dict get $groups $engine]] [dict values [dict get $groups $engine]]
  }
  row SRAMs [dict size [dict get $groups sram]] [dict values [dict get $groups sram]]

  # ENGINE LEVEL
  # The engine's own insertion delay runs from the first cell on its
  # clk_core net, which sits at the pin, to its registers.
  puts "\nENGINE INSERTION DELAY FROM ITS clk_core PIN"
  puts [format "  %-12s %8s %8s %8s %9s" Engine Pin Inside Spread "Mean-top"]
  set worst_engine 0.0
  foreach engine $engines {
    set pin_arrivals {}
    foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $engine/clk_core]] {
      if { [get_property $leaf direction] eq "input" && [get_property $leaf lib_pin_name] ne "DIODE" } {
        lappend pin_arrivals [clock_arrival $leaf]
      }
    }
    if { [llength $pin_arrivals] == 0 || "" in $pin_arrivals } {
      error "cannot find the clock arrival at the clk_core pin of $engine"
    }
    set pin_arrival [tcl::mathfunc::min {*}$pin_arrivals]
    set values [dict values [dict get $groups $engine]]
    set offset [expr { [mean $values] - $top_mean }]
    puts [format "  %-12s %8.3f %8.3f %8.3f %9.3f" $engine $pin_arrival [expr { [mean $values] - $pin_arrival }] \
      [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }] $offset]
    if { abs($offset) > abs($worst_engine) } {
      set worst_engine $offset
    }
    if { abs($offset) > $engine_limit } {
      fail [format "%s: mean clock arrival %.3f ns from the top's registers, beyond %.1f ns" $engine $offset $engine_limit]
    }
  }

  # SRAM CLOCK PINS
  puts "\nSRAM CLOCK PINS"
  puts [format "  %-40s %8s %9s" Pin Arrival "From top"]
  set worst_sram 0.0
  foreach {name arrival} [lsort -stride 2 -index 0 [dict get $groups sram]] {
    set offset [expr { $arrival - $top_mean }]
    puts [format "  %-40s %8.3f %9.3f" $name $arrival $offset]
    if { abs($offset) > abs($worst_sram) } {
      set worst_sram $offset
    }
    if { abs($offset) > $sram_limit } {
      fail [format "%s: clock arrival %.3f ns from the top's registers, beyond %.1f ns" $name $offset $sram_limit]
    }
  }

  puts ""
  puts [format "figure clock_top_mean_ns %.3f" $top_mean]
  puts [format "figure clock_engine_offset_ns %.3f" $worst_engine]
  puts [format "figure clock_sram_offset_ns %.3f" $worst_sram]
} message] } {
  fail $message
}

set session [expr { [info exists corner] ? "$mode $corner" : "" }]
if { [llength $failures] > 0 } {
  puts "CLOCK TREE FAIL $session: [llength $failures] failures"
  exit 1
}
puts "CLOCK TREE PASS $session"
# The make target's verdict asks for a line that starts with PASS.
puts [format "PASS  clock tree %s: engines within %.3f ns and SRAM clock pins within %.3f ns of the top's registers" \
  $session [expr { abs($worst_engine) }] [expr { abs($worst_sram) }]]
exit 0
