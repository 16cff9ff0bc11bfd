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
              COMMIT: [0] the later set of STATUS reads
  S  strobes  WSTRB
  R  resp     expected BRESP or RRESP
  A  address  byte address
  W  wait     WRITE and READ: aclk cycles that BREADY or RREADY is held
              low after VALID; RESET: rst_n length in clk cycles;
              LATENCY, LOOP, COEF and STEP: span in edges; CASE: NTAPS
  D  data     write data; RESET: [15:0] signed offset of the first
              s_axi_aresetn low sample from E; COMMIT: [0] running ENABLE
              before; LATENCY: D; THROUGHPUT: last edge plus one; LOOP,
              COEF and STEP: first edge of the second pass; SETTLED:
              tolerance per part
  X  expect   read data; RESET: [7:0] s_axi_aresetn length in aclk
              cycles; COMMIT: [0] ENABLE after; SETTLED: least |re|+|im|;
              COEF: D; SECTION: section number

  op 01 CASE (first entry, W = NTAPS, D = number of edges, X = 50544301)
  op 02 SECTION, errors from edge E on count for section X
  op 10 WRITE, handshake edge E (the later channel)
  op 11 READ, AR handshake edge E
  op 12 COMMIT, write of 1 to COMMIT at E and three STATUS reads, at E,
        E+D+7 and E+D+19, or with M[0] at E+2, E+D+9 and E+D+21
  op 20 RESET, first low sample at E
  op 30 LATENCY, block latency from the first valid vector after E
  op 31 THROUGHPUT, valid vectors per clock from the first valid output
  op 32 LOOP, tracker loop latency from passes starting at E and D
  op 33 SETTLED, last two WEIGHT reads
  op 34 COEF, coefficient path latency from passes starting at E and D
  op 35 STEP, a timing step corrected on its own vector, passes at E and D
  op 00 END

RESET, LATENCY, THROUGHPUT, LOOP, COEF and STEP entries wait for their own edges
beside the others. An access issued after a reset waits for that reset to
end. The other entries run in order, each after the one before has
finished, and two with the same edge run side by side.

The cases taps_4 and taps_5 are made for NTAPS = 4 and 5, which the
sign-off runs do not build. scripts/taps_bench.sh runs them.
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

COMMIT_TRAFFIC  = 4
COMMIT_REQUEST  = 2
COMMIT_ENABLE   = 8
COMMIT_RESPONSE = 21
COMMIT_WAITING  = 19
RESEND_AFTER_X  = 2
RESEND_AFTER_Y  = 1
RESEND_REQUEST  = 33
RESEND_VECTOR   = 36
RESEND_LAST     = 71
FIRST_CHECKED   = 2
CORE_RESET_MIN  = 4

# ----------------------------------------------------------------------
# Schedule entries
# ----------------------------------------------------------------------

OP_END        = 0x00
OP_CASE       = 0x01
OP_SECTION    = 0x02
OP_WRITE      = 0x10
OP_READ       = 0x11
OP_COMMIT     = 0x12
OP_RESET      = 0x20
OP_LATENCY    = 0x30
OP_THROUGHPUT = 0x31
OP_LOOP       = 0x32
OP_SETTLED    = 0x33
OP_COEF       = 0x34
OP_STEP       = 0x35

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


def status_probes(edge, delay, after):
    """STATUS reads of a commit at edge, as (read edge, waiting, new ENABLE).
    The first set brackets the flag's last edge and the old ENABLE, the
    later set the flag's first edge, the new ENABLE and the clear flag."""
    if after:
        return ((edge + 2, 1, 0), (edge + delay + COMMIT_ENABLE + 1, 1, 1),
                (edge + delay + COMMIT_RESPONSE, 0, 1))
    return ((edge, 0, 0), (edge + delay + COMMIT_ENABLE - 1, 1, 0),
            (edge + delay + COMMIT_WAITING, 1, 1))


def commit_response_edge(edge, delay):
    """BVALID of a commit at edge rises once its apply has loaded the LMS
    fields at m + 11, with m = e + D + 8 for the committed D."""
    return edge + delay + COMMIT_RESPONSE


