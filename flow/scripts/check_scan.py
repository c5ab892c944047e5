#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and shifts a pattern through each of them in simulation."""

import argparse
import gzip
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|\S")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SPARE = re.compile(r"spare_([A-Za-z0-9]+)_\w+")

# Shift pattern: 0011 repeated, then a single one among zeros. Chain c starts it c * STAGGER cycles late,
# so that data crossing into another chain arrives at the wrong time.
PATTERN = [0, 0, 1, 1] * 8 + [0] * 16 + [1] + [0] * 16
STAGGER = 5
FAILURES_SHOWN = 20     # failing flops listed per module


def bit_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port name: (direction, msb, lsb)
        self.wires = {}          # bus name: (msb, lsb)
        self.instances = []      # (master, name, {pin: [bit nets, msb first]})
        self.aliases = []        # (left, right) bit pairs from assign statements

    def bits(self, name):
        for table in (self.wires, self.ports):
            if name in table:
                msb, lsb = table[name][-2:]
                if msb is None:
                    return [name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def parse_range(text):
    match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", text)
    return (int(match.group(1)), int(match.group(2))) if match else (None, None)


def expression_bits(module, tokens):
    """Bit nets of a connection expression, msb first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        part = []
        for token in tokens[1:]:
            if token in (",", "}"):
                bits += expression_bits(module, part)
                part = []
            else:
                part.append(token)
        return bits
    token = tokens[0]
    if re.match(r"\d+'[bB]", token):
        return [f"const_{c}" for c in token.split("'")[1][1:].replace("_", "")]
    if re.search(r"\[\s*\d+\s*:\s*\d+\s*\]", token):
        name = token.split("[")[0]
        msb, lsb = parse_range(token[len(name):].strip())
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    name = bit_name(token)
    if "[" in name and not token.startswith("\\"):
        return [name]
    return module.bits(name)


def parse_netlist(path, modules):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    for statement in re.split(r";", text):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            tokens = tokens[1:]
            if not tokens:
                continue
        keyword = tokens[0]
        if keyword == "module":
            module = Module(bit_name(tokens[1]))
            modules[module.name] = module
        elif keyword.split()[0] in ("input", "output", "inout", "wire"):
            declaration = re.match(r"\s*(\w+)\s*(\[\s*\d+\s*:\s*\d+\s*\])?(.*)", statement, flags=re.S)
            keyword = declaration.group(1)
            msb, lsb = parse_range(declaration.group(2) or "")
            for name in [bit_name(t) for t in declaration.group(3).split(",")]:
                if keyword == "wire":
                    module.wires[name] = (msb, lsb)
                else:
                    module.ports[name] = (keyword, msb, lsb)
        elif keyword == "assign":
            equal = tokens.index("=")
            left = expression_bits(module, tokens[1:equal])
            right = expression_bits(module, tokens[equal + 1:])
            module.aliases += list(zip(left, right))
        elif len(tokens) > 2 and tokens[2] == "(":
            pins = {}
            position = 3
            while position < len(tokens) and tokens[position] == ".":
                pin = bit_name(tokens[position + 1])
                depth = 0
                start = position + 3
                end = start
                while True:
                    if tokens[end] in ("(", "{"):
                        depth += 1
                    elif tokens[end] in (")", "}"):
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = expression_bits(module, tokens[start:end])
                position = end + 1
                if position < len(tokens) and tokens[position] == ",":
                    position += 1
            module.instances.append((bit_name(tokens[0]), bit_name(tokens[1]), pins))


def read_cells(liberty, used):
    """Pin directions, output functions and flip-flop pins of the kit's cells that the netlists use."""
    cells = {}
    for path in liberty:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text))
        for number, start in enumerate(starts):
            name = start.group(1)
            if name not in used or name in cells:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[start.end():end]
            cell = {"directions": {}, "functions": {}, "flop": None, "follows": None}
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body))
            for index, pin in enumerate(pins):
                segment = body[pin.end():pins[index + 1].start() if index + 1 < len(pins) else len(body)]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", segment)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment)
                cell["directions"][pin.group(1)] = direction.group(1) if direction else None
                if function:
                    cell["functions"][pin.group(1)] = re.sub(r"\s+", "", function.group(1))
            flop = re.search(r"\bff\s*\([^)]*\)\s*\{([^}]*)\}", body)
            if flop:
                fields = dict(re.findall(r"\b(clear|preset|next_state)\s*:\s*\"([^\"]*)\"", flop.group(1)))
                state = set(re.findall(r"[A-Za-z_]\w*", fields.get("next_state", "")))
                clear_preset = f"{fields.get('clear', '')} {fields.get('preset', '')}"
                asynchronous = set(re.findall(r"[A-Za-z_]\w*", clear_preset))
                cell["flop"] = {"scan": {"SI", "SE"} <= state, "data": sorted(state - {"SI", "SE"}),
                                "asynchronous": sorted(asynchronous)}
            outputs = [pin for pin, direction in cell["directions"].items() if direction == "output"]
            if len(outputs) == 1:
                match = re.fullmatch(r"\(?(!?)\(?(\w+)\)?\)?", cell["functions"].get(outputs[0], ""))
                if match and cell["directions"].get(match.group(2)) == "input":
                    cell["follows"] = (match.group(2), outputs[0])
            cells[name] = cell
    return cells


