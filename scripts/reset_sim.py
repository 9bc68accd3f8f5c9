#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_models

NAME = "reset_sim"
PROJECT = gate_models.PROJECT
RESULTS = os.path.join(PROJECT, "build/flow/results/asap7/azolla_pcu/base")
CLK_OUTPUTS = ("pt_ready", "hdr_ready", "st_valid", "rec_req_ready", "rec_rsp_valid")
RING_OUTPUTS = ("ring_out_valid",)

BENCH = """`timescale 1ns/1ps

module reset_sim_tb;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 40;
  localparam int CHECK_CYCLES = 200;
  localparam logic [2:0] NODE_ID = 3'd5;
  localparam logic [12:0] BACKLOG_LIMIT = 13'h016;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;
  logic pt_valid = 1'b0;
  wire pt_ready;
  logic [31:0] pt_x = '0;
  logic [31:0] pt_y = '0;
  logic [31:0] pt_z = '0;
  logic [31:0] pt_w = 32'h3f800000;
  logic hdr_valid = 1'b0;
  wire hdr_ready;
  logic [9:0] hdr_id = 10'd17;
  logic [127:0] hdr_edge = {{4{{32'h41000000}}}};
  logic [63:0] hdr_inside = {{2{{32'h41000000}}}};
  logic [31:0] hdr_bound = '0;
  wire st_valid;
  wire [9:0] st_id;
  wire st_survive;
  logic rec_req_valid = 1'b0;
  wire rec_req_ready;
  logic [9:0] rec_req_id = 10'd17;
  wire rec_rsp_valid;
  wire [63:0] rec_rsp_data;
  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire ring_out_write;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;
  logic [2:0] ring_node_id = NODE_ID;

  azolla_pcu dut (.*);

  bit released = 1'b0;
  int clk_samples = 0;
  int ring_samples = 0;
  int unknowns = 0;

  // Run both clocks, ring_clk offset so that its edges never meet clk's
  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #2 ring_clk = ~ring_clk;
  end

  // Check the clk outputs in the middle of every cycle after release
  always @(negedge clk) begin
    if (released) begin
      clk_samples++;
{clk_checks}
    end
  end

  // Check the ring output in the middle of every ring_clk cycle after release
  always @(negedge ring_clk) begin
    if (released) begin
      ring_samples++;
{ring_checks}
    end
  end

  // Show the traffic that leaves the block
  always @(posedge clk) begin
    if (st_valid === 1'b1)
      $display("PROGRESS status of patch %0d at %0t ps", st_id, $time);
    if (rec_rsp_valid === 1'b1)
      $display("PROGRESS record response at %0t ps", $time);
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1)
      $display("PROGRESS ring packet forwarded at %0t ps", $time);
  end

  // Reset both domains, release them, then send one patch, one record
  // request and one ring write
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    released = 1'b1;
    $display("PROGRESS resets released at %0t ps", $time);

    repeat (IDLE_CYCLES) @(negedge clk);
    $display("PROGRESS sending a header, nine points and a record request");
    hdr_valid = 1'b1;
    do @(posedge clk); while (hdr_ready !== 1'b1);
    @(negedge clk);
    hdr_valid = 1'b0;
    for (int point = 0; point < 9; point++) begin
      pt_valid = 1'b1;
      pt_x = point;
      do @(posedge clk); while (pt_ready !== 1'b1);
      @(negedge clk);
    end
    pt_valid = 1'b0;
    rec_req_valid = 1'b1;
    do @(posedge clk); while (rec_req_ready !== 1'b1);
    @(negedge clk);
    rec_req_valid = 1'b0;

    $display("PROGRESS sending a ring write to BACKLOG_LIMIT");
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b1;
    ring_in_addr = {{NODE_ID, BACKLOG_LIMIT}};
    ring_in_data = 32'd7;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;

    repeat (CHECK_CYCLES) @(negedge clk);
    $display("RESET DONE %0d clk samples, %0d ring_clk samples, %0d unknown", clk_samples, ring_samples, unknowns);
    $finish;
  end

  // Stop a run whose handshake never completes
  initial begin
    #5000;
    $display("RESET TIMEOUT");
    $display("RESET DONE %0d clk samples, %0d ring_clk samples, %0d unknown", clk_samples, ring_samples, unknowns);
    $finish;
  end

endmodule
"""

