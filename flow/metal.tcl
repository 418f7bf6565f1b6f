source flow/load.tcl
source flow/opens.tcl
load_design $level_dir/5_3_eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# WIRE PIECES
# The detailed router writes each segment, via and patch as a path of its
# own, so a wire is edited as a list of such pieces: {segment LAYER X1 Y1
# X2 Y2}, {via VIA X Y} or {patch LAYER X Y DX1 DY1 DX2 DY2}, in database
# units. A wire with junctions, pin marks, extensions or rules is refused,
# since re-encoding it piece by piece would lose them.
proc wire_pieces {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set pieces {}
  set layer ""
  set point {}
  while {1} {
    set opcode [lindex {path junction short virtual point point_extension via tech_via patch pin port rule end} \
      [$decoder next]]
    switch $opcode {
      path {
        set layer [[$decoder getLayer] getName]
        set point {}
      }
      point {
        set next [$decoder getPoint]
        if {[llength $point]} {
          lappend pieces [list segment $layer {*}$point {*}$next]
        }
        set point $next
      }
      tech_via {
        set via [$decoder getTechVia]
        lappend pieces [list via [$via getName] {*}$point]
        set layer [[$via getTopLayer] getName]
      }
      patch {
        # The Tcl decoder gives no offsets, so they are read from the
        # patch's four data words.
        set wire [$net getWire]
        set index [$decoder getJunctionId]
        if {([$wire getOpcode $index] & 0x1f) != 14} {
          error "[$net getName]: no patch opcode at $index"
        }
        set offsets [lmap word {0 1 2 3} {$wire getData [expr {$index + $word}]}]
        lappend pieces [list patch $layer {*}$point {*}$offsets]
      }
      end {
        break
      }
      default {
        error "[$net getName]: a wire with a $opcode cannot be edited piece by piece"
      }
    }
  }
  return $pieces
}

proc write_pieces {net pieces} {
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach piece $pieces {
    set rest [lassign $piece kind name]
    switch $kind {
      segment {
        lassign $rest x1 y1 x2 y2
        $encoder newPath [$tech findLayer $name] ROUTED
        $encoder addPoint $x1 $y1
        $encoder addPoint $x2 $y2
      }
      via {
        lassign $rest x y
        set via [$tech findVia $name]
        $encoder newPath [$via getBottomLayer] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $via
      }
      patch {
        lassign $rest x y dx1 dy1 dx2 dy2
        $encoder newPath [$tech findLayer $name] ROUTED
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
}

# A piece as written in the edit list, in microns, turned into database units.
proc piece_in_dbu {words} {
  global dbu
  set coordinates [lmap value [lrange $words 1 end] {expr {round($value * $dbu)}}]
  if {[string match VIA* [lindex $words 0]]} {
    return [list via [lindex $words 0] {*}$coordinates]
  }
  return [list segment [lindex $words 0] {*}$coordinates]
}

# EDITS
# Each edit names a net, the pieces to take out and those to put in. A
# piece to take out that the wire does not hold stops the run, so an edit
# never lands on a layout it was not written for.
set edits {}
proc edit_wire {net remove add} {
  global edits
  lappend edits [list $net $remove $add]
}
source $::env(METAL_EDITS)

set added_shapes {}
foreach edit $edits {
  lassign $edit name remove add
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "no routed net $name"
  }
  set pieces [wire_pieces $net]
  set before [llength $pieces]
  foreach words $remove {
    set piece [piece_in_dbu $words]
    set index [lsearch -exact $pieces $piece]
    if {$index < 0} {
      error "$name holds no piece $words"
    }
    set pieces [lreplace $pieces $index $index]
  }
  foreach words $add {
    lappend pieces [piece_in_dbu $words]
  }
  write_pieces $net $pieces
  set groups [net_pin_groups $net]
  if {[llength $groups] != 1} {
    error "$name is open after the edit: [llength $groups] groups of pins"
  }
  puts "METAL: $name, [llength $remove] pieces out, [llength $add] in, $before before, [llength [wire_pieces $net]] after"
}

# SPACING
# The shapes that an edit puts in are checked against the wires of every
# other net whose pins lie within 10 um of them: the layer's minimum
# spacing where two shapes face each other, and METAL_CORNER_SPACING (nm)
# corner to corner.
proc piece_shapes {piece} {
  set tech [ord::get_db_tech]
  set rest [lassign $piece kind name]
  if {$kind eq "via"} {
    lassign $rest x y
    return [lmap box [via_metal_boxes [$tech findVia $name]] {
      lassign $box layer xlo ylo xhi yhi
      list $layer [expr {$x + $xlo}] [expr {$y + $ylo}] [expr {$x + $xhi}] [expr {$y + $yhi}]
    }]
  }
  lassign $rest x1 y1 x2 y2
  set layer [$tech findLayer $name]
  set half [expr {[$layer getWidth] / 2}]
  return [list [list [$layer getId] [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
    [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]]
}

set corner_space [expr {$::env(METAL_CORNER_SPACING) * $dbu / 1000.0}]
set reach [expr {10 * $dbu}]
set conflicts 0
foreach edit $edits {
  lassign $edit name remove add
  set added [concat {*}[lmap words $add {piece_shapes [piece_in_dbu $words]}]]
  set xlo [tcl::mathfunc::min {*}[lmap shape $added {lindex $shape 1}]]
  set ylo [tcl::mathfunc::min {*}[lmap shape $added {lindex $shape 2}]]
  set xhi [tcl::mathfunc::max {*}[lmap shape $added {lindex $shape 3}]]
  set yhi [tcl::mathfunc::max {*}[lmap shape $added {lindex $shape 4}]]
  set neighbours 0
  foreach net [$block getNets] {
    if {[$net getName] eq $name || [$net getWire] eq "NULL"} continue
    set pins [$net getTermBBox]
    if {[$pins xMin] > $xhi + $reach || [$pins xMax] < $xlo - $reach ||
        [$pins yMin] > $yhi + $reach || [$pins yMax] < $ylo - $reach} continue
    incr neighbours
    foreach shape [wire_shapes [$net getWire]] {
      lassign $shape layer other_xlo other_ylo other_xhi other_yhi
      set tech_layer [odb::dbTechLayer_getTechLayer $tech $layer]
      foreach added_shape $added {
        lassign $added_shape added_layer added_xlo added_ylo added_xhi added_yhi
        if {$added_layer != $layer} continue
        set dx [expr {max($other_xlo - $added_xhi, $added_xlo - $other_xhi, 0)}]
        set dy [expr {max($other_ylo - $added_yhi, $added_ylo - $other_yhi, 0)}]
        set distance [expr {hypot($dx, $dy)}]
        if {$dx > 0 && $dy > 0 ? $distance < $corner_space : $distance < [$tech_layer getSpacing]} {
          puts [format "METAL: %s is %.1f nm from %s on %s at (%.3f, %.3f)" $name \
            [expr {$distance * 1000.0 / $dbu}] [$net getName] [$tech_layer getName] \
            [expr {double($added_xlo) / $dbu}] [expr {double($added_ylo) / $dbu}]]
          incr conflicts
        }
      }
    }
  }
  puts "METAL: $name, [llength $added] shapes put in, checked against $neighbours nets"
}
if {$conflicts} {
  error "$conflicts shapes put in by the edits are too close to other nets"
}
write_db $level_dir/5_4_metal.odb
