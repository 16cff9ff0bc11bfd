#!/usr/bin/env python3
# ======================================================================
# make_top_cases.py : top-level testbench cases from the model
# ======================================================================
"""Write the cases of the top-level testbench tb/ptc_tb.sv from the
bit-exact model. Each run NAME reads two files in $readmemh form, both
opening with a comment that names this generator.

tests/cases/top_NAME.hex holds one line for every clk rising edge of the
run, edge 0 first. Edge 0 is the first clk edge of the simulation, and aclk
rises at every even edge. A line is one 1032-bit word written as
S_<din>_E_<dout>:

  S       4 bits    101 marker in [3:1], din_valid in [0]
  <din>   512 bits  din sampled at this edge
  E       4 bits    [1] dout is checked at this edge, [0] dout_valid
  <dout>  512 bits  dout as launched at this edge

tests/cases/top_NAME_schedule.hex holds one 144-bit entry a line, written
as EEEEEEEE_OO_MM_S_R_AAA_WWW_DDDDDDDD_XXXXXXXX:

  E  edge     clk edge of the entry (an aclk edge for AXI handshakes)
  O  op       entry kind, below
  M  mode     WRITE: [1:0] order (0 together, 1 address first, 2 data
              first), [7:4] lead of the first channel in aclk cycles;
              WRITE and READ: [3] issued in the first cycle after the
              preceding reset ends; RESET: [0] rst_n, [1] s_axi_aresetn;
              COMMIT: [0] probe after the apply edge instead of before
  S  strobes  WSTRB
  R  resp     expected BRESP or RRESP
  A  address  byte address
  W  wait     WRITE and READ: aclk cycles that BREADY or RREADY is held
              low after VALID; RESET: rst_n length in clk cycles;
              LATENCY and LOOP: span in edges
  D  data     write data; RESET: [15:0] signed offset of the first
              s_axi_aresetn low sample from E; COMMIT: [0] running ENABLE
              before; LATENCY: D; THROUGHPUT: last edge plus one; LOOP:
              first edge of the second pass; SETTLED: tolerance per part
  X  expect   read data; RESET: [7:0] s_axi_aresetn length in aclk
              cycles; COMMIT: [0] ENABLE after; SETTLED: least |re|+|im|

  op 01 CASE (first entry, D = number of edges, X = 50544301)
  op 10 WRITE, handshake edge E (the later channel)
  op 11 READ, AR handshake edge E
  op 12 COMMIT, write of 1 to COMMIT at E and a STATUS read at E+4 or E+6
  op 20 RESET, first low sample at E
  op 30 LATENCY, block latency from the first valid vector after E
  op 31 THROUGHPUT, valid vectors per clock from the first valid output
  op 32 LOOP, tracker loop latency from passes starting at E and D
  op 33 SETTLED, last two WEIGHT reads
  op 00 END

RESET, LATENCY, THROUGHPUT and LOOP entries wait for their own edges
beside the others. An access issued after a reset waits for that reset to
end. The other entries run in order, each after the one before has
finished, and two with the same edge run side by side.
"""

import argparse
import math
import sys
from pathlib import Path

import numpy as np

import ptc_model as model

# ----------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------

CTRL      = 0x000
COMMIT    = 0x004
DELAY     = 0x008
STEP      = 0x00C
LOOP_GAIN = 0x010
TAU_GAIN  = 0x014
LMS_STEP  = 0x018
WEIGHT    = 0x01C
INTEGRAL  = 0x020
STATUS    = 0x024
ROT       = 0x100

OKAY   = 0
SLVERR = 2

# address: (reset value, writable bits)
WRITABLE = {
    CTRL:      (0x0, 0x7),
    DELAY:     (13, 0x7F),
    STEP:      (0x0, 0xFFFFFF),
    LOOP_GAIN: (0x1F1F, 0x1F1F),
    TAU_GAIN:  (0x0, 0xFFFF),
    LMS_STEP:  (15, 0xF),
}
for entry in range(model.ENTRIES):
    WRITABLE[ROT + 4 * entry] = (0x0000_0400, 0x0FFF_0FFF)
READ_ONLY = (WEIGHT, INTEGRAL, STATUS)

# ----------------------------------------------------------------------
# Contract timing
# ----------------------------------------------------------------------

COMMIT_APPLY   = 4
RESEND_AFTER_X = 2
RESEND_AFTER_Y = 1
RESEND_STROBE  = 33
RESEND_APPLY   = 35
FIRST_CHECKED  = 2

# ----------------------------------------------------------------------
# Schedule entries
# ----------------------------------------------------------------------

OP_END        = 0x00
OP_CASE       = 0x01
OP_WRITE      = 0x10
OP_READ       = 0x11
OP_COMMIT     = 0x12
OP_RESET      = 0x20
OP_LATENCY    = 0x30
OP_THROUGHPUT = 0x31
OP_LOOP       = 0x32
OP_SETTLED    = 0x33

CASE_MAGIC    = 0x5054_4301
AFTER_RESET   = 0x08

# Room for one AXI access: handshake, response within two aclk cycles, and
# the next valid set up in the cycle after.
ACCESS_EDGES  = 8


def next_aclk_edge_after(edge):
    return edge + 2 if edge % 2 == 0 else edge + 1


def aclk_edge_from(edge):
    return edge if edge % 2 == 0 else edge + 1


def ready_fall_edge(first_low):
    """The register file sees rst_n through two registers, so its ready
    signals fall at the second aclk edge after the first low sample."""
    return next_aclk_edge_after(next_aclk_edge_after(first_low))


def strobe_mask(strobes):
    return sum(0xFF << (8 * lane) for lane in range(4) if strobes >> lane & 1)


