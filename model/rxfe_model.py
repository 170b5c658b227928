"""Bit-exact reference model of the rxfe receive front end.

We replay the register writes of a case at time zero and then the stimulus word by word,
keyed to the core edge at which each lane sample is accepted, so that epoch loads merge
with the mixer and resampler updates on exactly the edges the hardware uses.
"""

import bisect
import math
from dataclasses import dataclass, field

MASK16 = (1 << 16) - 1
MASK19 = (1 << 19) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

LANES = 2
CARRIERS = 4
SEGMENTS = 64
FIFO_PLACES = 32
OVERFLOW_MARGIN = 2


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


class ModelError(Exception):
    pass


# Sine table

SINE_TABLE = [int(math.floor(32767 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5))
              for k in range(256)]


def sine(angle):
    quadrant = (angle >> 8) & 3
    index = angle & 255
    if quadrant & 1:
        index = 255 - index
    value = SINE_TABLE[index]
    return -value if quadrant & 2 else value


# Halfband coefficients

HB1_DEFAULT = {
    23: (20304, -5442, 2063, -689, 159, -11),
    27: (20466, -5839, 2539, -1083, 392, -101, 10),
    31: (20559, -6101, 2883, -1415, 643, -247, 70, -8),
}

HB2_COEF = (19896, -4532, 1129, -109)


# Mixer

class Mixer:
    def __init__(self, phase, freq, ramp):
        self.phase = phase & MASK32
        self.freq = freq & MASK48
        self.ramp = ramp & MASK32

    def mix(self, sample):
        angle = self.phase >> 22
        s = sine(angle)
        c = sine((angle + 256) & 1023)
        x_i, x_q = sample
        return ((x_i * c + x_q * s + 4096) >> 13,
                (x_q * c - x_i * s + 4096) >> 13)

    def update(self, load=None):
        self.phase = (self.phase + (self.freq >> 16)) & MASK32
        if load is None:
            self.freq = (self.freq + signed(self.ramp, 32)) & MASK48
        else:
            self.load(*load)

    def load(self, freq, ramp):
        self.freq = freq & MASK48
        self.ramp = ramp & MASK32


# CIC

class Cic:
    def __init__(self):
        self.integrators = [[0, 0, 0], [0, 0, 0]]
        self.combs = [[0, 0, 0], [0, 0, 0]]

    def integrate(self, sample):
        for part, value in enumerate(sample):
            stage = self.integrators[part]
            stage[0] = (stage[0] + value) & MASK19
            stage[1] = (stage[1] + stage[0]) & MASK19
            stage[2] = (stage[2] + stage[1]) & MASK19

    def decimate(self):
        result = []
        for part in range(2):
            kept = self.combs[part]
            d = self.integrators[part][2]
            c1 = (d - kept[0]) & MASK19
            c2 = (c1 - kept[1]) & MASK19
            c3 = (c2 - kept[2]) & MASK19
            self.combs[part] = [d, c1, c2]
            result.append((signed(c3, 19) + 4) >> 3)
        return tuple(result)


# Halfband

class Halfband:
    def __init__(self, coefs):
        self.coefs = tuple(coefs)
        self.centre = 2 * len(self.coefs) - 1
        self.taps = 2 * self.centre + 1
        self.history = []

    def push(self, sample):
        self.history.append(sample)
        if len(self.history) > self.taps:
            del self.history[0]

    def delayed(self, distance, part):
        index = len(self.history) - 1 - distance
        return self.history[index][part] if index >= 0 else 0

    def output(self):
        result = []
        for part in range(2):
            total = (1 << 15) * self.delayed(self.centre, part) + (1 << 15)
            for i, coef in enumerate(self.coefs):
                total += coef * (self.delayed(self.centre - 2 * i - 1, part)
                                 + self.delayed(self.centre + 2 * i + 1, part))
            result.append(sat16(total >> 16))
        return tuple(result)


# Resampler

def interpolate(a, b, c, d, mu):
    m = mu >> 16
    d3 = -a + 3 * b - 3 * c + d
    d2 = 3 * a - 6 * b + 3 * c
    d1 = -2 * a - 3 * b + 6 * c - d
    h2 = d2 + ((d3 * m) >> 16)
    h1 = d1 + ((h2 * m) >> 16)
    h0 = 6 * b + ((h1 * m) >> 16)
    return sat16((10923 * h0 + 32768) >> 16)


