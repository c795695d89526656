#!/usr/bin/env python3
"""Scan chains of a netlist, traced from its structure alone."""
import argparse
import json
import sys
from collections import defaultdict

import kit_cells
import netlist


class TraceError(Exception):
    def __init__(self, message, result=None):
        super().__init__(message)
        self.result = result


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.loads = {}
        self.assigned = {}
        self.drivers = {}
        self.pins = {}

    def cell(self, master):
        return self.cells.get(kit_cells.regular_name(master))

    def instance_pins(self, module, instance):
        key = (module.name, instance.name)
        if key not in self.pins:
            self.pins[key] = netlist.expand_pins(instance, self.modules.get(instance.master))
        return self.pins[key]

    def module_loads(self, module):
        if module.name not in self.loads:
            loads = defaultdict(list)
            for instance in module.instances.values():
                definition = self.modules.get(instance.master)
                cell = self.cell(instance.master)
                for pin, net in self.instance_pins(module, instance).items():
                    if definition is not None:
                        if definition.directions.get(pin.split("[")[0]) == "input":
                            loads[net].append((instance, pin))
                    elif cell is not None and pin in cell.inputs:
                        loads[net].append((instance, pin))
            assigned = defaultdict(list)
            for left, right in module.assigns:
                assigned[right].append(left)
            self.loads[module.name] = loads
            self.assigned[module.name] = assigned
        return self.loads[module.name], self.assigned[module.name]

    # Pins of cells without a kit model (macros) are kept apart, since their
    # direction is unknown: they only name the driver of a net that has no other.
    def module_drivers(self, module):
        if module.name not in self.drivers:
            drivers = defaultdict(list)
            opaque = defaultdict(list)
            for instance in module.instances.values():
                definition = self.modules.get(instance.master)
                cell = self.cell(instance.master)
                for pin, net in self.instance_pins(module, instance).items():
                    if definition is not None:
                        if definition.directions.get(pin.split("[")[0]) == "output":
                            drivers[net].append((instance, pin))
                    elif cell is None:
                        opaque[net].append((instance, pin))
                    elif pin in cell.outputs:
                        drivers[net].append((instance, pin))
            for left, right in module.assigns:
                drivers[left].append((None, right))
            self.drivers[module.name] = (drivers, opaque)
        return self.drivers[module.name]


def hierarchy_name(path, name):
    return ".".join(list(path) + [name.lstrip("\\")])


