# Hold margin at the slow and fast corners

proc fail {message} {
  puts "check_hold_margin: $message"
  puts "CHECK FAIL check_hold_margin"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc measure {} {
  set check check_hold_margin

  # Hold inside the block reads 4 to 6 ps worse in flat timing at the top
  # (specification, Timing closure)
  set margin [env_or HOLD_MARGIN_PS 6.0]

  # Pick the corner and the mode
  set project [file dirname [file dirname [file normalize [info script]]]]
  set corner [env_or HOLD_CORNER slow]
  if {$corner eq "slow"} {
    set lib_corner SS
  } elseif {$corner eq "fast"} {
    set lib_corner FF
  } else {
    fail "HOLD_CORNER is '$corner', not slow or fast"
  }
  set mode [env_or HOLD_MODE func]
  if {$mode ni {func shift}} {
    fail "HOLD_MODE is '$mode', not func or shift"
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
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach path $libraries {
    if {[catch {read_liberty $path} message]} {
      fail "can't read $path: $message"
    }
  }

  # Read the database and its parasitics
  set database [env_or HOLD_ODB $project/build/flow/results/asap7/azolla_pcu/base/6_final.odb]
  set spef [env_or HOLD_SPEF $project/build/flow/results/asap7/azolla_pcu/base/6_final.spef]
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

  # Read the mode's constraints with the tree built, then the parasitics
  # again, because the SDC's port loads replace the annotated ones
  set ::clock_tree_built 1
  set sdc $project/constraints/azolla_pcu_$mode.sdc
  puts "$check: reading $sdc"
  if {[catch {read_sdc $sdc} message]} {
    fail "can't read $sdc: $message"
  }
  set_propagated_clock [all_clocks]
  read_spef $spef

  # Report the worst hold endpoints
  set slack [sta::worst_slack_cmd min]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    fail "no hold slack in $mode at $corner"
  }
  set slack_ps [sta::time_sta_ui $slack]
  puts "$check: $mode at $corner, five worst hold endpoints"
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
  puts [format "%s: %s at %s: worst hold slack %.1f ps, margin %.1f ps" $check $mode $corner $slack_ps $margin]
  if {$slack_ps < $margin} {
    puts "CHECK FAIL $check"
    exit 1
  }
  puts "CHECK PASS $check"
}

measure
