#!/usr/bin/env python3
"""Functional ECO plan from two synthesized netlists of the strip.

Compares the fan-in cone of every register, clock gate, lane input and output port in the netlist of the
released RTL with the netlist of the patched RTL, and writes a Tcl file that the ECO stage sources: the new
registers and the gates of each changed cone, with their connections to nets that the routed database already
has. Register, port and lane names match between the two netlists; gate and net names do not, and synthesis
restructures logic that did not change, so cones are compared by simulation and every changed cone is copied whole
from the patched netlist, down to registers, ports and lane pins.
"""
import argparse
import gzip
import hashlib
import random
import json
import re
import sys
from collections import Counter
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
TIE = re.compile(r"^TIE(HI|LO)")


def read_lef_pins(paths):
    """Output pins of each cell master, from the cell LEFs."""
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin.split("[")[0])
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = Path(path).read_text()
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        module = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
        if not module:
            sys.exit(f"eco_patch: no module in {path}")
        body = module.group(3)
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in cell.findall(body):
            if master in ("wire", "input", "output", "assign"):
                continue
            name = name[1:] if name.startswith("\\") else name
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", pins, re.S):
                if net.startswith("{"):
                    bits = [self.net_name(item) for item in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = self.net_name(net)
            macro_outputs = outputs.get(master)
            if macro_outputs is None:
                sys.exit(f"eco_patch: no LEF for {master} ({name})")
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                base = pin.split("[")[0]
                if base in macro_outputs:
                    if net in self.driver:
                        sys.exit(f"eco_patch: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        self.outputs = outputs
        self.signature = {}

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:].split()[0]
        return text.replace(" ", "")

    def is_boundary(self, name):
        if name == "port":
            return True
        master = self.instances[name][0]
        return bool(SEQUENTIAL.match(master)) or master not in CELL_MASTERS

    def inputs(self, name):
        master, connections = self.instances[name]
        return sorted((pin, net) for pin, net in connections.items() if pin.split("[")[0] not in self.outputs[master])

    def simulate(self, functions, boundary):
        """Values of every net, as bit-parallel integers, from random values at the boundary."""
        values = {"1'b0": 0, "1'b1": MASK}
        stack = list(self.driver)
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in self.driver:
                values[current] = boundary(f"undriven:{current}")
                stack.pop()
                continue
            name, pin = self.driver[current]
            if name == "port":
                values[current] = boundary(f"port:{pin}")
                stack.pop()
                continue
            master, connections = self.instances[name]
            bus, _, bit = pin.partition("[")
            if (master, bus) in THROUGH:
                source = connections.get(f"{THROUGH[(master, bus)]}[{bit}" if bit else THROUGH[(master, bus)])
                if source is not None and source not in values:
                    stack.append(source)
                    continue
                values[current] = values[source] if source is not None else boundary(f"reg:{name}:{pin}")
                stack.pop()
                continue
            if self.is_boundary(name):
                values[current] = boundary(f"reg:{name}:{pin}")
                stack.pop()
                continue
            pending = [net for _, net in self.inputs(name) if net not in values]
            if pending:
                stack.extend(pending)
                continue
            master = self.instances[name][0]
            inputs = {input_pin: values[net] for input_pin, net in self.inputs(name)}
            inputs["MASK"] = MASK
            values[current] = eval(functions[(master, pin)], {}, inputs) & MASK
            stack.pop()
        return values

    def sinks(self):
        """Every register or clock gate input, lane input and output port, with the net on it."""
        result = {}
        for name, (master, connections) in self.instances.items():
            if not self.is_boundary(name):
                continue
            for pin, net in connections.items():
                if pin.split("[")[0] not in self.outputs[master]:
                    result[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                result[("port", port)] = port
        return result


CELL_MASTERS = set()
THROUGH = {}
WIDTH = 16384
# A quarter of the vectors hold each biased register or port at the value that the change decodes, so that a
# condition on a whole address word is met often enough to be seen.
MASK = (1 << WIDTH) - 1


def read_liberty_functions(paths):
    """Output functions of each cell, as Python expressions over its input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = pin = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b1\b", "MASK", text)
                    functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, lane LEF last")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=4, help="rounds of random vectors")
    parser.add_argument("--through", action="append", default=[], help="MASTER:OUT=IN: a bus of a hardened "
                        "block that only passes its input through, simulated as wires")
    parser.add_argument("--bias", action="append", default=[], help="NAME=VALUE: a bus or register held at VALUE "
                        "in a quarter of the vectors")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    outputs = read_lef_pins(args.lef)
    CELL_MASTERS.update(name for name in outputs if "ASAP7" in name)
    released = Netlist(args.released, outputs)
    patched = Netlist(args.patched, outputs)

    # SIMULATION
    # Every register output, lane output and input port takes the same random values in both netlists.
    functions = read_liberty_functions(args.liberty)
    for item in args.through:
        master, _, buses = item.partition(":")
        output, _, source = buses.partition("=")
        THROUGH[(master, output)] = source
    # Each round draws new values. A net is known by the digest of its values over every round.
    biases = [(name, int(value, 0)) for name, value in (item.split("=") for item in args.bias)]
    old_values = {}
    new_values = {}
    for round_number in range(args.rounds):
        seed = random.Random(args.seed * 1000 + round_number)
        boundary_values = {}
        biased = seed.getrandbits(WIDTH) & seed.getrandbits(WIDTH)

        def boundary(key):
            if key not in boundary_values:
                value = seed.getrandbits(WIDTH)
                match = re.match(r"^(port|reg):(.*?)\[(\d+)\]", key)
                for name, word in biases:
                    if match and match.group(2) == name:
                        bit = (word >> int(match.group(3))) & 1
                        if key.endswith(":QN"):
                            bit ^= 1
                        value = (value & ~biased) | (biased if bit else 0)
                boundary_values[key] = value
            return boundary_values[key]

        for netlist, values in ((released, old_values), (patched, new_values)):
            for net, value in netlist.simulate(functions, boundary).items():
                digest = hashlib.sha256(values.get(net, b"") + value.to_bytes(WIDTH // 8, "little"))
                values[net] = digest.digest()

    # CHANGED SINKS
    old_sinks = released.sinks()
    new_sinks = patched.sinks()
    removed = sorted({name for name, _ in old_sinks} - {name for name, _ in new_sinks})
    if removed:
        sys.exit(f"eco_patch: the patched netlist lacks {len(removed)} registers or ports, first {removed[:5]}")
    added_registers = sorted({name for name, _ in new_sinks} - {name for name, _ in old_sinks} - {"port"})
    changed = []
    for sink, net in sorted(new_sinks.items()):
        if sink[0] in added_registers or sink[1] in ("SE", "SI"):
            continue
        if sink not in old_sinks:
            sys.exit(f"eco_patch: {sink[0]}/{sink[1]} is new on a released register")
        if new_values[net] != old_values[old_sinks[sink]]:
            changed.append(sink)

    # NEW LOGIC
    new_instances = {}
    new_nets = {}
    edits = []

    def reference(net):
        """A Tcl expression for the routed database's net that carries the patched netlist's net."""
        if net in ("1'b0", "1'b1"):
            sys.exit("eco_patch: constant on a cone input")
        name, pin = patched.driver[net]
        if name == "port":
            return f"[eco_port_net {{{pin}}}]"
        if patched.is_boundary(name):
            if name in added_registers:
                return copy_instance(name) or f"[eco_new_net {{{new_nets[net]}}}]"
            return f"[eco_pin_net {{{name}}} {pin}]"
        copy_instance(name)
        return f"[eco_new_net {{{new_nets[net]}}}]"

    def copy_instance(name):
        if name in new_instances:
            return None
        master, connections = patched.instances[name]
        new_name = name if name in added_registers else f"{args.prefix}{len(new_instances)}"
        new_instances[name] = (new_name, master)
        for pin, net in connections.items():
            if pin.split("[")[0] in outputs[master]:
                new_nets[net] = f"{args.prefix}net{len(new_nets)}"
        for pin, net in sorted(connections.items()):
            if pin.split("[")[0] in outputs[master]:
                edits.append(("connect", new_name, pin, f"[eco_new_net {{{new_nets[net]}}}]"))
            elif pin == "CLK":
                edits.append(("clock", new_name, pin, net))
            else:
                edits.append(("connect", new_name, pin, reference(net)))
        return None

    sys.setrecursionlimit(100000)
    for name in added_registers:
        copy_instance(name)
    reconnected = []
    for name, pin in changed:
        net = new_sinks[(name, pin)]
        if name == "port":
            sys.exit(f"eco_patch: output port {pin} changes, which the ECO does not allow")
        if pin == "CLK" or pin == "GCLK":
            sys.exit(f"eco_patch: clock of {name} changes")
        reconnected.append((name, pin, reference(net)))

    # TCL
    lines = ["# Generated by flow/scripts/eco_patch.py from the released and patched netlists."]
    for name, (new_name, master) in new_instances.items():
        lines.append(f"eco_instance {{{new_name}}} {master}")
    for net_name in new_nets.values():
        lines.append(f"eco_net {{{net_name}}}")
    for kind, name, pin, net in edits:
        if kind == "clock":
            lines.append(f"eco_clock {{{name}}} {pin} {{{net}}}")
        else:
            lines.append(f"eco_connect {{{name}}} {pin} {net}")
    for name, pin, net in reconnected:
        lines.append(f"eco_reconnect {{{name}}} {pin} {net}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    masters = Counter(master for _, master in new_instances.values())
    summary = {
        "added_registers": added_registers,
        "changed_sinks": [f"{name}/{pin}" for name, pin in changed],
        "new_instances": len(new_instances),
        "new_masters": dict(masters),
    }
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"ECO plan: {len(added_registers)} new registers, {len(changed)} changed register or lane inputs, "
          f"{len(new_instances)} new instances")


if __name__ == "__main__":
    main()