def resend_ready_edge(resend, delay):
    """The pending set ends in cycle s + D + 71 for the committed D."""
    return next_aclk_edge_after(resend + RESEND_LAST + delay)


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
        self.committed = dict(self.values)
        self.waiting_until = -1

    def write(self, address, data, strobes):
        """Returns (resp, commit). A commit copies the shadow set to the
        committed set at its handshake."""
        if address == COMMIT:
            commit = bool(data & strobe_mask(strobes) & 1)
            if commit:
                self.committed = dict(self.values)
            return OKAY, commit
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
            return (waiting << 1) | top.running_enable, OKAY
        return 0, SLVERR

    def committed_delay(self):
        return self.committed[DELAY]

    def fields(self):
        """The committed set, which every apply loads."""
        values = self.committed
        ctrl = values[CTRL]
        gains = values[LOOP_GAIN]
        rotations = []
        for entry in range(model.ENTRIES):
            value = values[ROT + 4 * entry]
            rotations.append((model.sign_extend(value, 12), model.sign_extend(value >> 16, 12)))
        return model.Fields(
            enable=ctrl & 1, track_en=ctrl >> 1 & 1, lms_en=ctrl >> 2 & 1,
            delay=values[DELAY], step=values[STEP],
            kp=gains & 0x1F, ki=gains >> 8 & 0x1F,
            tau_gain=model.sign_extend(values[TAU_GAIN], 16),
            lms_step=values[LMS_STEP], rotations=tuple(rotations))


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
    def __init__(self, name, description, ntaps=3):
        self.name = name
        self.description = description
        self.ntaps = ntaps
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
        resp, commit = self.shadow.write(address, data, strobes)
        self.entries.append(Entry(edge, OP_WRITE, mode=(lead << 4) | order, strobes=strobes,
                                  resp=resp, address=address, wait=hold, data=data))
        response = commit_response_edge(edge, self.shadow.committed_delay()) if commit else edge
        self.advance(response + ACCESS_EDGES + 2 * hold - 1)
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
        self.shadow.write(COMMIT, 1, 0xF)
        delay = self.shadow.committed_delay()
        entry = Entry(edge, OP_COMMIT, mode=int(after), strobes=0xF,
                      data=enable_before, expect=enable_after)
        entry.delay = delay
        self.entries.append(entry)
        last_read = status_probes(edge, delay, after)[-1][0]
        self.advance(max(last_read, commit_response_edge(edge, delay)) + ACCESS_EDGES - 1)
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
        if axi:
            self.shadow.reset()
        ready = resend_ready_edge(resend, self.shadow.committed_delay())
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

    def coefficient_path(self, first_pass, second_pass, span, delay):
        self.entries.append(Entry(first_pass, OP_COEF, wait=span, data=second_pass, expect=delay))

    def timing_step(self, first_pass, second_pass, span):
        self.entries.append(Entry(first_pass, OP_STEP, wait=span, data=second_pass))

    def section(self, number):
        self.entries.append(Entry(self.cursor, OP_SECTION, expect=number))

    # simulation

    def simulate(self, length, watch=None, probe=None):
        """Run the model over every edge and fill in the expected values.
        watch(edge, top), when given, is called after every edge, and
        probe(edge, tile, pins, outputs) after every tile step."""
        self.length = length
        top = model.PtcTop(ntaps=self.ntaps)
        top.tile_probe = probe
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
                for read_edge, waiting, new in status_probes(entry.edge, entry.delay, entry.mode & 1):
                    expect = waiting << 1 | (entry.expect if new else entry.data)
                    accesses.setdefault(read_edge, []).append(("probe", entry, expect))

        axi_acting = set()
        for entry in self.entries:
            if entry.op == OP_RESET and entry.mode >> 1 & 1:
                axi_first = entry.edge + model.sign_extend(entry.data, 16)
                axi_acting.update(range(axi_first + 1, axi_first + 2 * entry.expect + 1))

        def reset_acts(edge):
            return edge - 2 in core_low or edge in axi_acting

        self.expected = []
        self.weights = []
        self.loaded = []
        nco_fields = None
        for edge in range(length):
            # reads see the state held before this edge, then writes land
            for entry in accesses.get(edge, []):
                if isinstance(entry, tuple):
                    value, _ = registers.read(STATUS, top, edge)
                    if value != entry[2]:
                        raise RuntimeError("%s: STATUS probe at %d reads %d, expected %d"
                                           % (self.name, edge, value, entry[2]))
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
                # a reset in the two cycles of the bus request drops the apply
                if commit and not reset_acts(edge + 1) and not reset_acts(edge + 2):
                    applies[edge + COMMIT_REQUEST + 1] = registers.fields()
                    registers.waiting_until = edge + registers.committed_delay() + COMMIT_WAITING
            if edge in axi_low:
                registers.reset()
            for resend in resends:
                if edge == resend:
                    applies[resend + RESEND_REQUEST + 1] = registers.fields()
            if edge in applies:
                top.apply(applies[edge])

            valid, word = self.stimulus.get(edge, (0, 0))
            dout_valid, dout = top.step(valid, word, 0 if edge in core_low else 1,
                                        int(edge in axi_acting))
            self.expected.append((dout_valid, dout))

            # Vector n of an apply is the one whose NCO update first uses its
            # STEP, so the edge at which the NCO's fields load names it.
            fields = top.running["nco"] if hasattr(top, "running") else top.fields
            if fields is not nco_fields:
                self.loaded.append((edge, fields))
                nco_fields = fields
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
        entries = [Entry(0, OP_CASE, wait=self.ntaps, data=self.length, expect=CASE_MAGIC)]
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
    edge = 0 if case.cursor == 0 else aclk_edge_from(case.cursor + 8)
    case.reset(edge, core_cycles=SETUP_RESET, axi_cycles=SETUP_RESET // 2)


def workload(rng):
    case = Case("workload", "sustained traffic at 40 MHz, tracking and LMS on")
    signal = Signal(rng)
    power_up(case)
    case.program(tone_registers(40e6))
    commit = case.commit(enable_before=0)

    first = commit + COMMIT_TRAFFIC + 8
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


LOOP_CHANGES = (70, 50, 90)


def loop(rng):
    signal = Signal(rng)
    span = 96
    words = signal.vectors(0, span - 40, 50e6, 24)

    # The phase update of p shows only where it moves a coefficient of
    # vector p + 7 enough to change an output, so p and the size of the
    # change are searched.
    for perturbed in range(24, 32):
        for change in LOOP_CHANGES:
            case = loop_case(words, span, perturbed, change)
            differ = [n - perturbed for n in range(span)
                      if case.expected[case.starts[0] + n] != case.expected[case.starts[1] + n]]
            if differ[:3] == [9, 21, 28]:
                return case
    raise RuntimeError("loop: no perturbation shows the phase update of its own vector")


def loop_case(words, span, perturbed, change):
    case = Case("loop", "D = 1, one vector perturbed at the tracker taps in a second pass")
    power_up(case)
    registers = tone_registers(50e6, ctrl=0x3, delay=1)
    case.program(registers)
    case.commit(enable_before=0)

    # Both passes start the same number of edges after an rst_n pulse, so the
    # NCO, pointers and pipelines start each pass from one state.
    offset = 48
    changed = list(words)
    samples = list(model.unpack_samples(words[perturbed], 32))
    for index in (0, model.TAP_B):
        re, im = samples[index]
        samples[index] = (max(-128, min(127, re + change)), max(-128, min(127, im - change)))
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
    case.starts = starts
    return case


def gaps(rng):
    case = Case("gaps", "D = 127, rst_n in traffic, din_valid gaps from the first cycle after")
    signal = Signal(rng)
    power_up(case)
    case.program(tone_registers(50e6, delay=127))
    commit = case.commit(enable_before=0)

    first = commit + COMMIT_TRAFFIC + 4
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
    record_first, record_last, finish = nco_gaps_section(case, rng, signal, end, 127, tone_step(50e6))
    record = PinRecord(record_first, record_last)
    case.simulate(case.cursor + 24, watch=record.watch, probe=record)
    finish(record)
    check_latency(case, first, 127)

    # The tiles stay off until the resend's apply reaches them with vector n,
    # so nothing comes out before the output of n, and nothing written before
    # the reset comes out at all.
    first_new = release + RESEND_AFTER_X + RESEND_VECTOR
    for index in range(release, first_new + 127 + 8):
        require(not case.expected[index][0], "gaps: valid output at %d" % index)
    require(case.expected[first_new + 127 + 8][0] == case.stimulus[first_new][0],
            "gaps: the output of the first vector after the resend's apply is missing")
    return case


def axi(rng):
    case = Case("axi", "AXI4-Lite orderings, strobes, errors and back-pressure in traffic")
    signal = Signal(rng)
    power_up(case)
    case.program(tone_registers(30e6, delay=15))
    commit = case.commit(enable_before=0)
    first = commit + COMMIT_TRAFFIC + 4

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

    # address first with one idle aclk edge between the two handshakes
    case.write(LOOP_GAIN, 0x0000_0C0B, order=1, lead=2)
    case.read(LOOP_GAIN)
    case.write(ROT + 4 * 3, 0x0123_0321, order=1, lead=2)
    case.read(ROT + 4 * 3)

    # Every rotation entry is written through each byte lane in turn, with a
    # whole readback after each round. The order alternates, so that a lane
    # written by another entry's write is not hidden by its own later write.
    for number in range(4):
        entries = list(range(model.ENTRIES))
        for entry in entries if number % 2 == 0 else reversed(entries):
            data = 0x0A5A_0A5A ^ (0x0101_0101 * entry) ^ (0x1111_1111 * number)
            case.write(ROT + 4 * entry, data, strobes=1 << ((entry + number) % 4))
        case.readback([ROT + 4 * entry for entry in entries])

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
    case = Case("retune", "30 MHz to 50 MHz by shadow writes and one commit, in traffic, "
                          "then a commit raising D over a recent apply")
    signal = Signal(rng)
    power_up(case)
    case.program(tone_registers(30e6))
    commit = case.commit(enable_before=0)
    first = commit + COMMIT_TRAFFIC + 4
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
    record_first, record_last, finish = delay_rise_section(case, signal, stop, end)
    record = PinRecord(record_first, record_last)
    case.simulate(case.cursor + 24, watch=record.watch, probe=record)
    finish(record)
    require(not case.expected[end + 20][0], "retune: output still valid after ENABLE was cleared")
    return case


def reset_core(rng):
    case = Case("reset_core", "rst_n alone at its minimum length in each cycle of a commit")
    signal = Signal(rng)
    power_up(case)
    case.program(tone_registers(30e6))
    commit = case.commit(enable_before=0)
    first = commit + COMMIT_TRAFFIC + 4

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


# aclk cycles that BREADY and RREADY stay low, past the reset that cuts them
RESPONSE_HOLD = 8


def reset_axi_section(case, rng):
    signal = Signal(rng)
    power_up(case)
    registers = tone_registers(30e6)
    case.program(registers)
    commit = case.commit(enable_before=0)
    first = commit + COMMIT_TRAFFIC + 4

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

    # BVALID and RVALID both wait, with BREADY and RREADY low, when the reset
    # is first sampled
    edge = case.slot()
    case.read(STEP, hold=RESPONSE_HOLD, edge=edge)
    case.write(LOOP_GAIN, 0x0000_0D0C, hold=RESPONSE_HOLD, edge=edge, paired=True)
    case.reset(edge + 4, axi_cycles=2)
    case.access_after_reset(LOOP_GAIN)
    case.readback(READBACK)
    end = case.cursor + 40
    case.stream(first, signal.vectors(first, end - first, 30e6, 24))
    case.advance(end + 24)


def reset_both(rng):
    case = Case("reset_both", "s_axi_aresetn alone, then both resets together, "
                              "at their minimum lengths in traffic")
    reset_axi_section(case, rng)
    signal = Signal(rng)
    power_up(case)
    registers = tone_registers(50e6)
    case.program(registers)
    commit = case.commit(enable_before=0)
    first = commit + COMMIT_TRAFFIC + 4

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
    first = commit + COMMIT_TRAFFIC + 4

    # Two rst_n pulses, from an odd and from an even edge. A rotation write
    # completes at the edge where the ready signals fall, the last one taken
    # before the resend. The second resend loads the KP probe's STEP.
    release = 0
    for number in range(2):
        late = ROT + 4 * (21 + number)
        # the resend applies the committed set, so the probe's STEP is committed
        if number:
            case.write(STEP, KP_PROBE_STEP)
            case.write(COMMIT, 1)
        edge = case.slot(1) + 1 - number
        case.write(late, 0x0020_03E0 + number, edge=ready_fall_edge(edge), paired=True)
        release, _ = case.reset(edge, core_cycles=4)
        case.access_after_reset(late)
        case.readback((STEP, INTEGRAL))
        case.advance(case.cursor + 40)
    traffic_end = case.cursor
    case.stream(first, signal.vectors(first, traffic_end - first, 30e6, 24))

    # Vector n - 1, the last before the resend's apply, is the last to take
    # the reset KP, and only a strong detector output shows it. Invalid
    # vectors after it keep A on a bin boundary, so the next taps look up
    # another bin for any other KP.
    probe_vector = release + RESEND_AFTER_X + RESEND_VECTOR - 1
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
    start = commit + COMMIT_TRAFFIC + 8
    for number, lms_step in enumerate(TIE_SHIFTS):
        if number:
            case.write(LMS_STEP, lms_step)
            start = case.commit(after=True, enable_before=1) + COMMIT_TRAFFIC + 8
        blocks.append((start, lms_step))
        for edge in range(start + 16, start + TIE_VECTORS + 24, 12):
            if aclk_edge_from(edge) >= case.slot():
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
            "ties: detector %d of vector n - 1 cannot show the reset KP" % detector)
    require(not off_boundary, "ties: NCO phase off a bin boundary at %r" % off_boundary)
    for vector, value in planned.items():
        require(seen.get(vector) == value,
                "ties: V of vector %d is %r, planned %r" % (vector, seen.get(vector), value))
    require(all(abs(w) < 16000 for _, re, im in case.weights for w in (re, im)),
            "ties: the weight comes near saturation")
    return case


