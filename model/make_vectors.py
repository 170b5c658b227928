#!/usr/bin/env python3
"""Write the vector cases of tb/vectors from the reference model."""

import argparse
import bisect
import math
import os
import sys

import numpy as np

from rxfe_model import (CARRIERS, HB1_DEFAULT, LANES, MASK32, MASK48, ModelError, Result, Rxfe,
                        elastic_schedule, pack_word, split_words)

ADC_RATE = 245.76e6
ADC_STEP = 24576
ADC_MODULUS = 110000
SYMBOL_SAMPLES = 64
RAMP_LIMIT = 1 << 20
FIFO_LEVEL_RESET = 16
FLUSH_LIMIT = 150
VECTOR_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tb', 'vectors')


# Register writes

def carrier_writes(carrier, freq, ramp, rate, rate_ramp):
    words = (split_words(freq & MASK48, 3) + split_words(ramp & MASK32, 2)
             + split_words(rate & MASK48, 3) + split_words(rate_ramp & MASK32, 2))
    return [(0x020 + 16 * carrier + k, word) for k, word in enumerate(words)]


def lane_writes(lane, carrier, phase, delay):
    words = split_words(phase, 2) + split_words(delay, 2)
    return [(0x060 + 8 * (4 * lane + carrier) + k, word) for k, word in enumerate(words)]


def segment_writes(carrier, segment, freq, ramp, rate, rate_ramp):
    words = (split_words(freq & MASK48, 3) + split_words(ramp & MASK32, 2)
             + split_words(rate & MASK48, 3) + split_words(rate_ramp & MASK32, 2))
    writes = [(0x01A, (carrier << 6) | segment)]
    writes += [(0x010 + k, word) for k, word in enumerate(words)]
    return writes + [(0x01B, 1)]


def frequency_word(hertz):
    return round(hertz / ADC_RATE * (1 << 48))


def rate_word(ratio):
    return round(ratio * (1 << 48))


# ADC cadence and signal

def accumulator_times(cycles, offset):
    """Accept edges of an ADC paced by a phase accumulator at 245.76 Msps on 1.1 GHz."""
    assert 0 <= offset < ADC_STEP
    phase = [(k * ADC_STEP + offset) // ADC_MODULUS for k in range(-1, cycles)]
    return [k for k in range(cycles) if phase[k + 1] > phase[k]]


def random_times(rng, cycles, gaps):
    times = [0]
    while True:
        edge = times[-1] + int(rng.choice(gaps))
        if edge >= cycles:
            return times
        times.append(edge)


def modulated_carrier(rng, count):
    """QPSK at 3.84 Msym/s with a windowed-sinc pulse, unit power."""
    symbols = count // SYMBOL_SAMPLES + 8
    points = (rng.choice([-1.0, 1.0], symbols) + 1j * rng.choice([-1.0, 1.0], symbols))
    train = np.zeros(symbols * SYMBOL_SAMPLES, dtype=complex)
    train[::SYMBOL_SAMPLES] = points
    span = np.arange(-4 * SYMBOL_SAMPLES, 4 * SYMBOL_SAMPLES + 1)
    pulse = np.sinc(span / SYMBOL_SAMPLES * 1.2) * np.hamming(len(span))
    wave = np.convolve(train, pulse, mode='same')[4 * SYMBOL_SAMPLES:][:count]
    return wave / np.sqrt(np.mean(np.abs(wave) ** 2))


def antenna_samples(rng, count, carriers, noise):
    """Sum of carriers (wave, offset in Hz, rms, phase) plus noise, quantized to 12 bits."""
    s = np.arange(count)
    total = np.zeros(count, dtype=complex)
    for wave, offset, rms, phase in carriers:
        total += rms * wave[:count] * np.exp(1j * (2 * np.pi * offset / ADC_RATE * s + phase))
    total += noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count)) / np.sqrt(2)
    i = np.clip(np.round(total.real), -2048, 2047).astype(int)
    q = np.clip(np.round(total.imag), -2048, 2047).astype(int)
    return list(zip(i.tolist(), q.tolist()))


# Stimulus

