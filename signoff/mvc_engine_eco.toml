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
  "u_rmw.stage_destination[4][9]",
  "u_rmw.stage_result[5][2]",
  "u_rmw.stage_source[0][105]",
  "u_rmw.stage_source[0][109]",
]
reason = "the ECO replaces each lane's sum and normalize gates, removes the destination delay registers and adds the low sum registers on their clock leaves and chain slots, so the four registers that follow a run of removed registers in the scan chains take new scan inputs; the product registers now feed the new gates, and the write data register takes the rounded quotient"
