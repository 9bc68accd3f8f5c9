# Setup and hold repair

# Give hold repair the platform's delay cells. DONT_USE_CELLS keeps them out
# of synthesis and of every other repair, so they are freed only around the
# hold pass and set aside again after it. The RVT cells add the most delay
# for their leakage.
set ::hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold_with_delay_cells {args} {
  unset_dont_use [get_lib_cells $::hold_delay_cells]
  repair_timing -hold {*}$args
  set_dont_use [get_lib_cells $::hold_delay_cells]
  report_hold_cells
}

# Count the hold repair's cells by master
proc report_hold_cells {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  puts "Hold repair: $total cells in the design"
  dict for {master count} $counts {
    puts [format "  %-24s %6d" $master $count]
  }
}

# Split the stock repair into setup, then hold with the delay cells, so that
# the global route stage does the same as the clock tree stage
if {[info commands ::repair_timing_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_stock
  proc ::repair_timing_helper {args} {
    repair_timing_stock -setup {*}$args
    unset_dont_use [get_lib_cells $::hold_delay_cells]
    repair_timing_stock -hold {*}$args
    set_dont_use [get_lib_cells $::hold_delay_cells]
    report_hold_cells
  }
}
