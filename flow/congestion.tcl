source flow/common.tcl
load_stage 7_placed

set_routing_layers -signal $::env(ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
run_hook congestion

global_route -allow_congestion -congestion_report_file $build/reports/congestion.rpt \
  -guide_file $build/route.guide
write_def $build/routed_global.def
