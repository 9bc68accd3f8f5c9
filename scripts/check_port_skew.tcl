# Port register clock arrival

proc fail {message} {
  puts "check_port_skew: $message"
  puts "CHECK FAIL check_port_skew"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc measure {} {
  set check check_port_skew
  set skew_limit 30.0

  # Pick the corner
  set project [file dirname [file dirname [file normalize [info script]]]]
  set corner [env_or SKEW_CORNER slow]
  if {$corner eq "slow"} {
    set lib_corner SS
  } elseif {$corner eq "fast"} {
    set lib_corner FF
  } else {
    fail "SKEW_CORNER is '$corner', not slow or fast"
  }
  if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
  }

  # Read the cell and SRAM views of the corner
  # The SRAMs have a typical view only, and it is read at both corners.
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach flavour {LVT RVT SLVT} {
      set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${lib_corner}_nldm_*.lib*]]
      if {![llength $found]} {
        fail "no $lib_corner Liberty for $group $flavour in $lib_dir"
      }
      lappend libraries [lindex $found 0]
    }
  }
  foreach macro {fakeram7_64x256 fakeram7_256x34 fakeram_256x64} {
    lappend libraries $lib_dir/$macro.lib
  }
  puts "$check: reading [llength $libraries] Liberty files at $lib_corner"

  # Silence the kit's known warning on timing groups of output pins
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach path $libraries {
    if {[catch {read_liberty $path} message]} {
      fail "can't read $path: $message"
    }
  }

  # Read the database
  set database [env_or SKEW_ODB $project/build/flow/results/asap7/azolla_pcu/base/6_final.odb]
  puts "$check: reading $database"
  if {![file isfile $database]} {
    fail "$database does not exist"
  }
  if {[catch {read_db $database} message]} {
    fail "can't read $database: $message"
  }
  set block [ord::get_db_block]

  # Refuse ideal clocks
  # A tree counts as built when its clock port drives buffers or inverters
  # alone.
  foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "clock port $port is missing or unconnected"
    }
    set direct {}
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
        lappend direct [[$iterm getInst] getName]
      }
    }
    if {[llength $direct]} {
      fail "$port drives [llength $direct] registers or clock gates directly, so its tree is not built and its clocks are ideal"
    }
  }
  puts "$check: clock trees of clk and ring_clk are built"

  # Read the functional constraints and the parasitics
  set sdc [env_or SKEW_SDC $project/constraints/azolla_pcu_func.sdc]
  puts "$check: reading $sdc"
  if {[catch {read_sdc $sdc} message]} {
    fail "can't read $sdc: $message"
  }
  set spef [env_or SKEW_SPEF ""]
  if {$spef ne ""} {
    puts "$check: reading parasitics from $spef"
    if {[catch {read_spef $spef} message]} {
      fail "can't read $spef: $message"
    }
  } else {
    puts "$check: no SPEF given, so wire parasitics are estimated from placement"
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  }
  set_propagated_clock [all_clocks]

  # Average each register's early and late rising arrival
  set latency {}
  set clock_of {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "no arrival at [get_full_name $pin]"
    }
    dict set latency [get_full_name $cell] [expr {($early + $late) / 2.0}]
    dict set clock_of [get_full_name $cell] [get_full_name [lindex $clocks 0]]
  }
  puts "$check: [dict size $latency] registers with a clock"

  # Find the port registers edge by edge
  # Scan ports carry data only in the shift mode at 10 ns, so they are left
  # out with the clock and reset ports.
  puts "$check: clock, reset and scan ports left out"
  set edges {
    west {pt_* hdr_*}
    north {st_*}
    east {rec_*}
    south {ring_in_* ring_out_* ring_node_id*}
  }
  set port_registers {}
  dict for {edge patterns} $edges {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
      fail "no port on the $edge edge matches $patterns"
    }
    set found {}
    foreach port $ports {
      set name [get_full_name $port]
      if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
      } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
      }
      set count 0
      foreach pin $pins {
        if {[sta::object_type $pin] ne "Pin"} {
          continue
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $latency $cell]} {
          dict set found $cell 1
          incr count
        }
      }
      if {$count == 0} {
        fail "port $name reaches no register"
      }
    }
    puts "$check: $edge edge: [llength $ports] ports, [dict size $found] registers"
    foreach cell [dict keys $found] {
      dict set port_registers $cell 1
    }
  }

  # Report latency and skew by clock
  set failures 0
  puts "$check: corner $corner, latencies in ps"
  puts [format "%s: %-9s %-5s %9s %8s %8s %8s %9s" $check clock group registers mean min max "from mean"]
  foreach clock [lsort -unique [dict values $clock_of]] {
    foreach group {all port} {
      set values {}
      set members {}
      dict for {cell value} $latency {
        if {[dict get $clock_of $cell] ne $clock} {
          continue
        }
        if {$group eq "port" && ![dict exists $port_registers $cell]} {
          continue
        }
        lappend values $value
        lappend members $cell
      }
      if {![llength $values]} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set spread [expr {max($high - $mean, $mean - $low)}]
      puts [format "%s: %-9s %-5s %9d %8.1f %8.1f %8.1f %9s" $check $clock $group [llength $values] $mean $low $high \
        [expr {$group eq "port" ? [format %.1f $spread] : ""}]]
      if {$high <= 0.0} {
        fail "every $clock register arrives at 0 ps, so the clock is ideal"
      }
      if {$group ne "port"} {
        continue
      }

      # Hold the port registers to the skew limit
      set farthest [lindex $members 0]
      foreach cell $members {
        if {abs([dict get $latency $cell] - $mean) > abs([dict get $latency $farthest] - $mean)} {
          set farthest $cell
        }
      }
      set port_farthest($clock) [format "%s at %.1f ps" $farthest [dict get $latency $farthest]]
      if {$spread > $skew_limit} {
        puts "$check: $clock port registers lie up to [format %.1f $spread] ps from their mean, over $skew_limit ps"
        incr failures
      }
    }
  }

  # Name the farthest register of each clock
  foreach clock [lsort [array names port_farthest]] {
    puts "$check: $clock port register farthest from the mean: $port_farthest($clock)"
  }

  # Give the verdict
  if {$failures} {
    puts "CHECK FAIL $check"
    exit 1
  }
  puts "$check: every port register lies within $skew_limit ps of its clock's mean at the $corner corner"
  puts "CHECK PASS $check"
  exit 0
}

# Report an unexpected Tcl error as a failed check
if {[catch measure message]} {
  fail "stopped on an error: $message"
}
