# Writes the cells by unit, the macro outlines and the overflowing gcells of
# a short global route, for congestion_map.py to draw.
read_db $::env(MAP_DB)
set block [ord::get_db_block]
set out $::env(MAP_OUT)

set channel [open $out.cells w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    puts $channel "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  } elseif { ![string match *tapvpwrvgnd* [$master getName]] } {
    set path [split [$inst getName] /]
    set unit [expr { [string match u_binner* [lindex $path 0]] ? [join [lrange $path 0 1] /] : [lindex $path 0] }]
    puts $channel "cell $unit [$box xMin] [$box yMin]"
  }
}
close $channel

# A few rounds show where demand exceeds the tracks, which is all the map
# needs. The full route runs in grt.tcl.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $out.congestion
