"""Flat gate netlist of kilim with the scan structure traced from it."""

import os
import re
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
LIBERTY = [
    os.path.join(PLATFORM, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
    os.path.join(PLATFORM, "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
]

GROUP_GATE = re.compile(r"^u_test_clock_ctrl\.g_group\[(\d)\]\.u_gate\.u_icg$")
SCAN_MUX = re.compile(r"^u_out_link\.g_scan_out\[(\d)\]\.u_scan_mux$")
IN_CLK_MUX = "u_test_clock_ctrl.u_in_clk_mux.u_mux"
RING_CLK_MUX = "u_test_clock_ctrl.u_ring_clk_mux.u_mux"
FIRST_STAGE = re.compile(r"\.stage1(\$.*)?$")

# cells that pass a signal straight through, and whether they invert it
PASS_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate)")


class NetlistError(Exception):
    pass


def plain(name):
    """Instance or net name without escapes, as the checks print it."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_directions(paths=None):
    """Pin directions of every cell in the Liberty files (scalar pins and buses)."""
    paths = list(paths or LIBERTY)
    if os.path.isdir(SRAM_LIB):
        paths += [os.path.join(SRAM_LIB, name) for name in sorted(os.listdir(SRAM_LIB))
                  if name.endswith("_typ_1p20V_25C.lib")]
    directions = {}
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin_re = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)")
    dir_re = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    for path in paths:
        if not os.path.exists(path):
            raise NetlistError(f"Liberty file {path} is missing")
        cell = None
        pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                match = cell_re.match(line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = pin_re.match(line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = dir_re.match(line)
                if match and cell and pin and pin not in directions[cell]:
                    directions[cell][pin] = match.group(1)
    return directions


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
    return pattern.findall(text)


class Netlist:
    """One flat module: instances, their pin nets and the nets' pins."""

    def __init__(self, path, directions=None):
        self.path = path
        self.directions = directions if directions is not None else read_directions()
        self.cells = {}      # instance -> cell
        self.pins = {}       # instance -> {pin: net}
        self.loads = defaultdict(list)    # net -> [(instance, pin)]
        self.drivers = defaultdict(list)  # net -> [(instance, pin)]
        self.ports = {}      # port bit -> direction
        self.alias = {}
        self._parse(open(path).read())

    def _net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def _parse(self, text):
        items = tokens(text)
        position = 0
        module = None
        widths = {}
        pending = []

        def expression(start):
            """Nets of one connection, most significant bit first, and the next index."""
            index = start
            if items[index] == "{":
                nets = []
                index += 1
                while items[index] != "}":
                    if items[index] == ",":
                        index += 1
                        continue
                    more, index = expression(index)
                    nets += more
                return nets, index + 1
            word = items[index]
            index += 1
            if re.match(r"^\d+'", word):
                bits = word.split("'")[1][1:]
                return ["1'b" + bit for bit in bits], index
            name = plain(word)
            if index < len(items) and items[index] == "[":
                high = int(items[index + 1])
                if items[index + 2] == ":":
                    low = int(items[index + 3])
                    index += 5
                    step = -1 if high >= low else 1
                    return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
                index += 3
                return [f"{name}[{high}]"], index
            if name in widths:
                high, low = widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
            return [name], index

        while position < len(items):
            word = items[position]
            if word == "module":
                if module is not None:
                    raise NetlistError(f"{self.path}: more than one module; a flat netlist is needed")
                module = plain(items[position + 1])
                while items[position] != ";":
                    position += 1
                position += 1
            elif word == "endmodule":
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if items[position] == "[":
                    width = (int(items[position + 1]), int(items[position + 3]))
                    position += 5
                while items[position] != ";":
                    if items[position] != ",":
                        name = plain(items[position])
                        if width:
                            widths[name] = width
                        if word != "wire":
                            if width:
                                high, low = width
                                step = -1 if high >= low else 1
                                for bit in range(high, low + step, step):
                                    self.ports[f"{name}[{bit}]"] = word
                            else:
                                self.ports[name] = word
                    position += 1
                position += 1
            elif word == "assign":
                left, position = expression(position + 1)
                if items[position] != "=":
                    raise NetlistError(f"{self.path}: cannot read an assign")
                right, position = expression(position + 1)
                pending.append((left, right))
                position += 1
            else:
                cell = word
                position += 1
                if items[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        if items[position] == "(":
                            depth += 1
                        elif items[position] == ")":
                            depth -= 1
                            if depth == 0:
                                position += 1
                                break
                        position += 1
                instance = plain(items[position])
                position += 1
                if items[position] != "(":
                    raise NetlistError(f"{self.path}: cannot read instance {instance} of {cell}")
                position += 1
                connections = {}
                while items[position] != ")":
                    if items[position] == ",":
                        position += 1
                        continue
                    if items[position] != ".":
                        raise NetlistError(f"{self.path}: {instance} is connected by order, not by name")
                    pin = items[position + 1]
                    position += 3
                    if items[position] == ")":
                        nets = []
                    else:
                        nets, position = expression(position)
                    position += 1
                    connections[pin] = nets
                position += 2
                self.cells[instance] = cell
                self.pins[instance] = connections

        # assign: both sides are one net
        for left, right in pending:
            for a, b in zip(left, right):
                a, b = self._net(a), self._net(b)
                if a != b:
                    if b in self.ports or b.startswith("1'b"):
                        self.alias[a] = b
                    else:
                        self.alias[b] = a
        for instance, connections in self.pins.items():
            cell = self.cells[instance]
            # A cell without Liberty (a bond pad) drives nothing here, so a
            # path that needs it to drive ends up undriven and fails.
            known = self.directions.get(cell)
            for pin, nets in connections.items():
                nets = [self._net(net) for net in nets]
                connections[pin] = nets
                direction = known.get(pin) if known is not None else "input"
                if direction is None:
                    raise NetlistError(f"{self.path}: {cell} has no pin {pin}")
                for net in nets:
                    if direction == "output":
                        self.drivers[net].append((instance, pin))
                    else:
                        self.loads[net].append((instance, pin))
        self.module = module

    def net(self, instance, pin):
        nets = self.pins[instance].get(pin, [])
        if len(nets) != 1:
            return None
        return nets[0]

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) > 1:
            raise NetlistError(f"net {net} has {len(found)} drivers")
        return found[0] if found else None

    def find(self, name):
        if name not in self.cells:
            raise NetlistError(f"no instance {name} in {self.path}")
        return name

    def pad_net(self, port, pin):
        """Net on the core side of a port's pad."""
        for instance, pad_pin in self.loads.get(port, []) + self.drivers.get(port, []):
            if pad_pin == "pad" and pin in self.pins[instance]:
                return self.net(instance, pin), instance
        raise NetlistError(f"no pad on port {port}")

    def is_sequential(self, instance):
        cell = self.cells[instance]
        return bool(re.match(r"^sg13g2_(s?df|dl[lh])", cell))

    def is_flop(self, instance):
        return bool(re.match(r"^sg13g2_s?df", self.cells[instance]))


class ScanStructure:
    """Shift groups, clock trees and chains of a kilim netlist, as traced in shift mode."""

    def __init__(self, netlist):
        self.netlist = netlist
        n = netlist
        self.gates = {}
        self.scan_muxes = {}
        for instance in n.cells:
            match = GROUP_GATE.match(instance)
            if match:
                self.gates[instance] = int(match.group(1))
            match = SCAN_MUX.match(instance)
            if match:
                self.scan_muxes[instance] = int(match.group(1))
        if sorted(self.gates.values()) != [0, 1, 2, 3]:
            raise NetlistError(f"group clock gates found: {sorted(self.gates)}")
        n.find(IN_CLK_MUX)
        n.find(RING_CLK_MUX)
        self.test_mode_net, _ = n.pad_net("test_mode", "p2c")
        self.scan_en_net, _ = n.pad_net("scan_en", "p2c")
        self.core_clk_net, _ = n.pad_net("core_clk", "p2c")
        self.clocks = {}
        for instance in n.cells:
            if n.is_sequential(instance):
                pin = "GATE_N" if "GATE_N" in n.pins[instance] else "CLK"
                self.clocks[instance] = self.trace_clock(n.net(instance, pin))
        self.flops = [i for i in n.cells if n.is_flop(i)]

    def trace_clock(self, net):
        """Clock of a sink in shift: (group or 'ungated', domain, tree, inverted)."""
        n = self.netlist
        inverted = False
        tree = None
        domain = "core"
        for _ in range(200):
            if net is None:
                return (None, None, None, inverted)
            if net == self.core_clk_net:
                return ("ungated", "ungated", tree or "root", inverted)
            source = n.driver(net)
            if source is None:
                return (None, None, None, inverted)
            instance, pin = source
            cell = n.cells[instance]
            if instance in self.gates:
                return (self.gates[instance], domain, tree or instance, inverted)
            if instance in (IN_CLK_MUX, RING_CLK_MUX):
                if tree is None:
                    tree = instance
                domain = "in_clk" if instance == IN_CLK_MUX else "ring_clk"
                if self.trace_static(n.net(instance, "S")) != self.test_mode_net:
                    raise NetlistError(f"{instance} is not selected by test_mode")
                net = n.net(instance, "A1")
                continue
            if PASS_CELLS.match(cell):
                if cell.startswith("sg13g2_inv"):
                    inverted = not inverted
                net = n.net(instance, "A")
                continue
            return (None, None, instance, inverted)
        raise NetlistError(f"clock path through {net} does not end")

    def trace_static(self, net):
        """Source net of a static signal through buffers."""
        n = self.netlist
        for _ in range(200):
            source = n.driver(net)
            if source is None:
                return net
            instance, pin = source
            if PASS_CELLS.match(n.cells[instance]) and not n.cells[instance].startswith("sg13g2_inv"):
                net = n.net(instance, "A")
                continue
            return net
        return net

    def scan_loads(self, net, inverted=False, seen=None):
        """Scan pins reached from a net through buffers: (instance, pin, inverted)."""
        n = self.netlist
        found = []
        seen = seen if seen is not None else set()
        if net in seen:
            return found
        seen.add(net)
        for instance, pin in n.loads.get(net, []):
            cell = n.cells[instance]
            if pin == "SCD" and n.is_flop(instance):
                found.append((instance, pin, inverted))
            elif pin == "D" and cell.startswith("sg13g2_dll"):
                found.append((instance, pin, inverted))
            elif pin == "A1" and instance in self.scan_muxes:
                found.append((instance, pin, inverted))
            elif (pin == "A1" and cell.startswith("sg13g2_mux2")
                  and self.trace_static(n.net(instance, "S")) == self.test_mode_net):
                # a test-mode hold branch, which test_mode selects in shift
                out = n.net(instance, "X")
                if out:
                    found += self.scan_loads(out, inverted, seen)
            elif PASS_CELLS.match(cell) and pin == "A":
                out = n.net(instance, "X") or n.net(instance, "Y")
                if out:
                    found += self.scan_loads(out, inverted ^ cell.startswith("sg13g2_inv"), seen)
        return found

    def scan_enable_source(self, instance):
        return self.trace_static(self.netlist.net(instance, "SCE"))

    def chains(self):
        """Every chain from an in_data pad: list of dicts, and the problems met."""
        n = self.netlist
        chains = []
        problems = []
        for bit in range(16):
            port = f"in_data[{bit}]"
            if port not in n.ports:
                continue
            try:
                start, _ = n.pad_net(port, "p2c")
            except NetlistError:
                continue
            first = self.scan_loads(start)
            if not first:
                continue
            chain = {"index": bit, "scan_in": port, "cells": [], "scan_out": None, "mux": None}
            net = start
            visited = set()
            while True:
                loads = self.scan_loads(net)
                if len(loads) != 1:
                    names = ", ".join(f"{i}/{p}" for i, p, _ in loads) or "nothing"
                    where = chain["cells"][-1]["name"] if chain["cells"] else port
                    problems.append(f"chain from {port}: {where} drives {names} on the scan path")
                    break
                instance, pin, inverted = loads[0]
                if instance in self.scan_muxes:
                    chain["mux"] = instance
                    out = n.net(instance, "X")
                    reached = None
                    for target in self.pad_outputs(out):
                        reached = target
                    chain["scan_out"] = reached
                    if self.trace_static(n.net(instance, "S")) != self.test_mode_net:
                        problems.append(f"{instance} is not selected by test_mode")
                    break
                if instance in visited:
                    problems.append(f"chain from {port} loops at {instance}")
                    break
                visited.add(instance)
                kind = "lockup" if pin == "D" else "flop"
                chain["cells"].append({"name": instance, "kind": kind, "inverted": inverted,
                                       "clock": self.clocks[instance]})
                net = n.net(instance, "Q")
                if net is None:
                    problems.append(f"chain from {port}: {instance} has no Q net")
                    break
            chain["length"] = sum(1 for cell in chain["cells"] if cell["kind"] == "flop")
            chains.append(chain)
        return chains, problems

    def pad_outputs(self, net, seen=None):
        """Output ports reached from a net through buffers and output pads."""
        n = self.netlist
        seen = seen if seen is not None else set()
        if net is None or net in seen:
            return []
        seen.add(net)
        ports = []
        if net in n.ports and n.ports[net] == "output":
            ports.append(net)
        for instance, pin in n.loads.get(net, []):
            cell = n.cells[instance]
            if cell.startswith("sg13g2_IOPadOut") and pin == "c2p":
                ports += self.pad_outputs(n.net(instance, "pad"), seen)
            elif PASS_CELLS.match(cell) and pin == "A" and not cell.startswith("sg13g2_inv"):
                ports += self.pad_outputs(n.net(instance, "X"), seen)
        return ports
