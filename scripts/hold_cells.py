#!/usr/bin/env -S openroad -python -no_splash -exit
import argparse
import glob
import os
import re
import statistics
import sys
from collections import Counter

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from measure import figure, microns, results, tcl  # noqa: E402

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
DEFAULT_DATABASE = "build/flow/results/asap7/enif_tc/base/6_final.odb"
BANK = "fakeram_256x128"

# The platform's Liberty sets, as the flow reads them for CORNERS (SIMPLE also ships a later
# release, which the flow leaves out).
LIBRARY_GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120"))

# repair_timing names every cell that it inserts for hold hold<N>, in the flow and in both ECOs.
HOLD_NAME = re.compile(r"hold\d+")
HOLD_NAME_INSIDE = re.compile(r"(^|[./\\])hold\d+")
PASS_THROUGH = re.compile(r"(BUF|INV|HB)")

CLASSES = ("scan", "port", "sram", "other")
CLASS_TITLES = {
    "scan": "scan paths",
    "port": "ports",
    "sram": "SRAM inputs",
    "other": "other",
}

problems = []


def area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


# TRACING

def passes_through(inst):
    return HOLD_NAME.fullmatch(inst.getName()) is not None or PASS_THROUGH.match(inst.getMaster().getName()) is not None


def single_pin(inst, io_type):
    pins = [iterm for iterm in inst.getITerms()
            if iterm.getSigType() == "SIGNAL" and iterm.getIoType() == io_type]
    return pins[0] if len(pins) == 1 else None


