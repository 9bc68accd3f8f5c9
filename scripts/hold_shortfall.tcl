# Hold shortfall before repair

# Run through the flow's 'run' target, which loads the platform and corners:
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
#     run RUN_SCRIPT=$PWD/scripts/hold_shortfall.tcl
# It reads the tree stage's database, takes out the cells that hold repair
# added, and reports what hold repair had to mend, by kind of endpoint, by
# kind of scan link and at each SRAM.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PROJECT_DIR)/flow/stage_report.tcl
set block [ord::get_db_block]
set margin $::env(HOLD_SLACK_MARGIN)

# Remove the hold repair cells
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_cells [$inst getName]
  }
}
puts "hold_shortfall: removing [llength $hold_cells] hold repair cells"
if {[llength $hold_cells]} {
  remove_buffers {*}[get_cells $hold_cells]
}
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_hold_shortfall "hold_shortfall" $margin

# Find a clock pin's leaf net and its clock gate, or the port for an ungated flop
proc clock_branch {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set leaf [$net getName]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list $leaf [$net getName]]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      return [list $leaf [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Classify every chain link by the clock path that its two flops share
set chains [open $::env(RESULTS_DIR)/scan_chains.txt]
set links [dict create leaf {0 0 0.0} branch {0 0 0.0} crossing {0 0 0.0}]
set launch ""
while {[gets $chains line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line chain position domain capture
  if {$position == 0} {
    set launch $capture
    continue
  }
  lassign [clock_branch [sta::find_pin "$launch/CLK"]] launch_leaf launch_branch
  lassign [clock_branch [sta::find_pin "$capture/CLK"]] capture_leaf capture_branch
  if {$launch_leaf eq $capture_leaf} {
    set kind leaf
  } elseif {$launch_branch eq $capture_branch} {
    set kind branch
  } else {
    set kind crossing
  }
  lassign [dict get $links $kind] count short shortfall
  set slack [get_property [sta::find_pin "$capture/SI"] slack_min]
  incr count
  if {$slack < $margin} {
    incr short
    set shortfall [expr {$shortfall + $margin - $slack}]
  }
  dict set links $kind [list $count $short $shortfall]
  set launch $capture
}
close $chains
puts "hold_shortfall: scan links by shared clock path"
puts [format "  %-8s %6s %12s %14s" link links "under margin" "shortfall (ns)"]
dict for {kind figures} $links {
  lassign $figures count short shortfall
  puts [format "  %-8s %6d %12d %14.1f" $kind $count $short [expr {$shortfall / 1000.0}]]
}

# Report each SRAM's clock and slacks
report_clock_arrival "hold_shortfall"
report_sram_figures "hold_shortfall: SRAMs"
