import filecmp
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import tracklet_model as model  # noqa: E402

import generate_cases  # noqa: E402

ENABLE = model.CONFIG_ENABLE
FULL_WINDOW = 0x38
CASES = Path(__file__).resolve().parent / "cases"


def chip(phi, eta):
    return 4 * phi + eta


def beats_of(inner_hits, outer_hits):
    inner = sum(1 << chip(phi % 128, eta) for phi, eta in inner_hits)
    outer = sum(1 << chip(phi % 256, eta) for phi, eta in outer_hits)
    return model.chips_to_beats(inner, outer)


def codes_of(assignments):
    codes = [0] * model.CODES_PER_SET
    for (phi, eta), code in assignments.items():
        codes[chip(phi % 128, eta)] = code
    return codes


def evaluate(inner_codes, outer_hits, window_columns=8):
    beats = beats_of(inner_codes.keys(), outer_hits)
    return model.evaluate_sample(beats, codes_of(inner_codes), window_columns)


def code(phi_start, phi_width, eta_width):
    return (eta_width << 6) | (phi_width << 3) | phi_start


# window and matching

def test_single_pair_inside_and_outside_window():
    inner = {(10, 1): code(2, 1, 0)}

    for phi in (19, 20):
        _, inner_counts, outer_counts, mult = evaluate(inner, [(phi, 1)])
        assert inner_counts == (0, 1, 0, 0)
        assert outer_counts == (0, 1, 0, 0)
        assert mult == (0, 1, 0, 0)

    for outer in [(18, 1), (21, 1), (19, 0), (20, 2)]:
        _, inner_counts, outer_counts, mult = evaluate(inner, [outer])
        assert inner_counts == (0, 0, 0, 0)
        assert outer_counts == (0, 0, 0, 0)
        assert mult == (0, 0, 0, 0)


def test_outer_hit_without_inner_hit_is_not_counted():
    beats = beats_of([], [(19, 1)])
    _, inner_counts, outer_counts, _ = model.evaluate_sample(beats, codes_of({(10, 1): code(2, 1, 0)}))
    assert inner_counts == (0, 0, 0, 0)
    assert outer_counts == (0, 0, 0, 0)


def test_eta_width():
    every_ring = [(80, ring) for ring in range(4)]

    _, inner_counts, outer_counts, mult = evaluate({(40, 0): code(3, 0, 1)}, every_ring)
    assert inner_counts == (1, 0, 0, 0)
    assert outer_counts == (1, 1, 0, 0)
    assert mult == (1, 0, 0, 0)

    _, inner_counts, outer_counts, mult = evaluate({(40, 3): code(3, 0, 2)}, every_ring)
    assert inner_counts == (0, 0, 0, 1)
    assert outer_counts == (0, 1, 1, 1)
    assert mult == (0, 0, 0, 1)

    _, _, outer_counts, _ = evaluate({(40, 1): code(3, 0, 0)}, every_ring)
    assert outer_counts == (0, 1, 0, 0)

    assert {ring for _, ring in model.decode_window(code(0, 0, 3), 3)} == {0, 1, 2, 3}
    assert {ring for _, ring in model.decode_window(code(0, 0, 2), 1)} == {0, 1, 2, 3}
    assert {ring for _, ring in model.decode_window(code(0, 0, 1), 2)} == {1, 2, 3}


