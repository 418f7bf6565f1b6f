# Global route of the whole design on the level's layers, with the layer
# adjustments, writing the congestion report.
proc route_globally {} {
  global level_dir
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $level_dir/reports/5_1_congestion.rpt
}
