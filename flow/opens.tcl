proc via_metal_boxes {via} {
  global via_metal_cache
  if {![info exists via_metal_cache($via)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend boxes [list [$layer getId] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set via_metal_cache($via) $boxes
  }
  return $via_metal_cache($via)
}

# Returns the wire's metal as {layer_id xlo ylo xhi yhi node}, decoded from
# its opcodes because the Tcl API has no shape iterator. A via is one node
# with a box on each of its metals. A point's extension holds for both
# segments that meet there, and half the width stands in where none is
# given.
proc wire_shapes {wire} {
  set tech [ord::get_db_tech]
  set block [$wire getBlock]
  set rule [[$wire getNet] getNonDefaultRule]
  set shapes {}
  set node 0
  set layer 0
  set half 0
  set rule_width 0
  set x 0
  set y 0
  set extension ""
  set expect point
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    set opcode [$wire getOpcode $i]
    switch [expr {$opcode & 0x1f}] {
      0 - 1 - 13 {
        # path, short or virtual wire, with its layer and a first point
        set layer [$wire getData $i]
        set half [expr {[[odb::dbTechLayer_getTechLayer $tech $layer] getWidth] / 2}]
        set rule_width 0
        set extension ""
        set expect x
      }
      2 {
        # branch from an earlier point
        set from [$wire getData $i]
        while {![info exists point_at($from)]} {
          incr from -1
        }
        lassign $point_at($from) x y layer half
        set extension ""
        set expect point
      }
      3 {
        # non-default rule, taken from the net for each layer
        set rule_width 1
        set half [rule_half_width $rule $layer $half]
      }
      4 - 5 - 6 {
        set kind [expr {$opcode & 0x1f}]
        set value [$wire getData $i]
        set point_extension ""
        if {$opcode & 0x80} {
          set point_extension [expr {$kind == 6 ? $value : [$wire getData [expr {$i + 1}]]}]
        }
        if {$expect eq "x"} {
          set x $value
          set extension $point_extension
          set expect y
          continue
        }
        if {$expect eq "y" || $kind == 6} {
          if {$kind == 5} {
            set y $value
          }
          if {$point_extension ne ""} {
            set extension $point_extension
          }
          set expect point
          set point_at($i) [list $x $y $layer $half]
          continue
        }

        set next_x [expr {$kind == 4 ? $value : $x}]
        set next_y [expr {$kind == 5 ? $value : $y}]
        set begin [expr {$extension eq "" ? $half : $extension}]
        set end [expr {$point_extension eq "" ? $half : $point_extension}]
        if {$next_x < $x || $next_y < $y} {
          lassign [list $begin $end] end begin
        }
        if {$next_x != $x} {
          set box [list [expr {min($x, $next_x) - $begin}] [expr {$y - $half}] \
            [expr {max($x, $next_x) + $end}] [expr {$y + $half}]]
        } else {
          set box [list [expr {$x - $half}] [expr {min($y, $next_y) - $begin}] \
            [expr {$x + $half}] [expr {max($y, $next_y) + $end}]]
        }
        lappend shapes [list $layer {*}$box [incr node]]
        set x $next_x
        set y $next_y
        set extension $point_extension
        set point_at($i) [list $x $y $layer $half]
      }
      7 - 8 {
        if {($opcode & 0x1f) == 7} {
          set via [odb::dbVia_getVia $block [$wire getData $i]]
        } else {
          set via [odb::dbTechVia_getTechVia $tech [$wire getData $i]]
        }
        incr node
        foreach box [via_metal_boxes $via] {
          lassign $box via_layer xlo ylo xhi yhi
          lappend shapes [list $via_layer [expr {$x + $xlo}] [expr {$y + $ylo}] \
            [expr {$x + $xhi}] [expr {$y + $yhi}] $node]
        }
        set exit [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
        set layer [$exit getId]
        set half [expr {[$exit getWidth] / 2}]
        if {$rule_width} {
          set half [rule_half_width $rule $layer $half]
        }
        set extension ""
        set point_at($i) [list $x $y $layer $half]
      }
      14 {
        # patch, four offsets from the current point
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$i + $offset}]}] x1 y1 x2 y2
        incr i 3
        lappend shapes [list $layer [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
          [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}] [incr node]]
      }
    }
  }
  return $shapes
}

proc rule_half_width {rule layer default} {
  if {$rule eq "NULL"} {
    return $default
  }
  set layer_rule [$rule getLayerRule [odb::dbTechLayer_getTechLayer [ord::get_db_tech] $layer]]
  if {$layer_rule eq "NULL"} {
    return $default
  }
  return [expr {[$layer_rule getWidth] / 2}]
}

proc shape_root {node} {
  upvar parent parent
  while {$parent($node) ne $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

# Groups the net's pins by the piece of metal that reaches them. Shapes
# join where they overlap or abut on one layer, and every shape of a pin
# belongs to that pin.
proc net_pin_groups {net} {
  set shapes {}
  set pins {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [wire_shapes $wire]
  }
  foreach shape $shapes {
    set parent([lindex $shape end]) [lindex $shape end]
  }

  # PINS
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lappend pins $name
    set parent($name) $name
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getType] eq "ROUTING"} {
        lappend shapes [list [$layer getId] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $name]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set name [$bterm getName]
    lappend pins $name
    set parent($name) $name
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getId] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
      }
    }
  }
  if {[llength $pins] < 2} {
    return [list $pins]
  }

  # TOUCHING SHAPES
  set by_layer {}
  foreach shape $shapes {
    dict lappend by_layer [lindex $shape 0] [lrange $shape 1 end]
  }
  dict for {layer boxes} $by_layer {
    set boxes [lsort -integer -index 0 $boxes]
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $boxes $i] xlo ylo xhi yhi node
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $boxes $j] other_xlo other_ylo other_xhi other_yhi other
        if {$other_xlo > $xhi} break
        if {$other_ylo <= $yhi && $ylo <= $other_yhi} {
          set first [shape_root $node]
          set second [shape_root $other]
          if {$first ne $second} {
            set parent($first) $second
          }
        }
      }
    }
  }

  set groups {}
  foreach pin $pins {
    dict lappend groups [shape_root $pin] $pin
  }
  return [dict values $groups]
}

# Every signal net's routed metal must reach all of its pins. Each open net
# is listed with the pins that its driver does not reach, and the names of
# the open nets are returned.
proc check_routed_opens {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set opens {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set groups [net_pin_groups $net]
    if {[llength $groups] < 2} continue

    set driver [lindex $groups 0 0]
    set iterms {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      dict set iterms $name $iterm
      if {[$iterm isOutputSignal]} {
        set driver $name
      }
    }
    set apart {}
    foreach group $groups {
      if {$driver ni $group} {
        lappend apart {*}$group
      }
    }
    set shown {}
    foreach pin [lrange $apart 0 4] {
      if {![dict exists $iterms $pin]} {
        lappend shown $pin
      } else {
        set box [[dict get $iterms $pin] getBBox]
        lappend shown [format "%s at %.3f %.3f um" $pin \
          [expr {double([$box xCenter]) / $micron}] [expr {double([$box yCenter]) / $micron}]]
      }
    }
    if {[llength $apart] > 5} {
      lappend shown "[expr {[llength $apart] - 5}] more"
    }
    set wire [expr {[$net getWire] eq "NULL" ? "no wire" : "[llength $groups] pieces"}]
    puts "open net [$net getName] ($wire): $driver does not reach [join $shown {, }]"
    lappend opens [$net getName]
  }
  return $opens
}
