#!/usr/bin/env -S openroad -python -no_splash -exit
import argparse
import glob
import os
import sys

from openroad import Design, Tech

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
DEFAULT_DATABASE = "build/flow/results/asap7/enif_tc/base/6_final.odb"
UTILIZATION_TARGET = 52.0
SLVT_LIMIT = 35.0
SKEW_LIMIT = 80.0
INSERTION_TARGET = 350.0
INSERTION_TOLERANCE = 10.0
ROOT_FANOUT = 8  # before clock tree synthesis the clk port drives every sink and clock gate

results = {}


def figure(name, value, passed, target):
    results[name] = passed
    shown = value if isinstance(value, (str, int)) else f"{value:.1f}"
    print(f"FIGURE {name} {shown} {'PASS' if passed else 'FAIL'} ({target})")


def tcl(design, command):
    """Runs a Tcl command and raises on its error, which evalTclString would return as text."""
    status = design.evalTclString(f"catch {{{command}}} enif_result")
    result = design.evalTclString("set enif_result")
    if status != "0":
        raise RuntimeError(f"{command.splitlines()[0]}: {result}")
    return result


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# AREA AND VT MIX

def measure_utilization(block, tolerance):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    macro_area = 0.0
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            macro_area += microns(block, box.getDX()) * microns(block, box.getDY())
        elif master.getType() != "CORE_SPACER":
            cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * cell_area / (core_area - macro_area)
    figure("utilization_pct", utilization, abs(utilization - UTILIZATION_TARGET) <= tolerance,
           f"target {UTILIZATION_TARGET:.0f} +- {tolerance:g}, {cell_area:.0f} um2 of cells over "
           f"{core_area:.0f} - {macro_area:.0f} um2")


def measure_slvt(block):
    # Taps, fill and decap carry no logic and are left out of the count.
    flavours = {"L": 0, "R": 0, "SL": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
            flavour = master.getName().rsplit("_", 1)[-1]
            flavours[flavour] = flavours.get(flavour, 0) + 1
    cells = sum(flavours.values())
    share = 100.0 * flavours["SL"] / max(1, cells)
    figure("slvt_share_pct", share, share <= SLVT_LIMIT,
           f"limit {SLVT_LIMIT:.0f}, {flavours['SL']} of {cells} cells, LVT {flavours['L']}, RVT {flavours['R']}")


# CLOCK TREE

def clock_tree_built(block):
    port = block.findBTerm("clk")
    if port is None or port.getNet() is None:
        return False
    return len(port.getNet().getITerms()) <= ROOT_FANOUT


def routed(block):
    return any(net.getWire() is not None for net in block.getNets() if net.getSigType() == "SIGNAL")


def measure_clock(design, block, sdc, spef):
    # The flow's constraints find the repository through ENIF_ROOT.
    tcl(design, f"set ::env(ENIF_ROOT) {os.environ.get('ENIF_ROOT', os.getcwd())}")
    tcl(design, f"read_sdc {sdc}")
    tcl(design, f"source {PLATFORM}/setRC.tcl")
    # The flow's SPEF comes first. Extraction without a process corner leaves the wires
    # without parasitics, which understates insertion and overstates skew.
    if spef:
        tcl(design, f"read_spef {spef}")
        parasitics = f"parasitics from {os.path.basename(spef)}"
    elif routed(block):
        tcl(design, "define_process_corner -ext_model_index 0 X")
        tcl(design, f"extract_parasitics -ext_model_file {PLATFORM}/rcx_patterns.rules")
        parasitics = "extracted"
    else:
        tcl(design, "estimate_parasitics -placement")
        parasitics = "estimated from placement"
    tcl(design, "set_propagated_clock [all_clocks]")

    arrivals = tcl(design,
                   "set arrivals {}\n"
                   "foreach pin [all_registers -clock clk -clock_pins] {\n"
                   "  lappend arrivals [get_property [get_cells -of_objects $pin] ref_name]"
                   " [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]\n"
                   "}\n"
                   "set arrivals").split()
    cells = arrivals[0::3]
    times = [float(value) for value in arrivals[1::3]]
    early = [float(value) for value in arrivals[2::3]]
    if not times:
        raise RuntimeError("no clock pins on clk")
    banks = sum(1 for cell in cells if cell.startswith("fakeram"))
    macros = sum(1 for inst in block.getInsts() if inst.getMaster().isBlock())
    figure("clock_sram_pins", banks, banks == macros, f"of {macros} SRAM clock pins timed on clk")

    where = f"{len(times)} clk sinks, slow corner, {parasitics}"
    skew = max(times) - min(times)
    figure("clock_skew_ps", skew, skew <= SKEW_LIMIT,
           f"limit {SKEW_LIMIT:.0f}, latest minus earliest arrival, {where}")

    # Insertion is the registers' mean arrival, midway between early and late, which the
    # port budgets count from and the neighbours match. The banks are left out.
    register_times = [(late + soon) / 2 for cell, late, soon in zip(cells, times, early)
                      if not cell.startswith("fakeram")]
    insertion = sum(register_times) / len(register_times)
    figure("clock_insertion_ps", insertion, abs(insertion - INSERTION_TARGET) <= INSERTION_TOLERANCE,
           f"target {INSERTION_TARGET:.0f} +/- {INSERTION_TOLERANCE:.0f}, mean arrival of "
           f"{len(register_times)} registers, latest {max(times):.1f}, earliest {min(times):.1f}")


def main():
    parser = argparse.ArgumentParser(description="Utilization, SLVT share, clock skew and insertion delay of a database.")
    parser.add_argument("database", nargs="?", default=DEFAULT_DATABASE)
    parser.add_argument("--sdc", default="flow/enif_tc_flow.sdc")
    parser.add_argument("--spef", help="parasitics to read; default: the SPEF beside the database, if there is one")
    parser.add_argument("--tolerance", type=float, default=0.5, help="allowed utilization distance from 52%%, in points")
    parser.add_argument("--clock-tree", action="store_true", help="fail when the database has no clock tree")
    parser.add_argument("--only", choices=["utilization", "slvt", "clock"], help="measure one figure group")
    arguments = parser.parse_args()
    for path in (arguments.database, arguments.sdc):
        if not os.path.isfile(path):
            print(f"measure FAIL: no file {path}")
            sys.exit(1)

    tech = Tech()
    libraries = []
    for flavour in ("LVT", "RVT", "SLVT"):
        libraries += sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_*_{flavour}_SS_nldm_2*.lib*"))
    libraries.append(f"{PLATFORM}/lib/NLDM/fakeram_256x128.lib")
    for library in libraries:
        tech.readLiberty(library)
    design = Design(tech)
    design.readDb(arguments.database)
    block = design.getBlock()

    if arguments.only in (None, "utilization"):
        measure_utilization(block, arguments.tolerance)
    if arguments.only in (None, "slvt"):
        measure_slvt(block)
    if arguments.only in (None, "clock"):
        if clock_tree_built(block):
            spef = arguments.spef or os.path.splitext(arguments.database)[0] + ".spef"
            measure_clock(design, block, arguments.sdc, spef if os.path.isfile(spef) else None)
        else:
            for name in ("clock_skew_ps", "clock_insertion_ps"):
                figure(name, "not_measured", not arguments.clock_tree, "no clock tree in this database")

    failed = [name for name, passed in results.items() if not passed]
    print(f"measure {'FAIL' if failed else 'PASS'}: {arguments.database}, {len(results) - len(failed)} of {len(results)} "
          f"figures met" + (f", failed: {' '.join(failed)}" if failed else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