class Entry:
    def __init__(self, edge, op, mode=0, strobes=0, resp=0, address=0, wait=0, data=0, expect=0):
        self.edge = edge
        self.op = op
        self.mode = mode
        self.strobes = strobes
        self.resp = resp
        self.address = address
        self.wait = wait
        self.data = data
        self.expect = expect

    def line(self):
        return "%08x_%02x_%02x_%x_%x_%03x_%03x_%08x_%08x" % (
            self.edge, self.op, self.mode, self.strobes, self.resp, self.address,
            self.wait, self.data & 0xFFFF_FFFF, self.expect & 0xFFFF_FFFF)


# ----------------------------------------------------------------------
# Register file
# ----------------------------------------------------------------------

class RegisterFile:
    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {address: value for address, (value, _) in WRITABLE.items()}
        self.waiting_until = -1

    def write(self, address, data, strobes):
        """Returns (resp, commit)."""
        if address == COMMIT:
            return OKAY, bool(data & strobe_mask(strobes) & 1)
        if address not in WRITABLE:
            return SLVERR, False
        mask = strobe_mask(strobes)
        value = ((self.values[address] & ~mask) | (data & mask)) & WRITABLE[address][1]
        if address == DELAY and value % 2 == 0:
            return SLVERR, False
        self.values[address] = value
        return OKAY, False

    def read(self, address, top, edge):
        if address in WRITABLE:
            return self.values[address], OKAY
        if address == COMMIT:
            return 0, OKAY
        if address == WEIGHT:
            return ((top.weight[1] & 0xFFFF) << 16) | (top.weight[0] & 0xFFFF), OKAY
        if address == INTEGRAL:
            return top.integral & 0xFFFF_FFFF, OKAY
        if address == STATUS:
            waiting = int(edge <= self.waiting_until)
            return (waiting << 1) | top.fields.enable, OKAY
        return 0, SLVERR

    def fields(self):
        ctrl = self.values[CTRL]
        gains = self.values[LOOP_GAIN]
        rotations = []
        for entry in range(model.ENTRIES):
            value = self.values[ROT + 4 * entry]
            rotations.append((model.sign_extend(value, 12), model.sign_extend(value >> 16, 12)))
        return model.Fields(
            enable=ctrl & 1, track_en=ctrl >> 1 & 1, lms_en=ctrl >> 2 & 1,
            delay=self.values[DELAY], step=self.values[STEP],
            kp=gains & 0x1F, ki=gains >> 8 & 0x1F,
            tau_gain=model.sign_extend(self.values[TAU_GAIN], 16),
            lms_step=self.values[LMS_STEP], rotations=tuple(rotations))


# ----------------------------------------------------------------------
# Tone configuration and stimulus
# ----------------------------------------------------------------------

# The inverse phase step of a 24-sample tone at 50 MHz would be about 9200,
# which leaves tau saturated on the test signal's data. This value keeps tau
# within its range, so that every change of the detector reaches the output.
TAU_GAIN_TEST = 40


def tone_step(frequency_hz):
    return round(frequency_hz / model.SAMPLE_RATE_HZ * (1 << 24))


def tone_registers(frequency_hz, kp=11, ki=18, lms_step=10, ctrl=0x7, delay=13, tau_gain=TAU_GAIN_TEST):
    step = tone_step(frequency_hz)
    omega = 2 * math.pi * step / (1 << 24)
    values = {
        CTRL: ctrl, DELAY: delay, STEP: step, LOOP_GAIN: (ki << 8) | kp,
        TAU_GAIN: tau_gain & 0xFFFF, LMS_STEP: lms_step,
    }
    for entry in range(model.ENTRIES):
        re = round(1024 * math.cos(omega * entry))
        im = round(1024 * math.sin(omega * entry))
        values[ROT + 4 * entry] = ((im & 0xFFF) << 16) | (re & 0xFFF)
    return values


class Signal:
    """Band-limited random data plus a pilot tone, sampled with optional
    sinusoidal timing jitter. Sample n of the stream is sample n % 32 of the
    vector at edge n // 32."""

    def __init__(self, rng, data_rms=8.0, components=12):
        self.rng = rng
        self.frequencies = rng.uniform(0.02, 0.45, components) * rng.choice((-1, 1), components)
        self.phases = rng.uniform(0, 2 * math.pi, components)
        self.amplitude = data_rms / math.sqrt(components)

    def vectors(self, first_edge, count, frequency_hz, amplitude, phase=0.0,
                jitter_samples=0.0, jitter_hz=0.0):
        n = np.arange(32 * first_edge, 32 * (first_edge + count), dtype=np.float64)
        t = n + jitter_samples * np.sin(2 * math.pi * jitter_hz / model.SAMPLE_RATE_HZ * n)
        omega = 2 * math.pi * tone_step(frequency_hz) / (1 << 24)
        x = amplitude * np.exp(1j * (omega * t + phase))
        for frequency, start in zip(self.frequencies, self.phases):
            x = x + self.amplitude * np.exp(1j * (2 * math.pi * frequency * t + start))
        x = x + self.rng.normal(0, 1.0, len(n)) + 1j * self.rng.normal(0, 1.0, len(n))
        re = np.clip(np.rint(x.real), -128, 127).astype(int)
        im = np.clip(np.rint(x.imag), -128, 127).astype(int)
        words = []
        for vector in range(count):
            base = 32 * vector
            words.append(model.pack_samples(
                [(int(re[base + k]), int(im[base + k])) for k in range(32)]))
        return words


# ----------------------------------------------------------------------
# Case plan and simulation
# ----------------------------------------------------------------------

