set script port_skew
try {
  source flow/checks/flat_design.tcl

  # CLOCK ARRIVALS
  # The sign-off script that the SDC sources measures each register's
  # arrival as the port budgets do, midway between early and late. The
  # macros are no sinks of the tree.
  set clock_name [setting PORT_CLOCK clk]
  set period [get_property [get_clocks $clock_name] period]
  set all [::clock_arrival::latencies $macro_cells]
  if {![dict exists $all $clock_name]} {
    error "no register on $clock_name has a clock arrival"
  }
  set arrivals [dict create]
  dict for {pin corners} [dict get $all $clock_name] {
    if {[dict size $corners] != 1} {
      error "[get_full_name $pin] has arrivals at [dict size $corners] corners, one expected"
    }
    dict set arrivals [get_full_name [$pin instance]] [sta::time_sta_ui [lindex $corners 1]]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  check mean_arrival [expr {[dict size $arrivals] > 0}] \
    [format "%.1f ps over %d registers on %s, flat" $mean [dict size $arrivals] $clock_name]
  lap measured

  # The sign-off rule for ASAP7 port registers allows 5% of the period,
  # 46.9 ps at 937.5 ps, the bound that its clocks check states.
  set limit [setting PORT_SKEW_LIMIT [expr {0.05 * $period}]]

  # TRACING
  proc flat_pins {pin} {
    set found {}
    set net [$pin net]
    if {$net eq "NULL"} {
      return $found
    }
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {![$other is_hierarchical]} {
        lappend found $other
      }
    }
    $pins finish
    return $found
  }

  # Registers reached from a pin through buffers and inverters alone, forward
  # to a D input or back to an output, within one instance of the hierarchy.
  # Inverters count as buffers because the kit's flops have an inverted
  # output only.
  proc port_registers {start direction parent} {
    global arrivals
    set found {}
    set frontier [list $start]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
      set next {}
      foreach pin $frontier {
        foreach leaf [flat_pins $pin] {
          set inst [$leaf instance]
          if {[$inst parent] ne $parent} continue
          if {$direction eq "forward" ? ![$leaf is_load] : ![$leaf is_driver]} continue
          set name [get_full_name $inst]
          set cell [$inst liberty_cell]
          if {[dict exists $arrivals $name]} {
            if {$direction eq "backward" || [$leaf port_name] eq "D"} {
              lappend found $name
            }
          } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            set pins [$inst pin_iterator]
            while {[$pins has_next]} {
              set other [$pins next]
              if {$direction eq "forward" ? [$other is_driver] : [$other is_load]} {
                lappend next $other
              }
            }
            $pins finish
          }
        }
      }
      set frontier $next
    }
    return [lsort -unique $found]
  }

  # PARTITION PORTS
  set top_instance [sta::top_instance]
  set report [open $report_dir/port_skew_$corner.rpt w]
  puts $report [format "Mean arrival on %s at %s: %.1f ps over %d registers\n" $clock_name $corner $mean [dict size $arrivals]]
  foreach instance $partitions {
    set parent [get_cells $instance]
    set ports {}
    set pairs {}
    set unregistered {}
    foreach pin [get_pins $instance/*] {
      set port [get_full_name $pin]
      if {[get_property $pin direction] eq "input"} {
        set inside [port_registers $pin forward $parent]
        set outside [port_registers $pin backward $top_instance]
        foreach launch $outside {
          foreach capture $inside {
            lappend pairs [list $launch $capture $port]
          }
        }
      } else {
        set inside [port_registers $pin backward $parent]
        set outside [port_registers $pin forward $top_instance]
        foreach launch $inside {
          foreach capture $outside {
            lappend pairs [list $launch $capture $port]
          }
        }
      }
      if {![llength $inside]} {
        lappend unregistered [get_name $pin]
      }
      foreach register $inside {
        dict lappend ports $register $port
      }
    }

    # Port registers against the flat mean
    puts $report "$instance ports without a port register: [lsort -dictionary $unregistered]"
    puts $report "$instance port registers (arrival, offset from the mean, ports)"
    set worst 0.0
    set worst_register ""
    foreach register [lsort [dict keys $ports]] {
      set offset [expr {[dict get $arrivals $register] - $mean}]
      puts $report [format "  %-60s %8.1f %8.1f  %s" $register [dict get $arrivals $register] $offset \
        [lsort -unique [dict get $ports $register]]]
      if {abs($offset) >= abs($worst)} {
        set worst $offset
        set worst_register $register
      }
    }
    check port_skew_$instance [expr {[dict size $ports] > 0 && abs($worst) <= $limit}] [format \
      "%d port registers, worst %+.1f ps from the mean at %s, limit %.1f ps, %d ports without one" \
      [dict size $ports] $worst $worst_register $limit [llength $unregistered]]

    # Latency to every register of the copy
    set latencies {}
    dict for {register arrival} $arrivals {
      if {[string first $instance/ $register] == 0} {
        lappend latencies $arrival
      }
    }
    check latency_$instance [expr {[llength $latencies] > 0}] [format \
      "%d registers, min %.1f, mean %.1f, max %.1f ps" [llength $latencies] \
      [tcl::mathfunc::min {*}$latencies] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
      [tcl::mathfunc::max {*}$latencies]]

    # Corridor registers at the top and the port registers they meet
    puts $report "$instance register pairs across the boundary (launch, capture, capture less launch)"
    set skews {}
    foreach pair [lsort -unique $pairs] {
      lassign $pair launch capture port
      set skew [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}]
      lappend skews [list $skew $launch $capture]
      puts $report [format "  %-50s %-50s %8.1f  %s" $launch $capture $skew $port]
    }
    puts $report ""
    set skews [lsort -real -index 0 $skews]
    set detail "no corridor register found"
    if {[llength $skews]} {
      lassign [lindex $skews 0] low low_launch low_capture
      lassign [lindex $skews end] high high_launch high_capture
      set detail [format "%d pairs, capture less launch from %+.1f ps (%s to %s) to %+.1f ps (%s to %s)" \
        [llength $skews] $low $low_launch $low_capture $high $high_launch $high_capture]
    }
    check corridor_$instance [expr {[llength $skews] > 0}] $detail
  }
  close $report
  puts "port registers and pairs: $report_dir/port_skew_$corner.rpt"
  lap traced
} on error {message} {
  check $script 0 "stopped: $message"
}
finish $script
