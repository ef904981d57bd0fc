#!/usr/bin/env python3
import argparse
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import tracklet_model as model  # noqa: E402

CASES_DIRECTORY = Path(__file__).resolve().parent / "cases"
WINDOW_COLUMNS = model.WINDOW_COLUMNS
INNER_CHIPS = model.CODES_PER_SET
OUTER_CHIPS = model.OUTER_PHI * model.RINGS
MAX_THRESHOLD = model.THRESHOLD_MASK
ENABLE = model.CONFIG_ENABLE


# window codes

def realistic_code(rng):
    phi_start = rng.choices(range(8), weights=[3, 8, 20, 28, 22, 10, 6, 3])[0]
    phi_width = rng.choices(range(8), weights=[12, 32, 28, 14, 6, 4, 2, 2])[0]
    eta_width = rng.choices(range(3), weights=[45, 40, 15])[0]
    return (eta_width << 6) | (phi_width << 3) | phi_start


def realistic_set(rng):
    return [realistic_code(rng) for _ in range(INNER_CHIPS)]


def selection(chip, code):
    return model.decode_window(code, chip % model.RINGS, WINDOW_COLUMNS)


def set_differing_from(rng, reference):
    codes = []
    for chip, other in enumerate(reference):
        code = realistic_code(rng)
        while selection(chip, code) == selection(chip, other):
            code = realistic_code(rng)
        codes.append(code)
    return codes


def every_value_set():
    # each value twice, the second copy in another quadrant and at another place in it
    codes = [0] * INNER_CHIPS
    for value in range(256):
        codes[value] = value
        codes[256 + (value + 133) % 256] = value
    return codes


def canonical_codes():
    codes = []
    for eta_width in range(4):
        for phi_start in range(8):
            for last in range(phi_start, 8):
                phi_width = last - phi_start
                if last == 7 and phi_start % 2 == 0:
                    phi_width = 7
                codes.append((eta_width << 6) | (phi_width << 3) | phi_start)
    return codes


def column_distinct_set(rng):
    # every column of a quadrant gets its own selection per ring, so a code word
    # delivered to the wrong column or group changes the result
    codes = [0] * INNER_CHIPS
    for quadrant in range(model.QUADRANTS):
        used_values = set()
        for eta in range(model.RINGS):
            pool = canonical_codes()
            rng.shuffle(pool)
            seen = set()
            for local_phi in [0, 31] + list(range(1, 31)):
                chip = model.RINGS * (32 * quadrant + local_phi) + eta
                for code in pool:
                    chosen = selection(chip, code)
                    columns = {column for column, _ in chosen}
                    if code in used_values or chosen in seen:
                        continue
                    if local_phi == 0 and 0 not in columns:
                        continue
                    if local_phi == 31 and 7 not in columns:
                        continue
                    break
                else:
                    raise RuntimeError("no distinct code left")
                codes[chip] = code
                used_values.add(code)
                seen.add(chosen)
    return codes


# hits

def random_bits(rng, count, probability):
    bits = 0
    for position in range(count):
        if rng.random() < probability:
            bits |= 1 << position
    return bits


def add_tracks(rng, inner, outer, codes, tracks):
    for _ in range(tracks):
        chip = rng.randrange(INNER_CHIPS)
        inner |= 1 << chip
        window = model.window_chips(chip, codes[chip], WINDOW_COLUMNS)
        for outer_chip in rng.sample(window, min(len(window), rng.choice([1, 1, 2, 3]))):
            outer |= 1 << outer_chip
    return inner, outer


