# Scan chain stitching

set block [ord::get_db_block]

# Pin helpers
proc scan_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc scan_outputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc scan_is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

# Find the driver of a net, an output pin or an input port
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Trace a clock net back through buffers and clock gates to its port
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [scan_inputs $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Order flops from the one nearest a point, each time going on to the
# nearest flop not yet taken
proc scan_nearest_path {entries x y} {
  set path {}
  while {[llength $entries]} {
    set best ""
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    lassign [lindex $entries $nearest] inst x y
    lappend path $inst
    set entries [lreplace $entries $nearest $nearest]
  }
  return [list $path $x $y]
}

# Split flops into pieces of near-equal size by halving along the longer side
proc scan_split {entries count} {
  if {$count <= 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
  set low_count [expr {$count / 2}]
  set cut [expr {[llength $entries] * $low_count / $count}]
  return [concat [scan_split [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
    [scan_split [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

# Find the position of a grid cell along a Hilbert curve that starts in the
# south-west corner of the grid and ends in the south-east one
proc hilbert_index {x y side} {
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Order flops into one sequence that stays within each clock-gate branch.
# A branch that doesn't fit one chain is split into pieces by location. The
# pieces follow a Hilbert curve over the core, so that neighbours on the
# sequence are neighbours on the die. Inside a piece each flop is followed by
# the nearest one left, because the flops of a branch are spread unevenly and
# a serpentine through their box would cross the gaps.
proc scan_sequence {flops branch_of chain_length} {
  set block [ord::get_db_block]
  set members {}
  foreach inst $flops {
    set box [$inst getBBox]
    dict lappend members [dict get $branch_of $inst] \
      [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set pieces {}
  dict for {branch entries} $members {
    lappend pieces {*}[scan_split $entries [expr {([llength $entries] + $chain_length - 1) / $chain_length}]]
  }

  set core [$block getCoreArea]
  set side 32
  set placed {}
  foreach piece $pieces {
    set x [expr {double([tcl::mathop::+ {*}[lmap entry $piece {lindex $entry 1}]]) / [llength $piece]}]
    set y [expr {double([tcl::mathop::+ {*}[lmap entry $piece {lindex $entry 2}]]) / [llength $piece]}]
    set column [expr {min($side - 1, max(0, int($side * ($x - [$core xMin]) / [$core dx])))}]
    set row [expr {min($side - 1, max(0, int($side * ($y - [$core yMin]) / [$core dy])))}]
    lappend placed [list [hilbert_index $column $row $side] $piece]
  }

  set sequence {}
  set x [$core xMin]
  set y [$core yMin]
  foreach entry [lsort -integer -index 0 $placed] {
    lassign [scan_nearest_path [lindex $entry 1] $x $y] path x y
    lappend sequence {*}$path
  }
  return [list [llength $pieces] $sequence]
}

# Find the net that a scan input drives, past any port buffer
proc scan_input_net {block port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set outputs [scan_outputs $inst]
    if {[llength [scan_inputs $inst]] != 1 || [llength $outputs] != 1} {
      break
    }
    set output [lindex $outputs 0]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$port getName]_scan"]
    }
    set net [$output getNet]
  }
  return $net
}

# Drive a scan output from a chain in place of the tie cell that the RTL left
proc scan_drive_output {port net} {
  set sink $port
  set tie NULL
  while {[$sink getNet] ne "NULL"} {
    set driver [scan_driver [$sink getNet]]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match *dbBTerm $driver]} {
      error "scan_stitch: [$port getName] is driven from input port [$driver getName]"
    }
    set inst [$driver getInst]
    set inputs [scan_inputs $inst]
    if {[llength $inputs] == 0} {
      set tie $inst
      break
    }
    if {[llength $inputs] != 1} {
      error "scan_stitch: [$port getName] is driven by [$inst getName], not by a tie cell"
    }
    set sink [lindex $inputs 0]
  }

  set old_net [$sink getNet]
  if {$old_net ne "NULL"} {
    $sink disconnect
  }
  $sink connect $net

  # Remove the tie cell once nothing else uses it
  if {$tie ne "NULL"} {
    set tie_net [[lindex [scan_outputs $tie] 0] getNet]
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  } elseif {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
}

# Give every sequential instance its clock domain
set domain {}
set branch_of {}
set root_of_net {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![scan_is_sequential $inst]} {
    continue
  }
  set clock_net NULL
  foreach iterm [scan_inputs $inst] {
    if {[$iterm isClocked]} {
      set clock_net [$iterm getNet]
    }
  }
  if {$clock_net eq "NULL"} {
    continue
  }
  if {![dict exists $root_of_net $clock_net]} {
    dict set root_of_net $clock_net [scan_clock_root $clock_net]
  }
  set root [dict get $root_of_net $clock_net]
  dict set domain $inst $root
  dict set branch_of $inst $clock_net

  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {$root ni {clk ring_clk}} {
    error "scan_stitch: [$inst getName] is clocked from '$root', not from clk or ring_clk"
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] already has SI connected"
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed, so the chains can't be ordered"
  }
  lappend scan_flops $inst
}
puts "scan_stitch: [llength $scan_flops] scan flops"

# Mark flops that capture data from the other domain.
# Tracing forward from the ring_clk flops finds the clk receivers, and tracing
# back from each ring_clk flop finds the ring_clk receivers. Both stay inside
# the small ring_clk logic.
set receivers {}
set visited {}
set pending {}
dict for {inst root} $domain {
  if {$root eq "ring_clk"} {
    foreach output [scan_outputs $inst] {
      lappend pending [$output getNet]
    }
  }
}
for {set k 0} {$k < [llength $pending]} {incr k} {
  set net [lindex $pending $k]
  if {$net eq "NULL" || [dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_is_sequential $inst]} {
      if {[dict exists $domain $inst] && [dict get $domain $inst] ne "ring_clk"} {
        dict set receivers $inst 1
      }
      continue
    }
    foreach output [scan_outputs $inst] {
      lappend pending [$output getNet]
    }
  }
}

foreach flop $scan_flops {
  if {[dict get $domain $flop] ne "ring_clk"} {
    continue
  }
  set visited {}
  set pending [list [[$flop findITerm D] getNet]]
  for {set k 0} {$k < [llength $pending]} {incr k} {
    set net [lindex $pending $k]
    if {$net eq "NULL" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    set driver [scan_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
      continue
    }
    set inst [$driver getInst]
    if {[scan_is_sequential $inst]} {
      if {[dict exists $domain $inst] && [dict get $domain $inst] ne "ring_clk"} {
        dict set receivers $flop 1
      }
      continue
    }
    foreach input [scan_inputs $inst] {
      lappend pending [$input getNet]
    }
  }
}
puts "scan_stitch: [dict size $receivers] flops capture data from the other clock domain"

# Mark the receivers in the database, because scan_order.tcl reorders the
# chains after the clock tree and must keep them off the chain ends too
dict for {flop mark} $receivers {
  odb::dbBoolProperty_create $flop scan_receiver 1
}
odb::dbIntProperty_create $block scan_receivers [dict size $receivers]

# Split the flops by domain
set ring_flops {}
set clk_flops {}
foreach flop $scan_flops {
  if {[dict get $domain $flop] eq "ring_clk"} {
    lappend ring_flops $flop
  } else {
    lappend clk_flops $flop
  }
}

# Check the counts against 32 chains of at most 600 flops, chain 0 for ring_clk
set chain_limit 600
set clk_chain_count 31
if {[llength $ring_flops] == 0 || [llength $ring_flops] > $chain_limit} {
  error "scan_stitch: [llength $ring_flops] ring_clk flops don't fit one chain of 1 to $chain_limit"
}
if {[llength $clk_flops] < $clk_chain_count || [llength $clk_flops] > $clk_chain_count * $chain_limit} {
  error "scan_stitch: [llength $clk_flops] clk flops don't fit $clk_chain_count chains of 1 to $chain_limit"
}

# Order each domain's flops within their clock-gate branches and cut the
# sequence into chains of equal length
set chain_lengths [dict create ring_clk [llength $ring_flops] \
  clk [expr {([llength $clk_flops] + $clk_chain_count - 1) / $clk_chain_count}]]
set chain_counts [dict create ring_clk 1 clk $clk_chain_count]
set cut_chains {}
foreach clock {ring_clk clk} flops [list $ring_flops $clk_flops] {
  set branches [llength [lsort -unique [lmap flop $flops {dict get $branch_of $flop}]]]
  lassign [scan_sequence $flops $branch_of [dict get $chain_lengths $clock]] pieces sequence
  puts "scan_stitch: $clock has [llength $flops] flops on $branches clock-gate branches, ordered in $pieces pieces"
  set count [dict get $chain_counts $clock]
  set total [llength $sequence]
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set size [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
    dict lappend cut_chains $clock [lrange $sequence $start [expr {$start + $size - 1}]]
    incr start $size
  }
}

# Pair the clk chains with scan ports from west to east, each chain by the
# mean x of its flops
set clk_ports {}
for {set index 1} {$index <= $clk_chain_count} {incr index} {
  set x 0
  foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      error "scan_stitch: port $name is missing"
    }
    lassign [$port getFirstPinLocation] placed pin_x
    if {$placed} {
      set x [expr {$x + $pin_x}]
    }
  }
  lappend clk_ports [list $index $x]
}
set clk_ports [lsort -integer -index 1 $clk_ports]

set located {}
foreach chain [dict get $cut_chains clk] {
  set x 0.0
  foreach flop $chain {
    set box [$flop getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
  }
  lappend located [list [expr {$x / [llength $chain]}] $chain]
}

set chain_of_port [dict create 0 [lindex [dict get $cut_chains ring_clk] 0]]
foreach entry [lsort -real -index 0 $located] port $clk_ports {
  dict set chain_of_port [lindex $port 0] [lindex $entry 1]
}

# Move a flop that may end the chain to its end. A receiver never ends a
# chain, so no synchronizer's first stage reaches scan_out, and neither does a
# flop whose output is already a port.
set chains {}
foreach index [lsort -integer [dict keys $chain_of_port]] {
  set chain [dict get $chain_of_port $index]
  for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
    set flop [lindex $chain $k]
    set net [[$flop findITerm QN] getNet]
    if {![dict exists $receivers $flop] && ($net eq "NULL" || [llength [$net getBTerms]] == 0)} {
      break
    }
  }
  if {$k < 0} {
    error "scan_stitch: chain $index has no flop that may end it"
  }
  dict set chains $index [concat [lreplace $chain $k $k] [list $flop]]
}

# Connect the chains
dict for {index chain} $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: ports of chain $index are missing"
  }
  set net [scan_input_net $block $scan_in]
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
    }
    set net [$output getNet]
  }
  scan_drive_output $scan_out $net
}

