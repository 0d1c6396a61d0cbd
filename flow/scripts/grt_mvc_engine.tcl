# Stronger adjustments on met1 and met2 (0.45, 0.35, 0.2, 0.1) pushed wires
# onto met3, where antenna repair then needed 372 diodes and overflowed while
# it placed them, so all four layers keep the stock 0.2.
set_global_routing_layer_adjustment met1-met4 0.2
set repair_parasitics -global_routing