def test_phi_width_seven_reaches_window_end():
    full_to_end = code(5, 7, 0)
    assert model.decode_window(full_to_end, 0, 8) == {(5, 0), (6, 0), (7, 0)}
    assert model.decode_window(full_to_end, 0, 10) == {(c, 0) for c in range(5, 10)}
    assert model.decode_window(code(2, 6, 0), 0, 10) == {(c, 0) for c in range(2, 9)}
    assert model.decode_window(code(2, 7, 0), 0, 10) == {(c, 0) for c in range(2, 10)}
    assert model.decode_window(code(7, 7, 0), 0, 6) == frozenset()
    assert model.decode_window(code(0, 7, 0), 0, 10) == {(c, 0) for c in range(10)}
    assert model.decode_window(code(1, 7, 0), 0, 9) == {(c, 0) for c in range(1, 9)}
    assert model.decode_window(code(0, 7, 0), 0, 8) == {(c, 0) for c in range(8)}

    inner = {(20, 0): full_to_end}
    assert evaluate(inner, [(44, 0)], 8)[1] == (1, 0, 0, 0)
    assert evaluate(inner, [(45, 0)], 8)[1] == (0, 0, 0, 0)
    assert evaluate(inner, [(41, 0)], 8)[1] == (0, 0, 0, 0)
    assert evaluate(inner, [(45, 0)], 10)[1] == (1, 0, 0, 0)
    assert evaluate(inner, [(41, 0)], 10)[1] == (1, 0, 0, 0)
    assert evaluate(inner, [(40, 0)], 10)[1] == (0, 0, 0, 0)
    assert evaluate({(20, 0): code(0, 7, 0)}, [(45, 0)], 10)[1] == (1, 0, 0, 0)
    assert evaluate({(20, 0): code(0, 6, 0)}, [(45, 0)], 10)[1] == (0, 0, 0, 0)


def test_window_chips_wrap_below_zero():
    assert model.window_chips(chip(0, 2), code(0, 2, 0), 8) == [chip(253, 2), chip(254, 2), chip(255, 2)]
    assert model.window_chips(chip(127, 0), code(5, 7, 0), 8) == [chip(0, 0), chip(1, 0), chip(2, 0)]


def zero_flags(result):
    return (result.edge_low, result.edge_high, result.halo_low, result.halo_high) == (0, 0, 0, 0)


@pytest.mark.parametrize("quadrant", range(4))
def test_edge_and_halo_chips_of_each_boundary(quadrant):
    low_inner = {(32 * quadrant, 2): FULL_WINDOW}
    high_inner = {(32 * quadrant + 31, 1): FULL_WINDOW}
    lower = (quadrant - 1) % 4

    partitions, _, outer_counts, _ = evaluate(low_inner, [(64 * quadrant - 1, 2)])
    assert partitions[quadrant].halo_low == 1 << 14
    assert partitions[quadrant].outer_count == (0, 0, 0, 0)
    assert partitions[lower].edge_high == 0
    assert outer_counts == (0, 0, 1, 0)

    partitions, _, outer_counts, _ = evaluate(low_inner, [(64 * quadrant + 1, 2)])
    assert partitions[quadrant].edge_low == 1 << 6
    assert partitions[lower].halo_high == 0
    assert outer_counts == (0, 0, 1, 0)

    partitions, _, outer_counts, _ = evaluate(high_inner, [(64 * quadrant + 61, 1)])
    assert partitions[quadrant].edge_high == 1 << 5
    assert outer_counts == (0, 1, 0, 0)

    partitions, _, outer_counts, _ = evaluate(high_inner, [(64 * quadrant + 66, 1)])
    assert partitions[quadrant].halo_high == 1 << 9
    assert partitions[(quadrant + 1) % 4].edge_low == 0
    assert outer_counts == (0, 1, 0, 0)

    partitions, _, outer_counts, _ = evaluate(high_inner, [(64 * quadrant + 59, 1)])
    assert partitions[quadrant].outer_count == (0, 1, 0, 0)
    assert zero_flags(partitions[quadrant])
    assert outer_counts == (0, 1, 0, 0)

    for other in range(4):
        if other != quadrant:
            assert partitions[other].inner_count == (0, 0, 0, 0)
            assert zero_flags(partitions[other])


