# Stage reports

# Report setup and hold at both corners, cell area and the Vt mix
proc report_stage {stage} {
  puts "$stage: timing (ps)"
  puts [format "  %-6s %9s %11s %9s %11s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "  %-6s %9.1f %11.1f %9.1f %11.1f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }

  # Count standard cells, leaving out taps, fill and decap
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set buffers 0
  array set by_vt {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[string match BUF* $name]} {
      incr buffers
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      incr by_vt($vt)
    }
  }
  puts "$stage: cells"
  puts [format "  %d standard cells, %.1f um2, %d buffers" $cells $area $buffers]
  puts [format "  LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
    [expr {100.0 * $by_vt(L) / $cells}] [expr {100.0 * $by_vt(R) / $cells}] [expr {100.0 * $by_vt(SL) / $cells}]]
}

# Map each register at a data port to its edge of the die
proc port_register_edges {} {
  set edges {
    west  {pt_* hdr_*}
    north {st_*}
    east  {rec_*}
    south {ring_in_* ring_out_* ring_node_id* scan_in* scan_out*}
  }
  set edge_of {}
  dict for {edge patterns} $edges {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    set cells {}
    if {[llength $inputs]} {
      lappend cells {*}[get_fanout -from $inputs -flat -endpoints_only -only_cells]
    }
    if {[llength $outputs]} {
      lappend cells {*}[get_fanin -to $outputs -flat -startpoints_only -only_cells]
    }
    foreach cell $cells {
      dict set edge_of [get_full_name $cell] $edge
    }
  }
  return $edge_of
}

# List the register clock pins of a clock, leaving out clock gates and SRAMs
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![regexp {^(ICG|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Find the nominal clock arrival at a register clock pin, midway between the
# early and late arrival of its rising edge at one corner
proc clock_pin_arrival {pin corner} {
  utl::redirectStringBegin
  sta::report_arrival -scene $corner $pin
  set text [utl::redirectStringEnd]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 941 "no rising clock arrival at [get_full_name $pin] in: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# Find the arrival at each pin and their mean
proc clock_arrivals {pins corner} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [clock_pin_arrival $pin $corner]
  }
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $arrivals]
}

# Report insertion delay and skew of each clock, and how far the registers at
# each edge's ports arrive from the mean of all registers of their clock
proc report_clock_arrival {stage} {
  set edge_of [port_register_edges]
  set limit 30.0
  set worst 0.0
  foreach clock {clk ring_clk} {
    set pins [register_clock_pins $clock]
    foreach corner {slow fast} {
      lassign [clock_arrivals $pins $corner] mean arrivals
      puts [format "%s: %s at %s, %d registers, insertion %.1f to %.1f ps, mean %.1f ps" \
        $stage $clock $corner [llength $pins] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]

      # Gather each edge's offsets from the mean
      set offsets {}
      foreach pin $pins arrival $arrivals {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $edge_of $name]} {
          dict lappend offsets [dict get $edge_of $name] [list [expr {$arrival - $mean}] $name]
        }
      }
      dict for {edge entries} $offsets {
        set sorted [lsort -real -index 0 $entries]
        set low [lindex $sorted 0]
        set high [lindex $sorted end]
        puts [format "  %-5s %4d port registers, %+6.1f to %+6.1f ps from the mean" \
          $edge [llength $entries] [lindex $low 0] [lindex $high 0]]
        foreach entry [list $low $high] {
          if {abs([lindex $entry 0]) > $limit} {
            puts [format "        %+6.1f ps  %s" {*}$entry]
          }
          set worst [expr {max($worst, abs([lindex $entry 0]))}]
        }
      }
    }
  }
  puts [format "%s: port registers at most %.1f ps from their clock's mean (limit %.0f ps)" $stage $worst $limit]
  report_clock_skew -setup
  report_clock_skew -hold
}

# Report the worst setup and hold endpoints at both corners
proc report_worst_paths {stage count} {
  foreach delay {max min} check {setup hold} {
    foreach corner {slow fast} {
      puts "$stage: $count worst $check endpoints at $corner"
      puts [format "  %9s %5s  %-50s %s" slack depth startpoint endpoint]
      set path_ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
      foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
        set depth 0
        foreach point [lrange [get_property $path_end points] 1 end-1] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr depth
          }
        }
        puts [format "  %9.1f %5d  %-50s %s" [get_property $path_end slack] $depth \
          [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
      }
    }
  }
}

# Sum the hold shortfall against a margin at the fast corner by the kind of
# endpoint: SRAM inputs, scan inputs and other data inputs
proc report_hold_shortfall {stage margin} {
  set counts [dict create sram 0 scan 0 data 0]
  set shortfall [dict create sram 0.0 scan 0.0 data 0.0]
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path_end endpoint]
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set kind sram
    } elseif {[get_property $pin lib_pin_name] eq "SI"} {
      set kind scan
    } else {
      set kind data
    }
    dict incr counts $kind
    dict set shortfall $kind [expr {[dict get $shortfall $kind] + $margin - [get_property $path_end slack]}]
  }
  puts "$stage: hold shortfall at FF against a $margin ps margin"
  foreach kind {sram scan data} {
    puts [format "  %-5s %6d pins %8.1f ns" $kind [dict get $counts $kind] [expr {[dict get $shortfall $kind] / 1000.0}]]
  }
}

# Measure an SRAM's clock arrival at both corners, and the worst setup and
# hold slack over both corners at its inputs and on its read paths
proc sram_figures {sram_name} {
  set sram [[ord::get_db_block] findInst $sram_name]
  set clock_pin [sta::find_pin "$sram_name/clk"]
  set figures [dict create \
    clock_ss [clock_pin_arrival $clock_pin slow] clock_ff [clock_pin_arrival $clock_pin fast] \
    input_setup 1e9 input_hold 1e9 read_setup 1e9 read_hold 1e9]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name eq "clk"} {
      continue
    }
    set pin [sta::find_pin "$sram_name/$name"]
    set prefix [expr {[$iterm isInputSignal] ? "input" : "read"}]
    dict set figures ${prefix}_setup [expr {min([dict get $figures ${prefix}_setup], [get_property $pin slack_max])}]
    dict set figures ${prefix}_hold [expr {min([dict get $figures ${prefix}_hold], [get_property $pin slack_min])}]
  }
  return $figures
}

proc report_sram_figures {title} {
  puts "$title (ps)"
  puts [format "  %-34s %8s %8s %11s %10s %10s %9s" SRAM "clock SS" "clock FF" \
    "input setup" "input hold" "read setup" "read hold"]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set sram_name [$inst getName]
    set figures [sram_figures $sram_name]
    puts [format "  %-34s %8.1f %8.1f %11.1f %10.1f %10.1f %9.1f" $sram_name \
      {*}[lmap key {clock_ss clock_ff input_setup input_hold read_setup read_hold} {dict get $figures $key}]]
  }
}
