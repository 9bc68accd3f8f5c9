# Scan chain order by clock arrival

set block [ord::get_db_block]

set receiver_count [odb::dbIntProperty_find $block scan_receivers]
if {$receiver_count eq "NULL"} {
  utl::error FLW 935 "scan_order: the database has no receiver marks from scan_stitch.tcl"
}

# Find the SI pins and scan outputs that a net reaches through buffers. A
# scan output is returned as the input pin of its port buffer, the pin that
# moves when another flop ends the chain.
proc scan_order_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach port [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$port getName]]} {
        utl::error FLW 936 "scan_order: [$port getName] has no port buffer"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks $iterm
        continue
      }
      if {![string match BUF* $master] || [[$inst findITerm Y] getNet] eq "NULL"} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {[lsearch -glob [lmap port [$output getBTerms] {$port getName}] {scan_out\[*\]}] >= 0} {
        lappend sinks $iterm
      } else {
        lappend pending $output
      }
    }
  }
  return $sinks
}

# Find the clock-gate branch and the clock port of a flop's clock net,
# through the tree buffers
set ::scan_branch_of_net {}
proc scan_order_branch {net} {
  if {[dict exists $::scan_branch_of_net $net]} {
    return [dict get $::scan_branch_of_net $net]
  }
  set start $net
  set branch ""
  for {set depth 0} {$depth < 100} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] == 1 && [[lindex $ports 0] getIoType] eq "INPUT"} {
      set root [[lindex $ports 0] getName]
      if {$branch eq ""} {
        set branch $root
      }
      dict set ::scan_branch_of_net $start [list $branch $root]
      return [list $branch $root]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      if {$branch eq ""} {
        set branch [$net getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} {
      break
    }
  }
  utl::error FLW 937 "scan_order: clock net [$start getName] doesn't lead through buffers and clock gates to a clock port"
}

# Trace a chain from scan_in to scan_out through buffers, and return its flops
# and the scan pins that they drive
proc scan_order_trace {index} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    utl::error FLW 936 "scan_order: scan_in\[$index\] is missing or unconnected"
  }
  set flops {}
  set pins {}
  set seen {}
  set net [$scan_in getNet]
  while {1} {
    set sinks [scan_order_sinks $net]
    if {[llength $sinks] != 1} {
      utl::error FLW 936 "scan_order: chain $index reaches [llength $sinks] scan pins from [$net getName] after [llength $flops] flops"
    }
    set pin [lindex $sinks 0]
    lappend pins $pin
    if {[[$pin getMTerm] getName] ne "SI"} {
      break
    }
    set flop [$pin getInst]
    if {[dict exists $seen $flop]} {
      utl::error FLW 936 "scan_order: chain $index comes back to [$flop getName]"
    }
    dict set seen $flop 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 936 "scan_order: chain $index stops at [$flop getName], whose QN is unconnected"
    }
  }
  set port_net [[[lindex $pins end] getInst] findITerm Y]
  set port_name ""
  foreach port [[$port_net getNet] getBTerms] {
    set port_name [$port getName]
  }
  if {$port_name ne "scan_out\[$index\]"} {
    utl::error FLW 936 "scan_order: chain $index ends on $port_name, not on scan_out\[$index\]"
  }
  if {![llength $flops]} {
    utl::error FLW 936 "scan_order: chain $index holds no flop"
  }
  return [list $flops $pins]
}

# Find a flop's clock arrival at the fast corner, with the odb name unescaped
set ::scan_arrival_of {}
proc scan_order_arrival {flop} {
  if {![dict exists $::scan_arrival_of $flop]} {
    set pin [sta::find_pin "[string map {\\ {}} [$flop getName]]/CLK"]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 937 "scan_order: no CLK pin found for [$flop getName]"
    }
    dict set ::scan_arrival_of $flop [clock_pin_arrival $pin fast]
  }
  return [dict get $::scan_arrival_of $flop]
}

