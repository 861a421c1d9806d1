#!/usr/bin/env python3
"""Scan shift test of a routed netlist, through every chain"""

import argparse
import json
import re
import sys
from pathlib import Path

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.X)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
PORT_KEYWORDS = {"input", "output", "inout"}
DECLARATION_KEYWORDS = PORT_KEYWORDS | {"wire", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name, index=None):
        if index is not None:
            return [(name, index)]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, bit) for bit in range(msb, lsb + step, step)]
        return [(name, None)]


def tokens_of(text):
    text = COMMENT.sub(" ", text)
    position = 0
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text near '{text[position:position + 40]}'")
        yield match.lastgroup, match.group()
        position = match.end()


def constant_bits(text):
    size, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ?" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ?" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [("'", bit.lower()) for bit in bits]


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens_of(text))
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None)
        return self.tokens[self.position]

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("netlist ends early")
        kind, text = self.tokens[self.position]
        if expected is not None and text != expected:
            raise NetlistError(f"expected '{expected}', found '{text}'")
        self.position += 1
        return kind, text

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, text = self.take()
            if text == "module":
                module = self.module()
                found[module.name] = module
            else:
                raise NetlistError(f"'{text}' outside a module")
        return found

    def module(self):
        module = Module(self.take()[1])
        self.take("(")
        while self.take()[1] != ")":
            pass
        self.take(";")
        while True:
            kind, text = self.peek()
            if text == "endmodule":
                self.take()
                return module
            if text in DECLARATION_KEYWORDS:
                self.declaration(module)
            elif text == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"unexpected '{text}' in module {module.name}")

    def declaration(self, module):
        keyword = self.take()[1]
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        span = None
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()[1]
            if span is not None:
                module.ranges[name] = span
            if keyword in PORT_KEYWORDS:
                module.ports[name] = keyword
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"unexpected '{separator}' in a declaration of {module.name}")

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            depth = 0
            self.take()
            while True:
                text = self.take()[1]
                depth += text == "("
                depth -= text == ")"
                if depth == 0:
                    break
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self):
        kind, text = self.take()
        if text == "{":
            parts = []
            while True:
                parts.extend(self.expression())
                separator = self.take()[1]
                if separator == "}":
                    return parts
                if separator != ",":
                    raise NetlistError(f"unexpected '{separator}' in a concatenation")
        if kind == "constant":
            return constant_bits(text)
        if kind not in ("name", "escaped"):
            raise NetlistError(f"unexpected '{text}' in a connection")
        if self.peek()[1] != "[":
            return [("ref", text)]
        self.take("[")
        first = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take()
            last = int(self.take()[1])
            self.take("]")
            step = -1 if first >= last else 1
            return [(text, bit) for bit in range(first, last + step, step)]
        self.take("]")
        return [(text, first)]


def resolve(module, bits):
    """Expand whole-bus references, now that every declaration is known"""
    resolved = []
    for bit in bits:
        if bit[0] == "ref":
            resolved.extend(module.bits_of(bit[1]))
        else:
            resolved.append(bit)
    return resolved


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            found = Parser(Path(path).read_text()).modules()
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}")
        for name, module in found.items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    for module in modules.values():
        module.instances = [(cell, name, {pin: resolve(module, bits) for pin, bits in pins.items()})
                            for cell, name, pins in module.instances]
        module.assigns = [(resolve(module, left), resolve(module, right)) for left, right in module.assigns]
    return modules


def model_outputs(paths):
    """Output pins of every module in the model files, ANSI or not"""
    outputs = {}
    for path in paths:
        text = COMMENT.sub(" ", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*?)(?=;|\b(?:input|output|inout)\b|\)\s*;)", match.group(2)):
                for word in re.findall(r"\\?\w+", re.sub(r"\[[^\]]*\]", " ", declaration.group(1))):
                    if word not in ("wire", "reg", "logic"):
                        names.add(word)
            outputs[match.group(1)] = names
    return outputs


# Chain tracing

