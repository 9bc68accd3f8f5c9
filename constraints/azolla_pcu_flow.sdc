# Azolla-PCU flow constraints

# Source the functional constraints from the checkout, because the flow reads
# this file from a copy in its results folder
source $::env(PROJECT_DIR)/constraints/azolla_pcu_func.sdc

# Free scan_en, so that every clock gate passes its clock and placement and
# repair see the scan shift paths at the functional clock too
unset_case_analysis [get_ports scan_en]

# Give scan_en four clk cycles. Both sign-off modes hold it constant, and the
# tester lets it settle over several shift cycles.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]

# Move the crossing bounds from the named registers to the clocks. The scan
# swap recreates every flop, and STA then keeps the register exceptions with
# empty lists, which write_sdc writes out as lines that no later stage reads.
foreach {from to} [list $write_gray $write_sync $read_gray $read_sync $storage [get_clocks clk] $fifo_release $release_sync $commit_pending $commit_sync] {
  unset_path_exceptions -from $from -to $to
  unset_path_exceptions -hold -from $from -to $to
}

# Bound every path between the two clocks to 1 ns, as the functional
# constraints bound each crossing
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold between the clocks, as they are asynchronous
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Give scan_en to the ring_clk flops the four clk cycles that it has to the
# clk flops. The 1 ns bound between the clocks would otherwise take it, and
# once the port delays count from the mean clk arrival it leaves about 100 ps
# for the scan enable tree. Both sign-off modes hold scan_en constant.
set_max_delay 4000 -from [get_ports scan_en] -to [get_clocks ring_clk]