def constant(cell):
    """The value of a tie cell, or None for any other cell."""
    outputs = [pin for pin, direction in cell["directions"].items() if direction == "output"]
    value = cell["functions"].get(outputs[0]) if len(outputs) == 1 else None
    return value if value in ("0", "1") else None


class Nets:
    """Bit nets of one module, with the assign statements' aliases joined."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.aliases:
            self.parent[self.find(left)] = self.find(right)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root


def pin_bits(modules, master, pin, nets):
    """The pin's bits as (bit pin name, net), msb first."""
    if master in modules and pin in modules[master].ports:
        names = modules[master].bits(pin)
    elif len(nets) == 1:
        names = [pin]
    else:
        names = [f"{pin}[{i}]" for i in range(len(nets) - 1, -1, -1)]
    return list(zip(names, nets))


class Chains:
    """Chains of one module. Instances of modules given in the netlists are passed through by their own chains."""

    def __init__(self, modules, name, summaries, cells):
        self.module = modules[name]
        self.nets = Nets(self.module)
        self.cells = cells
        self.loads = {}
        self.scan_flops = {}
        self.through = {}
        self.instances = {}
        self.flops = {}
        self.drivers = {}
        self.readers = {}
        for port, (direction, _, _) in self.module.ports.items():
            for bit in self.module.bits(port):
                self.connect(self.nets.find(bit), None, bit, {"input": "output", "output": "input"}.get(direction))
        for master, instance, pins in self.module.instances:
            bits = {}
            for pin, connection in pins.items():
                for bit_pin, net in pin_bits(modules, master, pin, connection):
                    bits[bit_pin] = self.nets.find(net)
            self.instances[instance] = (master, bits)
            if master in cells and cells[master]["flop"]:
                self.flops[instance] = (master, bits)
            for bit_pin, net in bits.items():
                direction = None
                if master in cells:
                    direction = cells[master]["directions"].get(bit_pin)
                elif master in modules:
                    direction = modules[master].ports.get(bit_pin.split("[")[0], (None,))[0]
                self.connect(net, instance, bit_pin, direction)
            if "SI" in pins:
                self.scan_flops[instance] = (master, bits)
                if "SI" in bits:
                    self.loads.setdefault(bits["SI"], []).append(("flop", instance))
            elif BUFFER.match(master) or INVERTER.match(master):
                if "A" in bits and "Y" in bits:
                    self.loads.setdefault(bits["A"], []).append(("inverter" if INVERTER.match(master) else "buffer",
                                                                 bits["Y"]))
            elif master in summaries:
                self.through[instance] = summaries[master]
                for bit_pin, net in bits.items():
                    match = re.fullmatch(r"scan_in\[(\d+)\]", bit_pin)
                    if match:
                        self.loads.setdefault(net, []).append(("block", instance, int(match.group(1)), bits))
        self.outputs = {self.nets.find(bit): bit for bit in self.module.bits("scan_out")}

    def connect(self, net, instance, pin, direction):
        """An output pin or an input port drives the net. Pins of unknown direction count both ways."""
        if direction != "input":
            self.drivers.setdefault(net, []).append((instance, pin))
        if direction != "output":
            self.readers.setdefault(net, []).append((instance, pin))

    def source(self, net):
        """What drives a net through buffers and inverters: a constant, a port, a cell's pin, or no single driver."""
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in ("const_0", "const_1"):
                return "constant", net
            drivers = self.drivers.get(net, [])
            if not drivers:
                return "undriven", net
            if len(drivers) > 1:
                return "contended", net
            instance, pin = drivers[0]
            if instance is None:
                return "port", pin
            master, bits = self.instances[instance]
            cell = self.cells.get(master)
            if cell and constant(cell) is not None:
                return "constant", f"{instance} ({master})"
            if cell and cell["follows"] and cell["follows"][1] == pin and cell["follows"][0] in bits:
                net = bits[cell["follows"][0]]
                continue
            return "cell", instance
        return "loop", net

    def count(self):
        return len(self.scan_flops) + sum(summary["flops"] for summary in self.through.values())

    def trace(self, start):
        """Follows one chain from the scan input net. Returns a record of its length, inversions and end."""
        record = {"length": 0, "inversions": 0, "flops": [], "blocks": [], "end": None, "error": None}
        net = self.nets.find(start)
        seen = set()
        while True:
            if net in self.outputs:
                record["end"] = self.outputs[net]
                return record
            found = []
            frontier = [(net, 0)]
            visited = set()
            while frontier:
                current, inversions = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current in self.outputs and current != net:
                    found.append(("port", current, inversions))
                for load in self.loads.get(current, []):
                    if load[0] == "buffer":
                        frontier.append((load[1], inversions))
                    elif load[0] == "inverter":
                        frontier.append((load[1], inversions + 1))
                    else:
                        found.append(load + (inversions,))
            if len(found) != 1:
                kinds = ", ".join(f"{item[0]} {item[1]}" for item in found) or "nothing"
                record["error"] = f"after {record['length']} flops the chain reaches {kinds}"
                return record
            item = found[0]
            record["inversions"] += item[-1]
            if item[0] == "port":
                net = item[1]
                continue
            if item[0] == "flop":
                instance = item[1]
                if instance in seen:
                    record["error"] = f"the chain closes a loop at {instance}"
                    return record
                seen.add(instance)
                master, bits = self.scan_flops[instance]
                output = "QN" if "QN" in bits else "Q"
                if output not in bits:
                    record["error"] = f"{instance} ({master}) has no output connected"
                    return record
                record["length"] += 1
                record["inversions"] += output == "QN"
                record["flops"].append(instance)
                net = bits[output]
                continue
            _, instance, index, bits = item[:4]
            summary = self.through[instance].get(index)
            if summary is None or summary["error"]:
                record["error"] = f"chain {index} of {instance} is broken"
                return record
            if instance + str(index) in seen:
                record["error"] = f"the chain closes a loop through {instance}"
                return record
            seen.add(instance + str(index))
            record["length"] += summary["length"]
            record["inversions"] += summary["inversions"]
            record["blocks"].append((instance, index))
            net = bits.get(summary["end"])
            if net is None:
                record["error"] = f"{summary['end']} of {instance} is not connected"
                return record


