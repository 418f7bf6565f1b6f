# Hold repair, called again while the worst hold slack improves. A sweep
# that backs out one buffer (for slew or setup) restarts the tool's count
# of inserted buffers from zero, so the sweep shows no progress and the
# call ends with endpoints left (T11 and T13 at the tree: 862 and 531
# buffers, -52.2 and -69.9 ps). A second call on T13's tree then took the
# rest (982 buffers, +3.1 ps).
proc repair_hold_rounds {margin} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 6} {incr round} {
    set before [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$before >= $margin} break
    set count [llength [$block getInsts]]
    repair_timing -hold -hold_margin $margin -max_buffer_percent 20 -max_utilization 75
    set after [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set added [expr {[llength [$block getInsts]] - $count}]
    puts [format "repair: hold call %d, %.1f ps to %.1f ps, %d cells added" $round $before $after $added]
    # Where the worst endpoint cannot be mended, a third call is the last
    if {$added == 0 || ($after <= $before && $round >= 2)} break
  }
}
