set block [ord::get_db_block]

# Macro origins sit where the site grid (0.054) meets the M5 tracks (0.048)
# across, and the rows (0.27) meet the M4 tracks (0.048) upwards.
set x_grid 0.432
set y_grid 2.16
set row_height 0.27
proc snap {value grid direction} {
  set steps [expr {$value / $grid + ($direction eq "ceil" ? -1e-9 : 1e-9)}]
  expr {$grid * [tcl::mathfunc::$direction $steps]}
}

# OUTLINE
# A quarter holds two partitions side by side, PARTITION_GAP apart and
# NOTCH_CHANNEL clear of the notch, over a CORRIDOR for the top's wiring.
# The die is the bounding box of four quarters less the upper right one,
# and the core is the same L inset by CORE_MARGIN, which keeps the rails and
# their vias off the die edge.
set partition [[ord::get_db] findMaster pixel_pair]
set part_width [ord::dbu_to_microns [$partition getWidth]]
set part_height [ord::dbu_to_microns [$partition getHeight]]
set gap $::env(PARTITION_GAP)
set margin $::env(CORE_MARGIN)
set notch_x [snap [expr {2 * $margin + 2 * $part_width + $gap + $::env(NOTCH_CHANNEL)}] $x_grid ceil]
set notch_y [snap [expr {2 * $margin + $part_height + $::env(CORRIDOR)}] $row_height ceil]
set box_right [expr {2 * $notch_x}]
set box_top [expr {2 * $notch_y}]
proc l_shape {left bottom right top corner_x corner_y} {
  list $left $bottom $right $bottom $right $corner_y $corner_x $corner_y $corner_x $top $left $top
}
set die_outline [l_shape 0 0 $box_right $box_top $notch_x $notch_y]
set core_left $margin
set core_right [expr {$box_right - $margin}]
set core_top [expr {$box_top - $margin}]
set core_outline [l_shape $margin $margin $core_right $core_top [expr {$notch_x - $margin}] [expr {$notch_y - $margin}]]
puts [format "outline: partition %.2f x %.2f um, box %.3f x %.2f um, inner corner at (%.3f, %.2f)" \
  $part_width $part_height $box_right $box_top $notch_x $notch_y]
initialize_floorplan -site $::env(SITE) -die_area $die_outline -core_area $core_outline
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

proc size_of {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# The stretch of a placed partition's pin edge that holds the given pins, in
# order, widened by half their pitch at each end so that a row of as many die
# pins lines up with them.
proc partition_pin_span {inst pins} {
  set centres {}
  foreach pin $pins {
    set box [[$inst findITerm $pin] getBBox]
    lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set first [lindex $centres 0]
  set last [lindex $centres end]
  set half_pitch [expr {($last - $first) / (2.0 * ([llength $pins] - 1))}]
  list [expr {$first - $half_pitch}] [expr {$last + $half_pitch}]
}

# PARTITIONS
# P0 and P1 fill the upper-left quarter against its top and left edges,
# P2 and P3 the lower-right quarter against the notch and the right edge.
# Each pair leaves a corridor of CORRIDOR below it, and stands at most
# PARTITION_GAP apart.
set partitions [macros_matching {^u_part([0-3])$}]
if {[dict size $partitions] != 4} {
  error "expected four partitions, found [dict size $partitions]"
}
set upper_y [expr {$core_top - $part_height}]
set lower_y [expr {$notch_y - $margin - $part_height}]
set part3_x [snap [expr {$core_right - $part_width}] $x_grid floor]
set part_origins [dict create \
  0 [list $core_left $upper_y] \
  1 [list [snap [expr {$core_left + $part_width + $gap}] $x_grid floor] $upper_y] \
  2 [list [snap [expr {$part3_x - $gap - $part_width}] $x_grid ceil] $lower_y] \
  3 [list $part3_x $lower_y]]
dict for {index inst} $partitions {
  place_macro -macro_name [$inst getName] -location [dict get $part_origins $index] -orientation R0
}

# The channel between the two partitions of a pair has no horizontal track
# to the rest of the top. Repair buffers on a straight line over a partition
# were legalized into it (T20), and their nets could only cross the
# partition, so the channels keep no rows.
proc remove_rows {left bottom right top} {
  set block [ord::get_db_block]
  set left [ord::microns_to_dbu $left]
  set right [ord::microns_to_dbu $right]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [ord::microns_to_dbu $bottom] || [$box yMax] > [ord::microns_to_dbu $top]} { continue }
    if {[$box xMax] <= $left || [$box xMin] >= $right} { continue }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set pitch [$row getSpacing]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    if {$row_left < $left} {
      odb::dbRow_create $block ${name}_west $site $row_left $y $orient $direction \
        [expr {($left - $row_left) / $pitch}] $pitch
    }
    if {$row_right > $right} {
      set east [expr {$row_left + (($right - $row_left + $pitch - 1) / $pitch) * $pitch}]
      odb::dbRow_create $block ${name}_east $site $east $y $orient $direction \
        [expr {($row_right - $east) / $pitch}] $pitch
    }
  }
}

