source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set findings {}

# CONSTRAINTS THAT MATCH NOTHING
utl::teeStringBegin
load_design $level_dir/4_place.odb
set messages [utl::teeStringEnd]
foreach line [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|no valid objects).*$} $messages] {
  lappend findings "constraint: $line"
}

# UNCONSTRAINED ENDPOINTS
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [string trim [utl::teeStringEnd]]
if { $messages ne "" } {
  lappend findings "check_setup: [lindex [split $messages \n] 0]"
}

# MACROS AND CELLS
if { [catch { check_placement -verbose } message] } {
  lappend findings "check_placement: $message"
}

# SUPPLIES
foreach net {VPWR VGND} {
  if { [catch { check_power_grid -net $net } connected] || !$connected } {
    lappend findings "check_power_grid: $net"
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend findings "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}

foreach finding $findings {
  puts "CI FINDING $finding"
}
puts "CI [llength $findings] findings"
if { [llength $findings] > 0 } {
  exit 1
}
