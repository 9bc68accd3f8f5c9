# SRAM clock offset

# Each SRAM hangs on a buffer beside the leaf buffer nearest its clock pin.
# Its input pins need 50 ps of hold, which on that tap costs about five
# hold buffers a pin. The SRAM's buffer is moved up the register tree
# instead, to the lowest stage at which the SRAM is clocked early by the hold
# that its inputs lack. The shift is bounded by the setup slack of its inputs
# and the hold slack of its read paths, each at its worse corner.
set sram_hold_target 15.0
set sram_setup_floor 150.0
set sram_read_hold_floor 30.0
set sram_fanout_limit 24

# Find each SRAM's tap buffer behind its pin buffer
set sram_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![string match clkbuf_sram_tap_* [[$driver getInst] getName]]} {
      utl::error FLW 971 "[$inst getName] is not clocked through its own tap and pin buffers"
    }
    dict set sram_buffers [$inst getName] [$driver getInst]
  }
}

report_sram_figures "SRAM clocks, beside the leaf buffer"

# Place the tap buffer beside the load of its tap net nearest the SRAM, so
# that the tap net carries only a short stub and the buffer's input. A long
# stub on a trunk net delayed every register below it by up to 120 ps.
proc sram_buffer_site {buffer sram_name tap_net} {
  set sram [[ord::get_db_block] findInst $sram_name]
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  set nearest ""
  foreach load [clock_loads $tap_net] {
    set inst [$load getInst]
    if {[string match clkbuf_sram_tap_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 972 "[$tap_net getName] has no tree buffer to place the clock buffer of $sram_name beside"
  }
  return [$nearest getLocation]
}

# Climb the tree with every SRAM's buffer, one stage a round, onto the input
# net of the buffer above, and time every SRAM after each round. The gain of
# a stage is not monotonic, because a higher net can lie farther from the
# SRAM, so the climb goes on to the root and records every stage.
set stages {}
dict for {sram_name buffer} $sram_buffers {
  dict set stages $sram_name [list [list [[$buffer findITerm A] getNet] [sram_figures $sram_name] [$buffer getLocation]]]
}
set active [dict keys $sram_buffers]
for {set round 1} {[llength $active]} {incr round} {
  set climbing {}
  foreach sram_name $active {
    set buffer [dict get $sram_buffers $sram_name]
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set tap_net [[[$driver getInst] findITerm A] getNet]
    if {[llength [clock_loads $tap_net]] >= $sram_fanout_limit} {
      continue
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $tap_net
    $buffer setLocation {*}[sram_buffer_site $buffer $sram_name $tap_net]
    $buffer setPlacementStatus PLACED
    lappend climbing $sram_name
  }
  estimate_parasitics -placement

  # Stop an SRAM's climb once a bound breaks
  set active {}
  foreach sram_name $climbing {
    set buffer [dict get $sram_buffers $sram_name]
    set figures [sram_figures $sram_name]
    dict lappend stages $sram_name [list [[$buffer findITerm A] getNet] $figures [$buffer getLocation]]
    puts [format "SRAM clocks, stage %d: %-32s on %-26s clock FF %6.1f, input hold %6.1f, input setup %6.1f, read hold %6.1f" \
      $round $sram_name [[[$buffer findITerm A] getNet] getName] [dict get $figures clock_ff] \
      [dict get $figures input_hold] [dict get $figures input_setup] [dict get $figures read_hold]]
    if {[dict get $figures input_setup] >= $sram_setup_floor && [dict get $figures read_hold] >= $sram_read_hold_floor} {
      lappend active $sram_name
    }
  }
}

# Take the lowest stage that gives the inputs their hold within both bounds,
# or else the stage with the most input hold
dict for {sram_name buffer} $sram_buffers {
  set chosen 0
  set best -1e9
  set index 0
  foreach stage [dict get $stages $sram_name] {
    set figures [lindex $stage 1]
    if {$index > 0 && ([dict get $figures input_setup] < $sram_setup_floor
        || [dict get $figures read_hold] < $sram_read_hold_floor)} {
      incr index
      continue
    }
    if {[dict get $figures input_hold] >= $sram_hold_target} {
      set chosen $index
      break
    }
    if {[dict get $figures input_hold] > $best} {
      set best [dict get $figures input_hold]
      set chosen $index
    }
    incr index
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex [dict get $stages $sram_name] $chosen 0]
  $buffer setLocation {*}[lindex [dict get $stages $sram_name] $chosen 2]
  puts "SRAM clocks: $sram_name takes stage $chosen, on [[$input getNet] getName]"
}
estimate_parasitics -placement

report_sram_figures "SRAM clocks, after the climb"
