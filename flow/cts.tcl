# Clock tree preparation

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Buffer every data port that reaches logic directly. Scan stitching joins
# the chain ends to their ports after placement has buffered the ports, so
# most scan ports are bare until here.
set buffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in {clk ring_clk}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  lassign [$port getFirstPinLocation] placed x y
  set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  set name port_buffer_[regsub -all {\W} [$port getName] _]
  if {[$port getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
      -location $location -buffer_name $name
  } else {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
      -load_pins [get_ports [$port getName]] -location $location -buffer_name $name
  }
  incr buffered
}
puts "Clock tree: $buffered bare ports buffered"

# Take the SRAM clock pins off the tree. The tree builder would put the eight
# SRAMs on a macro tree of their own, clocked well apart from their registers,
# so post_cts.tcl hangs them on the register tree once it is built.
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 931 "[$inst getName] has no clock net"
  }
  dict set ::sram_clock_nets [$inst getName] [$net getName]
  $clock_pin disconnect
}
puts "Clock tree: [dict size $::sram_clock_nets] SRAM clock pins taken off the tree"
if {[dict size $::sram_clock_nets] != 8} {
  utl::error FLW 932 "expected 8 SRAMs, found [dict size $::sram_clock_nets]"
}

# Estimate clock wires with M5's resistance and capacitance, as the tree is
# routed on M4 to M7. The platform's clock estimate of 51 ohm/um is more than
# twice that, and it would make the tree deeper than the routed one needs.
set_wire_rc -clock -layer M5

source $::env(FLOW_DIR)/repair.tcl
