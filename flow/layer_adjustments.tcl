# Layer adjustments
# met1 is mostly taken by the cells' pins and rails, and met4 by the grid's straps, so part of each
# is reserved for the detailed router. With 0.30 and 0.25 on met1 and met2 (run 25), the detailed
# router's second pass left three quarters of its violations as met1 shorts and spacing, spread
# evenly over the logic (run 29), so met1 and met2 keep 0.50 and 0.30.
set_global_routing_layer_adjustment met1 0.50
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
