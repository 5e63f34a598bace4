#!/usr/bin/env python3
"""Test case generator"""

import argparse
import filecmp
import random
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path
from typing import Dict, List, Tuple

import cta_model as cta

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"

WEIGHT_SCALE = 2 * 64 ** 3
AMPLITUDE_SCALE = 128
LEAD_SAMPLES = 256
TAIL_SAMPLES = 64
# samples that pass during one 576-cycle update at four cycles a strobe
UPDATE_SAMPLES = 144

# Gaussian-integer carrier rotations, each with its norm
ROTATIONS = [((1, 0), 1), ((0, 1), 1), ((-1, 0), 1), ((0, -1), 1), ((3, 4), 5), ((-4, 3), 5),
             ((-3, -4), 5), ((4, -3), 5), ((5, 12), 13), ((-12, 5), 13), ((8, -15), 17),
             ((-15, -8), 17)]


@dataclass
class Plant:
    replica: int
    position: int
    amplitude: int
    rotation: Tuple[Tuple[int, int], int]


@dataclass
class Case:
    name: str
    norm_shift: int
    drift_shift: int
    pps_sample: int
    pps_cycles: int
    replicas: List[cta.Replica]
    window_starts: List[int]
    commands: List[List[cta.Command]]
    samples: List[int] = field(default_factory=list)
    results: List[cta.Result] = field(default_factory=list)
    truth: Dict[Tuple[int, int], int] = field(default_factory=dict)


# Signal synthesis

def round_divide(numerator: int, denominator: int) -> int:
    return (2 * numerator + denominator) // (2 * denominator)


def clip(value: int, bits: int) -> int:
    return cta.saturate(value, bits)[0]


def smooth_replica(rng: random.Random, scale: int) -> cta.Replica:
    """Return a band-limited QPSK replica: random chips through a binomial filter."""
    taps = (1, 2, 1)
    chips_i = [rng.choice((-1, 1)) for _ in range(cta.REPLICA_LENGTH + 2)]
    chips_q = [rng.choice((-1, 1)) for _ in range(cta.REPLICA_LENGTH + 2)]
    a = [scale * sum(t * chips_i[n + k] for k, t in enumerate(taps))
         for n in range(cta.REPLICA_LENGTH)]
    b = [scale * sum(t * chips_q[n + k] for k, t in enumerate(taps))
         for n in range(cta.REPLICA_LENGTH)]
    return a, b


def white_replica(rng: random.Random, level: int) -> cta.Replica:
    a = [rng.choice((-level, level)) for _ in range(cta.REPLICA_LENGTH)]
    b = [rng.choice((-level, level)) for _ in range(cta.REPLICA_LENGTH)]
    return a, b


def interpolation_weights(u: int) -> Tuple[int, int, int, int]:
    """Return Catmull-Rom weights for a fraction u/64, scaled by 2 * 64^3."""
    return (-u ** 3 + 128 * u ** 2 - 4096 * u,
            3 * u ** 3 - 320 * u ** 2 + WEIGHT_SCALE,
            -3 * u ** 3 + 256 * u ** 2 + 4096 * u,
            u ** 3 - 64 * u ** 2)


def add_plant(signal_i: List[int], signal_q: List[int], start: int, replica: cta.Replica,
              plant: Plant) -> None:
    """Add a replica delayed by plant.position (1/64 sample) to the window at start."""
    a, b = replica
    (rotate_i, rotate_q), norm = plant.rotation
    first = plant.position // 64 - 2
    for m in range(first, first + cta.REPLICA_LENGTH + 4):
        t = 64 * m - plant.position
        j, u = t // 64, t % 64
        value_i = value_q = 0
        for k, weight in zip(range(-1, 3), interpolation_weights(u)):
            if 0 <= j + k < cta.REPLICA_LENGTH:
                value_i += weight * a[j + k]
                value_q += weight * b[j + k]
        rotated_i = rotate_i * value_i - rotate_q * value_q
        rotated_q = rotate_i * value_q + rotate_q * value_i
        denominator = AMPLITUDE_SCALE * WEIGHT_SCALE * norm
        signal_i[start + m] += round_divide(plant.amplitude * rotated_i, denominator)
        signal_q[start + m] += round_divide(plant.amplitude * rotated_q, denominator)