class Case:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.stimulus = {}
        self.entries = []
        self.cursor = 0
        self.shadow = RegisterFile()
        self.release = None

    # timeline

    def advance(self, edge):
        self.cursor = max(self.cursor, edge)

    def slot(self, lead=0):
        return aclk_edge_from(self.cursor + 1 + 2 * lead)

    def stream(self, first_edge, words, valid=None):
        for index, word in enumerate(words):
            self.stimulus[first_edge + index] = (1 if valid is None else valid[index], word)
        return first_edge + len(words)

    # AXI

    def free(self, edge, lead=0):
        if edge < self.slot(lead):
            raise RuntimeError("%s: access at %d overlaps the one before" % (self.name, edge))
        return edge

    def write(self, address, data, strobes=0xF, order=0, lead=0, hold=0, edge=None, paired=False):
        if edge is None:
            edge = self.slot(lead if order else 0)
        elif not paired:
            self.free(edge, lead if order else 0)
        resp, _ = self.shadow.write(address, data, strobes)
        self.entries.append(Entry(edge, OP_WRITE, mode=(lead << 4) | order, strobes=strobes,
                                  resp=resp, address=address, wait=hold, data=data))
        self.advance(edge + ACCESS_EDGES + 2 * hold - 1)
        return edge

    def read(self, address, hold=0, edge=None):
        if edge is None:
            edge = self.slot()
        else:
            self.free(edge)
        self.entries.append(Entry(edge, OP_READ, address=address, wait=hold))
        self.advance(edge + ACCESS_EDGES + 2 * hold - 1)
        return edge

    def read_write(self, address, data, strobes=0xF):
        """A read and a write of one register with handshakes at one edge."""
        edge = self.slot()
        self.read(address, edge=edge)
        self.write(address, data, strobes, edge=edge, paired=True)
        return edge

    def program(self, values):
        for address in sorted(values):
            if self.shadow.values.get(address) != values[address]:
                self.write(address, values[address])

    def commit(self, after=False, enable_before=0):
        edge = self.slot()
        enable_after = self.shadow.values[CTRL] & 1
        self.entries.append(Entry(edge, OP_COMMIT, mode=int(after), strobes=0xF,
                                  data=enable_before, expect=enable_after))
        self.advance(edge + COMMIT_APPLY + (2 if after else 0) + ACCESS_EDGES - 1)
        return edge

    # resets

    def reset(self, edge, core_cycles=0, axi_cycles=0, axi_offset=0):
        """Both resets may be given. Returns (release edge, first access edge)."""
        core = core_cycles > 0
        axi = axi_cycles > 0
        core_release = edge + core_cycles
        axi_first = edge + axi_offset
        axi_release = axi_first + 2 * axi_cycles
        if axi and axi_first % 2:
            raise ValueError("s_axi_aresetn must start on an aclk edge")
        resend = max(core_release + RESEND_AFTER_X if core else -1,
                     axi_release + RESEND_AFTER_Y if axi else -1)
        release = max(core_release if core else -1, axi_release if axi else -1)
        ready = next_aclk_edge_after(resend + RESEND_STROBE)
        if axi:
            self.shadow.reset()
        self.entries.append(Entry(edge, OP_RESET, mode=int(core) | int(axi) << 1,
                                  wait=core_cycles, data=axi_offset & 0xFFFF,
                                  expect=axi_cycles))
        self.release = (release, ready + 2)
        self.advance(ready + 2)
        return release, ready + 2

    def access_after_reset(self, address, data=None, strobes=0xF):
        edge = self.release[1]
        if data is None:
            self.entries.append(Entry(edge, OP_READ, mode=AFTER_RESET, address=address))
        else:
            resp, _ = self.shadow.write(address, data, strobes)
            self.entries.append(Entry(edge, OP_WRITE, mode=AFTER_RESET, strobes=strobes,
                                      resp=resp, address=address, data=data))
        self.advance(edge + ACCESS_EDGES - 1)

    def readback(self, addresses):
        for address in addresses:
            self.read(address)

    # measurements

    def latency(self, edge, span, delay):
        self.entries.append(Entry(edge, OP_LATENCY, wait=span, data=delay))

    def throughput(self, edge, until):
        self.entries.append(Entry(edge, OP_THROUGHPUT, data=until))

    def loop(self, first_pass, second_pass, span):
        self.entries.append(Entry(first_pass, OP_LOOP, wait=span, data=second_pass))

    def settled(self, tolerance, least):
        self.entries.append(Entry(self.cursor, OP_SETTLED, data=tolerance, expect=least))

    # simulation

    def simulate(self, length, watch=None):
        """Run the model over every edge and fill in the expected values.
        watch(edge, top), when given, is called after every edge."""
        self.length = length
        top = model.PtcTop(ntaps=3)
        registers = RegisterFile()
        applies = {}
        core_low = set()
        axi_low = set()
        resends = []
        accesses = {}
        for entry in self.entries:
            if entry.op in (OP_WRITE, OP_READ, OP_COMMIT):
                accesses.setdefault(entry.edge, []).append(entry)
            if entry.op == OP_RESET:
                core = entry.mode & 1
                axi = entry.mode >> 1 & 1
                core_release = entry.edge + entry.wait
                axi_first = entry.edge + model.sign_extend(entry.data, 16)
                axi_release = axi_first + 2 * entry.expect
                if core:
                    core_low.update(range(entry.edge, core_release))
                if axi:
                    axi_low.update(range(axi_first, axi_release, 2))
                resends.append(max(core_release + RESEND_AFTER_X if core else -1,
                                   axi_release + RESEND_AFTER_Y if axi else -1))
        for entry in self.entries:
            if entry.op == OP_COMMIT:
                read_edge = entry.edge + COMMIT_APPLY + (2 if entry.mode & 1 else 0)
                accesses.setdefault(read_edge, []).append(("probe", entry))

        self.expected = []
        self.weights = []
        resend_fields = {}
        for edge in range(length):
            # reads see the state held before this edge, then writes land
            for entry in accesses.get(edge, []):
                if isinstance(entry, tuple):
                    value, _ = registers.read(STATUS, top, edge)
                    probe = entry[1]
                    wanted = probe.expect if probe.mode & 1 else probe.data
                    if value != (wanted if probe.mode & 1 else 2 | wanted):
                        raise RuntimeError("%s: STATUS probe at %d reads %d" % (self.name, edge, value))
                elif entry.op == OP_READ:
                    entry.expect, entry.resp = registers.read(entry.address, top, edge)
                    if entry.address == WEIGHT:
                        self.weights.append((edge, model.sign_extend(entry.expect, 16),
                                             model.sign_extend(entry.expect >> 16, 16)))
            for entry in accesses.get(edge, []):
                if isinstance(entry, tuple) or entry.op == OP_READ:
                    continue
                address, data = (COMMIT, 1) if entry.op == OP_COMMIT else (entry.address, entry.data)
                resp, commit = registers.write(address, data, entry.strobes)
                if entry.op == OP_WRITE and resp != entry.resp:
                    raise RuntimeError("%s: planned and simulated BRESP differ at %d" % (self.name, edge))
                if commit:
                    applies[edge + COMMIT_APPLY] = registers.fields()
                    registers.waiting_until = edge + COMMIT_APPLY
            if edge in axi_low:
                registers.reset()
            for resend in resends:
                if edge == resend:
                    resend_fields[resend + RESEND_APPLY] = registers.fields()
            if edge in resend_fields:
                applies[edge] = resend_fields[edge]
            if edge in applies:
                top.apply(applies[edge])

            valid, word = self.stimulus.get(edge, (0, 0))
            dout_valid, dout = top.step(valid, word, 0 if edge in core_low else 1)
            self.expected.append((dout_valid, dout))
            if watch is not None:
                watch(edge, top)

    # output

    def files(self, folder, command):
        header = [
            "// generated by model/make_top_cases.py (%s); do not edit" % command,
            "// case %s: %s" % (self.name, self.description),
        ]
        rows = []
        for edge in range(self.length):
            valid, word = self.stimulus.get(edge, (0, 0))
            dout_valid, dout = self.expected[edge]
            checked = int(edge >= FIRST_CHECKED)
            rows.append("%x_%0128x_%x_%0128x" % (0xA | valid, word, (checked << 1) | dout_valid, dout))
        entries = [Entry(0, OP_CASE, data=self.length, expect=CASE_MAGIC)]
        entries += sorted(self.entries, key=lambda entry: entry.edge) + [Entry(0, OP_END)]
        stream = folder / ("top_%s.hex" % self.name)
        schedule = folder / ("top_%s_schedule.hex" % self.name)
        stream.write_text("\n".join(header + rows) + "\n")
        schedule.write_text("\n".join(header + [entry.line() for entry in entries]) + "\n")
        return stream.stat().st_size + schedule.stat().st_size