def physics_sample(rng, code_sets):
    occupancy = rng.uniform(0.13, 0.22)
    inner = random_bits(rng, INNER_CHIPS, occupancy)
    outer = random_bits(rng, OUTER_CHIPS, occupancy)
    tracks = int(rng.uniform(0.03, 0.08) * INNER_CHIPS)
    for codes in code_sets:
        inner, outer = add_tracks(rng, inner, outer, codes, tracks // len(code_sets))
    return inner, outer


def occupancy(samples):
    hits = 0
    for inner, outer in samples:
        hits += bin(inner).count("1") + bin(outer).count("1")
    return hits / (len(samples) * (INNER_CHIPS + OUTER_CHIPS))


def window_region(inner_phi):
    first = 2 * inner_phi - model.window_reach(WINDOW_COLUMNS)
    return [
        model.RINGS * ((first + column) % model.OUTER_PHI) + ring
        for column in range(WINDOW_COLUMNS)
        for ring in range(model.RINGS)
    ]


def selected_chips(chip, code):
    return model.window_chips(chip, code, WINDOW_COLUMNS)


def probe_samples(rng, pick):
    # inner phi four apart, so the windows of the hit chips tile the outer layer
    # without overlap and every outer hit answers for exactly one code
    samples = []
    for residue in range(4):
        for turn in range(4):
            inner = 0
            outer = 0
            for phi in range(residue, model.INNER_PHI, 4):
                chip = model.RINGS * phi + (turn + phi // 4) % model.RINGS
                inner |= 1 << chip
                for outer_chip in pick(chip, window_region(phi)):
                    outer |= 1 << outer_chip
            samples.append((inner, outer))
    return samples


def inside_or_outside(rng, chip, region, code, inside):
    chosen = set(selected_chips(chip, code))
    pool = [o for o in region if (o in chosen) == inside] or region
    return rng.choice(pool)


def boundary_samples(rng):
    samples = []
    for boundary in range(model.QUADRANTS):
        inner_phis = [(32 * boundary - 1) % 128, 32 * boundary]
        outer_phis = [(64 * boundary + offset) % 256 for offset in range(-8, 8)]
        all_inner = sum(1 << (4 * phi + eta) for phi in inner_phis for eta in range(4))
        all_outer = sum(1 << (4 * phi + eta) for phi in outer_phis for eta in range(4))
        samples.append((all_inner, all_outer))

        half_outer = 0
        for phi in outer_phis:
            for eta in range(4):
                if rng.random() < 0.5:
                    half_outer |= 1 << (4 * phi + eta)
        samples.append((all_inner, half_outer))

        wide_phis = [(32 * boundary + offset) % 128 for offset in range(-2, 2)]
        some_inner = 0
        some_outer = 0
        for phi in wide_phis:
            for eta in range(4):
                if rng.random() < 0.5:
                    some_inner |= 1 << (4 * phi + eta)
        for phi in outer_phis:
            for eta in range(4):
                if rng.random() < 0.35:
                    some_outer |= 1 << (4 * phi + eta)
        samples.append((some_inner, some_outer))
    return samples


def dense_samples(rng, count):
    samples = []
    for _ in range(count):
        probability = rng.uniform(0.05, 0.6)
        samples.append((random_bits(rng, INNER_CHIPS, probability),
                        random_bits(rng, OUTER_CHIPS, probability)))
    return samples


def code_coverage(samples, codes):
    matched = set()
    refused = set()
    for inner, outer in samples:
        for chip in range(INNER_CHIPS):
            if not (inner >> chip) & 1:
                continue
            chosen = selected_chips(chip, codes[chip])
            if any((outer >> o) & 1 for o in chosen):
                matched.add(chip)
            elif any((outer >> o) & 1 for o in window_region(chip // 4)):
                refused.add(chip)
    return matched, refused


# mark probes
#
# Each probe set gives the four chips of an inner phi one column each, in every ring, so the
# same set holds for every phi. Columns 8 and 9 can only be opened together with column 7.
# With hit phis four apart no probed outer chip falls in a second selected window, also
# where a window ends in the next phi's columns 0 and 1.
PROBE_COLUMNS = [
    (7, 3, 6, 0), (8, 6, 1, 2), (9, 5, 3, 6), (0, 1, 4, 7), (5, 4, 2, 9), (3, 7, 0, 4),
    (2, 8, 5, 1), (6, 2, 8, 5), (1, 0, 7, 3), (4, 6, 5, 8), (3, 4, 9, 6), (6, 9, 2, 3),
]
PROBE_SPACING = 4


def single_column_code(column, eta_width):
    if column <= 7:
        return (eta_width << 6) | column
    return (eta_width << 6) | ((column - 7) << 3) | 7


def probe_set(columns):
    return [single_column_code(columns[chip % model.RINGS], 3) for chip in range(INNER_CHIPS)]


def probe_sample(columns, residue, shift):
    # ring e + shift of column columns[e] for every chip, so each phi hits every ring once
    inner = 0
    outer = 0
    probes = []
    for phi in range(residue, model.INNER_PHI, PROBE_SPACING):
        for eta in range(model.RINGS):
            chip = model.RINGS * phi + eta
            column = columns[eta]
            ring = (eta + shift) % model.RINGS
            outer_phi = (2 * phi - model.window_reach(WINDOW_COLUMNS) + column) % model.OUTER_PHI
            inner |= 1 << chip
            outer |= 1 << (model.RINGS * outer_phi + ring)
            probes.append((chip, column, ring))
    return inner, outer, probes


# Decoy samples hit every inner chip of the probed phis, but only the chips of two rings get a
# partner, which lies in one of the other two rings. Every other outer chip of an unselected
# column is hit as well. The partnered rings then have no matched outer chip and the others no
# matched inner chip, so each multiplicity is 0 and one extra mark anywhere raises it.
DECOY_SPLITS = [((0, 1), (2, 3)), ((2, 3), (0, 1)), ((0, 2), (1, 3)), ((1, 3), (0, 2))]


def decoy_sample(columns, codes, residue, split):
    partnered, bare = split
    reach = model.window_reach(WINDOW_COLUMNS)
    inner = 0
    outer = 0
    selected = set()
    for index, phi in enumerate(range(residue, model.INNER_PHI, PROBE_SPACING)):
        for eta in range(model.RINGS):
            chip = model.RINGS * phi + eta
            inner |= 1 << chip
            selected.update(selected_chips(chip, codes[chip]))
        for number, eta in enumerate(partnered):
            outer_phi = (2 * phi - reach + columns[eta]) % model.OUTER_PHI
            outer |= 1 << (model.RINGS * outer_phi + bare[(index + number) % 2])
    for outer_chip in range(OUTER_CHIPS):
        if outer_chip not in selected:
            outer |= 1 << outer_chip
    return inner, outer


def check_decoy(inner, outer, codes, split):
    partnered, _ = split
    beats = model.chips_to_beats(inner, outer)
    _, inner_counts, outer_counts, mult = model.evaluate_sample(beats, codes, WINDOW_COLUMNS)
    per_class = INNER_CHIPS // PROBE_SPACING // model.CLASSES
    for c in range(model.CLASSES):
        wanted = (per_class, 0) if c in partnered else (0, per_class)
        if (inner_counts[c], outer_counts[c]) != wanted:
            raise RuntimeError(f"decoy class {c} has {inner_counts[c]} inner and {outer_counts[c]} outer matches")
    if any(mult):
        raise RuntimeError("a decoy sample has a multiplicity above 0")


def check_probe(inner, outer, codes):
    # every outer hit lies in exactly one selected window, so each is marked by one source
    sources = Counter()
    for chip in range(INNER_CHIPS):
        if (inner >> chip) & 1:
            for outer_chip in selected_chips(chip, codes[chip]):
                if (outer >> outer_chip) & 1:
                    sources[outer_chip] += 1
    hits = [o for o in range(OUTER_CHIPS) if (outer >> o) & 1]
    if sorted(sources) != hits or set(sources.values()) != {1}:
        raise RuntimeError("a probed outer chip has no source or more than one")


# triggers

def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def choose_triggers(mults):
    def sums(mask):
        return [model.trigger_sum(mult, mask) for mult in mults]

    every = sums(0xF)
    common = Counter(every).most_common()
    top_count = common[0][1]
    exact = min(value for value, count in common if count == top_count)
    return [
        model.TriggerRegisters(ENABLE | 0xF, percentile(every, 0.25), percentile(every, 0.75), 0),
        model.TriggerRegisters(ENABLE | 0x1, percentile(sums(0x1), 0.5), MAX_THRESHOLD, 2),
        model.TriggerRegisters(ENABLE | 0x2, 0, percentile(sums(0x2), 0.6), 3),
        model.TriggerRegisters(ENABLE | 0x4, percentile(sums(0x4), 0.2), percentile(sums(0x4), 0.9), 0),
        model.TriggerRegisters(ENABLE | 0x8, percentile(sums(0x8), 0.4), MAX_THRESHOLD, 5),
        model.TriggerRegisters(ENABLE | 0x6, percentile(sums(0x6), 0.3), percentile(sums(0x6), 0.8), 4),
        model.TriggerRegisters(0xF, 0, MAX_THRESHOLD, 0),
        model.TriggerRegisters(ENABLE | 0xF, exact, exact, 1),
    ]


# files

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(directory, name, description, map_sets, samples, used_sets, triggers, seed, notes):
    folder = directory / name
    folder.mkdir(parents=True, exist_ok=True)

    write_lines(folder / "map.hex", [f"{code:02x}" for codes in map_sets for code in codes])

    beats = [model.chips_to_beats(inner, outer) for inner, outer in samples]
    write_lines(folder / "frames.hex", [f"{beat:048x}" for sample in beats for beat in sample])

    write_lines(folder / "triggers.hex",
                [f"{word:08x}" for registers in triggers for word in registers.words()])

    runs = {}
    for map_set in used_sets:
        run = model.run_samples(map_sets, triggers, beats, map_set, WINDOW_COLUMNS)
        write_lines(folder / f"expected_set{map_set}.hex", [s.expected_line() for s in run.samples])
        runs[map_set] = run

    text = [
        f"Case {name}, generated by tests/generate_cases.py from model/tracklet_model.py.",
        "Regenerate with python3 tests/generate_cases.py rather than editing these files.",
        "",
        description,
        "",
        f"window columns: {WINDOW_COLUMNS}",
        f"samples: {len(samples)}",
        f"sets used: {' '.join(str(s) for s in used_sets)}",
        f"seed: {seed}",
        f"hit occupancy: {100 * occupancy(samples):.1f} percent",
    ]
    text += notes
    text += ["", "triggers (config low high prescale):"]
    for number, registers in enumerate(triggers):
        config, low, high, prescale = registers.words()
        text.append(f"  {number}: {config:08x} {low:4d} {high:4d} {prescale:2d}")
    for map_set, run in runs.items():
        candidates = [sum((s.candidate >> t) & 1 for s in run.samples) for t in range(model.TRIGGERS)]
        fires = [sum((s.fire >> t) & 1 for s in run.samples) for t in range(model.TRIGGERS)]
        text += [
            "",
            f"set {map_set}:",
            f"  candidates per trigger: {' '.join(str(n) for n in candidates)}",
            f"  fires per trigger: {' '.join(str(n) for n in fires)}",
            f"  rate counters after the sequence: {' '.join(str(n) for n in run.rates)}",
            f"  prescale counters after the sequence: {' '.join(str(n) for n in run.prescale_counters)}",
        ]
    write_lines(folder / "case.txt", text)
    return runs


def coverage_notes(samples, map_sets, used_sets):
    notes = []
    for map_set in used_sets:
        matched, refused = code_coverage(samples, map_sets[map_set])
        notes.append(f"set {map_set} codes seen matching: {len(matched)} of {INNER_CHIPS}, "
                     f"seen refusing a hit in the candidate window: {len(refused)} of {INNER_CHIPS}")
    return notes


def trigger_choice(map_sets, samples, map_set):
    beats = [model.chips_to_beats(inner, outer) for inner, outer in samples]
    run = model.run_samples(map_sets, [model.TriggerRegisters()] * model.TRIGGERS, beats, map_set,
                            WINDOW_COLUMNS)
    return choose_triggers([s.mult for s in run.samples])


# cases

def workload_case(directory):
    seed = 5101
    rng = random.Random(seed)
    map_sets = [realistic_set(rng) for _ in range(model.MAP_SETS)]
    samples = [physics_sample(rng, [map_sets[5]]) for _ in range(256)]
    triggers = trigger_choice(map_sets, samples, 5)
    description = (
        "Sustained workload on set 5. Every set holds random window codes of narrow phi width "
        "and eta width 0 to 2. Each sample has random hits plus clustered tracks, each an inner "
        "chip with one to three outer chips inside its window."
    )
    write_case(directory, "workload", description, map_sets, samples, [5], triggers, seed, [])


def codes_map(rng):
    map_sets = [realistic_set(rng) for _ in range(model.MAP_SETS)]
    map_sets[0] = every_value_set()
    map_sets[1] = column_distinct_set(rng)
    return map_sets


def codes_case(directory):
    seed = 5102
    rng = random.Random(seed)
    map_sets = codes_map(rng)
    set0 = map_sets[0]
    set1 = map_sets[1]

    empty = (0, 0)
    full = ((1 << INNER_CHIPS) - 1, (1 << OUTER_CHIPS) - 1)
    probes = probe_samples(rng, lambda chip, region: [
        inside_or_outside(rng, chip, region, set0[chip], True)])
    probes += probe_samples(rng, lambda chip, region: [
        inside_or_outside(rng, chip, region, set0[chip], False)])
    probes += probe_samples(rng, lambda chip, region: [
        inside_or_outside(rng, chip, region, set1[chip], True),
        inside_or_outside(rng, chip, region, set1[chip], False)])
    boundaries = boundary_samples(rng)
    dense = dense_samples(rng, 32)
    samples = [empty, full] + probes + boundaries + dense + [empty, full]

    triggers = trigger_choice(map_sets, samples, 0)
    description = (
        "Window code coverage on sets 0 and 1. Set 0 holds every code value twice, the copies "
        "in different quadrants and at different places within them (value v at chip v and at "
        "chip 256 + (v + 133) mod 256). Set 1 gives each phi column of a quadrant its own "
        "selection in each ring, and the edge columns reach the halo. Other sets hold random "
        "codes."
    )
    notes = [
        "samples 0 and 94: empty, samples 1 and 95: every bit set",
        "samples 2 to 17: probes, one outer hit inside the set 0 window of each hit inner chip",
        "samples 18 to 33: probes, one outer hit outside the set 0 window where there is room",
        "samples 34 to 49: probes, one outer hit inside and one outside the set 1 window",
        "samples 50 to 61: three per quadrant boundary b (inner phi 32b-1 and 32b, outer phi "
        "64b-8 to 64b+7), b = 0 being the wrap from quadrant 3 to quadrant 0",
        "samples 62 to 93: random hits, 5 to 60 percent",
    ]
    notes += coverage_notes(samples, map_sets, [0, 1])
    write_case(directory, "codes", description, map_sets, samples, [0, 1], triggers, seed, notes)
    return map_sets


def sets_case(directory):
    seed = 5103
    rng = random.Random(seed)
    map_sets = [realistic_set(rng) for _ in range(model.MAP_SETS)]
    map_sets[12] = set_differing_from(rng, map_sets[3])
    samples = [physics_sample(rng, [map_sets[3], map_sets[12]]) for _ in range(64)]
    triggers = trigger_choice(map_sets, samples, 3)
    description = (
        "Set change and pause. Sets 3 and 12 select a different window for every inner chip, "
        "and the expected results are given for the whole sequence under each set. Tracks are "
        "drawn from both sets."
    )
    write_case(directory, "sets", description, map_sets, samples, [3, 12], triggers, seed, [])


def short_case(directory, map_sets):
    seed = 5104
    rng = random.Random(seed)
    samples = [physics_sample(rng, [map_sets[0]]) for _ in range(24)]
    triggers = trigger_choice(map_sets, samples, 0)
    description = (
        "Short sequence for reset and control tests on set 0. The map is the same as in case "
        "codes."
    )
    write_case(directory, "short", description, map_sets, samples, [0], triggers, seed, [])


def probe_case(directory):
    map_sets = [probe_set(columns) for columns in PROBE_COLUMNS]
    map_sets += [[0] * INNER_CHIPS for _ in range(model.MAP_SETS - len(map_sets))]
    samples = []
    probed = set()
    for map_set, columns in enumerate(PROBE_COLUMNS):
        for residue in range(PROBE_SPACING):
            for shift in range(model.RINGS):
                inner, outer, probes = probe_sample(columns, residue, shift)
                check_probe(inner, outer, map_sets[map_set])
                samples.append((inner, outer))
                probed.update(probes)
        for residue in range(PROBE_SPACING):
            for split in DECOY_SPLITS:
                inner, outer = decoy_sample(columns, map_sets[map_set], residue, split)
                check_decoy(inner, outer, map_sets[map_set], split)
                samples.append((inner, outer))
    if len(probed) != INNER_CHIPS * WINDOW_COLUMNS * model.RINGS:
        raise RuntimeError("the probes miss a column or ring of some inner chip")

    per_class = INNER_CHIPS // PROBE_SPACING // model.CLASSES
    triggers = [model.TriggerRegisters(ENABLE | (1 << c), per_class, per_class, 0) for c in range(model.CLASSES)]
    triggers += [model.TriggerRegisters(ENABLE | (1 << c), 0, 0, 0) for c in range(model.CLASSES)]

    probes_per_set = PROBE_SPACING * model.RINGS
    block = probes_per_set + PROBE_SPACING * len(DECOY_SPLITS)
    used_sets = list(range(len(PROBE_COLUMNS)))
    description = (
        "Mark source probes and decoys. In a probe sample every hit outer chip lies in the "
        "selected window of exactly one hit inner chip, and each phi hits every ring once, so "
        f"every class has as many matched inner chips as matched outer chips ({per_class}) and a "
        "mark lost anywhere lowers a multiplicity. Set k gives each inner chip of ring e the "
        "single column k of its own column table in all four rings, and its samples sweep the "
        "four ring offsets on inner phis four apart. Over the sets every inner chip is probed in "
        "each of its window columns and rings, edge, halo and the wrap from quadrant 3 to "
        "quadrant 0 included. A decoy sample hits the same inner chips, gives a partner only to "
        "the chips of two rings, always in one of the other two rings, and hits every outer chip "
        "of the columns that no hit inner chip selects. Two classes then have matched inner "
        f"chips only ({per_class}) and two matched outer chips only, so every multiplicity is 0 "
        "and an extra mark of an inner chip in the second pair or of an outer chip in the first "
        "raises one. Over the four splits every class is of each kind twice."
    )
    notes = [f"samples {block * k} to {block * k + probes_per_set - 1}: probes, and "
             f"{block * k + probes_per_set} to {block * k + block - 1}: decoys, set {k}, "
             f"columns per inner ring {' '.join(str(c) for c in columns)}"
             for k, columns in enumerate(PROBE_COLUMNS)]
    notes.append("decoy splits, partnered rings and partner rings per residue: "
                 + ", ".join(f"{a[0]}{a[1]} to {b[0]}{b[1]}" for a, b in DECOY_SPLITS))
    notes.append(f"triggers 0 to 3 take one class each with low = high = {per_class}, "
                 "triggers 4 to 7 one class each with low = high = 0")
    write_case(directory, "probe", description, map_sets, samples, used_sets, triggers, "none", notes)


def generate(directory=CASES_DIRECTORY):
    directory = Path(directory)
    workload_case(directory)
    codes_map_sets = codes_case(directory)
    sets_case(directory)
    short_case(directory, codes_map_sets)
    probe_case(directory)


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of tests/cases.")
    parser.add_argument("--output", default=str(CASES_DIRECTORY), help="folder of the case folders")
    arguments = parser.parse_args()
    generate(arguments.output)


if __name__ == "__main__":
    main()