# Count the branch crossings of an order and those whose capturing flop is
# clocked later than the launching one
proc scan_order_late {order branch} {
  set crossings 0
  set late 0
  foreach flop [lrange $order 0 end-1] next [lrange $order 1 end] {
    if {[dict get $branch $flop] eq [dict get $branch $next]} {
      continue
    }
    incr crossings
    if {[scan_order_arrival $next] > [scan_order_arrival $flop]} {
      incr late
    }
  }
  return [list $crossings $late]
}

# Check that a flop may end a chain
proc scan_order_may_end {flop} {
  set net [[$flop findITerm QN] getNet]
  return [expr {[odb::dbBoolProperty_find $flop scan_receiver] eq "NULL" && [llength [$net getBTerms]] == 0}]
}

# Find the length of a chain's links between cell origins
proc scan_order_length {order} {
  set length 0
  foreach flop [lrange $order 0 end-1] next [lrange $order 1 end] {
    lassign [$flop getLocation] x y
    lassign [$next getLocation] next_x next_y
    incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
  }
  return $length
}

# Count the SI pins with hold slack below the repair margin
proc scan_order_hold {flops} {
  set below 0
  foreach flop $flops {
    set pin [sta::find_pin "[string map {\\ {}} [$flop getName]]/SI"]
    if {[get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN)} {
      incr below
    }
  }
  return $below
}

# Trace every chain and give each flop its branch
set chain_count 32
set chains {}
set branch {}
set domain {}
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [scan_order_trace $index] flops pins
  foreach flop $flops {
    lassign [scan_order_branch [[$flop findITerm CLK] getNet]] flop_branch root
    dict set branch $flop $flop_branch
    dict set domain $flop $root
  }
  set roots [lsort -unique [lmap flop $flops {dict get $domain $flop}]]
  if {[llength $roots] != 1 || $roots ni {clk ring_clk}} {
    utl::error FLW 937 "scan_order: chain $index is clocked from [join $roots {, }], not from clk or ring_clk alone"
  }
  dict set chains $index [list $flops $pins]
}

set scan_flops 0
set receivers 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
  if {[odb::dbBoolProperty_find $inst scan_receiver] ne "NULL"} {
    incr receivers
  }
}
if {$scan_flops != [dict size $branch]} {
  utl::error FLW 936 "scan_order: the chains hold [dict size $branch] of $scan_flops scan flops"
}
if {$receivers != [$receiver_count getValue]} {
  utl::error FLW 935 "scan_order: $receivers flops carry a receiver mark, scan_stitch.tcl marked [$receiver_count getValue]"
}
puts "scan_order: $chain_count chains traced, [dict size $branch] flops, $receivers marked as receivers"
set hold_before [scan_order_hold [dict keys $branch]]