foreach {left right} {0 1 2 3} {
  lassign [dict get $part_origins $left] left_x bottom
  set channel_left [expr {$left_x + $part_width}]
  set channel_right [lindex [dict get $part_origins $right] 0]
  remove_rows $channel_left $bottom $channel_right [expr {$bottom + $part_height}]
}

# TEXTURE BANKS
# Bank = way * 4 + position. Each bank position is one pair along the
# bottom edge, way 0 mirrored on the left and way 1 on the right, so that
# both pin edges face the channel where the way select sits.
set banks [macros_matching {^u_texture\.u_bank([0-7])\.u_macro$}]
if {[dict size $banks] != 8} {
  error "expected eight texture banks, found [dict size $banks]"
}
lassign [size_of [dict get $banks 0]] bank_width bank_height
lassign $::env(TEXTURE_ORIGIN) texture_x texture_y
set channel $::env(TEXTURE_CHANNEL)
set pair_pitch [expr {2 * $bank_width + $channel + $::env(TEXTURE_PAIR_GAP)}]
dict for {bank inst} $banks {
  set position [expr {$bank % 4}]
  set way [expr {$bank / 4}]
  set x [expr {$texture_x + $position * $pair_pitch + $way * ($bank_width + $channel)}]
  place_macro -macro_name [$inst getName] -orientation [expr {$way ? "R0" : "MY"}] \
    -location [list [snap $x $x_grid floor] [snap $texture_y $y_grid floor]]
}
set texture_right [expr {$texture_x + 4 * $pair_pitch - $::env(TEXTURE_PAIR_GAP)}]

# PINS
# Setup enters on the notch edge next to the inner corner, where the clock
# also enters. The texture ports lie under the banks, each partition's 64
# write-out bits under it or, for P0 and P1, at the elbow's bottom left, and
# the register port, resets and test pins on the left edge.
set die_left 0
set die_bottom 0
place_pin_row clk M5 top [list [expr {$notch_x + 0.5}] $notch_y] [list [expr {$notch_x + 1.5}] $notch_y]
place_pin_row [concat setup_valid setup_ready setup_start [bus setup_data 0 255]] M4 right \
  [list $notch_x [expr {$notch_y + 1}]] [list $notch_x [expr {$notch_y + 63}]]

place_pin_row [concat tex_miss_valid tex_miss_ready [bus tex_miss_data 0 63] \
    tex_fill_valid tex_fill_ready [bus tex_fill_tag 0 4] [bus tex_fill_data 0 255]] \
  M5 bottom [list $texture_x $die_bottom] [list $texture_right $die_bottom]

place_pin_row [concat [bus resolve_data 0 127] resolve_valid resolve_ready resolve_last [bus resolve_tile 0 15]] \
  M5 bottom [list [expr {$die_left + 3}] $die_bottom] [list [expr {$texture_x - 1}] $die_bottom]
# P2 and P3 put out their 64 bits in two groups of 32, at the left and right
# ends of their pin edge. Each group's pins are placed straight below it, so
# that the write-out queue's lanes need no wires along the corridor, whose
# tracks the span bus to P3 takes.
foreach index {2 3} {
  set inst [dict get $partitions $index]
  foreach {first last} {0 31 32 63} {
    set span [partition_pin_span $inst [bus resolve_data $first $last]]
    place_pin_row [bus resolve_data [expr {64 * $index + $first}] [expr {64 * $index + $last}]] M5 bottom \
      [list [lindex $span 0] $die_bottom] [list [lindex $span 1] $die_bottom]
  }
}

set left_pins [concat cfg_req cfg_ack cfg_write [bus cfg_addr 0 11] [bus cfg_wdata 0 31] [bus cfg_rdata 0 31] \
  reg_clk reg_rst_n rst_n test_mode scan_en [bus scan_in 39 0] [bus scan_out 39 0]]
place_pin_row $left_pins M4 left [list $die_left 22] [list $die_left [expr {$upper_y - 2}]]
check_pins_placed