class Tracer:
    def __init__(self, design, top):
        self.design = design
        self.top = top

    def module_at(self, path):
        module = self.design.modules[self.top]
        for name in path:
            module = self.design.modules[module.instances[name].master]
        return module

    def explore(self, path, net, inverted, seen, strays=None):
        """Chain elements that net reaches through buffers, inverters and
        hierarchy: a list of (kind, path, instance or port, pin, inverted).
        With a strays list, every other pin that the net reaches is added to
        it as text."""
        key = (path, net)
        if key in seen:
            raise TraceError(f"loop at net {hierarchy_name(path, net)}")
        seen.add(key)
        module = self.module_at(path)
        loads, assigned = self.design.module_loads(module)
        found = []
        if module.directions.get(net.split("[")[0]) == "output":
            if path:
                parent_path = path[:-1]
                parent = self.module_at(parent_path)
                instance = parent.instances[path[-1]]
                outer = self.design.instance_pins(parent, instance).get(net)
                if outer is not None and not outer.startswith("1'b"):
                    found += self.explore(parent_path, outer, inverted, seen, strays)
            elif net.split("[")[0] == "scan_out":
                found.append(("output", path, net, None, inverted))
            elif strays is not None:
                strays.append(f"port {net}")
        for other in assigned.get(net, []):
            found += self.explore(path, other, inverted, seen, strays)
        for instance, pin in loads.get(net, []):
            definition = self.design.modules.get(instance.master)
            if definition is not None:
                found += self.explore(path + (instance.name,), pin, inverted, seen, strays)
                continue
            cell = self.design.cell(instance.master)
            if cell is None and strays is not None:
                strays.append(f"{pin} of {hierarchy_name(path, instance.name)} ({instance.master}, no kit model)")
                continue
            if cell.kind in ("buffer", "inverter"):
                output = cell.outputs[0]
                net_out = self.design.instance_pins(module, instance).get(output)
                if net_out is not None:
                    found += self.explore(path, net_out, inverted ^ cell.through[pin][output], seen, strays)
            elif cell.kind in ("scan_flop", "latch") and pin in cell.through:
                found.append((cell.kind, path, instance, pin, inverted))
            elif strays is not None:
                strays.append(f"{pin} of {hierarchy_name(path, instance.name)} ({instance.master})")
        return found

    def output_cone(self, port):
        """Everything that drives a top-level output, back through buffers,
        inverters, gates and hierarchy to flops, latches and input ports.
        Returns the sequential sources as (kind, name, output pin) and a text
        for every other element of the cone."""
        sources, others = [], []
        visited = set()
        stack = [((), port)]
        while stack:
            path, net = stack.pop()
            if (path, net) in visited:
                continue
            visited.add((path, net))
            if len(visited) > 100000:
                others.append("more than 100000 nets, given up")
                break
            name = hierarchy_name(path, net)
            if net.startswith("1'b"):
                others.append(f"constant {net}")
                continue
            module = self.module_at(path)
            if module.directions.get(net.split("[")[0]) == "input":
                if not path:
                    others.append(f"port {net}")
                    continue
                parent = self.module_at(path[:-1])
                outer = self.design.instance_pins(parent, parent.instances[path[-1]]).get(net)
                if outer is None:
                    others.append(f"open input {name}")
                else:
                    stack.append((path[:-1], outer))
                continue
            drivers, opaque = self.design.module_drivers(module)
            found = drivers.get(net, [])
            if not found:
                if opaque.get(net):
                    instance, pin = opaque[net][0]
                    others.append(f"{pin} of {hierarchy_name(path, instance.name)} ({instance.master}, no kit model)")
                else:
                    others.append(f"undriven net {name}")
                continue
            if len(found) > 1:
                others.append(f"{len(found)} drivers on net {name}")
            for instance, pin in reversed(found):
                if instance is None:
                    stack.append((path, pin))
                    continue
                if instance.master in self.design.modules:
                    stack.append((path + (instance.name,), pin))
                    continue
                cell = self.design.cell(instance.master)
                element = hierarchy_name(path, instance.name)
                if cell.kind in ("scan_flop", "latch"):
                    sources.append((cell.kind, element, pin))
                    continue
                # Any other clocked cell ends the cone as well.
                if "CLK" in cell.inputs:
                    others.append(f"flop {element} ({instance.master})")
                    continue
                if cell.kind not in ("buffer", "inverter"):
                    others.append(f"gate {element} ({instance.master})")
                pins = self.design.instance_pins(module, instance)
                for input_pin in reversed(cell.inputs):
                    if pins.get(input_pin) is None:
                        others.append(f"open pin {input_pin} of {element}")
                    else:
                        stack.append((path, pins[input_pin]))
        return sources, others

    # The scan output must depend on the chain's last flop alone, through
    # buffers and inverters. The constraints give the scan outputs ten core
    # cycles in the modes that do not shift, and that holds only where no
    # other register, gate or port reaches them.
    def output_problem(self, chain, scan_out, last):
        sources, others = self.output_cone(scan_out)
        names = {"scan_flop": "flop", "latch": "latch"}
        if last in sources:
            extra = others + [f"{names[kind]} {name}" for kind, name, pin in sources if (kind, name, pin) != last]
            if not extra:
                return None
            more = f" and {len(extra) - 3} more" if len(extra) > 3 else ""
            return f"chain {chain}: its scan output also depends on {', '.join(extra[:3])}{more}"
        drivers = others + [f"{names[kind]} {name}" for kind, name, _ in sources]
        more = f" and {len(drivers) - 3} more" if len(drivers) > 3 else ""
        return f"chain {chain}: its scan output is driven by {', '.join(drivers[:3])}{more}, not by its last flop {last[1]}"

    # From scan_in to the SI of a flop, from its output to the next SI, through
    # latches from D to Q and through the netlist's own modules, to scan_out.
    # The polarity is the parity of the inversions on the way. The scan input
    # must reach nothing but its chain's first element, through buffers: the
    # constraints give the scan inputs ten core cycles in the modes that do not
    # shift, and that holds only where they meet no logic but a scan input.
    def trace(self, chain, scan_in, scan_out, max_flops):
        module = self.module_at(())
        if scan_in not in module.port_bits("input"):
            raise TraceError(f"chain {chain}: no port {scan_in}")
        path, net, inverted = (), scan_in, False
        flops, latches, route = [], [], []
        visited = set()
        strays = []
        last = None
        while True:
            first = not flops and not latches
            found = self.explore(path, net, inverted, set(), strays if first else None)
            if first and strays:
                more = f" and {len(strays) - 3} more" if len(strays) > 3 else ""
                raise TraceError(f"chain {chain}: its scan input also reaches {', '.join(strays[:3])}{more}")
            if not found:
                # A chain that stops inside its scan output's cone has reached
                # its end, and the output check says what else is there.
                if last is not None and last in self.output_cone(scan_out)[0]:
                    problem = self.output_problem(chain, scan_out, last)
                    if problem:
                        raise TraceError(problem, chain_result(chain, flops, latches, route, inverted))
                where = flops[-1] if flops else scan_in
                raise TraceError(f"chain {chain}: dies out after {len(flops)} flops, at {where}")
            if len(found) > 1:
                names = ", ".join(describe(item) for item in found[:4])
                raise TraceError(f"chain {chain}: branches after {len(flops)} flops into {names}")
            kind, path, element, pin, inverted = found[0]
            if kind == "output":
                if element != scan_out:
                    raise TraceError(f"chain {chain}: ends at {element}, not {scan_out}")
                result = chain_result(chain, flops, latches, route, inverted)
                if last is None:
                    raise TraceError(f"chain {chain}: its scan input reaches {scan_out} with no flop between", result)
                if last[0] != "scan_flop":
                    raise TraceError(f"chain {chain}: ends at latch {last[1]}, not at a flop", result)
                problem = self.output_problem(chain, scan_out, last)
                if problem:
                    raise TraceError(problem, result)
                return result
            name = hierarchy_name(path, element.name)
            if name in visited:
                raise TraceError(f"chain {chain}: passes {name} twice")
            visited.add(name)
            cell = self.design.cell(element.master)
            outputs = cell.through[pin]
            pins = self.design.instance_pins(self.module_at(path), element)
            connected = [output for output in outputs if pins.get(output)]
            if len(connected) != 1:
                raise TraceError(f"chain {chain}: {name} drives {len(connected)} of its outputs")
            output = connected[0]
            inverted ^= outputs[output]
            net = pins[output]
            last = (kind, name, output)
            place = ".".join(path) if path else self.top
            if kind == "scan_flop":
                flops.append(name)
                if route and route[-1][0] == place:
                    route[-1][1] += 1
                else:
                    route.append([place, 1])
                if len(flops) > max_flops + 1000:
                    raise TraceError(f"chain {chain}: more than {max_flops + 1000} flops, given up")
            else:
                latches.append({"name": name, "clock": pins.get("CLK")})
                route.append([f"latch {name}", 0])