# ----------------------------------------------------------------------
# Tile reference from the specification
# ----------------------------------------------------------------------

# Expected outputs where the documents' alignment rules and the model may
# part. The tile formulas are applied to the pins that the model drives,
# once with the model's alignment and once with the rule. The model must
# agree with one of the two everywhere, which also checks this reference.

def rotation_word(re, im):
    return ((im & 0xFFF) << 16) | (re & 0xFFF)


def unit_rotations(omega):
    return [rotation_word(round(1024 * math.cos(omega * k)), round(1024 * math.sin(omega * k)))
            for k in range(model.ENTRIES)]


def tile_outputs(window, coef, phasor, rotations):
    """Spec 2.3 and 2.5 for one tile's four samples."""
    result = []
    for k in range(model.TILE_SAMPLES):
        y_re = sum(c * window[k + i][0] for i, c in enumerate(coef))
        y_im = sum(c * window[k + i][1] for i, c in enumerate(coef))
        r_re, r_im = rotations[k]
        t_re = model.rhe(phasor[0] * r_re - phasor[1] * r_im, 10)
        t_im = model.rhe(phasor[0] * r_im + phasor[1] * r_re, 10)
        result.append((model.sat(model.rhe(y_re - t_re, 8), 8), model.sat(model.rhe(y_im - t_im, 8), 8)))
    return result