def stimulus(rng, cycles, times, samples, strobes=None, drops=None):
    """One word a cycle. Idle and dropped cycles carry random data to check that it is ignored."""
    strobes = strobes or {}
    drops = drops or [set() for _ in range(LANES)]
    accepted = [dict(zip(times[lane], samples[lane])) for lane in range(LANES)]
    junk = rng.integers(-2048, 2048, size=(cycles, LANES, 2))
    words = []
    for edge in range(cycles):
        lanes = []
        for lane in range(LANES):
            sample = accepted[lane].get(edge)
            if sample is None and edge in drops[lane]:
                sample = tuple(junk[edge, lane].tolist())
            lanes.append(sample)
        words.append(pack_word(adc0=lanes[0], adc1=lanes[1], strobe=strobes.get(edge),
                               idle0=tuple(junk[edge, 0].tolist()),
                               idle1=tuple(junk[edge, 1].tolist())))
    return words


class Case:
    hb1_taps = 23
    power_checked = True

    def __init__(self, name, seed, cycles, enable):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.cycles = cycles
        self.enable = enable
        self.writes = []
        self.offsets = [-71.25e6, -18.5e6, 26.75e6, 78.0e6]
        self.levels = [300.0, 220.0, 260.0, 180.0]
        self.segments = [[] for _ in range(CARRIERS)]
        self.strobes = {}
        self.delays = {}
        self.extra_info = []
        self.restarts = []
        self.start_runs = []

    def enabled(self, lane, carrier):
        return bool(self.enable >> (4 * lane + carrier) & 1)

    def program_carriers(self, rates, rate_ramps, freq_ramps):
        for carrier in range(CARRIERS):
            self.writes += carrier_writes(carrier, frequency_word(self.offsets[carrier]),
                                          freq_ramps[carrier], rates[carrier],
                                          rate_ramps[carrier])
            for lane in range(LANES):
                phase = int(self.rng.integers(1, 1 << 32))
                delay = int(self.rng.integers(1, 1 << 32))
                self.writes += lane_writes(lane, carrier, phase, delay)
                self.delays[(lane, carrier)] = delay

    def add_segment(self, carrier, freq, ramp, rate, rate_ramp):
        segment = len(self.segments[carrier])
        self.segments[carrier].append((freq, ramp, rate, rate_ramp))
        self.writes += segment_writes(carrier, segment, freq, ramp, rate, rate_ramp)

    def signals(self, counts):
        count = max(counts)
        waves = [modulated_carrier(self.rng, count) for _ in range(CARRIERS)]
        result = []
        for lane in range(LANES):
            carriers = [(waves[c], self.offsets[c], self.levels[c],
                         float(self.rng.uniform(0, 2 * np.pi))) for c in range(CARRIERS)]
            result.append(antenna_samples(self.rng, counts[lane], carriers, noise=12.0))
        return result

    def simulate(self, words):
        model = Rxfe(self.hb1_taps)
        model.configure(self.writes + [(0x002, self.enable)])
        return model, model.run(words)

    def write(self, directory, words, result):
        outputs = result.outputs
        with open(os.path.join(directory, self.name + '.cfg'), 'w') as handle:
            for address, data in self.writes + [(0x002, self.enable)]:
                handle.write(f'{address:03x} {data:04x}\n')
        with open(os.path.join(directory, self.name + '.stim'), 'w') as handle:
            for word in words:
                handle.write(f'{word:016x}\n')
        with open(os.path.join(directory, self.name + '.exp'), 'w') as handle:
            for o in outputs:
                handle.write(f'{o.lane:x} {o.carrier:x} {o.i & 0xFFFF:04x} {o.q & 0xFFFF:04x}\n')
        with open(os.path.join(directory, self.name + '.info'), 'w') as handle:
            handle.write(f'outputs {len(outputs):x}\n')
            handle.write(f'cycles {len(words):x}\n')
            for line in self.extra_info:
                handle.write(line + '\n')
        if self.start_runs:
            with open(os.path.join(directory, self.name + '.starts'), 'w') as handle:
                for start, o in self.start_runs:
                    handle.write(f'{start:x} {o.lane:x} {o.carrier:x} {o.i & 0xFFFF:04x} {o.q & 0xFFFF:04x}\n')

    def report(self, result):
        print(f'{self.name}: {self.cycles} cycles, lane samples '
              f'{len(result.accept_times[0])} and {len(result.accept_times[1])}, '
              f'early valids dropped {result.early[0]} and {result.early[1]}, '
              f'epochs {sum(len(loads) for loads in result.loads)}')
        for lane in range(LANES):
            for carrier in range(CARRIERS):
                if not self.enabled(lane, carrier):
                    continue
                samples = np.array(result.carrier_outputs(lane, carrier), dtype=float)
                low, high = result.level_range(lane, carrier)
                if len(samples) <= 100:
                    print(f'  lane {lane} carrier {carrier}: {len(samples)} outputs, level {low} to {high}')
                    continue
                settled = samples[100:]
                power = np.mean(settled[:, 0] ** 2 + settled[:, 1] ** 2)
                expected = (self.levels[carrier] * 32767 / 8192) ** 2
                print(f'  lane {lane} carrier {carrier}: {len(samples)} outputs, '
                      f'power {10 * math.log10(power / expected):+.2f} dB against input, '
                      f'level {low} to {high}')
                yield lane, carrier, len(samples), 10 * math.log10(power / expected)