# Reorder each chain that has a late capture. The runs of flops on one branch
# are turned so that their first flop is clocked no later than their last, and
# put in order of the first flop's arrival, latest first. Every crossing then
# launches from a flop clocked no earlier than the one that captures.
set totals {}
set orders {}
dict for {index chain} $chains {
  lassign $chain flops pins
  lassign [scan_order_late $flops $branch] crossings late
  set order $flops
  set moved 0
  if {$late} {

    # Split into runs and turn each one
    set runs {}
    set run [list [lindex $flops 0]]
    foreach flop [lrange $flops 1 end] {
      if {[dict get $branch $flop] ne [dict get $branch [lindex $run end]]} {
        lappend runs $run
        set run {}
      }
      lappend run $flop
    }
    lappend runs $run
    set keyed {}
    foreach run $runs {
      if {[scan_order_arrival [lindex $run 0]] > [scan_order_arrival [lindex $run end]]} {
        set run [lreverse $run]
      }
      lappend keyed [list [scan_order_arrival [lindex $run 0]] $run]
    }
    set runs [lmap entry [lsort -real -decreasing -index 0 $keyed] {lindex $entry 1}]

    # Keep the chain's last flop at its end. The port buffer at scan_out may
    # also drive functional loads of that flop, which repair_design hung on
    # it, so moving the buffer's input to another flop would move them too
    # (the first release 1.1 build did, and its final netlist failed
    # equivalence on 80 registers). The run that holds the last flop goes
    # last, and the flop goes to its end, so only SI pins move.
    set end_flop [lindex $flops end]
    set last -1
    foreach run $runs {
      incr last
      set k [lsearch -exact $run $end_flop]
      if {$k >= 0} {
        break
      }
    }
    if {$k < 0} {
      utl::error FLW 938 "scan_order: chain $index lost its last flop [$end_flop getName]"
    }
    if {![scan_order_may_end $end_flop]} {
      utl::error FLW 938 "scan_order: chain $index ends on [$end_flop getName], which may not end a chain"
    }
    set runs [concat [lreplace $runs $last $last] [list [concat [lreplace $run $k $k] [list $end_flop]]]]
    set order [concat {*}$runs]

    # Move the SI pins onto the net of their new predecessor. Each flop hands
    # on the net that its old successor's pin sat on, so every net keeps
    # exactly one scan load. The port buffer at scan_out keeps its net.
    set handed {}
    foreach flop $flops pin [lrange $pins 1 end] {
      dict set handed $flop [$pin getNet]
    }
    set net [[lindex $pins 0] getNet]
    foreach flop $order {
      set pin [$flop findITerm SI]
      if {[$pin getNet] ne $net} {
        $pin disconnect
        $pin connect $net
        incr moved
      }
      set net [dict get $handed $flop]
    }
    if {[[lindex $pins end] getNet] ne $net} {
      utl::error FLW 938 "scan_order: chain $index would move its scan_out port buffer"
    }
  }

  lassign [scan_order_late $order $branch] crossings_after late_after
  foreach {key value} [list crossings $crossings late $late crossings_after $crossings_after late_after $late_after \
      moved $moved length [scan_order_length $flops] length_after [scan_order_length $order]] {
    dict incr totals $key $value
  }
  dict set orders $index $order
  puts [format "scan_order: chain %2d  %3d crossings, %3d late, reordered %3d crossings, %3d late, %3d pins moved" \
    $index $crossings $late $crossings_after $late_after $moved]
}

# Trace the chains again to check the new connections
dict for {index order} $orders {
  lassign [scan_order_trace $index] flops pins
  if {$flops ne $order} {
    utl::error FLW 939 "scan_order: chain $index doesn't trace in its new order"
  }
}

estimate_parasitics -placement
set hold_after [scan_order_hold [dict keys $branch]]

dict with totals {
  puts "scan_order: $crossings crossings with $late captured later than launched, reordered $crossings_after crossings\
    with $late_after, $moved pins moved"
  puts [format "scan_order: flop-to-flop links %.1f mm, reordered %.1f mm, between cell origins" \
    [expr {double($length) / [$block getDbUnitsPerMicron] / 1000}] \
    [expr {double($length_after) / [$block getDbUnitsPerMicron] / 1000}]]
}
puts "scan_order: SI pins with hold slack below $::env(HOLD_SLACK_MARGIN) ps, $hold_before before reordering, $hold_after after"

# Write the chain order for the shift simulation
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set chain_file $::env(SCAN_CHAIN_FILE)
} else {
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
}
set stream [open $chain_file w]
puts $stream "# Scan chain order, generated by flow/scan_order.tcl"
puts $stream "# Position 0 takes scan_in, the last position drives scan_out, and every SDFH inverts."
puts $stream "# chain position domain instance"
dict for {index order} $orders {
  set position 0
  foreach flop $order {
    puts $stream "$index $position [dict get $domain $flop] [string map {\\ {}} [$flop getName]]"
    incr position
  }
}
close $stream
puts "scan_order: chain order written to $chain_file"
