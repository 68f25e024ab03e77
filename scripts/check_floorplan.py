#!/usr/bin/env -S openroad -python -no_splash -exit
"""Holds a placed or routed Enif-TC database and the flow's settings to the floorplan and scan targets.

Run as: openroad -python -no_splash -exit scripts/check_floorplan.py DATABASE [--config flow/config.mk]
Every check prints PASS or FAIL with its figure, and any FAIL makes the exit status 1.
"""

import argparse
import fnmatch
import os
import re
import sys

import odb

UTILIZATION_TARGET = 52.0
ASPECT_TARGET = 1.6
SCHEDULER_DENSITY_LIMIT = 45.0
SLVT_LIMIT = 35.0
CHAIN_COUNT = 16
CORE_CHAINS = 15
CHAIN_SPREAD = 0.10
CHANNEL_UM = 10.0
BANK = "fakeram_256x128"

results = []
pending = {}


# A miss listed in signoff/pending under check_floorplan.NAME is reported as open and does not
# fail the run. A listed check that passes fails, so that its row is removed.
def read_pending(path):
    if not os.path.isfile(path):
        return
    with open(path) as rows:
        for row in rows:
            fields = row.split(None, 1)
            if fields and fields[0].startswith("check_floorplan."):
                pending[fields[0][len("check_floorplan."):]] = fields[1].strip() if len(fields) > 1 else ""


def check(name, passed, figure):
    key = re.sub(r"\W+", "_", name).strip("_")
    if key in pending:
        if passed:
            results.append("fail")
            print(f"FAIL {name}: {figure}; check_floorplan.{key} is still in signoff/pending")
        else:
            results.append("open")
            print(f"OPEN {name}: {figure} (pending: {pending[key]})")
        return
    results.append("pass" if passed else "fail")
    print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    width = min(first.xMax(), second.xMax()) - max(first.xMin(), second.xMin())
    height = min(first.yMax(), second.yMax()) - max(first.yMin(), second.yMin())
    return max(0, width) * max(0, height)


# OUTLINE AND UTILIZATION

def check_outline(block, macros):
    core = block.getCoreArea()
    width = microns(block, core.dx())
    height = microns(block, core.dy())
    # 1.6:1 holds when the width is within one site of 1.6 times the height, which also keeps
    # the height within one row of the width over 1.6.
    site_width = microns(block, block.getRows()[0].getSite().getWidth())
    shaped = abs(width - ASPECT_TARGET * height) <= site_width + 1e-6
    check("aspect ratio", width > height and shaped,
          f"core {width:.3f} x {height:.3f} um, {width / height:.4f}:1, long side east-west, "
          f"{width - ASPECT_TARGET * height:+.3f} um from 1.6 times the height")

    core_area = width * height
    macro_area = sum(microns(block, rect(macro.getBBox()).dx()) * microns(block, rect(macro.getBBox()).dy()) for macro in macros)
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_SPACER":
            continue
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * cell_area / (core_area - macro_area)
    return utilization, cell_area, core_area, macro_area


# BANKS

def check_banks(block, macros):
    core = block.getCoreArea()
    pitch = block.getTech().findLayer("M4").getPitch()
    check("bank count", len(macros) == 8, f"{len(macros)} instances of {BANK}")
    if len(macros) != 8:
        return

    row = sorted(macros, key=lambda macro: rect(macro.getBBox()).xMin())
    tops = [core.yMax() - rect(macro.getBBox()).yMax() for macro in row]
    check("banks against the north edge", all(0 <= gap <= pitch for gap in tops),
          f"tops {microns(block, min(tops)):.3f} to {microns(block, max(tops)):.3f} um below the core edge")

    orientations = []
    channels = []
    for pair in range(4):
        west, east = row[2 * pair], row[2 * pair + 1]
        west_half = re.search(r"bank_h([01])", west.getName())
        east_half = re.search(r"bank_h([01])", east.getName())
        good = (west_half and east_half and west_half.group(1) == "0" and east_half.group(1) == "1"
                and west.getOrient() == "R180" and east.getOrient() == "MX")
        orientations.append(good)
        channels.append(microns(block, rect(east.getBBox()).xMin() - rect(west.getBBox()).xMax()))
    check("bank orientation", all(orientations),
          "half 0 in R180 west of half 1 in MX in every pair" if all(orientations)
          else ", ".join(f"{macro.getName()} {macro.getOrient()}" for macro in row))
    check("bank channels", all(abs(channel - CHANNEL_UM) < 0.05 for channel in channels),
          ", ".join(f"{channel:.2f}" for channel in channels) + " um")

    touching = [(first.getName(), second.getName()) for index, first in enumerate(row) for second in row[index + 1:]
                if overlap(rect(first.getBBox()), rect(second.getBBox())) > 0]
    check("bank overlap", not touching, f"{len(touching)} overlapping pairs")

    halo = int(2.0 * block.getDbUnitsPerMicron())
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = rect(inst.getBBox())
        for macro in macros:
            keep_out = rect(macro.getBBox())
            grown = odb.Rect(keep_out.xMin() - halo, keep_out.yMin() - halo, keep_out.xMax() + halo, keep_out.yMax() + halo)
            if overlap(box, grown) > 0 and inst.getMaster().getType() != "CORE_WELLTAP":
                intruders += 1
                break
    check("bank halo", intruders == 0, f"{intruders} cells within 2 um of a bank")