CHECK = """      if ((^{name}) === 1'bx) begin
        unknowns++;
        $display("UNKNOWN {name} %b at %0t ps", {name}, $time);
      end"""


def fail(message):
    print(f"{NAME}: {message}")
    print(f"CHECK FAIL {NAME}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--netlist", default=os.path.join(RESULTS, "6_final.v"))
    parser.add_argument("--rtl", action="store_true", help="simulate every rtl/*.sv in place of a netlist")
    parser.add_argument("--work", default=None)
    args = parser.parse_args()
    work = os.path.abspath(args.work or os.path.join(gate_models.OWN, "reset_rtl" if args.rtl else "reset"))
    os.makedirs(work, exist_ok=True)

    # Write the bench
    bench = os.path.join(work, "reset_sim_tb.sv")
    with open(bench, "w") as stream:
        stream.write(BENCH.format(clk_checks="\n".join(CHECK.format(name=name) for name in CLK_OUTPUTS),
                                  ring_checks="\n".join(CHECK.format(name=name) for name in RING_OUTPUTS)))

    # Pick the design files
    models = gate_models.model_files()
    if args.rtl:
        design = sorted(glob.glob(os.path.join(PROJECT, "rtl/*.sv")))
        if not design:
            fail("no file matches rtl/*.sv")
        print(f"{NAME}: compiling the {len(design)} files of rtl/")
    else:
        if not os.path.isfile(args.netlist):
            fail(f"{args.netlist} does not exist")
        design = [args.netlist]
        print(f"{NAME}: compiling {args.netlist}")

    # Compile in Icarus
    # Icarus notes that it makes some always_comb blocks sensitive to whole
    # vectors. That only costs time, so the notes are counted and left out.
    binary = os.path.join(work, "reset_sim.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "reset_sim_tb"] + models + design + [bench]
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    notes = [line for line in result.stderr.splitlines() if "sorry: constant selects" in line]
    others = [line for line in result.stderr.splitlines() if line.strip() and line not in notes]
    if notes:
        print(f"{NAME}: {len(notes)} notes on sensitivity to whole vectors left out")
    for line in others[:20]:
        print(f"{NAME}: iverilog: {line}")
    if result.returncode != 0:
        fail("iverilog failed")

    # Run the simulation
    print(f"{NAME}: resets asserted for 16 clk cycles with every input driven, then released")
    log = os.path.join(work, "reset_sim.log")
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=3600)
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("PROGRESS"):
            print(f"{NAME}: {line.split(' ', 1)[1]}")

    # Check that the run finished
    done = [line for line in lines if line.startswith("RESET DONE")]
    if result.returncode != 0 or not done:
        fail(f"the simulation did not finish, see {log}")
    timed_out = "RESET TIMEOUT" in lines

    # Summarise by output
    first = {}
    count = {}
    for line in lines:
        match = re.match(r"UNKNOWN (\w+) (\S+) at (\d+) ps", line)
        if match:
            first.setdefault(match.group(1), (match.group(2), match.group(3)))
            count[match.group(1)] = count.get(match.group(1), 0) + 1
    for name in CLK_OUTPUTS + RING_OUTPUTS:
        if name in count:
            value, time = first[name]
            print(f"{NAME}: {name:<15} unknown in {count[name]} samples, first {value} at {time} ps")
        else:
            print(f"{NAME}: {name:<15} known in every sample")

    # Give the verdict
    print(f"{NAME}: {done[0].split(' ', 2)[2]}")
    if timed_out:
        print(f"{NAME}: a handshake never completed, so the run stopped early")
    passed = not count and not timed_out and done[0].endswith(" 0 unknown")
    print(f"CHECK {'PASS' if passed else 'FAIL'} {NAME}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    sys.stdout.reconfigure(line_buffering=True)
    try:
        main()
    except (OSError, RuntimeError, subprocess.SubprocessError) as error:
        fail(f"stopped: {error}")