class Resampler:
    def __init__(self, delay, rate, ramp):
        self.position = 1
        self.mu = delay & MASK32
        self.rate = rate & MASK48
        self.ramp = ramp & MASK32

    def step(self, load=None):
        total = self.mu + (1 << 32) + signed(self.rate >> 16, 32)
        carry = total >> 32
        self.mu = total & MASK32
        self.position += carry
        if load is None:
            self.rate = (self.rate + signed(self.ramp, 32)) & MASK48
        else:
            self.load(*load)
        return carry

    def load(self, rate, ramp):
        self.rate = rate & MASK48
        self.ramp = ramp & MASK32


@dataclass
class Slot:
    sample: int
    edge: int
    level: int
    position: int = 0
    mu: int = 0
    output: bool = False


def start_edge(times, start, carrier):
    """Last edge of a carrier's start. Loads up to it are lost in both loops."""
    return times[start] + 1 + max(1, carrier)


def elastic_schedule(carrier, times, hb2_samples, start, fifo_level, initial, loads):
    """Yield the resampler slots of one carrier in one lane, with the FIFO level rules.

    `loads` holds (edge, rate, ramp) sorted by edge and `initial` is (delay, rate, ramp).
    """
    last_lost = start_edge(times, start, carrier)
    pending = [load for load in loads if load[0] > last_lost]
    resampler = Resampler(*initial)
    written = 0
    first = start + (carrier - start) % 4

    for s in range(first, len(times), 4):
        edge = times[s] + 2
        while pending and pending[0][0] < edge:
            resampler.load(*pending.pop(0)[1:])
        on_edge = pending.pop(0)[1:] if pending and pending[0][0] == edge else None

        while written < len(hb2_samples) and hb2_samples[written] <= s - 8:
            written += 1
        level = written - resampler.position + 1
        slot = Slot(s, edge, level, resampler.position, resampler.mu)

        # FIFO_LEVEL below 4 lets a slot find the window missing
        if level >= fifo_level and level < 4:
            raise ModelError(f'carrier {carrier} would underflow at lane sample {s}')
        # Outputs up to s may already be written, so we check them with a margin
        written_by_now = bisect.bisect_right(hb2_samples, s)
        if written_by_now >= resampler.position + FIFO_PLACES - OVERFLOW_MARGIN:
            raise ModelError(f'carrier {carrier} would overflow at lane sample {s}')

        if level >= fifo_level:
            slot.output = True
            resampler.step(on_edge)
        elif on_edge is not None:
            resampler.load(*on_edge)
        yield slot


# Registers