# SCHEDULER KEEP-OUT

def check_scheduler_area(block, macros, routed):
    # The area lies between the first and the fourth bank from the west, 16 um deep below
    # the row's halo, as flow/scripts/blockages.tcl draws it. Its stripes are removed before
    # fill, so a routed database is judged by its density alone.
    row = sorted(macros, key=lambda macro: rect(macro.getBBox()).xMin())
    if len(row) < 4:
        check("scheduler keep-out", False, "fewer than four banks")
        return
    top = rect(row[0].getBBox()).yMin() - int(2.0 * block.getDbUnitsPerMicron())
    area = odb.Rect(rect(row[0].getBBox()).xMax(), top - int(16.0 * block.getDbUnitsPerMicron()),
                    rect(row[3].getBBox()).xMin(), top)
    blocked = sum(overlap(rect(blockage.getBBox()), area) for blockage in block.getBlockages()) / (area.dx() * area.dy())
    occupied = 0
    for inst in block.getInsts():
        if inst.isPlaced() and not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER":
            occupied += overlap(rect(inst.getBBox()), area)
    density = 100.0 * occupied / (area.dx() * area.dy())
    check("scheduler keep-out", density < SCHEDULER_DENSITY_LIMIT and (routed or blocked >= 0.5),
          f"{microns(block, area.dx()):.1f} x {microns(block, area.dy()):.1f} um at "
          f"({microns(block, area.xMin()):.1f}, {microns(block, area.yMin()):.1f}), {100 * blocked:.0f}% blocked, "
          f"density {density:.1f}% (limit {SCHEDULER_DENSITY_LIMIT:.0f}%)")


# PINS

PIN_SIDES = [
    ("clk", "south"), ("rst_n", "south"),
    ("req_*", "west"), ("tex_*", "east"), ("mem_*", "south"),
    ("ring_*", "north"), ("scan_*", "north"),
]


