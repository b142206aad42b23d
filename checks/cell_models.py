import argparse
import gzip
import itertools
import json
import re
import sys
from pathlib import Path

# LIBERTY READER
# Only the logic of each cell is kept. Timing and power groups are skipped by
# their braces, which keeps a pass over the kit's files to a few seconds.
GROUP = re.compile(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*(?:,[^)]*)?\)\s*\{")
ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")
KEPT_GROUPS = {"cell", "pin", "bus", "ff", "latch"}
KEPT_ATTRIBUTES = {
    "direction", "function", "next_state", "clocked_on", "clear", "preset",
    "clear_preset_var1", "data_in", "enable", "clock_gating_integrated_cell",
    "clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
    "clock_gate_out_pin",
}


def open_liberty(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, cells):
    stack = []
    cell = None
    record = None
    in_comment = False
    with open_liberty(path) as source:
        for line in source:
            if in_comment or "/*" in line:
                text = line
                line = ""
                while text:
                    if in_comment:
                        end = text.find("*/")
                        if end < 0:
                            text = ""
                        else:
                            text = text[end + 2:]
                            in_comment = False
                    else:
                        start = text.find("/*")
                        if start < 0:
                            line += text
                            text = ""
                        else:
                            line += text[:start]
                            text = text[start + 2:]
                            in_comment = True
            opens = line.count("{")
            closes = line.count("}")
            kept = not stack or stack[-1][0] in KEPT_GROUPS or stack[-1][0] == "library"
            if opens and kept:
                found = GROUP.match(line)
                if found:
                    kind, name = found.group(1), found.group(2).strip()
                    if kind == "cell":
                        cell = {"name": name, "pins": {}, "ff": None, "latch": None, "icg": None}
                        cells[name] = cell
                        record = cell
                    elif kind in ("pin", "bus") and cell is not None and len(stack) == 2:
                        record = {"direction": None, "bus": kind == "bus"}
                        cell["pins"][name] = record
                    elif kind in ("ff", "latch") and cell is not None:
                        names = [part.strip() for part in re.search(r"\(([^)]*)\)", line).group(1).split(",")]
                        record = {"state": names[0], "state_bar": names[1] if len(names) > 1 else None}
                        cell[kind] = record
                    else:
                        record = None
                    stack.append((kind, record))
                    opens -= 1
                    for _ in range(opens):
                        stack.append(("skip", None))
                    for _ in range(closes):
                        stack.pop()
                    continue
            if not opens and not closes and kept and stack:
                found = ATTRIBUTE.match(line)
                if found and found.group(1) in KEPT_ATTRIBUTES:
                    key, value = found.group(1), found.group(2).strip('"').strip()
                    owner = stack[-1][1]
                    if owner is not None:
                        owner[key] = value
                    if key == "clock_gating_integrated_cell" and cell is not None:
                        cell["icg"] = value
                continue
            for _ in range(opens):
                stack.append(("skip", None))
            for _ in range(closes):
                if stack:
                    kind, _record = stack.pop()
                    if kind == "cell":
                        cell = None


# BOOLEAN FUNCTIONS
# Liberty order: inversion first, then XOR, then AND, then OR.
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for found in TOKEN.finditer(text):
        if found.group(1):
            tokens.append(("name", found.group(1)))
        elif found.group(2):
            tokens.append(("const", int(found.group(2))))
        elif found.group(3) and not found.group(3).isspace():
            tokens.append(("op", found.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and():
        terms = [parse_xor()]
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
            elif kind in ("name", "const") or (kind, value) in (("op", "!"), ("op", "(")):
                pass
            else:
                break
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == ("op", "^"):
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def parse_primary():
        kind, value = take()
        if kind == "name":
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced function: {text}")
            return node
        raise ValueError(f"unexpected token {value!r} in function: {text}")

    node = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in function: {text}")
    return node


def to_verilog(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{to_verilog(node[1])}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(to_verilog(term) for term in node[1]) + ")"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    results = [evaluate(term, values) for term in node[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    if node[0] == "not":
        return variables(node[1])
    return set().union(*(variables(term) for term in node[1]))


# CELL SUMMARY
# What the chain tracer needs: pin directions, single-input buffers and
# inverters, and for scan flops the shift path from SI to each output. Pins
# listed as shift_ignored have no effect while the scan enable is asserted
# (D of a scan flop, ENA of a clock gate whose test pin is high).
def summarize(cell):
    pins = {name: pin["direction"] for name, pin in cell["pins"].items()
            if pin["direction"] in ("input", "output", "inout")}
    summary = {"pins": pins, "kind": "combinational"}
    inputs = [name for name, direction in pins.items() if direction == "input"]
    outputs = [name for name, direction in pins.items() if direction == "output"]
    if cell["ff"]:
        summary["kind"] = "flop"
    elif cell["latch"]:
        summary["kind"] = "latch"
    elif cell["icg"]:
        summary["kind"] = "clock_gate"
        summary["shift_ignored"] = [name for name, pin in cell["pins"].items()
                                    if pin.get("clock_gate_enable_pin") == "true"]
    if summary["kind"] == "combinational" and len(inputs) == 1 and len(outputs) == 1:
        function = cell["pins"][outputs[0]].get("function")
        if function:
            node = parse_function(function)
            if variables(node) == {inputs[0]}:
                low, high = evaluate(node, {inputs[0]: 0}), evaluate(node, {inputs[0]: 1})
                if (low, high) == (0, 1):
                    summary["kind"] = "buffer"
                elif (low, high) == (1, 0):
                    summary["kind"] = "inverter"
    ff = cell["ff"]
    if ff and "SI" in pins and "SE" in pins:
        next_state = parse_function(ff["next_state"])
        names = sorted(variables(next_state))
        for enable in (1, 0):
            shifted = {}
            for scan_in in (0, 1):
                results = set()
                for values in itertools.product((0, 1), repeat=len(names)):
                    assignment = dict(zip(names, values))
                    if assignment.get("SE", enable) != enable or assignment.get("SI", scan_in) != scan_in:
                        continue
                    results.add(evaluate(next_state, assignment))
                shifted[scan_in] = results
            if all(len(results) == 1 for results in shifted.values()) and shifted[0] != shifted[1]:
                state_inverts = shifted[0] == {1}
                outputs_inversion = {}
                for output in outputs:
                    node = parse_function(cell["pins"][output]["function"])
                    state_values = {ff["state"]: 0}
                    if ff["state_bar"]:
                        state_values[ff["state_bar"]] = 1
                    outputs_inversion[output] = evaluate(node, state_values) ^ state_inverts
                ignored = []
                for pin in inputs:
                    if pin in ("SI", "SE") or pin not in names:
                        continue
                    others = [name for name in names if name not in ("SE", pin)]
                    if all(evaluate(next_state, {**dict(zip(others, values)), "SE": enable, pin: 0})
                           == evaluate(next_state, {**dict(zip(others, values)), "SE": enable, pin: 1})
                           for values in itertools.product((0, 1), repeat=len(others))):
                        ignored.append(pin)
                summary["scan"] = {"input": "SI", "enable": "SE", "enable_value": enable,
                                   "clock": ff["clocked_on"].lstrip("!"),
                                   "outputs": outputs_inversion}
                summary["shift_ignored"] = ignored
                break
    return summary


# VERILOG MODELS
# A clock edge from 0 to X leaves a flop X unless the new value equals the
# old one, so an unknown clock gate shows up as unknown state and does not
# clock the flop silently. Tracking the previous clock level as well, to
# treat X to 1 the same way, tripled the run time of the shift simulation.
def state_logic(state, clocked, lines, first="if"):
    lines.append(f"    {first} ({clocked} === 1'b1) {state} <= next_value;")
    lines.append(f"    else if ({state} !== next_value) {state} <= 1'bx;")


def write_model(cell, lines):
    pins = [(name, pin) for name, pin in cell["pins"].items()
            if pin["direction"] in ("input", "output", "inout")]
    if any(pin["bus"] for _name, pin in pins):
        return False
    name = cell["name"]
    lines.append(f"module {name} ({', '.join(pin_name for pin_name, _pin in pins)});")
    for pin_name, pin in pins:
        lines.append(f"  {pin['direction']} {pin_name};")
    ff = cell["ff"]
    latch = cell["latch"]
    used = set()
    for _pin_name, pin in pins:
        if pin["direction"] == "output" and pin.get("function"):
            used |= variables(parse_function(pin["function"]))
    if ff:
        state = ff["state"]
        lines.append(f"  reg {state};")
        if ff["state_bar"] in used:
            lines.append(f"  wire {ff['state_bar']} = ~{state};")
        clocked = to_verilog(parse_function(ff["clocked_on"]))
        if clocked not in cell["pins"]:
            lines.append(f"  wire clocked = {clocked};")
            clocked = "clocked"
        lines.append(f"  wire next_value = {to_verilog(parse_function(ff['next_state']))};")
        events = [f"posedge {clocked}"]
        if "clear" in ff:
            lines.append(f"  wire clear = {to_verilog(parse_function(ff['clear']))};")
            events.append("posedge clear")
        if "preset" in ff:
            lines.append(f"  wire preset = {to_verilog(parse_function(ff['preset']))};")
            events.append("posedge preset")
        lines.append(f"  always @({' or '.join(events)})")
        if "clear" in ff or "preset" in ff:
            clear = "clear" if "clear" in ff else "1'b0"
            preset = "preset" if "preset" in ff else "1'b0"
            both = {"L": "1'b0", "H": "1'b1"}.get(ff.get("clear_preset_var1", "X"), "1'bx")
            lines.append(f"    if ({clear} === 1'b1 && {preset} === 1'b1) {state} <= {both};")
            lines.append(f"    else if ({clear} === 1'b1) {state} <= 1'b0;")
            lines.append(f"    else if ({preset} === 1'b1) {state} <= 1'b1;")
            lines.append(f"    else if ({clear} !== 1'b0 || {preset} !== 1'b0) {state} <= 1'bx;")
            state_logic(state, clocked, lines, "else if")
        else:
            state_logic(state, clocked, lines)
    elif latch:
        state = latch["state"]
        lines.append(f"  reg {state};")
        if latch["state_bar"] in used:
            lines.append(f"  wire {latch['state_bar']} = ~{state};")
        lines.append(f"  wire open = {to_verilog(parse_function(latch['enable']))};")
        lines.append(f"  wire data = {to_verilog(parse_function(latch['data_in']))};")
        lines.append("  always @(open or data)")
        lines.append(f"    if (open === 1'b1) {state} = data;")
        lines.append(f"    else if (open !== 1'b0 && {state} !== data) {state} = 1'bx;")
    elif cell["icg"]:
        roles = {}
        for pin_name, pin in pins:
            for role in ("clock", "enable", "test", "out"):
                if pin.get(f"clock_gate_{role}_pin") == "true":
                    roles[role] = pin_name
        if cell["icg"] != "latch_posedge_precontrol" or len(roles) != 4:
            raise ValueError(f"{name}: clock gate style {cell['icg']} is not modelled")
        clock, enable, test, out = roles["clock"], roles["enable"], roles["test"], roles["out"]
        lines.append("  reg open;")
        lines.append(f"  wire request = {enable} | {test};")
        lines.append(f"  always @({clock} or request)")
        lines.append(f"    if ({clock} === 1'b0) open = request;")
        lines.append(f"    else if ({clock} !== 1'b1 && open !== request) open = 1'bx;")
        lines.append(f"  assign {out} = {clock} & open;")
    for pin_name, pin in pins:
        if pin["direction"] == "output" and pin.get("function"):
            lines.append(f"  assign {pin_name} = {to_verilog(parse_function(pin['function']))};")
        elif pin["direction"] == "output" and not cell["icg"]:
            raise ValueError(f"{name}: output {pin_name} has no function")
    lines.append("endmodule")
    lines.append("")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--verilog", required=True, type=Path)
    parser.add_argument("--summary", required=True, type=Path)
    parser.add_argument("liberty", nargs="+", type=Path)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        if not path.exists():
            sys.exit(f"CELLS FAIL missing Liberty file {path}")
        read_liberty(path, cells)

    lines = ["`timescale 1ns/1ps", ""]
    summary = {}
    for name in sorted(cells):
        if write_model(cells[name], lines):
            summary[name] = summarize(cells[name])
    arguments.verilog.parent.mkdir(parents=True, exist_ok=True)
    arguments.verilog.write_text("\n".join(lines))
    arguments.summary.write_text(json.dumps(summary, indent=1, sort_keys=True))
    scan = sum(1 for cell in summary.values() if "scan" in cell)
    print(f"CELLS {len(summary)} models, {scan} scan flops, from {len(arguments.liberty)} Liberty files")


if __name__ == "__main__":
    main()
