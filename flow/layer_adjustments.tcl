# Layer adjustments
# met1 is mostly taken by the cells' pins and rails, and met4 by the grid's straps, so part of each
# is reserved for the detailed router. With 0.30 and 0.25 on met1 and met2, run 29's detailed route
# had met1 shorts and spacing spread over the whole logic after its second pass, but none there
# after its eighth: the 5,168 violations left lay where global routing had overflowed.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
