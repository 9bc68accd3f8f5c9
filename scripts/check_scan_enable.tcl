# Scan enable timing in scan shift

proc fail {message} {
  puts "check_scan_enable: $message"
  puts "CHECK FAIL check_scan_enable"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc measure {} {
  set check check_scan_enable
  set start [clock seconds]

  # Pick the corner
  set project [file dirname [file dirname [file normalize [info script]]]]
  set corner [env_or SCAN_EN_CORNER SS]
  if {![dict exists {SS ss FF ff} $corner]} {
    fail "SCAN_EN_CORNER is '$corner', not SS or FF"
  }
  if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
  }

  # Read the cell and SRAM views of the corner
  # Use the views' reader, which drops the condition on the clock gates'
  # enabled falling arc. The shift constraints measure the mean clock arrival
  # while scan_en is still held high, and the kit's arc would then stop the
  # clock at every gate. The edited copies go to work/ under SCAN_EN_WORK.
  set work [env_or SCAN_EN_WORK $project/build/scan_enable]
  file mkdir $work/work
  set ::env(VIEWS_DIR) $work
  suppress_msg 1212
  source $project/flow/views_libraries.tcl
  if {[catch {read_corner_libraries [dict get {SS ss FF ff} $corner]} count]} {
    fail "can't read the $corner libraries: $count"
  }
  puts "$check: $corner corner, read $count Liberty files"

  # Read the database and its parasitics
  set results [env_or SCAN_EN_RESULTS $project/build/flow/results/asap7/azolla_pcu/base]
  set database [env_or SCAN_EN_ODB $results/6_final.odb]
  set spef [env_or SCAN_EN_SPEF $results/6_final.spef]
  foreach path [list $database $spef] {
    if {![file isfile $path]} {
      fail "$path does not exist"
    }
  }
  puts "$check: reading $database"
  if {[catch {read_db $database} message]} {
    fail "can't read $database: $message"
  }
  puts "$check: reading parasitics from $spef"
  if {[catch {read_spef $spef} message]} {
    fail "can't read $spef: $message"
  }

  # Read the shift constraints
  # Mark the trees as built, so that the port delays count from the mean
  # clock arrival as in sign-off and not from the ideal edge.
  set sdc [env_or SCAN_EN_SDC $project/constraints/azolla_pcu_shift.sdc]
  puts "$check: reading $sdc"
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc} message]} {
    fail "can't read $sdc: $message"
  }
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set_cmd_units -time ps

  # Free scan_en
  set port [get_ports -quiet scan_en]
  if {![llength $port]} {
    fail "the design has no port scan_en"
  }
  unset_case_analysis $port
  set value [sta::pin_sim_logic_value [sta::get_port_pin_error port scan_en]]
  if {$value in {0 1}} {
    fail "scan_en is still held at $value"
  }
  puts "$check: case analysis on scan_en lifted"

  # Collect the SE pins by kind
  set flop_pins {}
  set gate_pins {}
  foreach pin [get_pins -quiet */SE] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $reference]} {
      lappend gate_pins $pin
    } elseif {[string match SDF* $reference]} {
      lappend flop_pins $pin
    } else {
      fail "[get_full_name $pin] is on $reference, neither a scan flop nor a clock gate"
    }
  }
  puts "$check: [llength $flop_pins] scan flop SE pins, [llength $gate_pins] clock gate SE pins"
  if {![llength $flop_pins] || ![llength $gate_pins]} {
    fail "found no scan flop or no clock gate to time"
  }
  set pins [concat $flop_pins $gate_pins]

  # Trace the scan enable tree
  set reached {}
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    dict set reached [get_full_name $pin] 1
  }
  set missed [lmap pin $pins {
    if {[dict exists $reached [get_full_name $pin]]} continue
    get_full_name $pin
  }]
  puts "$check: scan_en reaches [dict size $reached] endpoints, [expr {[llength $pins] - [llength $missed]}] of them SE pins"
  if {[llength $missed]} {
    fail "[llength $missed] SE pins are not reached from scan_en, such as [lindex $missed 0]"
  }
  set sources [lmap pin [get_fanin -to $pins -startpoints_only -flat] { get_full_name $pin }]
  if {$sources ne "scan_en"} {
    fail "the SE pins are driven from [llength $sources] startpoints, not from scan_en alone: [join [lrange $sources 0 4] {, }]"
  }

  # Refuse a tree without parasitics
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  foreach line [split $annotation \n] {
    dict set unannotated [string map {\\ {}} [string trim $line]] 1
  }
  set drivers [list scan_en]
  foreach pin [get_fanout -from $port -flat] {
    if {[sta::object_type $pin] eq "Pin" && [get_property $pin direction] eq "output"} {
      lappend drivers [string map {\\ {}} [get_full_name $pin]]
    }
  }
  set bare [lmap name $drivers {
    if {![dict exists $unannotated $name]} continue
    set name
  }]
  puts "$check: [llength $drivers] nets in the scan enable tree, [llength $bare] without parasitics"
  if {[llength $bare]} {
    fail "scan enable tree nets without parasitics, such as the one driven by [lindex $bare 0]"
  }

  # Time scan_en to every SE pin, latest and earliest
  set failures 0
  foreach {side check_name extreme} {max setup latest min hold earliest} {
    set ends [find_timing_paths -from $port -to $pins -path_delay $side \
      -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1]
    set timed {}
    set worst ""
    set extreme_end ""
    foreach end $ends {
      dict set timed [get_full_name [$end pin]] 1
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
      set arrival [$end data_arrival_time]
      if {$extreme_end eq ""
          || ($side eq "max" && $arrival > [$extreme_end data_arrival_time])
          || ($side eq "min" && $arrival < [$extreme_end data_arrival_time])} {
        set extreme_end $end
      }
    }
    set untimed [lmap pin $pins {
      if {[dict exists $timed [get_full_name $pin]]} continue
      get_full_name $pin
    }]
    set flops_timed [llength [lmap pin $flop_pins { if {![dict exists $timed [get_full_name $pin]]} continue; set pin }]]
    set gates_timed [llength [lmap pin $gate_pins { if {![dict exists $timed [get_full_name $pin]]} continue; set pin }]]
    puts "$check: $corner $check_name: $flops_timed of [llength $flop_pins] scan flop and $gates_timed of [llength $gate_pins] clock gate SE pins timed"
    if {[llength $untimed]} {
      puts "$check: [llength $untimed] SE pins have no $check_name check from scan_en, such as [lindex $untimed 0]"
      incr failures
      continue
    }

    # Split the extreme arrival into the port's and the tree's share
    # The port's arrival holds the input delay and the clock latency of the
    # reference register that the constraints chose.
    set points [get_property $extreme_end points]
    set port_arrival [get_property [lindex $points 0] arrival]
    set arrival [ps [$extreme_end data_arrival_time]]
    set required [ps [$extreme_end data_required_time]]
    puts "$check: $corner $extreme arrival $arrival ps at [get_full_name [$extreme_end pin]], required [expr {$side eq "max" ? "by" : "after"}] $required ps"
    set tree [format %.1f [expr {$arrival - $port_arrival}]]
    set budget [format %.1f [expr {$required - $port_arrival}]]
    puts -nonewline "$check: $corner scan_en leaves its port at [format %.1f $port_arrival] ps, and the tree to that pin takes $tree ps"
    if {$side eq "max"} {
      puts " of the $budget ps allowed"
    } else {
      puts ", against at least $budget ps needed"
    }
    set slack [ps [$worst slack]]
    puts "$check: $corner worst $check_name slack $slack ps at [get_full_name [$worst pin]]"
    if {$slack < 0.0} {
      puts "$check: scan_en misses $check_name at the $corner corner"
      incr failures
    }
  }

  # Show the worst paths
  report_checks -from $port -to $pins -path_delay min_max -digits 1

  # Give the verdict
  puts "$check: $corner checked in [expr {[clock seconds] - $start}] s"
  if {$failures} {
    puts "CHECK FAIL $check"
    exit 1
  }
  puts "$check: scan_en meets setup and hold at every SE pin in shift at the $corner corner"
  puts "CHECK PASS $check"
  exit 0
}

# Report an unexpected Tcl error as a failed check
if {[catch measure message]} {
  fail "stopped on an error: $message"
}
