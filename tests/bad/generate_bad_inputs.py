#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db


def spef(options):
    """Scale the resistors that touch a pin and the capacitance of the whole net that holds it, or leave that net out."""
    text = Path(options.input).read_text()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS")[0], re.M))
    instance, pin = options.pin.split(":")
    aliases = {options.pin} | {f"{key}:{pin}" for key, name in names.items() if name.replace("\\", "") == instance}
    blocks = text.split("*D_NET ")
    changed = 0
    for number, block in enumerate(blocks[1:], 1):
        if not any(re.search(rf"^\*[IP] {re.escape(alias)} ", block, re.M) for alias in aliases):
            continue
        changed += 1
        if options.remove:
            blocks[number] = None
            continue
        lines = block.split("\n")
        section = None
        for index, line in enumerate(lines):
            if line.startswith("*"):
                section = line.split()[0]
                continue
            fields = line.split()
            if section == "*CAP" and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * options.capacitance_scale:.6g}"
            elif section == "*RES" and len(fields) == 4 and (fields[1] in aliases or fields[2] in aliases):
                fields[-1] = f"{float(fields[-1]) * options.resistance_scale:.6g}"
            else:
                continue
            lines[index] = " ".join(fields)
        blocks[number] = "\n".join(lines)
    if changed != 1:
        sys.exit(f"{options.pin} is on {changed} nets of {options.input}, not one")
    Path(options.output).write_text("*D_NET ".join(block for block in blocks if block is not None))


def open_pin(options):
    """Leave one input pin of an instance unconnected: the instance is named, taken from a chain, or drives a port."""
    text = Path(options.input).read_text()
    instance = options.instance
    if options.chain:
        chains, index, position = options.chain.rsplit(":", 2)
        line = next(line for line in Path(chains).read_text().splitlines() if line.split()[0] == index)
        instance = line.split()[1 + int(position)].replace("\\", "")
    cells = list(re.finditer(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);", text, re.M | re.S))
    if options.drives:
        found = [cell for cell in cells if re.search(rf"\.(X|Y|Q)\({re.escape(options.drives)}\)", cell[3])]
    else:
        found = [cell for cell in cells if cell[2].strip().lstrip("\\") == instance]
    if len(found) != 1:
        sys.exit(f"{len(found)} instances match in {options.input}")
    cell = found[0]
    for pin in options.pin.split(","):
        connections, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}()", cell[3])
        if count == 1:
            break
    else:
        sys.exit(f"{cell[2]} has none of the pins {options.pin}")
    Path(options.output).write_text(text[:cell.start(3)] + connections + text[cell.end(3):])
    print(f"{cell[2].strip()} {pin} left open")


HOLD_CELLS = """
read_db {input}
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
for {{set index 900000}} {{$index < 900000 + {count}}} {{incr index}} {{
  odb::dbInst_create $block $master hold$index
}}
write_db {output}
"""


def hold_cells(options):
    """A copy of a database with unplaced delay cells named as the resizer names hold buffers."""
    script = Path(options.output).with_suffix(".tcl")
    script.write_text(HOLD_CELLS.format(input=options.input, output=options.output, count=options.count))
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], check=True, stdout=subprocess.DEVNULL)


def turn_placement(options):
    """A copy of a layout with one placement of a cell, counted from the west, turned about its origin."""
    layout = db.Layout()
    layout.read(options.input)
    top = layout.top_cell()
    placements = [instance for instance in top.each_inst() if layout.cell(instance.cell_index).name == options.cell]
    instance = sorted(placements, key=lambda instance: instance.trans.disp.x)[options.index]
    instance.trans = db.Trans(options.rotation // 90, False, instance.trans.disp)
    layout.write(options.output)
    print(f"{options.cell} at {instance.trans.disp} turned to {instance.trans}")


TURN_INSTANCE = """
read_db {input}
set inst [[ord::get_db_block] findInst {instance}]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient {orient}
$inst setPlacementStatus $status
write_db {output}
"""


def turn_instance(options):
    """A copy of a database with one instance in another orientation."""
    script = Path(options.output).with_suffix(".tcl")
    script.write_text(TURN_INSTANCE.format(input=options.input, output=options.output, instance=options.instance,
                                           orient=options.orient))
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], check=True, stdout=subprocess.DEVNULL)


arguments = argparse.ArgumentParser()
commands = arguments.add_subparsers(dest="command", required=True)
command = commands.add_parser("spef")
command.add_argument("--pin", required=True)
command.add_argument("--resistance-scale", type=float, default=1.0)
command.add_argument("--capacitance-scale", type=float, default=1.0)
command.add_argument("--remove", action="store_true")
command = commands.add_parser("open-pin")
command.add_argument("--instance")
command.add_argument("--chain", help="CHAINS_FILE:INDEX:POSITION")
command.add_argument("--drives")
command.add_argument("--pin", required=True, help="the first of these pins that the instance has, as A,D")
command = commands.add_parser("hold-cells")
command.add_argument("--count", type=int, required=True)
command = commands.add_parser("turn-placement")
command.add_argument("--cell", required=True)
command.add_argument("--index", type=int, required=True)
command.add_argument("--rotation", type=int, choices=(90, 180, 270), required=True)
command = commands.add_parser("turn-instance")
command.add_argument("--instance", required=True)
command.add_argument("--orient", required=True, help="R90, MX and so on")
for command in commands.choices.values():
    command.add_argument("input")
    command.add_argument("output")
options = arguments.parse_args()
{"spef": spef, "open-pin": open_pin, "hold-cells": hold_cells, "turn-placement": turn_placement,
 "turn-instance": turn_instance}[options.command](options)