def test_wrap_from_quadrant_three_to_quadrant_zero():
    inner = {(127, 0): FULL_WINDOW, (0, 0): FULL_WINDOW}
    outer = [(252, 0), (255, 0), (0, 0), (4, 0)]
    partitions, inner_counts, outer_counts, mult = evaluate(inner, outer)

    assert partitions[3].inner_count == (1, 0, 0, 0)
    assert partitions[3].edge_high == (1 << 0) | (1 << 12)
    assert partitions[3].halo_high == 1 << 0
    assert partitions[0].inner_count == (1, 0, 0, 0)
    assert partitions[0].halo_low == 1 << 12
    assert partitions[0].edge_low == 1 << 0
    assert partitions[0].outer_count == (1, 0, 0, 0)
    assert inner_counts == (2, 0, 0, 0)
    assert outer_counts == (4, 0, 0, 0)
    assert mult == (2, 0, 0, 0)


def test_boundary_chip_seen_by_both_quadrants_is_counted_once():
    inner = {(63, 3): FULL_WINDOW, (64, 3): FULL_WINDOW}
    partitions, inner_counts, outer_counts, mult = evaluate(inner, [(128, 3)])
    assert partitions[1].halo_high == 1 << 3
    assert partitions[2].edge_low == 1 << 3
    assert inner_counts == (0, 0, 0, 2)
    assert outer_counts == (0, 0, 0, 1)
    assert mult == (0, 0, 0, 1)

    empty = model.PartitionResult((0,) * 4, (0,) * 4, 0, 0, 0, 0)
    flagged = model.PartitionResult((0,) * 4, (0,) * 4, 0x0001, 0x8000, 0x0001, 0x8000)
    merged = model.merge_boundaries([flagged, flagged, empty, empty])
    assert merged == [0x8001, 0x8001, 0x8000, 0x8000, 0, 0, 0x0001, 0x0001]
    assert model.class_sums([flagged, flagged, flagged, flagged])[1] == (8, 0, 0, 8)


def test_multiplicity_is_the_smaller_count_per_class():
    one_inner_many_outer = {(10, 0): code(0, 7, 3)}
    _, inner_counts, outer_counts, mult = evaluate(one_inner_many_outer, [(17, r) for r in range(4)])
    assert inner_counts == (1, 0, 0, 0)
    assert outer_counts == (1, 1, 1, 1)
    assert mult == (1, 0, 0, 0)

    many_inner_one_outer = {(10, 2): FULL_WINDOW, (11, 2): FULL_WINDOW, (12, 2): FULL_WINDOW}
    _, inner_counts, outer_counts, mult = evaluate(many_inner_one_outer, [(22, 2)])
    assert inner_counts == (0, 0, 3, 0)
    assert outer_counts == (0, 0, 1, 0)
    assert mult == (0, 0, 1, 0)

    assert model.multiplicity((5, 0, 128, 7), (3, 9, 128, 200)) == (3, 0, 128, 7)


def pairwise_counts(inner, outer, codes, window_columns):
    reach = (window_columns - 2) // 2
    matched_inner = set()
    matched_outer = set()
    for inner_chip in range(512):
        if not (inner >> inner_chip) & 1:
            continue
        phi, eta = divmod(inner_chip, 4)
        value = codes[inner_chip]
        start, width, eta_width = value & 7, (value >> 3) & 7, value >> 6
        for outer_chip in range(1024):
            if not (outer >> outer_chip) & 1:
                continue
            outer_phi, outer_eta = divmod(outer_chip, 4)
            column = (outer_phi - 2 * phi + reach) % 256
            if column < start or column >= window_columns:
                continue
            if width != 7 and column > start + width:
                continue
            if abs(outer_eta - eta) > eta_width:
                continue
            matched_inner.add(inner_chip)
            matched_outer.add(outer_chip)
    inner_counts = tuple(sum(1 for c in matched_inner if c % 4 == ring) for ring in range(4))
    outer_counts = tuple(sum(1 for c in matched_outer if c % 4 == ring) for ring in range(4))
    return inner_counts, outer_counts


