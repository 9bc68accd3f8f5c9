# Clock arrival for the hand-off constraints

set start [clock seconds]
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source [file dirname [info script]]/views_libraries.tcl
puts "views_arrival: $mode mode, $corner corner, read [read_corner_libraries $corner] Liberty files"

puts "views_arrival: reading $::env(VIEWS_DB)"
read_db $::env(VIEWS_DB)
read_spef $views/azolla_pcu_$corner.spef

# Read the mode's own constraints with the tree built, as sign-off does
set sdc $::env(VIEWS_SDC)
puts "views_arrival: reading $sdc"
set ::clock_tree_built 1
read_sdc $sdc

# Find the register that each port budget counts from and its early and late
# clock arrival, which the timer takes for -min and -max budgets
set arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4} {
    puts "views_arrival: $name has no reference register: $words"
    exit 1
  }
  set pin [lindex $words 3]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set mean [mean_clock_arrival $name]
  dict set arrivals $name [list $early $late]
  puts [format "views_arrival: %-8s mean %.3f ps, early %.3f and late %.3f ps at %s" \
    $name $mean $early $late [get_full_name $pin]]
}

set file [open $views/work/arrival_${mode}_$corner.txt w]
puts $file $arrivals
close $file
puts "views_arrival: $mode $corner done in [expr {[clock seconds] - $start}] s"
