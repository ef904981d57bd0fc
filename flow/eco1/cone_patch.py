#!/usr/bin/env python3
"""Cones that differ between the frozen and the patched synthesis, as a patch for the routed top.

The netlists are compared register by register. Every input pin of a register, clock gate, macro and output port
is a sink, and its cone is hashed by structure down to register, macro and port outputs, which are named the same
in both netlists. A sink whose cone hash differs, or that only the patched netlist has, is rewired to a copy of its
patched cone. A gate of that cone whose hash equals one of the frozen netlist is not copied: the patch reads the
frozen gate instead.
"""

import argparse
import json
import random
import re
import subprocess
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?e?df|s?dl|dlx|dlr)")
TIE = "sky130_fd_sc_hd__conb_1"
CLOCK_PINS = {"CLK", "GATE_N"}
SHARED_PINS = {"CLK", "RESET_B", "SET_B"}


def read_json(netlist, liberty, sram_liberty, work):
    path = f"{work}/{netlist.replace('/', '_')}.json"
    subprocess.run(
        ["yosys", "-q", "-p", f"read_liberty -lib {liberty}; read_liberty -lib {sram_liberty}; "
         f"read_verilog {netlist}; write_json {path}"],
        check=True)
    with open(path) as handle:
        return json.load(handle)


def liberty_functions(liberty):
    functions = {}
    cell = pin = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                expression = match.group(1).replace("!", "~").replace("+", "|")
                functions[(cell, pin)] = compile(expression, f"{cell}.{pin}", "eval")
    return functions


def lef_directions(lef):
    directions = {}
    pin = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()
            elif pin and words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
    return directions


