# SRAM clock arrival and path slacks at one corner
#
# Times the final database with its SPEF in the functional mode at one
# corner, in a session of its own, and gives for each SRAM its clock pin
# arrival and the worst setup and hold slack of its input pins and of its
# read paths (the paths that start at the SRAM's clock). The SRAM clock
# offset (specification, SRAM clock offset) moves these figures, and the
# run record of a release gives them at SS and FF. The check fails when a
# slack is negative, or when a figure can't be had.
#
# SRAM_PATHS_CORNER   SS or FF
# SRAM_PATHS_RESULTS  the flow's results folder (default build/flow/...)
# SRAM_PATHS_ODB, SRAM_PATHS_SPEF, SRAM_PATHS_SDC  override the inputs
#
# It reads extracted parasitics only: the placement estimate puts over
# 100 ps on the long wire from an SRAM's tap buffer to its clock buffer,
# which global route and extraction don't.

proc fail {message} {
  puts "sram_paths: $message"
  puts "CHECK FAIL sram_paths"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Smallest slack over a list of path ends, or an empty string for none
proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc measure {} {
  set check sram_paths

  # Pick the corner
  set project [file dirname [file dirname [file normalize [info script]]]]
  set corner [env_or SRAM_PATHS_CORNER SS]
  if {![dict exists {SS ss FF ff} $corner]} {
    fail "SRAM_PATHS_CORNER is '$corner', not SS or FF"
  }
  if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
  }

  # Read the kit's cells at the corner and the SRAMs' typical view
  set work [env_or SRAM_PATHS_WORK $project/build/sram_paths]
  file mkdir $work/work
  set ::env(VIEWS_DIR) $work
  suppress_msg 1212
  source $project/flow/views_libraries.tcl
  if {[catch {read_corner_libraries [dict get {SS ss FF ff} $corner]} count]} {
    fail "can't read the $corner libraries: $count"
  }
  puts "$check: $corner corner, read $count Liberty files"

  # Read the database, its parasitics and the functional constraints
  set results [env_or SRAM_PATHS_RESULTS $project/build/flow/results/asap7/azolla_pcu/base]
  set database [env_or SRAM_PATHS_ODB $results/6_final.odb]
  set spef [env_or SRAM_PATHS_SPEF $results/6_final.spef]
  set sdc [env_or SRAM_PATHS_SDC $project/constraints/azolla_pcu_func.sdc]
  foreach path [list $database $spef $sdc] {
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
  puts "$check: reading $sdc"
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc} message]} {
    fail "can't read $sdc: $message"
  }
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set_cmd_units -time ps

  # Time each SRAM
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams [$inst getName]
    }
  }
  if {[llength $srams] != 8} {
    fail "found [llength $srams] SRAMs, not 8"
  }
  puts "$check: $corner corner, func mode, slacks in ps"
  puts [format "%s: %-32s %8s %11s %10s %10s %9s" $check SRAM clock "input setup" "input hold" \
    "read setup" "read hold"]
  set failures 0
  foreach sram [lsort $srams] {
    set clock_pin [get_pins $sram/clk]
    set arrival [get_property $clock_pin arrival_max_rise]
    set inputs {}
    foreach pin [get_pins $sram/*] {
      if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne "$sram/clk"} {
        lappend inputs $pin
      }
    }
    set figures [list \
      [worst_slack [find_timing_paths -to $inputs -path_delay max -group_path_count 1000 -endpoint_path_count 1]] \
      [worst_slack [find_timing_paths -to $inputs -path_delay min -group_path_count 1000 -endpoint_path_count 1]] \
      [worst_slack [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1000 -endpoint_path_count 1]] \
      [worst_slack [find_timing_paths -from $clock_pin -path_delay min -group_path_count 1000 -endpoint_path_count 1]]]
    foreach value [list $arrival {*}$figures] {
      if {![string is double -strict $value]} {
        fail "$sram: a figure is missing (clock arrival, then input setup, input hold, read setup and read hold: $arrival $figures)"
      }
    }
    puts [format "%s: %-32s %8.1f %11.1f %10.1f %10.1f %9.1f" $check $sram \
      $arrival {*}$figures]
    foreach value $figures {
      if {$value < 0.0} {
        incr failures
      }
    }
  }

  # Give the verdict
  if {$failures} {
    puts "$check: $failures negative slacks at the $corner corner"
    puts "CHECK FAIL $check"
    exit 1
  }
  puts "$check: every SRAM path keeps setup and hold at the $corner corner"
  puts "CHECK PASS $check"
  exit 0
}

# Report an unexpected Tcl error as a failed check
if {[catch measure message]} {
  fail "stopped on an error: $message"
}
