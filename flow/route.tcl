source flow/load.tcl
source flow/opens.tcl
load_design $level_dir/5_1_grt.odb

# DETAILED ROUTE
# The seed and the thread count are fixed, so a run repeats exactly.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -or_seed 1 -verbose 1 -output_drc $level_dir/reports/5_2_route_drc.rpt
set report [open $level_dir/reports/5_2_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "ROUTE: $violations violations after detailed routing"

# OPEN NETS
# A database with an open net is kept under another name for inspection,
# and the stage fails.
if {[catch {check_routed_opens} opens]} {
  write_db $level_dir/5_2_route_open.odb
  error "open net check: $opens"
}
puts "ROUTE: [llength $opens] open nets after detailed routing"
if {[llength $opens]} {
  write_db $level_dir/5_2_route_open.odb
  error "[llength $opens] nets open after detailed routing, database in 5_2_route_open.odb"
}

check_supplies
write_db $level_dir/5_2_route.odb
