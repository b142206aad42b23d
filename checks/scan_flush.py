import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist import NetlistError, read_netlist  # noqa: E402

CHECKS = Path(__file__).resolve().parent
EXTRA_BITS = 64
MODULE_HEADER = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PORT = re.compile(r"\b(input|output|inout)\b[^,]*?(\w+)\s*(?=,|$)")


class CheckFailure(Exception):
    pass


# FLAT CONNECTIVITY
# Every net bit of the hierarchy gets a number. Ports and assigns join
# numbers, so that a chain is followed across instance boundaries.
class Design:
    def __init__(self, modules, cells, black_boxes):
        self.modules = modules
        self.cells = cells
        self.black_boxes = black_boxes
        self.parent = []
        self.constants = {}
        self.leaves = []
        self.flops = []
        self.flop_names = {}
        self.physical = set()
        self.top_ports = {}

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def root(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def constant(self, value):
        if value not in self.constants:
            self.constants[value] = self.new_net()
        return self.constants[value]

    def elaborate(self, module_name, path, bindings):
        module = self.modules[module_name]
        nets = dict(bindings)

        def net(bit):
            if bit[0].startswith("'"):
                return self.constant(bit[0])
            if bit not in nets:
                nets[bit] = self.new_net()
            return nets[bit]

        for target, source in module.assigns:
            targets, sources = module.expand(target), module.expand(source)
            for target_bit, source_bit in zip(reversed(targets), reversed(sources)):
                self.join(net(target_bit), net(source_bit))

        for cell, name, connections, _start, _end in module.instances:
            instance = f"{path}{name}"
            if cell in self.modules:
                child = self.modules[cell]
                child_bindings = {}
                for pin, (node, _pin_start, _pin_end) in connections.items():
                    if node is None:
                        continue
                    if pin not in child.directions:
                        raise CheckFailure(f"{instance}: {cell} has no port {pin}")
                    outside = module.expand(node)
                    inside = child.bits(pin)
                    for inside_bit, outside_bit in zip(reversed(inside), reversed(outside)):
                        child_bindings[inside_bit] = net(outside_bit)
                self.elaborate(cell, f"{instance}/", child_bindings)
                continue
            if cell in self.black_boxes:
                pins = tuple((pin, net(bit)) for pin, (node, _pin_start, _pin_end) in connections.items()
                             if node is not None for bit in module.expand(node))
                self.leaves.append((module_name, name, cell, pins))
                continue
            if cell not in self.cells:
                if any(node is not None for node, _pin_start, _pin_end in connections.values()):
                    raise CheckFailure(f"{instance}: no model for {cell}")
                self.physical.add(cell)
                continue
            pins = []
            for pin, (node, _pin_start, _pin_end) in connections.items():
                if node is None:
                    continue
                bits = module.expand(node)
                if len(bits) != 1:
                    raise CheckFailure(f"{instance}: pin {pin} of {cell} takes {len(bits)} bits")
                pins.append((pin, net(bits[0])))
            if "scan" in self.cells[cell]:
                self.flop_names[instance] = (module_name, name)
                self.flops.append((instance, len(self.leaves)))
            self.leaves.append((module_name, name, cell, tuple(pins)))

    def build(self, top):
        module = self.modules[top]
        bindings = {}
        for port in module.ports:
            for bit in module.bits(port):
                bindings[bit] = self.new_net()
                self.top_ports[bit] = bindings[bit]
        self.elaborate(top, "", bindings)

        self.loads = {}
        flop_of_leaf = {leaf: index for index, (_instance, leaf) in enumerate(self.flops)}
        for index, (_module, _name, cell, pins) in enumerate(self.leaves):
            summary = self.cells.get(cell)
            if summary is None:
                continue
            pins = {pin: self.root(net) for pin, net in pins}
            if summary["kind"] in ("buffer", "inverter"):
                (input_pin,) = [pin for pin, direction in summary["pins"].items() if direction == "input"]
                (output_pin,) = [pin for pin, direction in summary["pins"].items() if direction == "output"]
                if input_pin in pins and output_pin in pins:
                    link = ("gate", (pins[output_pin], int(summary["kind"] == "inverter")))
                    self.loads.setdefault(pins[input_pin], []).append(link)
            elif "scan" in summary and summary["scan"]["input"] in pins:
                link = ("flop", flop_of_leaf[index])
                self.loads.setdefault(pins[summary["scan"]["input"]], []).append(link)

    def directions(self, cell):
        if cell in self.cells:
            return self.cells[cell]["pins"]
        return self.black_boxes[cell]

    def flop_outputs(self, flop):
        _module, _name, cell, pins = self.leaves[self.flops[flop][1]]
        inversions = self.cells[cell]["scan"]["outputs"]
        return [(net, inversions[pin]) for pin, net in pins if pin in inversions]

    # SHIFT CONE
    # Only the cells that can reach a scan input, scan enable or clock pin, or
    # scan_out, affect a shift. Pins that the cell ignores in shift (D of a
    # scan flop) are left undriven, so they read X and a flop that does not
    # shift captures X. Macros are kept whole when reached.
    def shift_cone(self):
        drivers = {}
        for index, (_module, _name, cell, pins) in enumerate(self.leaves):
            directions = self.directions(cell)
            for pin, net in pins:
                if directions.get(pin) != "input":
                    drivers.setdefault(self.root(net), []).append(index)
        kept = set()
        pending = []
        for index, (_module, _name, cell, pins) in enumerate(self.leaves):
            summary = self.cells.get(cell)
            if summary and summary["kind"] in ("flop", "clock_gate") and "shift_ignored" in summary:
                pending.append(index)
        pending.extend(index for bit, net in self.top_ports.items() if bit[0] == "scan_out"
                       for index in drivers.get(self.root(net), []))
        while pending:
            index = pending.pop()
            if index in kept:
                continue
            kept.add(index)
            _module, _name, cell, pins = self.leaves[index]
            directions = self.directions(cell)
            ignored = self.cells[cell].get("shift_ignored", []) if cell in self.cells else []
            for pin, net in pins:
                if directions.get(pin) == "output" or pin in ignored:
                    continue
                pending.extend(drivers.get(self.root(net), []))
        return {(self.leaves[index][0], self.leaves[index][1]) for index in kept}


# CHAIN TRACING
# From each scan_in bit the chain is followed through buffers and inverters
# to exactly one scan input or to the scan_out bit of the same index.
def follow(design, net, outputs):
    found = []
    pending = [(design.root(net), 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in outputs:
            found.append(("out", outputs[current], parity))
        for kind, item in design.loads.get(current, []):
            if kind == "gate":
                pending.append((item[0], parity ^ item[1]))
            else:
                found.append(("flop", item, parity))
    return found


def trace_chains(design, top):
    module = design.modules[top]
    for port in ("scan_in", "scan_out", "scan_en", "test_mode", "clk"):
        if port not in module.directions:
            raise CheckFailure(f"{top} has no port {port}")
    inputs = module.bits("scan_in")
    if len(inputs) != len(module.bits("scan_out")):
        raise CheckFailure(f"{top}: scan_in has {len(inputs)} bits and scan_out {len(module.bits('scan_out'))}")

    problems = []
    outputs = {}
    for bit in module.bits("scan_out"):
        net = design.root(design.top_ports[bit])
        if net in outputs:
            problems.append(f"scan_out[{outputs[net]}] and scan_out[{bit[1]}] are one net")
            continue
        outputs[net] = bit[1]

    chains = []
    owner = {}
    for bit in sorted(inputs, key=lambda bit: bit[1]):
        index = bit[1]
        known_problems = len(problems)
        members = []
        parity = 0
        ends = follow(design, design.top_ports[bit], outputs)
        while True:
            where = f"after {design.flops[members[-1]][0]}" if members else "at scan_in"
            if not ends:
                problems.append(f"chain {index} stops {where}: no scan input or scan_out is reached")
                break
            if len(ends) > 1:
                names = ", ".join(design.flops[item][0] if kind == "flop" else f"scan_out[{item}]"
                                  for kind, item, _parity in ends[:4])
                problems.append(f"chain {index} forks {where} into {len(ends)} ends ({names})")
                break
            kind, item, link_parity = ends[0]
            parity ^= link_parity
            if kind == "out":
                if item != index:
                    problems.append(f"chain {index} ends at scan_out[{item}]")
                break
            if item in owner:
                problems.append(f"chain {index} reaches {design.flops[item][0]}, "
                                f"already on chain {owner[item]}")
                break
            owner[item] = index
            members.append(item)
            ends = []
            for output_net, inversion in design.flop_outputs(item):
                ends.extend((kind, item, link ^ inversion)
                            for kind, item, link in follow(design, output_net, outputs))
        if not members and len(problems) == known_problems:
            problems.append(f"chain {index} holds no flop")
        chains.append({"index": index, "length": len(members), "parity": parity,
                       "first": design.flops[members[0]][0] if members else None,
                       "last": design.flops[members[-1]][0] if members else None,
                       "members": members})

    unchained = [design.flops[index][0] for index in range(len(design.flops)) if index not in owner]
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, for example {', '.join(unchained[:5])}")
    return chains, problems


# BROKEN COPIES
# A copy of the netlist with one fault, to show that the check catches it:
# cut leaves one scan input open, swap exchanges the scan inputs of two flops
# on chain 0, and enable ties one flop's scan enable low.
def broken_copy(kind, design, chains, texts, out_dir):
    members = chains[0]["members"]
    if len(members) < 4:
        raise CheckFailure("chain 0 is too short to break")
    picks = [members[len(members) // 2]]
    if kind == "swap":
        picks = [members[len(members) // 3], members[2 * len(members) // 3]]
    edits = []
    for pick in picks:
        module_name, name = design.flop_names[design.flops[pick][0]]
        module = design.modules[module_name]
        for cell, instance, connections, _start, _end in module.instances:
            if instance == name:
                scan = design.cells[cell]["scan"]
                pin = scan["enable"] if kind == "enable" else scan["input"]
                edits.append((module.path, connections[pin][1], connections[pin][2], name, pin))
                break
    path = edits[0][0]
    if any(edit[0] != path for edit in edits):
        raise CheckFailure("the flops to swap are in different netlists")
    text = texts[path]
    spans = [(start, end) for _path, start, end, _name, _pin in edits]
    if kind == "cut":
        replacements = [""]
    elif kind == "enable":
        replacements = ["1'b0"]
    else:
        replacements = [text[spans[1][0]:spans[1][1]], text[spans[0][0]:spans[0][1]]]
    for (start, end), replacement in sorted(zip(spans, replacements), reverse=True):
        text = text[:start] + replacement + text[end:]
    broken = out_dir / f"broken_{kind}_{Path(path).parent.name}_{Path(path).name}"
    broken.write_text(text)
    names = " and ".join(f"{name} pin {pin}" for _path, _start, _end, name, pin in edits)
    print(f"SCAN broken copy {broken}: {kind} at {names}")
    return path, broken


def write_cone(design, texts, out_dir):
    kept = design.shift_cone()
    kept_leaves = sum(1 for module, name, _cell, _pins in design.leaves if (module, name) in kept)
    copies = []
    removed = 0
    for number, (path, text) in enumerate(texts.items()):
        removals = []
        for module in design.modules.values():
            if module.path != path:
                continue
            for cell, name, _connections, start, end in module.instances:
                if cell not in design.modules and (module.name, name) not in kept:
                    removals.append((start, end))
        pieces = []
        last = 0
        for start, end in sorted(removals):
            pieces.append(text[last:start])
            last = end
        pieces.append(text[last:])
        copy = out_dir / f"shift_cone_{number}_{Path(path).name}"
        copy.write_text("".join(pieces))
        copies.append(copy)
        removed += len(removals)
    print(f"SCAN shift cone keeps {len(kept)} of {len(kept) + removed} cell instances of the netlists, "
          f"{kept_leaves} of {len(design.leaves)} in the flat design")
    return copies


# SIMULATION WRAPPER
# The wrapper holds every input that the shift does not drive. scan_en and
# test_mode are high, and the resets are held as given on the command line.
def write_wrapper(design, top, holds, path):
    module = design.modules[top]
    chains = len(module.bits("scan_in"))
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_dut (",
        "  input  wire clk,",
        f"  input  wire [{chains - 1}:0] scan_in,",
        f"  output wire [{chains - 1}:0] scan_out);",
        "",
        f"  {top} dut (",
    ]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        width = len(module.bits(port))
        if port in ("clk", "scan_in", "scan_out"):
            value = port
        elif port in ("scan_en", "test_mode"):
            value = f"{width}'b" + "1" * width
        elif direction == "input":
            level = holds.pop(port, "0")
            value = f"{{{width}{{1'b{level}}}}}"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    if holds:
        raise CheckFailure(f"{top} has no input {', '.join(holds)} to hold")
    lines.append(",\n".join(connections) + ");")
    lines += ["", "endmodule", ""]
    path.write_text("\n".join(lines))


def simulate(arguments, design, chains, netlists, out_dir):
    table = out_dir / "chains.hex"
    table.write_text("".join(f"{(chain['length'] << 1) | chain['parity']:08x}\n" for chain in chains))
    wrapper = out_dir / "scan_dut.v"
    holds = dict(hold.split("=", 1) for hold in arguments.hold)
    if any(level not in ("0", "1") for level in holds.values()):
        raise CheckFailure(f"--hold takes PORT=0 or PORT=1, not {' '.join(arguments.hold)}")
    write_wrapper(design, arguments.top, holds, wrapper)
    physical = out_dir / "physical_cells.v"
    physical.write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(design.physical)))

    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + EXTRA_BITS
    binary = out_dir / "scan_flush.vvp"
    compile_command = [
        "iverilog", "-g2012", "-o", str(binary), "-s", "scan_flush_tb",
        f"-Pscan_flush_tb.CHAINS={len(chains)}", f"-Pscan_flush_tb.CYCLES={cycles}",
        str(CHECKS / "scan_flush_tb.sv"), str(wrapper), str(arguments.cells), str(physical),
        *[str(model) for model in arguments.model], *[str(netlist) for netlist in netlists],
    ]
    run_command = ["vvp", "-n", str(binary), f"+chains={table}"]
    log = out_dir / "scan_flush.log"
    started = time.monotonic()
    with open(log, "w") as output:
        output.write(" ".join(compile_command) + "\n")
        output.flush()
        compiled = subprocess.run(compile_command, stdout=output, stderr=subprocess.STDOUT)
        compile_seconds = time.monotonic() - started
        if compiled.returncode != 0:
            raise CheckFailure(f"iverilog failed, see {log}")
        output.write(" ".join(run_command) + "\n")
        output.flush()
        try:
            ran = subprocess.run(run_command, stdout=output, stderr=subprocess.STDOUT,
                                 timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailure(f"simulation ran past {arguments.timeout} s, see {log}") from None
    run_seconds = time.monotonic() - started - compile_seconds
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("SCAN FLUSH") and line not in ("SCAN FLUSH PASS", "SCAN FLUSH FAIL"):
            print(line)
    print(f"SCAN simulation compile {compile_seconds:.0f} s, shift {run_seconds:.0f} s, {cycles} cycles")
    if ran.returncode != 0 or "SCAN FLUSH PASS" not in lines:
        raise CheckFailure(f"shift simulation failed, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, type=Path, help="cell models from cell_models.py")
    parser.add_argument("--summary", required=True, type=Path, help="cell summary from cell_models.py")
    parser.add_argument("--model", action="append", default=[], type=Path, help="macro model")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1 during shift")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--break", dest="broken", choices=("cut", "swap", "enable"))
    parser.add_argument("--whole-netlist", action="store_true", help="simulate every cell, not the shift cone")
    parser.add_argument("netlist", nargs="+", type=Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    try:
        for path in [*arguments.netlist, *arguments.model, arguments.cells, arguments.summary]:
            if not path.is_file():
                raise CheckFailure(f"missing file {path}")
        cells = json.loads(arguments.summary.read_text())
        black_boxes = {}
        for model in arguments.model:
            for name, header in MODULE_HEADER.findall(model.read_text()):
                black_boxes[name] = dict((port, direction) for direction, port in PORT.findall(header))

        netlists = list(arguments.netlist)
        for attempt in ("reference", "check") if arguments.broken else ("check",):
            modules = {}
            texts = {}
            for path in netlists:
                texts[path] = read_netlist(path, modules)
            if arguments.top not in modules:
                raise CheckFailure(f"no module {arguments.top} in {', '.join(map(str, netlists))}")
            design = Design(modules, cells, black_boxes)
            design.build(arguments.top)
            chains, problems = trace_chains(design, arguments.top)
            if attempt == "reference":
                if problems:
                    raise CheckFailure("the netlist to break fails already: " + problems[0])
                original, broken = broken_copy(arguments.broken, design, chains, texts, arguments.out)
                netlists = [broken if path == original else path for path in netlists]
                continue

        for chain in chains:
            print(f"SCAN chain {chain['index']} length {chain['length']} parity {chain['parity']} "
                  f"first {chain['first'] or '-'} last {chain['last'] or '-'}")
        print(f"SCAN {len(design.flops)} scan flops, {sum(chain['length'] for chain in chains)} on "
              f"{len(chains)} chains")
        for problem in problems:
            print(f"SCAN trace: {problem}")
        if problems:
            raise CheckFailure(f"{len(problems)} chain faults")
        if not arguments.whole_netlist:
            netlists = write_cone(design, texts, arguments.out)
        simulate(arguments, design, chains, netlists, arguments.out)
    except (CheckFailure, NetlistError) as failure:
        print(f"SCAN FLUSH FAIL {failure}")
        sys.exit(1)
    print("SCAN FLUSH PASS")


if __name__ == "__main__":
    main()
