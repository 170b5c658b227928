import pytest

from rxfe_model import (HB1_DEFAULT, HB2_COEF, SINE_TABLE, Cic, Halfband, Mixer, ModelError,
                        Registers, Resampler, Result, Rxfe, interpolate, pack_word, sine, split_words,
                        unpack_word)


# Sine table

def test_sine_entries():
    assert len(SINE_TABLE) == 256
    assert SINE_TABLE[0] == 101
    assert SINE_TABLE[127] == 23099
    assert SINE_TABLE[255] == 32767


def test_sine_symmetry():
    for angle in range(1024):
        assert sine(angle) == -sine((angle + 512) % 1024)
        assert sine(angle) == sine((511 - angle) % 1024)
    assert sine(256 + 5) == SINE_TABLE[250]
    assert sine(768) == -32767


# Mixer

def test_mixer_worked_sample():
    # angle 0: S = T[0] = 101, C = SIN(256) = T[255] = 32767
    mixer = Mixer(phase=0x0012_3456, freq=0x0001_0000_0000, ramp=0)
    assert mixer.mix((1000, -500)) == ((32767000 - 50500 + 4096) >> 13,
                                       (-16383500 - 101000 + 4096) >> 13)
    assert mixer.mix((1000, -500)) == (3994, -2012)

    # angle 300 is quadrant 1, index 44: S = T[211], C = -T[44]
    mixer = Mixer(phase=300 << 22, freq=0, ramp=0)
    s, c = SINE_TABLE[211], -SINE_TABLE[44]
    assert mixer.mix((-2048, 2047)) == ((-2048 * c + 2047 * s + 4096) >> 13,
                                        (2047 * c + 2048 * s + 4096) >> 13)


def test_mixer_update_wraps():
    mixer = Mixer(phase=0xFFFF_FFF0, freq=0x0000_0020_1234, ramp=-2)
    mixer.update()
    assert mixer.phase == 0x10
    assert mixer.freq == 0x0000_0020_1232
    mixer = Mixer(phase=0, freq=1, ramp=-2)
    mixer.update()
    assert mixer.freq == (1 << 48) - 1


# CIC

def test_cic_step_response():
    cic = Cic()
    outputs = []
    for s in range(8):
        cic.integrate((1000, -3))
        if s % 2 == 0:
            outputs.append(cic.decimate())
    # partial sums of 1 3 3 1 are 1, 7, 8 at the even samples, then the gain of 8 holds
    assert outputs == [(125, 0), (875, -3), (1000, -3), (1000, -3)]


def test_cic_rounding():
    for value, expected in ((1, 1), (-1, -1), (3, 3), (-4, -4)):
        cic = Cic()
        for s in range(6):
            cic.integrate((value, 0))
            if s % 2:
                last = cic.decimate()
        assert last[0] == expected
    cic = Cic()
    cic.integrate((3, -3))
    assert cic.decimate() == ((3 + 4) >> 3, (-3 + 4) >> 3)


def test_cic_wraps_at_full_scale():
    cic = Cic()
    for s in range(4000):
        cic.integrate((11586, -11586))
        if s % 2:
            last = cic.decimate()
    assert last == (11586, -11586)


# Halfbands

def test_coefficients_sum_to_unit_gain():
    for coefs in list(HB1_DEFAULT.values()) + [HB2_COEF]:
        assert (1 << 15) + 2 * sum(coefs) == 1 << 16


@pytest.mark.parametrize('coefs', [HB1_DEFAULT[23], HB1_DEFAULT[27], HB1_DEFAULT[31], HB2_COEF])
def test_halfband_impulse_response(coefs):
    taps = 4 * len(coefs) - 1
    response = {}
    for phase in range(2):
        halfband = Halfband(coefs)
        for m in range(taps + 2):
            halfband.push((1 << 16 if m == 0 else 0, 0))
            if m % 2 == phase:
                response[m] = halfband.output()[0]
    # the centre tap of one half saturates, 2^15 at unit input is one above sat16
    centre = (taps - 1) // 2
    expected = [0] * (taps + 2)
    expected[centre] = 32767
    for i, coef in enumerate(coefs):
        expected[centre - 2 * i - 1] = coef
        expected[centre + 2 * i + 1] = coef
    assert [response[m] for m in range(taps + 2)] == expected


def test_halfband_dc_gain():
    halfband = Halfband(HB1_DEFAULT[27])
    for _ in range(40):
        halfband.push((-1234, 5678))
    assert halfband.output() == (-1234, 5678)


# Resampler

def test_resampler_at_zero_fraction():
    for b in (0, 1, -1, 777, -16384, 16383):
        assert interpolate(5, b, -9000, 12000, 0) == b
        assert interpolate(b, b, b, b, 0xFFFF) == b