class Flat:
    """A hierarchical netlist flattened to cells with database names and global nets."""

    def __init__(self, design, top, macro_directions):
        self.modules = design["modules"]
        self.macro_directions = macro_directions
        self.cells = {}  # name -> (type, {pin: [net ids]}, {pin: direction})
        self.module_of = {}
        self.port_nets = {}  # top port bit name -> net id
        self.next_id = 0
        module = self.modules[top]
        bits = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                net = self.global_bit(bits, bit)
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.port_nets[label] = (net, port["direction"])
        self.expand(top, "", bits)
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (kind, pins, directions) in self.cells.items():
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    label = pin if len(nets) == 1 else f"{pin}[{index}]"
                    if directions[pin] == "output":
                        self.drivers[net] = (name, label)
                    else:
                        self.loads[net].append((name, label))
        for label, (net, direction) in self.port_nets.items():
            if direction == "input":
                self.drivers[net] = ("port", label)

    def global_bit(self, bits, bit):
        if bit in ("0", "1", "x", "z"):
            return f"const{bit}"
        if bit not in bits:
            bits[bit] = self.next_id
            self.next_id += 1
        return bits[bit]

    def expand(self, module_name, prefix, bits):
        module = self.modules[module_name]
        for cell_name, cell in module["cells"].items():
            name = prefix + cell_name
            kind = cell["type"]
            if kind in self.modules and self.modules[kind].get("cells") is not None \
                    and not self.modules[kind].get("attributes", {}).get("blackbox"):
                child = self.modules[kind]
                child_bits = {}
                for port, port_bits in cell["connections"].items():
                    for parent_bit, child_bit in zip(port_bits, child["ports"][port]["bits"]):
                        child_bits[child_bit] = self.global_bit(bits, parent_bit)
                self.expand(kind, name + "/", child_bits)
                continue
            directions = dict(cell.get("port_directions", {}))
            for pin in cell["connections"]:
                if pin not in directions:
                    directions[pin] = self.macro_directions.get(kind, {}).get(pin)
                    if directions[pin] is None:
                        sys.exit(f"cone patch: no direction for {kind} pin {pin}")
            pins = {pin: [self.global_bit(bits, bit) for bit in connected]
                    for pin, connected in cell["connections"].items()}
            self.cells[name] = (kind, pins, directions)
            self.module_of[name] = module_name

    def is_leaf_cell(self, name):
        kind = self.cells[name][0]
        return bool(SEQUENTIAL.match(kind)) or not kind.startswith("sky130_fd_sc_hd__") or kind == TIE

    def sinks(self):
        for name, (kind, pins, directions) in self.cells.items():
            if not self.is_leaf_cell(name) or kind == TIE:
                continue
            for pin, nets in pins.items():
                if directions[pin] != "input":
                    continue
                for index, net in enumerate(nets):
                    yield (name, pin if len(nets) == 1 else f"{pin}[{index}]"), net
        for label, (net, direction) in self.port_nets.items():
            if direction == "output":
                yield ("port", label), net

    def leaf_key(self, net):
        if isinstance(net, str):
            return net
        driver = self.drivers.get(net)
        if driver is None:
            return "undriven"
        name, pin = driver
        if name == "port":
            return f"port:{pin}"
        if self.cells[name][0] == TIE:
            return f"const{1 if pin == 'HI' else 0}"
        if self.is_leaf_cell(name):
            return f"pin:{name}/{pin}"
        return None

    def signatures(self, functions, patterns):
        """Values of every net over random patterns at the leaves, the same patterns in both netlists."""
        mask = (1 << patterns) - 1
        memo = {"const0": 0, "const1": mask, "constx": 0, "constz": 0}
        sys.setrecursionlimit(100000)

        def leaf_value(key):
            value = 0
            for part, ones in enumerate((0.5, 0.9, 0.1, 0.5)):
                chooser = random.Random(f"{key}:{part}")
                width = patterns // 4
                bits = 0
                for index in range(width):
                    if chooser.random() < ones:
                        bits |= 1 << index
                value |= bits << (part * width)
            return value

        def net_value(net):
            if net in memo:
                return memo[net]
            key = self.leaf_key(net)
            if key is not None:
                value = leaf_value(key)
            else:
                name, pin = self.drivers[net]
                kind, pins, directions = self.cells[name]
                function = functions.get((kind, pin))
                if function is None:
                    sys.exit(f"cone patch: no function for {kind} pin {pin}")
                inputs = {input_pin: net_value(pins[input_pin][0])
                          for input_pin in pins if directions[input_pin] == "input"}
                value = eval(function, {}, inputs) & mask
            memo[net] = value
            return value

        return net_value


def module_text(module):
    """A module's cells, ports and connections, without the source positions that differ between netlists."""
    return json.dumps({
        "ports": {name: [port["direction"], port["bits"]] for name, port in module["ports"].items()},
        "cells": {name: [cell["type"], cell["connections"]] for name, cell in module.get("cells", {}).items()},
    }, sort_keys=True)


