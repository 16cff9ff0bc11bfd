#!/usr/bin/env python3
# ======================================================================
# make_tile_cases.py : tile test vectors from the reference model
# ======================================================================

import argparse
import os
import random
import sys

from ptc_model import (ENABLE_ENTRY, ENTRIES, TILE_SAMPLES, PtcTile, PtcTop, TileInputs,
                       coefficients, complex_product, pack_tile_inputs, pack_tile_outputs, rhe,
                       rotation_entry, sat, tile_input_widths, TILE_OUTPUT_WIDTHS, unpack_tile_inputs)
from loop_gains import APPLY_CALL, RESET_CYCLES, chosen_fields
from stimulus import make_stream

RESET_ROWS = 3
RESEND_ENTRIES = ENTRIES + 1

INPUT_LAYOUT = ("{tile_id[2:0], rst_n, cfg_we, cfg_apply, cfg_addr[5:0], cfg_data[23:0], "
                "win_valid, win_data[%d:0], coef[%d:0], phasor[31:0]}")
OUTPUT_LAYOUT = "{out_valid, out_data[63:0], grad_valid, grad[45:0]}"


# ----------------------------------------------------------------------
# Pin sequences
# ----------------------------------------------------------------------

class Case:
    def __init__(self, name, text, tile_id, ntaps):
        self.name = name
        self.text = text
        self.tile_id = tile_id
        self.ntaps = ntaps
        self.rows = []

    def add(self, **pins):
        pins.setdefault("win", ((0, 0),) * (self.ntaps + 3))
        pins.setdefault("coef", (0,) * self.ntaps)
        self.rows.append(TileInputs(tile_id=self.tile_id, **pins))

    def reset_and_resend(self, rotations, enable, data, length=RESET_ROWS):
        """rst_n low for length rows, then entry j in the first high row plus
        j and the apply 33 rows on. The register file sends the apply later,
        with its vector, which the tile cannot tell apart."""
        for _ in range(length):
            self.add(rst_n=0, **data())
        for entry in range(RESEND_ENTRIES):
            self.add(cfg_we=1, cfg_addr=entry, cfg_data=entry_data(rotations, enable, entry), **data())
        self.add(cfg_apply=1, **data())

    def write(self, entry, value, data, apply=0):
        self.add(cfg_we=1, cfg_addr=entry, cfg_data=value, cfg_apply=apply, **data())


def entry_data(rotations, enable, entry):
    if entry == ENABLE_ENTRY:
        return enable
    return rotation_entry(rotations[entry])


