set block [ord::get_db_block]

# OUTLINE
# The core holds the routed area at the target utilization: the synthesized
# cells grown for scan, the clock tree and repair, hold buffers on every
# SRAM input, and the SRAMs. Its side is rounded up to 2.16 um, where the
# rows (0.27) meet the M5 tracks and sites (0.432).
proc area_of {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set cell_area 0
set sram_area 0
set sram_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [area_of $master]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && ![string match *clk [$mterm getName]]} {
        incr sram_inputs
      }
    }
  } else {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}
set hold_area [expr {$sram_inputs * $::env(HOLD_BUFFERS_PER_INPUT) * [area_of [[ord::get_db] findMaster $::env(HOLD_BUFFER)]]}]
set routed_area [expr {$cell_area * $::env(AREA_GROWTH) + $hold_area + $sram_area}]
set derived_side [expr {2.16 * ceil(sqrt($routed_area / $::env(TARGET_UTILIZATION)) / 2.16)}]
puts [format "outline: cells %.0f um2, hold buffers %.0f um2 for %d SRAM inputs, SRAMs %.0f um2, derived core %.2f um" \
  $cell_area $hold_area $sram_inputs $sram_area $derived_side]
# Since the RTL freeze the core keeps the side frozen then (CORE_SIDE), so
# that the top and the sign-off record keep one outline. A netlist that
# would need a larger core stops the floorplan.
if {$::env(CORE_SIDE) ne ""} {
  set side $::env(CORE_SIDE)
  if {$derived_side > $side + 1e-6} {
    error [format "outline: the netlist needs a %.2f um core, more than the frozen %.2f um" $derived_side $side]
  }
  puts [format "outline: core fixed at the frozen %.2f um" $side]
} else {
  set side $derived_side
}
set margin $::env(CORE_MARGIN)
set die_side [expr {$side + 2 * $margin}]
initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# TILE BUFFERS
# Each processor's two buffers are stacked at the top of its own side edge,
# buffer 1 above buffer 0. The SRAM pins are all on one edge, so the left
# pair is mirrored to face the logic. Their bottoms sit on a 2.16 um grid,
# where the rows (0.27) and the M4 pin tracks (0.048) meet.
set macro_grid 2.16
set stack {}
foreach inst [$block getInsts] {
  if {[regexp {u_proc([01])\.u_buffer([01])\.u_macro$} [$inst getName] -> processor buffer]} {
    dict set stack $processor $buffer $inst
  }
}
dict for {processor buffers} $stack {
  set top $core_top
  foreach buffer {1 0} {
    set inst [dict get $buffers $buffer]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set y [expr {floor(($top - $height) / $macro_grid) * $macro_grid}]
    if {$processor == 0} {
      set x $core_left
      set orientation MY
    } else {
      set x [expr {$core_right - $width}]
      set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    dict set macro_boxes $processor $buffer [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set top [expr {$y - $::env(MACRO_GAP)}]
  }
}
if {[dict size $macro_boxes] != 2} {
  error "expected two processors with two tile buffers each"
}

# HOLD BUFFER ZONES
# Every SRAM input needs about five hold buffers next to its pin. A soft
# blockage along each pin edge keeps the placer's logic out, while the
# legalizer and the repair buffers may still use it.
set zone $::env(HOLD_ZONE)
set halo $::env(MACRO_ROW_HALO)
dict for {processor buffers} $macro_boxes {
  lassign [dict get $buffers 0] left bottom right
  set top [lindex [dict get $buffers 1] 3]
  if {$processor == 0} {
    set region [list [expr {$right + $halo}] $bottom [expr {$right + $halo + $zone}] $top]
  } else {
    set region [list [expr {$left - $halo - $zone}] $bottom [expr {$left - $halo}] $top]
  }
  create_blockage -region $region -soft
}

# PINS
# Every pin is on the bottom edge, grouped by interface from the data flow:
# processor 0's colors and the texel return on the left, the span bus in the
# middle with the clock, reset and test pins inside it, the resolve commands,
# credits and status next, and processor 1's colors on the right.
set pin_groups [list \
  [bus resolve_data 0 31] \
  [concat texel_valid [bus texel_proc 0 2] [bus texel_data 0 31] [bus texel_credit 0 1]] \
  [concat span_valid [bus span_data 0 105]] \
  [concat clk rst_n scan_en test_mode [bus part_index 0 1] [bus scan_in 0 5] [bus scan_out 0 5]] \
  [concat [bus span_data 106 211] span_credit] \
  [concat resolve_cmd_valid resolve_cmd_parity [bus resolve_cmd_addr 0 6] resolve_release resolve_release_parity] \
  [concat config_count_enable [bus status_tile_done 0 1] [bus status_passed 0 1] [bus status_state_busy 0 3] status_idle] \
  [bus resolve_data 32 63]]

set die [$block getDieArea]
set edge_margin 2.0
set left [expr {[ord::dbu_to_microns [$die xMin]] + $edge_margin}]
set right [expr {[ord::dbu_to_microns [$die xMax]] - $edge_margin}]
set bottom [ord::dbu_to_microns [$die yMin]]
set pitch [expr {($right - $left) / [llength [concat {*}$pin_groups]]}]
foreach group $pin_groups {
  set end [expr {$left + $pitch * [llength $group]}]
  place_pin_row $group $::env(PIN_LAYER) bottom [list $left $bottom] [list $end $bottom]
  set left $end
}
check_pins_placed
