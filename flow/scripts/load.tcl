set level_dir $::env(LEVEL_DIR)
set design [file tail $level_dir]
set build_dir [file dirname $level_dir]
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_view_dir $build_dir/mvc_top/views
set engine_view_dir $build_dir/mvc_engine/views
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set sdc_file $::env(SDC_FILE)

# DETAILED ROUTING LIMITS
# The engine's routes run until they are clean, with up to three antenna
# rounds. The top's routes stop after iteration 24 and each of its two
# antenna rounds and its ECO round after iteration 16, so that a route that
# stalls, as run 21's did at ten minutes an iteration, still ends. With 300 um
# wires the top's route came down to 208 violations in six iterations, the
# later ones taking two minutes, and its first antenna round placed about
# 1,600 diodes, which four iterations could not route again.
set first_route_args {}
set round_route_args {}
set antenna_rounds 3
if { $design eq "mvc_top" } {
  set first_route_args [list -droute_end_iter 24]
  set round_route_args [list -droute_end_iter 16]
  set antenna_rounds 2
}

proc load_design { input } {
  global design platform_dir cell_lib_dir sram_view_dir engine_view_dir srams sdc_file

  if { [file extension $input] eq ".v" } {
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    if { $design eq "mvc_top" } {
      foreach sram $srams {
        read_lef $sram_view_dir/$sram.lef
      }
      read_lef $engine_view_dir/mvc_engine.lef
    }
  } else {
    read_db $input
  }

  # The SRAMs have a typical view only, which stands in at every corner.
  set corners [expr { [info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast} }]
  set cell_libs [dict create slow sky130_fd_sc_hd__ss_100C_1v60 typical sky130_fd_sc_hd__tt_025C_1v80 \
    fast sky130_fd_sc_hd__ff_n40C_1v95]
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib_dir/[dict get $cell_libs $corner].lib
    if { $design eq "mvc_top" } {
      foreach sram $srams {
        read_liberty -corner $corner $sram_view_dir/${sram}_TT_1p8V_25C.lib
      }
      read_liberty -corner $corner $engine_view_dir/mvc_engine_$corner.lib
    }
  }

  if { [file extension $input] eq ".v" } {
    read_verilog $input
    link_design $design
  }

  # Probe cells carry metal on every layer, and the lpflow cells need a
  # second supply that this design does not have.
  set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

  read_sdc $sdc_file
  source $platform_dir/setRC.tcl

  # The top's cells keep one site free on either side in every
  # legalisation. Run 20's detailed route left its shorts where global
  # placement had packed the router FIFOs and the job queues to 0.80 of the
  # rows in 50 um squares, far over the target of 0.5; with the padding the
  # densest square holds 0.68 (run 21).
  if { $design eq "mvc_top" } {
    set_placement_padding -global -left 1 -right 1
  }
}