def random_rotations(rng, choices=None):
    if choices:
        return tuple((rng.choice(choices), rng.choice(choices)) for _ in range(ENTRIES))
    return tuple((rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(ENTRIES))


def random_data(rng, ntaps, gap_fraction, sample=None, coef=None, phasor=None):
    sample = sample or (lambda: rng.randint(-128, 127))
    coef = coef or (lambda: rng.randint(-512, 511))
    phasor = phasor or (lambda: rng.randint(-32768, 32767))

    def data():
        return dict(win_valid=int(rng.random() >= gap_fraction),
                    win=tuple((sample(), sample()) for _ in range(ntaps + 3)),
                    coef=tuple(coef() for _ in range(ntaps)),
                    phasor=(phasor(), phasor()))
    return data


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

def top_stream_case(ntaps, tile_id=5, cycles=1000):
    """Windows, coefficients and weighted phasors that tile_id sees in the
    top model at 40 MHz with 20% gaps, after the weight has converged."""
    fields = chosen_fields()
    skip = APPLY_CALL + 600
    stream = make_stream(skip + cycles + 40, seed=7, gap_fraction=0.2)
    captured = []
    top = PtcTop(ntaps)

    def probe(cycle, index, pins, outputs):
        if index == tile_id and cycle >= skip:
            captured.append((pins, outputs))
    top.tile_probe = probe
    for cycle, (valid, word) in enumerate(zip(stream.valid, stream.words)):
        if cycle == APPLY_CALL:
            top.apply(fields)
        top.step(valid, word, 0 if cycle < RESET_CYCLES else 1)

    feed = iter(captured)

    def data():
        pins = next(feed)[0]
        return dict(win_valid=pins.win_valid, win=pins.win, coef=pins.coef, phasor=pins.phasor)

    case = Case("stream", "windows, coefficients and phasors of tile %d in the top model, "
                "40 MHz tone with data and 20%% gaps" % tile_id, tile_id, ntaps)
    rotations = fields.rotations
    case.reset_and_resend(rotations, 1, data)
    while len(case.rows) < cycles:
        case.add(**data())
    return case, captured


def random_case(ntaps, rng):
    case = Case("random", "random windows, coefficients, phasors and rotations with 30% gaps", 3, ntaps)
    data = random_data(rng, ntaps, 0.3, coef=lambda: rng.randint(-300, 300),
                       phasor=lambda: rng.randint(-4000, 4000))
    case.reset_and_resend(random_rotations(rng), 1, data)

    # one window alone, so that its output and gradient are the first to rise
    for valid in [0] * 8 + [1] + [0] * 8:
        case.add(**dict(data(), win_valid=valid))
    while len(case.rows) < 800:
        case.add(**data())
    return case


def config_case(ntaps, rng):
    case = Case("config", "rotation and enable writes with applies in mid-run", 6, ntaps)
    data = random_data(rng, ntaps, 0.1)
    rotations = random_rotations(rng)
    case.reset_and_resend(rotations, 1, data)
    for _ in range(40):
        case.add(**data())

    # own entries, other tiles' entries, then one apply
    own = range(4 * case.tile_id, 4 * case.tile_id + 4)
    for entry in list(own) + [0, 5, 31, 4 * ((case.tile_id + 1) % 8) + 2]:
        case.write(entry, rotation_entry((rng.randint(-2048, 2047), rng.randint(-2048, 2047))), data)
        case.add(**data())
    for _ in range(3):
        case.add(**data())
    case.add(cfg_apply=1, **data())

    # an apply on every row for a while, writes between them
    for index in range(24):
        entry = own[index % 4]
        value = rotation_entry((rng.randint(-2048, 2047), rng.randint(-2048, 2047)))
        case.write(entry, value, data, apply=index % 2)
        case.add(cfg_apply=1, **data())

    # a write and an apply on one row take the old shadow value
    case.write(own[1], rotation_entry((-2048, 2047)), data, apply=1)
    for _ in range(8):
        case.add(**data())
    case.add(cfg_apply=1, **data())

    # apply with nothing written, then random traffic on the bus
    for _ in range(10):
        case.add(**data())
    case.add(cfg_apply=1, **data())
    while len(case.rows) < 600:
        roll = rng.random()
        if roll < 0.08:
            case.write(rng.randrange(ENTRIES), rng.getrandbits(24), data)
        elif roll < 0.11:
            case.add(cfg_apply=1, **data())
        else:
            case.add(**data())
    return case


def enable_case(ntaps, rng):
    case = Case("enable", "enable off and on around steady traffic", 1, ntaps)
    data = random_data(rng, ntaps, 0.05)
    case.reset_and_resend(random_rotations(rng), 0, data)
    schedule = ((60, 1), (50, 0), (3, 1), (2, 0), (1, 1), (40, 0), (80, 1), (1, 0))
    for rows, enable in schedule:
        for _ in range(rows):
            case.add(**data())
        case.write(ENABLE_ENTRY, enable | (rng.getrandbits(23) << 1), data)
        case.add(cfg_apply=1, **data())
    while len(case.rows) < 400:
        case.add(**data())
    return case


def extreme_case(ntaps, rng):
    case = Case("extreme", "full-scale and tie values for saturation and rounding", 7, ntaps)
    samples = (-128, 127, 0, 1, -1, 3, -3, 64, -64)
    coefs = (-512, 511, 256, -256, 128, -128, 0, 1, -1)
    phasors = (-32768, 32767, 0, 1, -1, 3, -3, 512, -512, 16384)
    rotation_values = (-2048, 2047, 512, -512, 1024, -1024, 0, 1, -1)

    def pick(values):
        return lambda: rng.choice(values) if rng.random() < 0.85 else rng.randint(values[0], values[1])
    data = random_data(rng, ntaps, 0.15, pick(samples), pick(coefs), pick(phasors))
    rotations = random_rotations(rng, rotation_values)
    case.reset_and_resend(rotations, 1, data)
    while len(case.rows) < 500:
        if rng.random() < 0.02:
            rotations = random_rotations(rng, rotation_values)
            for offset in range(4):
                entry = 4 * case.tile_id + offset
                case.write(entry, rotation_entry(rotations[entry]), data)
            case.add(cfg_apply=1, **data())
        case.add(**data())
    return case


def reset_case(ntaps, rng):
    case = Case("reset", "core reset in mid-traffic, then the resend", 2, ntaps)
    data = random_data(rng, ntaps, 0.1)
    case.reset_and_resend(random_rotations(rng), 1, data)
    for length in (4, 6, 4):
        for _ in range(rng.randint(30, 60)):
            case.add(**data())
        # a pending shadow write that the reset must clear
        case.write(4 * case.tile_id, rotation_entry((100, -100)), data)
        case.add(**data())
        case.reset_and_resend(random_rotations(rng), 1, data, length)
    while len(case.rows) < 500:
        case.add(**data())
    return case


def address_case(ntaps, rng):
    case = Case("address", "enable entry, entries 33 to 63 and idle bus values at tile 0", 0, ntaps)
    data = random_data(rng, ntaps, 0.1, coef=lambda: rng.randint(-200, 200),
                       phasor=lambda: rng.randint(-6000, 6000))
    case.reset_and_resend(random_rotations(rng), 1, data, length=4)
    for _ in range(20):
        case.add(**data())

    # Entries 32 to 35 match tile 0 in cfg_addr[4:0], and every entry above
    # the enable carries the opposite enable bit, so a decode that takes any
    # of them shows as a changed rotation or enable after the apply.
    for enable in (1, 0, 1):
        for entry in range(ENABLE_ENTRY, 64):
            bit = enable if entry == ENABLE_ENTRY else 1 - enable
            case.write(entry, (rng.getrandbits(23) << 1) | bit, data)
        case.add(cfg_apply=1, **data())
        for _ in range(30):
            case.add(**data())

    # every address on the bus with cfg_we low, then an apply
    for entry in range(64):
        value = rng.getrandbits(24) & ~1
        case.add(cfg_addr=entry, cfg_data=value, **data())
    case.add(cfg_apply=1, **data())
    for _ in range(30):
        case.add(**data())
    return case


def entry_zero_case(ntaps, rng):
    case = Case("entry_zero", "writes to entry 0 with bit 0 opposite to the enable", 0, ntaps)
    data = random_data(rng, ntaps, 0.1, coef=lambda: rng.randint(-200, 200),
                       phasor=lambda: rng.randint(-6000, 6000))
    case.reset_and_resend(random_rotations(rng), 1, data, length=4)
    for _ in range(20):
        case.add(**data())

    # enabled, entry 0 with bit 0 clear
    rotation = (rng.randrange(-2048, 2048, 2), rng.randint(-2048, 2047))
    case.write(0, rotation_entry(rotation), data)
    case.add(cfg_apply=1, **data())
    for _ in range(30):
        case.add(**data())

    # disabled, entry 0 with bit 0 set
    case.write(ENABLE_ENTRY, 0, data)
    case.add(cfg_apply=1, **data())
    for _ in range(10):
        case.add(**data())
    rotation = (rng.randrange(-2047, 2048, 2), rng.randint(-2048, 2047))
    case.write(0, rotation_entry(rotation), data)
    case.add(cfg_apply=1, **data())
    for _ in range(30):
        case.add(**data())

    # a write of entry 0 and an apply on one row, enabled again
    case.write(ENABLE_ENTRY, 1, data)
    case.add(cfg_apply=1, **data())
    for _ in range(10):
        case.add(**data())
    case.write(0, rotation_entry((-1024, 1023)), data, apply=1)
    for _ in range(10):
        case.add(**data())
    case.add(cfg_apply=1, **data())
    for _ in range(30):
        case.add(**data())
    return case


def partial_resend_case(ntaps, rng):
    case = Case("partial_resend", "core resets followed by only some entries and an apply", 5, ntaps)
    data = random_data(rng, ntaps, 0.1, coef=lambda: rng.randint(-200, 200),
                       phasor=lambda: rng.randint(-6000, 6000))
    own = [4 * case.tile_id + offset for offset in range(TILE_SAMPLES)]
    case.reset_and_resend(random_rotations(rng), 1, data, length=4)

    # Every round first loads nonzero rotations and the enable, so that an
    # entry left out after the reset differs from its reset value of 0.
    rounds = [[own[1], own[2], own[3], ENABLE_ENTRY], [own[0], own[2], own[3], ENABLE_ENTRY],
              [own[0], own[1], own[3], ENABLE_ENTRY], [own[0], own[1], own[2], ENABLE_ENTRY],
              [ENABLE_ENTRY], own, [own[2], 3, 27, ENABLE_ENTRY, own[0]]]
    for entries in rounds:
        for entry in own:
            rotation = tuple(rng.choice((-1, 1)) * rng.randint(256, 2047) for _ in range(2))
            case.write(entry, rotation_entry(rotation), data)
        case.write(ENABLE_ENTRY, 1, data)
        case.add(cfg_apply=1, **data())
        for _ in range(20):
            case.add(**data())

        for _ in range(4):
            case.add(rst_n=0, **data())
        for entry in entries:
            if entry == ENABLE_ENTRY:
                case.write(entry, 1, data)
            else:
                rotation = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
                case.write(entry, rotation_entry(rotation), data)
        case.add(cfg_apply=1, **data())
        for _ in range(30):
            case.add(**data())
    return case


def reset_pulse_case(ntaps, rng):
    case = Case("reset_pulse", "one-cycle core reset pulses in mid-traffic", 3, ntaps)
    data = random_data(rng, ntaps, 0.0, coef=lambda: rng.randint(-200, 200),
                       phasor=lambda: rng.randint(-6000, 6000))
    case.reset_and_resend(random_rotations(rng), 1, data, length=4)

    # pulse in steady traffic, then the tile must stay off with no apply
    for _ in range(20):
        case.add(**data())
    case.add(rst_n=0, **data())
    for _ in range(20):
        case.add(**data())
    case.reset_and_resend(random_rotations(rng), 1, data, length=1)

    # a lone window in each pipeline stage at the pulse
    for stage in range(8):
        for valid in [0] * 8 + [1] + [0] * stage:
            case.add(**dict(data(), win_valid=valid))
        case.reset_and_resend(random_rotations(rng), 1, data, length=1)

    # a write and an apply on the pulse row, then on the row after it
    for _ in range(20):
        case.add(**data())
    case.write(ENABLE_ENTRY, 1, data)
    case.add(rst_n=0, cfg_we=1, cfg_addr=ENABLE_ENTRY, cfg_data=1, cfg_apply=1, **data())
    case.write(ENABLE_ENTRY, 1, data, apply=1)
    for _ in range(10):
        case.add(**data())
    case.add(rst_n=0, **data())
    case.write(ENABLE_ENTRY, 1, data)
    case.add(cfg_apply=1, **data())
    for _ in range(30):
        case.add(**data())

    # two pulses one row apart
    case.add(rst_n=0, **data())
    case.add(**data())
    case.reset_and_resend(random_rotations(rng), 1, data, length=1)
    for _ in range(20):
        case.add(**data())
    return case


def tone_tie_row(rng, ntaps, rotations, sample, part, odd):
    """Pins of one window whose tone product for (sample, part) ends in
    exactly one half, with the integer part odd or even, and whose output
    changes when that tie is rounded the other way. Every output of the
    window sits on a rounding boundary, so a tone one off anywhere can show."""
    target = 512 + 1024 * odd
    rot_re, rot_im = rotations[sample]
    while True:
        # the tie, solved modulo 2048 for the phasor part with an odd factor
        free = rng.randint(-6000, 6000)
        if part == 0:
            solve_re = rot_re & 1
            odd_factor, other = (rot_re, -rot_im) if solve_re else (-rot_im, rot_re)
        else:
            solve_re = rot_im & 1
            odd_factor, other = (rot_im, rot_re) if solve_re else (rot_re, rot_im)
        if not odd_factor & 1:
            raise ValueError("rotation %r has no odd part" % (rotations[sample],))
        solved = (target - other * free) * pow(odd_factor, -1, 2048) % 2048
        solved += 2048 * rng.randint(-3, 2)
        phasor = (solved, free) if solve_re else (free, solved)
        tones = [complex_product(phasor, rotation) for rotation in rotations]
        if tones[sample][part] & 2047 != target:
            raise ValueError("tone product %d is not the tie asked for" % tones[sample][part])

        # From the last output down, the window sample on an odd tap 0 sets
        # Y - T to 128 modulo 256. The row is kept when the integer part of the
        # tie's output has the parity that the tie flips.
        coef = coefficients(rng.randint(-512, 511), ntaps)
        if not coef[0] & 1:
            continue
        inverse = pow(coef[0], -1, 256)
        win = [[rng.randint(-128, 127), rng.randint(-128, 127)] for _ in range(ntaps + 3)]
        wholes = {}
        for k in reversed(range(TILE_SAMPLES)):
            for c in range(2):
                rest = sum(coef[i] * win[k + i][c] for i in range(1, ntaps)) - rhe(tones[k][c], 10)
                value = (128 - rest) * inverse % 256
                value -= 256 if value > 127 else 0
                win[k][c] = value
                wholes[(k, c)] = (coef[0] * value + rest - 128) >> 8
        if max(abs(whole) for whole in wholes.values()) <= 100 and (wholes[(sample, part)] & 1) != odd:
            return dict(win_valid=1, win=tuple(tuple(pair) for pair in win), coef=coef, phasor=phasor)


def tone_ties_case(ntaps, rng):
    case = Case("tone_ties", "tone products ending in exactly one half at every sample", 4, ntaps)
    data = random_data(rng, ntaps, 0.2, coef=lambda: rng.randint(-200, 200),
                       phasor=lambda: rng.randint(-6000, 6000))
    own = range(4 * case.tile_id, 4 * case.tile_id + TILE_SAMPLES)

    # Every rotation has exactly one odd part, so the tie can be solved for
    # both in the table and in its bitwise complement. The second half runs
    # on the complement, so every rotation bit is seen at 0 and at 1.
    rotations = []
    for _ in range(ENTRIES):
        odd_part, even_part = rng.randint(-2048, 2047) | 1, rng.randint(-2048, 2047) & ~1
        rotations.append((odd_part, even_part) if rng.random() < 0.5 else (even_part, odd_part))
    case.reset_and_resend(rotations, 1, data, length=4)

    for table in (rotations, [(-1 - re, -1 - im) for re, im in rotations]):
        if table is not rotations:
            for entry in own:
                case.write(entry, rotation_entry(table[entry]), data)
            case.add(cfg_apply=1, **data())
        for _ in range(4):
            case.add(**data())
        for _ in range(4):
            for sample in range(TILE_SAMPLES):
                for part in range(2):
                    for odd in range(2):
                        case.add(**tone_tie_row(rng, ntaps, [table[entry] for entry in own],
                                                sample, part, odd))
                        if rng.random() < 0.2:
                            case.add(**dict(data(), win_valid=0))
    for _ in range(10):
        case.add(**data())
    return case


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def simulate(case):
    tile = PtcTile(case.ntaps)
    return [tile.step(pins) for pins in case.rows]


def tie_and_saturation_counts(case, outputs):
    """Counts over the vectors that reach the output register valid."""
    ties = saturations = 0
    for row, out in enumerate(outputs):
        if row < 4 or not out.out_valid:
            continue
        for value in out.out:
            saturations += sum(1 for part in value if part in (-128, 127))
    tile = PtcTile(case.ntaps)
    for row, pins in enumerate(case.rows):
        tile.step(pins)
        held = tile.pins
        if not (held.win_valid and tile.enable and tile.rst_q):
            continue
        for k, rotation in enumerate(tile.rotations):
            for part in complex_product(held.phasor, rotation):
                ties += (part & 1023) == 512
            for lane in range(2):
                total = sum(c * held.win[k + i][lane] for i, c in enumerate(held.coef))
                tone = rhe(complex_product(held.phasor, rotation)[lane], 10)
                ties += ((total - tone) & 255) == 128
    return ties, saturations


def decisive_tone_ties(case):
    """Tone ties per (sample, part, integer parity) whose output changes when
    the tie is rounded the other way."""
    counts = {}
    tile = PtcTile(case.ntaps)
    for pins in case.rows:
        tile.step(pins)
        held = tile.pins
        if not (held.win_valid and tile.enable and tile.rst_q):
            continue
        for k, rotation in enumerate(tile.rotations):
            product = complex_product(held.phasor, rotation)
            for part in range(2):
                if product[part] & 1023 != 512:
                    continue
                odd = (product[part] >> 10) & 1
                other = rhe(product[part], 10) + (-1 if odd else 1)
                total = sum(c * held.win[k + i][part] for i, c in enumerate(held.coef))
                if sat(rhe(total - rhe(product[part], 10), 8), 8) != sat(rhe(total - other, 8), 8):
                    counts[(k, part, odd)] = counts.get((k, part, odd), 0) + 1
    return counts


def write_case(case, outputs, directory):
    input_digits = (sum(tile_input_widths(case.ntaps)) + 3) // 4
    output_digits = (sum(TILE_OUTPUT_WIDTHS) + 3) // 4
    header = ["// generated by model/make_tile_cases.py, do not edit",
              "// NTAPS %d, case %s: %s" % (case.ntaps, case.name, case.text)]
    with open(os.path.join(directory, "tile_%s_in.hex" % case.name), "w") as stream:
        stream.write("\n".join(header) + "\n")
        stream.write("// " + INPUT_LAYOUT % (16 * (case.ntaps + 3) - 1, 10 * case.ntaps - 1) + "\n")
        for pins in case.rows:
            stream.write("%0*x\n" % (input_digits, pack_tile_inputs(pins, case.ntaps)))
    with open(os.path.join(directory, "tile_%s_out.hex" % case.name), "w") as stream:
        stream.write("\n".join(header) + "\n")
        stream.write("// " + OUTPUT_LAYOUT + ", row 0 follows the unknown start\n")
        for out in outputs:
            stream.write("%0*x\n" % (output_digits, pack_tile_outputs(out)))


def main():
    parser = argparse.ArgumentParser(description="Write tile vectors tile_<case>_in.hex and _out.hex.")
    parser.add_argument("--ntaps", type=int, default=3, choices=(3, 4, 5))
    parser.add_argument("--outdir", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "..", "tests", "cases"))
    args = parser.parse_args()
    os.makedirs(args.outdir, exist_ok=True)
    rng = random.Random(2024)
    ntaps = args.ntaps

    stream_case, captured = top_stream_case(ntaps)
    cases = [stream_case, random_case(ntaps, rng), config_case(ntaps, rng), enable_case(ntaps, rng),
             extreme_case(ntaps, rng), reset_case(ntaps, rng)]

    # Later cases draw from generators of their own, so a change to one case
    # leaves the rows of every other case as they are.
    for seed, make in enumerate((address_case, entry_zero_case, partial_resend_case,
                                 reset_pulse_case, tone_ties_case)):
        cases.append(make(ntaps, random.Random(3000 + seed)))

    failed = False
    for case in cases:
        outputs = simulate(case)

        # the packed rows must read back as the pins they came from
        for pins in case.rows[:50]:
            if unpack_tile_inputs(pack_tile_inputs(pins, ntaps), ntaps) != pins:
                print("round trip of the input packing failed in case %s" % case.name)
                failed = True
                break

        # once configured alike, the lone tile repeats the top's own tile
        if case is stream_case:
            start = RESET_ROWS + RESEND_ENTRIES + 1 + 8
            mismatches = sum(1 for row in range(start, len(outputs))
                             if outputs[row] != captured[row][1])
            if mismatches:
                print("case stream differs from the top model's tile in %d rows" % mismatches)
                failed = True

        ties, saturations = tie_and_saturation_counts(case, outputs)
        valid_out = sum(out.out_valid for out in outputs)
        print("tile_%-15s rows %5d  out valid %5d  grad valid %5d  ties %5d  saturated %5d"
              % (case.name, len(case.rows), valid_out, sum(out.grad_valid for out in outputs),
                 ties, saturations))

        # every sample, part and parity must hold a tie that decides an output
        if case.name == "tone_ties":
            counts = decisive_tone_ties(case)
            missing = [key for key in ((k, part, odd) for k in range(TILE_SAMPLES)
                                       for part in range(2) for odd in range(2))
                       if not counts.get(key)]
            print("tile_%-15s decisive tone ties %d, fewest %d per sample, part and parity"
                  % (case.name, sum(counts.values()), min(counts.values(), default=0)))
            if missing:
                print("case tone_ties has no decisive tie for %s" % missing)
                failed = True
        write_case(case, outputs, args.outdir)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
