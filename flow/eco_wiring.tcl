# Slew repairs of the ECO that need new wiring, found with extraction at the
# slow corner alone and listed for eco_route.tcl, which makes them on the
# routed database in a session of its own.
source flow/load.tcl
source flow/eco_slew.tcl
load_design $level_dir/5_2_route.odb
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/5_3_eco_wiring.spef
read_spef $level_dir/5_3_eco_wiring.spef
set ::flow_test_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_constraints $::env(FLOW_TEST_SDC)
set edits {}

# CLOCK LEAVES
# Sign-off holds the clock slew at every register's clock pin to 60 ps at TT. On T16 a
# leaf of 16 texture filter registers read 80.0 ps there: its sinks lie
# within 4 x 7 um, but its buffer stood 33 um away and the leaf ran 89 um,
# most of it on M3 and M4. A leaf whose slowest sink is over ECO_CLOCK_SLEW
# at SS gets its buffer moved to the middle of its sinks, so that the long
# wire is left to the one input pin above it. The target sits below the
# limit because sign-off's parasitics read such leaves about 12% slower.
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $sinks]} continue
  if {[lsearch -exact [lmap iterm $sinks {[[$iterm getInst] getMaster] isBlock}] 1] >= 0} continue
  set worst 0.0
  set x 0
  set y 0
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set slew [get_property [sta_pin $iterm] slew_max]
      if {$slew eq ""} {
        error "no slew at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set worst [expr {max($worst, $slew)}]
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  if {$worst <= $::env(ECO_CLOCK_SLEW)} continue
  if {![string match BUF* [[$driver getMaster] getName]]} {
    puts [format "ECO: clock net %s at %.1f ps left, its driver %s is no buffer" \
      [$net getName] $worst [$driver getName]]
    continue
  }
  set box [$driver getBBox]
  set x [expr {$x / [llength $sinks] - [$box getDX] / 2}]
  set y [expr {$y / [llength $sinks] - [$box getDY] / 2}]
  lappend edits [list move [$driver getName] $x $y]
  puts [format "ECO: clock net %s at %.1f ps, %d sinks, %s moved %.1f um" [$net getName] $worst \
    [llength $sinks] [$driver getName] [expr {hypot($x - [$box xMin], $y - [$box yMin]) / 1000.0}]]
  incr leaves
}

# REGISTER OUTPUTS
# A register output can drive a load 100 um away, such as the next flop's
# SI or a resolve data port's driver, and a register goes no faster than
# LVT, so a Vt swap cannot bring such a net under the slew limit (T17 kept
# 7 pins on 5 such nets, up to 365 ps at SS). The loads whose slew at SS is
# over ECO_SLEW, below the limit by the same margin as the clock target, get
# one buffer beside the register, and all of its loads do where only the
# register's own pin is over.
proc slew_of {iterm} {
  set slew [get_property [sta_pin $iterm] slew_max]
  if {$slew eq ""} {
    error "no slew at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $slew
}

set outputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  foreach driver [$inst getITerms] {
    if {![$driver isOutputSignal] || [$driver getNet] eq "NULL"} continue
    set loads {}
    set over {}
    foreach iterm [[$driver getNet] getITerms] {
      if {$iterm eq $driver} continue
      lappend loads $iterm
      if {[slew_of $iterm] > $::env(ECO_SLEW)} {
        lappend over $iterm
      }
    }
    if {![llength $over] && [slew_of $driver] > $::env(ECO_SLEW)} {
      set over $loads
    }
    if {![llength $over]} continue
    lassign [$driver getAvgXY] found x y
    set pins [lmap iterm $over {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend edits [list buffer $pins $x $y]
    puts [format "ECO: %s/%s at %.1f ps, %d of %d loads get a buffer" [$inst getName] \
      [[$driver getMTerm] getName] [slew_of $driver] [llength $over] [llength $loads]]
    incr outputs
  }
}

set list [open $level_dir/5_3_eco_wiring.txt w]
foreach edit $edits {
  puts $list $edit
}
close $list
puts "ECO: $leaves clock leaves and $outputs register outputs for new wiring"
