# New wiring of the ECO, from the list that eco_wiring.tcl writes: clock leaf
# buffers moved to the middle of their sinks, and a buffer beside a register
# for its far loads. Only those cells are placed again, with every other
# cell locked.
source flow/load.tcl
source flow/opens.tcl
source flow/eco_slew.tcl
load_design $level_dir/5_2_route.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# EDITS
set changed {}
set buffers 0
set list [open $level_dir/5_3_eco_wiring.txt]
foreach line [split [string trim [read $list]] \n] {
  lassign $line kind name x y
  if {$kind eq "move"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO: no instance $name"
    }
    $inst setLocation $x $y
    dict set changed $name 1
  } elseif {$kind eq "buffer"} {
    set loads [lmap pin $name {[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]}]
    insert_buffer -buffer_cell $::env(ECO_BUFFER) -load_pins [lmap iterm $loads {sta_pin $iterm}] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name eco_slew_$buffers -net_name eco_slew_net_$buffers
    set buffer [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
    dict set changed [$buffer getName] 1
    incr buffers
  } else {
    error "ECO: unknown edit $line"
  }
}
close $list

# PLACEMENT
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
foreach name [dict keys $changed] {
  set box [[$block findInst $name] getBBox]
  puts [format "ECO: %s placed at %.2f %.2f" $name [expr {double([$box xMin]) / $micron}] \
    [expr {double([$box yMin]) / $micron}]]
}

# ROUTING
# The incremental global route gives the changed nets new guides. Started on
# the routed database, the detailed router took up every net again and had
# not ended its first pass after 20 minutes, at 24 GB (T17's trial), so the
# detailed wires of every net are removed and the whole design is routed
# again from the guides, as in the route stage.
global_route -end_incremental
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -or_seed 1 -verbose 1 -output_drc $level_dir/reports/5_3_eco_route_drc.rpt
set report [open $level_dir/reports/5_3_eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "ECO: $violations violations after routing the new wiring"
set opens [check_routed_opens]
if {[llength $opens]} {
  write_db $level_dir/5_3_eco_route_open.odb
  error "[llength $opens] nets open after routing the new wiring, database in 5_3_eco_route_open.odb"
}
check_supplies
write_db $level_dir/5_3_eco_route.odb
