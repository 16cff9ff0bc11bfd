#!/usr/bin/env python3
# ======================================================================
# ptc_model.py : bit-exact cycle model of Anticline-PTC
# ======================================================================

import argparse
import math
import struct
import sys
from collections import deque
from dataclasses import dataclass, replace
from fractions import Fraction

# ----------------------------------------------------------------------
# Block constants
# ----------------------------------------------------------------------

CLOCK_HZ = 1.0625e9
SAMPLES = 32
SAMPLE_RATE_HZ = SAMPLES * CLOCK_HZ
TILES = 8
TILE_SAMPLES = 4
ENTRIES = 32
ENABLE_ENTRY = 32
LINE_DEPTH = 128
PHASE_MASK = (1 << 24) - 1
TAP_B = 16
NTAPS_RANGE = (3, 4, 5)


# ----------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------

def rhe(value, shift):
    if shift == 0:
        return value
    floor = value >> shift
    rest = value - (floor << shift)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and floor & 1):
        floor += 1
    return floor


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _nearest(value):
    return math.floor(value + 0.5)


# Bin centres, so that truncating the phase rounds without bias
PHASOR_TABLE = tuple(
    (_nearest(1024 * math.cos(2 * math.pi * (a + 0.5) / 1024)),
     _nearest(1024 * math.sin(2 * math.pi * (a + 0.5) / 1024)))
    for a in range(1024))

# Lagrange polynomial coefficients in tau, times 4096, one row per tap
LAGRANGE_CONSTANTS = {
    3: ((0, -2048, 2048),
        (4096, 0, -4096),
        (0, 2048, 2048)),
    4: ((-256, 171, 1024, -683),
        (2304, -4608, -1024, 2048),
        (2304, 4608, -1024, -2048),
        (-256, -171, 1024, 683)),
    5: ((0, 341, -171, -341, 171),
        (0, -2731, 2731, 683, -683),
        (4096, 0, -5120, 0, 1024),
        (0, 2731, 2731, -683, -683),
        (0, -341, -171, 341, 171)),
}


def coefficients(tau, ntaps):
    square = rhe(tau * tau, 10)
    powers = (1024, tau, square, rhe(square * tau, 10), rhe(square * square, 10))
    return tuple(sat(rhe(sum(a * p for a, p in zip(row, powers)), 14), 10)
                 for row in LAGRANGE_CONSTANTS[ntaps])


