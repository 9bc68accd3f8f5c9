# Netlist and parasitics check at one corner

set start [clock seconds]
set corner $::env(VIEWS_CORNER)
set failures {}

# Silence the kit's known warning on timing groups of output pins
suppress_msg 1212
source [file dirname [info script]]/views_libraries.tcl
puts "views_check_netlist: $corner corner, read [read_corner_libraries $corner] Liberty files"

# Link the netlist with the kit
set netlist $::env(VIEWS_NETLIST)
puts "views_check_netlist: reading $netlist"
read_verilog $netlist
link_design azolla_pcu
set instances 0
set unlinked {}
set physical_only {}
foreach inst [get_cells *] {
  incr instances
  set reference [get_property $inst ref_name]
  if {[get_property $inst liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $inst] ($reference)"
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $reference]} {
    lappend physical_only [get_full_name $inst]
  }
}
puts "views_check_netlist: $instances instances, [llength $unlinked] without a Liberty cell, [llength $physical_only] taps, fill or decap"
if {[llength $unlinked]} {
  lappend failures "instances without a Liberty cell: [join [lrange $unlinked 0 9] {, }]"
}
if {[llength $physical_only]} {
  lappend failures "physical-only instances in the netlist: [join [lrange $physical_only 0 9] {, }]"
}

# Read the parasitics back. A driver with no load, such as the tree
# builder's dummy loads and unused SRAM outputs, has no wire to annotate, so
# it is counted apart.
set spef $::env(VIEWS_SPEF)
puts "views_check_netlist: reading $spef"
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  lappend failures "unparsed annotation report: $annotation"
} else {
  set loaded {}
  set unloaded 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    if {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      lappend failures "unannotated driver $name is neither a pin nor a port"
      continue
    }
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$loads > 0} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  if {[llength $loaded] + $unloaded != $listed} {
    lappend failures "read [expr {[llength $loaded] + $unloaded}] of the $listed unannotated drivers listed"
  }
  puts "views_check_netlist: [llength $loaded] unannotated and $partial partially annotated nets, $unloaded drivers without a load"
  if {[llength $loaded] || $partial} {
    lappend failures "[llength $loaded] unannotated nets ([join [lrange $loaded 0 9] {, }]) and $partial partially annotated"
  }
}

foreach failure $failures {
  puts "views_check_netlist: $failure"
}
puts "views_check_netlist: $corner checked in [expr {[clock seconds] - $start}] s"
if {[llength $failures]} {
  puts "views_check_netlist: FAIL"
  exit 1
}
puts "views_check_netlist: PASS"
