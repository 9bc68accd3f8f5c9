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
# clock pins directly. The tree builder's dummy loads, some of them buffers,
# have no output net and are passed over.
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
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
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

# Hang each SRAM on two buffers of its own: a tap buffer beside the leaf
# buffer nearest its clock pin, on the leaf buffer's input net, and a pin
# buffer just outside the SRAM beside its clock pin. The tap buffer keeps the
# long wire to the SRAM off the tree's nets, and the pin buffer keeps the
# SRAM's 25 fF clock pin off the end of that wire, which halves its delay.
# sram_clock.tcl then moves the tap buffer up the tree to clock the SRAM early.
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
  set master [[$nearest getMaster] getName]
  add_clock_buffer $master [[$nearest findITerm A] getNet] [list $clock_pin] \
    [$nearest getLocation] clkbuf_sram_tap_$wrapper clknet_sram_tap_$wrapper
  set box [$sram getBBox]
  set clearance [expr {3 * $micron}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set site [list [expr {[$box xMin] - $clearance}] $pin_y]
  } else {
    set site [list [expr {[$box xMax] + $clearance}] $pin_y]
  }
  add_clock_buffer $master [$block findNet clknet_sram_tap_$wrapper] [list $clock_pin] \
    $site clkbuf_sram_$wrapper clknet_sram_$wrapper
  puts [format "Clock tree: %s hung beside %s, %.1f um away" $sram_name [$nearest getName] [expr {double($best) / $micron}]]
}

# Split every clock buffer that drives more pins than the SDC's fanout limit
# of 24, which sign-off holds clock nets to as well. The tree builder left
# clkbuf_4_2_0_clk_regs with 25 in Closure 1. A second buffer of the same
# size, beside the first and on its input net, takes the half of the loads
# that lies farther along the longer side of their box.
set fanout_limit 24
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set pending {}
  foreach port {clk ring_clk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]] && [$master findMTerm GCLK] eq "NULL"} {
        continue
      }
      foreach output {Y GCLK} {
        set output_pin [[$iterm getInst] findITerm $output]
        if {$output_pin ne "NULL" && [$output_pin getNet] ne "NULL"} {
          lappend pending [$output_pin getNet]
        }
      }
    }
  }
  return $nets
}
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set split 0
dict for {name net} [clock_tree_nets] {
  set loads [clock_loads $net]
  set driver [$net getFirstOutput]
  if {[llength $loads] <= $fanout_limit || $driver eq "NULL"
      || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set ordered {}
  foreach iterm $loads {
    lappend ordered [list [lindex [$iterm getAvgXY] $axis] $iterm]
  }
  set moved {}
  foreach entry [lrange [lsort -integer -index 0 $ordered] [expr {[llength $loads] / 2}] end] {
    lappend moved [lindex $entry 1]
  }
  set buffer [$driver getInst]
  add_clock_buffer [[$buffer getMaster] getName] [[$buffer findITerm A] getNet] $moved \
    [$buffer getLocation] clkbuf_split_$split clknet_split_$split
  puts "Clock tree: [$buffer getName] drove [llength $loads] pins, [llength $moved] moved to clkbuf_split_$split"
  incr split
}
puts "Clock tree: $split clock buffers split at the fanout limit of $fanout_limit"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/sram_clock.tcl

# Order the scan chains by clock arrival on the built tree. This comes before
# the port registers are pulled toward the mean, because the first and last
# flop of each chain are port registers of scan_in and scan_out, and a new
# chain end would otherwise be left where the tree put it.
source $::env(FLOW_DIR)/scan_order.tcl

# Pull port registers that arrive far from their clock's mean at the slow
# corner back toward it, leaving room within the 30 ps limit for routing.
# A register more than 20 ps early gets a BUFx2 in front of its clock pin.
# Registers more than 25 ps late on one leaf net get a buffer of their own,
# a copy of the buffer that drives their leaf buffer, beside it and on its
# input net. They then skip the leaf stage, and the new buffer drives only
# them, so that no other branch carries their wire. Closure 1 moved such
# registers up onto the net above their leaf instead, which saved the same
# stage but hung their long wire on a net with leaf buffers: four clock pins
# read 64.6 ps of slew at the typical corner, over the 60 ps limit. A buffer
# of the leaf's size beside the leaf, or at the registers, gained at most
# 1 ps, because the wire out to the registers is most of their delay. A
# second pass catches registers that the first one moved.
#
# The buffer goes beside the parent unless the registers lie more than
# 80 um from it, in which case it goes to the registers, so that the long
# wire feeds one buffer input rather than the clock pins. In the first build
# of release 1.1 a buffer beside its parent drove four registers 99 um away,
# and their clock pins read 71.4 ps of slew at TT after extraction, over the
# 60 ps limit. With the buffer at the registers the placement estimate gave
# 13.4 ps at TT, against 84.4 ps beside the parent, and 6.6 ps more delay at
# SS on the parent's input net; halfway gave 37 ps of slew but 18 ps more
# delay on that net. The next farthest buffer, 69 um from its single
# register, read under 35 ps after extraction.
proc late_buffer_location {parent_location clock_pins} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0
  set sum_y 0
  foreach pin $clock_pins {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $clock_pins]}]
  set y [expr {$sum_y / [llength $clock_pins]}]
  lassign $parent_location parent_x parent_y
  set distance [expr {abs($x - $parent_x) + abs($y - $parent_y)}]
  if {$distance <= 80 * $micron} {
    return $parent_location
  }
  puts [format "Clock tree: late buffer placed at its registers, %.1f um from its parent" \
    [expr {double($distance) / $micron}]]
  return [list $x $y]
}