class PinRecord:
    """Tile pins as the model drives them, by edge and tile."""

    def __init__(self, first, last):
        self.first = first
        self.last = last
        self.pins = {}
        self.tau = {}
        self.nco = {}
        self.weight = {}
        self.integral = {}
        self.tile_fields = {}

    def __call__(self, edge, tile, pins, outputs):
        if self.first - 1 <= edge <= self.last:
            self.pins[(edge, tile)] = pins

    def watch(self, edge, top):
        if self.first - 32 <= edge <= self.last:
            self.tau[edge] = top.tau
            self.nco[edge] = top.nco
            self.weight[edge] = top.weight
            self.integral[edge] = top.integral
            # the tiles' active copies, as the window taken at this edge meets them
            rotations = tuple(rotation for tile in top.tiles for rotation in tile.rotations)
            self.tile_fields[edge] = model.Fields(enable=top.tiles[0].enable, rotations=rotations)

    def coefficients(self, vector):
        """Coefficients of a vector, from its tau (loaded at edge v+8)."""
        return model.coefficients(self.tau[vector + 8], 3)


def fields_at(applied, edge):
    """The fields of the last apply at or before edge."""
    current = None
    for apply_edge, fields in applied:
        if apply_edge <= edge:
            current = fields
    return current


def rule_outputs(record, first, last, fields_of, coef_of):
    """dout at edges m+5 for windows at edges m = first .. last. fields_of(m)
    gives the fields of the window's tile stages, coef_of(m) the
    coefficients that meet it."""
    rows = {}
    for edge in range(first, last + 1):
        fields = fields_of(edge)
        coef = coef_of(edge)
        tiles = []
        for tile in range(model.TILES):
            pins = record.pins[(edge, tile)]
            if not (pins.win_valid and fields.enable):
                tiles = None
                break
            base = model.TILE_SAMPLES * tile
            tiles.extend(tile_outputs(pins.win, coef, pins.phasor,
                                      fields.rotations[base:base + model.TILE_SAMPLES]))
        rows[edge + 5] = (1, model.pack_samples(tiles)) if tiles else (0, 0)
    return rows


