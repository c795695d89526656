#!/usr/bin/env python3
"""Netlist copies, cell models and the design's instance for the scan shift simulation."""
import argparse
import json
import re
import sys

import kit_cells
import netlist

NO_FUNCTION = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_(R|L|SL)$")


def net_text(bits):
    names = [bit + " " if bit.startswith("\\") else bit for bit in bits]
    return names[0] if len(names) == 1 else "{" + ", ".join(names) + "}"


def statement(master, name, pins):
    connections = ", ".join(f".{pin}({net_text(bits) if bits else ''})" for pin, bits in pins)
    return f"{master} {name} ({connections});"


def chain_flop(trace, place):
    chain, position = (int(part) for part in place.split(":"))
    for result in trace["chains"]:
        if result["chain"] == chain:
            if not 1 <= position <= result["length"]:
                sys.exit(f"prepare: chain {chain} has {result['length']} flops, no flop {position}")
            return result["flops"][position - 1]
    sys.exit(f"prepare: chain {chain} is not in the trace")


def find_instance(module, name):
    for candidate in (name, "\\" + name):
        if candidate in module.instances:
            return module.instances[candidate]
    sys.exit(f"prepare: no instance {name} in {module.name}")


# Fill, taps and decaps have no function and no model, and low threshold
# cells take their regular twins' models. A copy can also be broken on purpose.
def prepare_netlist(arguments):
    modules, text = netlist.read(arguments.netlist)
    trace = None
    if arguments.trace:
        with open(arguments.trace) as handle:
            trace = json.load(handle)
    edits = {}
    removed = renamed = 0
    for module in modules.values():
        for instance in module.instances.values():
            if NO_FUNCTION.match(instance.master):
                edits[instance.span] = ""
                removed += 1
            elif kit_cells.regular_name(instance.master) != instance.master:
                edits[instance.span] = statement(kit_cells.regular_name(instance.master), instance.name, instance.pins)
                renamed += 1
    top = modules[arguments.top]
    notes = []

    # A wire in place of the chain's lockup latch: the next group then
    # captures the bit that this group launched 2.5 ns earlier.
    if arguments.bypass_latch is not None:
        chain = next(result for result in trace["chains"] if result["chain"] == arguments.bypass_latch)
        if not chain["latches"]:
            sys.exit(f"prepare: chain {arguments.bypass_latch} passes no latch")
        latch = find_instance(top, chain["latches"][0]["name"])
        pins = dict(latch.pins)
        edits[latch.span] = statement("BUFx2_ASAP7_75t_R", latch.name, [("A", pins["D"]), ("Y", pins["Q"])])
        notes.append(f"lockup latch {latch.name} of chain {arguments.bypass_latch} bypassed by a buffer")

    if arguments.open_si:
        flop = find_instance(top, chain_flop(trace, arguments.open_si))
        pins = [(pin, [] if pin == "SI" else bits) for pin, bits in flop.pins]
        edits[flop.span] = statement(kit_cells.regular_name(flop.master), flop.name, pins)
        notes.append(f"SI of {flop.name} (chain flop {arguments.open_si}) left open")

    if arguments.swap_si:
        first, second = (find_instance(top, chain_flop(trace, place)) for place in arguments.swap_si.split(","))
        first_si, second_si = dict(first.pins)["SI"], dict(second.pins)["SI"]
        for flop, si in ((first, second_si), (second, first_si)):
            pins = [(pin, si if pin == "SI" else bits) for pin, bits in flop.pins]
            edits[flop.span] = statement(kit_cells.regular_name(flop.master), flop.name, pins)
        notes.append(f"SI nets of {first.name} and {second.name} (chain flops {arguments.swap_si}) swapped")

    # A gate on a scan input beside its chain: the scan input then meets
    # logic other than a scan input, which the tracer must refuse.
    if arguments.tap_scan_input is not None:
        first = next(iter(top.instances.values()))
        port = f"scan_in[{arguments.tap_scan_input}]"
        gate = statement("AND2x2_ASAP7_75t_R", "selftest_scan_tap", [("A", [port]), ("B", [port]), ("Y", [])])
        edits[first.span] = edits.get(first.span, text[first.span[0]:first.span[1]]) + "\n  " + gate
        notes.append(f"an AND gate on {port} beside its chain")

    # An XOR gate between a scan output and its driver, with another flop's
    # output on its second input: the scan output then depends on more than
    # its chain's last flop, which the tracer must refuse.
    if arguments.gate_scan_output is not None:
        port = f"scan_out[{arguments.gate_scan_output}]"
        users = [(instance, pin) for instance in top.instances.values() for pin, bits in instance.pins if port in bits]
        if len(users) != 1:
            sys.exit(f"prepare: {port} meets {len(users)} pins, not its driver alone")
        driver, driver_pin = users[0]
        other = find_instance(top, chain_flop(trace, arguments.gate_flop))
        other_output = dict(other.pins).get("QN") or dict(other.pins).get("Q")
        if not other_output:
            sys.exit(f"prepare: flop {other.name} has no connected output")
        source = "selftest_scan_out_source"
        pins = [(pin, [source if bit == port else bit for bit in bits] if pin == driver_pin else bits)
                for pin, bits in driver.pins]
        gate = statement("XOR2xp5_ASAP7_75t_R", "selftest_scan_out_gate",
                         [("A", [source]), ("B", other_output), ("Y", [port])])
        edits[driver.span] = (f"wire {source};\n  "
                              + statement(kit_cells.regular_name(driver.master), driver.name, pins) + "\n  " + gate)
        other_name = other.name.lstrip("\\")
        notes.append(f"an XOR gate before {port}, with the output of {other_name} (chain flop {arguments.gate_flop})")

    pieces = []
    position = 0
    for (start, end), replacement in sorted(edits.items()):
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    with open(arguments.out, "w") as handle:
        handle.write(f"// generated by prepare.py from {arguments.netlist} for the scan shift simulation\n")
        for note in notes:
            handle.write(f"// broken on purpose: {note}\n")
        handle.write("".join(pieces))
    print(f"prepare: {arguments.out}: {removed} cells without a function left out, {renamed} renamed to their regular twins")
    for note in notes:
        print(f"prepare: {note}")


