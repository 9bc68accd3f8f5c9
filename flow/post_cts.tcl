# After the clock tree

source $::env(FLOW_DIR)/stage_report.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Drive clock pins from a new buffer on a clock net. The database is edited
# directly, since insert_buffer stops on the parasitics that the stage has
# already estimated (EST-0104).
proc add_clock_buffer {master_name input_net clock_pins location buffer_name net_name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $buffer_name]
  set output_net [odb::dbNet_create $block $net_name]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  foreach clock_pin $clock_pins {
    $clock_pin disconnect
    $clock_pin connect $output_net
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# Find the leaf buffers of the ungated clk tree, those that drive register
# clock pins directly
set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"} {
      set drives_registers 1
    }
  }
  set driver [$net getFirstOutput]
  if {$drives_registers && $driver ne "NULL"} {
    lappend leaves [$driver getInst]
  }
}
puts "Clock tree: [llength $leaves] leaf buffers on the ungated clk tree"

# Hang each SRAM on a buffer of its own beside the leaf buffer nearest its
# clock pin. The new buffer shares the leaf buffer's input net, so the SRAM
# gets the registers' clock plus the wire out to its pin. The buffer stays
# beside the leaf buffer, so that neither that wire nor the SRAM's 25 fF
# clock pin loads the branch above.
dict for {sram_name net_name} $::sram_clock_nets {
  if {$net_name ne "clk"} {
    utl::error FLW 933 "$sram_name is clocked from $net_name, not from clk"
  }
  set sram [$block findInst $sram_name]
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set wrapper [lindex [split $sram_name .] end-1]
  add_clock_buffer [[$nearest getMaster] getName] [[$nearest findITerm A] getNet] [list $clock_pin] \
    [$nearest getLocation] clkbuf_sram_$wrapper clknet_sram_$wrapper
  puts [format "Clock tree: %s hung beside %s, %.1f um away" $sram_name [$nearest getName] [expr {double($best) / $micron}]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Pull port registers that arrive far from their clock's mean at the slow
# corner back toward it, leaving room within the 30 ps limit for routing.
# A register more than 20 ps early gets a BUFx2 in front of its clock pin. A
# register more than 25 ps late moves up to its leaf buffer's input net,
# which saves it one buffer stage. The late limit is looser because a moved
# register hangs on an upper net with slower edges, and its clock-pin slew at
# the typical corner must stay within 60 ps. A second pass catches registers
# that the first one moved.
set edge_of [port_register_edges]
set early_limit -20.0
set late_limit 25.0
foreach pass {1 2} {
  foreach clock {clk ring_clk} {
    set pins [register_clock_pins $clock]
    lassign [clock_arrivals $pins slow] mean arrivals
    set early {}
    foreach pin $pins arrival $arrivals {
      set offset [expr {$arrival - $mean}]
      set name [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $edge_of $name] || ($offset >= $early_limit && $offset <= $late_limit)} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$offset < 0} {
        dict lappend early $net [sta::sta_to_db_pin $pin]
        puts [format "Clock tree, pass $pass: %s %+.1f ps, delayed" $name $offset]
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        puts [format "Clock tree, pass $pass: %s is %+.1f ps late behind %s and stays" $name $offset [$driver getName]]
        continue
      }
      set parent_net [[$driver findITerm A] getNet]
      set clock_pin [sta::sta_to_db_pin $pin]
      $clock_pin disconnect
      $clock_pin connect $parent_net
      puts [format "Clock tree, pass $pass: %s %+.1f ps, moved up to %s" $name $offset [$parent_net getName]]
    }
    set count 0
    dict for {net clock_pins} $early {
      add_clock_buffer BUFx2_ASAP7_75t_L $net $clock_pins [[[lindex $clock_pins 0] getInst] getLocation] \
        clkbuf_port_${clock}_${pass}_$count clknet_port_${clock}_${pass}_$count
      incr count
    }
  }
  estimate_parasitics -placement
}
global_connect

# Time the port budgets from the built tree. The port delays set against the
# ideal clocks are cleared first, so that none is left without its reference pin.
set ::clock_tree_built 1
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
read_sdc $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
report_stage "Clock tree, before repair"
report_clock_arrival "Clock tree, before repair"

# Repair slew and capacitance with a 25% margin, because extraction read
# up to 22% more slew than the placement estimate on long scan-out wires
repair_design -slew_margin 25 -cap_margin 25

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage "Clock tree"
report_clock_arrival "Clock tree"
report_worst_paths "Clock tree" 10