def apply_rule(case, label, model_rows, rule_rows):
    """Put the rule's outputs into the case. The model follows either its
    own alignment (model_rows) or the rule, and nothing else."""
    model_misses = [edge for edge, row in model_rows.items() if case.expected[edge] != row]
    rule_misses = [edge for edge, row in rule_rows.items() if case.expected[edge] != row]
    if model_misses and rule_misses:
        raise RuntimeError("%s: the model matches neither reference (edges %d and %d)"
                           % (label, model_misses[0], rule_misses[0]))
    for edge, row in rule_rows.items():
        case.expected[edge] = row
    changed = sum(1 for edge in rule_rows if model_rows[edge] != rule_rows[edge])
    if changed:
        follows = "the old alignment" if rule_misses else "the rule"
        print("%-12s %s: the rule moves %d output edges, the model follows %s"
              % ("", label, changed, follows))
    return changed


def tone_words(rng, first, count, amplitude, phase_of, data_rms=2.0):
    """A tone whose phase at sample k of vector v is phase_of(v, k), with a
    little random data."""
    words = []
    for vector in range(first, first + count):
        samples = []
        for k in range(32):
            angle = phase_of(vector, k)
            re = amplitude * math.cos(angle) + rng.normal(0, data_rms)
            im = amplitude * math.sin(angle) + rng.normal(0, data_rms)
            samples.append((int(max(-128, min(127, round(re)))), int(max(-128, min(127, round(im))))))
        words.append(model.pack_samples(samples))
    return words


# ----------------------------------------------------------------------
# Review sections
# ----------------------------------------------------------------------

SECTION_ALIGN      = 1
SECTION_RESEND     = 2
SECTION_COEF       = 3
SECTION_NCO_GAPS   = 4
SECTION_DELAY_RISE = 5

# Commit alignment: D = 63, and a step of 2*pi/16 per sample changed to
# 2*pi/8. Both steps move the NCO by whole turns per vector, so the phasor
# stays put and only the tiles' rotation constants tell the two sets apart.
ALIGN_DELAY  = 63
ALIGN_STEP_A = 1 << 20
ALIGN_STEP_B = 1 << 21
ALIGN_LATE   = 5
ALIGN_LATE_VALUE = rotation_word(256, -700)


def align_section(case, rng):
    case.section(SECTION_ALIGN)
    power_up(case)
    omega_a = 2 * math.pi / 16
    omega_b = 2 * math.pi / 8
    registers = tone_registers(30e6, ctrl=0x5, delay=ALIGN_DELAY, tau_gain=0)
    registers[STEP] = ALIGN_STEP_A
    for entry, word in enumerate(unit_rotations(omega_a)):
        registers[ROT + 4 * entry] = word
    case.program(registers)
    case.commit(enable_before=0)
    first = case.cursor + 4

    # LMS learns the tone, then stops in a gap long enough that no vector in
    # flight can take either LMS_EN
    learn = 240
    gap_start = first + learn
    case.advance(gap_start + ALIGN_DELAY + 20)
    case.write(CTRL, 0x1)
    case.commit(enable_before=1)
    traffic = case.cursor + 4
    gap = traffic - gap_start

    # the switch, with a ROT and a CTRL write straight after the commit
    case.advance(traffic + 8)
    for entry, word in enumerate(unit_rotations(omega_b)):
        case.write(ROT + 4 * entry, word)
    case.write(STEP, ALIGN_STEP_B)
    case.advance(max(case.cursor, traffic + ALIGN_DELAY + 24))
    switch = case.write(COMMIT, 1)
    case.write(ROT + 4 * ALIGN_LATE, ALIGN_LATE_VALUE)
    case.write(CTRL, 0x0)
    case.read(STATUS)

    # ENABLE off and on again by commits in traffic. Commits stay further
    # apart than an apply takes to pass the pipeline.
    case.advance(switch + 4 + ALIGN_DELAY + 24)
    stop = case.commit(enable_before=1)
    case.write(CTRL, 0x1)
    case.advance(stop + 4 + ALIGN_DELAY + 24)
    case.commit(enable_before=0)
    case.readback((ROT + 4 * ALIGN_LATE, STEP))
    end = case.cursor + ALIGN_DELAY + 40
    case.advance(end + ALIGN_DELAY + 16)

    vector_n = switch + COMMIT_TRAFFIC
    phase = rng.uniform(0, 2 * math.pi)

    def tone(vector, k):
        return (omega_a if vector < vector_n else omega_b) * k + phase

    case.stream(first, tone_words(rng, first, learn, 24, tone))
    case.stream(gap_start, [0] * gap, [0] * gap)
    case.stream(traffic, tone_words(rng, traffic, end - traffic, 24, tone))

    def finish(record):
        applied = [(edge, fields) for edge, fields in case.loaded if edge >= first]
        window_first = traffic + ALIGN_DELAY + 3
        window_last = end + ALIGN_DELAY + 4
        flat = lambda m: model.coefficients(0, 3)
        old = rule_outputs(record, window_first, window_last, lambda m: fields_at(applied, m), flat)
        rule = rule_outputs(record, window_first, window_last,
                            lambda m: fields_at(applied, m - ALIGN_DELAY - 3), flat)
        changed = apply_rule(case, "commit alignment", old, rule)
        require(changed >= ALIGN_DELAY, "align: the rule changes only %d output edges" % changed)

    return (gap_start - 1, end + 2 * ALIGN_DELAY + 24, finish)