def check_power(case, result, tolerance):
    for lane, carrier, count, error in case.report(result):
        if abs(error) > tolerance:
            raise ModelError(f'{case.name}: lane {lane} carrier {carrier} output power is '
                             f'{error:+.2f} dB off the input')


# Cases

def workload():
    case = Case('workload', seed=1101, cycles=45000, enable=0xFF)
    rng = case.rng
    rates = [rate_word(r) for r in (21.5e-6, -27.0e-6, 8.25e-6, -13.75e-6)]
    rate_ramps = [int(rng.integers(-RAMP_LIMIT, RAMP_LIMIT + 1)) for _ in range(CARRIERS)]
    freq_ramps = [int(rng.integers(-(1 << 19), 1 << 19)) for _ in range(CARRIERS)]
    case.program_carriers(rates, rate_ramps, freq_ramps)

    # Epochs every 2000 to 3000 cycles, round robin over the carriers
    edge = int(rng.integers(2000, 3000))
    carrier = 0
    while edge < case.cycles - 200:
        base_freq = frequency_word(case.offsets[carrier] + rng.uniform(-30e3, 30e3))
        rate = rate_word(rng.uniform(-30e-6, 30e-6))
        case.add_segment(carrier, base_freq, int(rng.integers(-(1 << 19), 1 << 19)), rate,
                         int(rng.integers(-RAMP_LIMIT, RAMP_LIMIT + 1)))
        case.strobes[edge] = carrier
        carrier = (carrier + 1) % CARRIERS
        edge += int(rng.integers(2000, 3001))

    times = [accumulator_times(case.cycles, 0), accumulator_times(case.cycles, 17000)]
    samples = case.signals([len(t) for t in times])
    words = stimulus(rng, case.cycles, times, samples, case.strobes)
    return case, words, times, None


def adc_early():
    case = Case('adc_early', seed=2202, cycles=15000, enable=0xC3)
    rng = case.rng
    rates = [rate_word(r) for r in (-18.0e-6, 29.5e-6, -6.0e-6, 12.5e-6)]
    rate_ramps = [int(rng.integers(-RAMP_LIMIT, RAMP_LIMIT + 1)) for _ in range(CARRIERS)]
    freq_ramps = [int(rng.integers(-(1 << 19), 1 << 19)) for _ in range(CARRIERS)]
    case.program_carriers(rates, rate_ramps, freq_ramps)

    # Programmed HB1 coefficients, still at unit gain
    for i, coef in enumerate(HB1_DEFAULT[case.hb1_taps]):
        delta = (6, -3, 2, -1, -4)[i] if i < 5 else 0
        case.writes.append((0x008 + i, (coef + delta) & 0xFFFF))

    edge = int(rng.integers(2000, 3000))
    carrier = 0
    while edge < case.cycles - 200:
        case.add_segment(carrier, frequency_word(case.offsets[carrier] + rng.uniform(-30e3, 30e3)),
                         int(rng.integers(-(1 << 19), 1 << 19)),
                         rate_word(rng.uniform(-30e-6, 30e-6)),
                         int(rng.integers(-RAMP_LIMIT, RAMP_LIMIT + 1)))
        case.strobes[edge] = carrier
        carrier = (carrier + 1) % CARRIERS
        edge += int(rng.integers(2000, 3001))

    # Valids 1, 2 or 3 edges after an accepted sample, singly and together
    times = [accumulator_times(case.cycles, 5000), accumulator_times(case.cycles, 23000)]
    drops = [set(), set()]
    patterns = [(1,), (2,), (3,), (1, 2), (2, 3), (1, 3), (1, 2, 3)]
    for lane in range(LANES):
        for edge in times[lane][20:-2]:
            if rng.random() < 0.12:
                drops[lane].update(edge + d for d in patterns[int(rng.integers(len(patterns)))])
    samples = case.signals([len(t) for t in times])
    words = stimulus(rng, case.cycles, times, samples, case.strobes, drops)
    return case, words, times, sum(len(d) for d in drops)