@pytest.mark.parametrize("window_columns", [6, 8, 9, 10])
def test_partitions_and_merge_agree_with_pairwise_matching(window_columns):
    rng = random.Random(700 + window_columns)
    for _ in range(6):
        codes = [rng.randrange(256) for _ in range(512)]
        density = rng.uniform(0.02, 0.3)
        inner = sum(1 << c for c in range(512) if rng.random() < density)
        outer = sum(1 << c for c in range(1024) if rng.random() < density)
        beats = model.chips_to_beats(inner, outer)
        _, inner_counts, outer_counts, _ = model.evaluate_sample(beats, codes, window_columns)
        assert (inner_counts, outer_counts) == pairwise_counts(inner, outer, codes, window_columns)


# beats

def test_beat_layout():
    beats = beats_of([(17, 2)], [(75, 0)])
    assert beats[1] == 1 << 6
    assert beats[2] == 1 << (64 + 44)
    assert all(beat == 0 for number, beat in enumerate(beats) if number not in (1, 2))

    beats = beats_of([], [(255, 0)])
    assert beats[7] == 1 << 188
    assert model.quadrant_view(0, beats) == (0, 1 << 12)
    assert model.quadrant_view(3, beats) == (0, 1 << 268)

    beats = beats_of([(32, 1)], [(64, 3)])
    assert model.quadrant_view(0, beats) == (0, 1 << 275)
    assert model.quadrant_view(1, beats) == (1 << 1, 1 << 19)


# triggers

def test_threshold_bounds_are_inclusive():
    registers = model.TriggerRegisters(ENABLE | 0xF, 5, 9, 0)
    assert [model.is_candidate(registers, total) for total in (4, 5, 9, 10)] == [False, True, True, False]
    assert model.is_candidate(model.TriggerRegisters(ENABLE, 7, 7, 0), 7)
    assert not model.is_candidate(model.TriggerRegisters(ENABLE, 8, 7, 0), 7)
    assert not model.is_candidate(model.TriggerRegisters(0xF, 0, 1023, 0), 7)
    assert model.is_candidate(model.TriggerRegisters(ENABLE, 512, 1023, 0), 512)
    assert model.trigger_sum((1, 2, 3, 4), 0b0101) == 4
    assert model.trigger_sum((128, 128, 128, 128), 0xF) == 512


def fire_pattern(prescale, candidates):
    unit = model.TriggerUnit(model.TriggerRegisters(ENABLE | 0x1, 1, 1, prescale))
    return [unit.decide(1 if wanted else 0)[1] for wanted in candidates]


def test_prescaler_pattern():
    assert fire_pattern(0, [True] * 5) == [True] * 5
    assert fire_pattern(1, [True] * 6) == [False, True] * 3
    assert fire_pattern(3, [True] * 8) == [False, False, False, True] * 2
    assert fire_pattern(1, [True, False, False, True, True, False, True]) == [
        False, False, False, True, False, False, True]

    unit = model.TriggerUnit(model.TriggerRegisters(ENABLE | 0x1, 1, 1, 3))
    assert [unit.decide(1)[1] for _ in range(3)] == [False] * 3
    unit.write("low", 1)
    assert unit.decide(1) == (True, True)
    assert [unit.decide(1)[1] for _ in range(2)] == [False] * 2
    unit.write("prescale", 3)
    assert [unit.decide(1)[1] for _ in range(4)] == [False, False, False, True]
    assert [unit.decide(1)[1] for _ in range(2)] == [False] * 2
    unit.write("config", ENABLE | 0x1)
    assert [unit.decide(1)[1] for _ in range(4)] == [False, False, False, True]