# Resend after rst_n alone: set A committed, ROT[0..15] of set B written
# without a commit, then rst_n. Inputs stay invalid until the resend's
# apply, so that no window straddles it.
def resend_section(case, rng):
    case.section(SECTION_RESEND)
    power_up(case)
    signal = Signal(rng)
    registers = tone_registers(50e6, delay=13, ctrl=0x5, lms_step=10, tau_gain=0)
    set_b = unit_rotations(-2 * math.pi * tone_step(50e6) / (1 << 24) * 3)
    case.program(registers)
    case.commit(enable_before=0)
    first = case.cursor + 4
    case.advance(first + 120)

    for entry in range(16):
        case.write(ROT + 4 * entry, set_b[entry])
    edge = case.slot(1) + 1
    release, access = case.reset(edge, core_cycles=CORE_RESET_MIN)
    case.access_after_reset(ROT)
    quiet_end = release + RESEND_AFTER_X + RESEND_VECTOR + 1
    case.advance(quiet_end + 100)

    # the tiles' shadow copies now hold B for 0 to 15 and A for 16 to 31
    case.commit(enable_before=1)
    case.advance(case.cursor + 100)
    for entry in range(16, 32):
        case.write(ROT + 4 * entry, set_b[entry])
    case.commit(enable_before=1)
    case.advance(case.cursor + 100)
    case.readback([ROT + 4 * entry for entry in range(32)])
    end = case.cursor + 8
    case.advance(end)

    case.stream(first, signal.vectors(first, edge - first, 50e6, 24))
    case.stream(edge, [0] * (quiet_end - edge), [0] * (quiet_end - edge))
    case.stream(quiet_end, signal.vectors(quiet_end, end - quiet_end, 50e6, 24))
    return None


# NCO in din_valid gaps. Tracking and LMS stop in a quiet stretch, so U = I
# from then on and the phase must move by exactly 32 * STEP + I every
# clock, valid or not. The phasor of every window is then known from the
# phase alone, and one-cycle gaps test that a gap keeps the tone's phase.
def nco_gaps_section(case, rng, signal, traffic_end, delay, step):
    case.advance(max(case.cursor, traffic_end + delay + 20))
    case.section(SECTION_NCO_GAPS)
    case.write(CTRL, 0x1)
    case.commit(enable_before=1)
    start = case.cursor + 4
    quiet = start - traffic_end
    count = 240
    valid = []
    for index in range(count):
        valid.append(0 if index > 4 and valid[-1] and rng.random() < 0.35 else 1)
    case.stream(traffic_end, [0] * quiet, [0] * quiet)
    end = case.stream(start, signal.vectors(start, count, 50e6, 24), valid)
    case.read(INTEGRAL)
    case.read(WEIGHT)
    case.advance(end + delay + 16)
    # the last valid vector has left the LMS update by then
    reference = traffic_end + delay + 20
    first_window = start + delay + 3
    last_window = end + delay + 4

    def finish(record):
        integral = record.integral[reference]
        weight = record.weight[reference]
        for edge in range(reference, last_window + 1):
            phase = (record.nco[reference] + (edge - reference) * (32 * step + integral)) % (1 << 24)
            require(record.nco[edge] == phase,
                    "gaps: NCO phase %d at edge %d, expected %d" % (record.nco[edge], edge, phase))
            require(record.weight[edge] == weight and record.integral[edge] == integral,
                    "gaps: weight or integral moves at edge %d" % edge)
        for edge in range(first_window, last_window + 1):
            # carried phase A(m - 6 - D), weighted by the held w
            line = (record.nco[reference] + (edge - 6 - delay - reference) * (32 * step + integral)) % (1 << 24)
            table = model.PHASOR_TABLE[line >> 14]
            product = model.complex_product(weight, table)
            phasor = (model.sat(model.rhe(product[0], 10), 16), model.sat(model.rhe(product[1], 10), 16))
            pins = record.pins[(edge, 0)]
            require(not pins.win_valid or pins.phasor == phasor,
                    "gaps: phasor %r at edge %d, expected %r" % (pins.phasor, edge, phasor))
        flat = lambda m: model.coefficients(0, 3)
        rows = rule_outputs(record, first_window, last_window, lambda m: fields_at(case.loaded, m), flat)
        apply_rule(case, "NCO in gaps", rows, rows)

    return reference, last_window, finish


# Commit raising D. With D = 1 and ENABLE committed, a second commit sets
# D = 127 and ENABLE = 0 while the first apply's vector lies fewer than 127
# vectors before the new n, so the delay buffer reads that vector and its
# marker entry again. Every window of a vector before the new n keeps
# ENABLE, and a CTRL = 1 written once the commit is answered is never
# committed. Tracking and LMS stay off, so the tile pins do not depend on
# when the tiles take the apply.
RISE_DELAY = 127


