#!/usr/bin/env python3
# Latencies on the netlist

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_models

NAME = "netlist_latency"
PROJECT = gate_models.PROJECT
RESULTS = os.path.join(PROJECT, "build/flow/results/asap7/azolla_pcu/base")
BENCH = os.path.join(PROJECT, "tb/azolla_pcu_tb.sv")
RUNS = ("workload", "record_collide")
LIMITS = {"patch_latency_cycles": 36, "record_latency_cycles": 5}
THREADS = 4


def fail(message):
    print(f"{NAME}: {message}")
    print(f"CHECK FAIL {NAME}")
    sys.exit(1)


def build(netlist, work):
    # Find the netlist and the cell models
    if not os.path.isfile(netlist):
        raise RuntimeError(f"{netlist} does not exist")
    models = gate_models.model_files()
    os.makedirs(work, exist_ok=True)

    # Build the bench around the netlist
    # The bench itself holds scan_en and scan_in at 0 from time zero.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "azolla_pcu_tb", "--Mdir", work, "-o", "bench",
               "-j", str(THREADS), "--build-jobs", str(THREADS)] + models + [netlist, BENCH]
    print(f"{NAME}: building the bench on {netlist}")
    log = os.path.join(work, "build.log")
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0:
        raise RuntimeError(f"verilator failed, see {log}")
    return os.path.join(work, "bench")


def run(binary, test, work, seed):
    # Run the test into its log
    print(f"{NAME}: running test={test}")
    log = os.path.join(work, f"{test}.log")
    command = [binary, f"+test={test}", f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=PROJECT, stdout=stream, stderr=subprocess.STDOUT, timeout=3600)

    # Leave out the simulator's own report, whose lines start with a dash
    with open(log) as stream:
        lines = [line.rstrip() for line in stream if line.strip() and not line.startswith("- ")]

    # Collect the figures and the verdict
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (-?\d+)$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    verdict = lines[-1] if lines else "no output"
    passed = result.returncode == 0 and verdict == "BENCH PASS"
    print(f"{NAME}: test={test} ended with '{verdict}' ({log})")
    return passed, figures


def main():
    parser = argparse.ArgumentParser(description="Run the bench's latency tests on a gate-level netlist.")
    parser.add_argument("--netlist", default=os.path.join(RESULTS, "6_final.v"))
    parser.add_argument("--work", default=os.path.join(gate_models.OWN, "latency"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # Build the bench
    binary = build(os.path.abspath(args.netlist), os.path.abspath(args.work))

    # Run both tests and keep the largest figures
    failures = []
    worst = {}
    for test in RUNS:
        passed, figures = run(binary, test, args.work, args.seed)
        if not passed:
            failures.append(f"test={test} did not end in BENCH PASS")
        for figure in LIMITS:
            if figure not in figures:
                failures.append(f"test={test} printed no FIGURE {figure}")
                continue
            print(f"{NAME}:   {figure} {figures[figure]}")
            worst[figure] = max(worst.get(figure, figures[figure]), figures[figure])

    # Judge the figures against the limits
    for figure, limit in LIMITS.items():
        if figure in worst:
            print(f"{NAME}: {figure} {worst[figure]}, at most {limit}")
            if worst[figure] > limit:
                failures.append(f"{figure} {worst[figure]} is over {limit}")

    # Give the verdict
    for line in failures:
        print(f"{NAME}: {line}")
    print(f"CHECK {'FAIL' if failures else 'PASS'} {NAME}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    sys.stdout.reconfigure(line_buffering=True)
    try:
        main()
    except (OSError, RuntimeError, subprocess.SubprocessError) as error:
        fail(f"stopped: {error}")
