#!/usr/bin/env python3
import argparse
import fnmatch
import itertools
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import revb_netlist as netlists  # noqa: E402

ROUNDS = 8


class PatchError(Exception):
    pass


class Patch:
    """Edits the database netlist until every endpoint computes what the synthesized netlist does."""

    def __init__(self, database, synthesis, masters, work, excluded_ports, scan_exclude):
        self.database = database
        self.synthesis = synthesis
        self.masters = masters
        self.work = work
        self.excluded_ports = excluded_ports
        self.scan_exclude = scan_exclude
        self.edits = []
        self.added = []
        self.removed = []
        self.redriven = []
        self.registers = []   # (instance, clock leaf)
        self.count = 0
        self.log = []
        self.sweep_from = []

    # NAMES AND EDITS

    def new_name(self, kind):
        self.count += 1
        return f"revb_{kind}_{self.count}"

    def new_net(self):
        name = self.new_name("net")
        self.edits.append(f"eco_net {name}")
        return name

    def new_cell(self, master, pins, name=None):
        name = name or self.new_name("cell")
        self.database.cells[name] = (master, dict(pins))
        self.edits.append(f"eco_cell {{{name}}} {master}")
        for pin, net in pins.items():
            self.edits.append(f"eco_connect {{{name}}} {pin} {{{net}}}")
        self.added.append(name)
        return name

    def connect(self, cell, pin, net):
        self.database.cells[cell][1][pin] = net
        self.edits.append(f"eco_connect {{{cell}}} {pin} {{{net}}}")

    def disconnect(self, cell, pin):
        self.database.cells[cell][1].pop(pin, None)
        self.edits.append(f"eco_disconnect {{{cell}}} {pin}")

    # EQUIVALENCE
    # One BLIF holds the database, the synthesized netlist and its cofactor with the new
    # registers held at the values that switch the change off. ABC merges every pair of
    # nodes that it proves equal, so nets in one class are equal for every register state.

    def classes(self, views, outputs_of, tag):
        blif = os.path.join(self.work, f"{tag}.blif")
        merged = os.path.join(self.work, f"{tag}_fraig.blif")
        leaf_names, outputs = netlists.write_blif(blif, views, outputs_of)
        # fraig's default of 100 backtracks a SAT problem left tags.hit[2] unproven on the
        # release database of revision A, and the patch then copied its whole cone (98 cells
        # in place of 32, setup -342 ps after the route). With 10,000 it is proven and the
        # patch step takes 80 s.
        result = subprocess.run(["yosys-abc", "-c", f"read_blif {blif}; strash; fraig -C 10000; write_blif {merged}"],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(merged):
            raise PatchError(f"ABC failed on {blif}: {result.stdout[-2000:]}{result.stderr[-2000:]}")
        signals = netlists.read_classes(merged)
        found = {}
        for name, prefix, net in outputs:
            found[(prefix, net)] = signals[name]
        return leaf_names, found

    def signal(self, leaf_names, found, prefix, logic, net, fixed=None):
        if net == "1'b0":
            return ("0", False)
        if net == "1'b1":
            return ("1", False)
        if net in logic.leaves:
            leaf = logic.leaves[net]
            if fixed and leaf in fixed:
                value = fixed[leaf]
                if isinstance(value, str):
                    return (value[1], False)
                return (leaf_names[value[0]], value[1])
            return (leaf_names[leaf], False)
        return found.get((prefix, net), (f"?{prefix}:{net}", False))

    def compared_endpoints(self, database, synthesis):
        names = []
        for name in synthesis.endpoints:
            if name not in database.endpoints:
                continue
            if name.endswith("/CLK") or any(fnmatch.fnmatchcase(name, port) for port in self.excluded_ports):
                continue
            names.append(name)
        return names

    # NEW REGISTERS

    def add_registers(self, synthesis, database):
        known = set(database.leaves.values())
        new = []
        for name, (master_name, pins) in self.synthesis.cells.items():
            master = self.masters.get(master_name)
            if master is None or master.logic() or master_name.startswith(("ICG", "fakeram")):
                continue
            if f"{netlists.register_key(name)}/QN" in known:
                continue
            match = re.match(r"DFFHQNx([123])_ASAP7_75t_(R|L|SL)$", master_name)
            if not match:
                raise PatchError(f"new register {name} is a {master_name}, which has no scan twin")
            scan = not any(fnmatch.fnmatchcase(name, pattern) for pattern in self.scan_exclude)
            target = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if scan else master_name
            clock = synthesis.leaves.get(pins["CLK"])
            if clock is None:
                raise PatchError(f"new register {name} has no clock leaf")
            output = self.new_net()
            self.new_cell(target, {"QN": output}, name=name)
            self.registers.append((name, clock, scan))
            new.append(name)
        missing = [leaf for leaf in known - set(synthesis.leaves.values())
                   if not leaf.endswith(("/GCLK",)) and leaf not in self.database.inputs]
        if missing:
            raise PatchError(f"registers of the database missing from the synthesis: {sorted(missing)[:10]}")
        return new

    # REBUILDING A SYNTHESIZED NET IN THE DATABASE

    def build(self, net, context):
        """A database net that carries the synthesized net, copying gates where none does."""
        memo = context["memo"]
        if net in memo:
            return memo[net]
        synthesis = context["synthesis"]
        if net in ("1'b0", "1'b1"):
            tie = "TIELOx1_ASAP7_75t_R" if net == "1'b0" else "TIEHIx1_ASAP7_75t_R"
            output = self.new_net()
            self.new_cell(tie, {"L" if net == "1'b0" else "H": output})
            memo[net] = output
            return output
        if net in synthesis.leaves:
            leaf = synthesis.leaves[net]
            if leaf not in context["leaf_nets"]:
                raise PatchError(f"leaf {leaf} has no net in the database")
            memo[net] = context["leaf_nets"][leaf]
            return memo[net]
        if net in context["targets"] and net != context.get("root"):
            memo[net] = context["targets"][net]
            return memo[net]
        node, inverted = context["synthesis_signal"](net)
        same = [member for member, flipped in context["members"].get(node, [])
                if flipped == inverted and member not in context["avoid"]]
        if same:
            memo[net] = same[0]
            return same[0]
        if net not in synthesis.gates:
            raise PatchError(f"synthesized net {net} has no driver")
        opposite = [member for member, flipped in context["members"].get(node, [])
                    if flipped != inverted and member not in context["avoid"]]
        if opposite:
            output = context["outputs"].pop(net, None) or self.new_net()
            self.new_cell("INVx1_ASAP7_75t_R", {"A": opposite[0], "Y": output})
            memo[net] = output
            return output
        _, master, pin, inputs = synthesis.gates[net]
        pins = {input_pin: self.build(input_net, context) for input_pin, input_net in inputs}
        output = context["outputs"].pop(net, None) or self.new_net()
        pins[pin] = output
        self.new_cell(master.name, pins)
        memo[net] = output
        return output

    def fanout(self, database, nets):
        """Database nets in the transitive fanout of nets, through logic only."""
        loads = database.loads
        seen = set(nets)
        stack = list(nets)
        while stack:
            net = stack.pop()
            for cell, _ in loads.get(net, []):
                master_name, pins = self.database.cells[cell]
                master = self.masters.get(master_name)
                if master is None or not master.logic():
                    continue
                for pin, output in pins.items():
                    if master.is_output(pin) and output not in seen:
                        seen.add(output)
                        stack.append(output)
        return seen

    # ROUNDS

    def run(self):
        synthesis = netlists.Logic(self.synthesis, self.masters)
        database = netlists.Logic(self.database, self.masters)
        original_leaves = set(database.leaves.values())
        new_registers = self.add_registers(synthesis, database)
        database = netlists.Logic(self.database, self.masters)
        new_leaves = sorted(set(synthesis.leaves.values()) - original_leaves)
        self.log.append(f"new registers: {' '.join(new_registers) or 'none'}")

        # Values of the new registers that switch the change off. Constants are tried first.
        # Where none serves, each new register in turn may follow the existing register whose
        # input is nearest to its own on random values, in either polarity.
        compared = self.compared_endpoints(database, synthesis)
        if len(new_leaves) > 4:
            raise PatchError(f"{len(new_leaves)} new registers, too many to try their values")
        trials = [dict(zip(new_leaves, combo)) for combo in itertools.product(["C0", "C1"], repeat=len(new_leaves))]
        best = self.best_cofactor(database, synthesis, compared, trials, "constants")
        for leaf in new_leaves:
            if best[0] == 0:
                break
            trials = [dict(best[1], **{leaf: (other, inverted)})
                      for other in self.nearest_registers(synthesis, leaf, set(new_leaves))
                      for inverted in (False, True)]
            if trials:
                best = min(best, self.best_cofactor(database, synthesis, compared, trials, "registers"),
                           key=lambda entry: entry[0])
        off = best[1]
        self.log.append(f"change off with {off or 'no new registers'}: {best[0]} of {len(compared)} endpoints "
                        f"still differ")

        for round_number in range(1, ROUNDS + 1):
            database = netlists.Logic(self.database, self.masters)
            views = [("d", database, {}), ("r", synthesis, {}), ("z", synthesis, off)]
            leaf_names, found = self.classes(views, lambda prefix, logic: list(logic.gates), f"round{round_number}")

            def database_signal(net):
                return self.signal(leaf_names, found, "d", database, net)

            def synthesis_signal(net):
                return self.signal(leaf_names, found, "r", synthesis, net)

            def cofactor_signal(net):
                return self.signal(leaf_names, found, "z", synthesis, net, off)

            members = {}
            for net in list(database.gates) + list(database.leaves):
                node, inverted = database_signal(net)
                members.setdefault(node, []).append((net, inverted))
            leaf_nets = {leaf: net for net, leaf in database.leaves.items()}

            differing = [name for name in self.compared_endpoints(database, synthesis)
                         if database_signal(database.endpoints[name]) != synthesis_signal(synthesis.endpoints[name])]
            unconnected = [name for name in new_registers
                           if f"{netlists.register_key(name)}/D" not in database.endpoints
                           or database_signal(database.endpoints[f"{netlists.register_key(name)}/D"])
                           != synthesis_signal(synthesis.endpoints[f"{netlists.register_key(name)}/D"])]
            self.log.append(f"round {round_number}: {len(differing)} endpoints differ, "
                            f"{len(unconnected)} new registers to connect")
            if not differing and not unconnected:
                return

            def matched(net):
                return synthesis_signal(net)[0] in members or net in ("1'b0", "1'b1")

            # Nets of the synthesis that have no equal in the database but whose cofactor does:
            # each is a changed version of a database net, which is then driven anew.
            region = synthesis.cone([synthesis.endpoints[name] for name in differing], stop=matched)
            region_set = set(region)
            candidates = {}
            for net in region:
                node, inverted = cofactor_signal(net)
                old = [member for member, flipped in members.get(node, [])
                       if flipped == inverted and member in database.gates]
                if old:
                    candidates[net] = old
            frontier = [net for net in candidates
                        if not any(other in candidates for other in synthesis.cone(
                            synthesis.fanin(net), stop=lambda inner: inner not in region_set))]
            targets = {}
            for net in frontier:
                # The root of a buffer tree stands for the whole tree.
                old = candidates[net]
                roots = [member for member in old
                         if not any(fanin in old for fanin in database.fanin(member))]
                targets[net] = roots[0] if roots else old[0]
            if round_number == ROUNDS or (not targets and not unconnected):
                # Last resort: drive each differing endpoint from its own copy.
                targets = {}
            avoid = self.fanout(database, list(targets.values()))
            context = {"memo": {}, "synthesis": synthesis, "leaf_nets": leaf_nets, "targets": targets,
                       "members": members, "avoid": avoid, "synthesis_signal": synthesis_signal,
                       "outputs": {}}
            for net, old in targets.items():
                cell, pin = self.driver(database, old)
                context["root"] = net
                context["outputs"][net] = old
                self.disconnect(cell, pin)
                self.sweep_from.append(cell)
                self.build(net, context)
                self.redriven.append(old)
                self.log.append(f"  {old} driven anew from {net}")
            context["root"] = None
            for name in unconnected:
                key = f"{netlists.register_key(name)}/D"
                self.connect(name, "D", self.build(synthesis.endpoints[key], context))
            if not targets:
                for name in differing:
                    self.rewire_endpoint(database, synthesis, name, context)
        raise PatchError(f"endpoints still differ after {ROUNDS} rounds")

    def best_cofactor(self, database, synthesis, compared, trials, tag):
        views = [("d", database, {})] + [(f"c{index}", synthesis, fixed) for index, fixed in enumerate(trials)]
        leaf_names, found = self.classes(
            views, lambda prefix, logic: [logic.endpoints[name] for name in compared], tag)
        best = None
        for index, fixed in enumerate(trials):
            differ = sum(1 for name in compared
                         if self.signal(leaf_names, found, "d", database, database.endpoints[name])
                         != self.signal(leaf_names, found, f"c{index}", synthesis, synthesis.endpoints[name], fixed))
            if best is None or differ < best[0]:
                best = (differ, fixed)
        return best

    def nearest_registers(self, synthesis, leaf, new_leaves, count=3, words=4):
        """Registers whose input differs least from the new register's on random leaf values."""
        import random
        generator = random.Random(7)
        mask = (1 << (64 * words)) - 1
        values = {name: generator.getrandbits(64 * words) for name in set(synthesis.leaves.values())}
        nets = netlists.simulate(synthesis, values, mask)
        register = leaf.rsplit("/", 1)[0]
        target = nets.get(synthesis.endpoints.get(f"{register}/D"))
        if target is None:
            return []
        known = set(synthesis.leaves.values()) - new_leaves
        scores = []
        for name, net in synthesis.endpoints.items():
            if not name.endswith("/D") or f"{name[:-2]}/QN" not in known:
                continue
            value = nets.get(net, 0)
            distance = min(bin(value ^ target).count("1"), bin(value ^ target ^ mask).count("1"))
            scores.append((distance, name[:-2]))
        return [f"{name}/QN" for _, name in sorted(scores)[:count]]

    def clock_roots(self):
        """Each register of the database with its clock leaf and that leaf's clock port."""
        database = netlists.Logic(self.database, self.masters)

        def leaf_of(net):
            for _ in range(64):
                if net in database.leaves:
                    return database.leaves[net]
                gate = database.gates.get(net)
                if gate is None or len(gate[3]) != 1:
                    return None
                net = gate[3][0][1]
            return None

        def port_of(leaf):
            for _ in range(8):
                if leaf is None or "/" not in leaf:
                    return leaf
                cell = [name for name in self.database.cells if netlists.register_key(name) == leaf.split("/")[0]]
                if len(cell) != 1:
                    return None
                leaf = leaf_of(self.database.cells[cell[0]][1].get("CLK"))
            return None

        roots = {}
        ports = {}
        for name, (master_name, pins) in self.database.cells.items():
            if not master_name.startswith(("SDFH", "DFFHQN")) or "CLK" not in pins or name in self.added:
                continue
            leaf = leaf_of(pins["CLK"])
            if leaf not in ports:
                ports[leaf] = port_of(leaf)
            roots[name] = (leaf, ports[leaf])
        return roots, ports

    def driver(self, database, net):
        gate = database.gates.get(net)
        if gate is None:
            raise PatchError(f"database net {net} has no gate driving it")
        return gate[0], gate[2]

    def rewire_endpoint(self, database, synthesis, name, context):
        net = self.build(synthesis.endpoints[name], context)
        if "/" in name:
            cell, pin = name.rsplit("/", 1)
            cells = [candidate for candidate in self.database.cells
                     if netlists.register_key(candidate) == cell]
            if len(cells) != 1:
                raise PatchError(f"endpoint {name} matches {len(cells)} cells")
            self.connect(cells[0], pin, net)
            self.log.append(f"  {name} rewired")
        else:
            raise PatchError(f"output port {name} differs and has no changed net to drive it")

    # SWEEP

    def sweep(self):
        database = netlists.Logic(self.database, self.masters)
        ports = set(self.database.resolve(port) for port in self.database.outputs)
        stack = list(self.sweep_from)
        while stack:
            cell = stack.pop()
            if cell not in self.database.cells:
                continue
            master_name, pins = self.database.cells[cell]
            master = self.masters.get(master_name)
            if master is None or not master.logic():
                continue
            outputs = [net for pin, net in pins.items() if master.is_output(pin)]
            if any(database.loads.get(net) or net in ports for net in outputs):
                continue
            inputs = [net for pin, net in pins.items() if not master.is_output(pin)]
            del self.database.cells[cell]
            for net in inputs:
                database.loads[net] = [(load, pin) for load, pin in database.loads.get(net, []) if load != cell]
                driver = database.gates.get(net)
                if driver:
                    stack.append(driver[0])
            if cell in self.added:
                self.added.remove(cell)
            else:
                self.removed.append(cell)
            self.edits.append(f"eco_remove {{{cell}}}")


def main():
    parser = argparse.ArgumentParser(description="Patch a routed netlist to the function of a new synthesis.")
    parser.add_argument("database", help="netlist written from the routed database")
    parser.add_argument("synthesis", help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of macros")
    parser.add_argument("--exclude-port", action="append", default=[], help="ports that layout adds or rewires")
    parser.add_argument("--scan-exclude", default="", help="register names kept off the scan chains")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    masters = netlists.platform_masters(arguments.liberty)
    patch = Patch(netlists.read_verilog(arguments.database, "enif_tc"),
                  netlists.read_verilog(arguments.synthesis, "enif_tc"),
                  masters, arguments.work, arguments.exclude_port, arguments.scan_exclude.split())
    try:
        patch.run()
        patch.sweep()
    finally:
        with open(arguments.report, "w") as report:
            report.write("\n".join(patch.log) + "\n")
            report.write(f"cells added {len(patch.added)}, removed {len(patch.removed)}, "
                         f"nets driven anew {len(patch.redriven)}\n")
            for name, clock, scan in patch.registers:
                report.write(f"register {name} clock {clock} scan {int(scan)}\n")
    roots, ports = patch.clock_roots()
    with open(arguments.tcl, "w") as tcl:
        tcl.write("\n".join(patch.edits) + "\n")
        for name, clock, scan in patch.registers:
            port = ports.get(clock)
            same_leaf = sorted(other for other, (leaf, _) in roots.items() if leaf == clock)
            same_port = sorted(other for other, (_, root) in roots.items() if root == port)
            if not same_leaf or not same_port:
                raise PatchError(f"no register of the database shares the clock {clock} of {name}")
            tcl.write(f"eco_register {{{name}}} {int(scan)} {{{' '.join(same_leaf)}}} {{{' '.join(same_port)}}}\n")
    print("\n".join(patch.log))
    print(f"cells added {len(patch.added)}, removed {len(patch.removed)}, nets driven anew {len(patch.redriven)}")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"revb_patch: {error}")
        sys.exit(1)
