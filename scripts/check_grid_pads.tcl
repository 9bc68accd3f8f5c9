# Power grid via pads

# Open the database
set database [expr {[info exists ::env(GRID_DB)] ? $::env(GRID_DB) : ""}]
if {$database eq "" || ![file readable $database]} {
  puts "check_grid_pads: no database '$database'"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Set the pad limits (M4.W.2 to M7.W.2)
# Every pad that the grid's via stacks leave on M4 to M7 is held to the
# largest width across its layer's direction, in nm, measured along the axis
# given. The kit's deck checks only a sample of windows, and a pad that breaks
# these rules repeats at every strap crossing of its kind.
set limits {M4 {480 y} M5 {480 x} M6 {640 y} M7 {640 x}}

# Measure the via pads of both supply nets
set counts {}
set failures {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "check_grid_pads: no net $net_name"
    exit 1
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {![dict exists $limits $layer]} {
          continue
        }
        lassign [dict get $limits $layer] limit axis
        set extent [expr {$axis eq "y" ? [$box yMax] - [$box yMin] : [$box xMax] - [$box xMin]}]
        set extent_nm [expr {1000.0 * $extent / $micron}]
        dict incr counts $layer
        if {$extent_nm > $limit} {
          lappend failures [format "%s pad %.0f nm at (%.3f, %.3f) um on %s" $layer $extent_nm \
            [expr {double($x) / $micron}] [expr {double($y) / $micron}] $net_name]
        }
      }
    }
  }
}

# Report the pads by layer
dict for {layer count} $counts {
  puts "check_grid_pads: $count via pads on $layer"
}

# Give the verdict
if {![dict size $counts]} {
  puts "check_grid_pads: FAIL, the grid has no via pads on M4 to M7"
  exit 1
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 9] {
    puts "  $failure"
  }
  puts "check_grid_pads: FAIL, [llength $failures] via pads are wider than their layer allows"
  exit 1
}
puts "check_grid_pads: PASS, every via pad on M4 to M7 is within its layer's width"