# ----------------------------------------------------------------------
# Checks on the expected data
# ----------------------------------------------------------------------

def output_tiles_nonzero(case, edge):
    dout_valid, dout = case.expected[edge]
    return dout_valid and all(dout >> (64 * tile) & (2**64 - 1) for tile in range(model.TILES))


def first_valid_output(case, edge):
    for index in range(edge, case.length):
        if case.expected[index][0]:
            return index
    raise RuntimeError("%s: no valid output after edge %d" % (case.name, edge))


def require(condition, text):
    if not condition:
        raise RuntimeError(text)


def check_latency(case, first_vector, delay):
    output = first_valid_output(case, first_vector)
    require(output - first_vector == delay + 8,
            "%s: model latency %d at D = %d" % (case.name, output - first_vector, delay))
    require(output_tiles_nonzero(case, output),
            "%s: a tile's first output is zero, so its latency cannot be seen" % case.name)


def check_settled(case, reads, tolerance, least):
    require(len(reads) == 2, "%s: settling needs two WEIGHT reads" % case.name)
    (_, re0, im0), (_, re1, im1) = reads
    require(abs(re1 - re0) <= tolerance and abs(im1 - im0) <= tolerance
            and abs(re1) + abs(im1) >= least,
            "%s: weight %d %d after %d %d does not settle" % (case.name, re1, im1, re0, im0))


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

SETUP_RESET = 8
READBACK = (CTRL, DELAY, STEP, LOOP_GAIN, TAU_GAIN, LMS_STEP, ROT, ROT + 4 * 31, STATUS)