def test_resampler_half_way():
    # cubic Lagrange at 1/2 on a straight line gives the midpoint
    assert interpolate(0, 100, 200, 300, 0x8000_0000) == 150
    assert interpolate(-300, -200, -100, 0, 0x8000_0000) == -150


def test_resampler_steps():
    resampler = Resampler(delay=0x1000_0000, rate=-0x2000_0000 << 16, ramp=0)
    assert resampler.step() == 0
    assert (resampler.position, resampler.mu) == (1, 0xF000_0000)

    resampler = Resampler(delay=0xC000_0000, rate=-0x4000_0000 << 16, ramp=0)
    assert resampler.step() == 1
    assert (resampler.position, resampler.mu) == (2, 0x8000_0000)

    resampler = Resampler(delay=0xF000_0000, rate=0x2000_0000 << 16, ramp=0)
    assert resampler.step() == 2
    assert (resampler.position, resampler.mu) == (3, 0x1000_0000)


# Epoch merge

def merge_case(offset):
    """One carrier-0 load landing `offset` edges after the mixer update of lane sample 20."""
    writes = [(0x003, 4), (0x020, 0x0000), (0x021, 0x0000), (0x022, 0x0100),
              (0x01A, 0x000)]
    writes += [(0x010 + k, word) for k, word in enumerate(
        [0x0000, 0x0000, 0x0800, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000])]
    writes += [(0x01B, 1), (0x002, 0x01)]
    model = Rxfe()
    model.configure(writes)

    update_edge = 20 * 4 + 1
    words = []
    for edge in range(480):
        strobe = 0 if edge == update_edge + offset - 5 else None
        words.append(pack_word(adc0=(1000, 0) if edge % 4 == 0 else None, strobe=strobe))
    result = model.run(words)
    return result


def test_load_merged_on_update_edge():
    mixer = Mixer(phase=0, freq=1 << 40, ramp=5)
    mixer.update(load=(3 << 40, 7))
    assert mixer.phase == 1 << 24
    assert (mixer.freq, mixer.ramp) == (3 << 40, 7)

    before, on, after = (merge_case(offset) for offset in (-1, 0, 1))
    assert before.loads[0][0][0] == 80
    assert on.loads[0][0][0] == 81
    later = merge_case(100)
    assert before.outputs != on.outputs
    assert after.outputs != later.outputs

    # A load on the update edge leaves the same state as one just after it
    assert on.outputs == after.outputs


def test_load_on_resampler_edge():
    resampler = Resampler(delay=0, rate=1 << 44, ramp=0)
    resampler.step(load=(0, 3))
    assert resampler.mu == 1 << 28
    assert (resampler.rate, resampler.ramp) == (0, 3)


# Epoch load at a carrier's start

START_EDGE = 40
START_FIELDS = (0x0123_4567_89AB, 0x0000_0345, 0x0004_5678_9ABC, 0xFFFF_FF00)


def start_case(carrier, offset, segment):
    """Outputs of one lane 0 carrier whose sample 0 is accepted at edge 40, with one strobe for it landing
    `offset` edges after that sample (none for None)."""
    freq, ramp, rate, rate_ramp = START_FIELDS
    words = (split_words(freq, 3) + split_words(ramp, 2) + split_words(rate, 3) + split_words(rate_ramp, 2))
    writes = [(0x003, 4)] + [(0x020 + 16 * carrier + k, word) for k, word in enumerate(words)]
    writes += [(0x060 + 8 * carrier + k, word) for k, word in enumerate((0x1111, 0x2222, 0x3333, 0x4444))]
    words = split_words(segment[0], 3) + split_words(segment[1], 2) + split_words(segment[2], 3)
    words += split_words(segment[3], 2)
    writes += [(0x01A, carrier << 6)] + [(0x010 + k, word) for k, word in enumerate(words)]
    writes += [(0x01B, 1), (0x002, 1 << carrier)]
    model = Rxfe()
    model.configure(writes)

    strobe_edge = None if offset is None else START_EDGE + offset - 5
    stimulus = []
    for edge in range(900):
        s = (edge - START_EDGE) // 4
        sample = ((s * 733) % 3001 - 1500, (s * 1171) % 2999 - 1499)
        adc = sample if edge >= START_EDGE and edge % 4 == 0 else None
        stimulus.append(pack_word(adc0=adc, strobe=carrier if edge == strobe_edge else None))
    result = model.run(stimulus)
    assert result.accept_times[0][0] == START_EDGE
    return result.carrier_outputs(0, carrier)


