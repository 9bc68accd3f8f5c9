#!/usr/bin/env python3
# SLVT share of placed cells

import argparse
import collections
import os
import re
import subprocess
import sys

NAME = "check_vt_mix"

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

SLVT_LIMIT_PERCENT = 32.0
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "COVER", "CORE_ANTENNACELL")
FILL_NAME = re.compile(r"^(DECAP|FILLER|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(PROJECT, "build/flow/results/asap7/azolla_pcu/base")


def fail(message):
    print(f"{NAME}: {message}")
    print(f"CHECK FAIL {NAME}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of placed standard cells to its limit.")
    parser.add_argument("database", nargs="?", default=f"{RESULTS}/6_final.odb")
    args = parser.parse_args()

    # Read the database
    print(f"{NAME}: reading {args.database}")
    if not os.path.isfile(args.database):
        fail(f"{args.database} does not exist")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, args.database)
    except Exception as error:
        fail(f"can't read {args.database}: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{args.database} holds no block")
    block = chip.getBlock()

    # Count placed standard cells by flavour, taps, fill and decap aside
    counts = collections.Counter()
    slvt_masters = collections.Counter()
    unplaced = []
    unknown = []
    skipped = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            continue
        if master.getType().startswith(PHYSICAL_ONLY) or FILL_NAME.match(name):
            skipped += 1
            continue
        if not inst.isPlaced():
            unplaced.append(inst.getName())
            continue
        match = FLAVOUR.search(name)
        if match is None:
            unknown.append(f"{inst.getName()} ({name})")
            continue
        flavour = FLAVOUR_NAMES[match.group(1)]
        counts[flavour] += 1
        if flavour == "SLVT":
            slvt_masters[name] += 1

    # Refuse unknown flavours and empty counts
    if unknown:
        fail(f"{len(unknown)} cells of no known flavour, such as {unknown[0]}")
    total = sum(counts.values())
    if total == 0:
        fail("no placed standard cell")
    print(f"{NAME}: {total} placed standard cells, {skipped} taps, fill and decap left out")
    if unplaced:
        print(f"{NAME}: {len(unplaced)} standard cells are not placed and not counted, such as {unplaced[0]}")

    # Report the shares
    print(f"{NAME}: flavour   cells   share")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        if counts[flavour]:
            print(f"{NAME}: {flavour:<8} {counts[flavour]:6d}  {100.0 * counts[flavour] / total:5.1f} %")
    for name, count in slvt_masters.most_common(5):
        print(f"{NAME}:   SLVT {name} {count}")

    # Judge the SLVT share
    share = 100.0 * counts["SLVT"] / total
    passed = share <= SLVT_LIMIT_PERCENT and not unplaced
    print(f"{NAME}: SLVT share {share:.2f} %, at most {SLVT_LIMIT_PERCENT:g} %")
    if unplaced:
        print(f"{NAME}: the share needs every standard cell placed")
    print(f"CHECK {'PASS' if passed else 'FAIL'} {NAME}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped: {error}")