# Write the chain order for the shift simulation
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set chain_file $::env(SCAN_CHAIN_FILE)
} else {
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
}
set stream [open $chain_file w]
puts $stream "# Scan chain order, generated by flow/scan_stitch.tcl"
puts $stream "# Position 0 takes scan_in, the last position drives scan_out, and every SDFH inverts."
puts $stream "# chain position domain instance"
dict for {index chain} $chains {
  set position 0
  foreach flop $chain {
    puts $stream "$index $position [dict get $domain $flop] [string map {\\ {}} [$flop getName]]"
    incr position
  }
}
close $stream

# Report the chains, their branch crossings and the length of their links
# between cell centres, port pins included
set total_crossings 0
set link_length 0
dict for {index chain} $chains {
  set crossings 0
  foreach flop [lrange $chain 0 end-1] next [lrange $chain 1 end] {
    if {[dict get $branch_of $flop] ne [dict get $branch_of $next]} {
      incr crossings
    }
  }
  incr total_crossings $crossings

  lassign [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] placed last_x last_y
  foreach flop $chain {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr link_length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    lassign [list $x $y] last_x last_y
  }
  lassign [[$block findBTerm "scan_out\[$index\]"] getFirstPinLocation] placed x y
  incr link_length [expr {abs($x - $last_x) + abs($y - $last_y)}]

  puts [format "scan_stitch: chain %2d  %-8s %4d flops %3d branch crossings" \
    $index [dict get $domain [lindex $chain 0]] [llength $chain] $crossings]
}
puts "scan_stitch: $total_crossings branch crossings in all"
puts [format "scan_stitch: scan links %.1f mm between cell centres" [expr {double($link_length) / [$block getDbUnitsPerMicron] / 1000}]]
puts "scan_stitch: chain order written to $chain_file"
