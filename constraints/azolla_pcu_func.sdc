# Azolla-PCU functional mode

source /opt/signoff/sdc.tcl

# Clocks (times in ps and loads in fF, as in the ASAP7 Liberty files)
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en low, so that every scan flop captures D and every clock gate
# follows its functional enable
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Double the margin on the SRAMs, because their Liberty is typical only
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x34 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Design rules
set_max_fanout 24 [current_design]

# Drive every input from a BUFx4, the size of a neighbouring block's port
# buffer, and load every output with 4 fF, that block's input buffer and about
# 20 um of top-level wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the clock's registers,
# the SRAMs left out
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Point and header streams, west edge
set west_inputs [get_ports -filter {direction == input} {pt_* hdr_*}]
set west_outputs [get_ports -filter {direction == output} {pt_* hdr_*}]
set_input_delay {*}$outside -max 500 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 500 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# Cull status, north edge
set_output_delay {*}$outside -max 400 [get_ports st_*]
set_output_delay {*}$outside -min 0 [get_ports st_*]

# Record port, east edge
set east_inputs [get_ports -filter {direction == input} rec_*]
set east_outputs [get_ports -filter {direction == output} rec_*]
set_input_delay {*}$outside -max 650 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 650 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# Register ring, south edge
set ring_inputs [get_ports {ring_in_* ring_node_id*}]
set_input_delay {*}$ring_outside -max 1600 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 1600 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Scan ports, south edge. Chain 0 is in the ring_clk domain and chains 1 to 31
# in the clk domain. Scan data moves only in the shift mode, so each port gets
# the west edge's 500 ps here.
set clk_chains {}
for {set chain 1} {$chain <= 31} {incr chain} {
  lappend clk_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set clk_scan_inputs [get_ports -filter {direction == input} $clk_chains]
set clk_scan_outputs [get_ports -filter {direction == output} $clk_chains]
set_input_delay {*}$outside -max 500 $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max 500 $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs
set_input_delay {*}$ring_outside -max 500 [get_ports {scan_in[0]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring_outside -max 500 [get_ports {scan_out[0]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$outside -max 500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Reset inputs, south edge
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports rst_ring_n]

# Bound the asynchronous resets to 1 ns, the functional clk period, because
# each is asserted at any time and only released through a synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
# Drop their hold checks, as a reset has no clock edge to hold against
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# Crossing FIFO, ring_clk to clk
set write_gray [get_cells u_fifo.write_gray*]
set write_sync [get_cells u_fifo.g_sync*.u_sync_write.data_sync1*]
set read_gray [get_cells u_fifo.read_gray*]
set read_sync [get_cells u_fifo.g_sync*.u_sync_read.data_sync1*]
set storage [get_cells u_fifo.storage*]

# Bound the Gray write pointer to 1 ns, the functional clk period, so that no
# two of its bits change within one sample of the synchronizers
set_max_delay 1000 -ignore_clock_latency -from $write_gray -to $write_sync
# Drop hold on the write pointer, as the clocks are asynchronous
set_false_path -hold -from $write_gray -to $write_sync

# Bound the Gray read pointer to 1 ns, the functional period of its own clock
set_max_delay 1000 -ignore_clock_latency -from $read_gray -to $read_sync
# Drop hold on the read pointer, as the clocks are asynchronous
set_false_path -hold -from $read_gray -to $read_sync

# Bound the storage read to 1 ns, as for the pointers. An entry is written at
# least two clk edges before the write pointer that covers it leaves the
# synchronizer.
set_max_delay 1000 -ignore_clock_latency -from $storage -to [get_clocks clk]
# Drop hold on the storage read, as the entry is stable while it is read
set_false_path -hold -from $storage -to [get_clocks clk]

# Crossing FIFO reset release, ring_clk to clk
set fifo_release [get_cells u_rst_fifo_ring.rst_n*]
set release_sync [get_cells u_sync_fifo_release.data_sync1*]

# Bound the write side's reset release to 1 ns, the functional clk period
set_max_delay 1000 -ignore_clock_latency -from $fifo_release -to $release_sync
# Drop hold on the reset release, as the clocks are asynchronous
set_false_path -hold -from $fifo_release -to $release_sync

# Commit status, clk to ring_clk
set commit_pending [get_cells u_config.commit_pending*]
set commit_sync [get_cells u_sync_commit.data_sync1*]

# Bound the commit_pending bit to 1 ns, the functional period of its own clock
set_max_delay 1000 -ignore_clock_latency -from $commit_pending -to $commit_sync
# Drop hold on the commit_pending bit, as the clocks are asynchronous
set_false_path -hold -from $commit_pending -to $commit_sync