def delay_rise_section(case, signal, last_commit, traffic_start):
    # The last commit's vector is left a whole line behind, so that the
    # first apply's vector is the only marked one read again.
    case.advance(last_commit + model.LINE_DEPTH)
    case.section(SECTION_DELAY_RISE)
    window_first = case.cursor
    case.program({CTRL: 0x1, DELAY: 1})
    first_commit = case.commit(enable_before=0)
    case.write(DELAY, RISE_DELAY)
    case.write(CTRL, 0x0)
    switch = case.commit(after=True, enable_before=1)
    case.write(CTRL, 0x1)
    case.readback((CTRL, STATUS))
    window_last = case.cursor + 40
    case.stream(traffic_start, signal.vectors(traffic_start, window_last - traffic_start, 50e6, 24))
    case.advance(window_last)

    def finish(record):
        loads = [edge for edge, _ in case.loaded]
        vector_old = max(edge for edge in loads if edge <= last_commit + 8)
        vector_first = min(edge for edge in loads if edge > first_commit)
        vector_new = min(edge for edge in loads if edge > switch)
        require(vector_new - vector_first < RISE_DELAY and vector_new - vector_old > model.LINE_DEPTH,
                "rise: vectors %d, %d and %d do not put one marker in the vectors read again"
                % (vector_old, vector_first, vector_new))

        # the tiles take an apply at m = n + D + 3 for its own D
        applied = [(edge + fields.delay + 3, fields) for edge, fields in case.loaded]
        flat = lambda m: model.coefficients(0, 3)
        old = rule_outputs(record, window_first, window_last, lambda m: record.tile_fields[m], flat)
        rule = rule_outputs(record, window_first, window_last, lambda m: fields_at(applied, m), flat)
        apply_rule(case, "commit raising D", old, rule)
        # the window of vector n - 1 is taken at m - 1 and leaves at m + 4
        last_valid = vector_new + RISE_DELAY + 3 + 4
        require(case.expected[last_valid][0]
                and not any(case.expected[edge][0] for edge in range(last_valid + 1, window_last + 6)),
                "rise: the output of the last vector before n is not the last valid one")

    return (window_first, window_last, finish)


# Coefficient alignment at D = 13. Three passes after rst_n pulses: plain,
# with the taps of one vector changed, and with a timing step from that
# vector on. The tone sits on table bin centres, locked from the start.
COEF_DELAY   = 13
COEF_PATH    = 16
COEF_STEP    = 482 << 10
COEF_AMPLITUDE = 80
COEF_NOISE   = 1.0
COEF_SHIFT   = 0.3
COEF_SPAN    = 96
COEF_OFFSET  = 48
COEF_VECTOR  = 40


def coefficient_section(case, rng):
    case.section(SECTION_COEF)
    power_up(case)
    omega = 2 * math.pi * COEF_STEP / (1 << 24)
    tau_gain = round(-2048 / (COEF_AMPLITUDE * omega))
    registers = tone_registers(1e9, ctrl=0x3, delay=COEF_DELAY, kp=14, ki=24, tau_gain=tau_gain)
    registers[STEP] = COEF_STEP
    case.program(registers)
    case.commit(enable_before=0)

    starts = []
    for _ in range(3):
        edge = aclk_edge_from(case.cursor + 4)
        case.reset(edge, core_cycles=CORE_RESET_MIN)
        starts.append(edge + COEF_OFFSET)
        case.advance(edge + COEF_OFFSET + COEF_SPAN)
    end = case.cursor

    # The tone starts locked: a run without input gives the NCO phase that
    # meets each tap, which lies on a table bin centre because STEP is a
    # multiple of 2^10. All three passes carry the same noise.
    phases = {}
    case.simulate(end, watch=lambda edge, top: phases.__setitem__(edge, top.nco))
    count = COEF_SPAN - 24
    for start in starts[1:]:
        require(all(phases[start + index] == phases[starts[0] + index] for index in range(count + 1)),
                "coef: the passes start from different NCO phases")
    noise = rng.normal(0, COEF_NOISE, (count, 32, 2))

    def vector_word(index, shift):
        turns = phases[starts[0] + index + 1]
        start = 2 * math.pi * ((turns >> 14) + 0.5) / 1024
        samples = []
        for k in range(32):
            angle = start + omega * (k + shift)
            re = COEF_AMPLITUDE * math.cos(angle) + noise[index, k, 0]
            im = COEF_AMPLITUDE * math.sin(angle) + noise[index, k, 1]
            samples.append((int(max(-128, min(127, round(re)))), int(max(-128, min(127, round(im))))))
        return samples

    words = [model.pack_samples(vector_word(index, 0)) for index in range(count)]
    taps = list(words)
    samples = vector_word(COEF_VECTOR, 0)
    for position in (0, model.TAP_B):
        re, im = samples[position]
        samples[position] = (max(-128, min(127, re + 40)), max(-128, min(127, im - 40)))
    taps[COEF_VECTOR] = model.pack_samples(samples)
    stepped = [model.pack_samples(vector_word(index, COEF_SHIFT if index >= COEF_VECTOR else 0))
               for index in range(count)]
    for pass_words, start in zip((words, taps, stepped), starts):
        case.stream(start, pass_words)

    case.latency(starts[0] - 2, 32, COEF_DELAY)
    case.coefficient_path(starts[0], starts[1], COEF_SPAN, COEF_DELAY)
    case.timing_step(starts[0], starts[2], COEF_SPAN)

    def finish(record):
        old = {}
        rule = {}
        for start in starts:
            first = start + COEF_DELAY + 3
            last = start + COEF_SPAN - 8
            fields = lambda m: fields_at(case.loaded, m)
            old.update(rule_outputs(record, first, last, fields,
                                    lambda m: record.coefficients(m - COEF_PATH + 1)))
            rule.update(rule_outputs(record, first, last, fields,
                                     lambda m: record.coefficients(m - COEF_PATH)))
        apply_rule(case, "coefficient alignment", old, rule)
        check_coefficient_passes(case, starts, COEF_VECTOR, COEF_DELAY)

    return (starts[0] - COEF_OFFSET, end, finish)