set edge_of [port_register_edges]
set early_limit -20.0
set late_limit 25.0
foreach pass {1 2} {
  foreach clock {clk ring_clk} {
    set pins [register_clock_pins $clock]
    lassign [clock_arrivals $pins slow] mean arrivals
    set early {}
    set late {}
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
      dict lappend late $net [sta::sta_to_db_pin $pin]
      puts [format "Clock tree, pass $pass: %s %+.1f ps, late behind %s" $name $offset [$driver getName]]
    }
    set count 0
    dict for {net clock_pins} $early {
      add_clock_buffer BUFx2_ASAP7_75t_L $net $clock_pins [[[lindex $clock_pins 0] getInst] getLocation] \
        clkbuf_port_${clock}_${pass}_$count clknet_port_${clock}_${pass}_$count
      incr count
    }
    set count 0
    dict for {net clock_pins} $late {
      set leaf [[$net getFirstOutput] getInst]
      set parent [[[$leaf findITerm A] getNet] getFirstOutput]
      if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
        puts "Clock tree, pass $pass: [llength $clock_pins] late registers behind [$leaf getName] have no buffer two stages up and stay"
        continue
      }
      set parent [$parent getInst]

      # Hang a leaf whose loads are all late on its parent's input net, so
      # that it skips the parent's stage
      if {[llength $clock_pins] == [llength [clock_loads $net]]} {
        set input [$leaf findITerm A]
        $input disconnect
        $input connect [[$parent findITerm A] getNet]
        puts "Clock tree, pass $pass: [llength $clock_pins] late registers are all of [$leaf getName]'s loads, so it moves up beside [$parent getName]"
        continue
      }
      set location [late_buffer_location [$parent getLocation] $clock_pins]
      add_clock_buffer [[$parent getMaster] getName] [[$parent findITerm A] getNet] $clock_pins \
        $location clkbuf_late_${clock}_${pass}_$count clknet_late_${clock}_${pass}_$count
      puts "Clock tree, pass $pass: [llength $clock_pins] late registers moved from [$leaf getName] to clkbuf_late_${clock}_${pass}_$count beside [$parent getName]"
      incr count
    }
  }
  estimate_parasitics -placement
}
set worst_fanout 0
dict for {name net} [clock_tree_nets] {
  set fanout [llength [clock_loads $net]]
  if {$fanout > $worst_fanout} {
    set worst_fanout $fanout
    set worst_net $name
  }
}
puts "Clock tree: largest clock-net fanout $worst_fanout ($worst_net), limit $fanout_limit"
if {$worst_fanout > $fanout_limit} {
  utl::error FLW 934 "clock net $worst_net drives $worst_fanout pins, over the limit of $fanout_limit"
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
report_hold_shortfall "Clock tree, before repair" $::env(HOLD_SLACK_MARGIN)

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
