source flow/common.tcl
load_stage 4_grid

set_routing_layers -signal $::env(ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
run_hook global

# Timing-driven placement sizes but adds no buffers, since new cells would
# stand outside the placement regions.
global_placement -timing_driven -keep_resize_below_overflow 0 \
  -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

save_stage 5_global