def pin_side(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    distances = {
        "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get), box


def check_pins(block, settings):
    wrong = []
    layers = set()
    corner = []
    scan_east = 0
    ring_west = None
    core = block.getCoreArea()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, box = pin_side(block, bterm)
        expected = next((side_name for pattern, side_name in PIN_SIDES if fnmatch.fnmatch(name, pattern)), None)
        if expected != side:
            wrong.append(f"{name} on {side}")
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                layers.add(shape.getTechLayer().getName())
        if name in ("clk", "rst_n"):
            corner.append(microns(block, box.xMin() - core.xMin()))
        if name.startswith("scan_"):
            scan_east = max(scan_east, box.xMax())
        if name.startswith("ring_"):
            ring_west = box.xMin() if ring_west is None else min(ring_west, box.xMin())
    check("pin sides", not wrong, "every port on its interface's edge" if not wrong else ", ".join(wrong[:10]))
    check("clock corner", corner and max(corner) < 10.0,
          f"clk and rst_n within {max(corner):.1f} um of the southwest corner" if corner else "not found")
    check("scan at the west end", ring_west is not None and scan_east <= ring_west,
          "scan pins west of the ring pins" if ring_west is not None and scan_east <= ring_west
          else "scan pins reach east of the ring pins")
    check("pin layers", layers <= {"M4", "M5", "M6"}, ", ".join(sorted(layers)))

    tracks = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side, box = pin_side(block, bterm)
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                layer = shape.getTechLayer()
                along = (box.yMin() + box.yMax()) // 2 if side in ("west", "east") else (box.xMin() + box.xMax()) // 2
                tracks.setdefault((side, layer.getName(), layer.getPitch()), []).append(along)
    crowded = []
    for (side, layer, pitch), positions in tracks.items():
        positions.sort()
        closest = min((second - first for first, second in zip(positions, positions[1:])), default=pitch)
        if closest < pitch:
            crowded.append(f"{side} {layer} {microns(block, closest):.3f} um")
    check("pin pitch", not crowded, "every pin at least one track from its neighbour" if not crowded
          else ", ".join(crowded))


# ROUTING LAYERS

def check_layers(block, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    check("routing layers", top == "M7" and bottom == "M2", f"MIN_ROUTING_LAYER {bottom}, MAX_ROUTING_LAYER {top}")
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.getTechLayer() is not None and shape.getTechLayer().getRoutingLevel() > 7:
                    high.add(shape.getTechLayer().getName())
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            operation = decoder.next()
            if operation == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > 7:
                high.add(layer.getName())
    check("nothing above M7", not high, ", ".join(sorted(high)) if high else "supply and signal wires on M7 and below")


# VT MIX

def check_vt(block):
    counts = {"L": 0, "R": 0, "SL": 0}
    for inst in block.getInsts():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", inst.getMaster().getName())
        if match and inst.getMaster().getType() != "CORE_SPACER":
            counts[match.group(1)] += 1
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / max(1, total)
    check("SLVT share", share <= SLVT_LIMIT,
          f"{share:.1f}% of {total} cells (LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']})")


# SCAN CHAINS

def loads_through_buffers(net, depth=0):
    """Input pins that a net reaches, looking through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if re.match(r"(BUF|INV|HB)", master) and depth < 8:
            output = iterm.getInst().findITerm("Y")
            if output is not None and output.getNet() is not None:
                found.extend(loads_through_buffers(output.getNet(), depth + 1))
        else:
            found.append(iterm)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(bterm)
    return found


def check_chains(block, settings):
    exclude = settings.get("SCAN_EXCLUDE", "").split()
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFFHQN", inst.getMaster().getName())
             and not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in exclude)]
    check("scan flops", not plain and scan_flops,
          f"{len(scan_flops)} scan flops, {len(plain)} plain flops outside the synchronizers"
          + (f" ({', '.join(plain[:5])})" if plain else ""))

    lengths = []
    problems = []
    seen = set()
    for chain in range(CHAIN_COUNT):
        start = block.findBTerm(f"scan_in[{chain}]")
        end_name = f"scan_out[{chain}]"
        if start is None or start.getNet() is None:
            problems.append(f"chain {chain} has no scan_in")
            lengths.append(0)
            continue
        net = start.getNet()
        length = 0
        clocks = set()
        reached_end = False
        while length <= len(scan_flops):
            loads = loads_through_buffers(net)
            outputs = [load for load in loads if isinstance(load, odb.dbBTerm)]
            scan_inputs = [load for load in loads if isinstance(load, odb.dbITerm) and load.getMTerm().getName() == "SI"
                           and load.getInst().getName() in scan_flops]
            if any(output.getName() == end_name for output in outputs):
                reached_end = True
                break
            if len(scan_inputs) != 1:
                problems.append(f"chain {chain} breaks after {length} flops ({len(scan_inputs)} scan inputs)")
                break
            flop = scan_inputs[0].getInst()
            if flop.getName() in seen:
                problems.append(f"chain {chain} meets {flop.getName()} a second time")
                break
            seen.add(flop.getName())
            clock = flop.findITerm("CLK").getNet()
            clocks.add(clock.getName() if clock else None)
            length += 1
            net = flop.findITerm("QN").getNet()
            if net is None:
                problems.append(f"chain {chain} stops at {flop.getName()}")
                break
        if not reached_end and not any(problem.startswith(f"chain {chain} ") for problem in problems):
            problems.append(f"chain {chain} never reaches {end_name}")
        lengths.append(length)
    missing = len(scan_flops) - len(seen)
    check("scan chains", not problems and missing == 0,
          f"lengths {lengths}, {missing} scan flops on no chain" + (f"; {'; '.join(problems[:4])}" if problems else ""))
    core_lengths = lengths[:CORE_CHAINS]
    if min(core_lengths) > 0:
        spread = (max(core_lengths) - min(core_lengths)) / max(core_lengths)
        check("clk chain balance", spread <= CHAIN_SPREAD,
              f"{min(core_lengths)} to {max(core_lengths)} flops, {100 * spread:.1f}% apart")
        spread_all = (max(lengths) - min(lengths)) / max(lengths)
        check("all chains within 10%", spread_all <= CHAIN_SPREAD,
              f"ring_clk chain {lengths[-1]} flops against {min(core_lengths)} to {max(core_lengths)} on clk")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--tolerance", type=float,
                        help="allowed distance of the measured utilization from 52%%, in points; by default 5 "
                             "before routing, for the tree, hold and timing repair still to come, and 0.5 after it")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--no-chains", action="store_true", help="for a database from before stitching")
    arguments = parser.parse_args()

    for path in (arguments.database, arguments.config):
        if not os.path.isfile(path):
            print(f"FAIL input: {path} does not exist")
            sys.exit(1)
    settings = read_config(arguments.config)
    read_pending(arguments.pending)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == BANK]

    routed = any(net.getWire() is not None for net in block.getNets())
    tolerance = arguments.tolerance if arguments.tolerance is not None else (0.5 if routed else 5.0)
    utilization, cell_area, core_area, macro_area = check_outline(block, macros)
    check("utilization", abs(utilization - UTILIZATION_TARGET) <= tolerance,
          f"{utilization:.2f}% = {cell_area:.0f} um2 of cells / ({core_area:.0f} - {macro_area:.0f}) um2, "
          f"target {UTILIZATION_TARGET:.0f} +- {tolerance:g} {'after' if routed else 'before'} routing")
    check_banks(block, macros)
    check_scheduler_area(block, macros, routed)
    check_pins(block, settings)
    check_layers(block, settings)
    check_vt(block)
    if not arguments.no_chains:
        check_chains(block, settings)

    failed = results.count("fail")
    print(f"{results.count('pass')} passed, {failed} failed, {results.count('open')} open")
    sys.exit(1 if failed else 0)


main()
