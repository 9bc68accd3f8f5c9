#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import os
import re
import subprocess
import sys
import threading

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_models

NAME = "scan_shift"
PROJECT = gate_models.PROJECT
RESULTS = os.path.join(PROJECT, "build/flow/results/asap7/azolla_pcu/base")
CHAIN_COUNT = 32
SHIFT_PERIOD_NS = 10
TIMEOUT_SECONDS = 3600

# Pairs of equal bits, then a lone one and a lone zero. A chain one flop
# short or long, or with one inversion too many, changes what arrives.
PATTERN = [1, 1, 0, 0] + [0, 0, 0, 1, 0, 0, 0, 0] + [1, 1, 1, 0, 1, 1, 1, 1]

BENCH = """`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic scan_en = 1'b1;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;
  logic pt_valid = 1'b0;
  wire pt_ready;
  logic [31:0] pt_x = '0;
  logic [31:0] pt_y = '0;
  logic [31:0] pt_z = '0;
  logic [31:0] pt_w = '0;
  logic hdr_valid = 1'b0;
  wire hdr_ready;
  logic [9:0] hdr_id = '0;
  logic [127:0] hdr_edge = '0;
  logic [63:0] hdr_inside = '0;
  logic [31:0] hdr_bound = '0;
  wire st_valid;
  wire [9:0] st_id;
  wire st_survive;
  logic rec_req_valid = 1'b0;
  wire rec_req_ready;
  logic [9:0] rec_req_id = '0;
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
  logic [2:0] ring_node_id = '0;

  azolla_pcu dut (.*);

  logic [31:0] stimulus [0:CYCLES-1];
  logic [31:0] expected [0:CYCLES-1];
  logic [31:0] checked [0:CYCLES-1];
  int errors = 0;

  // Run both clocks in phase at the shift period
  always #({half}) clk = ~clk;
  always #({half}) ring_clk = ~ring_clk;

  // Sample each scan_out and apply the next bit at the falling edge
  initial begin
    $readmemh("{work}/stimulus.hex", stimulus);
    $readmemh("{work}/expected.hex", expected);
    $readmemh("{work}/checked.hex", checked);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < 32; chain++) begin
        if (checked[cycle][chain] && scan_out[chain] !== expected[cycle][chain]) begin
          errors++;
          $display("MISMATCH chain %0d cycle %0d got %b expected %b", chain, cycle, scan_out[chain],
                   expected[cycle][chain]);
        end
      end
      if (cycle % 100 == 0)
        $display("PROGRESS cycle %0d of %0d", cycle, CYCLES);
      scan_in = stimulus[cycle];
    end
    $display("SHIFT DONE %0d errors", errors);
    $finish;
  end

endmodule
"""


def fail(message):
    print(f"{NAME}: {message}")
    print(f"CHECK FAIL {NAME}")
    sys.exit(1)


def read_chains(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} does not exist")
    chains = {}
    domains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise RuntimeError(f"{path}:{number}: can't parse '{line.strip()}'")
            chain, position, domain, instance = int(fields[0]), int(fields[1]), fields[2], fields[3]
            members = chains.setdefault(chain, [])
            if position != len(members):
                raise RuntimeError(f"{path}:{number}: chain {chain} position {position} is out of order")
            if domains.setdefault(chain, domain) != domain:
                raise RuntimeError(f"{path}:{number}: chain {chain} mixes {domains[chain]} and {domain}")
            members.append(instance)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise RuntimeError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    return chains, domains


def write_vectors(work, lengths):
    cycles = max(lengths.values()) + len(PATTERN) + 1
    stimulus = [0] * cycles
    expected = [0] * cycles
    checked = [0] * cycles
    for chain, length in lengths.items():
        for index, bit in enumerate(PATTERN):
            stimulus[index] |= bit << chain

            # A bit applied in cycle n is sampled at scan_out in cycle
            # n + length, inverted once by each flop
            cycle = index + length
            expected[cycle] |= (bit ^ (length & 1)) << chain
            checked[cycle] |= 1 << chain
    for name, values in (("stimulus", stimulus), ("expected", expected), ("checked", checked)):
        with open(os.path.join(work, f"{name}.hex"), "w") as stream:
            stream.writelines(f"{value:08x}\n" for value in values)
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", default=os.path.join(RESULTS, "6_final.v"))
    parser.add_argument("--chains", default=os.path.join(RESULTS, "scan_chains.txt"))
    parser.add_argument("--work", default=os.path.join(gate_models.OWN, "scan"))
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Read the chain order
    print(f"{NAME}: reading the chain order from {args.chains}")
    chains, domains = read_chains(args.chains)
    lengths = {chain: len(members) for chain, members in chains.items()}
    print(f"{NAME}: {len(chains)} chains, {sum(lengths.values())} flops, "
          f"{min(lengths.values())} to {max(lengths.values())} a chain")

    # Write the vectors and the bench
    cycles = write_vectors(work, lengths)
    bench = os.path.join(work, "scan_shift_tb.sv")
    with open(bench, "w") as stream:
        stream.write(BENCH.format(cycles=cycles, half=SHIFT_PERIOD_NS / 2, work=work))

    # Compile in Icarus, four-state, so that a broken link shows as x
    models = gate_models.model_files()
    if not os.path.isfile(args.netlist):
        fail(f"{args.netlist} does not exist")
    print(f"{NAME}: compiling {args.netlist}")
    binary = os.path.join(work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb"] + models + [args.netlist, bench]
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_SECONDS)
    if result.returncode != 0:
        fail(f"iverilog failed: {result.stderr.strip()[-400:]}")

    # Shift the pattern, with a watchdog on the simulator
    print(f"{NAME}: shifting {len(PATTERN)} bits through every chain at once, {cycles} cycles of {SHIFT_PERIOD_NS} ns")
    log = os.path.join(work, "scan_shift.log")
    with open(log, "w") as stream:
        process = subprocess.Popen(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        watchdog = threading.Timer(TIMEOUT_SECONDS, process.kill)
        watchdog.start()
        lines = []
        for line in process.stdout:
            stream.write(line)
            lines.append(line.rstrip())
            if line.startswith("PROGRESS"):
                print(f"{NAME}: {line.split(' ', 1)[1].strip()}")
        process.wait()
        watchdog.cancel()

    # Check that the run finished
    done = [line for line in lines if line.startswith("SHIFT DONE")]
    if process.returncode != 0 or not done:
        fail(f"the simulation did not finish, see {log}")

    # Summarise by chain
    wrong = {}
    for line in lines:
        match = re.match(r"MISMATCH chain (\d+) cycle (\d+)", line)
        if match:
            wrong.setdefault(int(match.group(1)), []).append(int(match.group(2)))
    for chain in sorted(chains):
        length = lengths[chain]
        bad = wrong.get(chain, [])
        status = "PASS" if not bad else f"FAIL, first wrong bit at cycle {bad[0]}"
        print(f"{NAME}: chain {chain:2d} {domains[chain]:<8} {length:4d} flops, "
              f"{len(PATTERN) - len(bad)} of {len(PATTERN)} bits right: {status}")

    # Give the verdict
    print(f"{NAME}: {done[0]}")
    passed = not wrong and done[0] == "SHIFT DONE 0 errors"
    print(f"CHECK {'PASS' if passed else 'FAIL'} {NAME}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    sys.stdout.reconfigure(line_buffering=True)
    try:
        main()
    except (OSError, RuntimeError, subprocess.SubprocessError) as error:
        fail(f"stopped: {error}")
