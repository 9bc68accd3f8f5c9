# Abstract check

set lef $::env(VIEWS_LEF)
set failures {}

# Planned edge of each port group, and the pin layers of each edge
set planned {
  {^(pt|hdr)_} west
  {^st_} north
  {^rec_} east
  {^(ring_|clk$|rst|scan_)} south
}
set edge_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
puts "views_check_lef: reading $lef"
read_lef $lef
set master [[ord::get_db] findMaster azolla_pcu]
if {$master eq "NULL"} {
  puts "views_check_lef: $lef has no macro azolla_pcu"
  puts "views_check_lef: FAIL"
  exit 1
}
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "views_check_lef: macro azolla_pcu, class %s, %.3f x %.3f um" \
  [$master getType] [expr {double($width) / $micron}] [expr {double($height) / $micron}]]

# Find the edge of each signal pin
set by_edge {}
set supplies {}
set signals 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set edges {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lappend layers [$layer getName]
      if {[$box xMin] == 0} {
        lappend edges west
      }
      if {[$box xMax] == $width} {
        lappend edges east
      }
      if {[$box yMin] == 0} {
        lappend edges south
      }
      if {[$box yMax] == $height} {
        lappend edges north
      }
    }
  }
  set layers [lsort -unique $layers]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name "[$mterm getSigType] on [join $layers {, }]"
    if {$layers ne "M9"} {
      lappend failures "supply pin $name is on [join $layers {, }], not M9 alone"
    }
    continue
  }
  incr signals
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1} {
    lappend failures "signal pin $name touches [llength $edges] edges of the outline"
    continue
  }
  set edge [lindex $edges 0]
  set expected ""
  foreach {pattern group_edge} $planned {
    if {[regexp $pattern $name]} {
      set expected $group_edge
      break
    }
  }
  if {$expected ne $edge} {
    lappend failures "signal pin $name is on the $edge edge, not the planned [expr {$expected eq {} ? {none} : $expected}]"
  }
  foreach layer $layers {
    if {$layer ni [dict get $edge_layers $edge]} {
      lappend failures "signal pin $name is on $layer, which is no pin layer of the $edge edge"
    }
  }
  dict update by_edge $edge entry {
    dict incr entry [string tolower [$mterm getIoType]]
    foreach layer $layers {
      dict set entry layers $layer 1
    }
  }
}

# Report pins by edge
puts "views_check_lef: $signals signal pins"
puts [format "views_check_lef: %-6s %6s %7s %s" edge inputs outputs layers]
foreach edge {west north east south} {
  if {![dict exists $by_edge $edge]} {
    puts [format "views_check_lef: %-6s %6d %7d" $edge 0 0]
    continue
  }
  set entry [dict get $by_edge $edge]
  foreach direction {input output} {
    set $direction [expr {[dict exists $entry $direction] ? [dict get $entry $direction] : 0}]
  }
  puts [format "views_check_lef: %-6s %6d %7d %s" $edge $input $output [join [lsort [dict keys [dict get $entry layers]]] {, }]]
}

# Require both supply pins
foreach supply {VDD VSS} {
  if {![dict exists $supplies $supply]} {
    lappend failures "no supply pin $supply"
  } else {
    puts "views_check_lef: supply pin $supply, [dict get $supplies $supply]"
  }
}

# Require the whole outline blocked on M1 to M7
set blocked {}
set whole {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  set name [$layer getName]
  dict incr blocked $name
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    dict set whole $name 1
  }
}
foreach level {1 2 3 4 5 6 7} {
  if {![dict exists $whole M$level]} {
    lappend failures "M$level is not blocked over the whole outline"
  }
}
dict for {name count} $blocked {
  puts "views_check_lef: $name obstructions, $count shapes"
}

foreach failure $failures {
  puts "views_check_lef: $failure"
}
if {[llength $failures]} {
  puts "views_check_lef: FAIL"
  exit 1
}
puts "views_check_lef: PASS"
