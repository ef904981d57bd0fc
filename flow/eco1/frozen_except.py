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
    names = sorted(set(removed) | set(resized) | set(moved))
    # the rounds lock every cell of the start that keeps its master, so a cell moved without being resized means that
    # the reason below no longer holds
    unresized = sorted(set(moved) - set(resized))
    if unresized:
        sys.exit(f"frozen except: {len(unresized)} cells of the start moved without being resized, "
                 f"{unresized[0]} first")
    with open(args.output, "w") as out:
        out.write("# written by flow/eco1/frozen_except.py from the DEFs of the ECO's start and of the ECO'd top\n")
        out.write(f"# {len(removed)} cells removed, {len(resized)} resized, {len(moved)} moved\n")
        out.write("[frozen]\n")
        out.write(f'reason = "removed ({len(removed)}): the repair buffers, antenna diodes and gates of the start that '
                  'fed only the pins rewired onto the patched cones, swept once nothing read them; resized '
                  f'({len(resized)}) and moved ({len(moved)}): cells of the start that the timing and antenna rounds '
                  'sized up on the paths through the new cells, which the legalization alone may move, next to their '
                  'place; every other cell of the start is locked through the rounds, and make stops when a rebuilt '
                  'ECO changes other cells"\n')
        out.write("except = [\n")
        for name in names:
            out.write(f'  "{name}",\n')
        out.write("]\n")
    print(f"frozen except: {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")


if __name__ == "__main__":
    main()