def chain_result(chain, flops, latches, route, inverted):
    return {
        "chain": chain,
        "length": len(flops),
        "inverted": int(inverted),
        "latches": latches,
        "route": route,
        "flops": flops,
    }


def describe(item):
    kind, path, element, pin, _ = item
    if kind == "output":
        return f"port {element}"
    return f"{kind} {hierarchy_name(path, element.name)}.{pin}"


def all_scan_flops(design, top, unknown, path=()):
    module = design.modules[top]
    for instance in module.instances.values():
        if instance.master in design.modules:
            yield from all_scan_flops(design, instance.master, unknown, path + (instance.name,))
            continue
        cell = design.cell(instance.master)
        if cell is None:
            unknown[instance.master] += 1
        elif cell.kind == "scan_flop":
            yield hierarchy_name(path, instance.name), cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist file; give the top's and each module's")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-flops", type=int, default=500)
    parser.add_argument("--json", required=True, help="chains with their flops and latches")
    parser.add_argument("--expect", required=True, help="length and polarity of each chain, for the testbench")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        read, _ = netlist.read(path)
        modules.update(read)
    if arguments.top not in modules:
        sys.exit(f"scan trace: module {arguments.top} not found")
    design = Design(modules, kit_cells.read_cells(arguments.cells))
    tracer = Tracer(design, arguments.top)

    problems = []
    chains = []
    # chains whose scan ports meet nothing but the chain's own ends
    clean_ports = 0
    for chain in range(arguments.chains):
        try:
            result = tracer.trace(chain, f"scan_in[{chain}]", f"scan_out[{chain}]", arguments.max_flops)
            clean_ports += 1
        except TraceError as error:
            problems.append(str(error))
            if error.result is None:
                continue
            result = error.result
        if result["length"] == 0:
            problems.append(f"chain {chain}: no scan flop")
        if result["length"] > arguments.max_flops:
            problems.append(f"chain {chain}: {result['length']} flops, more than {arguments.max_flops}")
        chains.append(result)
        route = " ".join(f"{place}:{count}" if count else place for place, count in result["route"])
        print(f"chain {chain:3d} length {result['length']:4d} inverted {result['inverted']} {route}")

    # Cells without a kit model are listed: fill and taps have no function, and
    # the simulation brings the macros' own models.
    unknown = defaultdict(int)
    flops = dict(all_scan_flops(design, arguments.top, unknown))
    if unknown:
        print("scan trace: cells without a kit model: " + ", ".join(f"{master} x{count}" for master, count in sorted(unknown.items())))
    on_chains = {name for result in chains for name in result["flops"]}
    unchained = sorted(set(flops) - on_chains)
    edges = defaultdict(int)
    for cell in flops.values():
        edges[cell.edge] += 1
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, e.g. {', '.join(unchained[:3])}")
    if "fall" in edges:
        problems.append(f"{edges['fall']} scan flops clocked on the falling edge, which the shift timing does not expect")
    if len(chains) != arguments.chains:
        problems.append(f"{arguments.chains - len(chains)} of {arguments.chains} chains not traced")

    lengths = [result["length"] for result in chains]
    summary = {
        "top": arguments.top,
        "chains": len(chains),
        "scan_flops": len(flops),
        "chained_flops": len(on_chains),
        "min_length": min(lengths) if lengths else 0,
        "max_length": max(lengths) if lengths else 0,
        "latches": sum(len(result["latches"]) for result in chains),
        "clean_ports": clean_ports,
        "max_flops": arguments.max_flops,
        "problems": problems,
    }
    with open(arguments.json, "w") as handle:
        json.dump({"summary": summary, "chains": chains}, handle, indent=1)
    # One word a chain: length times two plus polarity
    with open(arguments.expect, "w") as handle:
        handle.write(f"// generated by trace_chains.py from {' '.join(arguments.netlist)}\n")
        for result in sorted(chains, key=lambda item: item["chain"]):
            handle.write(f"@{result['chain']:x} {result['length'] * 2 + result['inverted']:08x}\n")

    print(f"scan trace: {summary['chains']} chains, lengths {summary['min_length']} to {summary['max_length']}, "
          f"{summary['chained_flops']} of {summary['scan_flops']} scan flops chained, {summary['latches']} latches, "
          f"{clean_ports} chains with nothing else on their scan ports")
    for problem in problems:
        print(f"scan trace problem: {problem}")
    print("scan trace " + ("FAIL" if problems else "PASS"))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