def summarize(modules, name, summaries, cells):
    chains = Chains(modules, name, summaries, cells)
    records = {}
    if "scan_in" in chains.module.ports:
        for bit in chains.module.bits("scan_in"):
            index = int(re.search(r"\[(\d+)\]", bit).group(1)) if "[" in bit else 0
            records[index] = chains.trace(bit)
    records["flops"] = chains.count()
    return chains, records


def describe(chains, kind, name):
    if kind == "cell":
        return f"{name} ({chains.instances[name][0]})"
    return {"port": "port", "undriven": "the undriven net", "contended": "the net with several drivers",
            "loop": "a loop of buffers at", "constant": "the constant"}[kind] + f" {name}"


def spare_problems(chains, instance, group):
    """Why a scan flop on no chain is no unused spare of its group. An empty list makes it one."""
    master, bits = chains.flops[instance]
    cell = chains.cells[master]
    tie = f"spare_{group}_tie_low"
    net = chains.nets.find(tie)
    problems = []
    drivers = chains.drivers.get(net, [])
    tie_cells = [driver for driver, _ in drivers
                 if driver and chains.instances[driver][0] in chains.cells
                 and constant(chains.cells[chains.instances[driver][0]]) == "0"
                 and SPARE.fullmatch(driver) and SPARE.fullmatch(driver).group(1) == group]
    if len(drivers) != 1 or len(tie_cells) != 1:
        found = ", ".join(describe(chains, "cell", driver) if driver else f"port {pin}" for driver, pin in drivers)
        problems.append(f"{tie} is driven by {found or 'nothing'}, not by one tie-low cell of the group")
    for pin in cell["flop"]["data"] + ["SI", "SE"]:
        if bits.get(pin) != net:
            problems.append(f"{pin} is on {bits.get(pin, 'nothing')}, not {tie}")
    for pin, direction in sorted(cell["directions"].items()):
        if direction == "output" and pin in bits:
            loads = [f"{reader} {reader_pin}" if reader else f"port {reader_pin}"
                     for reader, reader_pin in chains.readers.get(bits[pin], [])]
            if loads:
                problems.append(f"{pin} drives {', '.join(loads)}")
    return problems


