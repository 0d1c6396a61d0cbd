# SETTINGS
# Each setting comes from a Tcl variable of the same name, set before this
# file is sourced, or else from the environment.
proc setting { name variable default } {
  if { [info exists ::$name] } {
    return [set ::$name]
  }
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    return $::env($variable)
  }
  return $default
}

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file normalize [setting build_dir BUILD_DIR $project_dir/build]]
set engine_dir [file normalize [setting engine_dir ENGINE_DIR $build_dir/mvc_engine]]
set top_sdc [file normalize [setting top_sdc TOP_SDC $project_dir/sdc/mvc_top.sdc]]
set pdk_root [setting pdk_root PDK_ROOT /opt/pdk]

set corner [dict get {slow slow ss slow fast fast ff fast} [setting corner CORNER slow]]
set cell_lib_name [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95} $corner]

# The top's constraints read the mode from the environment.
set mode [setting mode SIGNOFF_MODE func]
if { $mode ni {func shift} } {
  error "unknown mode '$mode', expected func or shift"
}
set ::env(SIGNOFF_MODE) $mode

# INPUTS
# The SRAMs have a typical view only, which stands in at both corners.
set cell_lib $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/$cell_lib_name.lib
set sram_libs {}
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  lappend sram_libs $build_dir/mvc_top/views/${sram}_TT_1p8V_25C.lib
}
set top_netlist $build_dir/mvc_top/6_final.v
set engine_netlist $engine_dir/6_final.v
set top_spef $build_dir/mvc_top/6_final_$corner.spef
set engine_spef $engine_dir/6_final_$corner.spef

set missing {}
foreach file [list $cell_lib {*}$sram_libs $top_netlist $engine_netlist $top_spef $engine_spef $top_sdc] {
  if { ![file readable $file] } {
    lappend missing $file
  }
}
if { [llength $missing] > 0 } {
  error "missing [join $missing {, }]"
}

puts "mode $mode, corner $corner ($cell_lib_name), build folder $build_dir, engine folder $engine_dir"
foreach file [list $top_netlist $engine_netlist $top_spef $engine_spef] {
  puts [format "  %s  %s" [clock format [file mtime $file] -format {%Y-%m-%d %H:%M}] $file]
}

# NETLISTS
set libs [list $cell_lib {*}$sram_libs]
foreach lib $libs {
  read_liberty $lib
}
read_verilog $top_netlist
read_verilog $engine_netlist
link_design mvc_top

set engines {}
foreach cell [get_cells -filter "ref_name == mvc_engine" *] {
  lappend engines [get_full_name $cell]
}
set engines [lsort $engines]
if { $engines ne {u_engine0 u_engine1 u_engine2 u_engine3} } {
  error "expected engines u_engine0 to u_engine3 in $top_netlist, found '$engines'"
}
foreach engine $engines {
  if { [llength [get_cells -quiet $engine/*]] == 0 } {
    error "$engine is empty: $engine_netlist did not define mvc_engine"
  }
}

# PARASITICS
# Every file goes into one set of parasitics, so that the nets that cross an
# engine edge join the top's wire and the engine's into one network. A set
# of its own for each file would leave only the last one in use.
read_spef -name flat $top_spef
foreach engine $engines {
  read_spef -name flat -path $engine $engine_spef
}
define_scene $corner -liberty $libs -spef flat

# CONSTRAINTS
# The port loads in the SDC are lost unless the SDC comes after the SPEF.
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]

# A driver without parasitics counts only when its net reaches another pin.
# Unused outputs (dummy clock loads, spare SRAM outputs, tie cells) have no
# net or a net of their own, and no wire either.
proc unannotated_nets { } {
  with_output_to_variable report { report_parasitic_annotation -name flat -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers\.} $report -> total]
       || ![regexp {Found (\d+) partially unannotated drivers\.} $report -> partial] } {
    error "cannot read the parasitic annotation report"
  }
  set section ""
  set counts [dict create unannotated 0 floating 0 partial $partial]
  foreach line [split $report "\n"] {
    if { [regexp {^Found \d+ (partially )?unannotated} $line -> partially] } {
      set section [expr { $partially eq "" ? "none" : "partial" }]
      continue
    }
    set name [string trim $line]
    if { $section ne "none" || $name eq "" } {
      continue
    }
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" } {
      error "cannot find driver '$name' of the parasitic annotation report"
    }
    if { [$pin is_top_level_port] } {
      set net [get_nets -quiet -of_objects [get_ports $name]]
    } else {
      set net [$pin net]
    }
    set loads 0
    if { $net ne "" && $net ne "NULL" } {
      set pins [$net connected_pin_iterator]
      while { [$pins has_next] } {
        set other [$pins next]
        if { $other ne $pin && ([$other is_leaf] || [$other is_top_level_port]) } {
          incr loads
        }
      }
      $pins finish
    }
    dict incr counts [expr { $loads > 0 ? "unannotated" : "floating" }]
  }
  if { [dict get $counts unannotated] + [dict get $counts floating] != $total } {
    error "the parasitic annotation report lists [expr { [dict get $counts unannotated] + [dict get $counts floating] }] drivers but counts $total"
  }
  return $counts
}

# CLOCK ARRIVALS
# The arrival of clk_core at a clock pin is taken midway between its early
# and late arrival, as for the port budgets. Registers are the rising-edge
# flops. The scan lockup latches open on the falling edge and are left out.
proc number { value } {
  return [expr { [string is double -strict $value] && abs($value) < 1e6 }]
}

proc clock_arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![number $early] || ![number $late] } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

# {group {pin arrival ...}} for the top's own registers (top), each engine
# (u_engine0 to u_engine3) and the SRAM clock pins (sram); unclocked pins
# under the key unclocked.
proc clock_pin_groups { } {
  set srams [dict create]
  foreach cell [get_cells -filter "ref_name =~ sky130_sram_*" *] {
    dict set srams [get_full_name $cell] 1
  }
  set groups [dict create top {} sram {} unclocked {}]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    regsub {/[^/]+$} $name {} instance
    if { [regexp {^(u_engine\d+)/} $name -> engine] } {
      set group $engine
    } elseif { [dict exists $srams $instance] } {
      set group sram
    } else {
      set group top
    }
    set arrival [clock_arrival $pin]
    if { $arrival eq "" } {
      dict lappend groups unclocked $name
    } else {
      dict lappend groups $group $name $arrival
    }
  }
  return $groups
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}
