# ============================================================================
# scan_shift.py : scan shift simulation through every chain
# ============================================================================

import argparse
import gzip
import os
import re
from pathlib import Path

from verdict import Check

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
ROOT           = Path(__file__).resolve().parent.parent
FLOW_HOME      = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR    = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
LIBERTY_VTS    = ["RVT", "LVT", "SLVT"]
BENCH          = ROOT / "tests/scan/scan_shift_tb.sv"
OWN_MODELS     = [ROOT / "tests/unit/icg_model.sv"]
MACRO_MODELS = [
    ROOT / "tb/models/fakeram_256x64.sv",
    ROOT / "tb/models/fakeram_256x128.sv",
    ROOT / "tb/models/fakeram7_256x32.sv",
]

# Chains per level
LEVELS = {
    "lane": {"module": "ldc_lane", "clk_chains": 4, "pclk_chains": 0},
    "top": {"module": "ldc_top", "clk_chains": 8, "pclk_chains": 1},
}

# The shift runs this far past the longest possible chain, so that every
# chain shows a stretch of the pattern this long at its output.
OVERLAP      = 512
MATCH_WINDOW = 128

check = Check("SCAN_SHIFT")
fail = check.fail
stop = check.stop
run = check.tool


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def liberty_files():
    files = []
    for group in LIBERTY_GROUPS:
        for vt in LIBERTY_VTS:
            found = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not found:
                stop(f"no typical Liberty for {group} {vt} in {LIBERTY_DIR}")
            files.append(found[0])
    return files


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """Text of the brace group opening at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index], index
    raise ValueError("unbalanced group")


def attribute(body, name):
    found = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return found.group(1).strip() if found else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for found in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            body, _ = group_body(text, found.end())
            cell = {"pins": {}, "functions": {}, "ff": None, "latch": None,
                    "statetable": "statetable" in body}

            # Pins and functions
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
                pin_body, _ = group_body(body, pin.end())
                direction = attribute(pin_body, "direction")
                cell["pins"][pin.group(1)] = direction
                function = attribute(pin_body, "function")
                if direction == "output" and function is not None:
                    cell["functions"][pin.group(1)] = function

            # Flop or latch state
            for kind in ("ff", "latch"):
                group = re.search(rf"\b{kind}\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
                if group:
                    group_text, _ = group_body(body, group.end())
                    cell[kind] = {
                        "state": group.group(1),
                        "inverse": group.group(2),
                        "clocked_on": attribute(group_text, "clocked_on"),
                        "next_state": attribute(group_text, "next_state"),
                        "enable": attribute(group_text, "enable"),
                        "data_in": attribute(group_text, "data_in"),
                        "clear": attribute(group_text, "clear"),
                        "preset": attribute(group_text, "preset"),
                        "both": attribute(group_text, "clear_preset_var1"),
                    }
            cells[found.group(1)] = cell
    return cells


def expression(function, cell):
    """Liberty function as a Verilog and Python expression on bits."""
    tokens = re.findall(r"\s*([A-Za-z_]\w*|[01]|[!*+^()])", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise ValueError(f"{cell}: function '{function}' not understood")
    mapping = {"!": "~", "*": "&", "+": "|", "^": "^", "(": "(", ")": ")"}
    verilog = []
    for token in tokens:
        if token in mapping:
            verilog.append(mapping[token])
        elif token in ("0", "1"):
            verilog.append(f"1'b{token}")
        else:
            verilog.append(token)
    return " ".join(verilog)


def evaluate(function, values, cell):
    text = expression(function, cell).replace("1'b", "")
    return eval(text, {"__builtins__": {}}, dict(values)) & 1


def single_input(master, cells):
    """'buffer' or 'inverter' for a one-input, one-output cell, else None."""
    cell = cells.get(master)
    if cell is None or cell["ff"] or cell["latch"] or cell["statetable"]:
        return None
    inputs = [p for p, d in cell["pins"].items() if d == "input"]
    outputs = list(cell["functions"])
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["functions"][outputs[0]]
    low = evaluate(function, {inputs[0]: 0}, master)
    high = evaluate(function, {inputs[0]: 1}, master)
    if (low, high) == (0, 1):
        return "buffer"
    if (low, high) == (1, 0):
        return "inverter"
    return None


def scan_polarity(master, cells):
    """Output pin of a scan flop and whether it inverts SI in shift."""
    cell = cells[master]
    flop = cell["ff"]
    outputs = list(cell["functions"])
    if len(outputs) != 1:
        raise ValueError(f"{master}: {len(outputs)} outputs")
    seen = set()
    for data in (0, 1):
        for scan in (0, 1):
            values = {p: 0 for p, d in cell["pins"].items() if d == "input"}
            values.update({"SE": 1, "SI": scan, "D": data})
            state = evaluate(flop["next_state"], values, master)
            values.update({flop["state"]: state, flop["inverse"]: state ^ 1})
            seen.add((scan, evaluate(cell["functions"][outputs[0]], values, master)))
    if seen == {(0, 0), (1, 1)}:
        return outputs[0], False
    if seen == {(0, 1), (1, 0)}:
        return outputs[0], True
    raise ValueError(f"{master}: does not shift SI with SE high")


def is_scan_flop(master, cells):
    cell = cells.get(master)
    return bool(cell and cell["ff"] and "SI" in cell["pins"] and "SE" in cell["pins"])


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def cell_model(name, cell):
    # Module ports
    pins = [p for p, d in cell["pins"].items() if d in ("input", "output")]
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin in pins:
        lines.append(f"  {cell['pins'][pin]} {pin};")

    # State element
    flop = cell["ff"] or cell["latch"]
    if flop:
        state, inverse = flop["state"], flop["inverse"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        clear = expression(flop["clear"], name) if flop["clear"] else None
        preset = expression(flop["preset"], name) if flop["preset"] else None
        both = {"L": "1'b0", "H": "1'b1"}.get(flop["both"], "1'b0")
        if clear:
            lines.append(f"  wire clear_on = {clear};")
        if preset:
            lines.append(f"  wire preset_on = {preset};")
        if cell["ff"]:
            lines.append(f"  wire clock_on = {expression(flop['clocked_on'], name)};")
            events = ["posedge clock_on"]
            events += ["posedge clear_on"] if clear else []
            events += ["posedge preset_on"] if preset else []
            lines.append(f"  always @({' or '.join(events)})")
            update = f"{state} <= {expression(flop['next_state'], name)};"
            assign = "<="
        else:
            lines.append("  always_latch")
            update = (f"if ({expression(flop['enable'], name)}) "
                      f"{state} = {expression(flop['data_in'], name)};")
            assign = "="
        branches = []
        if clear and preset:
            branches.append(f"if (clear_on && preset_on) {state} {assign} {both};")
        if clear:
            branches.append(f"if (clear_on) {state} {assign} 1'b0;")
        if preset:
            branches.append(f"if (preset_on) {state} {assign} 1'b1;")
        branches.append(update)
        lines.append("    " + "\n    else ".join(branches))

    # Output functions
    for pin, function in cell["functions"].items():
        lines.append(f"  assign {pin} = {expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def own_modules(paths):
    names = set()
    for path in paths:
        if not path.exists():
            stop(f"{path} is missing")
        names |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    return names


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:=])")


def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        msb, lsb = self.ranges.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def parse_reference(tokens, at, module):
    """Bits (msb first) of a net expression starting at tokens[at]."""
    token = tokens[at]
    if token == "{":
        bits = []
        at += 1
        while tokens[at] != "}":
            part, at = parse_reference(tokens, at, module)
            bits += part
            if tokens[at] == ",":
                at += 1
        return bits, at + 1
    if re.match(r"\d+'", token):
        width = int(token.split("'")[0])
        return [f"const:{token}"] * width, at + 1
    name = token[1:] if token.startswith("\\") else token
    at += 1
    if tokens[at] == "[":
        first = int(tokens[at + 1])
        if tokens[at + 2] == ":":
            last = int(tokens[at + 3])
            step = -1 if first >= last else 1
            return [f"{name}[{i}]" for i in range(first, last + step, step)], at + 5
        return [f"{name}[{first}]"], at + 3
    return module.bits(name), at


def parse_netlist(path):
    tokens = tokenize(Path(path).read_text())
    modules = {}
    at = 0
    module = None
    while at < len(tokens):
        token = tokens[at]
        if token == "module":
            module = Module(tokens[at + 1])
            modules[module.name] = module
            at = tokens.index(";", at) + 1
        elif token == "endmodule":
            module = None
            at += 1
        elif token in ("input", "output", "inout", "wire"):
            # Port and wire declarations
            end = tokens.index(";", at)
            body = tokens[at + 1:end]
            span = (None, None)
            if body and body[0] == "[":
                span = (int(body[1]), int(body[3]))
                body = body[5:]
            for name in body:
                if name == ",":
                    continue
                name = name[1:] if name.startswith("\\") else name
                if span[0] is not None:
                    module.ranges[name] = span
                if token != "wire":
                    module.ports[name] = token
            at = end + 1
        elif token == "assign":
            # Assign aliases
            end = tokens.index(";", at)
            split = tokens.index("=", at)
            left, _ = parse_reference(tokens, at + 1, module)
            right, _ = parse_reference(tokens, split + 1, module)
            module.aliases += list(zip(left, right))
            at = end + 1
        elif module is not None:
            # Cell instances
            master = token[1:] if token.startswith("\\") else token
            name = tokens[at + 1]
            name = name[1:] if name.startswith("\\") else name
            at += 2
            if tokens[at] == "#":
                raise ValueError(f"{path}: parameters on {name} not supported")
            pins = {}
            at += 1
            while tokens[at] != ")":
                if tokens[at] == ",":
                    at += 1
                    continue
                pin = tokens[at + 1]
                at += 3
                if tokens[at] == ")":
                    bits = []
                else:
                    bits, at = parse_reference(tokens, at, module)
                at += 1
                pins[pin] = bits
            module.instances.append((master, name, pins))
            at += 2
        else:
            at += 1
    return modules


def pin_bits(pin, bits, master, modules):
    """Names of an instance pin's bits, matched to the expression's bits."""
    if master in modules and pin in modules[master].ranges:
        names = modules[master].bits(pin)
        if len(names) != len(bits):
            raise ValueError(f"{master}.{pin}: {len(bits)} bits connected, {len(names)} declared")
        return names
    if len(bits) == 1:
        return [pin]
    return [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]


def write_netlist(database, work, name):
    """Verilog of a database, written by openroad unless already newer."""
    netlist = work / f"{name}.v"
    if netlist.exists() and netlist.stat().st_mtime > database.stat().st_mtime:
        return netlist
    script = work / f"{name}_write.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)],
        work / f"{name}_write.log", 1800)
    return netlist


# ----------------------------------------------------------------------------
# Structural trace
# ----------------------------------------------------------------------------
class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.loads = {}
        self.done = {}

    def index(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        loads = {}
        alias = {}
        for left, right in module.aliases:
            alias.setdefault(right, []).append(left)
        for number, (master, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for pin_bit, net in zip(pin_bits(pin, bits, master, self.modules), bits):
                    loads.setdefault(net, []).append((number, pin_bit))
        self.loads[module.name] = (loads, alias)
        return loads, alias

    def output_net(self, module, number, pin_name):
        master, _, pins = module.instances[number]
        for pin, bits in pins.items():
            for pin_bit, net in zip(pin_bits(pin, bits, master, self.modules), bits):
                if pin_bit == pin_name:
                    return net
        return None

    def hops(self, module, net):
        """Next stages reached from net through buffers and inverters."""
        loads, alias = self.index(module)
        found = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            current, parity = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for other in alias.get(current, []):
                frontier.append((other, parity))
            if module.ports.get(re.sub(r"\[\d+\]$", "", current)) == "output":
                found.append(("port", current, None, parity))
            for number, pin in loads.get(current, []):
                master = module.instances[number][0]
                kind = single_input(master, self.cells)
                if is_scan_flop(master, self.cells) and pin == "SI":
                    found.append(("flop", number, master, parity))
                elif kind and self.cells[master]["pins"].get(pin) == "input":
                    output = list(self.cells[master]["functions"])[0]
                    following = self.output_net(module, number, output)
                    if following is not None:
                        frontier.append((following, parity ^ (kind == "inverter")))
                elif master in self.modules and re.match(r"scan_in\[\d+\]$", pin):
                    found.append(("block", number, pin, parity))
        return found

    def chain(self, module_name, chain):
        """Trace scan_in[chain] to scan_out[chain] of a module."""
        key = (module_name, chain)
        if key in self.done:
            return self.done[key]
        module = self.modules[module_name]
        target = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        result = {"length": 0, "inverted": False, "flops": set(), "parts": [], "error": None}
        local = 0
        seen = set()
        while True:
            hops = self.hops(module, net)
            ends = [h for h in hops if h[0] == "port" and h[1] == target]
            following = [h for h in hops if h[0] in ("flop", "block") and (h[0], h[1]) not in seen]
            if ends and not following:
                result["inverted"] ^= bool(ends[0][3])
                break
            if len(following) != 1:
                where = "ends nowhere" if not following else f"forks to {len(following)} stages"
                result["error"] = f"{module_name} chain {chain} {where} after {result['length']} flops"
                break
            kind, number, detail, parity = following[0]
            seen.add((kind, number))
            result["inverted"] ^= bool(parity)
            if kind == "flop":
                # Scan flop
                output, inverts = scan_polarity(detail, self.cells)
                result["flops"].add(module.instances[number][1])
                result["length"] += 1
                result["inverted"] ^= inverts
                local += 1
                net = self.output_net(module, number, output)
            else:
                # Chain of a lane inside the top
                master, name, _ = module.instances[number]
                inner = int(re.findall(r"\d+", detail)[0])
                below = self.chain(master, inner)
                if below["error"]:
                    result["error"] = f"{name}: {below['error']}"
                    break
                if local:
                    result["parts"].append(f"{local} {module_name}")
                    local = 0
                result["parts"].append(f"{below['length']} {name}.{inner}")
                result["flops"] |= {f"{name}/{f}" for f in below["flops"]}
                result["length"] += below["length"]
                result["inverted"] ^= below["inverted"]
                net = self.output_net(module, number, f"scan_out[{inner}]")
            if net is None:
                result["error"] = f"{module_name} chain {chain}: a stage output is unconnected"
                break
        if local:
            result["parts"].append(f"{local} {module_name}")
        self.done[key] = result
        return result

    def scan_flops(self, module_name, prefix=""):
        module = self.modules[module_name]
        flops = set()
        for master, name, _ in module.instances:
            if is_scan_flop(master, self.cells):
                flops.add(prefix + name)
            elif master in self.modules:
                flops |= self.scan_flops(master, f"{prefix}{name}/")
        return flops


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def build_models(modules, cells, work):
    own = own_modules(OWN_MODELS)
    macros = own_modules(MACRO_MODELS)

    # Cells in use
    used = {}
    for module in modules.values():
        for master, _, pins in module.instances:
            connected = any(bits for bits in pins.values())
            used[master] = used.get(master, False) or connected

    # Models from the Liberty
    text = []
    missing = []
    for master, connected in sorted(used.items()):
        if master in modules or master in own or master in macros:
            continue
        cell = cells.get(master)
        if cell and not cell["statetable"]:
            text.append(cell_model(master, cell))
        elif not connected:
            text.append(f"module {master};\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        stop(f"no simulation model for {', '.join(missing)}")
    models = work / "cells.v"
    models.write_text("// Generated by scripts/scan_shift.py from the ASAP7 Liberty\n"
                      "`timescale 1ns/1ps\n" + "\n".join(text))
    return models


def simulate(level, netlists, models, work, cycles, seed, threads):
    # Verilator build
    build = work / "obj"
    command = [
        "verilator", "--binary", "--timing", "-j", str(threads), "--build-jobs", str(threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-PINMISSING",
        "--x-assign", "unique", "--x-initial", "unique",
        "-CFLAGS", "-O1", "--top-module", "scan_shift_tb", "--Mdir", str(build),
        "-o", "scan_shift_tb",
    ]
    if level == "top":
        command.append("+define+LDC_TOP")
    command += [str(models)] + [str(p) for p in OWN_MODELS + MACRO_MODELS]
    command += [str(n) for n in netlists] + [str(BENCH)]
    print(f"building the bench with Verilator ({len(netlists)} netlists)")
    run(command, work / "build.log", 7200)

    # Shift run
    log = work / "shift.log"
    print(f"shifting {cycles} cycles per clock, seed {seed}")
    run([str(build / "scan_shift_tb"), f"+cycles={cycles}", f"+seed={seed}", f"+log={log}",
         f"+verilator+seed+{seed}", "+verilator+rand+reset+2"],
        work / "run.log", 3600)
    return log


def read_shift_log(log, chains):
    streams = {}
    for line in Path(log).read_text().splitlines():
        parts = line.split()
        if len(parts) != 3 or parts[0] not in ("clk", "pclk"):
            raise ValueError(f"unparsed line in {log}: {line}")
        phase, bits_in, bits_out = parts
        if len(bits_in) != chains or len(bits_out) != chains:
            raise ValueError(f"{log}: {len(bits_in)} bits on a line, {chains} chains")
        entry = streams.setdefault(phase, ([], []))
        entry[0].append(bits_in[::-1])
        entry[1].append(bits_out[::-1])
    return streams


def measure(streams, phase, chain):
    """(delay, inverted) of every alignment of the output on the input."""
    bits_in = "".join(row[chain] for row in streams[phase][0])
    bits_out = "".join(row[chain] for row in streams[phase][1])
    flipped = bits_in.translate(str.maketrans("01", "10"))
    matches = []
    for inverted, source in ((False, bits_in), (True, flipped)):
        window = source[:MATCH_WINDOW]
        start = bits_out.find(window)
        while start >= 0:
            tail = len(bits_out) - start
            if bits_out[start:] == source[:tail]:
                matches.append((start, inverted))
            start = bits_out.find(window, start + 1)
    return matches


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--work", default=str(ROOT / "build/sim_checks/scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = check.parse(parser)
    level = LEVELS[args.level]
    if len(args.netlists) != (2 if args.level == "top" else 1):
        stop("the top needs its own netlist and the lane's")
    work = Path(args.work) / args.level
    work.mkdir(parents=True, exist_ok=True)

    # Netlists
    netlists = []
    for number, path in enumerate(args.netlists):
        path = Path(path).resolve()
        if not path.exists():
            stop(f"{path} is missing")
        if path.suffix == ".odb":
            path = write_netlist(path, work, f"netlist_{number}")
        netlists.append(path)
        print(f"netlist {path}")
    modules = {}
    for path in netlists:
        try:
            modules.update(parse_netlist(path))
        except (ValueError, IndexError) as error:
            stop(f"{path} not parsed: {error}")
    if level["module"] not in modules:
        stop(f"module {level['module']} not found in the netlists")
    if args.level == "top" and "ldc_lane" not in modules:
        stop("module ldc_lane not found in the netlists")

    # Trace
    try:
        cells = read_liberty(liberty_files())
    except ValueError as error:
        stop(f"Liberty not parsed: {error}")
    tracer = Tracer(modules, cells)
    chains = level["clk_chains"] + level["pclk_chains"]
    traced = []
    on_chains = set()
    try:
        for chain in range(chains):
            result = tracer.chain(level["module"], chain)
            traced.append(result)
            if result["error"]:
                fail("trace", result["error"])
            on_chains |= result["flops"]
        all_flops = tracer.scan_flops(level["module"])
    except ValueError as error:
        stop(str(error))
    if not all_flops:
        stop("no scan flops in the netlist")
    if all_flops - on_chains:
        fail("trace", f"{len(all_flops - on_chains)} of {len(all_flops)} scan flops on no chain, "
                      f"e.g. {sorted(all_flops - on_chains)[0]}")

    # Shift
    models = build_models(modules, cells, work)
    cycles = len(all_flops) + OVERLAP
    log = simulate(args.level, netlists, models, work, cycles, args.seed, args.threads)
    try:
        streams = read_shift_log(log, chains)
    except ValueError as error:
        stop(str(error))

    # Traced against shifted
    print(f"{'chain':>5}  {'clock':<5}  {'traced':>7}  {'polarity':<8}  {'shifted':>7}  {'polarity':<8}  parts")
    for chain in range(chains):
        phase = "clk" if chain < level["clk_chains"] else "pclk"
        if phase not in streams or len(streams[phase][0]) != cycles:
            stop(f"shift log holds no complete {phase} phase")
        expect = traced[chain]
        matches = measure(streams, phase, chain)
        polarity = "-" if expect["error"] else "inverted" if expect["inverted"] else "true"
        if len(matches) == 1:
            shifted = str(matches[0][0])
            shifted_polarity = "inverted" if matches[0][1] else "true"
        else:
            shifted = "-" if not matches else "many"
            shifted_polarity = "-"
        length = "-" if expect["error"] else str(expect["length"])
        print(f"{chain:>5}  {phase:<5}  {length:>7}  {polarity:<8}  {shifted:>7}  "
              f"{shifted_polarity:<8}  {' + '.join(expect['parts'])}")
        if not matches:
            fail("shift", f"chain {chain}: the pattern never appears at scan_out[{chain}]")
        elif len(matches) > 1:
            fail("shift", f"chain {chain}: the pattern appears at {len(matches)} delays")
        elif not expect["error"] and (matches[0][0] != expect["length"] or matches[0][1] != expect["inverted"]):
            fail("shift", f"chain {chain}: shifted {shifted} cycles {shifted_polarity}, "
                          f"traced {expect['length']} flops {polarity}")
    print(f"scan flops {len(all_flops)}, on chains {len(on_chains & all_flops)}")


if __name__ == "__main__":
    check.run(main)