def drift():
    case = Case('drift', seed=3303, cycles=45000, enable=0xC3)
    rates = [rate_word(0.01), rate_word(-0.01), rate_word(30e-6), rate_word(-30e-6)]
    rate_ramps = [1 << 30, -(1 << 30), RAMP_LIMIT, -RAMP_LIMIT]
    case.program_carriers(rates, rate_ramps, [0] * CARRIERS)
    times = [accumulator_times(case.cycles, 9000), accumulator_times(case.cycles, 21000)]
    samples = case.signals([len(t) for t in times])
    words = stimulus(case.rng, case.cycles, times, samples)
    return case, words, times, None


def cadence_times(rng, cycles, gap_chance):
    """Lane samples every 4 edges, now and then 5 to 7, ending on a multiple of 8 samples."""
    times = [0]
    while True:
        gap = int(rng.choice([5, 6, 7])) if rng.random() < gap_chance else 4
        if times[-1] + gap >= cycles:
            break
        times.append(times[-1] + gap)
    return times[:len(times) - len(times) % 8]


def cadence(name, seed, fifo_level):
    """Lane samples at the fastest cadence, where HB2 words reach the elastic FIFO latest before their slot."""
    case = Case(name, seed=seed, cycles=5600, enable=0xFF)
    rng = case.rng
    rates = [rate_word(r) for r in (2.5e-3, -1.5e-3, 0.6e-3, -3.0e-3)]
    rate_ramps = [int(rng.integers(-(1 << 22), 1 << 22)) for _ in range(CARRIERS)]
    case.program_carriers(rates, rate_ramps, [0] * CARRIERS)
    if fifo_level != FIFO_LEVEL_RESET:
        case.writes.append((0x003, fifo_level))

    # Loads that swing R by a few tenths of a percent, so a slot taken one place late shows
    edge = int(rng.integers(300, 400))
    while edge < case.cycles - 300:
        carrier = int(rng.integers(CARRIERS))
        sign = 1 if len(case.segments[carrier]) % 2 else -1
        case.add_segment(carrier, frequency_word(case.offsets[carrier]),
                         int(rng.integers(-(1 << 19), 1 << 19)),
                         sign * int(rng.integers(1 << 38, 1 << 40)),
                         int(rng.integers(-(1 << 22), 1 << 22)))
        case.strobes[edge] = carrier
        edge += int(rng.integers(40, 160))

    times = [cadence_times(rng, case.cycles - 40, 0.0), cadence_times(rng, case.cycles - 40, 0.05)]
    samples = case.signals([len(t) for t in times])
    words = stimulus(rng, case.cycles, times, samples, case.strobes)
    return case, words, times, None


