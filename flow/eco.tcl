# Post-route ECO

# Start from the router's database, or from the last round's
set round $::env(ECO_ROUND)
set stem [expr {$round == 1 ? "5_4_eco" : "5_4_eco_$round"}]

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
source $::env(FLOW_DIR)/stage_report.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Margins, derived in the specification (Timing closure, ECO margins)
set slew_margin 10
set cap_margin 10
set setup_margin 5
set hold_margin 6

# Repair hold 4 ps past its margin, because routing the die again moves other
# wires: release 1.1's ECO repaired its endpoints to 6 ps and its worst hold
# endpoint then read 2.3 ps
set hold_repair_margin 10

# Extract a database and time it in each mode at each corner, one session
# for each, as sign-off does. The sessions run side by side, one thread each.
proc extract_and_time {odb tag} {
  set spef $::env(RESULTS_DIR)/5_4_eco_$tag.spef
  set log $::env(LOG_DIR)/${::stem}_$tag
  exec env ECO_ODB=$odb ECO_SPEF=$spef \
    openroad -no_init -no_splash -threads 1 -exit $::env(FLOW_DIR)/eco_extract.tcl >& $log.extract.log
  set jobs {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      lappend jobs "env ECO_ODB=$odb ECO_SPEF=$spef ECO_MODE=$mode ECO_CORNER=$corner\
        openroad -no_init -no_splash -threads 1 -exit $::env(FLOW_DIR)/eco_timing.tcl >$log.$mode.$corner.log 2>&1"
    }
  }
  exec sh -c "[join $jobs { & }] & wait"
  set figures {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set text [read [set channel [open $log.$mode.$corner.log]]]
      close $channel
      if {![regexp {ECO timing: (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)} $text -> \
          setup tns hold hold_tns hold_count slew cap]} {
        utl::error FLW 961 "ECO timing of $tag in $mode at $corner gave no figures, see $log.$mode.$corner.log"
      }
      dict set figures $mode,$corner [list $setup $tns $hold $hold_tns $hold_count $slew $cap]
    }
  }
  return [list $spef $figures]
}

proc print_figures {title figures} {
  puts "ECO: $title (ps; counts of endpoints or pins)"
  puts [format "  %-5s %-6s %9s %10s %9s %10s %6s %5s %5s" mode corner "setup WNS" "setup TNS" \
    "hold WNS" "hold TNS" "holds" slew cap]
  dict for {key values} $figures {
    lassign [split $key ,] mode corner
    puts [format "  %-5s %-6s %9.1f %10.1f %9.1f %10.1f %6d %5d %5d" $mode $corner {*}$values]
  }
}

# Record every instance and the pins on every net
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Destroy the wires of the named nets, so that the router routes them anew
proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}

# Route, and when the router stops on a pin that has lost its access points
# to the wires around it (DRT-1231), route that pin's net anew as well. The
# message names the pin only in the log.
proc route {} {
  set log $::env(LOG_DIR)/$::stem.log
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1} message]} {
      return
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set text [read [set channel [open $log]]]
    close $channel
    set nets {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set inst [[ord::get_db_block] findInst [join [lrange [split $pin /] 0 end-1] /]]
      if {$inst ne "NULL"} {
        lappend nets [[[$inst findITerm [lindex [split $pin /] end]] getNet] getName]
      }
    }
    set nets [lsort -unique $nets]
    if {![llength $nets]} {
      error "DRT-1231 named no pin in $log"
    }
    puts "ECO: the router found pins without access points, rerouting [destroy_wires $nets] nets: $nets"
  }
  utl::error FLW 962 "detailed routing stopped on pins without access points three times"
}

# Extract and time the router's database
puts "ECO: round $round, from $::env(ECO_INPUT)"
set before [extract_and_time $results/$::env(ECO_INPUT) before]
print_figures "before, round $round" [lindex $before 1]
foreach corner {slow fast} {
  read_spef -corner $corner [lindex $before 0]
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
report_stage "ECO, before repair"
puts [format "ECO: flow constraints, %d slew and %d capacitance violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Take out the filler cells and start an incremental global route
remove_fillers
set cells_before [snapshot]
set pins_before [net_pins]
source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental

# Repair slew, capacitance and fanout, then setup, then hold
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
repair_timing -setup -setup_margin $setup_margin -verbose
repair_hold_with_delay_cells -hold_margin $hold_repair_margin -setup_margin $setup_margin -verbose

# Legalize only the new and changed cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find what the repair changed
set cells_after [snapshot]
set pins_after [net_pins]
set added 0
set changed 0
set removed 0
set added_masters {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
    dict incr added_masters [lindex $state 0]
  } elseif {[dict get $cells_before $name] ne $state} {
    incr changed
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}
set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
    continue
  }
  foreach pin $pins {
    set inst [join [lrange [split $pin /] 0 end-1] /]
    if {[dict get $cells_after $inst] ne [dict get $cells_before $inst]} {
      lappend touched $name
      break
    }
  }
}
puts "ECO: $added cells added, $changed resized or moved, $removed removed, [llength $touched] nets to reroute"
dict for {master count} $added_masters {
  puts "  added $count $master"
}
if {!($added + $changed + $removed)} {
  puts "ECO: the repair found nothing to change"
}

# Route the die again from its guides once anything changed. The router
# reworks the whole die in its first passes even when only a few nets lack
# wires: on Closure 1's unchanged routed database one plain pass took 19
# minutes on 8 threads. Routing only the changed nets, with every other wire
# kept, stopped on DRT-1231 at the scan pins of untouched flops in both runs
# that tried it (Closure 1 at its third pass; Closure 2 at its third pass,
# and again at the second pass of the retry, on three more pins). The main
# route, which starts from the guides alone, closed in five passes in both
# runs. So the ECO destroys every signal wire and keeps the guides, which
# global routing has updated for the changed nets, as the main route had
# them.
global_route -end_incremental
set destroyed 0
if {[llength $touched]} {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
  set destroyed [destroy_wires $names]
  puts "ECO: [llength $touched] nets changed; routing the die again from its guides, $destroyed wires taken out"
  route
} else {
  puts "ECO: no net changed, so the router's wires stand"
}

# Fill the rows again and write the database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $results/5_4_eco.odb

# Extract and time the result
set after [extract_and_time $results/5_4_eco.odb after]
print_figures "before, round $round" [lindex $before 1]
print_figures "after, round $round" [lindex $after 1]
puts "ECO: $added cells added, $changed resized or moved, $removed removed, [llength $touched] nets changed, $destroyed wires routed anew"

# Ask for another round while hold at either corner is under its margin
set hold_worst [tcl::mathfunc::min {*}[lmap values [dict values [lindex $after 1]] {lindex $values 2}]]
file delete $results/5_4_eco.again
if {$hold_worst < $hold_margin} {
  puts [format "ECO: worst hold %.1f ps after round %d, under the %d ps margin" $hold_worst $round $hold_margin]
  set channel [open $results/5_4_eco.again w]
  puts $channel $hold_worst
  close $channel
} else {
  puts [format "ECO: worst hold %.1f ps after round %d, within the %d ps margin" $hold_worst $round $hold_margin]
}