def power_up(case):
    case.reset(0, core_cycles=SETUP_RESET, axi_cycles=SETUP_RESET // 2)


def workload(rng):
    case = Case("workload", "sustained traffic at 40 MHz, tracking and LMS on")
    signal = Signal(rng)
    power_up(case)
    case.program(tone_registers(40e6))
    commit = case.commit(enable_before=0)

    first = commit + COMMIT_APPLY + 8
    count = 2000
    end = case.stream(first, signal.vectors(first, count, 40e6, 24))
    case.latency(first - 2, 64, 13)
    case.throughput(first, end)
    for edge in range(first + 400, end, 400):
        case.read(WEIGHT, edge=aclk_edge_from(edge))
    case.read(INTEGRAL)
    case.simulate(end + 24)
    check_latency(case, first, 13)
    return case


def loop(rng):
    case = Case("loop", "D = 1, one vector perturbed at the tracker taps in a second pass")
    signal = Signal(rng)
    power_up(case)
    registers = tone_registers(50e6, ctrl=0x3, delay=1)
    case.program(registers)
    case.commit(enable_before=0)

    # Both passes start the same number of edges after an rst_n pulse, so the
    # NCO, pointers and pipelines start each pass from one state.
    span = 96
    offset = 48
    perturbed = 24
    words = signal.vectors(0, span - 40, 50e6, 24)
    changed = list(words)
    samples = list(model.unpack_samples(words[perturbed], 32))
    for index in (0, model.TAP_B):
        re, im = samples[index]
        samples[index] = (max(-128, min(127, re + 70)), max(-128, min(127, im - 70)))
    changed[perturbed] = model.pack_samples(samples)

    starts = []
    for pass_words in (words, changed):
        edge = aclk_edge_from(case.cursor + 4)
        case.reset(edge, core_cycles=4)
        start = edge + offset
        case.stream(start, pass_words)
        starts.append(start)
        case.advance(start + span)
    case.latency(starts[0] - 2, 32, 1)
    case.loop(starts[0], starts[1], span)
    case.simulate(starts[1] + span + 8)
    check_latency(case, starts[0], 1)

    differ = [n for n in range(span) if case.expected[starts[0] + n] != case.expected[starts[1] + n]]
    require(differ[:3] == [perturbed + 9, perturbed + 20, perturbed + 27],
            "loop: outputs differ at %r" % differ[:6])
    return case


def gaps(rng):
    case = Case("gaps", "D = 127, rst_n in traffic, din_valid gaps from the first cycle after")
    signal = Signal(rng)
    power_up(case)
    case.program(tone_registers(50e6, delay=127))
    commit = case.commit(enable_before=0)

    first = commit + COMMIT_APPLY + 4
    fill = 200
    case.stream(first, signal.vectors(first, fill, 50e6, 24))
    case.latency(first - 2, 160, 127)
    edge = first + fill - 60
    release, _ = case.reset(edge, core_cycles=4)
    case.access_after_reset(DELAY)
    count = 520
    valid = [int(rng.random() < 0.7) for _ in range(count)]
    valid[:8] = [1] * 8
    end = case.stream(edge, signal.vectors(edge, count, 50e6, 24), valid)
    case.readback((CTRL, DELAY))
    case.read(WEIGHT, edge=aclk_edge_from(end - 30))
    case.simulate(end + 140)
    check_latency(case, first, 127)

    # Until the resend's apply the tiles are off. The few windows already read
    # at the reset value D = 13 then come out, and after them nothing written
    # before the reset may come out valid.
    apply = release + RESEND_AFTER_X + RESEND_APPLY
    for index in list(range(release, apply)) + list(range(apply + 16, release + 127 + 8)):
        require(not case.expected[index][0], "gaps: valid output at %d" % index)
    return case


def axi(rng):
    case = Case("axi", "AXI4-Lite orderings, strobes, errors and back-pressure in traffic")
    signal = Signal(rng)
    power_up(case)
    case.program(tone_registers(30e6, delay=15))
    commit = case.commit(enable_before=0)
    first = commit + COMMIT_APPLY + 4

    case.write(STEP, 0x0012_3456, order=1, lead=1)
    case.read(STEP)
    case.write(STEP, 0x0065_4321, order=1, lead=3)
    case.read(STEP)
    case.write(TAU_GAIN, 0x0000_1111, order=2, lead=1)
    case.read(TAU_GAIN)
    case.write(TAU_GAIN, 0x0000_2222, order=2, lead=2)
    case.read(TAU_GAIN)
    case.read_write(STEP, 0x00AB_CDEF)
    case.read(STEP)
    case.read_write(ROT + 4 * 7, 0x0123_0456)
    case.read(ROT + 4 * 7)

    case.write(STEP, 0xAABB_CCDD, strobes=0x5)
    case.read(STEP)
    case.write(ROT + 4 * 9, 0x0FFF_0ABC, strobes=0xC)
    case.read(ROT + 4 * 9)
    case.write(ROT + 4 * 9, 0x0000_0F80, strobes=0x2)
    case.read(ROT + 4 * 9)
    case.write(LOOP_GAIN, 0xFFFF_FFFF, strobes=0x1)
    case.read(LOOP_GAIN)

    for address in (0x028, 0x0FC, 0x180, 0xFFC):
        case.write(address, 0xFFFF_FFFF)
        case.read(address)
    for address in READ_ONLY:
        case.write(address, 0x1234_5678)
        case.read(address)
    case.read(COMMIT)

    case.write(DELAY, 14)
    case.read(DELAY)
    case.write(DELAY, 0)
    case.read(DELAY)
    case.write(DELAY, 0x10, strobes=0x1)
    case.read(DELAY)
    case.write(DELAY, 0x100, strobes=0x2)
    case.read(DELAY)
    case.write(DELAY, 0x8)
    case.read(DELAY)
    case.write(DELAY, 0x81)
    case.read(DELAY)

    case.write(CTRL, 0x5, hold=3)
    case.read(CTRL, hold=4)
    case.write(ROT + 4 * 31, 0x0000_0400, hold=1)
    case.read(ROT + 4 * 31, hold=1)

    # the refused delays must not have reached the running DELAY
    case.program(tone_registers(30e6, delay=15))
    commit = case.commit(after=True, enable_before=1)
    end = commit + 120
    case.stream(first, signal.vectors(first, end - first, 30e6, 24))
    case.simulate(end + 8)
    return case


def retune(rng):
    case = Case("retune", "30 MHz to 50 MHz by shadow writes and one commit, in traffic")
    signal = Signal(rng)
    power_up(case)
    case.program(tone_registers(30e6))
    commit = case.commit(enable_before=0)
    first = commit + COMMIT_APPLY + 4
    case.advance(first + 120)

    case.program(tone_registers(50e6))
    switch = case.commit(after=True, enable_before=1)
    case.advance(switch + 300)
    case.read(WEIGHT)
    case.read(WEIGHT)

    registers = tone_registers(50e6)
    registers[CTRL] = 0x0
    case.program(registers)
    stop = case.commit(after=True, enable_before=1)
    end = stop + 60

    case.stream(first, signal.vectors(first, switch - first, 30e6, 24))
    case.stream(switch, signal.vectors(switch, end - switch, 50e6, 24))
    case.simulate(end + 24)
    require(not case.expected[end + 20][0], "retune: output still valid after ENABLE was cleared")
    return case


def reset_core(rng):
    case = Case("reset_core", "rst_n alone at its minimum length in each cycle of a commit")
    signal = Signal(rng)
    power_up(case)
    case.program(tone_registers(30e6))
    commit = case.commit(enable_before=0)
    first = commit + COMMIT_APPLY + 4

    # a plain commit write, since a STATUS probe would fall into the reset
    for offset, step in zip((1, 2, 3, 4), (0.95, 1.05, 0.9, 1.1)):
        case.write(STEP, tone_step(30e6 * step))
        commit = case.write(COMMIT, 1)
        case.reset(commit + offset, core_cycles=4)
        case.access_after_reset(ROT + 4 * (offset + 10), 0x0010_03F0 + offset)
        case.readback((CTRL, STEP, ROT + 4 * (offset + 10), WEIGHT, INTEGRAL))
        case.advance(case.cursor + 40)
    end = case.cursor + 40
    case.stream(first, signal.vectors(first, end - first, 30e6, 24))
    case.simulate(end + 24)
    return case


def reset_axi(rng):
    case = Case("reset_axi", "s_axi_aresetn alone at its minimum length in traffic")
    signal = Signal(rng)
    power_up(case)
    registers = tone_registers(30e6)
    case.program(registers)
    commit = case.commit(enable_before=0)
    first = commit + COMMIT_APPLY + 4

    for number, offset in enumerate((2, 4, 40)):
        case.write(STEP, tone_step(30e6 * (1 + 0.05 * (number + 1))))
        commit = case.write(COMMIT, 1)
        case.reset(commit + offset, axi_cycles=2)
        if number == 1:
            case.access_after_reset(STATUS)
        else:
            case.access_after_reset(CTRL, 0x3)
        case.readback(READBACK)
        case.advance(case.cursor + 30)
        case.program({address: registers[address] for address in (CTRL, STEP, LOOP_GAIN, TAU_GAIN, LMS_STEP)})
        case.commit(after=True, enable_before=0)
        case.advance(case.cursor + 40)
    end = case.cursor + 40
    case.stream(first, signal.vectors(first, end - first, 30e6, 24))
    case.simulate(end + 24)
    return case


def reset_both(rng):
    case = Case("reset_both", "both resets together at their minimum lengths in traffic")
    signal = Signal(rng)
    power_up(case)
    registers = tone_registers(50e6)
    case.program(registers)
    commit = case.commit(enable_before=0)
    first = commit + COMMIT_APPLY + 4

    # released together, s_axi_aresetn last, rst_n last, rst_n from an odd edge
    shapes = ((4, 2, 0), (4, 3, 0), (6, 2, 0), (4, 2, 1))
    for core_cycles, axi_cycles, core_late in shapes:
        edge = aclk_edge_from(case.cursor + 20)
        case.reset(edge + core_late, core_cycles=core_cycles, axi_cycles=axi_cycles,
                   axi_offset=-core_late)
        case.access_after_reset(LMS_STEP, 0xB)
        case.readback((CTRL, LMS_STEP, STEP))
        case.program({address: registers[address] for address in (CTRL, STEP, LOOP_GAIN, TAU_GAIN)})
        case.commit(after=True, enable_before=0)
        case.advance(case.cursor + 30)
    end = case.cursor + 30
    case.stream(first, signal.vectors(first, end - first, 50e6, 24))
    case.simulate(end + 24)
    return case


# KP probe: STEP is a multiple of 512, so the NCO phase moves by whole table
# bins. With A at 0 (running STEP 0 until the apply) and both taps on P(0),
# the detector is 1024 * (-100 - 95), which rounds to 0 at the reset KP of 31
# and to -1 or less at any other KP.
KP_PROBE_STEP  = 512 * 29
KP_PROBE_TAP_A = (0, -100)
KP_PROBE_TAP_B = (0, -95)
KP_PROBE_GAP   = 12


# Rounding ties of the weight step. The rotation constants are unit vectors,
# so the regenerated tone stays below half an LSB, every output equals its
# window sample and S is known from din alone. One trim sample of each vector
# is then searched to put V_re or V_im exactly on, just below or just above
# a rounding tie of dw, where every low bit of the rotation and the gradient
# sum decides the result.
TIE_SHIFTS   = (0, 4)
TIE_VECTORS  = 48
TIE_OFFSETS  = (0, -1, 1, -8, 8, 0, -4, 4, -2, 2, 0, -6, 6, -3, 3, 0, -7, 7, -5, 5)
TIE_TRIM     = 9
TIE_UNITS    = ((1, 0), (0, 1), (-1, 0), (0, -1))
TIE_STEP_HZ  = 70e6
TIE_DATA     = 64


def tie_window(word, history):
    """Outputs 0 to 31 of a vector: window samples 1 to 32 at tau = 0."""
    return [history] + list(model.unpack_samples(word, 32))[:31]


def gradient_sum(outputs, rotations):
    total_re = sum(o[0] * r[0] + o[1] * r[1] for o, r in zip(outputs, rotations))
    total_im = sum(o[1] * r[0] - o[0] * r[1] for o, r in zip(outputs, rotations))
    return total_re, total_im


def rotated_sum(total, phasor):
    return (total[0] * phasor[0] + total[1] * phasor[1],
            total[1] * phasor[0] - total[0] * phasor[1])


def tie_vector(rng, history, rotations, phasor, shift, part, offset, weight):
    """A vector whose V part lies offset LSBs from a tie of rhe(V, shift).
    Among the trim values that hit, the one that steers w towards 0 wins."""
    half = 1 << (shift - 1)
    grid = np.arange(-128, 128)
    trim_re, trim_im = np.meshgrid(grid, grid, indexing="ij")
    rotation = rotations[TIE_TRIM + 1]
    for _ in range(64):
        samples = [tuple(int(v) for v in pair) for pair in rng.integers(-TIE_DATA, TIE_DATA, (32, 2))]
        samples[TIE_TRIM] = (0, 0)
        base = gradient_sum(tie_window(model.pack_samples(samples), history), rotations)
        total_re = base[0] + trim_re * rotation[0] + trim_im * rotation[1]
        total_im = base[1] + trim_im * rotation[0] - trim_re * rotation[1]
        value = [total_re * phasor[0] + total_im * phasor[1],
                 total_im * phasor[0] - total_re * phasor[1]][part]
        # Both parts of P are often even, which leaves only some offsets. The
        # nearest on the same side of the tie is taken then.
        rest = value % (1 << shift) - half
        distance = np.where(np.sign(rest) == np.sign(offset), np.abs(rest - offset), 1 << shift)
        if distance.min() >= math.gcd(*phasor):
            continue
        hits = np.argwhere(distance == distance.min())
        steps = np.array([model.rhe(int(value[i, j]), shift) for i, j in hits])
        best = hits[int(np.argmin(np.abs(weight + steps)))]
        samples[TIE_TRIM] = (int(grid[best[0]]), int(grid[best[1]]))
        return model.pack_samples(samples)
    raise RuntimeError("ties: no trim value reaches the tie")


def ties(rng):
    case = Case("ties", "rst_n with a write at the ready fall and the reset KP, "
                        "then weight steps at rounding ties")
    signal = Signal(rng)
    power_up(case)
    case.program(tone_registers(30e6))
    commit = case.commit(enable_before=0)
    first = commit + COMMIT_APPLY + 4

    # Two rst_n pulses, from an odd and from an even edge. A rotation write
    # completes at the edge where the ready signals fall, the last one taken
    # before the resend. The second resend loads the KP probe's STEP.
    release = 0
    for number in range(2):
        late = ROT + 4 * (21 + number)
        if number:
            case.write(STEP, KP_PROBE_STEP)
        edge = case.slot(1) + 1 - number
        case.write(late, 0x0020_03E0 + number, edge=ready_fall_edge(edge), paired=True)
        release, _ = case.reset(edge, core_cycles=4)
        case.access_after_reset(late)
        case.readback((STEP, INTEGRAL))
        case.advance(case.cursor + 40)
    traffic_end = case.cursor
    case.stream(first, signal.vectors(first, traffic_end - first, 30e6, 24))

    # Only the vector whose loop filter stage falls on the resend's apply edge
    # takes the reset KP, and only a strong detector output shows it. Invalid
    # vectors after it keep A on a bin boundary, so the next taps look up
    # another bin for any other KP.
    probe_vector = release + RESEND_AFTER_X + RESEND_APPLY - 6
    valid, word = case.stimulus[probe_vector]
    samples = list(model.unpack_samples(word, 32))
    samples[0] = KP_PROBE_TAP_A
    samples[model.TAP_B] = KP_PROBE_TAP_B
    case.stimulus[probe_vector] = (1, model.pack_samples(samples))
    for vector in range(probe_vector + 1, probe_vector + 1 + KP_PROBE_GAP):
        case.stimulus[vector] = (0, case.stimulus[vector][1])
    require(probe_vector + KP_PROBE_GAP + 40 < traffic_end, "ties: traffic ends before the KP probe")

    units = [TIE_UNITS[int(index)] for index in rng.integers(0, 4, model.ENTRIES)]
    registers = tone_registers(TIE_STEP_HZ, ctrl=0x5, lms_step=TIE_SHIFTS[0], tau_gain=0)
    for entry, (re, im) in enumerate(units):
        registers[ROT + 4 * entry] = ((im & 0xFFF) << 16) | (re & 0xFFF)
    case.program(registers)
    commit = case.commit(enable_before=1)

    # one block of vectors for each LMS_STEP, with WEIGHT read along the way
    blocks = []
    start = commit + COMMIT_APPLY + 8
    for number, lms_step in enumerate(TIE_SHIFTS):
        if number:
            case.write(LMS_STEP, lms_step)
            start = case.commit(after=True, enable_before=1) + COMMIT_APPLY + 8
        blocks.append((start, lms_step))
        for edge in range(start + 16, start + TIE_VECTORS + 24, 12):
            case.read(WEIGHT, edge=aclk_edge_from(edge))
        case.advance(start + TIE_VECTORS + 24)
    case.read(WEIGHT)
    case.read(INTEGRAL)
    end = case.cursor + 8

    # Dry run with the same valid pattern: P does not depend on the data
    # while tracking is off.
    delay = registers[DELAY]
    lag = delay + 12
    for start, _ in blocks:
        case.stream(start, [0] * TIE_VECTORS)
    phasors = {}
    weights = {}

    def record(edge, top):
        if top.gradient_sum[0]:
            phasors[edge - lag] = top.phasor_history[0]
        weights[edge] = top.weight

    case.simulate(end + 24, record)

    planned = {}
    weight = list(weights[blocks[0][0]])
    for start, lms_step in blocks:
        shift = 12 + lms_step
        history = (0, 0)
        for index in range(TIE_VECTORS):
            vector = start + index
            part = index % 2
            offset = TIE_OFFSETS[(index // 2) % len(TIE_OFFSETS)]
            word = tie_vector(rng, history, units, phasors[vector], shift, part, offset, weight[part])
            case.stimulus[vector] = (1, word)
            total = gradient_sum(tie_window(word, history), units)
            value = rotated_sum(total, phasors[vector])
            planned[vector] = value
            weight = [weight[0] + model.rhe(value[0], shift), weight[1] + model.rhe(value[1], shift)]
            history = model.unpack_samples(word, 32)[31]

    seen = {}
    detectors = {}
    off_boundary = []

    def check(edge, top):
        valid, value = top.rotated[0]
        if valid and edge - lag - 1 in planned:
            seen[edge - lag - 1] = value
        if edge == probe_vector + 5:
            detectors[edge] = top.mixer[2]
        if probe_vector + 8 <= edge <= probe_vector + KP_PROBE_GAP + 1 and top.nco & 0x3FFF:
            off_boundary.append(edge)

    case.simulate(end + 24, check)
    valid, detector = detectors[probe_vector + 5]
    require(valid and -2**18 < detector < -2**17,
            "ties: detector %d at the apply edge cannot show the reset KP" % detector)
    require(not off_boundary, "ties: NCO phase off a bin boundary at %r" % off_boundary)
    for vector, value in planned.items():
        require(seen.get(vector) == value,
                "ties: V of vector %d is %r, planned %r" % (vector, seen.get(vector), value))
    require(all(abs(w) < 16000 for _, re, im in case.weights for w in (re, im)),
            "ties: the weight comes near saturation")
    return case


TONES = (20e6, 30e6, 50e6, 120e6)
TONE_SPAN = 560
TONE_TOLERANCE = 512
TONE_AMPLITUDE = 24

# A settled weight is the tone amplitude with 8 fractional bits (6144). The
# tracker's phase noise on the test data moves it by up to about 300.
TONE_LEAST = int(0.8 * 256 * TONE_AMPLITUDE)


def tones(rng):
    case = Case("tones", "tones across the band with the weight settling")
    signal = Signal(rng)
    power_up(case)
    case.program(tone_registers(TONES[0]))
    start = case.commit(enable_before=0)
    end = start
    for number, frequency in enumerate(TONES):
        end = start + TONE_SPAN
        case.stream(start, signal.vectors(start, end - start, frequency, TONE_AMPLITUDE))
        if number + 1 < len(TONES):
            case.program(tone_registers(TONES[number + 1]))
        case.read(WEIGHT, edge=aclk_edge_from(end - 80))
        case.read(WEIGHT, edge=aclk_edge_from(end - 40))
        case.settled(TONE_TOLERANCE, TONE_LEAST)
        if number + 1 < len(TONES):
            start = case.commit(after=True, enable_before=1)
    case.simulate(end + 16)

    for number in range(len(TONES)):
        check_settled(case, case.weights[2 * number:2 * number + 2], TONE_TOLERANCE, TONE_LEAST)
    return case


def jitter(rng):
    case = Case("jitter", "50 MHz tone with 0.25 sample of sinusoidal jitter at 4 MHz")
    signal = Signal(rng)
    power_up(case)
    case.program(tone_registers(50e6))
    commit = case.commit(enable_before=0)
    first = commit + COMMIT_APPLY + 4
    count = 1100
    end = case.stream(first, signal.vectors(first, count, 50e6, 24, jitter_samples=0.25, jitter_hz=4e6))
    for edge in range(first + 300, end, 300):
        case.read(INTEGRAL, edge=aclk_edge_from(edge))
    case.read(WEIGHT)
    case.simulate(end + 24)
    return case


def extremes(rng):
    case = Case("extremes", "full-scale input with gains and rotations at their limits")
    power_up(case)
    registers = tone_registers(50e6, kp=0, ki=0, lms_step=0, delay=3, tau_gain=0x7FFF)
    for entry in range(model.ENTRIES):
        registers[ROT + 4 * entry] = (0x0800_07FF, 0x07FF_0800, 0x0801_0801, 0x07FF_07FF)[entry % 4]
    case.program(registers)
    commit = case.commit(enable_before=0)
    first = commit + COMMIT_APPLY + 4

    case.advance(first + 200)
    case.read(INTEGRAL)
    case.read(WEIGHT)
    case.write(TAU_GAIN, 0x8000)
    case.write(LOOP_GAIN, 0x0000)
    commit = case.commit(after=True, enable_before=1)
    case.advance(commit + 200)
    case.read(INTEGRAL)
    case.read(WEIGHT)
    end = case.cursor + 20

    words = [model.pack_samples([tuple(int(part) for part in pair)
                                 for pair in rng.integers(-128, 128, (32, 2))])
             for _ in range(end - first)]
    case.stream(first, words)
    case.simulate(end + 24)

    integrals = [entry.expect for entry in case.entries if entry.op == OP_READ and entry.address == INTEGRAL]
    require(any(model.sign_extend(value, 32) in (2**23 - 1, -2**23) for value in integrals),
            "extremes: the loop integral never saturates")
    return case


CASES = {
    "workload": workload, "loop": loop, "gaps": gaps, "axi": axi, "retune": retune,
    "reset_core": reset_core, "reset_axi": reset_axi, "reset_both": reset_both,
    "tones": tones, "jitter": jitter, "extremes": extremes, "ties": ties,
}


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default="tests/cases", help="folder of the case files")
    parser.add_argument("--seed", type=int, default=1, help="stimulus seed")
    parser.add_argument("cases", nargs="*", help="cases to write, all by default: " + " ".join(CASES))
    arguments = parser.parse_args()

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    total = 0
    for name in arguments.cases or CASES:
        if name not in CASES:
            parser.error("unknown case %s" % name)
        rng = np.random.default_rng([arguments.seed, list(CASES).index(name)])
        case = CASES[name](rng)
        command = "--seed %d" % arguments.seed
        size = case.files(folder, command)
        total += size
        print("%-12s %6d edges %5d entries %8d bytes" % (name, case.length, len(case.entries), size))
    print("%-12s %30d bytes" % ("total", total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
