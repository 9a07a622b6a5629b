import argparse
import itertools
import json
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402
from gate_sim import Failure  # noqa: E402

CHAINS = 8
MACROS = 12
CORE_PERIOD = float(os.environ.get("CLOCK_PERIOD", "7.5117"))
SHIFT_CYCLES = int(os.environ.get("SHIFT_CYCLES", "6"))
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
CORNER_LIBS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "sg13g2_io_slow_1p08V_3p0V_125C.lib", "slow_1p08V_125C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "sg13g2_io_fast_1p32V_3p6V_m40C.lib", "fast_1p32V_m55C"),
}

parser = argparse.ArgumentParser()
parser.add_argument("--chip", default="build/rangiroa", help="folder with the chip's final.v and synth.v")
parser.add_argument("--corr", default="build/corr", help="folder with the partition's final.v and synth.v")
parser.add_argument("--patterns", type=int, default=8)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--sdf", nargs="*", default=[], choices=sorted(CORNER_LIBS),
                    help="also run the final netlists with the delays of these corners")
parser.add_argument("--sdf-patterns", type=int, default=2, help="patterns of each run with delays")
parser.add_argument("--zero-hold", action="store_true",
                    help="runs with delays leave the flops' negative hold limits out")
parser.add_argument("--plant", choices=["swap", "stuck", "scan-en", "unknown"],
                    help="swap: two chain bits exchanged in the map; stuck: one flop keeps its loaded value "
                         "through capture; scan-en: scan_en falls 1 ns before the capture edge; unknown: "
                         "frame buffer 0's macro gives an unknown lane in every capture cycle")
parser.add_argument("--work", default="build/dft/scan_capture")
parser.add_argument("--timeout", type=int, default=5400)
args = parser.parse_args()


# LIBERTY FUNCTIONS
def read_liberty(path):
    cells = {}
    cell = pin = None
    for line in open(gate_sim.need_file(path, "Liberty")):
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell = cells.setdefault(found.group(1), {"inputs": [], "outputs": {}})
            pin = None
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found and cell is not None:
            pin = found.group(1)
            continue
        found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
        if found and pin is not None:
            if found.group(1) == "input":
                cell["inputs"].append(pin)
            elif found.group(1) == "output":
                cell["outputs"].setdefault(pin, None)
            continue
        found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if found and pin is not None and pin in cell["outputs"]:
            cell["outputs"][pin] = found.group(1)
    return cells