def noise(rng: random.Random, level: int) -> int:
    return sum(rng.randint(-level, level) for _ in range(3))


def build_samples(rng: random.Random, case: Case, plants: List[List[Plant]],
                  gains: Dict[int, int], noise_level: Dict[int, int],
                  quiet: List[Tuple[int, int]] = ()) -> None:
    """Sum plants and noise into front-end words, with gain and noise level by window index.

    Index -1 sets the level outside windows. A negative gain -g draws a step from 0 to g for
    every sample. Quiet ranges of sample time get no noise.
    """
    length = case.window_starts[-1] + cta.WINDOW_LENGTH + TAIL_SAMPLES
    signal_i = [0] * length
    signal_q = [0] * length
    for start, window_plants in zip(case.window_starts, plants):
        for plant in window_plants:
            add_plant(signal_i, signal_q, start, case.replicas[plant.replica], plant)

    quiet_times = set()
    for first, last in quiet:
        quiet_times.update(range(first, last))
    default_noise = noise_level.get(-1, 0)
    default_gain = gains.get(-1, 0)
    window_of = [-1] * length
    for index, start in enumerate(case.window_starts):
        window_of[start:start + cta.WINDOW_LENGTH] = [index] * cta.WINDOW_LENGTH

    for time in range(length):
        window = window_of[time]
        level = noise_level.get(window, default_noise)
        if time not in quiet_times and level:
            signal_i[time] += noise(rng, level)
            signal_q[time] += noise(rng, level)
        gain = gains.get(window, default_gain)
        if gain < 0:
            gain = rng.randint(0, -gain)
        word = cta.fe_word(clip(signal_i[time], 12), clip(signal_q[time], 12), gain)
        case.samples.append(word)


def window_starts(count: int, period: int) -> List[int]:
    return [LEAD_SAMPLES + period * index for index in range(count)]


def window_period(commands: int) -> int:
    """Leave room for every search of a window before the next start, with 512 samples spare."""
    return max(cta.WINDOW_LENGTH, commands * UPDATE_SAMPLES + cta.SPAN + 64) + 512


# Cases

