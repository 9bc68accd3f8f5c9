#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "-python",
               os.path.abspath(__file__)] + sys.argv[1:]
    try:
        os.execvp(command[0], command)
    except OSError as error:
        print(f"check_floorplan: can't start openroad: {error}")
        sys.exit(2)

# Targets
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.2
ASPECT_TOLERANCE = 0.01
MACRO_ORIENTS = ("R0", "MY")
MIN_ROUTING_LAYER = "M2"
MAX_ROUTING_LAYER = "M7"
CHAIN_COUNT = 32
CHAIN_LIMIT = 600
CHAIN_DOMAINS = {0: "ring_clk"}
CHAIN_DEFAULT_DOMAIN = "clk"

# Port groups and their edges
PIN_EDGES = [
    ("pt_, hdr_", r"^(pt|hdr)_", "west"),
    ("st_", r"^st_", "north"),
    ("rec_", r"^rec_", "east"),
    ("ring_, clk, rst, scan", r"^(ring_|clk$|rst|scan_)", "south"),
]

# Cell and instance names
RESET_SYNC = re.compile(r"^u_rst_(clk|ring|fifo_clk|fifo_ring)[./]")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "COVER")

# Default inputs
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(PROJECT, "build/flow/results/asap7/azolla_pcu/base")

failures = 0
items = 0


def report(item, figure, passed, details=()):
    global failures, items
    items += 1
    if not passed:
        failures += 1
    print(f"{item:<46} {figure:<34} {'PASS' if passed else 'FAIL'}")
    for line in list(details)[:10]:
        print(f"    {line}")


def plain(name):
    return name.replace("\\", "")


