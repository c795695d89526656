"""Buffers, inverters, scan flops and latches of the kit, read from its cell models."""
import glob
import os
import re

MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^endmodule", re.M | re.S)
GATE = re.compile(r"^\s*(buf|not|and|or|nand|nor|xor|xnor|altos_\w+)\s*(?:#\S+\s*)?(?:\w+\s*)?\(([^)]*)\)\s*;", re.M)
FUNCTIONS = {
    "buf": lambda values: values[0],
    "not": lambda values: 1 - values[0],
    "and": lambda values: int(all(values)),
    "or": lambda values: int(any(values)),
    "nand": lambda values: 1 - int(all(values)),
    "nor": lambda values: 1 - int(any(values)),
    "xor": lambda values: sum(values) % 2,
    "xnor": lambda values: 1 - sum(values) % 2,
}


# Low and super-low threshold cells work as the regular ones, which alone have models.
def regular_name(master):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


class Cell:
    def __init__(self, name, inputs, outputs):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.kind = "logic"
        # input pin -> output pin -> True when inverting
        self.through = {}
        self.edge = None


def evaluate(gates, net, values, depth=0):
    if net in values:
        return values[net]
    if depth > 50:
        raise ValueError(f"loop at {net}")
    for kind, output, inputs in gates:
        if output == net and kind in FUNCTIONS:
            result = FUNCTIONS[kind]([evaluate(gates, name, values, depth + 1) for name in inputs])
            values[net] = result
            return result
    raise KeyError(net)


def read_cells(directory):
    cells = {}
    for path in sorted(glob.glob(os.path.join(directory, "*.v"))):
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            name, body = match.group(1), match.group(3)
            function = re.sub(r"specify.*?endspecify", "", body, flags=re.S)
            inputs = [pin for group in re.findall(r"^\s*input\s+([\w\s,]+);", body, re.M) for pin in re.split(r"[\s,]+", group) if pin]
            outputs = [pin for group in re.findall(r"^\s*output\s+([\w\s,]+);", body, re.M) for pin in re.split(r"[\s,]+", group) if pin]
            cell = Cell(name, inputs, outputs)
            gates = []
            for kind, arguments in GATE.findall(function):
                names = [re.sub(r"^delayed_", "", argument.strip()) for argument in arguments.split(",")]
                gates.append((kind, names[0], names[1:]))
            classify(cell, gates)
            cells[name] = cell
    return cells


# A buffer or an inverter is one buf or not gate from its input to its output.
# For a scan flop (SI and SE pins, a flop primitive) or a latch, the inversion
# from SI or D to each output is found by evaluating the model's gates with SE high.
def classify(cell, gates):
    plain = [gate for gate in gates if not gate[0].startswith("altos_")]
    if len(gates) == 1 and len(cell.inputs) == 1 and len(cell.outputs) == 1:
        kind, output, inputs = gates[0]
        if kind in ("buf", "not") and output == cell.outputs[0] and inputs == cell.inputs:
            cell.kind = "buffer" if kind == "buf" else "inverter"
            cell.through = {cell.inputs[0]: {cell.outputs[0]: kind == "not"}}
        return
    storage = [gate for gate in gates if gate[0] in ("altos_dff", "altos_latch")]
    if len(storage) != 1 or len(gates) - len(plain) > 2:
        return
    kind, state, arguments = storage[0]
    # altos_dff (q, v, clk, d, xcr) and altos_latch (q, v, clk, d)
    clock, data = arguments[1], arguments[2]
    if kind == "altos_dff" and "SI" in cell.inputs and "SE" in cell.inputs:
        cell.kind = "scan_flop"
        source = "SI"
    elif kind == "altos_latch" and "D" in cell.inputs and len(cell.inputs) == 2:
        cell.kind = "latch"
        source = "D"
    else:
        return
    cell.edge = "rise" if clock == "CLK" else "fall" if evaluate(plain, clock, {"CLK": 0}) == 1 else None
    for output in cell.outputs:
        results = []
        for value in (0, 1):
            known = {pin: 0 for pin in cell.inputs}
            known.update({"SE": 1, source: value})
            stored = evaluate(plain, data, dict(known))
            known[state] = stored
            results.append(evaluate(plain, output, known))
        if results == [0, 1]:
            cell.through.setdefault(source, {})[output] = False
        elif results == [1, 0]:
            cell.through.setdefault(source, {})[output] = True
        else:
            raise ValueError(f"{cell.name}: {output} does not follow {source}")