def restart():
    """Carriers restarted in ADC pauses while the others keep their histories, at the fastest cadence."""
    case = Case('restart', seed=8808, cycles=0, enable=0xFF)
    rng = case.rng
    rates = [rate_word(r) for r in (4.5e-6, -11.0e-6, 17.5e-6, -2.25e-6)]

    # Ramps whose low 16 bits are 4 mod 8, so that R[15:0] moves on every output and often carries into R[16]
    rate_ramps = [int(rng.integers(-RAMP_LIMIT, RAMP_LIMIT + 1)) & ~0x7 | 0x4 for _ in range(CARRIERS)]
    case.program_carriers(rates, rate_ramps, [0] * CARRIERS)

    # Carriers 0 and 1 sit 5 MHz above their NCO and carry most of the power, so their outputs are steep and a
    # small error in the delay fraction reaches the output bits
    case.power_checked = False
    case.offsets = [offset + (5.0e6 if carrier < 2 else 0.0) for carrier, offset in enumerate(case.offsets)]
    case.levels = [700.0, 700.0, 200.0, 200.0]

    # Runs of lane samples four edges apart, with pauses long enough for two register writes each. The restarts
    # begin on every lane sample phase mod 8, and lane 1 carriers 0 and 1 run through, so their ramps build up
    # over the whole case.
    runs = [(5003, 0x42), (3001, 0x85), (3002, 0x4A), (3003, 0xC4), (3006, 0x09), (3003, 0x86), (3006, 0x4C),
            (3005, 0x83), (14001, 0)]
    pause = 2600
    times = [[], []]
    pauses = []
    restarted = []
    edge = 0
    for count, mask in runs:
        for lane in range(LANES):
            times[lane] += [edge + 4 * k + lane for k in range(count)]
        edge += 4 * count + 40
        if mask:
            pauses.append(edge)
            restarted.append(mask)
            edge += pause
    case.cycles = edge

    for start, mask in zip(pauses, restarted):
        case.extra_info += [f'enable {start + 100:x} {0xFF & ~mask:02x} {start + pause - 300:x}',
                            f'enable {start + 1300:x} ff {start + pause - 300:x}']
    case.restarts = list(zip(pauses, restarted))
    case.samples = case.signals([len(t) for t in times])
    words = stimulus(rng, case.cycles, times, case.samples)
    return case, words, times, None


def restart_outputs(case, model, result):
    """Replace the outputs of restarted carriers by those of each run from its own start."""
    outputs = result.outputs
    for pause, mask in case.restarts:
        for lane in range(LANES):
            times = result.accept_times[lane]
            first = bisect.bisect_left(times, pause)
            for carrier in range(CARRIERS):
                if not mask >> (4 * lane + carrier) & 1:
                    continue
                outputs = [o for o in outputs
                           if not (o.lane == lane and o.carrier == carrier and o.edge > pause)]
                again = Result([], result.accept_times, result.early, result.loads)
                model.run_carrier(again, lane, carrier, case.samples[lane], start=first)
                outputs += again.outputs
    outputs.sort(key=lambda o: (o.edge, o.lane, o.carrier))
    result.outputs = outputs


def epoch_start():
    """Carriers started in ADC pauses, each with one strobe landing from 1 to 5 edges after its sample 0."""
    case = Case('epoch_start', seed=9909, cycles=0, enable=0)
    case.power_checked = False
    rng = case.rng
    rates = [rate_word(r) for r in (6.5e-6, -14.0e-6, 22.0e-6, -3.5e-6)]
    rate_ramps = [int(rng.integers(-RAMP_LIMIT, RAMP_LIMIT + 1)) for _ in range(CARRIERS)]
    freq_ramps = [int(rng.integers(-(1 << 19), 1 << 19)) for _ in range(CARRIERS)]
    case.program_carriers(rates, rate_ramps, freq_ramps)

    # Segments 2 MHz and 0.2 % away from the initial fields, so that a load reaching either loop shows
    def strobe(carrier, edge):
        sign = 1 if len(case.segments[carrier]) % 2 else -1
        case.add_segment(carrier, frequency_word(case.offsets[carrier]) + sign * (1 << 41),
                         int(rng.integers(-(1 << 19), 1 << 19)), rates[carrier] - sign * (1 << 39),
                         int(rng.integers(-RAMP_LIMIT, RAMP_LIMIT + 1)))
        case.strobes[edge] = carrier

    # Lane 1 takes each sample one edge after lane 0, so its offsets run from 0 to 4. Every other round
    # also has a strobe in the pause after the enable, which must be lost as well.
    pause = 900
    count = 400
    times = [[], []]
    edge = 0
    for round_index in range(5):
        if round_index:
            case.extra_info.append(f'enable {edge + 100:x} 00 {edge + pause - 150:x}')
        case.extra_info.append(f'enable {edge + 400:x} ff {edge + pause - 150:x}')
        case.restarts.append((edge, 0xFF))
        edge += pause
        for carrier in range(CARRIERS):
            if round_index % 2:
                strobe(carrier, edge - 60 - carrier)
            strobe(carrier, edge + 1 + (carrier + round_index) % 5 - 5)
        for lane in range(LANES):
            times[lane] += [edge + 4 * k + lane for k in range(count)]
        edge += 4 * count + 40
    case.cycles = edge
    case.samples = case.signals([len(t) for t in times])
    words = stimulus(rng, case.cycles, times, case.samples, case.strobes)
    return case, words, times, None