def test_prescaler_state_carries_across_samples():
    beats = beats_of([(10, 0)], [(17, 0)])
    codes = codes_of({(10, 0): FULL_WINDOW})
    map_sets = [codes] + [[code(7, 0, 0)] * 512] * 15
    triggers = [model.TriggerRegisters(ENABLE | 0x1, 1, 1, 1)] + [model.TriggerRegisters()] * 7
    run = model.run_samples(map_sets, triggers, [beats] * 5, [0, 0, 1, 0, 0])
    assert [s.candidate for s in run.samples] == [1, 1, 0, 1, 1]
    assert [s.fire for s in run.samples] == [0, 1, 0, 0, 1]
    assert run.rates == [2, 0, 0, 0, 0, 0, 0, 0]
    assert run.prescale_counters[0] == 0


def test_rate_counter_clear_then_count():
    unit = model.TriggerUnit(model.TriggerRegisters(ENABLE | 0x1, 1, 1, 0))
    for _ in range(3):
        unit.decide(1)
    assert unit.rate == 3
    assert unit.decide(1, rate_clear=True) == (True, True)
    assert unit.rate == 1
    unit.decide(1)
    assert unit.decide(0, rate_clear=True) == (False, False)
    assert unit.rate == 0
    unit.rate = 0xFFFFFFFF
    unit.decide(1)
    assert unit.rate == 0


# map layout

def test_map_placement_formula():
    assert model.map_placement(0x2000) == (0, 0, 0, 0)
    assert model.map_placement(0x2A96) == (2, 1, 0x59, 2)
    assert model.map_placement(0x3FFF) == (7, 1, 0xFF, 3)
    assert model.map_placement(0x2000 + 0x200 * 3 + 4 * 70 + 1) == (5, 0, 0x31, 1)
    for address in (0x1FFF, 0x4000):
        with pytest.raises(ValueError):
            model.map_placement(address)

    places = set()
    for address in range(0x2000, 0x4000):
        sram, port, word, byte = model.map_placement(address)
        phi = ((address - 0x2000) >> 2) & 127
        assert sram // 2 == phi // 32
        assert port == (word >> 3) & 1
        assert word >> 4 == (address - 0x2000) >> 9
        places.add((sram, word, byte))
    assert len(places) == 8192


def test_sram_words_match_partition_code_words():
    rng = random.Random(11)
    map_sets = [[rng.randrange(256) for _ in range(512)] for _ in range(16)]
    images = model.sram_images(map_sets)
    for map_set in (0, 7, 15):
        for quadrant in range(4):
            for group in range(8):
                word = model.map_code_word(map_sets[map_set], quadrant, group)
                for k in range(4):
                    address = (map_set << 4) | ((k & 1) << 3) | group
                    assert images[2 * quadrant + (k >> 1)][address] == (word >> (32 * k)) & 0xFFFFFFFF
    assert (model.map_code_word(map_sets[2], 1, 3) >> (32 * 2 + 8 * 1)) & 0xFF == map_sets[2][4 * 46 + 1]


# vector files

def test_expected_line_packing():
    result = model.SampleResult(
        partitions=(), inner=(5, 6, 7, 8), outer=(0x9, 0xA, 0xB, 0x100), mult=(1, 2, 3, 4),
        sums=(), candidate=0xA5, fire=0x81)
    assert result.expected_line() == "a5" "81" "04030201" "08070605" "10000b00a009"
    unpacked = model.unpack_expected(result.expected_word())
    assert unpacked == dict(candidate=0xA5, fire=0x81, mult=(1, 2, 3, 4), inner=(5, 6, 7, 8),
                            outer=(0x9, 0xA, 0xB, 0x100))


@pytest.fixture(scope="module")
def fresh_cases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    generate_cases.generate(folder)
    return folder