def synchronizer_stages(chains, plain):
    """Plain flops with a driven asynchronous set or reset whose D is a constant or, through buffers and
    inverters, the output of another such stage. Returns the stages and the reasons for the rest."""
    reasons = {}
    candidates = set()
    for instance in plain:
        master, bits = chains.flops[instance]
        flop = chains.cells[master]["flop"]
        driven = [pin for pin in flop["asynchronous"]
                  if pin in bits and chains.source(bits[pin])[0] in ("port", "cell")]
        if not flop["asynchronous"]:
            reasons[instance] = "it has no asynchronous set or reset"
        elif not driven:
            reasons[instance] = f"its {', '.join(flop['asynchronous'])} are tied or undriven"
        elif len(flop["data"]) != 1 or flop["data"][0] not in bits:
            reasons[instance] = "its D is not connected"
        else:
            candidates.add(instance)

    stages = set()
    for instance in sorted(candidates):
        path = []
        current = instance
        while current not in stages and current not in reasons and current not in path:
            path.append(current)
            master, bits = chains.flops[current]
            kind, name = chains.source(bits[chains.cells[master]["flop"]["data"][0]])
            if kind == "constant":
                stages.add(current)
                break
            if kind == "cell" and name in plain:
                current = name
                continue
            reasons[current] = f"it takes D from {describe(chains, kind, name)}"
            break
        if current in path and current not in stages and current not in reasons:
            for flop in path:
                reasons[flop] = "it is on a loop of plain flops"
        elif current in stages:
            stages.update(path)
        else:
            for flop, following in zip(path, path[1:] + [current]):
                if flop not in reasons:
                    reasons[flop] = (f"it takes D from {describe(chains, 'cell', following)}, "
                                     f"which is no reset synchronizer stage")
    return stages, reasons


def audit(chains, records):
    """The unused spares, the reset synchronizer stages and the failing flops of one module."""
    owners = {}
    for index, record in records.items():
        if index != "flops":
            for flop in record["flops"]:
                owners.setdefault(flop, []).append(index)
    spares = []
    plain = []
    failures = {}
    for instance, (master, _) in chains.flops.items():
        chain_list = owners.get(instance, [])
        if len(chain_list) > 1:
            failures[instance] = f"is on chains {', '.join(map(str, sorted(chain_list)))}"
        elif chain_list:
            continue
        elif not chains.cells[master]["flop"]["scan"]:
            plain.append(instance)
        elif not SPARE.fullmatch(instance):
            failures[instance] = "is on no chain"
        else:
            problems = spare_problems(chains, instance, SPARE.fullmatch(instance).group(1))
            if problems:
                failures[instance] = f"is on no chain and is no unused spare: {'; '.join(problems)}"
            else:
                spares.append(instance)
    stages, reasons = synchronizer_stages(chains, plain)
    for instance, reason in reasons.items():
        failures[instance] = f"is on no chain and is no reset synchronizer stage: {reason}"
    return sorted(spares), stages, [(instance, chains.flops[instance][0], failures[instance])
                                    for instance in sorted(failures)]