def test_load_lost_at_carrier_start():
    freq, ramp, rate, rate_ramp = START_FIELDS
    segment = (freq + (1 << 41), -77, rate - (1 << 40), 123)
    for carrier in range(4):
        last_lost = 1 + max(1, carrier)
        initial = start_case(carrier, None, segment)
        assert len(initial) > 20
        for offset in range(-3, last_lost + 1):
            assert start_case(carrier, offset, segment) == initial, (carrier, offset)
        assert start_case(carrier, last_lost + 1, segment) != initial


def test_load_after_start_reaches_both_loops():
    freq, ramp, rate, rate_ramp = START_FIELDS
    nco_only = (freq + (1 << 41), -77, rate, rate_ramp)
    delay_only = (freq, ramp, rate - (1 << 40), 123)
    for carrier in range(4):
        last_lost = 1 + max(1, carrier)
        for segment in (nco_only, delay_only):
            initial = start_case(carrier, None, segment)
            assert start_case(carrier, last_lost, segment) == initial
            loaded = start_case(carrier, last_lost + 1, segment)
            assert loaded != initial
            # Both loops' next updates come after the edge, so one edge later loads the same
            assert start_case(carrier, last_lost + 2, segment) == loaded


def restart_run(carrier, offset, end=None):
    """Outputs of lane 0 carrier `carrier` restarted at lane sample 60 while the ADC runs, with one strobe for it
    landing `offset` edges after that sample (none for None)."""
    freq, ramp, rate, rate_ramp = START_FIELDS
    segment = (freq + (1 << 41), -77, rate - (1 << 40), 123)
    words = (split_words(freq, 3) + split_words(ramp, 2) + split_words(rate, 3) + split_words(rate_ramp, 2))
    writes = [(0x003, 4)] + [(0x020 + 16 * carrier + k, word) for k, word in enumerate(words)]
    words = split_words(segment[0], 3) + split_words(segment[1], 2) + split_words(segment[2], 3)
    words += split_words(segment[3], 2)
    writes += [(0x01A, carrier << 6)] + [(0x010 + k, word) for k, word in enumerate(words)]
    writes += [(0x01B, 1), (0x002, 0x0F)]
    model = Rxfe()
    model.configure(writes)

    times = [4 * s + s // 3 for s in range(250)]
    samples = [((s * 733) % 3001 - 1500, (s * 1171) % 2999 - 1499) for s in range(len(times))]
    accepted = dict(zip(times, samples))
    strobe_edge = None if offset is None else times[60] + offset - 5
    stimulus = [pack_word(adc0=accepted.get(edge), strobe=carrier if edge == strobe_edge else None)
                for edge in range(times[-1] + 40)]
    result = model.run(stimulus)
    assert result.accept_times[0] == times
    again = Result([], result.accept_times, result.early, result.loads)
    model.run_carrier(again, 0, carrier, samples, start=60, end=end)
    return again.carrier_outputs(0, carrier)


def test_restart_in_mid_stream():
    for carrier in range(4):
        last_lost = 1 + max(1, carrier)
        initial = restart_run(carrier, None)
        assert len(initial) > 15
        for offset in range(-6, last_lost + 1):
            assert restart_run(carrier, offset) == initial, (carrier, offset)
        assert restart_run(carrier, last_lost + 1) != initial

        # A run cut at a lane sample is the start of the whole run
        short = restart_run(carrier, 0, end=150)
        assert 0 < len(short) < len(initial) and short == initial[:len(short)]


# Registers and stimulus

def test_registers():
    registers = Registers(31)
    assert registers.read(0x001) == 31
    assert registers.read(0x00F) == (-8) & 0xFFFF
    assert not registers.write(0x000, 1)
    assert not registers.write(0x007, 1)
    assert not registers.write(0x02A, 1)
    assert not registers.write(0x01B, 1)
    assert registers.read(0x004) == 4
    assert registers.write(0x004, 4)
    assert registers.read(0x004) == 0
    assert registers.read(0x003) == 16


def test_stimulus_word_round_trip():
    word = pack_word(adc0=(-2048, 2047), adc1=(5, -6), strobe=3)
    assert word >> 53 == 0
    assert unpack_word(word) == ([(True, (-2048, 2047)), (True, (5, -6))], 3)
    assert unpack_word(pack_word(idle1=(1, 1))) == ([(False, (0, 0)), (False, (1, 1))], None)


def test_low_fifo_level_underflows():
    model = Rxfe()
    model.configure([(0x003, 2), (0x002, 0x01)])
    words = [pack_word(adc0=(100, 100) if edge % 4 == 0 else None) for edge in range(400)]
    with pytest.raises(ModelError, match='underflow'):
        model.run(words)


def test_unwritten_segment_is_refused():
    model = Rxfe()
    model.configure([(0x002, 0x01)])
    with pytest.raises(ModelError, match='never written'):
        model.run([pack_word(strobe=2)])
