source flow/checks/common.tcl

proc lap {step} {
  global started
  puts [format "time: %s after %d s" $step [expr {[clock seconds] - $started}]]
}

# Runs one command and returns its warnings and errors, so that the caller
# can fail on them instead of losing them in the log.
proc complaints {command} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  set found [regexp -all -inline -line {^(?:Warning|Error)[^\n]*} $log]
  if {$code} {
    lappend found "Error: $message"
  }
  return $found
}

proc finish {script} {
  global failures development
  foreach reason $development {
    puts "NOT A SIGN-OFF FIGURE: $reason"
  }
  if {[llength $development]} {
    check signoff_inputs 0 [join $development {; }]
  }
  puts "$script: $failures failures"
  exit [expr {$failures > 0}]
}

set started [clock seconds]
set development {}
set top [setting DESIGN rop]
set partition [lindex [setting BLOCKS pixel_pair] 0]
set mode [setting MODE func]
set corner [setting CORNER SS]
set report_dir [setting REPORT_DIR build/flat]
set partition_netlist [setting PARTITION_NETLIST build/$partition/6_final.v]
set partition_spef [setting PARTITION_SPEF build/$partition/6_final.spef]
set top_netlist [setting TOP_NETLIST build/$top/6_final.v]
set top_spef [setting TOP_SPEF build/$top/6_final.spef]
file mkdir $report_dir
sta::set_thread_count [setting THREADS 4]
puts "flat $top, mode $mode, corner $corner"