def test_case_files_have_the_specified_formats(fresh_cases):
    folders = sorted(path for path in fresh_cases.iterdir() if path.is_dir())
    assert [path.name for path in folders] == ["codes", "probe", "sets", "short", "workload"]
    for folder in folders:
        map_lines = (folder / "map.hex").read_text().splitlines()
        assert len(map_lines) == 8192 and all(len(line) == 2 for line in map_lines)
        frame_lines = (folder / "frames.hex").read_text().splitlines()
        assert len(frame_lines) % 8 == 0 and all(len(line) == 48 for line in frame_lines)
        trigger_lines = (folder / "triggers.hex").read_text().splitlines()
        assert len(trigger_lines) == 32 and all(len(line) == 8 for line in trigger_lines)
        expected = sorted(folder.glob("expected_set*.hex"))
        assert expected
        for path in expected:
            lines = path.read_text().splitlines()
            assert len(lines) == len(frame_lines) // 8
            assert all(len(line) == 32 for line in lines)
        assert "tests/generate_cases.py" in (folder / "case.txt").read_text()


def test_probe_sample_has_one_source_per_outer_hit():
    columns = generate_cases.PROBE_COLUMNS[2]
    codes = generate_cases.probe_set(columns)
    inner, outer, probes = generate_cases.probe_sample(columns, 1, 3)
    generate_cases.check_probe(inner, outer, codes)
    assert len(probes) == 128
    beats = model.chips_to_beats(inner, outer)
    _, inner_counts, outer_counts, mult = model.evaluate_sample(beats, codes)
    assert inner_counts == outer_counts == mult == (32, 32, 32, 32)

    # ring 0 of phi 2 opens columns 7 to 9, over the probe of ring 2 of phi 5 at outer phi 9
    with pytest.raises(RuntimeError):
        generate_cases.check_probe(inner | (1 << chip(2, 0)), outer, codes)


def test_probe_case_fires_every_trigger_under_its_own_set():
    # each set's block holds its probe samples, which fire the four class triggers, then its decoys, which fire the
    # four triggers set to a multiplicity of 0
    folder = CASES / "probe"
    block = len((folder / "frames.hex").read_text().split()) // 8 // len(generate_cases.PROBE_COLUMNS)
    probes = generate_cases.PROBE_SPACING * model.RINGS
    assert block == probes + generate_cases.PROBE_SPACING * len(generate_cases.DECOY_SPLITS)
    for map_set in range(len(generate_cases.PROBE_COLUMNS)):
        lines = (folder / f"expected_set{map_set}.hex").read_text().split()
        for index, line in enumerate(lines[block * map_set:block * (map_set + 1)]):
            unpacked = model.unpack_expected(int(line, 16))
            if index < probes:
                assert unpacked["mult"] == (32, 32, 32, 32)
                assert unpacked["fire"] == 0x0F
            else:
                assert unpacked["mult"] == (0, 0, 0, 0)
                assert unpacked["fire"] == 0xF0


def test_case_files_replay_through_the_model():
    folder = CASES / "sets"
    codes = [int(line, 16) for line in (folder / "map.hex").read_text().split()]
    map_sets = [codes[512 * s:512 * (s + 1)] for s in range(16)]
    words = [int(line, 16) for line in (folder / "frames.hex").read_text().split()]
    samples = [words[8 * n:8 * n + 8] for n in range(len(words) // 8)]
    registers = [int(line, 16) for line in (folder / "triggers.hex").read_text().split()]
    triggers = [model.TriggerRegisters(*registers[4 * t:4 * t + 4]) for t in range(8)]
    for map_set in (3, 12):
        lines = (folder / f"expected_set{map_set}.hex").read_text().split()
        run = model.run_samples(map_sets, triggers, samples, map_set)
        assert [s.expected_line() for s in run.samples] == lines
        assert sum(bin(s.fire).count("1") for s in run.samples) > 0
    assert all(map_sets[3][c] != map_sets[12][c] for c in range(512))


def test_committed_cases_are_current(fresh_cases):
    committed = sorted(p.relative_to(CASES) for p in CASES.rglob("*") if p.is_file())
    fresh = sorted(p.relative_to(fresh_cases) for p in fresh_cases.rglob("*") if p.is_file())
    assert committed == fresh
    for relative in committed:
        assert filecmp.cmp(CASES / relative, fresh_cases / relative, shallow=False), str(relative)
