#!/usr/bin/env python3
"""Writes the [frozen] exceptions of the ECO: the start's cells that the ECO removed, moved or resized."""

import argparse
import re
import sys


def components(def_file):
    cells = {}
    with open(def_file) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"frozen except: no COMPONENTS in {def_file}")
    for entry in text[start:end].split(";")[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        match = re.search(r"\+ (PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        cells[name] = (words[2], match.groups()[1:] if match else None)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the ECO's start")
    parser.add_argument("--final", required=True, help="DEF of the ECO'd top")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    removed = sorted(name for name in start if name not in final)
    resized = sorted(name for name in start if name in final and final[name][0] != start[name][0])
    moved = sorted(name for name in start if name in final and final[name][1] != start[name][1])
    # sign-off's [frozen] placement counts the removed and the moved cells, but neither antenna diodes nor a cell
    # resized in its place; a name that matches no change fails it (E17's list named 27 removed diodes and 46 cells
    # resized in place)
    diodes = sorted(name for name in removed if start[name][0].startswith("sky130_fd_sc_hd__diode"))
    names = sorted((set(removed) - set(diodes)) | set(moved))
    # the rounds lock every cell of the start that keeps its master, so a cell moved without being resized means that
    # the reason below no longer holds
    unresized = sorted(set(moved) - set(resized))
    if unresized:
        sys.exit(f"frozen except: {len(unresized)} cells of the start moved without being resized, "
                 f"{unresized[0]} first")
    with open(args.output, "w") as out:
        out.write("# written by flow/eco1/frozen_except.py from the DEFs of the ECO's start and of the ECO'd top\n")
        out.write(f"# {len(removed)} cells removed ({len(diodes)} of them antenna diodes, not listed), {len(resized)} "
                  f"resized, {len(moved)} of them moved (the {len(resized) - len(moved)} resized in place not listed)\n")
        out.write("[frozen]\n")
        out.write(f'reason = "removed ({len(removed) - len(diodes)}): the repair buffers and gates of the start that '
                  'fed only the pins rewired onto the patched cones, swept once nothing read them; moved '
                  f'({len(moved)}): cells of the start that the timing and antenna rounds sized up on the paths through '
                  'the new cells and that the legalization moved next to their place; every other cell of the start '
                  'is locked through the rounds, and make stops when a rebuilt ECO changes other cells"\n')
        out.write("except = [\n")
        for name in names:
            out.write(f'  "{name}",\n')
        out.write("]\n")
    print(f"frozen except: {len(removed)} removed ({len(diodes)} diodes), {len(resized)} resized, {len(moved)} moved, "
          f"{len(names)} listed")


if __name__ == "__main__":
    main()
