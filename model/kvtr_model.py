#!/usr/bin/env python3
"""Bit-exact reference model of the Kankakee-VTR engine."""

import argparse
import sys
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

SYMBOLS = 512
RATIO_FRAC = 12
METRIC_BITS = 11
METRIC_MASK = (1 << METRIC_BITS) - 1
METRIC_SIGN = 1 << (METRIC_BITS - 1)
BM_MAX = 127
TRACK_DELAY = 12
MAX_BEATS = 256
WORDS = SYMBOLS // 8

FLAG_SHORT = 0x01
FLAG_LONG = 0x02
FLAG_MARKER = 0x04
FLAG_STRAY = 0x08
FLAG_ABANDONED = 0x10

# Coefficient table of the specification at P = 8
SPEC_TABLE_P8 = (
    (0, 64, 0, 0),
    (-2, 59, 8, -1),
    (-4, 53, 18, -3),
    (-4, 45, 27, -3),
    (-4, 36, 36, -4),
    (-3, 27, 45, -4),
    (-3, 18, 53, -4),
    (-1, 8, 59, -2),
)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_away(value):
    magnitude = (abs(value) * 2 + 1) // 2
    return magnitude if value >= 0 else -magnitude


def coefficient_table(phases):
    table = []
    for q in range(phases):
        mu = Fraction(q, phases)
        taps = (
            -mu * (mu - 1) * (mu - 2) / 6,
            (mu + 1) * (mu - 1) * (mu - 2) / 2,
            -(mu + 1) * mu * (mu - 2) / 2,
            (mu + 1) * mu * (mu - 1) / 6,
        )
        table.append(tuple(round_half_away(64 * h) for h in taps))
    return tuple(table)


@dataclass(frozen=True)
class Settings:
    """Register values of RATIO, START, LEVELS and SHIFT."""

    ratio: int
    start: int = 0
    levels: int = 0x004000C0
    shift: int = 5

    @classmethod
    def reset(cls, phases=8):
        return cls(ratio=4096 * phases)

    @classmethod
    def from_rate(cls, rate, extra, levels=(-64, 0, 64), shift=5, phases=8):
        return cls(ratio=round(rate * phases * 4096), start=extra,
                   levels=pack_levels(levels), shift=shift)

    def fields(self, phases):
        ratio = self.ratio & 0xFFFF
        start = phases + phases // 2 + (self.start & 0x1F)
        levels = tuple(to_signed(self.levels >> (8 * v), 8) for v in range(3))
        return ratio, start, levels, self.shift & 0xF

    def registers(self):
        return (self.ratio & 0xFFFFFFFF, self.start & 0xFFFFFFFF,
                self.levels & 0xFFFFFFFF, self.shift & 0xFFFFFFFF)


def pack_levels(levels):
    return sum((value & 0xFF) << (8 * v) for v, value in enumerate(levels))


class CompareError(Exception):
    pass


def modulo_less(a, b):
    return ((a - b) & METRIC_MASK) & METRIC_SIGN != 0


def select_min(values):
    """Index chosen by the all-pairs modulo compare, ties to the lowest index."""
    best = 0
    for index in range(1, len(values)):
        if modulo_less(values[index], values[best]):
            best = index
    low = values[best]
    if all(((value - low) & METRIC_MASK) < METRIC_SIGN for value in values):
        return best

    # Values spread over half the ring or more: the compare is no longer an
    # order, so apply the hardware's all-pairs rule literally.
    winners = []
    for c, value in enumerate(values):
        below = all(modulo_less(value, values[o]) for o in range(c))
        above = not any(modulo_less(values[o], value) for o in range(c + 1, len(values)))
        if below and above:
            winners.append(c)
    if len(winners) != 1:
        raise CompareError(f"modulo compare has {len(winners)} winners for {values}")
    return winners[0]