def write_bench(path, top, module, chains, cycles):
    width = len(module.bits("scan_in"))
    lines = [
        "`timescale 1ns/1ps",
        "module scan_tb;",
        "  logic clk = 0;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        "",
        "  always #5 clk = ~clk;",
        "",
    ]
    connections = [f".clk(clk)", ".scan_en(1'b1)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    for port, (direction, msb, lsb) in module.ports.items():
        if direction != "input" or port in ("clk", "scan_en", "scan_in"):
            continue
        if port in ("rst_n", "presetn"):
            connections.append(f".{port}(1'b1)")
        elif port == "pclk":
            connections.append(".pclk(clk)")
        else:
            connections.append(f".{port}('0)")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("")
    for chain in range(width):
        bits = stimulus(chain, cycles)
        lines.append(f"  localparam bit [{cycles - 1}:0] STIMULUS{chain} = {cycles}'b{''.join(map(str, reversed(bits)))};")
    lines += [
        "",
        "  initial begin",
        "    @(negedge clk);",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
    ]
    for chain in range(width):
        lines.append(f"      scan_in[{chain}] = STIMULUS{chain}[cycle];")
    lines += [
        "      #1 $display(\"SCAN %0d %b\", cycle, scan_out);",
        "      @(negedge clk);",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def stimulus(chain, cycles):
    bits = [0] * cycles
    for position, value in enumerate(PATTERN):
        if chain * STAGGER + position < cycles:
            bits[chain * STAGGER + position] = value
    return bits


def cell_models(liberty, used, defined, out):
    """Models of the kit's cells from their Liberty functions, for the cells that the netlist uses."""
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {lib}; " for lib in liberty)
    raw = out.with_suffix(".all.v")
    subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {raw}"], check=True)
    kept = []
    for block in re.findall(r"^module .*?^endmodule", raw.read_text(), flags=re.S | re.M):
        name = block.split()[1].split("(")[0]
        if name in used and name not in defined:
            kept.append(block)
    out.write_text("\n\n".join(kept) + "\n")
    return {block.split()[1].split("(")[0] for block in kept}


def judge(lines, chain, record, cycles, width):
    """Compares the scan output stream with the stimulus. Returns the verdict and the delay and polarity seen."""
    stream = [line[width - 1 - chain] for line in lines]
    bits = stimulus(chain, cycles)
    seen = None
    for delay in range(1, cycles - len(PATTERN) - chain * STAGGER + 1):
        for polarity in (0, 1):
            window = range(chain * STAGGER, chain * STAGGER + len(PATTERN))
            if all(stream[t + delay] == str(bits[t] ^ polarity) for t in window if t + delay < cycles):
                seen = (delay, polarity)
                break
        if seen:
            break
    if record["error"]:
        return False, seen
    length, parity = record["length"], record["inversions"] % 2
    good = all(stream[t + length] == str(bits[t] ^ parity) for t in range(cycles - length))
    return good, seen


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a stitched netlist.")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists, the top's last")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the standard cells")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of macros and clock gates")
    parser.add_argument("--simulator", required=True, help="simulator command, which takes the file list last")
    parser.add_argument("--work", required=True, help="folder for the bench, the models and the log")
    args = parser.parse_args()

    for path in args.netlist:
        if not Path(path).is_file():
            sys.exit(f"FAIL: the netlist {path} is missing")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # TRACE
    modules = {}
    for path in args.netlist:
        parse_netlist(path, modules)
    if args.top not in modules:
        sys.exit(f"FAIL: no module {args.top} in the netlists")
    used = {master for module in modules.values() for master, _, _ in module.instances}
    defined = set(modules)
    for path in args.models:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))
    cells = read_cells(args.liberty, used)
    if not any(cell["flop"] for cell in cells.values()):
        sys.exit("FAIL: the Liberty files describe none of the netlists' flops")

    # The flops are known from the Liberty files only, so every cell with pins must be found there or modelled.
    unknown = sorted({master for module in modules.values() for master, _, pins in module.instances
                      if pins and master not in cells and master not in defined})
    if unknown:
        sys.exit(f"FAIL: {len(unknown)} cells are neither in the Liberty files nor modelled, "
                 f"first {', '.join(unknown[:3])}")

    summaries = {}
    audits = {}
    for name in modules:
        if name != args.top:
            block, block_records = summarize(modules, name, summaries, cells)
            if "scan_in" in modules[name].ports:
                summaries[name] = block_records
            audits[name] = audit(block, block_records)
    chains, records = summarize(modules, args.top, summaries, cells)
    audits[args.top] = audit(chains, records)
    width = len(chains.module.bits("scan_in"))
    indices = [index for index in records if index != "flops"]

    # COVERAGE
    # Every chain of the blocks inside this level must be on exactly one of its chains.
    block_chains = {(instance, index) for instance, summary in chains.through.items()
                    for index in summary if index != "flops"}
    used_block_chains = [item for index in indices for item in records[index]["blocks"]]
    unused_blocks = sorted(block_chains - set(used_block_chains))

    # SIMULATION
    longest = max([records[index]["length"] for index in indices] + [records["flops"] // max(width, 1)])
    cycles = longest + len(PATTERN) + width * STAGGER + 16
    bench = work / "scan_tb.sv"
    write_bench(bench, args.top, chains.module, chains, cycles)
    modelled = cell_models(args.liberty, used, defined, work / "cells.v")

    # Fillers and decaps have no Liberty function and no pins, so they take empty modules.
    pinless = {master for module in modules.values() for master, _, pins in module.instances if not pins}
    pinless -= {master for module in modules.values() for master, _, pins in module.instances if pins}
    with open(work / "cells.v", "a") as out:
        for master in sorted(pinless - modelled - defined):
            out.write(f"\nmodule {master};\nendmodule\n")
    file_list = work / "files.f"
    file_list.write_text("\n".join([str(Path(p).resolve()) for p in args.models]
                                   + [str((work / "cells.v").resolve())]
                                   + [str(Path(p).resolve()) for p in args.netlist]
                                   + [str(bench.resolve())]) + "\n")
    log = work / "sim.log"
    command = shlex.split(args.simulator) + [str(file_list)]
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    lines = [line.split()[2] for line in log.read_text().splitlines() if line.startswith("SCAN ")]
    if status != 0 or len(lines) != cycles:
        print(f"FAIL: the simulation ended with status {status} after {len(lines)} of {cycles} cycles, see {log}")
        print("0 passed, 1 failed")
        return 1

    # VERDICT
    passed = failed = 0
    chained = sum(records[index]["length"] for index in indices)
    print(f"{args.top}: {records['flops']} scan flops, {chained} on {width} chains, {cycles} shift cycles at 10 ns")
    print(f"{'chain':>5} {'length':>7} {'inversions':>10} {'end':>12} {'seen':>16}  verdict")
    for index in sorted(indices):
        record = records[index]
        good, seen = judge(lines, index, record, cycles, width)
        expected_end = f"scan_out[{index}]"
        if record["end"] != expected_end and not record["error"]:
            record["error"] = f"the chain ends at {record['end']}"
            good = False
        seen_text = f"{seen[0]} {'inverted' if seen[1] else 'true'}" if seen else "not seen"
        print(f"{index:>5} {record['length']:>7} {record['inversions']:>10} {str(record['end']):>12} {seen_text:>16}  "
              f"{'PASS' if good else 'FAIL'}{'  ' + record['error'] if record['error'] else ''}")
        passed += good
        failed += not good
    if unused_blocks:
        first = ", ".join(map(str, unused_blocks[:3]))
        print(f"FAIL: {len(unused_blocks)} block chains on no chain, first {first}")
        failed += 1

    # FLOPS OFF THE CHAINS
    for name, (spares, stages, failures) in audits.items():
        print(f"{name}: {len(spares)} unused spare {'flop' if len(spares) == 1 else 'flops'} exempted"
              + (f": {', '.join(spares)}" if spares else ""))
        print(f"{name}: {len(stages)} reset synchronizer {'flop' if len(stages) == 1 else 'flops'} off the chains")
        for instance, master, reason in failures[:FAILURES_SHOWN]:
            print(f"FAIL: {name} flop {instance} ({master}) {reason}")
        if len(failures) > FAILURES_SHOWN:
            print(f"FAIL: {name} has {len(failures) - FAILURES_SHOWN} more failing flops")
        failed += len(failures)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