class Registers:
    def __init__(self, hb1_taps=27):
        if hb1_taps not in HB1_DEFAULT:
            raise ModelError(f'HB1_TAPS {hb1_taps} is not 23, 27 or 31')
        self.hb1_taps = hb1_taps
        self.enable = 0
        self.fifo_level = 16
        self.status = [0, 0, 0]
        self.hb1_coef = list(HB1_DEFAULT[hb1_taps])
        self.seg_data = [0] * 10
        self.seg_received = 0
        self.seg_addr = 0
        self.seg_pointer = [0] * CARRIERS
        self.init_carrier = [[0] * 10 for _ in range(CARRIERS)]
        self.init_lane = [[0] * 4 for _ in range(LANES * CARRIERS)]
        self.nco_memory = {}
        self.delay_memory = {}

    def write(self, address, data):
        """Carry out one ring write and return whether it is accepted."""
        data &= MASK16
        if address == 0x002:
            self.enable = data & 0xFF
        elif address == 0x003:
            self.fifo_level = data & 0x1F
        elif 0x004 <= address <= 0x006:
            self.status[address - 0x004] &= ~data
        elif 0x008 <= address <= 0x00F:
            if address - 0x008 < len(self.hb1_coef):
                self.hb1_coef[address - 0x008] = signed(data, 16)
        elif 0x010 <= address <= 0x019:
            self.seg_data[address - 0x010] = data
            self.seg_received |= 1 << (address - 0x010)
        elif address == 0x01A:
            self.seg_addr = data & 0xFF
        elif address == 0x01B:
            return self.commit()
        elif 0x01C <= address <= 0x01F:
            self.seg_pointer[address - 0x01C] = data & 0x3F
        elif 0x020 <= address < 0x060 and (address & 15) < 10:
            self.init_carrier[(address - 0x020) >> 4][address & 15] = data
        elif 0x060 <= address < 0x0A0 and (address & 7) < 4:
            self.init_lane[(address - 0x060) >> 3][address & 7] = data
        else:
            return False
        return True

    def read(self, address):
        if address == 0x000:
            return 0x5258
        if address == 0x001:
            return self.hb1_taps
        if address == 0x002:
            return self.enable
        if address == 0x003:
            return self.fifo_level
        if 0x004 <= address <= 0x006:
            return self.status[address - 0x004]
        if 0x008 <= address <= 0x00F:
            index = address - 0x008
            return self.hb1_coef[index] & MASK16 if index < len(self.hb1_coef) else 0
        if 0x010 <= address <= 0x019:
            return self.seg_data[address - 0x010]
        if address == 0x01A:
            return self.seg_addr
        if address == 0x01B:
            return 0
        if 0x01C <= address <= 0x01F:
            return self.seg_pointer[address - 0x01C]
        if 0x020 <= address < 0x060 and (address & 15) < 10:
            return self.init_carrier[(address - 0x020) >> 4][address & 15]
        if 0x060 <= address < 0x0A0 and (address & 7) < 4:
            return self.init_lane[(address - 0x060) >> 3][address & 7]
        raise ModelError(f'address {address:03x} is not in the map')

    def commit(self):
        complete = self.seg_received == 0x3FF
        self.seg_received = 0
        if not complete:
            self.status[0] |= 4
            return False
        words = self.seg_data
        self.nco_memory[self.seg_addr] = join_words(words[0:5])
        self.delay_memory[self.seg_addr] = join_words(words[5:10])
        return True

    def strobe(self, carrier):
        """Read the next segment of a carrier and advance its pointer."""
        address = (carrier << 6) | self.seg_pointer[carrier]
        self.seg_pointer[carrier] = (self.seg_pointer[carrier] + 1) % SEGMENTS
        if address not in self.nco_memory:
            raise ModelError(f'epoch of carrier {carrier} reads segment {address & 63}, '
                             'which was never written')
        nco = self.nco_memory[address]
        delay = self.delay_memory[address]
        return (nco & MASK48, (nco >> 48) & MASK32, delay & MASK48, (delay >> 48) & MASK32)

    def carrier_fields(self, carrier):
        words = self.init_carrier[carrier]
        return (join_words(words[0:3]), join_words(words[3:5]),
                join_words(words[5:8]), join_words(words[8:10]))

    def lane_fields(self, lane, carrier):
        words = self.init_lane[4 * lane + carrier]
        return join_words(words[0:2]), join_words(words[2:4])


def join_words(words):
    value = 0
    for k, word in enumerate(words):
        value |= (word & MASK16) << (16 * k)
    return value


def split_words(value, count):
    return [(value >> (16 * k)) & MASK16 for k in range(count)]


# Stimulus words

def pack_word(adc0=None, adc1=None, strobe=None, idle0=(0, 0), idle1=(0, 0)):
    """Pack one stimulus word. A lane given a sample drives valid, otherwise its idle data."""
    word = 0
    for lane, sample, idle in ((0, adc0, idle0), (1, adc1, idle1)):
        i, q = sample if sample is not None else idle
        bits = (q & 0xFFF) | ((i & 0xFFF) << 12) | ((sample is not None) << 24)
        word |= bits << (25 * lane)
    if strobe is not None:
        word |= ((strobe & 3) << 50) | (1 << 52)
    return word


def unpack_word(word):
    lanes = []
    for lane in range(LANES):
        bits = word >> (25 * lane)
        lanes.append((bool(bits >> 24 & 1), (signed(bits >> 12, 12), signed(bits, 12))))
    strobe = (word >> 50) & 3 if word >> 52 & 1 else None
    return lanes, strobe


# Block

@dataclass
class Output:
    edge: int
    lane: int
    carrier: int
    i: int
    q: int


