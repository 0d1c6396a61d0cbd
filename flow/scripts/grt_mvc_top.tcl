# The top uses 22% of its tracks, but at 0.2 and 0.1 single gcells at the
# macros' pin fields stayed one track over after 50 iterations and the router
# did not converge. At 0.05 run 17's placement converged in one round, but
# run 19's did not in 190 iterations: about 800 nets cross the band where it
# enters under the glyph store, against about 770 tracks. With every track
# taken it converges, but the nets that repair touches are then routed round
# that column, up to 2.5 mm long, so the demand there is still to come down.
set_global_routing_layer_adjustment met1-met4 0.0

# On global-route parasitics every repaired net is routed again over the
# whole die's grid, and repair_design had not finished its first pass after
# 15 minutes, so the top's slew and capacitance repair reads placement
# parasitics, with margins for the difference.
set repair_parasitics -placement