def tracked_case(name: str, seed: int, windows: int, cells_by_window: List[List[int]],
                 cell_count: int, position_range: Tuple[int, int], norm_shift: int,
                 drift_shift: int, gains: Dict[int, int], pps_after: int, pps_cycles: int,
                 over_range: Dict[Tuple[int, int], int] = None) -> Case:
    """Build a case of cells that drift slowly across windows, in command order by offset."""
    rng = random.Random(seed)
    replicas = [smooth_replica(rng, 28) for _ in range(cta.REPLICAS_PER_HALF)]
    cells = rng.sample(range(1, 255), cell_count - 2) + [0, 255]
    rng.shuffle(cells)

    # Place each cell so that no two cells with one replica fall within 64 samples. The first
    # two cells go to the start of the range, ahead of a GNSS pulse placed there.
    low, high = position_range
    placed = []
    for index in range(cell_count):
        while True:
            replica = rng.randrange(cta.REPLICAS_PER_HALF)
            position = 64 * (low + 40 * index if index < 2 else rng.randint(low, high))
            position += rng.randrange(64)
            if all(other[0] != replica or abs(other[1] - position) >= 64 * 64 for other in placed):
                break
        drift = rng.randint(-24, 24)
        lag = rng.randint(8, 40)
        amplitude = rng.randint(220, 420)
        placed.append((replica, position, drift, lag, amplitude))

    period = window_period(len(cells_by_window[0]))
    starts = window_starts(windows, period)
    case = Case(name, norm_shift, drift_shift, starts[0] + pps_after, pps_cycles, replicas,
                starts, [])
    plants = []
    for window, members in enumerate(cells_by_window):
        window_plants = []
        window_commands = []
        for member in members:
            replica, position, drift, lag, amplitude = placed[member]
            position += window * drift
            plant = Plant(replica, position, amplitude, rng.choice(ROTATIONS))
            window_plants.append(plant)
            window_commands.append(cta.Command(cells[member], replica, position // 64 - lag))
        window_commands.sort(key=lambda command: command.offset)
        plants.append(window_plants)
        case.commands.append(window_commands)

    build_samples(rng, case, plants, gains, {-1: 20, **{w: 30 for w in range(windows)}})

    # Put over-range samples inside every span of their window, so that the record's flag is
    # the same whether it covers the span, the samples written so far or the whole window.
    # Scale each one down to the stored step 7 so that it weighs like its neighbours.
    for (window, position), gain in (over_range or {}).items():
        assert all(command.offset <= position < command.offset + cta.SPAN
                   for command in case.commands[window])
        time = starts[window] + position
        i, q, old_gain = cta.split_fe_word(case.samples[time])
        shift = 7 - old_gain
        case.samples[time] = cta.fe_word(i >> shift, q >> shift, gain)
    case.truth = {(w, cells[m]): placed[m][1] + w * placed[m][2]
                  for w, members in enumerate(cells_by_window) for m in members}
    return case


def workload_case() -> Case:
    """Three windows of 24 commands with acquisitions and first and second updates."""
    windows = [list(range(0, 24)), list(range(12, 36)),
               list(range(0, 6)) + list(range(12, 18)) + list(range(24, 30)) + list(range(36, 42))]
    return tracked_case("workload", 11, 3, windows, 42, (60, 2400), 12, 8,
                        {-1: 1, 0: 1, 1: 2, 2: 1}, 150, 3)


def strobe_case() -> Case:
    """A short workload with one over-range sample inside every span of window 1."""
    windows = [list(range(0, 8)), list(range(0, 6)) + [8, 9], list(range(2, 10))]
    return tracked_case("strobe", 23, 3, windows, 10, (990, 1240), 12, 2,
                        {-1: 2, 0: 2, 1: 2, 2: 3}, 100, 1, over_range={(1, 1250): 11})


def lags_case() -> Case:
    """One window with a peak planted at every lag in turn, gain steps random per sample."""
    rng = random.Random(37)
    replicas = [smooth_replica(rng, 28) for _ in range(cta.REPLICAS_PER_HALF)]
    cells = rng.sample(range(cta.CELLS), cta.LAGS)
    starts = window_starts(1, window_period(cta.LAGS))
    plants = []
    commands = []
    for lag in range(cta.LAGS):
        position = 64 + 80 * lag
        fraction = rng.randint(-20, 20)
        plant = Plant(lag % 8, 64 * position + fraction, rng.randint(220, 420),
                      rng.choice(ROTATIONS))
        plants.append(plant)
        commands.append(cta.Command(cells[lag], lag % 8, position - lag))
    case = Case("lags", 13, 8, starts[0] + 200, 0, replicas, starts, [commands])
    build_samples(rng, case, [plants], {-1: 1, 0: -3}, {-1: 20, 0: 30})
    case.truth = {(0, cells[lag]): plants[lag].position for lag in range(cta.LAGS)}
    return case


def edge_case() -> Case:
    """Peaks at and beyond both edge lags, next to them, and a span with no signal."""
    rng = random.Random(41)
    replicas = [smooth_replica(rng, 28) for _ in range(cta.REPLICAS_PER_HALF)]
    cells = rng.sample(range(cta.CELLS), 8)
    true_lags = [0, -24, 47 * 64, 47 * 64 + 24, 64 - 10, 46 * 64 + 10, 24 * 64 + 5, None]
    starts = window_starts(2, window_period(8))
    case = Case("edge", 12, 8, starts[0] - 50, 2, replicas, starts, [[], []])
    plants = [[], []]
    quiet = []
    for window, start in enumerate(starts):
        for index, true_lag in enumerate(true_lags):
            offset = 300 + 400 * index
            if true_lag is None:
                offset = 3350
                quiet.append((start + 3300, start + 3700))
            else:
                drift = 3 * window if index in (4, 5, 6) else 0
                plants[window].append(Plant(index, 64 * offset + true_lag + drift,
                                            rng.randint(250, 350), rng.choice(ROTATIONS)))
            case.commands[window].append(cta.Command(cells[index], index, offset))
    build_samples(rng, case, plants, {-1: 1, 0: 2, 1: 2}, {-1: 20, 0: 30, 1: 30}, quiet)
    return case


def flat_case() -> Case:
    """Saturated plateaus of two and three equal magnitudes at NORM_SHIFT 0."""
    rng = random.Random(53)
    replicas = [white_replica(rng, 8) for _ in range(cta.REPLICAS_PER_HALF)]
    cells = rng.sample(range(cta.CELLS), 7)
    negative = ((-1, -1), 1)
    positive = ((1, 1), 1)
    layouts = [(19, 3, negative), (30, 3, positive), (0, 3, negative), (45, 3, negative),
               (46, 2, positive), (10, 1, negative), (24, 1, positive)]
    starts = window_starts(1, window_period(len(layouts)))
    case = Case("flat", 0, 8, starts[0] + 250, 1, replicas, starts, [[]])
    plants = []
    for index, (lag, width, rotation) in enumerate(layouts):
        offset = 300 + 500 * index
        for step in range(width):
            plants.append(Plant(index, 64 * (offset + lag + step), 2 * AMPLITUDE_SCALE, rotation))
        case.commands[0].append(cta.Command(cells[index], index, offset))
    build_samples(rng, case, [plants], {-1: 0}, {-1: 1, 0: 1})
    return case


# Expected properties

def largest_normalized(case: Case, result: cta.Result) -> int:
    window = cta.capture(case.samples, case.window_starts[result.window])
    accumulators = cta.correlate(window, case.replicas[result.command.replica],
                                 result.command.offset)
    return max(abs(cta.normalize(value, case.norm_shift)) for pair in accumulators for value in pair)


def check_properties(case: Case) -> None:
    """Stop the generator if a case does not exercise what it was built for."""
    peaks = [result.peak for result in case.results]
    records = case.results
    if case.name in ("workload", "strobe", "lags"):
        for result in records:
            truth = case.truth[(result.window, result.command.cell)]
            found = 64 * (result.command.offset + result.peak.lag) + result.peak.fraction
            assert abs(found - truth) <= 64, (case.name, result.command, found, truth)
        assert all(largest_normalized(case, result) < 32767 for result in records)
    if case.name in ("workload", "strobe"):
        assert any(result.flags.first for result in records)
        assert any(not result.flags.first for result in records)
        assert any(result.context.n == 3 for result in records)
        assert not any(result.peak.edge for result in records)
    if case.name == "workload":
        assert any(result.timing.sfn == 127 for result in records)
        assert any(result.timing.sfn == 0 for result in records)
    if case.name == "strobe":
        assert all(result.flags.over == (result.window == 1) for result in records)
        assert any(abs(result.context.x1) == (1 << 31) - 1 for result in records)
    if case.name == "lags":
        assert [peak.lag for peak in peaks] == list(range(cta.LAGS))
    if case.name == "edge":
        expected = [0, 0, 47, 47, 1, 46, 24, 0] * 2
        assert [peak.lag for peak in peaks] == expected, [peak.lag for peak in peaks]
        assert [peak.edge for peak in peaks] == [lag in (0, 47) for lag in expected]
        assert peaks[7].magnitude == 0 and peaks[15].magnitude == 0
    if case.name == "flat":
        assert [peak.lag for peak in peaks] == [19, 30, 0, 45, 46, 10, 24]
        assert [peak.fraction for peak in peaks[:5]] == [32, 32, 0, 32, 32]
        assert [peak.edge for peak in peaks] == [False, False, True, False, False, False, False]
        assert peaks[0].magnitude == 2 * 32768 ** 2 and peaks[1].magnitude == 2 * 32767 ** 2
        assert [peak.flat for peak in peaks[:5]] == [True, True, False, True, True], [peak.flat for peak in peaks]


# Case files

def hex_lines(values, digits: int) -> str:
    return "".join(f"{value:0{digits}x}\n" for value in values)


def case_files(case: Case) -> Dict[str, str]:
    commands = [command for window in case.commands for command in window]
    params = [len(case.window_starts), len(case.commands[0]), case.pps_sample, case.pps_cycles,
              case.norm_shift, case.drift_shift, len(case.samples)]
    peaks = [(result.peak.lag << 12) | (cta.wrap(result.peak.fraction, 8) << 4)
             | (int(result.peak.flat) << 1) | int(result.peak.edge) for result in case.results]
    return {
        "params.hex": hex_lines(params, 8),
        "samples.hex": hex_lines(case.samples, 7),
        "replicas.hex": hex_lines(cta.replica_half_words(case.replicas), 8),
        "windows.hex": hex_lines(case.window_starts, 11),
        "commands.hex": hex_lines((command.word() for command in commands), 6),
        "records.hex": hex_lines((result.record() for result in case.results), 16),
        "peaks.hex": hex_lines(peaks, 5),
    }


def generate(directory: Path) -> None:
    for builder in (workload_case, lags_case, flat_case, edge_case, strobe_case):
        case = builder()
        assert len({len(window) for window in case.commands}) == 1
        analyzer = cta.Analyzer(case.norm_shift, case.drift_shift)
        case.results = analyzer.run(case.samples, case.replicas, case.window_starts,
                                    case.commands, case.pps_sample, case.pps_cycles)
        check_properties(case)

        case_directory = directory / case.name
        case_directory.mkdir(parents=True, exist_ok=True)
        for name, text in case_files(case).items():
            (case_directory / name).write_text(text)
        print(f"{case.name}: {len(case.window_starts)} windows of {len(case.commands[0])} "
              f"commands, {len(case.samples)} samples")


def compare(expected: Path, actual: Path) -> List[str]:
    """Return the files that differ between two case trees, or exist in only one."""
    differences = []
    expected_files = {path.relative_to(expected) for path in expected.rglob("*.hex")}
    actual_files = {path.relative_to(actual) for path in actual.rglob("*.hex")}
    for name in sorted(expected_files ^ actual_files):
        differences.append(f"{name}: present on one side only")
    for name in sorted(expected_files & actual_files):
        if not filecmp.cmp(expected / name, actual / name, shallow=False):
            differences.append(f"{name}: contents differ")
    return differences


def main() -> int:
    parser = argparse.ArgumentParser(description="Write the reference model's test cases.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with the cases")
    parser.add_argument("--cases", type=Path, default=CASES_DIRECTORY,
                        help="case folder to write or to check")
    arguments = parser.parse_args()

    if not arguments.check:
        generate(arguments.cases)
        return 0

    if not arguments.cases.is_dir():
        print(f"check: {arguments.cases} is missing")
        return 1
    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch))
        differences = compare(arguments.cases, Path(scratch))
    for line in differences:
        print(f"check: {line}")
    if differences:
        print(f"check: FAIL, {len(differences)} files differ from {arguments.cases}")
        return 1
    print(f"check: PASS, {arguments.cases} matches the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