def endpoints(hold):
    """Input pins and output ports that the cell's output reaches through buffers, inverters and hold cells."""
    found = []
    seen = {hold.getName()}
    frontier = [hold]
    while frontier:
        inst = frontier.pop()
        output = single_pin(inst, "OUTPUT")
        if output is None or output.getNet() is None:
            problems.append(f"{inst.getName()} has no single driven output")
            continue
        net = output.getNet()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            if passes_through(load) and not load.getMaster().isBlock():
                if load.getName() not in seen:
                    seen.add(load.getName())
                    frontier.append(load)
            else:
                found.append(iterm)
        found.extend(bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
    return found


def source(hold):
    """The output pin or input port that drives the cell, back through buffers, inverters and hold cells."""
    inst = hold
    for _ in range(10000):
        input_pin = single_pin(inst, "INPUT")
        net = input_pin.getNet() if input_pin is not None else None
        if net is None:
            return None
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(ports) + len(drivers) != 1:
            return None
        if ports:
            return ports[0]
        driver = drivers[0].getInst()
        if not passes_through(driver) or driver.getMaster().isBlock():
            return drivers[0]
        inst = driver
    return None


def endpoint_kind(pin):
    if isinstance(pin, odb.dbBTerm):
        return "output port"
    master = pin.getInst().getMaster()
    if master.getName() == BANK:
        return "SRAM " + re.sub(r"\\?\[.*", "", pin.getMTerm().getName())
    if pin.getMTerm().getName() == "SI" and master.getName().startswith("SDF"):
        return "SI"
    if master.getName().startswith(("SDF", "DFF")) and pin.getMTerm().getName() == "D":
        return "flop D"
    return "logic input"


# A pin's class is scan for an SI pin, port for an output port or any pin on a chain from an
# input port, SRAM for a bank input, and other for the rest. A cell that reaches pins of several
# classes takes the first of scan, port, SRAM and other, so the classes add up to the total: SI
# comes first because the chains from scan_in ports are scan paths, and a port before an SRAM
# input because the port's zero minimum delay is what asks for the delay there.
def pin_class(kind, from_port):
    if kind == "SI":
        return "scan"
    if from_port or kind == "output port":
        return "port"
    if kind.startswith("SRAM"):
        return "sram"
    return "other"


# TIMING

def load_timing(design, spef, sdc):
    tcl(design, f"set ::env(ENIF_ROOT) {os.environ.get('ENIF_ROOT', os.getcwd())}")
    tcl(design, "set ::clock_tree_built 1")
    for corner in ("slow", "fast"):
        tcl(design, f"read_spef -corner {corner} {spef}")
    tcl(design, f"source {sdc}")
    tcl(design, "set_propagated_clock [all_clocks]")
    tcl(design, "sta::set_analysis_type_cmd on_chip_variation")
    tcl(design, "sta::set_recovery_removal_checks_enabled 1")
    tcl(design, "sta::set_gated_clk_checks_enabled 1")

    # The port delays ask for clock arrivals, so the parasitics are read again after the SDC.
    for corner in ("slow", "fast"):
        tcl(design, f"read_spef -corner {corner} {spef}")
    # The worst fast-corner hold path to the pin, or through it when the pin is no endpoint.
    tcl(design,
        "proc fast_hold_slack {pins} {\n"
        "  set slacks {}\n"
        "  foreach {type name} $pins {\n"
        "    set object [get_$type -quiet $name]\n"
        "    if {[llength $object] != 1} { error \"no single $type $name\" }\n"
        "    set slack {}\n"
        "    foreach option {-to -through} {\n"
        "      if {[catch {find_timing_paths -path_delay min -scenes fast $option $object} ends] || ![llength $ends]} continue\n"
        "      set slack [sta::time_sta_ui [[lindex $ends 0] slack]]\n"
        "      break\n"
        "    }\n"
        "    lappend slacks $slack\n"
        "  }\n"
        "  return $slacks\n"
        "}")


def sta_object(pin):
    if isinstance(pin, odb.dbBTerm):
        return f"ports {{{pin.getName()}}}"
    return f"pins {{{pin.getInst().getName()}/{pin.getMTerm().getName()}}}"


def fast_hold_slacks(design, pins):
    slacks = {}
    names = sorted(pins)
    for start in range(0, len(names), 500):
        batch = names[start:start + 500]
        values = tcl(design, "fast_hold_slack {" + " ".join(pins[name] for name in batch) + "}")
        values = values.split(" ") if values else []
        if len(values) != len(batch):
            raise RuntimeError(f"{len(values)} slacks for {len(batch)} pins")
        for name, value in zip(batch, values):
            slacks[name] = float(value) if value not in ("", "{}") else None
    return slacks


def pin_name(pin):
    if isinstance(pin, odb.dbBTerm):
        return pin.getName()
    return f"{pin.getInst().getName()}/{pin.getMTerm().getName()}"


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Hold-repair cells of a database, by endpoint class.")
    parser.add_argument("database", nargs="?", default=DEFAULT_DATABASE)
    parser.add_argument("--spef", help="extracted parasitics, for the median fast-corner hold slack of each class")
    parser.add_argument("--sdc", default="constraints/enif_tc_func.sdc")
    parser.add_argument("--max-cells", type=int, default=1200)
    parser.add_argument("--max-area", type=float, default=114.0, help="um2")
    arguments = parser.parse_args()
    for path in [arguments.database] + ([arguments.spef, arguments.sdc] if arguments.spef else []):
        if not os.path.isfile(path):
            print(f"hold_cells FAIL: no file {path}")
            sys.exit(1)

    tech = Tech()
    if arguments.spef:
        tcl_libraries = []
        for corner, name in (("slow", "SS"), ("fast", "FF")):
            for flavour in ("LVT", "RVT", "SLVT"):
                for group, date in LIBRARY_GROUPS:
                    tcl_libraries.append((corner, glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_{name}_nldm_{date}.lib*")))
            tcl_libraries.append((corner, [f"{PLATFORM}/lib/NLDM/{BANK}.lib"]))
    design = Design(tech)
    if arguments.spef:
        tcl(design, "define_corners slow fast")
        for corner, found in tcl_libraries:
            if len(found) != 1 or not os.path.isfile(found[0]):
                print(f"hold_cells FAIL: no single Liberty file for {corner} among {found}")
                sys.exit(1)
            tcl(design, f"read_liberty -corner {corner} {found[0]}")
    design.readDb(arguments.database)
    block = design.getBlock()
    if block is None:
        print(f"hold_cells FAIL: no block in {arguments.database}")
        sys.exit(1)

    # HOLD CELLS
    holds = []
    for inst in block.getInsts():
        name = inst.getName()
        if HOLD_NAME.fullmatch(name):
            holds.append(inst)
            if not PASS_THROUGH.match(inst.getMaster().getName()) or inst.getMaster().isBlock():
                problems.append(f"{name} is a {inst.getMaster().getName()}, not a buffer or delay cell")
        elif HOLD_NAME_INSIDE.search(name):
            problems.append(f"{name} carries a hold cell's name inside its own")

    classes = {}
    served = {group: {} for group in CLASSES}
    kinds = {group: Counter() for group in CLASSES}
    several = 0
    for inst in holds:
        pins = endpoints(inst)
        start = source(inst)
        if not pins or start is None:
            problems.append(f"{inst.getName()} reaches {len(pins)} pins and "
                            f"{'no single source' if start is None else 'its source'}")
            continue
        from_port = isinstance(start, odb.dbBTerm)
        reached = set()
        for pin in pins:
            kind = endpoint_kind(pin)
            group = pin_class(kind, from_port)
            reached.add(group)
            name = pin_name(pin)
            if name not in served[group]:
                served[group][name] = sta_object(pin)
                kinds[group][kind + (" from an input port" if from_port and kind != "output port" else "")] += 1
        classes[inst.getName()] = next(group for group in CLASSES if group in reached)
        several += len(reached) > 1

    count = len(holds)
    total_area = sum(area(block, inst) for inst in holds)
    figure("hold_cells", count, count <= arguments.max_cells, f"at most {arguments.max_cells}")
    figure("hold_cells_area_um2", total_area, total_area <= arguments.max_area, f"at most {arguments.max_area:g}")

    medians = {}
    if arguments.spef:
        try:
            load_timing(design, arguments.spef, arguments.sdc)
            for group in CLASSES:
                slacks = fast_hold_slacks(design, served[group])
                missing = [name for name, slack in slacks.items() if slack is None]
                if missing:
                    problems.append(f"{len(missing)} {group} endpoints without a fast-corner hold path, "
                                    f"first {missing[0]}")
                values = [slack for slack in slacks.values() if slack is not None]
                medians[group] = statistics.median(values) if values else None
        except RuntimeError as error:
            problems.append(f"timing: {error}")

    # TABLES
    print()
    print(f"{'class':<14}{'cells':>7}{'area um2':>10}{'endpoints':>11}{'median FF hold ps':>19}  endpoints by kind")
    for group in CLASSES:
        members = [inst for inst in holds if classes.get(inst.getName()) == group]
        median = medians.get(group)
        shown = "" if median is None else f"{median:.1f}"
        reached = ", ".join(f"{number} {kind}" for kind, number in sorted(kinds[group].items()))
        print(f"{CLASS_TITLES[group]:<14}{len(members):>7}{sum(area(block, inst) for inst in members):>10.1f}"
              f"{len(served[group]):>11}{shown:>19}  {reached}")
    print(f"{'total':<14}{count:>7}{total_area:>10.1f}")
    print(f"{several} cells reach endpoints of more than one class and are counted in the first of "
          f"scan, port, SRAM, other. Endpoints are counted under their own class.")

    print()
    print(f"{'master':<24}{'cells':>7}{'area um2':>10}")
    for master, number in sorted(Counter(inst.getMaster().getName() for inst in holds).items()):
        masters = [inst for inst in holds if inst.getMaster().getName() == master]
        print(f"{master:<24}{number:>7}{sum(area(block, inst) for inst in masters):>10.1f}")
    print()

    for problem in problems[:20]:
        print(f"hold_cells ERROR: {problem}")
    if len(problems) > 20:
        print(f"hold_cells ERROR: {len(problems) - 20} more")
    failed = [name for name, passed in results.items() if not passed]
    verdict = "FAIL" if failed or problems else "PASS"
    print(f"hold_cells {verdict}: {arguments.database}, {len(results) - len(failed)} of {len(results)} figures met"
          + (f", failed: {' '.join(failed)}" if failed else "")
          + (f", {len(problems)} items not read or classified" if problems else ""))
    sys.exit(1 if verdict == "FAIL" else 0)


main()