def start_coverage(case, result):
    """Check that every carrier of both lanes met a load on each edge from t(s0) + 1 to t(s0) + 4."""
    covered = set()
    for pause, _ in case.restarts:
        for lane in range(LANES):
            times = result.accept_times[lane]
            start = times[bisect.bisect_left(times, pause)]
            for carrier in range(CARRIERS):
                for load in result.loads[carrier]:
                    covered.add((lane, carrier, load[0] - start))
    missing = [(n, c, d) for n in range(LANES) for c in range(CARRIERS) for d in range(1, 5)
               if (n, c, d) not in covered]
    if missing:
        raise ModelError(f'epoch_start: offsets not covered {missing}')


def flush():
    """Two stops and quick restarts while every carrier runs, with the streams stalled around them."""
    case = Case('flush', seed=1010, cycles=0, enable=0xFF)
    case.power_checked = False
    rng = case.rng
    rates = [rate_word(r) for r in (-9.5e-6, 16.0e-6, -24.5e-6, 7.0e-6)]
    rate_ramps = [int(rng.integers(-RAMP_LIMIT, RAMP_LIMIT + 1)) for _ in range(CARRIERS)]
    freq_ramps = [int(rng.integers(-(1 << 19), 1 << 19)) for _ in range(CARRIERS)]
    case.program_carriers(rates, rate_ramps, freq_ramps)

    # Each event: an ADC pause in which the streams drain, ready low from late in the pause, samples four
    # edges apart again, and the two ENABLE writes 120 edges after the pause. Every carrier restarts once.
    # Lane 1 starts six samples late, and the run lengths set the sample phase at each resume, so that the
    # shown sample is of a restarted carrier in the first event and of a running one in the second.
    times = [[], []]
    events = []
    edge = 0
    for mask, run in ((0x00, 1620), (0x7D, 1896), (0x82, 1900)):
        if mask:
            events.append((edge, mask))
            edge += 200
        first = edge
        if mask:
            run += 120
        for lane in range(LANES):
            late = 0 if mask else 6 * lane
            times[lane] += [first + 4 * k + 2 * lane for k in range(late, run // 4)]
        edge += run
    case.cycles = edge + 40
    for pause, mask in events:
        write = pause + 320
        case.extra_info.append(f'restart {pause + 150:x} {write:x} {mask:02x} {write + FLUSH_LIMIT:x}')
    case.flush_events = events
    case.samples = case.signals([len(t) for t in times])
    words = stimulus(rng, case.cycles, times, case.samples)
    return case, words, times, None


def flush_outputs(case, model, result):
    """Keep each restarted carrier's old outputs up to its first after the pause, which the bench drops
    unless it is the one shown, and list its new run for every lane sample at which the restart may begin."""
    outputs = result.outputs
    for pause, mask in case.flush_events:
        write = pause + 320
        for lane in range(LANES):
            times = result.accept_times[lane]
            resume = times[bisect.bisect_left(times, pause)]
            first = bisect.bisect_left(times, write)
            last = bisect.bisect_left(times, write + FLUSH_LIMIT + 6)
            for carrier in range(CARRIERS):
                if mask >> (4 * lane + carrier) & 1:
                    continue
                own = [o for o in outputs if o.lane == lane and o.carrier == carrier]
                after = [o for o in own if o.edge > resume]
                if not after or after[0].edge >= write - 20:
                    raise ModelError(f'flush: lane {lane} carrier {carrier} has no output between the pause '
                                     'and the writes')
                drop = set(id(o) for o in after[1:])
                outputs = [o for o in outputs if id(o) not in drop]
                for start in range(first, last + 1):
                    again = Result([], result.accept_times, result.early, result.loads)
                    model.run_carrier(again, lane, carrier, case.samples[lane], start=start)
                    case.start_runs += [(start, o) for o in again.outputs]
    result.outputs = outputs


def rounding():
    """Slow tones and HB1 pairs of +1 and -1, so that HB1 sums sit near a rounding step."""
    case = Case('rounding', seed=6606, cycles=11000, enable=0xFF)
    case.power_checked = False
    rng = case.rng
    case.offsets = [60e3, -110e3, 170e3, -230e3]
    rates = [rate_word(r) for r in (14.0e-6, -22.0e-6, 5.0e-6, -9.0e-6)]
    case.program_carriers(rates, [0] * CARRIERS, [0] * CARRIERS)
    for i in range(len(HB1_DEFAULT[case.hb1_taps])):
        case.writes.append((0x008 + i, (1 if i % 2 == 0 else -1) & 0xFFFF))

    # A constant input with one LSB of noise gives each carrier a large slow tone
    times = [accumulator_times(case.cycles, 3000), accumulator_times(case.cycles, 15000)]
    levels = [(1900, -1100), (-1500, 1700)]
    samples = []
    for lane in range(LANES):
        noise = rng.integers(-1, 2, size=(len(times[lane]), 2))
        samples.append([(levels[lane][0] + int(n[0]), levels[lane][1] + int(n[1])) for n in noise])
    words = stimulus(rng, case.cycles, times, samples)
    return case, words, times, None


def sweep_items(case, times, carrier, load_edge, output_slots):
    """Coverage items that a load on `load_edge` gives for one carrier."""
    items = set()
    for lane in range(LANES):
        if not case.enabled(lane, carrier):
            continue
        s = bisect.bisect_right(times[lane], load_edge - 1) - 1
        if s < 0:
            continue
        offset = load_edge - times[lane][s] - 1
        if offset <= 4:
            items.add(('mixer', lane, offset))
        if offset <= 2 and s % 4 == carrier and s in output_slots[lane]:
            items.add(('resampler', lane, offset))
    return items


def epoch_sweep():
    case = Case('epoch_sweep', seed=4404, cycles=20000, enable=0xFF)
    rng = case.rng
    rates = [rate_word(r) for r in (12.0e-6, -25.0e-6, 3.0e-6, 30.0e-6)]
    case.program_carriers(rates, [0] * CARRIERS, [0] * CARRIERS)

    # Lane 0 at the accumulator cadence, lane 1 with random gaps of 4 to 7
    times = [accumulator_times(case.cycles, 11000), random_times(rng, case.cycles, [4, 5, 6, 7])]
    hb2 = {(lane, carrier): [s for s in range(carrier + 4, len(times[lane]), 8)]
           for lane in range(LANES) for carrier in range(CARRIERS)}

    # Segments that move F by 2 to 4 MHz and R by 0.2 to 0.4 %, so a wrong merge shows
    def next_segment(carrier):
        k = len(case.segments[carrier])
        sign = 1 if k % 2 == 0 else -1
        freq = frequency_word(case.offsets[carrier]) + sign * (1 + k % 3 // 2) * (1 << 41)
        rate = sign * (1 + (k // 2) % 2) * (1 << 39)
        case.add_segment(carrier, freq, int(rng.integers(-(1 << 22), 1 << 22)), rate,
                         int(rng.integers(-(1 << 22), 1 << 22)))
        return rate, case.segments[carrier][-1][3]

    loads = [[] for _ in range(CARRIERS)]

    def output_slots(carrier):
        slots = []
        for lane in range(LANES):
            initial = (case.delays[(lane, carrier)], rates[carrier], 0)
            schedule = elastic_schedule(carrier, times[lane], hb2[(lane, carrier)], 0,
                                        FIFO_LEVEL_RESET, initial, loads[carrier])
            slots.append({slot.sample for slot in schedule if slot.output})
        return slots

    def place(carrier, strobe_edge):
        assert strobe_edge not in case.strobes
        rate, rate_ramp = next_segment(carrier)
        case.strobes[strobe_edge] = carrier
        loads[carrier].append((strobe_edge + 5, rate, rate_ramp))

    # Every offset 0 to 4 from t(s)+1 in both lanes, greedily
    needed = {c: {('mixer', n, d) for n in range(LANES) for d in range(5)}
              | {('resampler', n, d) for n in range(LANES) for d in range(3)}
              for c in range(CARRIERS)}
    edge = 600
    carrier = 0
    while any(needed.values()):
        if edge > case.cycles - 4000:
            raise ModelError('epoch_sweep: coverage not reached')
        if not needed[carrier]:
            carrier = (carrier + 1) % CARRIERS
            continue
        slots = output_slots(carrier)
        best, best_items = None, set()
        for load_edge in range(edge + 5, edge + 305):
            items = sweep_items(case, times, carrier, load_edge, slots) & needed[carrier]
            if len(items) > len(best_items):
                best, best_items = load_edge, items
        if best is not None:
            place(carrier, best - 5)
            needed[carrier] -= best_items
            edge = best - 5 + int(rng.integers(150, 250))
        else:
            edge += 300
        carrier = (carrier + 1) % CARRIERS

    # Two and three strobes on consecutive edges, the last one landing on an update edge
    for carrier in range(CARRIERS):
        slots = output_slots(carrier)
        resampler_edges = [times[0][s] + 2 for s in sorted(slots[0])]
        mixer_edges = [t + 1 + carrier for t in times[1]]
        for burst, update_edges in ((2, resampler_edges), (3, mixer_edges)):
            last = next(e for e in update_edges if e - 5 - burst > edge)
            for k in range(burst):
                place(carrier, last - 5 - (burst - 1) + k)
            edge = last + int(rng.integers(150, 250))
    if edge > case.cycles - 1000:
        raise ModelError('epoch_sweep: strobes run past the end')

    samples = case.signals([len(t) for t in times])
    words = stimulus(rng, case.cycles, times, samples, case.strobes)
    return case, words, times, None


def sweep_coverage(case, result):
    """Check from the model run that loads met every offset and resampler slot we aimed at."""
    covered = set()
    for carrier in range(CARRIERS):
        for load in result.loads[carrier]:
            for lane in range(LANES):
                times = result.accept_times[lane]
                s = bisect.bisect_right(times, load[0] - 1) - 1
                offset = load[0] - times[s] - 1
                covered.add((carrier, 'mixer', lane, offset))
                slot_outputs = {slot.sample for slot in result.slots[(lane, carrier)]
                                if slot.output}
                if s % 4 == carrier and s in slot_outputs:
                    covered.add((carrier, 'resampler', lane, offset))
    missing = [(c, kind, n, d) for c in range(CARRIERS) for n in range(LANES)
               for kind, top in (('mixer', 4), ('resampler', 2)) for d in range(top + 1)
               if (c, kind, n, d) not in covered]
    if missing:
        raise ModelError(f'epoch_sweep: offsets not covered {missing}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', default=VECTOR_DIR)
    parser.add_argument('--hb1-taps', type=int, default=23, choices=sorted(HB1_DEFAULT))
    parser.add_argument('cases', nargs='*',
                        default=['workload', 'adc_early', 'epoch_sweep', 'drift', 'rounding',
                                 'cadence_16', 'cadence_4', 'cadence_27', 'restart', 'epoch_start',
                                 'flush'])
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    Case.hb1_taps = args.hb1_taps

    builders = {'workload': workload, 'adc_early': adc_early, 'epoch_sweep': epoch_sweep,
                'drift': drift, 'rounding': rounding,
                'cadence_16': lambda: cadence('cadence_16', 7707, 16),
                'cadence_4': lambda: cadence('cadence_4', 7708, 4),
                'cadence_27': lambda: cadence('cadence_27', 7709, 27),
                'restart': restart, 'epoch_start': epoch_start, 'flush': flush}
    for name in args.cases:
        case, words, times, drops = builders[name]()
        model, result = case.simulate(words)

        if result.accept_times != times:
            raise ModelError(f'{name}: accepted samples differ from the intended cadence')
        if case.restarts:
            restart_outputs(case, model, result)
        if name == 'epoch_start':
            start_coverage(case, result)
        if name == 'flush':
            flush_outputs(case, model, result)
        if drops is not None and sum(result.early) != drops:
            raise ModelError(f'{name}: {sum(result.early)} valids dropped, {drops} placed')
        if name == 'epoch_sweep':
            sweep_coverage(case, result)
        if name == 'drift':
            for lane in range(LANES):
                for carrier in range(CARRIERS):
                    if case.enabled(lane, carrier):
                        low, high = result.level_range(lane, carrier)
                        case.extra_info += [f'level_min {carrier:x} {low:x}',
                                            f'level_max {carrier:x} {high:x}']
        if name == 'workload':
            for lane in range(LANES):
                for carrier in range(CARRIERS):
                    if len(result.carrier_outputs(lane, carrier)) < 1100:
                        raise ModelError('workload: fewer than 1100 outputs on a carrier')

        if case.power_checked:
            check_power(case, result, tolerance=1.0)
        else:
            list(case.report(result))
        case.write(args.out, words, result)
    return 0


if __name__ == '__main__':
    sys.exit(main())