@dataclass
class Result:
    outputs: list
    accept_times: list
    early: list
    loads: list
    slots: dict = field(default_factory=dict)

    def carrier_outputs(self, lane, carrier):
        return [(o.i, o.q) for o in self.outputs if o.lane == lane and o.carrier == carrier]

    def level_range(self, lane, carrier):
        """Level range over the slots from the carrier's first output on."""
        slots = self.slots[(lane, carrier)]
        first = next((k for k, slot in enumerate(slots) if slot.output), None)
        if first is None:
            return None
        levels = [slot.level for slot in slots[first:]]
        return min(levels), max(levels)


class Rxfe:
    def __init__(self, hb1_taps=27):
        self.registers = Registers(hb1_taps)

    def configure(self, writes):
        for address, data in writes:
            if not self.registers.write(address, data):
                raise ModelError(f'write {address:03x} {data:04x} would not be accepted')

    def run(self, words):
        registers = self.registers

        # ADC accept rule
        accept_times = [[] for _ in range(LANES)]
        lane_samples = [[] for _ in range(LANES)]
        early = [0] * LANES
        strobes = []
        for edge, word in enumerate(words):
            lanes, strobe = unpack_word(word)
            for lane, (valid, sample) in enumerate(lanes):
                if not valid:
                    continue
                times = accept_times[lane]
                if times and edge - times[-1] < 4:
                    early[lane] += 1
                    registers.status[0] |= 1 << lane
                    continue
                times.append(edge)
                lane_samples[lane].append(sample)
            if strobe is not None:
                strobes.append((edge, strobe))

        # Epoch loads land five edges after the strobe
        loads = [[] for _ in range(CARRIERS)]
        for edge, carrier in strobes:
            loads[carrier].append((edge + 5,) + registers.strobe(carrier))

        result = Result([], accept_times, early, loads)
        for lane in range(LANES):
            for carrier in range(CARRIERS):
                if registers.enable >> (4 * lane + carrier) & 1 and accept_times[lane]:
                    self.run_carrier(result, lane, carrier, lane_samples[lane], start=0)
        result.outputs.sort(key=lambda o: (o.edge, o.lane, o.carrier))
        return result

    def run_carrier(self, result, lane, carrier, samples, start, end=None):
        """Run one carrier from lane sample `start`, up to but not including lane sample `end`."""
        registers = self.registers
        times = result.accept_times[lane][:end]
        last_lost = start_edge(times, start, carrier)
        loads = [load for load in result.loads[carrier] if load[0] > last_lost]
        freq, ramp, rate, rate_ramp = registers.carrier_fields(carrier)
        phase, delay = registers.lane_fields(lane, carrier)

        # Mixer, CIC and halfbands
        mixer_loads = [(edge, f, g) for edge, f, g, _, _ in loads]
        cic = Cic()
        hb1 = Halfband(registers.hb1_coef)
        hb2 = Halfband(HB2_COEF)
        hb2_samples = []
        fifo = []
        mixer = Mixer(phase, freq, ramp)
        for s in range(start, len(times)):
            edge = times[s] + 1 + carrier
            while mixer_loads and mixer_loads[0][0] < edge:
                mixer.load(*mixer_loads.pop(0)[1:])
            on_edge = mixer_loads.pop(0)[1:] if mixer_loads and mixer_loads[0][0] == edge else None
            y = mixer.mix(samples[s])
            mixer.update(on_edge)

            cic.integrate(y)
            if (s - carrier) % 2:
                continue
            hb1.push(cic.decimate())
            if (s - carrier) % 4:
                continue
            hb2.push(hb1.output())
            if (s - carrier - 4) % 8:
                continue
            fifo.append(hb2.output())
            hb2_samples.append(s)

        # Elastic FIFO and resampler
        delay_loads = [(edge, r, q) for edge, _, _, r, q in loads]
        slots = []
        for slot in elastic_schedule(carrier, times, hb2_samples, start, registers.fifo_level,
                                     (delay, rate, rate_ramp), delay_loads):
            slots.append(slot)
            if not slot.output:
                continue
            window = fifo[slot.position - 1:slot.position + 3]
            value = [interpolate(*(x[part] for x in window), slot.mu) for part in range(2)]
            result.outputs.append(Output(slot.edge, lane, carrier, *value))
        result.slots[(lane, carrier)] = slots
