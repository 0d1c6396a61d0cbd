# This variant runs in the patched copy of the sources that make eco-sources
# writes to build/eco/src, so that the bench reads the cases of the patched
# model. Its paths count from there, and make gives the frozen database by
# its own path.
name = "mvc_engine-eco"
design = "designs/mvc_engine.json"

[vars]
frozen = "../../mvc_engine/6_final.odb"

[files]
synth = "../mvc_engine/1_synth.v"
odb = "../mvc_engine/6_final.odb"
gds = "../mvc_engine/6_final.gds"

# FROZEN LAYOUT
# Only the blend lanes, the write data register that takes their results and
# the four registers that follow removed ones in the scan chains may change.
[frozen]
start = "$frozen"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = [
  "u_rmw.g_lane*.u_blend._*",
  "u_rmw.g_lane*.u_blend.destination_delayed*",
  "u_rmw.g_lane*.u_blend.sum*",
  "u_rmw.g_lane*.u_blend.source_product*",
  "u_rmw.g_lane*.u_blend.destination_product*",
  "u_rmw.tb_p0_wdata*",
  "u_rmw.stage_result[5][9]",
  "u_rmw.stage_source[0][54]",
  "place1565", "place1571", "place1572", "place1573", "place1575", "place1577", "place1578", "place1579",
  "wire2163", "wire2164", "wire2165", "wire2166", "wire2169", "wire2170",
  "u_rmw.g_lane[0].u_blend.place1692",
]
reason = "the ECO replaces each lane's sum and normalize gates, with the placement and wire buffers on their nets, removes the destination delay registers and adds the low sum registers on their clock leaves and chain slots, so the two registers that follow a removed register in the scan chains take new scan inputs; the product registers now feed the new gates, and the write data register takes the rounded quotient"
