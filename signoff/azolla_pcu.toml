# Azolla-PCU sign-off configuration
include = "signoff/azolla_pcu.limits.toml"
design = "design.json"
patience = 4

# the flow's results; -D stage=4_cts judges an earlier database
[vars]
results = "build/flow/results/asap7/azolla_pcu/base"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

# functional mode, scan_en held low
[[mode]]
name = "func"
sdc = ["constraints/azolla_pcu_func.sdc"]

# scan shift at 100 MHz, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/azolla_pcu_shift.sdc"]

# platform SRAMs; the 64x256 ships an empty stub, so its model is the project's
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

# power at full traffic, over the workload's measurement window that follows
# the coefficient load
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# drivers and loads of every port, as the constraints set them
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan ports in functional mode, timed like the west streams
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# every port in scan shift gets half the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan chains are stitched after global placement; functional compare only
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains by placement"

# both raw resets reach only the reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
reason = "asynchronous assertion, release through two-flop synchronizers in each domain"

# Gray pointers of the crossing FIFO, its write side's reset release and the
# commit status bit
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray*", "u_fifo.read_gray*", "u_rst_fifo_ring.rst_n", "u_config.commit_pending"]
reason = "Gray-coded FIFO pointers and two level bits, each through two flops"

# FIFO words, read only behind the synchronized write pointer
[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage*"]
reason = "an entry is written two clk edges before the write pointer that covers it leaves its synchronizer"

# release 1.1 stays below release 1.0 (Closure 3): 95,196 routed cells,
# 12,923.9 um2 of standard cells and 50.12 mW at TT on the workload window
[[goal]]
figure = "placed_cells"
max = 95195

[[goal]]
figure = "cell_area_um2"
max = 12923.8

[[goal]]
figure = "power_mw"
max = 50.11