def evaluate(function, values):
    """A Liberty function of 0/1 pin values."""
    tokens = re.findall(r"\w+|[!'()*&+|^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = 1 - primary()
        elif token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def xor():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def either():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value |= xor()
        return value

    return either()


# NETLIST
class Netlist:
    """Instances, drivers and loads of one flat netlist."""

    def __init__(self, path, cells):
        self.path = path
        self.top = None
        self.cells = cells
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.parse(open(gate_sim.need_file(path, "netlist")).read())

    def parse(self, text):
        tokens = re.findall(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}.,;:=]", text)
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def name(token):
            return token[1:] if token.startswith("\\") else token

        def signal():
            token = take()
            if token == "{":
                nets = []
                while True:
                    nets += signal()
                    if take() == "}":
                        return nets
            if "'" in token:
                return [token]
            base = name(token)
            if tokens[position] == "[":
                take()
                index = take()
                take()
                return [f"{base}[{index}]"]
            width = self.widths.get(base)
            if width:
                return [f"{base}[{bit}]" for bit in range(width[0], width[1] - 1 if width[0] >= width[1] else width[1] + 1,
                                                          -1 if width[0] >= width[1] else 1)]
            return [base]

        while position < len(tokens):
            token = take()
            if token in ("module", "endmodule"):
                if token == "module":
                    self.top = name(take())
                    while take() != ";":
                        pass
                continue
            if token in ("input", "output", "inout", "wire"):
                width = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                while True:
                    net = name(take())
                    if width:
                        self.widths[net] = width
                    if token != "wire":
                        bits = [net] if not width else [f"{net}[{bit}]" for bit in range(min(width), max(width) + 1)]
                        for bit in bits:
                            self.ports[bit] = token
                            if token == "input":
                                self.driver[bit] = ("port", bit)
                    if take() == ";":
                        break
                continue
            if token == "assign":
                target = signal()
                take()
                source = signal()
                take()
                for index, (left, right) in enumerate(zip(target, source)):
                    instance = f"assign_{left}"
                    self.instances[instance] = ("assign", {"A": [right], "X": [left]})
                    self.connect(instance, "assign", "A", [right])
                    self.connect(instance, "assign", "X", [left])
                continue

            # Instance
            cell = token
            instance = name(take())
            take()
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                pin = take()
                take()
                nets = [] if tokens[position] == ")" else signal()
                take()
                pins[pin] = nets
            take()
            self.instances[instance] = (cell, pins)
            for pin, nets in pins.items():
                self.connect(instance, cell, pin, nets)

    def is_output(self, cell, pin):
        if cell in self.cells:
            return pin in self.cells[cell]["outputs"]
        return False

    def connect(self, instance, cell, pin, nets):
        # Concatenations list the highest bit first
        for index, net in enumerate(nets):
            bit = f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin
            if self.is_output(cell, pin):
                self.driver[net] = (instance, bit)
            else:
                self.loads.setdefault(net, []).append((instance, bit))

    def flops(self):
        return [name for name, (cell, pins) in self.instances.items() if FLOP.match(cell)]

    def net_of(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def trace(self, net, parity=0, depth=0):
        """Back from a net through cells that pass one signal in test mode.

        Inputs fed from the test_mode port are taken as 1. Returns the origin,
        ("flop", name), ("port", name), ("pin", instance/pin) of a cell
        without a function or ("stop", where), and the parity.
        """
        while depth < 200:
            depth += 1
            if net in ("1'b0", "1'b1"):
                return ("constant", net), parity
            source = self.driver.get(net)
            if source is None:
                return ("stop", net), parity
            instance, pin = source
            if instance == "port":
                return ("port", pin), parity
            cell, pins = self.instances[instance]
            if FLOP.match(cell):
                return ("flop", instance), parity
            function = self.cells.get(cell, {}).get("outputs", {}).get(pin)
            if function is None:
                return ("pin", f"{instance}/{pin}"), parity
            inputs = [name for name in self.cells[cell]["inputs"] if name in pins]
            fixed = {}
            live = []
            for name in inputs:
                origin, inverted = self.trace(pins[name][0], 0, depth) if len(inputs) > 1 else (None, 0)
                if origin == ("port", "test_mode"):
                    fixed[name] = 1 ^ inverted
                elif origin is not None and origin[0] == "constant":
                    fixed[name] = int(origin[1][-1]) ^ inverted
                else:
                    live.append(name)
            passing = None
            for name in live:
                others = [other for other in live if other != name]
                outcomes = set()
                for combination in itertools.product([0, 1], repeat=len(others)):
                    values = dict(fixed, **dict(zip(others, combination)))
                    low = evaluate(function, dict(values, **{name: 0}))
                    high = evaluate(function, dict(values, **{name: 1}))
                    outcomes.add((low, high))
                if outcomes == {(0, 1)} or outcomes == {(1, 0)}:
                    if passing is not None:
                        return ("stop", instance), parity
                    passing = (name, outcomes == {(1, 0)})
            if passing is None:
                return ("stop", instance), parity
            net = pins[passing[0]][0]
            parity ^= int(passing[1])
        raise Failure(f"{self.path}: no end to the trace back from {net}")


# CHAINS
def segments(netlist, head_of, tail_nets):
    """Chain segments of one level: flop names from the chain input, with the
    parity of the link into each flop and of the link out of the last."""
    previous = {}
    heads = {}
    for flop in netlist.flops():
        origin, parity = netlist.trace(netlist.net_of(flop, "SCD"))
        if origin[0] == "flop":
            if origin[1] in previous:
                raise Failure(f"{netlist.path}: {origin[1]} feeds the scan inputs of two flops")
            previous[origin[1]] = (flop, parity)
        else:
            chain = head_of(origin)
            if chain is None:
                raise Failure(f"{netlist.path}: the scan input of {flop} comes from {origin[1]}")
            if chain in heads:
                raise Failure(f"{netlist.path}: chain {chain} has two first flops")
            heads[chain] = (flop, parity)
    result = {}
    for chain in range(CHAINS):
        if chain not in heads:
            raise Failure(f"{netlist.path}: chain {chain} has no first flop")
        origin, out_parity = netlist.trace(tail_nets[chain])
        if origin[0] != "flop":
            raise Failure(f"{netlist.path}: the end of chain {chain} comes from {origin[1]}, not a flop")
        flop, parity = heads[chain]
        names, parities = [flop], [parity]
        while flop != origin[1]:
            if flop not in previous or len(names) > 100000:
                raise Failure(f"{netlist.path}: chain {chain} ends at {flop}, not at {origin[1]}")
            flop, parity = previous[flop]
            names.append(flop)
            parities.append(parity)
        result[chain] = (names, parities, out_parity)
    covered = sum(len(names) for names, _, _ in result.values())
    if covered != len(netlist.flops()):
        raise Failure(f"{netlist.path}: the chains hold {covered} of {len(netlist.flops())} flops")
    return result


def chip_chains(chip, corr):
    """Each chip chain: the chip segment from adc_i[k], the partition's segment
    from its scan_in[k], out through out_data[k]."""
    def corr_head(origin):
        found = re.fullmatch(r"scan_in\[(\d)\]", origin[1]) if origin[0] == "port" else None
        return int(found.group(1)) if found else None

    def chip_head(origin):
        found = re.fullmatch(r"adc_i\[(\d)\]", origin[1]) if origin[0] == "port" else None
        return int(found.group(1)) if found else None

    inner = segments(corr, corr_head, {chain: f"scan_out[{chain}]" for chain in range(CHAINS)})
    if "u_corr" not in chip.instances:
        raise Failure(f"{chip.path}: no partition instance u_corr")
    scan_in = {}
    for net, loads in chip.loads.items():
        for instance, pin in loads:
            found = re.fullmatch(r"scan_in\[(\d)\]", pin) if instance == "u_corr" else None
            if found:
                scan_in[int(found.group(1))] = net
    outer = segments(chip, chip_head, scan_in)
    write_chain_files(outer, inner)
    chains = []
    for chain in range(CHAINS):
        chip_names, chip_parities, chip_out = outer[chain]
        corr_names, corr_parities, corr_out = inner[chain]
        origin, exit_parity = chip.trace(f"out_data[{chain}]")
        if origin != ("pin", f"u_corr/scan_out[{chain}]"):
            raise Failure(f"{chip.path}: out_data[{chain}] comes from {origin[1]} in test mode, "
                          f"not u_corr/scan_out[{chain}]")
        corr_parities = [corr_parities[0] ^ chip_out] + corr_parities[1:]
        flops = [("rangiroa", name) for name in chip_names] + [("corr", name) for name in corr_names]
        chains.append((flops, chip_parities + corr_parities, corr_out ^ exit_parity))
    return chains


def write_chain_files(outer, inner):
    """The traced segments in the flow's chain file format, for the shift check."""
    for level, found in [("rangiroa", outer), ("corr", inner)]:
        entries = []
        for chain in range(CHAINS):
            names = found[chain][0]
            head = f"u_corr/scan_in[{chain}]" if level == "rangiroa" else f"scan_in[{chain}]"
            tail = f"u_corr/scan_in[{chain}]" if level == "rangiroa" else f"scan_out[{chain}]"
            entries.append({"chain": chain, "head": head, "tail": tail, "length": len(names),
                             "first": names[0], "last": names[-1]})
        with open(f"{args.work}/{level}_chains.json", "w") as handle:
            json.dump(entries, handle, indent=2)


def cell_library(corr_netlist_path):
    cells = read_liberty(gate_sim.STDCELL_LIB)
    cells["sg13g2_IOPadIn"] = {"inputs": ["pad"], "outputs": {"p2c": "pad"}}
    cells["sg13g2_IOPadOut30mA"] = {"inputs": ["c2p"], "outputs": {"pad": "c2p"}}
    cells["assign"] = {"inputs": ["A"], "outputs": {"X": "A"}}
    cells[gate_sim.SRAM] = {"inputs": [], "outputs": {"A_DOUT": None}}
    header = open(gate_sim.need_file(corr_netlist_path, "netlist")).read(20000)
    cells["corr"] = {"inputs": re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)", header, re.M),
                     "outputs": {name: None for name in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)",
                                                                  header, re.M)}}
    return cells


