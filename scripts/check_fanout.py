#!/usr/bin/env python3
# Data-net fanout

import argparse
import os
import subprocess
import sys

NAME = "check_fanout"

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

FANOUT_LIMIT = 24
CLOCK_PORTS = ("clk", "ring_clk")
SCAN_ENABLE_PORT = "scan_en"
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(PROJECT, "build/flow/results/asap7/azolla_pcu/base")


def fail(message):
    print(f"{NAME}: {message}")
    print(f"CHECK FAIL {NAME}")
    sys.exit(1)


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def signal_outputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]


def is_buffer(inst):
    master = inst.getMaster()
    return (not master.isBlock() and not master.isSequential()
            and len(signal_inputs(inst)) == 1 and len(signal_outputs(inst)) == 1)


def loads(net):
    return (sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
            + sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"))


# Collect the nets reached from a port through buffers and inverters, and
# through clock gates where gates is set
def tree_nets(block, port_name, gates):
    port = block.findBTerm(port_name)
    if port is None or port.getNet() is None:
        raise RuntimeError(f"port {port_name} is missing or unconnected")
    found = {}
    pending = [port.getNet()]
    while pending:
        net = pending.pop()
        if net is None or net.getId() in found:
            continue
        found[net.getId()] = net
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                pending.append(signal_outputs(inst)[0].getNet())
            elif gates and iterm.getMTerm().getName() == "CLK" and inst.findITerm("GCLK") is not None:
                pending.append(inst.findITerm("GCLK").getNet())
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold every data net of the netlist to its fanout limit.")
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

    # Trace the exempt nets
    exempt = {}
    for port in CLOCK_PORTS + (SCAN_ENABLE_PORT,):
        nets = tree_nets(block, port, gates=port in CLOCK_PORTS)
        largest = max(loads(net) for net in nets.values())
        print(f"{NAME}: {port} tree: {len(nets)} nets, largest fanout {largest}")
        exempt.update(nets)

    # Count the loads of every other signal net
    fanouts = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getId() in exempt:
            continue
        fanouts.append((loads(net), net.getName()))
    if not fanouts:
        fail("no data net found")
    fanouts.sort(reverse=True)

    # Report the largest and the failing nets
    over = [(count, name) for count, name in fanouts if count > FANOUT_LIMIT]
    print(f"{NAME}: {len(fanouts)} data nets, largest fanout {fanouts[0][0]} ({fanouts[0][1]})")
    print(f"{NAME}: {sum(1 for count, _ in fanouts if count > 16)} data nets above 16 loads")
    for count, name in fanouts[:5]:
        print(f"{NAME}:   {count:4d} {name}")
    for count, name in over[:10]:
        print(f"{NAME}: over the limit: {name} drives {count} loads")
    print(f"{NAME}: {len(over)} data nets over {FANOUT_LIMIT} loads")
    print(f"CHECK {'FAIL' if over else 'PASS'} {NAME}")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped: {error}")