def read_block(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return database.getChip().getBlock()


def flow_settings(config, names):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set")
    command = ["make", "-s", "--no-print-directory", "-C", flow_home,
               f"DESIGN_CONFIG={os.path.abspath(config)}"] + [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    if result.returncode != 0:
        raise RuntimeError(f"make print failed: {result.stderr.strip()[-200:]}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            settings[name] = value.strip()
    missing = [name for name in names if name not in settings]
    if missing:
        raise RuntimeError(f"no value printed for {', '.join(missing)}")
    return settings


def area(master):
    return master.getWidth() * master.getHeight()


def is_physical_only(master):
    return master.getType().startswith(PHYSICAL_ONLY)


def inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def outputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]


def is_buffer(inst):
    master = inst.getMaster()
    return (not master.isBlock() and not FLOP.match(master.getName())
            and len(inputs(inst)) == 1 and len(outputs(inst)) == 1)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


# Trace a net back through buffers, inverters and clock gates to a port
def source_port(net):
    for _ in range(1000):
        if net is None:
            return None
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        inst = source.getInst()
        gate_clock = inst.findITerm("CLK") if inst.getMaster().findMTerm("GCLK") else None
        if gate_clock is not None:
            net = gate_clock.getNet()
        elif is_buffer(inst):
            net = inputs(inst)[0].getNet()
        else:
            return None
    return None


# Find the SI pins and scan output ports that a net reaches through buffers
def scan_sinks(net):
    sinks = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                sinks.append(bterm)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and SCAN_FLOP.match(inst.getMaster().getName()):
                sinks.append(iterm)
            elif is_buffer(inst):
                pending.append(outputs(inst)[0].getNet())
    return sinks


def pin_edge(bterm, die):
    edges = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.xMin() <= die.xMin():
                edges.add("west")
            if box.xMax() >= die.xMax():
                edges.add("east")
            if box.yMin() <= die.yMin():
                edges.add("south")
            if box.yMax() >= die.yMax():
                edges.add("north")
    return edges


def overlaps(box, x_min, y_min, x_max, y_max):
    return box.xMin() < x_max and x_min < box.xMax() and box.yMin() < y_max and y_min < box.yMax()


def check_utilization(block):
    core = block.getCoreArea()
    cells = sum(area(inst.getMaster()) for inst in block.getInsts()
                if not inst.getMaster().isBlock() and not is_physical_only(inst.getMaster()))
    macros = sum(area(inst.getMaster()) for inst in block.getInsts() if inst.getMaster().isBlock())
    core_area = core.dx() * core.dy()
    if core_area == 0:
        raise RuntimeError("the core area is empty")
    utilization = 100.0 * (cells + macros) / core_area
    micron2 = block.getDbUnitsPerMicron() ** 2
    report(f"utilization at floorplan ({UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g} %)",
           f"{utilization:.2f} % of {core_area / micron2:.0f} um2",
           abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           [f"cells {cells / micron2:.1f} um2, macros {macros / micron2:.1f} um2, taps excluded"])


def check_die(block):
    die = block.getDieArea()
    if die.dx() == 0 or die.dy() == 0:
        raise RuntimeError("the die area is empty")
    aspect = die.dx() / die.dy()
    micron = block.getDbUnitsPerMicron()
    report(f"die aspect, west to east ({ASPECT:g} +- {ASPECT_TOLERANCE:g})",
           f"{aspect:.4f} ({die.dx() / micron:.3f} x {die.dy() / micron:.3f} um)",
           abs(aspect - ASPECT) <= ASPECT_TOLERANCE and die.dx() > die.dy())


def check_macros(block, halo_setting):
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        raise RuntimeError("no macro in the placed design")

    grid = block.findTrackGrid(block.getDataBase().getTech().findLayer("M4"))
    if grid is None or grid.getNumGridPatternsY() == 0:
        raise RuntimeError("no M4 track grid")
    patterns = [grid.getGridPatternY(index) for index in range(grid.getNumGridPatternsY())]

    def on_track(y):
        return any(y >= origin and (y - origin) % step == 0 and (y - origin) // step < count
                   for origin, count, step in patterns)

    bad_orient = []
    off_grid = []
    outside = []
    crowded = []
    rows = [row.getBBox() for row in block.getRows()]
    if not rows:
        raise RuntimeError("no placement row")
    for inst in macros:
        name = plain(inst.getName())
        box = inst.getBBox()

        # Check the orientation
        if inst.getOrient() not in MACRO_ORIENTS:
            bad_orient.append(f"{name} {inst.getOrient()}")

        # Check the M4 signal pins against the track grid
        pin_rows = [rect.yCenter() for iterm in inst.getITerms()
                    if iterm.getSigType() not in ("POWER", "GROUND")
                    for layer, rect in iterm.getGeometries() if layer.getName() == "M4"]
        if not pin_rows:
            raise RuntimeError(f"{name} has no M4 signal pin")
        missed = [y for y in pin_rows if not on_track(y)]
        if missed:
            off_grid.append(f"{name}: {len(missed)} of {len(pin_rows)} M4 pins off track")

        # Check the core boundary
        if (box.xMin() < core.xMin() or box.yMin() < core.yMin()
                or box.xMax() > core.xMax() or box.yMax() > core.yMax()):
            outside.append(name)

        # Take the halo from the macro or from the flow setting
        halo = inst.getHalo()
        if halo is not None:
            left, bottom, right, top = halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()
        else:
            left = right = round(halo_setting[0] * micron)
            bottom = top = round(halo_setting[-1] * micron)

        # Hold the keep-out on the rows, because cells are not legal after
        # global placement and the legalizer puts them only on rows
        inside = [row for row in rows
                  if overlaps(row, box.xMin() - left, box.yMin() - bottom,
                              box.xMax() + right, box.yMax() + top)]
        if inside:
            crowded.append(f"{name}: {len(inside)} rows, the first at y {inside[0].yMin() / micron:.3f} um")

    # Report each macro rule
    count = len(macros)
    report("macro orientation R0 or MY", f"{count - len(bad_orient)} of {count}", not bad_orient, bad_orient)
    report("macro M4 pins on the track grid in y", f"{count - len(off_grid)} of {count}", not off_grid, off_grid)
    report("macros inside the core", f"{count - len(outside)} of {count}", not outside, outside)
    report("macro halos free of rows", f"{count - len(crowded)} of {count}", not crowded, crowded)


def check_pins(block):
    die = block.getDieArea()
    claimed = set()
    for label, pattern, edge in PIN_EDGES:
        ports = [bterm for bterm in block.getBTerms()
                 if re.match(pattern, bterm.getName()) and bterm.getSigType() not in ("POWER", "GROUND")]
        if not ports:
            raise RuntimeError(f"no port matches {label}")
        wrong = [f"{bterm.getName()} on {'/'.join(sorted(pin_edge(bterm, die))) or 'no edge'}"
                 for bterm in ports if pin_edge(bterm, die) != {edge}]
        claimed.update(bterm.getName() for bterm in ports)
        report(f"pins {label} on the {edge} edge", f"{len(ports) - len(wrong)} of {len(ports)}",
               not wrong, wrong)
    stray = [bterm.getName() for bterm in block.getBTerms()
             if bterm.getName() not in claimed and bterm.getSigType() not in ("POWER", "GROUND")]
    report("pins without an edge rule", f"{len(stray)}", not stray, stray)


def check_layers(block, settings):
    tech = block.getDataBase().getTech()
    placed_min = tech.findRoutingLayer(block.getMinRoutingLayer())
    placed_max = tech.findRoutingLayer(block.getMaxRoutingLayer())
    placed = (placed_min.getName() if placed_min else "none", placed_max.getName() if placed_max else "none")
    wanted = (MIN_ROUTING_LAYER, MAX_ROUTING_LAYER)
    flow = (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"])
    report(f"routing layers in the flow settings ({wanted[0]} to {wanted[1]})", f"{flow[0]} to {flow[1]}",
           flow == wanted)
    report("routing layers in the placed database", f"{placed[0]} to {placed[1]}", placed == wanted)


def check_scan_flops(block):
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    if not flops:
        raise RuntimeError("no flop in the placed design")
    synchronizers = [inst for inst in flops if RESET_SYNC.match(plain(inst.getName()))]
    others = [inst for inst in flops if not RESET_SYNC.match(plain(inst.getName()))]
    plain_flops = [f"{plain(inst.getName())} ({inst.getMaster().getName()})"
                   for inst in others if not SCAN_FLOP.match(inst.getMaster().getName())]
    scanned_syncs = [plain(inst.getName()) for inst in synchronizers
                     if SCAN_FLOP.match(inst.getMaster().getName())]
    report("flops outside the reset synchronizers scanned",
           f"{len(others) - len(plain_flops)} of {len(others)}", not plain_flops, plain_flops)
    report("reset synchronizer flops left unscanned",
           f"{len(synchronizers) - len(scanned_syncs)} of {len(synchronizers)}",
           bool(synchronizers) and not scanned_syncs,
           scanned_syncs or ([] if synchronizers else ["no reset synchronizer flop found"]))

    # Trace each scan enable back to its port
    loose = [plain(inst.getName()) for inst in others
             if SCAN_FLOP.match(inst.getMaster().getName())
             and source_port(inst.findITerm("SE").getNet()) != "scan_en"]
    scan_count = len(others) - len(plain_flops)
    report("scan enables driven from scan_en", f"{scan_count - len(loose)} of {scan_count}", not loose, loose)


def check_chains(block):
    scan_flops = {inst.getId(): inst for inst in block.getInsts()
                  if SCAN_FLOP.match(inst.getMaster().getName())}
    stitched = set()
    for index in range(CHAIN_COUNT):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_in is None or scan_out is None:
            raise RuntimeError(f"ports of chain {index} are missing")
        expected = CHAIN_DOMAINS.get(index, CHAIN_DEFAULT_DOMAIN)

        # Walk the chain from scan_in to scan_out
        problems = []
        domains = set()
        length = 0
        net = scan_in.getNet()
        while True:
            sinks = scan_sinks(net) if net is not None else []
            if len(sinks) != 1:
                names = [sink.getName() if isinstance(sink, odb.dbBTerm) else plain(sink.getInst().getName())
                         for sink in sinks]
                problems.append(f"after {length} flops the chain reaches {len(sinks)} scan sinks {names[:3]}")
                break
            sink = sinks[0]
            if isinstance(sink, odb.dbBTerm):
                if sink.getName() != scan_out.getName():
                    problems.append(f"ends on {sink.getName()}")
                break
            flop = sink.getInst()
            if flop.getId() in stitched:
                problems.append(f"{plain(flop.getName())} is on a chain twice")
                break
            stitched.add(flop.getId())
            length += 1
            domains.add(source_port(flop.findITerm("CLK").getNet()) or "unknown")
            net = flop.findITerm("QN").getNet()

        # Judge its domain and length
        if domains != {expected}:
            problems.append(f"domains {sorted(domains)}, expected {expected}")
        if length > CHAIN_LIMIT:
            problems.append(f"{length} flops, over {CHAIN_LIMIT}")
        figure = f"{length} flops, {'/'.join(sorted(domains)) or 'empty'}"
        report(f"chain {index} (at most {CHAIN_LIMIT}, {expected} only)", figure, not problems, problems)

    # Find scan flops on no chain
    missing = [plain(inst.getName()) for key, inst in scan_flops.items() if key not in stitched]
    report("scan flops on a chain", f"{len(stitched)} of {len(scan_flops)}", not missing, missing)


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--floorplan", default=f"{RESULTS}/2_floorplan.odb")
    parser.add_argument("--placed", default=f"{RESULTS}/3_3_place_gp.odb")
    parser.add_argument("--config", default=os.path.join(PROJECT, "flow/config.mk"))
    args = parser.parse_args()

    # Read both databases and the flow settings
    print(f"check_floorplan: reading flow settings from {args.config}")
    print(f"check_floorplan: reading {args.floorplan} and {args.placed}")
    blocks = {}
    for stage, path in (("floorplan", args.floorplan), ("placed", args.placed)):
        try:
            blocks[stage] = read_block(path)
        except Exception as error:
            blocks[stage] = None
            report(f"read the {stage} database", str(error)[:60], False)

    settings = None
    try:
        settings = flow_settings(args.config, ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_PLACE_HALO"])
    except Exception as error:
        report("read the flow settings", str(error)[:60], False)


    # Run each check on its database
    halo = [float(value) for value in settings["MACRO_PLACE_HALO"].split()] if settings else None
    checks = [
        ("utilization", "floorplan", check_utilization, ()),
        ("die", "placed", check_die, ()),
        ("macros", "placed", check_macros, (halo,)),
        ("pins", "placed", check_pins, ()),
        ("routing layers", "placed", check_layers, (settings,)),
        ("scan flops", "placed", check_scan_flops, ()),
        ("scan chains", "placed", check_chains, ()),
    ]
    for name, stage, check, extra in checks:
        if blocks[stage] is None:
            report(f"{name} check", f"no {stage} database", False)
            continue
        if None in extra:
            report(f"{name} check", "no flow settings", False)
            continue
        try:
            check(blocks[stage], *extra)
        except Exception as error:
            report(f"{name} check", f"can't read: {error}"[:60], False)

    # Give the verdict
    if failures:
        print(f"check_floorplan: FAIL, {failures} of {items} items failed")
        sys.exit(1)
    print(f"check_floorplan: PASS, all {items} items")


if __name__ == "__main__":
    main()
