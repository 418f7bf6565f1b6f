source flow/load.tcl
load_design $level_dir/5_2_route.odb
set ::flow_test_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_constraints $::env(FLOW_TEST_SDC)
set block [ord::get_db_block]

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc worst_slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
file mkdir $level_dir/reports
extract $level_dir/5_3_eco.spef
lassign [worst_slacks] setup_before hold_before
puts [format "ECO: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# REPAIR
# Setup is repaired by sizing and hold by new buffers, so that every changed
# net can be found from the instances that changed. Rebuffering stopped on
# the global routes rebuilt here (RSZ-0074). Cells that repair left alone
# are locked while the new ones are legalized, and the changed nets lose
# their wires and are routed again.
if {$setup_before < 0 || $hold_before < 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  # The routed database keeps no guides, and the router needs them for every
  # net, so the design is routed globally again first. Only the changed nets
  # take the new routes.
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  global_route -congestion_iterations 50
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_buffering -max_utilization 75
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -max_buffer_percent 5 -max_utilization 75

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] new cells, [dict size $touched] nets to route again"
  global_route -end_incremental
  check_placement -verbose

  detailed_route -or_seed 1 -verbose 1 -output_drc $level_dir/reports/5_3_eco_drc.rpt
  set report [open $level_dir/reports/5_3_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  puts "ECO: $violations violations after detailed routing"
  global_connect
  check_supplies

  extract $level_dir/5_3_eco.spef
  lassign [worst_slacks] setup_after hold_after
  puts [format "ECO: after, setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
}

write_db $level_dir/5_3_eco.odb