def check_coefficient_passes(case, starts, vector, delay):
    """The rule's outputs show the measurements that the testbench makes."""
    own = vector + delay + 8
    touched = {0, 1, 2, 16, 17, 18}

    def samples(edge):
        return model.unpack_samples(case.expected[edge][1], 32)

    first = None
    for offset in range(COEF_SPAN):
        a = samples(starts[0] + offset)
        b = samples(starts[1] + offset)
        skip = touched if offset == own else set()
        if any(a[k] != b[k] for k in range(32) if k not in skip):
            first = offset
            break
    require(first == own, "coef: first untouched difference at offset %r, expected %d" % (first, own))

    for offset in range(own):
        require(case.expected[starts[0] + offset] == case.expected[starts[2] + offset],
                "coef: the timing step shows at offset %d, before its own vector" % offset)
    inputs = [model.unpack_samples(case.stimulus[start + vector][1], 32) for start in (starts[0], starts[2])]
    outputs = [samples(start + own) for start in (starts[0], starts[2])]
    raw = sum((p[0] - q[0]) ** 2 + (p[1] - q[1]) ** 2 for p, q in zip(*inputs))
    residual = sum((p[0] - q[0]) ** 2 + (p[1] - q[1]) ** 2 for p, q in zip(*outputs))
    require(4 * residual < raw, "coef: timing step residual %d against %d uncorrected" % (residual, raw))


def review(rng):
    case = Case("review", "commit alignment at D = 63, resend after rst_n alone, "
                          "coefficient alignment at D = 13")
    finishes = []
    spans = []
    for section in (align_section, resend_section, coefficient_section):
        plan = section(case, rng)
        if plan is not None:
            spans.append(plan[:2])
            finishes.append(plan[2])
    record = PinRecord(min(first for first, _ in spans), max(last for _, last in spans))
    case.simulate(case.cursor + 24, watch=record.watch, probe=record)
    for finish in finishes:
        finish(record)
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
    first = commit + COMMIT_TRAFFIC + 4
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
    first = commit + COMMIT_TRAFFIC + 4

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


# Taps 3 and 4 at NTAPS = 4 and 5. With STEP at 0 and KP and KI at 31 the NCO
# stays at phase 0, so samples 0 and 16 of a vector, both (0, Q), give
# pd = 2048 * Q and set tau alone. Each vector takes one of four values of Q,
# for tau = -341, -170, 170 and 341, where no coefficient at either NTAPS is
# 0. The other samples carry random data.
TAPS_QUADRATURE = (2, 1, -1, -2)
TAPS_TAU_GAIN   = -341
TAPS_VECTORS    = 320
TAPS_DATA       = 60


def taps(rng, ntaps):
    case = Case("taps_%d" % ntaps, "NTAPS = %d, tau away from the nodes so that every tap carries weight"
                % ntaps, ntaps=ntaps)
    power_up(case)
    case.program({CTRL: 0x3, STEP: 0, LOOP_GAIN: 0x1F1F, TAU_GAIN: TAPS_TAU_GAIN & 0xFFFF, DELAY: 13})
    commit = case.commit(enable_before=0)
    first = commit + COMMIT_TRAFFIC + 8

    words = []
    for quadrature in rng.choice(TAPS_QUADRATURE, TAPS_VECTORS):
        samples = [tuple(int(part) for part in pair)
                   for pair in rng.integers(-TAPS_DATA, TAPS_DATA + 1, (32, 2))]
        samples[0] = samples[model.TAP_B] = (0, int(quadrature))
        words.append(model.pack_samples(samples))
    end = case.stream(first, words)
    case.latency(first - 2, 64, 13)
    case.read(INTEGRAL)
    case.read(WEIGHT)

    # tau of vector v is loaded at edge v+8
    seen = {}
    case.simulate(end + 24, watch=lambda edge, top: seen.__setitem__(edge, (top.tau, top.nco)))
    check_latency(case, first, 13)
    taus = {seen[edge][0] for edge in range(first + 8, end + 8)}
    require(len(taus) == len(TAPS_QUADRATURE) and all(all(model.coefficients(tau, ntaps)) for tau in taus),
            "%s: tau takes %r, where a coefficient is 0" % (case.name, sorted(taus)))
    require(all(seen[edge][1] == 0 for edge in range(first, end + 8)),
            "%s: the NCO leaves phase 0" % case.name)
    return case


def taps_4(rng):
    return taps(rng, 4)


def taps_5(rng):
    return taps(rng, 5)


CASES = {
    "workload": workload, "loop": loop, "gaps": gaps, "axi": axi, "retune": retune,
    "reset_core": reset_core, "reset_both": reset_both,
    "tones": tones, "jitter": jitter, "extremes": extremes, "ties": ties,
    "review": review, "taps_4": taps_4, "taps_5": taps_5,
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
