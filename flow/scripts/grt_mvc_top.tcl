# The top uses 22% of its tracks, but at 0.2 and 0.1 single gcells at the
# macros' pin fields stayed one track over after 50 iterations and the router
# did not converge. At 0.05 run 19's placement did not converge in 190
# iterations, since about 800 nets crossed the band under the north SRAMs'
# wall. With every track taken run 20 converged with timing, but its detailed
# route was left with met1 and met2 shorts where the router FIFOs and the job
# queues stand west of the bin lists. With the cells padded (run 21), 0.3,
# 0.2 and 0.05 on met1 to met3 still overflowed there (337 edges after 50
# iterations), while 0.15 on met1 and 0.1 on met2, which the cells' pins and
# rails crowd, converged with met3 and met4 left whole.
set_global_routing_layer_adjustment met1 0.15
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# On global-route parasitics every repaired net is routed again over the
# whole die's grid, and repair_design had not finished its first pass after
# 15 minutes, so the top's slew and capacitance repair reads placement
# parasitics, with margins for the difference.
set repair_parasitics -placement