class Design:
    def __init__(self, modules, outputs, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.outputs = outputs
        self.top = top
        self.drivers = {name: self.driver_map(module) for name, module in modules.items()}

    def pin_is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin) == "output"
        if cell not in self.outputs:
            raise NetlistError(f"no model of cell {cell}")
        return pin in self.outputs[cell]

    def driver_map(self, module):
        drivers = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits_of(port):
                    drivers[bit] = ("port", port, bit)
        for index, (cell, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                if not self.pin_is_output(cell, pin):
                    continue
                width = len(bits)
                for offset, bit in enumerate(bits):
                    if bit[0] == "'":
                        continue
                    if bit in drivers:
                        raise NetlistError(f"{module.name}: net {bit_name(bit)} has two drivers")
                    drivers[bit] = ("pin", index, pin, width - 1 - offset)
        for left, right in module.assigns:
            for target, source in zip(left, right):
                drivers[target] = ("assign", source)
        return drivers

    def pin_net(self, module, index, pin, pin_bit):
        cell, name, pins = module.instances[index]
        bits = pins.get(pin)
        if not bits:
            raise NetlistError(f"{module.name}: pin {pin} of {name} is open")
        if cell in self.modules:
            low = min(self.modules[cell].ranges.get(pin, (0, 0)))
            return bits[len(bits) - 1 - (pin_bit - low)]
        return bits[0]

    def trace(self, chain):
        """Walk back from scan_out[chain] to a scan_in bit"""
        frames = []
        module = self.modules[self.top]
        net = ("scan_out", chain) if "scan_out" in module.ranges else ("scan_out", None)
        flops = []
        inverters = 0
        seen = set()
        while True:
            key = (tuple(name for _, name in frames), net)
            if key in seen:
                raise NetlistError(f"chain {chain} runs in a loop at {bit_name(net)}")
            seen.add(key)
            if net[0] == "'":
                raise NetlistError(f"chain {chain} meets the constant {net[1]} after {len(flops)} flops")
            driver = self.drivers[module.name].get(net)
            if driver is None:
                raise NetlistError(f"chain {chain}: net {bit_name(net)} in {module.name} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "port":
                port, bit = driver[1], driver[2]
                if not frames:
                    if port != "scan_in":
                        raise NetlistError(f"chain {chain} starts at port {bit_name(bit)}")
                    flops.reverse()
                    return {"chain": chain, "start": bit[1] if bit[1] is not None else 0,
                            "flops": flops, "inverters": inverters}
                parent, instance_index = frames.pop()
                net = self.pin_net(parent, instance_index, port, bit[1] if bit[1] is not None else 0)
                module = parent
                continue
            _, index, pin, pin_bit = driver
            cell, name, pins = module.instances[index]
            if cell in self.modules:
                frames.append((module, index))
                module = self.modules[cell]
                net = module.bits_of(pin)[0] if pin not in module.ranges else (pin, pin_bit + min(module.ranges[pin]))
                continue
            base = VT_SUFFIX.sub("", cell)
            if base.startswith("SDF") and pin == "QN":
                flops.append("/".join([frame_name(frame) for frame in frames] + [name.lstrip("\\")]))
                inverters += 1
                net = self.pin_net(module, index, "SI", 0)
            elif re.match(r"(CK)?INV", base) and pin == "Y":
                inverters += 1
                net = self.pin_net(module, index, "A", 0)
            elif re.match(r"(BUF|HB)", base) and pin == "Y":
                net = self.pin_net(module, index, "A", 0)
            else:
                raise NetlistError(f"chain {chain} passes through {cell} {name} pin {pin}")

    def scan_flops(self, module_name=None, prefix=""):
        """Hierarchical names of every scan flop below a module"""
        module = self.modules[module_name or self.top]
        names = []
        for cell, name, pins in module.instances:
            if cell in self.modules:
                names.extend(self.scan_flops(cell, prefix + name.lstrip("\\") + "/"))
            elif VT_SUFFIX.sub("", cell).startswith("SDF"):
                names.append(prefix + name.lstrip("\\"))
        return names


def frame_name(frame):
    module, index = frame
    return module.instances[index][1].lstrip("\\")


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# Patterns

def walking_pattern(chain):
    """A one walking through zeros and a zero through ones, then the chain number"""
    bits = []
    for gap in range(1, 9):
        bits += [1] + [0] * gap
    for gap in range(1, 9):
        bits += [0] + [1] * gap
    bits += [int(digit) for digit in format(chain, "06b")]
    return bits


def stream_of(chain, length):
    return [0] * length + [1] * length + walking_pattern(chain)


# Bench

BENCH = """`timescale 1ps/1ps
// Shift bench of {top}, written by scan_chains.py
module scan_shift_tb;

  localparam int CYCLES = {cycles};
  localparam int PERIOD = 5000;

  logic [{msb}:0] stimulus [0:CYCLES];
  logic [{msb}:0] scan_in;
  logic scan_clk = 1'b0;
{wires}
  {top} dut (
{connections}
  );

  // Inputs change with scan_clk low, outputs are read a quarter period later
  initial begin
    $readmemb("{stimulus}", stimulus);
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #(PERIOD / 4);
      $display("shift %0d %b", cycle, scan_out);
      #(PERIOD / 4) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
    end
    $display("shift done");
    $finish;
  end

endmodule
"""


def write_bench(design, folder, cycles, chain_count):
    module = design.modules[design.top]
    wires = []
    connections = []
    for port, direction in module.ports.items():
        width = len(module.bits_of(port))
        if port in ("scan_clk", "scan_in"):
            value = port
        elif port in ("test_mode", "scan_en"):
            value = "1'b1"
        elif direction == "input":
            value = f"{width}'b0"
        else:
            span = f"[{width - 1}:0] " if width > 1 else ""
            wires.append(f"  wire {span}{port};")
            value = port
        connections.append(f"    .{port}({value})")
    if "scan_out" not in module.ports or "scan_in" not in module.ports:
        raise NetlistError(f"{design.top} has no scan_in or scan_out port")
    text = BENCH.format(top=design.top, cycles=cycles, msb=chain_count - 1,
                        wires="\n".join(wires), connections=",\n".join(connections),
                        stimulus=(folder / "stimulus.mem").resolve())
    (folder / "scan_shift_tb.sv").write_text(text)


def kit_copies(model_files, cells, folder):
    """The kit's models carry the RVT suffix only, so each threshold gets a renamed copy"""
    suffixes = {VT_SUFFIX.search(cell).group(1) for cell in cells if VT_SUFFIX.search(cell)}
    copies = []
    for path in model_files:
        text = Path(path).read_text()
        for suffix in sorted(suffixes):
            copy = folder / "cells" / f"{Path(path).stem}_{suffix}.v"
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            copies.append(copy)
    return copies


# Faults for the bad input

def apply_faults(netlist, design, faults_file, output):
    """Write a copy of a one-level netlist with the faults of faults_file"""
    if len(design.modules) != 1:
        raise NetlistError("faults apply to a netlist of one level")
    text = Path(netlist).read_text()
    chains = {}
    for line in Path(faults_file).read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        chain, position, pin, change = line.split()
        chain = int(chain)
        position = int(position)
        if chain not in chains:
            chains[chain] = design.trace(chain)["flops"]
        flops = chains[chain]
        name = flops[position]
        if pin == "SI" and change == "skip":
            previous = instance_text(text, flops[position - 1])
            source = re.search(r"\.SI\(([^)]*)\)", previous).group(1)
            text = replace_pin(text, name, "SI", source)
        else:
            text = replace_pin(text, name, pin, change)
        print(f"fault: chain {chain} flop {position} ({name}): {pin} -> {change}")
    Path(output).write_text(text)


def instance_pattern(name):
    written = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name
    return re.compile(r"(\s" + re.escape(written) + r"\s*\()(.*?)(\);)", re.S)


def instance_text(text, name):
    match = instance_pattern(name).search(text)
    if not match:
        raise NetlistError(f"no instance {name} in the netlist")
    return match.group(2)


def replace_pin(text, name, pin, value):
    match = instance_pattern(name).search(text)
    if not match:
        raise NetlistError(f"no instance {name} in the netlist")
    body, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}({value})", match.group(2))
    if count != 1:
        raise NetlistError(f"instance {name} has no pin {pin}")
    return text[:match.start(2)] + body + text[match.end(2):]


# Commands

def prepare(arguments):
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    modules = read_netlists(arguments.netlists)
    cells = {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}
    copies = kit_copies(arguments.cells, cells, folder)
    outputs = model_outputs(copies + [Path(model) for model in arguments.model])
    missing = sorted(cell for cell in cells if cell not in outputs)
    if missing:
        raise NetlistError(f"no model of {', '.join(missing[:5])}")
    design = Design(modules, outputs, arguments.top)

    if arguments.faults:
        apply_faults(arguments.netlists[0], design, arguments.faults, arguments.faulty)
        return 0

    chain_count = len(modules[arguments.top].bits_of("scan_out"))
    chains = [design.trace(chain) for chain in range(chain_count)]
    on_chains = [flop for chain in chains for flop in chain["flops"]]
    every_flop = design.scan_flops()
    off_chains = sorted(set(every_flop) - set(on_chains))
    twice = len(on_chains) - len(set(on_chains))

    cycles = max(3 * len(chain["flops"]) + len(walking_pattern(chain["chain"])) for chain in chains)
    columns = []
    for chain in chains:
        stream = stream_of(chain["chain"], len(chain["flops"]))
        columns.append(stream + [0] * (cycles + 1 - len(stream)))
    with open(folder / "stimulus.mem", "w") as stimulus:
        for cycle in range(cycles + 1):
            stimulus.write("".join(str(columns[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")
    write_bench(design, folder, cycles, chain_count)

    files = [str(path.resolve()) for path in copies]
    files += [str(Path(model).resolve()) for model in arguments.model]
    files += [str(Path(netlist).resolve()) for netlist in arguments.netlists]
    files.append(str((folder / "scan_shift_tb.sv").resolve()))
    (folder / "files.f").write_text("\n".join(files) + "\n")

    summary = {"top": arguments.top, "cycles": cycles, "flops": len(every_flop),
               "off_chains": off_chains, "twice": twice,
               "chains": [{key: chain[key] for key in ("chain", "start", "inverters")}
                          | {"length": len(chain["flops"]), "first": chain["flops"][0] if chain["flops"] else "",
                             "last": chain["flops"][-1] if chain["flops"] else ""}
                          for chain in chains]}
    (folder / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"{arguments.top}: {len(every_flop)} scan flops, {chain_count} chains, {cycles} shift cycles")
    return 0


def check(arguments):
    folder = Path(arguments.folder)
    summary = json.loads((folder / "chains.json").read_text())
    status = (folder / "simulation.status").read_text().strip()
    cycles = summary["cycles"]
    samples = {}
    for line in (folder / "simulation.log").read_text().splitlines():
        match = re.fullmatch(r"shift (\d+) ([01xzXZ]+)", line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2).lower()
    complete = status == "0" and all(cycle in samples for cycle in range(cycles + 1))

    failures = 0
    passes = 0
    for chain in summary["chains"]:
        index = chain["chain"]
        length = chain["length"]
        parity = chain["inverters"] % 2
        stream = stream_of(index, length)
        column = [samples[cycle][-1 - index] if cycle in samples else "-" for cycle in range(cycles + 1)]
        first_known = next((cycle for cycle, value in enumerate(column) if value in "01"), None)
        wrong = [cycle for cycle in range(length, cycles + 1)
                 if column[cycle] != str((stream[cycle - length] if cycle - length < len(stream) else 0) ^ parity)]
        problems = []
        if chain["start"] != index:
            problems.append(f"starts at scan_in[{chain['start']}]")
        if first_known != length:
            problems.append(f"first known output at cycle {first_known}" if first_known is not None else "no known output")
        if wrong:
            problems.append(f"{len(wrong)} wrong outputs, first at cycle {wrong[0]}")
        verdict = "FAIL" if problems or not complete else "PASS"
        failures += verdict == "FAIL"
        passes += verdict == "PASS"
        print(f"chain {index:2d}  length {length:5d}  inversions {chain['inverters']:5d}  {verdict}"
              + (f"  ({'; '.join(problems)})" if problems else ""))

    if not complete:
        print(f"simulation incomplete: exit {status}, {len(samples)} of {cycles + 1} cycles read")
        failures += 1
    if summary["off_chains"]:
        print(f"{len(summary['off_chains'])} scan flops on no chain, first {summary['off_chains'][0]}: FAIL")
        failures += 1
    if summary["twice"]:
        print(f"{summary['twice']} scan flops on two chains: FAIL")
        failures += 1
    total = len(summary["chains"])
    print(f"scan shift {summary['top']}: {passes} of {total} chains pass, "
          f"{summary['flops']} flops, {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def longest(arguments):
    summary = json.loads((Path(arguments.folder) / "chains.json").read_text())
    if not summary["chains"]:
        raise NetlistError("no chains traced")
    print(max(chain["length"] for chain in summary["chains"]))
    return 0


def pin_faults(arguments):
    """Write a copy of a netlist with pins tied as the faults file says"""
    text = Path(arguments.netlist).read_text()
    count = 0
    for line in Path(arguments.faults).read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        name, pin, value = line.split()
        text = replace_pin(text, name, pin, value)
        print(f"fault: {name} pin {pin} -> {value}")
        count += 1
    if count == 0:
        raise NetlistError(f"{arguments.faults} holds no fault")
    Path(arguments.out).write_text(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="trace the chains, write the bench and its stimulus")
    setup.add_argument("--top", required=True)
    setup.add_argument("--out", required=True)
    setup.add_argument("--cells", action="append", required=True, help="a file of the kit's cell models")
    setup.add_argument("--model", action="append", default=[], help="model of a macro")
    setup.add_argument("--faults", help="faults to put into a copy of the netlist")
    setup.add_argument("--faulty", help="the faulty copy")
    setup.add_argument("netlists", nargs="+")
    verdict = commands.add_parser("check", help="compare the simulated outputs with the chains")
    verdict.add_argument("folder")
    length = commands.add_parser("longest", help="print the length of the longest chain that prepare traced")
    length.add_argument("folder")
    tied = commands.add_parser("pin-faults", help="tie pins of named instances in a copy of a netlist")
    tied.add_argument("--faults", required=True, help="lines of instance, pin and value")
    tied.add_argument("--out", required=True)
    tied.add_argument("netlist")
    arguments = parser.parse_args()
    commands_by_name = {"prepare": prepare, "check": check, "longest": longest, "pin-faults": pin_faults}
    try:
        return commands_by_name[arguments.command](arguments)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"scan shift: {error}: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