def complex_product(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


# ----------------------------------------------------------------------
# Bus packing
# ----------------------------------------------------------------------

def unpack_samples(word, count):
    values = struct.unpack("<%db" % (2 * count), word.to_bytes(2 * count, "little"))
    return tuple(zip(values[0::2], values[1::2]))


def pack_samples(samples):
    flat = [part for sample in samples for part in sample]
    return int.from_bytes(struct.pack("<%db" % len(flat), *flat), "little")


def pack_fields(values_and_widths):
    word = 0
    for value, width in values_and_widths:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def unpack_fields(word, widths):
    values = []
    for width in reversed(widths):
        values.append(word & ((1 << width) - 1))
        word >>= width
    return list(reversed(values))


def rotation_entry(rotation):
    return ((rotation[1] & 0xFFF) << 12) | (rotation[0] & 0xFFF)


# ----------------------------------------------------------------------
# Configuration fields
# ----------------------------------------------------------------------

@dataclass(frozen=True)
class Fields:
    """Running configuration; the defaults are the register reset values."""
    enable: int = 0
    track_en: int = 0
    lms_en: int = 0
    delay: int = 13
    step: int = 0
    kp: int = 31
    ki: int = 31
    tau_gain: int = 0
    lms_step: int = 15
    rotations: tuple = ((1024, 0),) * ENTRIES

    def checked(self):
        if self.delay % 2 == 0 or not 1 <= self.delay <= 127:
            raise ValueError("DELAY must be odd, 1 to 127: %d" % self.delay)
        if not 0 <= self.step <= PHASE_MASK:
            raise ValueError("STEP out of range: %d" % self.step)
        if not (0 <= self.kp <= 31 and 0 <= self.ki <= 31 and 0 <= self.lms_step <= 15):
            raise ValueError("KP, KI or LMS_STEP out of range")
        if sat(self.tau_gain, 16) != self.tau_gain:
            raise ValueError("TAU_GAIN out of range: %d" % self.tau_gain)
        if len(self.rotations) != ENTRIES:
            raise ValueError("rotation table must hold %d entries" % ENTRIES)
        for rotation in self.rotations:
            if sat(rotation[0], 12) != rotation[0] or sat(rotation[1], 12) != rotation[1]:
                raise ValueError("rotation out of range: %r" % (rotation,))
        return replace(self, rotations=tuple(tuple(r) for r in self.rotations))


# Groups of running fields and the edge at which each loads for an apply
# whose request is held in cycle n-3 (n is the first vector tracked with the
# new STEP, m = n + D + 3 the edge at which the tiles take its window)
APPLY_GROUPS = {
    "phase":  "n-2, phase line D",
    "nco":    "n, NCO STEP",
    "tap":    "n+1, delay buffer D and the STEP of B",
    "filter": "n+5, KP, KI, TAU_GAIN",
    "loop":   "n+6, TRACK_EN of I and U",
    "tau":    "n+7, TRACK_EN of tau",
    "enable": "m, ENABLE (tiles and STATUS)",
    "lms":    "m+11, LMS_EN, LMS_STEP",
}


# ----------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------

@dataclass(frozen=True)
class TileInputs:
    tile_id: int = 0
    rst_n: int = 1
    cfg_we: int = 0
    cfg_apply: int = 0
    cfg_addr: int = 0
    cfg_data: int = 0
    win_valid: int = 0
    win: tuple = ()
    coef: tuple = ()
    phasor: tuple = (0, 0)


@dataclass(frozen=True)
class TileOutputs:
    out_valid: int = 0
    out: tuple = ((0, 0),) * TILE_SAMPLES
    grad_valid: int = 0
    grad: tuple = (0, 0)


ZERO_TILE_OUT = ((0, 0),) * TILE_SAMPLES
ZERO_ROTATIONS = ((0, 0),) * TILE_SAMPLES


def tile_input_widths(ntaps):
    return (3, 1, 1, 1, 6, 24, 1, 16 * (ntaps + 3), 10 * ntaps, 32)


TILE_OUTPUT_WIDTHS = (1, 64, 1, 46)


def pack_tile_inputs(pins, ntaps):
    coef = pack_fields((c, 10) for c in reversed(pins.coef))
    phasor = ((pins.phasor[1] & 0xFFFF) << 16) | (pins.phasor[0] & 0xFFFF)
    values = (pins.tile_id, pins.rst_n, pins.cfg_we, pins.cfg_apply, pins.cfg_addr,
              pins.cfg_data, pins.win_valid, pack_samples(pins.win), coef, phasor)
    return pack_fields(zip(values, tile_input_widths(ntaps)))


def unpack_tile_inputs(word, ntaps):
    (tile_id, rst_n, cfg_we, cfg_apply, cfg_addr, cfg_data, win_valid, win, coef,
     phasor) = unpack_fields(word, tile_input_widths(ntaps))
    return TileInputs(
        tile_id=tile_id, rst_n=rst_n, cfg_we=cfg_we, cfg_apply=cfg_apply,
        cfg_addr=cfg_addr, cfg_data=cfg_data, win_valid=win_valid,
        win=unpack_samples(win, ntaps + 3),
        coef=tuple(sign_extend(coef >> (10 * i), 10) for i in range(ntaps)),
        phasor=(sign_extend(phasor, 16), sign_extend(phasor >> 16, 16)))


def pack_tile_outputs(outputs):
    grad = ((outputs.grad[1] & 0x7FFFFF) << 23) | (outputs.grad[0] & 0x7FFFFF)
    values = (outputs.out_valid, pack_samples(outputs.out), outputs.grad_valid, grad)
    return pack_fields(zip(values, TILE_OUTPUT_WIDTHS))


class PtcTile:
    """One ptc_tile. step() is one clk edge: it takes the pins sampled at that
    edge and returns the output registers as they are just after it."""

    def __init__(self, ntaps=3):
        if ntaps not in NTAPS_RANGE:
            raise ValueError("NTAPS must be 3, 4 or 5")
        self.ntaps = ntaps
        self.pins = TileInputs(win=((0, 0),) * (ntaps + 3), coef=(0,) * ntaps)
        self.rst_q = 0
        self.running_last = False

        # configuration copies
        self.shadow_rotations = ZERO_ROTATIONS
        self.shadow_enable = 0
        self.rotations = ZERO_ROTATIONS
        self.enable = 0

        # The gradient copy loads from the active copy four edges after it
        self.gradient_rotations = ZERO_ROTATIONS
        self.apply_delay = [0] * 4

        # pipeline, edges m+1 to m+3 hold (valid, Y, T)
        self.stages = [(0, None, None)] * 3
        self.outputs = TileOutputs()
        self.gradient_stage = (0, (0, 0))

    def load_active(self, rotations, enable):
        """Load the shadow and active copies at the edge just stepped, as an
        apply strobe registered one edge earlier would, and start the
        gradient copy's delay. A tile held in reset ignores it."""
        self.apply_delay[0] = 1
        if self.running_last:
            self.shadow_rotations = self.rotations = tuple(rotations)
            self.shadow_enable = self.enable = enable

    def step(self, pins):
        held = self.pins
        running = self.rst_q == 1
        self.running_last = running

        # gradient register (m+6)
        valid, grad = self.gradient_stage
        grad_valid = valid if running else 0
        grad = grad if grad_valid else (0, 0)

        # gradient partial products (m+5), with the gradient copy held now
        last = self.outputs
        if last.out_valid:
            grad_re = 0
            grad_im = 0
            for (out_re, out_im), (rot_re, rot_im) in zip(last.out, self.gradient_rotations):
                grad_re += out_re * rot_re + out_im * rot_im
                grad_im += out_im * rot_re - out_re * rot_im
            next_gradient = (last.out_valid if running else 0, (grad_re, grad_im))
        else:
            next_gradient = (0, (0, 0))

        # output register (m+4)
        valid, interpolated, tone = self.stages[2]
        out_valid = valid if running else 0
        if out_valid:
            out = tuple(
                (sat(rhe(y_re - t_re, 8), 8), sat(rhe(y_im - t_im, 8), 8))
                for (y_re, y_im), (t_re, t_im) in zip(interpolated, tone))
        else:
            out = ZERO_TILE_OUT

        # interpolator and regeneration (m+1 to m+3)
        first_valid = held.win_valid & self.enable if running else 0
        if first_valid:
            first = (first_valid, self._interpolate(held), self._regenerate(held.phasor))
        else:
            first = (0, None, None)
        later = [(valid if running else 0, y, t) for valid, y, t in self.stages[:2]]
        self.stages = [first] + later

        # configuration copies, apply before the write of the same edge
        if self.apply_delay[3]:
            self.gradient_rotations = self.rotations
        self.apply_delay = [held.cfg_apply] + self.apply_delay[:3]
        if not running:
            self.shadow_rotations = self.rotations = ZERO_ROTATIONS
            self.shadow_enable = self.enable = 0
        else:
            if held.cfg_apply:
                self.rotations = self.shadow_rotations
                self.enable = self.shadow_enable
            if held.cfg_we:
                self._write_shadow(held)

        self.gradient_stage = next_gradient
        self.outputs = TileOutputs(out_valid, out, grad_valid, grad)
        self.pins = pins
        self.rst_q = pins.rst_n
        return self.outputs

    def _interpolate(self, held):
        window = held.win
        coef = held.coef
        result = []
        for k in range(TILE_SAMPLES):
            acc_re = 0
            acc_im = 0
            for i, c in enumerate(coef):
                sample = window[k + i]
                acc_re += c * sample[0]
                acc_im += c * sample[1]
            result.append((acc_re, acc_im))
        return result

    def _regenerate(self, phasor):
        result = []
        for rotation in self.rotations:
            re, im = complex_product(phasor, rotation)
            result.append((rhe(re, 10), rhe(im, 10)))
        return result

    def _write_shadow(self, held):
        address = held.cfg_addr
        if address == ENABLE_ENTRY:
            self.shadow_enable = held.cfg_data & 1
        elif address < ENTRIES and address >> 2 == held.tile_id:
            rotation = (sign_extend(held.cfg_data, 12), sign_extend(held.cfg_data >> 12, 12))
            rotations = list(self.shadow_rotations)
            rotations[address & 3] = rotation
            self.shadow_rotations = tuple(rotations)


# ----------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------

TRACE_COLUMNS = (
    "cycle", "reset", "in_valid", "win_valid", "tau", "coef", "nco", "integral",
    "loop_out", "q_re", "q_im", "s_valid", "s_re", "s_im", "w_re", "w_im",
    "dout_valid")


class PtcTop:
    """The ptc block. step() is one clk edge: it takes rst_n, din_valid and
    din as sampled at that edge and returns dout_valid and dout as launched at
    it, so a vector given at call v comes back at call v + D + 8."""

    def __init__(self, ntaps=3, trace=None):
        if ntaps not in NTAPS_RANGE:
            raise ValueError("NTAPS must be 3, 4 or 5")
        self.ntaps = ntaps
        self.tiles = [PtcTile(ntaps) for _ in range(TILES)]

        # called as tile_probe(cycle, tile, pins, outputs) after every tile step
        self.tile_probe = None
        self.trace = trace
        if trace is not None:
            trace.write("# " + " ".join(TRACE_COLUMNS) + "\n")

        self.cycle = -1

        # Running fields, one copy for each group of stages that loads at its
        # own edge of an apply
        self.running = {group: Fields() for group in APPLY_GROUPS}

        # apply in flight: request, marker beside vector n, marker read back
        self.request = None
        self.applying = Fields()
        self.start_delay = [0, 0]
        self.apply_marker = 0
        self.tracker_delay = [0] * 6
        self.output_delay = [0] * 12
        self.apply_busy = 0
        self.apply_line = [0] * LINE_DEPTH
        self.read_apply = 0
        zero_vector = ((0, 0),) * SAMPLES
        history = ntaps - 1

        # reset pipeline
        self.rst_q1 = 0
        self.rst_q2 = 0
        self.rst_spine = 0
        self.in_reset = True

        # input register
        self.in_valid = 0
        self.in_data = zero_vector

        # delay buffer, valid line and phase line, indexed by the write pointer
        self.wp = 0
        self.memory = [zero_vector] * LINE_DEPTH
        self.valid_line = [0] * LINE_DEPTH
        self.phase_line = [0] * LINE_DEPTH
        self.read_valid = 0
        self.read_data = zero_vector

        # feeder
        self.tail_valid = 0
        self.tail = ((0, 0),) * history
        self.win_valid = 0
        self.window = ((0, 0),) * (SAMPLES + history)

        # tracker, v+1 to v+8
        self.nco = 0
        self.tap = (0, (0, 0), (0, 0))
        self.table = (0, (0, 0), (0, 0), (0, 0), (0, 0))
        self.mixer = [(0, 0)] * 3
        self.filter = (0, 0, 0, 0)
        self.integral = 0
        self.loop_out = 0
        self.tau_product = (0, 0)
        self.tau = 0

        # coefficient generator, v+9 to v+15
        self.coef_line = [coefficients(0, ntaps)] * 7

        # weighted phasor, m-5 to m-1
        self.carried_phase = 0
        self.table_phasor = (0, 0)
        self.phasor_history = deque([(0, 0)] * 14, maxlen=14)
        self.weighted_products = [(0, 0)] * 2
        self.q = (0, 0)

        # LMS, m+7 to m+13
        self.gradient_in = (0, ((0, 0),) * TILES)
        self.partial_sums = (0, (0, 0), (0, 0))
        self.gradient_sum = (0, (0, 0))
        self.rotated = [(0, (0, 0))] * 2
        self.weight_step = (0, 0)
        self.weight = (0, 0)

        # output register
        self.dout_valid = 0
        self.dout = 0

    # public controls

    @property
    def fields(self):
        """The running fields as the tiles' ENABLE and the LMS stage see them."""
        return self.running["lms"]

    @property
    def running_enable(self):
        return self.running["enable"].enable

    def apply(self, fields):
        """Start an apply of fields: the request strobe is held in the cycle
        before the edge of the next step() call. Call it before step(e + 3) for
        a commit whose handshake completes at clk edge e, and before
        step(s + 34) for the resend after a reset. The groups then load at
        the edges of APPLY_GROUPS, vector n being the one in the input
        register three edges after the request."""
        self.request = fields.checked()

    def step(self, din_valid, din, rst_n=1, axi_reset=0):
        """axi_reset is 1 at an edge where the internal AXI reset acts."""
        self.cycle += 1
        running = self.running
        reset = self.rst_q2 == 0
        cancel = reset or axi_reset
        ntaps = self.ntaps

        # output register (m+5)
        tile_outputs = [tile.outputs for tile in self.tiles]
        all_out_valid = all(out.out_valid for out in tile_outputs)
        dout_valid = 0 if reset else int(all_out_valid)
        if dout_valid:
            dout = pack_samples([s for out in tile_outputs for s in out.out])
        else:
            dout = 0

        # LMS update (m+13 back to m+7)
        if reset:
            weight = (0, 0)
        else:
            weight = (sat(self.weight[0] + self.weight_step[0], 16),
                      sat(self.weight[1] + self.weight_step[1], 16))

        valid, value = self.rotated[1]
        if valid and running["lms"].lms_en:
            shift = 12 + running["lms"].lms_step
            weight_step = (rhe(value[0], shift), rhe(value[1], shift))
        else:
            weight_step = (0, 0)

        valid, value = self.rotated[0]
        rotated_late = (0 if reset else valid, value)

        valid, total = self.gradient_sum
        phasor = self.phasor_history[0]
        conjugate_product = (total[0] * phasor[0] + total[1] * phasor[1],
                             total[1] * phasor[0] - total[0] * phasor[1])
        rotated_early = (0 if reset else valid, conjugate_product)

        valid, low, high = self.partial_sums
        gradient_sum = (0 if reset else valid, (low[0] + high[0], low[1] + high[1]))

        valid, grads = self.gradient_in
        low = (sum(g[0] for g in grads[:4]), sum(g[1] for g in grads[:4]))
        high = (sum(g[0] for g in grads[4:]), sum(g[1] for g in grads[4:]))
        partial_sums = (0 if reset else valid, low, high)

        grad_valid = all(out.grad_valid for out in tile_outputs)
        gradient_in = (0 if reset else int(grad_valid), tuple(out.grad for out in tile_outputs))

        # tiles, on the pins that the top registers drive now
        coef = self.coef_line[-1]
        for index, tile in enumerate(self.tiles):
            base = TILE_SAMPLES * index
            pins = TileInputs(
                tile_id=index, rst_n=self.rst_spine, win_valid=self.win_valid,
                win=self.window[base:base + ntaps + 3], coef=coef, phasor=self.q)
            outputs = tile.step(pins)
            if self.tile_probe is not None:
                self.tile_probe(self.cycle, index, pins, outputs)

        # weighted phasor (m-5 to m-1), with the weight held now
        first, second = self.weighted_products
        q = (sat(rhe(second[0], 10), 16), sat(rhe(second[1], 10), 16))
        weighted_products = [complex_product(self.weight, self.table_phasor), first]
        table_phasor = PHASOR_TABLE[self.carried_phase]
        phase_index = (self.wp - running["phase"].delay) % LINE_DEPTH
        carried_phase = self.phase_line[phase_index]

        # coefficient generator (v+9 to v+15)
        coef_line = [coefficients(self.tau, ntaps)] + self.coef_line[:-1]

        # tracker loop (v+8 back to v+1)
        valid, product = self.tau_product
        tau = sat(rhe(product, 12), 10) if valid and running["tau"].track_en else 0

        valid, proportional, integral_step, product = self.filter
        tau_product = (0 if reset else valid, product)
        if valid and running["loop"].track_en:
            integral = sat(self.integral + integral_step, 24)
            loop_out = proportional + integral
        else:
            integral = self.integral
            loop_out = self.integral
        if reset:
            integral = 0

        valid, detector = self.mixer[2]
        scaled = detector * 4096
        gains = running["filter"]
        filter_stage = (0 if reset else valid,
                        sat(rhe(scaled, gains.kp), 24),
                        sat(rhe(scaled, gains.ki), 24),
                        detector * gains.tau_gain)

        valid, tap_a, tap_b, phasor_a, phasor_b = self.table
        detector = (tap_a[1] * phasor_a[0] - tap_a[0] * phasor_a[1]
                    + tap_b[1] * phasor_b[0] - tap_b[0] * phasor_b[1])
        mixer = [(0 if reset else valid, detector)] + [
            (0 if reset else v, d) for v, d in self.mixer[:2]]

        valid, tap_a, tap_b = self.tap
        phase_b = (self.nco + TAP_B * running["tap"].step) & PHASE_MASK
        table = (0 if reset else valid, tap_a, tap_b,
                 PHASOR_TABLE[self.nco >> 14], PHASOR_TABLE[phase_b >> 14])

        tap = (0 if reset else self.in_valid, self.in_data[0], self.in_data[TAP_B])
        if reset:
            nco = 0
        else:
            nco = (self.nco + SAMPLES * running["nco"].step + self.loop_out) & PHASE_MASK

        # feeder (v+2+D)
        history = self.tail if self.tail_valid else ((0, 0),) * (ntaps - 1)
        window = history + self.read_data
        win_valid = 0 if reset else self.read_valid
        tail = self.read_data[SAMPLES - ntaps + 1:]
        tail_valid = 0 if reset else self.read_valid

        # delay buffer read (v+1+D) and write (v+1), the marker beside the valid bit
        read_index = (self.wp - running["tap"].delay) % LINE_DEPTH
        read_data = self.memory[read_index]
        read_valid = 0 if reset else self.valid_line[read_index]
        read_apply = 0 if cancel else self.apply_line[read_index]
        self.memory[self.wp] = self.in_data
        if cancel:
            self.apply_line = [0] * LINE_DEPTH
        else:
            self.apply_line[read_index] = 0
            self.apply_line[self.wp] = self.apply_marker

        # A phase entry not written since the reset must read as 0. Otherwise the
        # first vectors after a reset with a long D take a phase from before it.
        if reset:
            self.valid_line = [0] * LINE_DEPTH
            self.phase_line = [0] * LINE_DEPTH
        else:
            self.valid_line[self.wp] = self.in_valid
            self.phase_line[self.wp] = self.nco >> 14
        wp = 0 if reset else (self.wp + 1) % LINE_DEPTH

        # input register (v)
        in_valid = 0 if reset else din_valid & 1
        in_data = unpack_samples(din, SAMPLES)

        # configuration, reset first
        self.in_reset = reset
        self._configure(reset, cancel)

        # commit every register
        self.dout_valid = dout_valid
        self.dout = dout
        self.weight = weight
        self.weight_step = weight_step
        self.rotated = [rotated_early, rotated_late]
        self.gradient_sum = gradient_sum
        self.partial_sums = partial_sums
        self.gradient_in = gradient_in
        self.q = q
        self.weighted_products = weighted_products
        self.table_phasor = table_phasor
        self.phasor_history.append(table_phasor)
        self.carried_phase = carried_phase
        self.coef_line = coef_line
        self.tau = tau
        self.tau_product = tau_product
        self.integral = integral
        self.loop_out = loop_out
        self.filter = filter_stage
        self.mixer = mixer
        self.table = table
        self.tap = tap
        self.nco = nco
        self.tail = tail
        self.tail_valid = tail_valid
        self.window = window
        self.win_valid = win_valid
        self.read_data = read_data
        self.read_valid = read_valid
        self.read_apply = read_apply
        self.wp = wp
        self.in_valid = in_valid
        self.in_data = in_data
        self.rst_spine = self.rst_q2
        self.rst_q2 = self.rst_q1
        self.rst_q1 = rst_n & 1

        if self.trace is not None:
            self._write_trace()
        return dout_valid, dout

    def _configure(self, reset, cancel):
        """Field loads and apply pipelines at this edge, from the strobes held
        in the cycle before it. The fields come from the committed set, which
        no commit changes while an apply is in flight."""
        strobes = {
            "phase": self.request is not None,
            "nco": self.start_delay[1],
            "tap": self.apply_marker,
            "filter": self.tracker_delay[3],
            "loop": self.tracker_delay[4],
            "tau": self.tracker_delay[5],
            "enable": self.output_delay[0],
            "lms": self.output_delay[11],
        }
        if self.request is not None:
            self.applying = self.request
        if reset:
            self.running = {group: Fields() for group in APPLY_GROUPS}
        else:
            for group, strobe in strobes.items():
                if strobe:
                    self.running[group] = self.applying

        # The tiles register the marker at m-1 and load their active copies at m
        if self.output_delay[0]:
            for index, tile in enumerate(self.tiles):
                base = TILE_SAMPLES * index
                tile.load_active(self.applying.rotations[base:base + TILE_SAMPLES],
                                 self.applying.enable)

        if cancel:
            self.start_delay = [0, 0]
            self.apply_marker = 0
            self.tracker_delay = [0] * 6
            self.output_delay = [0] * 12
            self.apply_busy = 0
        else:
            requested = int(self.request is not None)
            if requested:
                self.apply_busy = 1
            elif self.output_delay[11]:
                self.apply_busy = 0
            self.output_delay = [self.read_apply] + self.output_delay[:11]
            self.tracker_delay = [self.apply_marker] + self.tracker_delay[:5]
            self.apply_marker = self.start_delay[1]
            self.start_delay = [requested, self.start_delay[0]]
        self.request = None

    def _write_trace(self):
        valid, total = self.gradient_sum
        row = [self.cycle, int(self.in_reset), self.in_valid, self.win_valid, self.tau,
               ",".join(str(c) for c in self.coef_line[-1]), self.nco, self.integral,
               self.loop_out, self.q[0], self.q[1], valid, total[0], total[1],
               self.weight[0], self.weight[1], self.dout_valid]
        self.trace.write(" ".join(str(v) for v in row) + "\n")


# ----------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------

def _reference_rhe(value, shift):
    return round(Fraction(value, 1 << shift))


def _exact_lagrange(ntaps):
    """Coefficients of each tap's polynomial in tau, exact."""
    centre = Fraction(ntaps - 1, 2)
    rows = []
    for tap in range(ntaps):
        polynomial = [Fraction(1)]
        for node in range(ntaps):
            if node == tap:
                continue
            # multiply by (tau + centre - node) / (tap - node)
            scale = Fraction(1, tap - node)
            shifted = [Fraction(0)] * (len(polynomial) + 1)
            for power, value in enumerate(polynomial):
                shifted[power] += value * (centre - node) * scale
                shifted[power + 1] += value * scale
            polynomial = shifted
        rows.append(polynomial)
    return rows


def _lagrange_float(ntaps, x):
    weights = []
    for tap in range(ntaps):
        weight = 1.0
        for node in range(ntaps):
            if node != tap:
                weight *= (x - node) / (tap - node)
        weights.append(weight)
    return weights


def _start(top, fields, reset_calls=4):
    """Reset, start the resend's apply with its request in cycle s + 33, and
    step on until every field has loaded."""
    resend = reset_calls + 2
    for _ in range(reset_calls):
        top.step(0, 0, 0)
    for call in range(reset_calls, resend + 35):
        if call == resend + 34:
            top.apply(fields)
        top.step(0, 0, 1)
    while top.apply_busy:
        top.step(0, 0, 1)


def self_check(seed=1):
    import random
    rng = random.Random(seed)
    results = []

    def report(name, good, figure):
        results.append(good)
        print("%-52s %-34s %s" % (name, figure, "ok" if good else "FAIL"))

    # rounding and saturation
    cases = [(rng.randint(-(1 << 40), 1 << 40), rng.randint(0, 20)) for _ in range(20000)]
    cases += [(x, s) for x in range(-64, 65) for s in range(5)]
    wrong = sum(rhe(x, s) != _reference_rhe(x, s) for x, s in cases)
    report("rhe against exact rounding", wrong == 0, "%d of %d differ" % (wrong, len(cases)))
    wrong = sum(sat(x, b) != max(-(1 << (b - 1)), min((1 << (b - 1)) - 1, x))
                for b in range(2, 12) for x in range(-3000, 3000))
    report("sat against clamp", wrong == 0, "%d differ" % wrong)

    # sine and cosine table
    margin = 1.0
    error = 0.0
    for a, (cosine, sine) in enumerate(PHASOR_TABLE):
        for exact, entry in ((1024 * math.cos(2 * math.pi * (a + 0.5) / 1024), cosine),
                             (1024 * math.sin(2 * math.pi * (a + 0.5) / 1024), sine)):
            margin = min(margin, abs(abs(exact - math.floor(exact)) - 0.5))
            error = max(error, abs(exact - entry))
    report("phasor table entries nearest and off ties", error <= 0.5 and margin > 1e-6,
           "max error %.4f, tie margin %.2e" % (error, margin))

    # Lagrange constants
    for ntaps in NTAPS_RANGE:
        exact = _exact_lagrange(ntaps)
        scaled = [[value * 4096 for value in row] for row in exact]
        rounded = tuple(tuple(int(math.floor(v + Fraction(1, 2))) for v in row) for row in scaled)
        ties = sum(1 for row in scaled for v in row if v - math.floor(v) == Fraction(1, 2))
        report("constants A for N = %d against exact Lagrange" % ntaps,
               rounded == LAGRANGE_CONSTANTS[ntaps] and ties == 0,
               "%s, %d ties" % ("equal" if rounded == LAGRANGE_CONSTANTS[ntaps] else "DIFFER", ties))

    # coefficient generator against floating point
    for ntaps in NTAPS_RANGE:
        worst = 0.0
        worst_sum = 0
        for tau in range(-512, 512):
            fixed = coefficients(tau, ntaps)
            ideal = _lagrange_float(ntaps, (ntaps - 1) / 2 + tau / 1024)
            worst = max(worst, max(abs(c - 256 * w) for c, w in zip(fixed, ideal)))
            worst_sum = max(worst_sum, abs(sum(fixed) - 256))
        report("coefficients for N = %d, all 1024 tau" % ntaps, worst < 1.0,
               "max error %.3f LSB, sum off by %d" % (worst, worst_sum))

    # tile packing round trip
    for ntaps in NTAPS_RANGE:
        pins = TileInputs(
            tile_id=5, rst_n=1, cfg_we=1, cfg_apply=0, cfg_addr=33, cfg_data=0xABCDEF, win_valid=1,
            win=tuple((rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(ntaps + 3)),
            coef=tuple(rng.randint(-512, 511) for _ in range(ntaps)),
            phasor=(rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
        again = unpack_tile_inputs(pack_tile_inputs(pins, ntaps), ntaps)
        report("tile pin packing for N = %d" % ntaps, again == pins, "round trip")

    # whole vector against the per-sample formulas
    for ntaps in NTAPS_RANGE:
        rotations = tuple((rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(ENTRIES))
        fields = Fields(enable=1, track_en=1, lms_en=1, delay=13, step=rng.getrandbits(24), kp=10,
                        ki=16, tau_gain=rng.randint(-4000, 4000), lms_step=6, rotations=rotations)
        top = PtcTop(ntaps)
        _start(top, fields)
        held = {}
        expected_sums = {}
        checked = wrong = sums = 0
        for call in range(top.cycle + 1, top.cycle + 600):
            dout_valid, dout = top.step(int(rng.random() > 0.2), rng.getrandbits(512))
            held[call] = (top.win_valid, top.window, top.coef_line[-1], top.q)

            # registers of cycle c reach the tiles at c+1, dout at c+6 and S at c+10
            valid, window, coef, q = held.get(call - 6, (0, None, None, None))
            if valid:
                outs = []
                for k in range(SAMPLES):
                    tone = complex_product(q, rotations[k])
                    outs.append(tuple(
                        sat(rhe(sum(c * window[k + i][lane] for i, c in enumerate(coef))
                                - rhe(tone[lane], 10), 8), 8) for lane in range(2)))
                checked += 1
                wrong += not dout_valid or dout != pack_samples(outs)
                expected_sums[call + 4] = (
                    sum(o[0] * r[0] + o[1] * r[1] for o, r in zip(outs, rotations)),
                    sum(o[1] * r[0] - o[0] * r[1] for o, r in zip(outs, rotations)))
            if call in expected_sums:
                sums += 1
                wrong += top.gradient_sum != (1, expected_sums.pop(call))
        report("N = %d dout and S against per-sample formulas" % ntaps,
               checked > 300 and sums > 300 and wrong == 0,
               "%d vectors, %d sums, %d wrong" % (checked, sums, wrong))

    # latencies
    for delay in (1, 13, 127):
        top = PtcTop()
        _start(top, Fields(enable=1, delay=delay))
        given = top.cycle + 1
        seen = None
        for call in range(given, given + delay + 20):
            valid, _ = top.step(int(call == given), rng.getrandbits(512))
            if valid:
                seen = call
        report("block latency for D = %d" % delay, seen == given + delay + 8,
               "%s calls" % (None if seen is None else seen - given))

    fields = Fields(enable=1, track_en=1, lms_en=1, delay=13, step=20000, kp=8, ki=12,
                    tau_gain=-2000, lms_step=0, rotations=((1024, 0),) * ENTRIES)
    runs = []
    for with_vector in (False, True):
        top = PtcTop()
        _start(top, fields)
        given = top.cycle + 1
        nco = []
        weight = []
        for call in range(given, given + 60):
            top.step(int(with_vector and call == given), pack_samples([(100, -50)] * SAMPLES))
            nco.append(top.nco)
            weight.append(top.weight)
        runs.append((nco, weight))
    first_nco = next((i for i, (a, b) in enumerate(zip(runs[0][0], runs[1][0])) if a != b), None)
    first_weight = next((i for i, (a, b) in enumerate(zip(runs[0][1], runs[1][1])) if a != b), None)
    report("tracker loop, tap register to NCO update", first_nco == 8,
           "%s cycles" % (None if first_nco is None else first_nco - 1))
    report("LMS update reaches w at m+13, 17 after its use", first_weight == 13 + 3 + 13,
           "%s cycles" % (None if first_weight is None else first_weight - (13 + 3 - 4)))

    # matched delay: the taps of vector p change tau, which reaches the tiles
    # with the window of vector p + 13 - D, so at D = 13 only with p's own
    fields = Fields(enable=1, track_en=1, delay=13, step=20000, kp=8, ki=12, tau_gain=-2000)
    vectors = [[(rng.randint(-60, 60), rng.randint(-60, 60)) for _ in range(SAMPLES)] for _ in range(60)]
    outputs = []
    for with_vector in (False, True):
        top = PtcTop()
        _start(top, fields)
        seen = []
        for index, samples in enumerate(vectors):
            if with_vector and index == 10:
                samples = list(samples)
                samples[0] = samples[TAP_B] = (-120, 120)
            seen.append(top.step(1, pack_samples(samples)))
        outputs.append(seen)
    differ = [i - 10 for i, (a, b) in enumerate(zip(*outputs)) if a != b]
    report("coefficients of vector p meet its window at D = 13", differ[:2] == [21, 28],
           "outputs differ at p + %s" % ", ".join(str(i) for i in differ[:3]))

    # apply in traffic: every stage takes the new fields from one vector n on
    old = Fields(enable=1, track_en=1, lms_en=1, delay=13, step=20000, kp=8, ki=12,
                 tau_gain=-2000, lms_step=4)
    new = Fields(enable=1, track_en=0, lms_en=0, delay=13, step=30000, kp=9, ki=13,
                 tau_gain=-1000, lms_step=5, rotations=((1000, 100),) * ENTRIES).checked()
    top = PtcTop()
    _start(top, old)
    delay = old.delay
    # stage groups by the vector that each reads for at edge X
    offsets = {"nco": 1, "tap": 2, "filter": 6, "loop": 7, "tau": 8, "lms": delay + 15}
    first_new = {}
    switched = []
    request = top.cycle + 5
    for call in range(top.cycle + 1, top.cycle + 80):
        if call == request:
            top.apply(new)
        for group, offset in offsets.items():
            uses_new = top.running[group] == new
            first_new.setdefault(group, []).append((call - offset, uses_new))
        tile = top.tiles[0]
        first_new.setdefault("regenerate", []).append((call - 1 - delay - 3, tile.rotations[0] == new.rotations[0]))
        first_new.setdefault("gradient", []).append((call - 5 - delay - 3, tile.gradient_rotations[0] == new.rotations[0]))
        top.step(1, rng.getrandbits(512))
    for group, seen in first_new.items():
        firsts = [vector for vector, uses_new in seen if uses_new]
        monotonic = all(uses_new == (vector >= firsts[0]) for vector, uses_new in seen) if firsts else False
        switched.append(firsts[0] if monotonic else None)
    report("apply in traffic: every stage switches at vector n",
           len(set(switched)) == 1 and switched[0] == request + 2,
           "n - request = %s" % ", ".join("%s %s" % (group, None if n is None else n - request) for group, n in zip(first_new, switched)))

    # reset: din is ignored until the internal reset has released
    top = PtcTop()
    for _ in range(4):
        top.step(1, rng.getrandbits(512), 0)
    accepted = []
    for call in range(4, 8):
        top.step(1, rng.getrandbits(512), 1)
        accepted.append(top.in_valid)
    report("first vector taken two edges after rst_n rises", accepted == [0, 0, 1, 1], str(accepted))

    failed = results.count(False)
    print("SELF-CHECK %s: %d checks, %d failed" % ("PASS" if not failed else "FAIL", len(results), failed))
    return 1 if failed else 0


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

TRACE_HELP = """trace columns, one row per clk edge (per step() call):
  cycle       step() call number, the clk edge
  reset       1 if the top's core reset acted at this edge (rst_q2 low before it)
  in_valid    input register valid bit (vector v in cycle v)
  win_valid   feeder register valid bit (edge v+2+D)
  tau         fractional delay register, 10 fractional bits (edge v+8)
  coef        coefficient register C_0..C_N-1, comma separated (edge v+15)
  nco         NCO phase A, 24 bits unsigned (takes U of vector v at v+8)
  integral    loop integral I (edge v+7)
  loop_out    loop filter output U (edge v+7)
  q_re q_im   weighted phasor register q (edge m-1)
  s_valid     all eight grad_valid carried with S
  s_re s_im   gradient sum S (edge m+9)
  w_re w_im   tone weight w (edge m+13)
  dout_valid  output register valid bit (edge v+D+8)
Every value is the register content just after the edge."""


def main(argv=None):
    parser = argparse.ArgumentParser(description="Anticline-PTC reference model.",
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("check", help="run the model's own consistency checks")
    trace = commands.add_parser("trace", help="write a per-cycle trace of one stimulus run",
                                epilog=TRACE_HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    trace.add_argument("output")
    trace.add_argument("--cycles", type=int, default=2000)
    trace.add_argument("--seed", type=int, default=1)
    trace.add_argument("--ntaps", type=int, default=3, choices=NTAPS_RANGE)
    trace.add_argument("--tone-mhz", type=float, default=40.0)
    trace.add_argument("--amplitude", type=float, default=16.0)
    trace.add_argument("--data-rms", type=float, default=24.0)
    trace.add_argument("--delay", type=int, default=13)
    trace.add_argument("--gaps", type=float, default=0.0, help="fraction of invalid vectors")
    trace.add_argument("--jitter", type=float, default=0.0, help="10 MHz sampling jitter, samples peak")
    trace.add_argument("--ppm", type=float, default=0.0, help="tone offset against STEP")
    args = parser.parse_args(argv)

    if args.command == "check":
        return self_check()

    from loop_gains import APPLY_CALL, RESET_CYCLES, chosen_fields
    from stimulus import make_stream
    fields = chosen_fields(args.tone_mhz * 1e6, args.amplitude, delay=args.delay)
    stream = make_stream(args.cycles, seed=args.seed, tone_hz=args.tone_mhz * 1e6,
                         tone_amplitude=args.amplitude, data_rms=args.data_rms,
                         gap_fraction=args.gaps, jitter_samples=args.jitter, offset_ppm=args.ppm)
    with open(args.output, "w") as output:
        top = PtcTop(args.ntaps, trace=output)
        for call, (valid, word) in enumerate(zip(stream.valid, stream.words)):
            if call == APPLY_CALL:
                top.apply(fields)
            top.step(valid, word, 0 if call < RESET_CYCLES else 1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