# TIMING VIEWS
# One corner a session. The SRAMs have a typical view only, which serves
# every corner behind the SDC's derate. The kit's suppression file is
# written for OpenROAD, so its one message is suppressed here by number.
suppress_msg 1212
set macro_cells {}
set problems [complaints {
  foreach lib $::env(${corner}_LIBS) {
    read_liberty $lib
  }
  set kit_libraries [lmap library [get_libs *] {get_name $library}]
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
  foreach library [get_libs *] {
    if {[get_name $library] ni $kit_libraries} {
      lappend macro_cells {*}[lmap cell [get_lib_cells [get_name $library]/*] {get_name $cell}]
    }
  }
}]
check liberty [expr {![llength $problems] && [llength $macro_cells]}] \
  "[llength $::env(${corner}_LIBS)] kit files at $corner, macros [lsort -unique $macro_cells] [lrange $problems 0 2]"

# NETLISTS
# The partition is linked by its netlist, never by its timing model. Taps
# and fillers have no timing view and stay black boxes.
set problems [complaints {
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design $top
}]
set problems [lsearch -all -inline -not -regexp $problems {module (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+ not found}]
set untimed {}
foreach inst [get_cells -hierarchical *] {
  if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL" &&
      ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $inst ref_name]]} {
    lappend untimed [get_full_name $inst]
  }
}
set partitions [lsort [lmap inst [get_cells * -filter "ref_name == $partition"] {get_full_name $inst}]]
check netlists [expr {![llength $problems] && ![llength $untimed] && [llength $partitions]}] \
  "[llength $partitions] copies of $partition ([join $partitions { }]), [llength $untimed] cells without a timing view [lrange $untimed 0 2] [lrange $problems 0 2]"
lap linked

# PARASITICS
# Each copy of the partition takes the partition's own SPEF under its
# instance name.
if {[setting SKIP_SPEF 0]} {
  lappend development "no SPEF was read, so every wire is ideal"
} else {
  set problems [complaints {read_spef $top_spef}]
  check spef_$top [expr {![llength $problems]}] "$top_spef [lrange $problems 0 2]"
  foreach instance $partitions {
    set problems [complaints {read_spef -path $instance $partition_spef}]
    check spef_$instance [expr {![llength $problems]}] "$partition_spef [lrange $problems 0 2]"
  }

  # A driver without loads has no wire to extract, so only loaded drivers
  # must be annotated.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set log [sta::redirect_string_end]
  set counts {}
  set listed {}
  set kind ""
  foreach line [split $log \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partly]} {
      set kind [expr {$partly eq "" ? "unannotated" : "partly"}]
      dict set counts $kind $count
      dict set listed $kind {}
    } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend listed $kind $name
    } elseif {$kind eq "partly" && [regexp {^  \S+$} $line]} {
      continue
    } elseif {[string trim $line] ne ""} {
      error "report_parasitic_annotation: unparsed line '$line'"
    }
  }
  foreach kind {unannotated partly} {
    if {![dict exists $counts $kind] || [dict get $counts $kind] != [llength [dict get $listed $kind]]} {
      error "report_parasitic_annotation: no complete list of $kind drivers"
    }
  }
  set loaded {}
  set unloaded 0
  foreach name [dict get $listed unannotated] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "report_parasitic_annotation: no pin $name"
    }
    set loads 0
    if {[$pin net] ne "NULL"} {
      set pins [[$pin net] connected_pin_iterator]
      while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
          incr loads
        }
      }
      $pins finish
    }
    if {$loads} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  set partly [dict get $listed partly]
  check parasitics [expr {![llength $loaded] && ![llength $partly]}] \
    "[llength $loaded] loaded drivers unannotated [lrange $loaded 0 2], [llength $partly] partly [lrange $partly 0 2], $unloaded without loads left out"
  lap parasitics
}

# CONSTRAINTS
# The SDC's budgets count from the mean clock arrival, which the sign-off
# script measures on the propagated tree only once it is told the tree is
# built.
if {[setting IDEAL_CLOCKS 0]} {
  lappend development "no clock tree is taken as built, so the clocks are ideal"
} else {
  set ::clock_tree_built 1
}

# PORT REFERENCE
# Sign-off reads the partitions as macros at the top, so the top's budgets
# count from the mean over the top's own registers. Here the partitions'
# registers are seen too, and their deeper trees moved the mean 8 ps later
# on T24. Each partition's clock is therefore held at 0 by case analysis
# while the budgets are set, and freed before timing. A disabled arc was
# tried first, but OpenSTA left the partitions unclocked after it was
# enabled again.
set clock_entries {}
foreach instance $partitions {
  set pin [sta::find_pin $instance/clk]
  if {$pin eq "NULL" || [$pin net] eq "NULL"} {
    error "no clock net at $instance/clk"
  }
  set pins [[$pin net] connected_pin_iterator]
  while {[$pins has_next]} {
    set load [$pins next]
    if {![$load is_hierarchical] && [$load is_load] && [string first $instance/ [get_full_name $load]] == 0} {
      lappend clock_entries $load
    }
  }
  $pins finish
}
if {[llength $clock_entries] < [llength $partitions]} {
  error "[llength $clock_entries] clock entry pins found in [llength $partitions] partitions"
}
set_case_analysis 0 $clock_entries

set sdc constraints/$top.$mode.sdc
set problems [complaints {read_sdc $sdc}]
check sdc [expr {![llength $problems]}] "$sdc [lrange $problems 0 2]"
lap constrained

# SHIFT ENABLE
# With its SE pin held at 1 by case analysis, OpenSTA passes no edge
# through the kit's clock gate, so every register behind a gate would go
# untimed in shift. The shift run therefore frees scan_en again, which
# times the functional and the shift paths together at the shift clock.
# Freed, scan_en gets the 4.0 ns budget of the other test inputs in each
# domain, and only the same domain's registers time it, as for a scan_in.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set first ""
  foreach clock {clk reg_clk} {
    set reference [at_mean_arrival $clock]
    set_input_delay {*}$reference -max 4000 {*}$first [get_ports scan_en]
    set_input_delay {*}$reference -min 0 -add_delay [get_ports scan_en]
    set first -add_delay
  }
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
  set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
}
foreach clock {clk reg_clk} {
  puts "port reference of $clock: [get_full_name [lindex [at_mean_arrival $clock] end]]"
}
unset_case_analysis $clock_entries