def select_best(metrics, shift, phases):
    """Best state: smallest metric, ties to the first state in window order.

    Window order starts at slot floor(P/2), runs up to slot P-1, wraps to slot 0,
    and takes bit 0 ahead of bit 1 in each slot.
    """
    order = []
    for n in range(phases):
        slot = (phases // 2 + n) % phases
        label = (slot + shift) % phases
        order += [2 * label, 2 * label + 1]
    chosen = select_min([metrics[state] for state in order])
    return order[chosen]


def metric_spread(values, best):
    low = values[best]
    return max((value - low) & METRIC_MASK for value in values)


@dataclass
class SectorResult:
    words: list
    flags: int
    bits: list
    phases: list
    shifts: list
    max_read: int
    max_spread: int
    compare_fallbacks: int = 0
    positions: list = field(default_factory=list)


class Model:
    def __init__(self, phases=8, table=None, force_zero_shift=False):
        if phases not in (6, 7, 8):
            raise ValueError("NUM_PHASES must be 6, 7 or 8")
        self.phases = phases
        self.table = table if table is not None else coefficient_table(phases)
        self.force_zero_shift = force_zero_shift

        # Predecessor state and level index of each decision
        self.predecessors = []
        for state in range(2 * phases):
            label, bit = state >> 1, state & 1
            row = []
            for c in range(6):
                t, previous_bit = c >> 1, c & 1
                previous = 2 * ((label + t - 1) % phases) + previous_bit
                row.append((previous, bit + previous_bit))
            self.predecessors.append(row)

    def interpolate(self, samples, position, length):
        base, fraction = divmod(position, self.phases)
        taps = self.table[fraction]
        total = 0
        for t in range(4):
            index = base - 1 + t
            if 0 <= index < length:
                total += taps[t] * samples[index]
        value = (total + 32) >> 6
        return max(-128, min(127, value)), base + 2

    def decode_sector(self, samples, settings, trace=None):
        """Decode one sector of kept samples (at most 4 x 256) with its settings."""
        phases = self.phases
        ratio, start, levels, shift = settings.fields(phases)
        length = len(samples)
        states = 2 * phases

        metrics = [0] * states
        shifts = []
        bests = []
        decisions = []
        max_read = -1
        max_spread = 0
        fallbacks = 0

        for k in range(SYMBOLS):
            accumulator = start * 4096 + k * ratio
            reference = accumulator >> RATIO_FRAC

            # Window shift from the best state D symbols back
            if k < TRACK_DELAY or self.force_zero_shift:
                shift_k = -(phases // 2)
            else:
                earlier = shifts[k - TRACK_DELAY]
                previous = shifts[k - 1]
                label = bests[k - TRACK_DELAY] >> 1
                slot = ((label - earlier) % phases) + earlier - previous
                if slot >= phases // 2 + 1:
                    shift_k = previous + 1
                elif slot <= phases // 2 - 2:
                    shift_k = previous - 1
                else:
                    shift_k = previous
            shifts.append(shift_k)
            window = reference + shift_k

            # Interpolation per slot, then label order
            slot_samples = []
            for j in range(phases):
                value, highest = self.interpolate(samples, window + j, length)
                slot_samples.append(value)
                max_read = max(max_read, highest)
            labelled = [slot_samples[(p - shift_k) % phases] for p in range(phases)]

            # Branch metrics bm(p, v)
            branch = []
            for p in range(phases):
                for v in range(3):
                    error = labelled[p] - levels[v]
                    branch.append(min(BM_MAX, (error * error) >> shift))

            # Add, compare, select
            updated = []
            chosen = []
            for state in range(states):
                label = state >> 1
                candidates = [(metrics[previous] + branch[3 * label + v]) & METRIC_MASK
                              for previous, v in self.predecessors[state]]
                winner = select_min(candidates)
                if any(((value - candidates[winner]) & METRIC_MASK) >= METRIC_SIGN
                       for value in candidates):
                    fallbacks += 1
                updated.append(candidates[winner])
                chosen.append(winner)
            metrics = updated
            decisions.append(chosen)

            best = select_best(metrics, shift_k, phases)
            bests.append(best)
            max_spread = max(max_spread, metric_spread(metrics, best))

            if trace is not None:
                base, fraction = divmod(window, phases)
                raw = [samples[i] if 0 <= i < length else 0 for i in range(base - 1, base + 4)]
                trace.write(" ".join([
                    f"{k:03x}", f"{reference & 0xFFFF:04x}", f"{shift_k & 0xFFFF:04x}",
                    f"{window & 0xFFFF:04x}", f"{base & 0xFFF:03x}", f"{fraction:x}",
                    " ".join(f"{value & 0xFF:02x}" for value in raw),
                    " ".join(f"{value & 0xFF:02x}" for value in labelled),
                    " ".join(f"{value:02x}" for value in branch),
                    " ".join(f"{value:03x}" for value in metrics),
                    " ".join(f"{value:x}" for value in chosen),
                    f"{best:x}",
                ]) + "\n")

        # Traceback from the best end state
        state = bests[-1]
        bits = [0] * SYMBOLS
        labels = [0] * SYMBOLS
        for k in range(SYMBOLS - 1, -1, -1):
            label, bit = state >> 1, state & 1
            bits[k] = bit
            labels[k] = label
            c = decisions[k][state]
            state = 2 * ((label + (c >> 1) - 1) % phases) + (c & 1)

        words = []
        for w in range(WORDS):
            word = 0
            for n in range(8):
                k = 8 * w + n
                word |= ((labels[k] << 1) | bits[k]) << (4 * n)
            words.append(word)

        # Offsets in 1/P sample from the reference, for the slip checks
        positions = [shifts[k] + ((labels[k] - shifts[k]) % phases) for k in range(SYMBOLS)]

        flags = FLAG_SHORT if max_read >= length else 0
        return SectorResult(words, flags, bits, labels, shifts, max_read, max_spread,
                            fallbacks, positions)


@dataclass
class InputSector:
    index: int
    settings: Settings
    flags: int = 0
    beats: list = field(default_factory=list)
    dropped: int = 0
    result: SectorResult = None


def run_engine(beats, settings_list, model):
    """Apply the sector rules to a beat stream of (first, last, data) tuples.

    Returns the input sectors in order (decoded ones carry a result) and the
    STATUS bits set by stray beats after the last sector.
    """
    sectors = []
    open_sector = None
    stray = 0
    for first, last, data in beats:
        if first:
            if open_sector is not None:
                open_sector.flags |= FLAG_MARKER | FLAG_ABANDONED
            if len(sectors) >= len(settings_list):
                raise ValueError("more sector starts than settings")
            open_sector = InputSector(len(sectors), settings_list[len(sectors)], stray)
            stray = 0
            sectors.append(open_sector)
        elif open_sector is None:
            stray = FLAG_STRAY
            continue

        if len(open_sector.beats) < MAX_BEATS:
            open_sector.beats.append(data)
        else:
            open_sector.dropped += 1

        if last:
            if open_sector.dropped:
                open_sector.flags |= FLAG_LONG
            samples = []
            for word in open_sector.beats:
                samples.extend(to_signed(word >> (8 * n), 8) for n in range(4))
            open_sector.result = model.decode_sector(samples, open_sector.settings)
            open_sector.flags |= open_sector.result.flags
            open_sector = None

    if open_sector is not None:
        raise ValueError("beat stream ends inside a sector")
    return sectors, stray


# Case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def load_case(folder):
    folder = Path(folder)
    beats = [((value >> 33) & 1, (value >> 32) & 1, value & 0xFFFFFFFF)
             for value in read_hex(folder / "beats.hex")]
    registers = read_hex(folder / "settings.hex")
    settings = [Settings(*registers[i:i + 4]) for i in range(0, len(registers), 4)]
    return beats, settings


def check_case(folder, model):
    """Decode a case folder and compare it with its expected files."""
    folder = Path(folder)
    beats, settings = load_case(folder)
    sectors, _ = run_engine(beats, settings, model)
    words = [w for sector in sectors if sector.result for w in sector.result.words]
    flags = [sector.flags for sector in sectors]
    counts = [len(beats), len(sectors), sum(1 for sector in sectors if sector.result)]
    problems = []
    if words != read_hex(folder / "expect.hex"):
        problems.append("expect.hex differs")
    if flags != read_hex(folder / "flags.hex"):
        problems.append("flags.hex differs")
    if counts != read_hex(folder / "counts.hex"):
        problems.append("counts.hex differs")
    default_path = folder / "expect_default.hex"
    if default_path.exists():
        default_settings = [Settings.reset(model.phases)] * len(settings)
        default_sectors, _ = run_engine(beats, default_settings, model)
        default_words = [w for sector in default_sectors if sector.result
                         for w in sector.result.words]
        if default_words != read_hex(default_path):
            problems.append("expect_default.hex differs")
    return sectors, problems


# Self-test

def clean_sector(model, rate, extra, seed):
    import channel

    settings = Settings.from_rate(rate, extra, phases=model.phases)
    bits = channel.random_bits(seed)
    start = model.phases + model.phases // 2 + extra
    offset = start / model.phases
    samples = channel.render(bits, rate, offset, 4 * 160, noise=0.0, seed=seed)
    result = model.decode_sector(samples, settings)
    return result, bits[channel.PREAMBLE:channel.PREAMBLE + SYMBOLS]


def selftest(table_override, case_root, case_phases=8):
    failures = []

    def check(name, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'} {name}" + (f": {detail}" if detail else ""))
        if not passed:
            failures.append(name)

    table = [list(row) for row in coefficient_table(8)]
    for q, t, value in table_override:
        table[q][t] = value
    table = tuple(tuple(row) for row in table)
    mismatches = [(q, t) for q in range(8) for t in range(4) if table[q][t] != SPEC_TABLE_P8[q][t]]
    check("coefficient table at P = 8", not mismatches,
          f"differs at (q, t) {mismatches}" if mismatches else "")

    for phases in (6, 7, 8):
        model = Model(phases, table if phases == 8 else None)
        for rate in (1.0, 1.2):
            result, bits = clean_sector(model, rate, 5, seed=11)
            errors = sum(a != b for a, b in zip(result.bits, bits))
            check(f"clean sector at P = {phases}, R = {rate}", errors == 0 and result.flags == 0,
                  f"{errors} bit errors, flags {result.flags:#x}")

    model = Model(case_phases, table if case_phases == 8 else None)
    folders = sorted(path for path in Path(case_root).glob("*") if (path / "beats.hex").exists())
    check("case folders present", bool(folders), str(case_root))
    spread = 0
    for folder in folders:
        try:
            sectors, problems = check_case(folder, model)
        except CompareError as error:
            check(f"case {folder.name}", False, str(error))
            continue
        decoded = [sector.result for sector in sectors if sector.result]
        case_spread = max(result.max_spread for result in decoded) if decoded else 0
        fallbacks = sum(result.compare_fallbacks for result in decoded)
        spread = max(spread, case_spread)
        check(f"case {folder.name} matches its files", not problems, ", ".join(problems))
        check(f"case {folder.name} modulo compare exact", case_spread < 1024 and fallbacks == 0,
              f"spread {case_spread}, candidate sets over half the ring {fallbacks}")
    print(f"largest path-metric spread {spread}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    test = commands.add_parser("selftest", help="check the model against known facts")
    test.add_argument("--coefficient", nargs=3, type=int, action="append", default=[],
                      metavar=("Q", "T", "VALUE"), help="replace one coefficient of the P = 8 table")
    test.add_argument("--cases", default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    test.add_argument("--phases", type=int, default=6, help="P of the case folders")

    trace = commands.add_parser("trace", help="write the per-symbol trace of one sector")
    trace.add_argument("case", help="case folder")
    trace.add_argument("sector", type=int, help="input sector number")
    trace.add_argument("output", help="trace file to write")
    trace.add_argument("--phases", type=int, default=6)

    verify = commands.add_parser("check", help="decode case folders and compare with their files")
    verify.add_argument("cases", nargs="+")
    verify.add_argument("--phases", type=int, default=6)

    args = parser.parse_args()

    if args.command == "selftest":
        return selftest(args.coefficient, args.cases, args.phases)

    if args.command == "trace":
        model = Model(args.phases)
        beats, settings = load_case(args.case)
        sectors, _ = run_engine(beats, settings, model)
        sector = sectors[args.sector]
        if sector.result is None:
            print(f"sector {args.sector} was abandoned and has no decode", file=sys.stderr)
            return 1
        samples = []
        for word in sector.beats:
            samples.extend(to_signed(word >> (8 * n), 8) for n in range(4))
        names = (["k", "r", "s", "B", "N", "C"] + [f"x{i - 1:+d}" for i in range(5)]
                 + [f"y{p}" for p in range(model.phases)]
                 + [f"bm{p}{v}" for p in range(model.phases) for v in range(3)]
                 + [f"M{i}" for i in range(2 * model.phases)]
                 + [f"d{i}" for i in range(2 * model.phases)] + ["best"])
        with open(args.output, "w") as handle:
            handle.write("# " + " ".join(names) + "\n")
            model.decode_sector(samples, sector.settings, trace=handle)
        return 0

    model = Model(args.phases)
    status = 0
    for folder in args.cases:
        _, problems = check_case(folder, model)
        print(f"{'PASS' if not problems else 'FAIL'} {folder} {', '.join(problems)}")
        status |= bool(problems)
    return status


if __name__ == "__main__":
    sys.exit(main())