# The kit's flops and latches switch with no delay. Behind a zero-delay clock
# tree a flop on a deeper branch could then take the new value of the flop
# before it, so their outputs change a little after the clock edge.
def prepare_models(arguments):
    with open(arguments.kit) as handle:
        text = handle.read()
    delayed, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                             rf"\1buf #{arguments.clock_to_output} (\2, \3);", text, flags=re.M)
    if count == 0:
        sys.exit(f"prepare: no flop or latch output found in {arguments.kit}")
    with open(arguments.out, "w") as handle:
        handle.write(f"// generated by prepare.py from {arguments.kit}: flop and latch outputs "
                     f"delayed by {arguments.clock_to_output} ns\n")
        handle.write(delayed)
    print(f"prepare: {arguments.out}: {count} flop and latch outputs delayed by {arguments.clock_to_output} ns")


# Test pins on the testbench's signals, every other input held low
def prepare_harness(arguments):
    modules = {}
    for path in arguments.netlist:
        modules.update(netlist.read(path)[0])
    module = modules[arguments.top]
    connect = dict(item.split("=", 1) for item in arguments.connect)
    lines = []
    for port in module.port_order:
        direction = module.directions[port]
        if port in connect:
            lines.append(f"    .{port}({connect.pop(port)})")
        elif direction == "input":
            lines.append(f"    .{port}({module.width(port)}'d0)")
        else:
            lines.append(f"    .{port}()")
    if connect:
        sys.exit(f"prepare: {arguments.top} has no ports {', '.join(connect)}")
    # Activity down to the pins of the cells, which power analysis reads by
    # their instance paths, without the insides of the cells
    def levels(name):
        children = [levels(instance.master) for instance in modules[name].instances.values() if instance.master in modules]
        return 1 + max(children, default=0)

    with open(arguments.out, "w") as handle:
        handle.write(f"// generated by prepare.py from {' '.join(arguments.netlist)}\n")
        handle.write(f"{arguments.top} dut (\n" + ",\n".join(lines) + "\n);\n\n")
        handle.write("task automatic dump_activity();\n")
        handle.write(f"  $dumpvars({levels(arguments.top) + 1}, dut);\n")
        handle.write("endtask\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("netlist")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--trace", help="chains of the unbroken netlist, to find what to break")
    command.add_argument("--bypass-latch", type=int, metavar="CHAIN")
    command.add_argument("--open-si", metavar="CHAIN:POSITION")
    command.add_argument("--swap-si", metavar="CHAIN:POSITION,CHAIN:POSITION")
    command.add_argument("--tap-scan-input", type=int, metavar="CHAIN")
    command.add_argument("--gate-scan-output", type=int, metavar="CHAIN")
    command.add_argument("--gate-flop", metavar="CHAIN:POSITION", help="flop whose output the gate also takes")

    command = commands.add_parser("models")
    command.add_argument("--kit", required=True, help="the kit's sequential cell models")
    command.add_argument("--clock-to-output", default="0.01", help="ns")
    command.add_argument("--out", required=True)

    command = commands.add_parser("harness")
    command.add_argument("--netlist", action="append", required=True, help="the top's netlist first, then its modules'")
    command.add_argument("--top", required=True)
    command.add_argument("--connect", action="append", default=[], metavar="PORT=EXPRESSION")
    command.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if arguments.command == "netlist":
        if (arguments.bypass_latch is not None or arguments.open_si or arguments.swap_si
                or arguments.gate_scan_output is not None) and not arguments.trace:
            sys.exit("prepare: a broken copy needs --trace")
        if (arguments.gate_scan_output is None) != (arguments.gate_flop is None):
            sys.exit("prepare: --gate-scan-output and --gate-flop go together")
        prepare_netlist(arguments)
    elif arguments.command == "models":
        prepare_models(arguments)
    else:
        prepare_harness(arguments)


if __name__ == "__main__":
    main()
