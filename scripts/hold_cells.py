#!/usr/bin/env python3
# Hold repair cells by stage

import argparse
import collections
import os
import subprocess
import sys

NAME = "hold_cells"

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module. A crash
    # there prints no verdict, so give one here.
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "-python",
               os.path.abspath(__file__)] + sys.argv[1:]
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        print(f"{NAME}: can't start openroad: {error}")
        print(f"CHECK FAIL {NAME}")
        sys.exit(1)
    verdict = False
    for line in process.stdout:
        print(line, end="", flush=True)
        verdict = verdict or line.startswith("CHECK ")
    process.wait()
    if not verdict:
        print(f"{NAME}: openroad stopped with exit code {process.returncode}")
        print(f"CHECK FAIL {NAME}")
    sys.exit(0 if verdict and process.returncode == 0 else 1)

# Release 1.1 holds the repair to a third of release 1.0's 12,547 cells
HOLD_CELL_LIMIT = 4000
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(PROJECT, "build/flow/results/asap7/azolla_pcu/base")
STAGES = [("clock tree", "4_cts.odb"), ("global route", "5_1_grt.odb"), ("final", "6_final.odb")]


def fail(message):
    print(f"{NAME}: {message}")
    print(f"CHECK FAIL {NAME}")
    sys.exit(1)


def count_hold_cells(path):
    """Count the instances that hold repair named hold*, by master."""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        fail(f"can't read {path}: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    counts = collections.Counter()
    cells = 0
    for inst in chip.getBlock().getInsts():
        cells += 1
        if inst.getName().startswith("hold"):
            counts[inst.getMaster().getName()] += 1
    if cells == 0:
        fail(f"{path} holds no instance")
    odb.dbDatabase.destroy(database)
    return counts


def hold_cell_power(folder):
    """Sum the power of the hold repair cells in a sign-off run's power table."""
    path = os.path.join(folder, "instances.tsv")
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or lines[0].split("\t")[-1] != "total_w":
        fail(f"{path} has no known header")
    hold = 0.0
    total = 0.0
    cells = 0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            power = float(fields[-1])
        except ValueError:
            fail(f"{path} line {number} is not understood: {line}")
        total += power
        if fields[0].startswith("hold"):
            hold += power
            cells += 1
    return cells, hold, total


def main():
    parser = argparse.ArgumentParser(description="Count hold repair cells after each stage and hold the final count to its limit.")
    parser.add_argument("--results", default=RESULTS, help="flow results folder")
    parser.add_argument("--power", help="power folder of a sign-off run, to report the cells' power")
    args = parser.parse_args()

    # Count each stage's cells
    previous = 0
    final = None
    print(f"{NAME}: stage          cells  added")
    for stage, file_name in STAGES:
        path = os.path.join(args.results, file_name)
        print(f"{NAME}: reading {path}")
        counts = count_hold_cells(path)
        total = sum(counts.values())
        print(f"{NAME}: {stage:<13} {total:6d} {total - previous:+6d}")
        previous = total
        final = counts

    # List the final masters
    for master, count in sorted(final.items()):
        print(f"{NAME}:   {master:<24} {count:6d}")
    total = sum(final.values())
    if args.power:
        cells, hold, power = hold_cell_power(args.power)
        print(f"{NAME}: {cells} hold repair cells draw {1e3 * hold:.3f} mW of {1e3 * power:.3f} mW ({100.0 * hold / power:.1f} %)")
    print(f"{NAME}: {total} hold repair cells in the final database, at most {HOLD_CELL_LIMIT}")
    print(f"CHECK {'PASS' if total <= HOLD_CELL_LIMIT else 'FAIL'} {NAME}")
    sys.exit(0 if total <= HOLD_CELL_LIMIT else 1)


main()
