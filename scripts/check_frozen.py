#!/usr/bin/env -S openroad -python -no_splash -exit
"""Compares the macros and the supply-net shapes of an ECO database with its starting database.

Run as: openroad -python -no_splash -exit scripts/check_frozen.py START.odb ECO.odb
"""

import argparse
import os
import sys

import odb


def macros(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getOrigin()), inst.getOrient(),
                                     inst.getPlacementStatus())
    return found


def box_key(layer, box):
    return (layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())


def supply_shapes(block):
    """Every special-wire shape and via of the power and ground nets, with their pins."""
    found = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        shapes = []
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    via = shape.getBlockVia() or shape.getTechVia()
                    shapes.append(("via", via.getName() if via else "", shape.xMin(), shape.yMin(),
                                   shape.xMax(), shape.yMax()))
                else:
                    shapes.append(box_key(shape.getTechLayer().getName(), shape))
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    shapes.append(("pin", bterm.getName()) + box_key(box.getTechLayer().getName(), box)[1:])
        found[net.getName()] = sorted(shapes)
    return found


def load(path):
    if not os.path.isfile(path):
        raise OSError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("eco")
    arguments = parser.parse_args()
    start = load(arguments.start)
    eco = load(arguments.eco)
    problems = []

    # MACROS
    before = macros(start)
    after = macros(eco)
    if not before:
        problems.append("the starting database has no macros")
    for name in sorted(set(before) | set(after)):
        if before.get(name) != after.get(name):
            problems.append(f"macro {name}: {before.get(name)} became {after.get(name)}")

    # SUPPLY NETS
    before = supply_shapes(start)
    after = supply_shapes(eco)
    if not any(before.values()):
        problems.append("the starting database has no supply shapes")
    for name in sorted(set(before) | set(after)):
        old = before.get(name, [])
        new = after.get(name, [])
        if old != new:
            lost = len(set(old) - set(new))
            gained = len(set(new) - set(old))
            problems.append(f"supply net {name}: {len(old)} shapes became {len(new)}, {lost} lost, {gained} new")

    for problem in problems:
        print(problem)
    shapes = sum(len(shapes) for shapes in before.values())
    print(f"frozen macros and grid {'FAIL' if problems else 'PASS'}: {len(macros(start))} macros, "
          f"{shapes} supply shapes on {len(before)} nets compared")
    return 1 if problems else 0


try:
    sys.exit(main())
except OSError as error:
    print(f"frozen macros and grid FAIL: {error}")
    sys.exit(1)
