# The top uses 22% of its tracks, but at 0.2 and 0.1 single gcells at the
# macros' pin fields stayed one track over after 50 iterations and the router
# did not converge. At 0.05 run 19's placement did not converge in 190
# iterations, since about 800 nets crossed the band under the north SRAMs'
# wall. With every track taken it converges, and with the glyph store moved
# (run 20) also with timing, but detailed routing then had met1 and met2
# shorts left, so met1 and met2 are likely to need some adjustment again.
set_global_routing_layer_adjustment met1-met4 0.0

# On global-route parasitics every repaired net is routed again over the
# whole die's grid, and repair_design had not finished its first pass after
# 15 minutes, so the top's slew and capacitance repair reads placement
# parasitics, with margins for the difference.
set repair_parasitics -placement