# PRE-SCAN NETLISTS
def synthesized_flops(path, prefix):
    """Flop paths of a synthesized netlist as the final netlist names them,
    with their hierarchical reference and cell. Kept submodules become a
    prefix with /."""
    text = open(gate_sim.need_file(path, "netlist")).read()
    modules = {}
    for found in re.finditer(r"^module\s+(\\\S+|\w+)\s*\((.*?)^endmodule", text, re.M | re.S):
        name = found.group(1).lstrip("\\")
        body = found.group(2)
        modules[name] = {
            "flops": re.findall(r"^\s*(sg13g2_dfrbpq?_\d+)\s+\\?(\S+)\s*\(", body, re.M),
            "instances": re.findall(r"^\s*(\\\S+|\w+)\s+\\?(\S+)\s*\(", body, re.M),
        }
    tops = [name for name in modules
            if not any(name == cell.lstrip("\\") for other in modules.values() for cell, _ in other["instances"])]
    if len(tops) != 1:
        raise Failure(f"{path}: no single top module ({', '.join(tops)})")
    result = {}

    def walk(module, path_prefix, reference):
        for cell, flop in modules[module]["flops"]:
            result[path_prefix + flop] = (f"{reference}.{escaped(flop)}", cell)
        for cell, instance in modules[module]["instances"]:
            if cell.lstrip("\\") in modules:
                walk(cell.lstrip("\\"), f"{path_prefix}{instance}/", f"{reference}.{escaped(instance)}")

    walk(tops[0], "", prefix)
    return result