def database_cells(netlist):
    names = set()
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*sky130_\w+\s+\\?(\S+)\s*\(", line)
            if match:
                names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="cones that differ between two synthesized netlists")
    parser.add_argument("--frozen", required=True, help="the frozen synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched synthesized netlist")
    parser.add_argument("--database-netlist", required=True, help="the netlist of the routed start")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sram-liberty", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    macro_directions = {"quadrant_matcher": lef_directions(args.partition_lef)}
    frozen = Flat(read_json(args.frozen, args.liberty, args.sram_liberty, args.work), "tracklet_trigger",
                  macro_directions)
    patched = Flat(read_json(args.patched, args.liberty, args.sram_liberty, args.work), "tracklet_trigger",
                   macro_directions)
    placed = database_cells(args.database_netlist)
    frozen_value = frozen.signatures(functions, args.patterns)
    patched_value = patched.signatures(functions, args.patterns)

    # a gate is read instead of copied only where its values are neither almost constant nor missing from the start,
    # since a wide AND or an equality is 0 on nearly every pattern and would match any other such gate
    def informative(value):
        ones = bin(value).count("1")
        return args.patterns // 50 < ones < args.patterns - args.patterns // 50

    frozen_sinks = {sink: frozen_value(net) for sink, net in frozen.sinks()}
    frozen_by_value = {}
    for net, (name, pin) in frozen.drivers.items():
        if name != "port" and not frozen.is_leaf_cell(name) and name in placed:
            value = frozen_value(net)
            if informative(value):
                frozen_by_value.setdefault(value, (name, pin))

    # cells of modules that synthesized the same in both netlists keep their names, so their pins are compared by
    # their drivers; the other sinks are compared by the values of their cones
    identical = {name for name, module in patched.modules.items()
                 if module.get("cells") and name in frozen.modules and module_text(module) == module_text(frozen.modules[name])}
    matched = {name for name in patched.cells
               if patched.module_of[name] in identical and name in frozen.cells and name in placed}

    def driver_key(flat, value_of, net):
        key = flat.leaf_key(net)
        if key is not None:
            return key
        name, pin = flat.drivers[net]
        if name in matched:
            return f"pin:{name}/{pin}"
        return f"value:{value_of(net)}"

    changed = []
    for name in sorted(matched):
        kind, pins, directions = patched.cells[name]
        frozen_pins = frozen.cells[name][1]
        for pin in sorted(pins):
            if directions[pin] != "input" or kind == TIE:
                continue
            for index, net in enumerate(pins[pin]):
                label = pin if len(pins[pin]) == 1 else f"{pin}[{index}]"
                if driver_key(patched, patched_value, net) != driver_key(frozen, frozen_value, frozen_pins[pin][index]):
                    changed.append(((name, label), net))
    for sink, net in patched.sinks():
        if sink[0] in matched:
            continue
        if frozen_sinks.get(sink) != patched_value(net):
            changed.append((sink, net))
    missing = sorted(set(frozen_sinks) - {sink for sink, _ in patched.sinks()})
    new_cells = sorted(name for name in patched.cells if name not in frozen.cells and patched.is_leaf_cell(name)
                       and patched.cells[name][0] != TIE)
    for name in new_cells:
        if name in placed:
            sys.exit(f"cone patch: new register {name} is already in the start")

    # the patched cones, down to leaves or gates that the start has
    copied = {}
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        key = patched.leaf_key(net)
        if key is not None:
            references[net] = key
            return key
        name, pin = patched.drivers[net]
        if name in matched:
            references[net] = f"pin:{name}/{pin}"
            return references[net]
        value = patched_value(net)
        if informative(value) and value in frozen_by_value:
            name, pin = frozen_by_value[value]
            references[net] = f"pin:{name}/{pin}"
            return references[net]
        name, pin = patched.drivers[net]
        references[net] = f"net:{name}/{pin}"
        if name not in copied:
            copied[name] = None
            kind, pins, directions = patched.cells[name]
            copied[name] = {input_pin: reference(pins[input_pin][0])
                            for input_pin in sorted(pins) if directions[input_pin] == "input"}
        return references[net]

    rewired = []
    for (cell, pin), net in changed:
        rewired.append((cell, pin, reference(net)))

    # gates of the frozen netlist that neither an unchanged sink, a kept cell nor the copied cones read
    changed_sinks = {sink for sink, _ in changed}
    kept = set()
    stack = [net for sink, net in frozen.sinks() if sink not in changed_sinks and sink[0] not in matched]
    for name in matched:
        kind, pins, directions = frozen.cells[name]
        if not frozen.is_leaf_cell(name):
            kept.add(name)
        for pin in pins:
            if directions[pin] != "input":
                continue
            for index, net in enumerate(pins[pin]):
                label = pin if len(pins[pin]) == 1 else f"{pin}[{index}]"
                if (name, label) not in changed_sinks:
                    stack.append(net)
    for ref in set(references.values()):
        if not ref.startswith("pin:"):
            continue
        name, pin = ref[4:].rsplit("/", 1)
        if name in frozen.cells and not frozen.is_leaf_cell(name):
            stack.append(frozen.cells[name][1][pin][0])
    while stack:
        net = stack.pop()
        driver = frozen.drivers.get(net)
        if driver is None or driver[0] == "port" or frozen.is_leaf_cell(driver[0]) or driver[0] in kept:
            continue
        kept.add(driver[0])
        kind, pins, directions = frozen.cells[driver[0]]
        stack += [pins[pin][0] for pin in pins if directions[pin] == "input"]
    unread = [name for name in frozen.cells if not frozen.is_leaf_cell(name) and name not in kept]

    # flops of the patched netlist only, each with a frozen flop of the same type on the same clock and reset, and
    # of those the first in the same unit with the same indices, so that a bit's new register joins the leaf and the
    # place of that bit's register: with one sibling for a whole bank, E17's 32 new count registers went onto one
    # leaf of 16 sinks and broke the clock slew limit there
    def affinity(name, other):
        unit, leaf = name.rsplit("/", 1) if "/" in name else (".", name)
        other_unit, other_leaf = other.rsplit("/", 1) if "/" in other else (".", other)
        return (unit == other_unit, re.findall(r"\[(\d+)\]", leaf) == re.findall(r"\[(\d+)\]", other_leaf))

    siblings = {}
    for name in new_cells:
        kind, pins, directions = patched.cells[name]
        shared = {pin: patched_value(pins[pin][0]) for pin in pins if pin in SHARED_PINS}
        candidates = [other for other, (other_kind, other_pins, _) in frozen.cells.items()
                      if other_kind == kind and other in placed and all(
                          pin in other_pins and frozen_value(other_pins[pin][0]) == value
                          for pin, value in shared.items())]
        if not candidates:
            sys.exit(f"cone patch: no frozen flop like {name} ({kind})")
        siblings[name] = max(candidates, key=lambda other: affinity(name, other))
    for name in new_cells:
        kind, pins, directions = patched.cells[name]
        for pin in pins:
            if directions[pin] == "output":
                continue
            if pin not in SHARED_PINS and (name, pin) not in {(cell, sink_pin) for cell, sink_pin, _ in rewired}:
                sys.exit(f"cone patch: input {pin} of new register {name} has no cone")

    with open(args.output, "w") as out:
        out.write("# written by flow/eco1/cone_patch.py from the frozen and the patched synthesis\n")
        out.write(f"# sinks rewired {len(rewired)}, gates copied {len(copied)}, registers added {len(new_cells)}, "
                  f"sinks gone {len(missing)}, frozen gates unread {len(unread)}\n")
        for name in new_cells:
            out.write(f"register {name} {patched.cells[name][0]} {siblings[name]}\n")
        for name, inputs in copied.items():
            kind, pins, directions = patched.cells[name]
            outputs = [pin for pin in sorted(pins) if directions[pin] == "output"]
            out.write(f"gate {name} {kind} {' '.join(outputs)}\n")
            for pin, ref in inputs.items():
                out.write(f"input {name} {pin} {ref}\n")
        for cell, pin, ref in rewired:
            if cell in new_cells and pin in SHARED_PINS:
                continue
            out.write(f"sink {cell} {pin} {ref}\n")
        for cell, pin in missing:
            out.write(f"gone {cell} {pin}\n")
    print(f"cone patch: sinks rewired {len(rewired)}, gates copied {len(copied)}, "
          f"registers added {len(new_cells)}, sinks gone {len(missing)}, frozen gates unread {len(unread)}")
    counts = defaultdict(int)
    for (cell, pin), _ in changed:
        counts[cell.split("/")[0]] += 1
    for unit, count in sorted(counts.items()):
        print(f"cone patch: {unit}: {count} sinks")
    if missing:
        sys.exit(f"cone patch: {len(missing)} sinks of the start are gone, which the patch does not remove")


if __name__ == "__main__":
    main()