def escaped(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


def macro_names(netlist_path):
    found = re.findall(rf"^\s*{gate_sim.SRAM}\s+\\?(\S+)\s*\(", open(netlist_path).read(), re.M)
    names = {}
    for name in found:
        number = re.search(r"gen_frame\[(\d)\]|g_bank\[(\d)\]", name)
        if number is None:
            raise Failure(f"{netlist_path}: macro {name} is neither a frame buffer nor a history bank")
        names[int(number.group(1)) if number.group(1) else 8 + int(number.group(2))] = name
    return names


def synthesized_macro_paths(path, prefix):
    """Macro paths in a synthesized netlist, through kept submodules."""
    text = open(path).read()
    paths = {}
    for found in re.finditer(rf"^\s*{gate_sim.SRAM}\s+\\?(\S+)\s*\(", text, re.M):
        module = re.findall(r"^module\s+(\\\S+|\w+)", text[:found.start()], re.M)[-1].lstrip("\\")
        name = found.group(1)
        instance = re.search(rf"^\s*\\?{re.escape(module)}\s+\\?(\S+)\s*\(", text, re.M)
        full = f"{instance.group(1)}/{name}" if instance and module != "corr" and module != "rangiroa" else name
        number = re.search(r"gen_frame\[(\d)\]|g_bank\[(\d)\]", full)
        if number is None:
            raise Failure(f"{path}: macro {full} is neither a frame buffer nor a history bank")
        index = int(number.group(1)) if number.group(1) else 8 + int(number.group(2))
        reference = prefix + "".join(f".{escaped(part)}" for part in full.split("/"))
        paths[index] = reference
    return paths


# GENERATED BENCH PARTS
def write_capture_include(work, flops, macros, stuck, unknown=False):
    lines = [f"localparam int FLOPS = {len(flops)};", "",
             "function automatic logic [FLOPS-1:0] flop_state();", "  logic [FLOPS-1:0] value;"]
    lines += [f"  value[{index}] = {path}.Q;" for index, path in enumerate(flops)]
    lines += ["  return value;", "endfunction", "",
              f"function automatic logic [{64 * MACROS - 1}:0] macro_douts();",
              f"  logic [{64 * MACROS - 1}:0] value;"]
    lines += [f"  value[{64 * index + 63}:{64 * index}] = {macros[index]}.A_DOUT;" for index in range(MACROS)]
    lines += ["  return value;", "endfunction", "", "logic stuck_value;", "", "task automatic stuck_save();"]
    lines += [f"  stuck_value = {stuck}.Q;"] if stuck else []
    lines += ["endtask", "", "task automatic stuck_restore();"]
    lines += [f"  {stuck}.IQ = stuck_value;"] if stuck else []
    lines += ["endtask", "", "task automatic unknown_word();"]
    lines += [f"  {macros[0]}.i_core.dr_r[15:0] = 16'bx;"] if unknown else []
    lines += ["endtask"]
    with open(f"{work}/capture.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_reference_include(work, flops, macros):
    lines = [f"localparam int FLOPS = {len(flops)};", "",
             "task automatic deposit_state(input logic [FLOPS-1:0] value);"]
    # A flop with Q_N keeps its inverted state in a second register
    for index, (path, cell) in enumerate(flops):
        lines.append(f"  {path}.IQ = value[{index}];")
        if not cell.startswith("sg13g2_dfrbpq"):
            lines.append(f"  {path}._0_ = value[{index}];")
    lines += ["endtask", "", "function automatic logic [FLOPS-1:0] flop_state();", "  logic [FLOPS-1:0] value;"]
    lines += [f"  value[{index}] = {path}.Q;" for index, (path, _) in enumerate(flops)]
    lines += ["  return value;", "endfunction", "",
              f"task automatic deposit_douts(input logic [{64 * MACROS - 1}:0] value);"]
    lines += [f"  {macros[index]}.i_core.dr_r = value[{64 * index + 63}:{64 * index}];" for index in range(MACROS)]
    lines += ["endtask"]
    with open(f"{work}/reference.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")


def to_hex(bits):
    """Bit 0 of the vector is bits[0]."""
    return f"{int(''.join(str(bit) for bit in reversed(bits)), 2):0{(len(bits) + 3) // 4}x}"


def from_hex(text, width):
    text = text.lower()
    if re.search(r"[^0-9a-f]", text):
        # Unknown nibbles stay unknown
        bits = []
        for digit in reversed(text):
            bits += ["x"] * 4 if digit not in "0123456789abcdef" else [int(bit) for bit in
                                                                        reversed(f"{int(digit, 16):04b}")]
        return bits[:width]
    value = int(text, 16)
    return [(value >> bit) & 1 for bit in range(width)]


def launch(command, log, timeout):
    handle = open(log, "w")
    process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT)
    return (process, handle, time.time(), timeout, log, os.path.basename(command[0]))


def wait_all(jobs):
    while jobs:
        for job in list(jobs):
            process, handle, start, timeout, log, tool = job
            if process.poll() is not None:
                handle.close()
                jobs.remove(job)
                if process.returncode != 0:
                    for other in jobs:
                        other[0].kill()
                    tail = "\n".join(open(log, errors="replace").read().splitlines()[-10:])
                    raise Failure(f"{tool} exited with {process.returncode}, see {log}\n{tail}")
            elif time.time() - start > timeout:
                for other in jobs:
                    other[0].kill()
                raise Failure(f"{tool} ran over {timeout} s, see {log}")
        time.sleep(2)


def read_trace(path):
    """Shift strobes per pattern, and the probed states and macro outputs."""
    strobes = {}
    probes = {"LOADED": {}, "CAPTURED": {}, "DOUT": {}}
    pattern = None
    for line in open(gate_sim.need_file(path, "trace")):
        words = line.split()
        if not words:
            continue
        if words[0] == "SHIFT":
            pattern = int(words[1])
            strobes[pattern] = []
        elif words[0] in probes:
            probes[words[0]][int(words[1])] = words[2]
        elif pattern is not None:
            strobes[pattern].append(words[0])
    return strobes, probes


# DELAYS
def write_sdf(level, folder, corner, work):
    """SDF of one level's final layout at one corner, from its database and
    its extraction scaled as the flow scales it."""
    stdcell, io, sram = CORNER_LIBS[corner]
    libraries = [f"{gate_sim.KIT}/sg13g2_stdcell/lib/{stdcell}", f"{gate_sim.KIT}/sg13g2_io/lib/{io}",
                 f"{gate_sim.KIT}/sg13g2_sram/lib/{gate_sim.SRAM}_{sram}.lib"]
    if level == "rangiroa":
        libraries.append(f"{args.corr}/views/corr_{corner}.lib")
    scale = {"slow": "1.12", "fast": "0.88"}[corner]
    spef = f"{work}/{level}_{corner}.spef"
    with open(gate_sim.need_file(f"{folder}/final.spef", "extraction")) as source, open(spef, "w") as target:
        for line in source:
            target.write(line.replace("*C_UNIT 1 PF", f"*C_UNIT {scale} PF") if line.startswith("*C_UNIT") else line)
    sdf = f"{work}/{level}_{corner}.sdf"
    script = f"{work}/sdf_{level}_{corner}.tcl"
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty {gate_sim.need_file(library, 'Liberty')}\n")
        handle.write(f"read_db {gate_sim.need_file(f'{folder}/final.odb', 'database')}\n")
        handle.write(f"read_sdc {gate_sim.need_file(f'constraints/{level}_shift.sdc', 'constraints')}\n")
        handle.write(f"read_spef {spef}\n")
        handle.write(f"write_sdf -divider / -digits 4 {sdf}.tmp\n")
    gate_sim.run([gate_sim.need_tool("openroad"), "-no_init", "-exit", "-threads", "1", script],
                 f"{work}/sdf_{level}_{corner}.log", args.timeout)
    os.remove(spef)

    # The chip's file times the partition as a cell; its own file replaces that.
    text = open(f"{sdf}.tmp").read()
    text = re.sub(r"\(CELL\s*\(CELLTYPE\s+\"corr\"\)\s*\(INSTANCE\s+u_corr\).*?(?=\(CELL\s*\(CELLTYPE|\)\s*$)",
                  "", text, flags=re.S)
    with open(sdf, "w") as handle:
        handle.write(text)
    os.remove(f"{sdf}.tmp")
    return sdf


def compare(strobes, probes, expected, states, chains, offsets, order, patterns):
    """Unloaded bits against the pre-scan netlist's capture, chain by chain."""
    flop_count = len(order)
    result = {"mismatches": [0] * CHAINS, "load_errors": 0, "probe_mismatches": 0, "unknown": 0,
              "examples": [], "toggles": [], "toggled": [0] * flop_count,
              "values": [set() for _ in range(flop_count)]}
    for pattern in range(patterns):
        loaded = from_hex(probes["LOADED"].get(pattern, "x"), flop_count)
        result["load_errors"] += sum(1 for index in range(flop_count) if loaded[index] != states[pattern][index])
        wanted = from_hex(expected["CAPTURED"].get(pattern, "x"), flop_count)
        probed = from_hex(probes["CAPTURED"].get(pattern, "x"), flop_count)
        result["probe_mismatches"] += sum(1 for index in range(flop_count) if probed[index] != wanted[index])
        count = 0
        for index in range(flop_count):
            if wanted[index] != states[pattern][index]:
                count += 1
                result["toggled"][index] = 1
            result["values"][index].add(wanted[index])
        result["toggles"].append(count)
        rows = strobes.get(pattern + 1, [])
        if len(rows) < max(len(flops) for flops, _, _ in chains):
            raise Failure(f"pattern {pattern}: {len(rows)} unload strobes")
        for chain, (flops, parities, out_parity) in enumerate(chains):
            length = len(flops)
            cumulative = list(itertools.accumulate(parities, lambda a, b: a ^ b))
            for shift in range(length):
                position = length - 1 - shift
                index = offsets[chain] + position
                bit = rows[shift][CHAINS - 1 - chain]
                if bit not in "01" or wanted[index] == "x":
                    result["unknown"] += 1
                    continue
                if int(bit) ^ cumulative[-1] ^ cumulative[position] ^ out_parity != wanted[index]:
                    result["mismatches"][chain] += 1
                    if len(result["examples"]) < 5:
                        result["examples"].append(f"pattern {pattern}, chain {chain}, {order[index][1]}: "
                                                  f"unloaded {bit}, pre-scan netlist {wanted[index]}")
    return result


def sdf_dout_delay(path, corner):
    """The macros' clock to output delay in one SDF, the extreme of the corner
    over rise and fall."""
    lines = re.findall(r"IOPATH A_CLK A_DOUT\[\d+\] (.*)", open(path).read())
    pairs = [pair for line in lines for pair in re.findall(r"\(([\d.]+)::([\d.]+)\)", line)]
    values = [float(low if corner == "fast" else high) for low, high in pairs]
    if not values:
        raise Failure(f"{path} has no clock to output delay of a macro")
    return max(values) if corner == "slow" else min(values)


# NAMES FOR THE SDF ANNOTATOR
# Icarus splits escaped SDF names at their dots and slashes, so the runs
# with delays use copies of the netlists whose escaped instance names are
# replaced by plain ones, and SDF files rewritten to match.
def plain_netlist(path, out, prefix):
    mapping = {}

    def rename(found):
        name = found.group(2)[1:]
        macro = re.search(r"(gen_frame|g_bank)\[(\d)\]", name) if found.group(1).strip() == gate_sim.SRAM else None
        mapping[name] = f"{prefix}{macro.group(1)}_{macro.group(2)}" if macro else f"{prefix}{len(mapping)}"
        return f"{found.group(1)}{mapping[name]} ("

    text = re.sub(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+)\s+\(", rename, open(path).read(), flags=re.M)
    with open(out, "w") as handle:
        handle.write(text)
    return mapping


def sdf_name(text):
    """An SDF path as its parts, with the escapes removed."""
    parts = [""]
    index = 0
    while index < len(text):
        if text[index] == "\\":
            parts[-1] += text[index + 1]
            index += 2
            continue
        if text[index] == "/":
            parts.append("")
        else:
            parts[-1] += text[index]
        index += 1
    return parts


def plain_sdf(path, out, mapping, netlist, corner, hold_windows):
    """The SDF with plain instance names. Interconnects under 5 ps, to cells
    that are not in the netlist (bond pads) and on vector pins, and paths with
    an empty delay are left out and counted. Icarus cannot annotate the last
    three, and it takes about 20 ms to find the ends of each interconnect."""
    instances = netlist.instances
    dropped = {"zero": 0, "absent": 0, "vector": 0, "empty": 0, "macro": 0, "held": 0}
    vector_cells = {name for name, (cell, _) in instances.items() if cell in (gate_sim.SRAM, "corr")}

    def endpoint(text):
        parts = sdf_name(text) if isinstance(text, str) else text
        if len(parts) == 1:
            return parts[0], "vector" if "[" in parts[0] else None
        instance, pin = "/".join(parts[:-1]), parts[-1]
        if instance not in instances:
            return None, "absent"
        reason = "vector" if instance in vector_cells and "[" in pin else None
        return f"{mapping.get(instance, instance)}/{pin}", reason

    # The macro model takes one clock to output delay of the corner instead of
    # its cell entry, whose bit-wise paths the annotator does not parse.
    text, dropped["macro"] = re.subn(
        rf"\(CELL\s*\(CELLTYPE\s+\"{gate_sim.SRAM}\"\).*?(?=\(CELL\s*\(CELLTYPE|\)\s*$)", "",
        open(path).read(), flags=re.S)

    # NEGATIVE HOLD LIMITS
    # The kit's flops have negative hold limits on D and SCD, which the models
    # meet with delayed copies of their inputs. Icarus makes those copies
    # without delay, so a flop would take data that arrives up to the limit
    # before its clock edge. Each such input gets the limit as extra wire delay.
    column = 1 if corner == "slow" else 0
    windows = {}
    if hold_windows:
        for block in re.finditer(r"\(INSTANCE (\S+)\)(.*?)(?=\(CELL\s*\(CELLTYPE|\)\s*$)", text, re.S):
            for pin, low, high in re.findall(r"\(HOLD \((?:pos|neg)edge (D|SCD)\) \(posedge CLK\) "
                                             r"\((-?[\d.]+)::(-?[\d.]+)\)\)", block.group(2)):
                limit = -float((low, high)[column])
                key = ("/".join(sdf_name(block.group(1))), pin)
                windows[key] = min(windows.get(key, limit), limit)
        windows = {key: value for key, value in windows.items() if value > 0.0}

    def widened(instance, pin, delays):
        extra = windows.pop((instance, pin), 0.0)
        if not extra:
            return delays
        dropped["held"] += 1
        return re.sub(r"-?[\d.]+", lambda value: f"{float(value.group(0)) + extra:.4f}", delays)

    with open(out, "w") as target:
        for line in text.splitlines(keepends=True):
            found = re.match(r"(\s*\(INTERCONNECT )(\S+) (\S+) (.*)$", line)
            if found:
                parts = sdf_name(found.group(3))
                delays = found.group(4)
                if len(parts) == 2 and (parts[0], parts[1]) in windows:
                    delays = widened(parts[0], parts[1], delays)
                # The kit's models keep time to 10 ps, so shorter wires round to zero
                elif max(float(value) for value in re.findall(r"[\d.]+", delays)) < 0.005:
                    dropped["zero"] += 1
                    continue
                start, first = endpoint(found.group(2))
                end, second = endpoint(parts)
                reason = first or second
                if reason:
                    dropped[reason] += 1
                    continue
                line = f"{found.group(1)}{start} {end} {delays}\n"
            # An empty rise delay, as on reset to output, stops the annotator
            if re.match(r"\s*\(IOPATH \S+ \S+ \(\)", line):
                dropped["empty"] += 1
                continue
            found = re.match(r"(\s*\(INSTANCE )(\S+)\)", line)
            if found:
                name = "/".join(sdf_name(found.group(2)))
                line = f"{found.group(1)}{mapping.get(name, name)})\n"
            if line.strip() == ")" and line.startswith(")") and windows:
                # Flop inputs whose wire had no entry get one of their own
                target.write(f" (CELL\n  (CELLTYPE \"{netlist.top}\")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n")
                for (instance, pin), extra in sorted(windows.items()):
                    source = netlist.driver.get(netlist.net_of(instance, pin))
                    if source is None:
                        continue
                    start, reason = endpoint([source[1]] if source[0] == "port" else list(source))
                    if reason:
                        dropped[reason] += 1
                        continue
                    dropped["held"] += 1
                    target.write(f"    (INTERCONNECT {start} {mapping.get(instance, instance)}/{pin} "
                                 f"({extra:.4f}::{extra:.4f}))\n")
                target.write("   )\n  )\n )\n")
            target.write(line)
    return dropped


# CHECK
failures = []
summary = ""
try:
    work = args.work
    os.makedirs(work, exist_ok=True)
    final = {level: gate_sim.need_file(f"{folder}/final.v", "netlist")
             for level, folder in [("rangiroa", args.chip), ("corr", args.corr)]}
    synthesized = {level: gate_sim.need_file(f"{folder}/synth.v", "netlist")
                   for level, folder in [("rangiroa", args.chip), ("corr", args.corr)]}
    print(f"final netlists: {final['rangiroa']} {final['corr']}")
    print(f"pre-scan netlists: {synthesized['rangiroa']} {synthesized['corr']}")
    if args.plant:
        print(f"planted: {args.plant}")

    # CHAINS AND FLOP NAMES
    cells = cell_library(final["corr"])
    parsed = {level: Netlist(final[level], cells) for level in final}
    chains = chip_chains(parsed["rangiroa"], parsed["corr"])
    lengths = [len(flops) for flops, _, _ in chains]
    cycles = max(lengths)
    print(f"chains traced through both levels: {min(lengths)} to {max(lengths)} flops")
    order = [flop for flops, _, _ in chains for flop in flops]
    reference = {("rangiroa", name): path for name, path in
                 synthesized_flops(synthesized["rangiroa"], "dut").items()}
    reference.update({("corr", name): path for name, path in
                      synthesized_flops(synthesized["corr"], "dut.u_corr").items()})
    missing = [f"{level}:{name}" for level, name in order if (level, name) not in reference]
    if missing or len(reference) != len(order):
        raise Failure(f"{len(missing)} of {len(order)} chain flops have no pre-scan flop "
                      f"({', '.join(missing[:3])}), {len(reference)} pre-scan flops")
    if args.plant == "swap":
        first = lengths[0] + lengths[1] + lengths[2] + 100
        order[first], order[first + 1] = order[first + 1], order[first]
        print(f"swapped in the chain map: {order[first][1]} and {order[first + 1][1]}")
    final_paths = [("dut." if level == "rangiroa" else "dut.u_corr.") + escaped(name) for level, name in order]
    reference_paths = [reference[flop] for flop in order]
    macros = {index: ("rangiroa", name) for index, name in macro_names(final["rangiroa"]).items()}
    macros.update({index: ("corr", name) for index, name in macro_names(final["corr"]).items()})
    final_macros = {index: ("dut." if level == "rangiroa" else "dut.u_corr.") + escaped(name)
                    for index, (level, name) in macros.items()}
    reference_macros = synthesized_macro_paths(synthesized["rangiroa"], "dut")
    reference_macros.update(synthesized_macro_paths(synthesized["corr"], "dut.u_corr"))
    for paths, what in [(final_macros, "final"), (reference_macros, "pre-scan")]:
        if sorted(paths) != list(range(MACROS)):
            raise Failure(f"the {what} netlists hold macros {sorted(paths)}, not 0 to {MACROS - 1}")

    # Chain position of every flop, and the parity from the chain input to it
    offsets = []
    start = 0
    for flops, parities, _ in chains:
        offsets.append(start)
        start += len(flops)
    stuck_index = offsets[2] + lengths[2] // 2

    # PATTERNS
    generator = random.Random(args.seed)
    states = [[generator.getrandbits(1) for _ in order] for _ in range(args.patterns)]
    inputs = [generator.getrandbits(26) for _ in range(args.patterns)]
    load_rows = []
    for pattern in range(args.patterns + 1):
        streams = []
        for chain, (flops, parities, _) in enumerate(chains):
            length = len(flops)
            cumulative = list(itertools.accumulate(parities, lambda a, b: a ^ b))
            stream = [0] * (cycles - length)
            for shift in range(length):
                position = length - 1 - shift
                bit = states[pattern][offsets[chain] + position] if pattern < args.patterns else 0
                stream.append(bit ^ cumulative[position])
            streams.append(stream)
        for cycle in range(cycles):
            load_rows.append("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))))
    with open(f"{work}/load.mem", "w") as handle:
        handle.write("\n".join(load_rows) + "\n")
    with open(f"{work}/inputs.mem", "w") as handle:
        handle.write("\n".join(f"{value:07x}" for value in inputs) + "\n")

    # FINAL NETLISTS
    sram_core = f"{gate_sim.KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    models = [path for path in gate_sim.cell_models(work)
              if not path.endswith(f"{gate_sim.SRAM}.v") and path != sram_core]
    models += ["tb/bist/sram_fault_model.sv", gate_sim.need_file(sram_core, "SRAM model")]
    stuck = final_paths[stuck_index] if args.plant == "stuck" else None
    if stuck:
        print(f"held through capture: {order[stuck_index][1]}")
    write_capture_include(work, final_paths, final_macros, stuck, args.plant == "unknown")
    defines = [f"-DCORE_PERIOD={CORE_PERIOD}", f"-DSHIFT_CYCLES={SHIFT_CYCLES}"]
    binary = f"{work}/scan_capture_tb.vvp"
    command = [gate_sim.need_tool("iverilog"), "-g2012", "-DFUNCTIONAL", "-o", binary, "-s", "scan_capture_tb",
               f"-I{work}"] + defines + ["tb/scan/scan_capture_tb.sv", "tb/scan/scan_en_check.sv"] + models
    command += [final["rangiroa"], final["corr"]]
    seconds = gate_sim.run(command, f"{work}/compile.log", args.timeout)
    print(f"icarus: final netlists compiled in {seconds:.0f} s")
    plusargs = [f"+load={work}/load.mem", f"+inputs={work}/inputs.mem", f"+trace={work}/trace.txt",
                f"+cycles={cycles}", f"+patterns={args.patterns}", "+sram_zero"]
    if args.plant == "scan-en":
        plusargs.append("+late_scan_en")
    start = time.time()
    jobs = [launch([gate_sim.need_tool("vvp"), "-n", binary] + plusargs, f"{work}/sim.log", args.timeout)]
    wait_all(jobs)
    print(f"icarus: {args.patterns} patterns in {time.time() - start:.0f} s")
    log = open(f"{work}/sim.log", errors="replace").read()
    if "SCAN CAPTURE BENCH DONE" not in log:
        raise Failure(f"the capture bench did not finish, see {work}/sim.log")
    strobes, probes = read_trace(f"{work}/trace.txt")

    # REFERENCE
    with open(f"{work}/states.mem", "w") as handle:
        handle.write("\n".join(to_hex(state) for state in states) + "\n")
    with open(f"{work}/douts.mem", "w") as handle:
        handle.write("\n".join(probes["DOUT"].get(pattern, "x") for pattern in range(args.patterns)) + "\n")
    write_reference_include(work, reference_paths, reference_macros)
    reference_binary = f"{work}/scan_reference_tb.vvp"
    command = [gate_sim.need_tool("iverilog"), "-g2012", "-DFUNCTIONAL", "-o", reference_binary,
               "-s", "scan_reference_tb", f"-I{work}", "tb/scan/scan_reference_tb.sv"] + models
    command += [synthesized["rangiroa"], synthesized["corr"]]
    seconds = gate_sim.run(command, f"{work}/reference_compile.log", args.timeout)
    seconds += gate_sim.run([gate_sim.need_tool("vvp"), "-n", reference_binary, f"+states={work}/states.mem",
                             f"+douts={work}/douts.mem", f"+inputs={work}/inputs.mem",
                             f"+trace={work}/reference.txt", f"+patterns={args.patterns}"],
                            f"{work}/reference.log", args.timeout)
    print(f"icarus: pre-scan netlists compiled and run in {seconds:.0f} s")
    _, expected = read_trace(f"{work}/reference.txt")

    # COMPARE
    flop_count = len(order)
    result = compare(strobes, probes, expected, states, chains, offsets, order, args.patterns)
    mismatches, toggles = result["mismatches"], result["toggles"]
    load_errors, probe_mismatches, unknown = result["load_errors"], result["probe_mismatches"], result["unknown"]
    first_problem, toggled_ever, captured_values = result["examples"], result["toggled"], result["values"]
    varying = [sum(1 for index in range(offsets[chain], offsets[chain] + lengths[chain])
                   if len(captured_values[index]) > 1) for chain in range(CHAINS)]
    toggling = [sum(toggled_ever[offsets[chain]:offsets[chain] + lengths[chain]]) for chain in range(CHAINS)]

    print(f"{'chain':>5} {'flops':>6} {'varying':>7} {'toggled':>7} {'mismatch':>8}")
    for chain in range(CHAINS):
        print(f"{chain:>5} {lengths[chain]:>6} {varying[chain]:>7} {toggling[chain]:>7} {mismatches[chain]:>8}")
    print(f"flops toggled in capture: {min(toggles)} to {max(toggles)} a pattern (mean {sum(toggles) / len(toggles):.0f}), "
          f"{sum(toggled_ever)} of {flop_count} at least once")
    print(f"probed flops: {load_errors} differ from the pattern after the load, {probe_mismatches} from the "
          f"pre-scan capture after the capture; {unknown} unknown unload bits")
    checker = re.search(r"SCAN_EN CHECK: (\d+) changes, (\d+) violations", log)
    if checker is None:
        raise Failure("no result from the scan_en check")
    print(f"scan_en check: {checker.group(1)} changes, {checker.group(2)} violations "
          f"({SHIFT_CYCLES} x {CORE_PERIOD} ns between the edges around a change)")
    for line in log.splitlines():
        if line.startswith("SCAN_EN CHECK ERROR"):
            print(line)
    for text in first_problem:
        print(f"mismatch: {text}")

    if sum(mismatches):
        failures.append(f"{sum(mismatches)} unloaded bits differ from the pre-scan netlist's capture")
    if load_errors:
        failures.append(f"{load_errors} flops did not hold their pattern bit after the load")
    if unknown:
        failures.append(f"{unknown} unknown bits in the unloaded responses")
    if min(varying) == 0 or min(toggling) == 0:
        failures.append("a chain captured the same data in every pattern")
    if int(checker.group(2)) or int(checker.group(1)) == 0:
        failures.append(f"scan_en check: {checker.group(2)} violations in {checker.group(1)} changes")
    if probe_mismatches:
        failures.append(f"{probe_mismatches} flops hold other values than the pre-scan capture")
    summary = (f"{args.patterns} patterns through {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, "
               f"every unloaded bit as the pre-scan netlist captures it, {min(toggles)} to {max(toggles)} "
               f"flops toggled a capture")

    # DELAYS OF THE SIGN-OFF LAYOUT
    # The kit's cell models carry the timing paths. Icarus applies IOPATH and
    # INTERCONNECT delays but evaluates no timing check, so a setup or hold
    # violation shows only as a wrong unloaded bit.
    kit = f"{gate_sim.KIT}/sg13g2_stdcell/verilog"
    timed_models = [gate_sim.need_file(path, "model") for path in
                    [f"{kit}/sg13g2_stdcell.v", f"{kit}/sg13g2_udp.v", f"{gate_sim.KIT}/sg13g2_io/verilog/sg13g2_io.v",
                     "tb/scan/bondpad_70x70.v", "tb/bist/sram_fault_model.sv", sram_core]]
    timed_patterns = min(args.sdf_patterns, args.patterns)
    if args.sdf:
        os.makedirs(f"{work}/sdf", exist_ok=True)
        plain = {level: f"{work}/sdf/{level}.v" for level in final}
        mappings = {level: plain_netlist(final[level], plain[level], f"sdf_{level}_") for level in final}

        def plain_path(level, name):
            return ("dut." if level == "rangiroa" else "dut.u_corr.") + escaped(mappings[level].get(name, name))

        plain_macros = {index: plain_path(level, name) for index, (level, name) in macros.items()}
        write_capture_include(f"{work}/sdf", [plain_path(level, name) for level, name in order], plain_macros, None)
    timed_runs = []
    for corner in args.sdf:
        sdfs = {}
        for level, folder in [("rangiroa", args.chip), ("corr", args.corr)]:
            written = write_sdf(level, folder, corner, work)
            if level == "corr":
                delay = sdf_dout_delay(written, corner)
            sdfs[level] = f"{work}/sdf/{level}_{corner}.sdf"
            dropped = plain_sdf(written, sdfs[level], mappings[level], parsed[level], corner, not args.zero_hold)
            print(f"{corner} SDF of {level}: left out {dropped['zero']} interconnects under 5 ps, "
                  f"{dropped['absent']} to cells outside the netlist, {dropped['vector']} on vector pins, "
                  f"{dropped['empty']} paths with an empty rise delay and {dropped['macro']} macro entries; "
                  f"{dropped['held']} flop inputs delayed by their negative hold limit")
        binary = f"{work}/scan_capture_{corner}.vvp"
        command = [gate_sim.need_tool("iverilog"), "-g2012", "-gspecify", "-ginterconnect",
                   "-Tmax" if corner == "slow" else "-Tmin", "-o", binary, "-s", "scan_capture_tb", f"-I{work}/sdf",
                   f"-DSRAM_DOUT_DELAY={delay}"] + defines
        command += ["tb/scan/scan_capture_tb.sv", "tb/scan/scan_en_check.sv"] + timed_models
        command += [plain["rangiroa"], plain["corr"]]
        seconds = gate_sim.run(command, f"{work}/compile_{corner}.log", args.timeout)
        trace = f"{work}/trace_{corner}.txt"
        timed = plusargs[:]
        timed[2] = f"+trace={trace}"
        timed[4] = f"+patterns={timed_patterns}"
        timed += [f"+sdf={sdfs['rangiroa']}", f"+sdf_corr={sdfs['corr']}"]
        timed_runs.append((corner, delay, seconds, trace, time.time(),
                           launch([gate_sim.need_tool("vvp"), "-n", binary] + timed, f"{work}/sim_{corner}.log",
                                  args.timeout)))

    # The corners simulate side by side
    for corner, delay, seconds, trace, start, job in timed_runs:
        wait_all([job])
        timed_log = open(f"{work}/sim_{corner}.log", errors="replace").read()
        if "SCAN CAPTURE BENCH DONE" not in timed_log:
            raise Failure(f"the {corner} capture bench did not finish, see {work}/sim_{corner}.log")
        notes = [line for line in timed_log.splitlines() if line.startswith("SDF")]
        timed_strobes, timed_probes = read_trace(trace)
        timed_result = compare(timed_strobes, timed_probes, expected, states, chains, offsets, order, timed_patterns)
        douts = sum(1 for pattern in range(timed_patterns)
                    if timed_probes["DOUT"].get(pattern) != probes["DOUT"].get(pattern))
        checker = re.search(r"SCAN_EN CHECK: (\d+) changes, (\d+) violations", timed_log)
        print(f"{corner} corner: compiled in {seconds:.0f} s, {timed_patterns} patterns in {time.time() - start:.0f} s, "
              f"macro clock to output {delay:.3f} ns, {len(notes)} annotation messages")
        kinds = {}
        for line in notes:
            kind = re.sub(r"^SDF (\w+): [^:]*:\d+: ", r"\1: ", line)
            kinds[kind] = kinds.get(kind, 0) + 1
        for kind, count in sorted(kinds.items(), key=lambda item: -item[1])[:6]:
            print(f"  {count} x {kind}")
        print(f"  {sum(timed_result['mismatches'])} unloaded bits differ, {timed_result['load_errors']} load errors, "
              f"{timed_result['probe_mismatches']} probed flops differ, {timed_result['unknown']} unknown bits, "
              f"{douts} patterns with other macro outputs")
        for text in timed_result["examples"]:
            print(f"  mismatch: {text}")
        problems = sum(timed_result["mismatches"]) + timed_result["load_errors"] + timed_result["unknown"]
        problems += timed_result["probe_mismatches"]
        if problems:
            failures.append(f"{corner} corner: {sum(timed_result['mismatches'])} unloaded bits differ, "
                            f"{timed_result['load_errors']} load errors, {timed_result['unknown']} unknown bits")
        if any("ERROR" in line for line in notes):
            failures.append(f"{corner} corner: the SDF was not fully applied, see {work}/sim_{corner}.log")
        if checker is None or int(checker.group(2)):
            failures.append(f"{corner} corner: scan_en check failed")
        summary += f"; {corner} delays: {timed_patterns} patterns match"
except Failure as error:
    failures.append(str(error))
    for run in locals().get("timed_runs", []):
        run[-1][0].kill()

gate_sim.finish("SCAN CAPTURE", failures, summary)
