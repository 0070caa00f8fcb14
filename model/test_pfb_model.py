# Reference model tests

import fractions
import math
import pathlib

import numpy as np
import pytest

import pfb_model as model

REPOSITORY = pathlib.Path(__file__).resolve().parents[1]
CASES = REPOSITORY / "tests" / "cases"
FULL_SCALE = 1 << 16

# Bounds on a component, from the specification's word width table
TABLE_BOUNDS = {
    "MAC": 65536,
    "stage 1": 131072,
    "stage 2": 262144,
    "twiddle 1": 370739,
    "stage 3": 741478,
    "stage 4": 1482955,
    "twiddle 2": 1482998,
    "stage 5": 2965995,
    "stage 6": 5931990,
}

ANGLE = 2 * np.pi * np.arange(64) / 64
EXACT_TWIDDLE = np.exp(-1j * ANGLE)
QUANTIZED_TWIDDLE = np.rint(16384 * np.cos(ANGLE)) - 1j * np.rint(16384 * np.sin(ANGLE))
FIRST_EXPONENTS = sorted({r * k for r in range(4) for k in range(16)})
SECOND_EXPONENTS = sorted({4 * r * k for r in range(4) for k in range(4)})


def twiddle_errors(exponents):
    quantized = QUANTIZED_TWIDDLE[exponents] / 16384
    deviation = np.abs(quantized - EXACT_TWIDDLE[exponents]).max()
    gain = np.abs(quantized).max() - 1
    return deviation, gain


DEVIATION_1, GAIN_1 = twiddle_errors(FIRST_EXPONENTS)
DEVIATION_2, GAIN_2 = twiddle_errors(SECOND_EXPONENTS)
HALF_UNIT = 0.5 * np.sqrt(2)

# Rounding of the two twiddle stages, carried to a channel component
TWIDDLE_ROUNDING = 16 * HALF_UNIT * (1 + GAIN_2) + 4 * HALF_UNIT
MAC_ROUNDING = 64 * HALF_UNIT
TWIDDLE_SCALE = DEVIATION_1 + (1 + GAIN_1) * DEVIATION_2


def fft_error_bound(y):
    """Largest error of a component of X against the exact DFT of y."""
    magnitude = np.abs(y[..., 0] + 1j * y[..., 1]).sum(axis=-1)
    return TWIDDLE_ROUNDING + TWIDDLE_SCALE * magnitude


def layer_fft_linear(y):
    """The layer algorithm on complex numbers with the quantized twiddles
    and no rounding. Returns the value after every step."""
    v = y[..., 0].astype(complex) + 1j * y[..., 1]
    steps = {"MAC": v.copy()}
    m = np.arange(64)
    swap = np.array([0, 2, 1, 3])
    for stage in range(1, 7):
        h = 1 << (6 - stage)
        top = m[(m & h) == 0]
        a, b = v[..., top].copy(), v[..., top + h].copy()
        v[..., top], v[..., top + h] = a + b, a - b
        if stage in (1, 3, 5):
            rotate = ((m & h) != 0) & ((m & (h // 2)) != 0)
            v[..., rotate] *= -1j
        steps[f"stage {stage}"] = v.copy()
        if stage in (2, 4):
            block = 4 * h
            p = m % block
            exponent = swap[p // h] * (p % h) * (64 // block)
            v = v * QUANTIZED_TWIDDLE[exponent] / 16384
            steps[f"twiddle {stage // 2}"] = v.copy()
    return steps


def rounding_slack():
    """Largest effect of the twiddle rounding on a component at each step."""
    slack = {}
    magnitude = 0.0
    for name in TABLE_BOUNDS:
        if name.startswith("twiddle"):
            slack[name] = magnitude * (1 + max(GAIN_1, GAIN_2)) + 0.5
            magnitude = magnitude * (1 + max(GAIN_1, GAIN_2)) + HALF_UNIT
        else:
            if name != "MAC" and name != "stage 1":
                magnitude *= 2
            slack[name] = magnitude
    return slack


def sample(valid, first, source, value):
    return (valid, first, source, value % 256 - 128, (value * 7) % 256 - 128)


def ddc_frame(source, start=0, length=64):
    return [sample(1, int(position == 0), source, start + position)
            for position in range(length)]


def default_settings(shift=8):
    return [model.Setting(model.windowed_sinc(np.hanning), shift)]


def clipping_frame(source, components, spread=False):
    """A frame of -128 on the given components (0 for I, 1 for Q), at
    branch 0 alone or on every branch."""
    frame = []
    for position in range(64):
        value = [0, 0]
        if spread or position == 0:
            for component in components:
                value[component] = -128
        frame.append((1, int(position == 0), source, value[0], value[1]))
    return frame


def clipping_settings():
    return [model.Setting(np.full((4, 64), -32768, dtype=np.int64), 0)]


# Twiddles and order

def test_twiddle_table_matches_numpy():
    exact = 16384 * EXACT_TWIDDLE
    assert np.array_equal(model.TWIDDLE_COS, np.rint(exact.real))
    assert np.array_equal(model.TWIDDLE_SIN, np.rint(-exact.imag))

    # Check that no entry sits on a rounding tie
    fraction = np.abs(np.concatenate([exact.real, exact.imag]) % 1 - 0.5)
    assert fraction.min() > 1e-3
    assert model.TWIDDLE_COS[0] == 16384 and model.TWIDDLE_SIN[16] == 16384
    assert max(FIRST_EXPONENTS) == 45 and max(SECOND_EXPONENTS) == 36
    print(f"\ntwiddle gain 1 + {max(GAIN_1, GAIN_2):.3e}, "
          f"deviation {DEVIATION_1:.3e} and {DEVIATION_2:.3e}")


def test_twiddle_exponents_follow_radix_2_squared():
    assert set(model.twiddle_exponents(16)) == set(FIRST_EXPONENTS)
    assert set(model.twiddle_exponents(4)) == set(SECOND_EXPONENTS)


def test_output_order_is_bit_reversed():
    order = list(model.OUTPUT_ORDER)
    assert order[:8] == [0, 32, 16, 48, 8, 40, 24, 56]
    assert sorted(order) == list(range(64))
    assert all(order[order[m]] == m for m in range(64))


# FFT against numpy

def test_fft_matches_numpy_within_rounding_bound():
    generator = np.random.default_rng(11)
    y = generator.integers(-FULL_SCALE, FULL_SCALE + 1, size=(400, 64, 2))
    y = np.concatenate([
        y,
        FULL_SCALE * np.eye(64, dtype=np.int64)[:, :, None].repeat(2, axis=2),
        np.stack([np.rint(60000 * np.cos(2 * np.pi * k * np.arange(64) / 64 + 0.3)).astype(np.int64)
                  for k in range(64)])[:, :, None].repeat(2, axis=2),
    ])
    spectrum = model.fft(y)
    reference = np.fft.fft(y[..., 0] + 1j * y[..., 1], axis=-1)
    error = np.maximum(np.abs(spectrum[..., 0] - reference.real),
                       np.abs(spectrum[..., 1] - reference.imag)).max(axis=-1)
    bound = fft_error_bound(y)
    print(f"\nFFT error: worst {error.max():.2f}, worst fraction of bound "
          f"{(error / bound).max():.3f}, bound {bound.min():.1f} to {bound.max():.1f}")
    assert np.all(error <= bound)


def round_half_up(numerator, denominator):
    return math.floor(fractions.Fraction(int(numerator), int(denominator)) + fractions.Fraction(1, 2))


def reference_fft(y):
    """The layer algorithm written out element by element in Python integers."""
    v = [tuple(pair) for pair in y.tolist()]
    for stage in range(1, 7):
        h = 2 ** (6 - stage)
        for m in range(64):
            if m & h == 0:
                (a_re, a_im), (b_re, b_im) = v[m], v[m + h]
                v[m], v[m + h] = (a_re + b_re, a_im + b_im), (a_re - b_re, a_im - b_im)
        if stage in (1, 3, 5):
            for m in range(64):
                if m & h and m & (h // 2):
                    v[m] = (v[m][1], -v[m][0])
        if stage in (2, 4):
            block = 4 * h
            for m in range(64):
                p = m % block
                e = [0, 2, 1, 3][p // h] * (p % h) * (64 // block)
                c = round(16384 * math.cos(2 * math.pi * e / 64))
                s = round(16384 * math.sin(2 * math.pi * e / 64))
                re, im = v[m]
                v[m] = (round_half_up(re * c + im * s, 16384), round_half_up(im * c - re * s, 16384))
    channels = [None] * 64
    for m in range(64):
        channels[int("{:06b}".format(m)[::-1], 2)] = v[m]
    return np.array(channels)


def test_mac_and_output_round_half_up():
    generator = np.random.default_rng(13)
    samples = generator.integers(-128, 128, size=(20, 64, 2))
    history = generator.integers(-128, 128, size=(20, 3, 64, 2))
    coefficients = generator.integers(-32768, 32768, size=(20, 4, 64))

    # Put exact halves among the sums
    coefficients[:, :, :8] = 0
    coefficients[:, 0, :8] = 128
    y = model.mac(samples, history, coefficients)
    taps = np.concatenate([samples[:, None], history], axis=1)
    for frame in range(20):
        for b in range(64):
            for part in range(2):
                total = sum(int(coefficients[frame, t, b]) * int(taps[frame, t, b, part])
                            for t in range(4))
                assert y[frame, b, part] == round_half_up(total, 256)

    spectrum = generator.integers(-6_000_000, 6_000_001, size=(16, 64, 2))
    spectrum[:, :4] = [[-3 * 2 ** 14, 2 ** 13], [-(2 ** 13), 2 ** 13 - 1], [1, -1], [-8190, 4096]]
    for shift in range(16):
        words, clipped = model.output(spectrum, shift)
        for value, word, clip in zip(spectrum.ravel(), words.ravel(), clipped.ravel()):
            rounded = round_half_up(value, 2 ** shift)
            assert word == min(max(rounded, -2048), 2047)
            assert clip == (rounded != word)


def test_fft_matches_an_element_by_element_reference():
    generator = np.random.default_rng(17)
    inputs = [generator.integers(-FULL_SCALE, FULL_SCALE + 1, size=(64, 2)) for _ in range(30)]

    # Add impulses of 2^13, which put both twiddle stages on exact rounding ties
    for n in range(64):
        for value in ((8192, 0), (0, -8192), (24576, 8192)):
            y = np.zeros((64, 2), dtype=np.int64)
            y[n] = value
            inputs.append(y)
    for y in inputs:
        assert np.array_equal(model.fft(y), reference_fft(y))


def test_fft_of_an_impulse_at_branch_zero_is_exact():
    y = np.zeros((64, 2), dtype=np.int64)
    y[0] = (FULL_SCALE, -12345)
    spectrum = model.fft(y)
    assert np.all(spectrum[:, 0] == FULL_SCALE)
    assert np.all(spectrum[:, 1] == -12345)


def test_layer_algorithm_is_the_dft():
    generator = np.random.default_rng(12)
    y = generator.normal(size=(8, 64, 2))
    spectrum = layer_fft_linear(y)["stage 6"][..., model.OUTPUT_ORDER.argsort()]
    reference = np.fft.fft(y[..., 0] + 1j * y[..., 1], axis=-1)
    assert np.abs(spectrum - reference).max() < 1e-3


# Word widths

def test_mac_extremes():
    low = np.full((64, 2), -128)
    high = np.full((64, 2), 127)
    most_negative = np.full((4, 64), -32768)
    most_positive = np.full((4, 64), 32767)
    cases = [
        (low, most_negative, 65536),
        (low, most_positive, -65534),
        (high, most_negative, -65024),
        (high, most_positive, 65022),
    ]
    for samples, coefficients, expected in cases:
        history = np.broadcast_to(samples, (3, 64, 2))
        y = model.mac(samples, history, coefficients)
        assert np.all(y == expected)
        assert -(1 << 17) <= expected < (1 << 17)
    with pytest.raises(ValueError):
        model.mac(np.full((64, 2), 128), np.zeros((3, 64, 2)), most_negative)


def test_width_table_holds_for_worst_case_inputs():
    """Drive every component at every step to its largest value with a sign
    pattern of full-scale y, and hold it to the table and its width."""
    basis = np.zeros((128, 64, 2))
    basis[np.arange(64), np.arange(64), 0] = 1
    basis[64 + np.arange(64), np.arange(64), 1] = 1
    linear = layer_fft_linear(basis)
    slack = rounding_slack()

    # Build one pattern for every component of every step
    patterns = []
    analytic = {}
    for name, values in linear.items():
        response = np.concatenate([values.real, values.imag], axis=1).T
        analytic[name] = FULL_SCALE * np.abs(response).sum(axis=1).max() + slack[name]
        signs = np.where(response >= 0, FULL_SCALE, -FULL_SCALE)
        patterns.append(np.stack([signs[:, :64], signs[:, 64:]], axis=2))
    patterns = np.concatenate(patterns)

    # Run them bit-exact and compare every step
    record = {}
    model.fft(patterns, record)
    print()
    for name, bound in TABLE_BOUNDS.items():
        observed = np.abs(record[name]).max()
        width = model.WIDTHS[name]
        print(f"{name:10s} observed {observed:9d}  analytic {analytic[name]:12.1f}  "
              f"table {bound:9d}  limit {(1 << (width - 1)) - 1:9d}  ({width} bits)")
        assert observed <= analytic[name]
        assert observed >= analytic[name] - 2 * slack[name] - 1
        assert analytic[name] <= bound
        assert bound <= 1 << (width - 2)


def test_full_scale_stream_stays_in_the_table():
    generator = np.random.default_rng(3)
    sets, sweeps, stream = model.full_scale_case(generator)
    settings = [model.Setting(sets[number], shift) for number, shift in sweeps]
    result = model.run_stream(stream, settings)
    assert len(result.frames) == 32 * len(sweeps)

    largest = dict.fromkeys(TABLE_BOUNDS, 0)
    for frame in result.frames:
        record = {}
        model.fft(frame.y, record)
        for name in largest:
            largest[name] = max(largest[name], int(np.abs(record[name]).max()))
    print("\n" + ", ".join(f"{name} {value}" for name, value in largest.items()))
    for name, bound in TABLE_BOUNDS.items():
        assert largest[name] <= bound

    # Check the full DC frame and the clipping per shift
    direct = [frame for frame in result.frames if frame.sweep == 3 and frame.tag == 0][0]
    assert np.all(direct.spectrum[0] == 64 * FULL_SCALE)
    assert np.all(direct.words[0] == 1024)
    for frame in result.frames:
        if frame.shift == 12:
            assert not frame.saturated
        if frame.shift == 0 and frame.sweep == 6:
            assert frame.saturated


# Framing

def test_hunting_discards_without_error():
    stream = [sample(1, 0, 9, n) for n in range(5)] + [sample(0, 1, 3, 0)] + ddc_frame(2)
    result = model.run_stream(stream, default_settings())
    assert result.errors == []
    assert [record.accepted for record in result.samples[:6]] == [False] * 6
    assert len(result.frames) == 1 and result.frames[0].tag == 2
    assert result.frames[0].start_cycle == 6


def test_missing_first_at_index_zero():
    stream = ddc_frame(2) + ddc_frame(3)[1:] + ddc_frame(4)
    result = model.run_stream(stream, default_settings())
    assert result.errors == [(64, model.MISSING_FIRST)]
    assert not any(record.accepted for record in result.samples[64:127])
    assert [frame.tag for frame in result.frames] == [2, 4]
    assert result.frames[1].start_cycle == 127


def test_early_first_completes_the_frame():
    frame = ddc_frame(4)
    frame[20] = sample(1, 1, 9, 20)
    stream = frame + [sample(1, 0, 5, 99)] + ddc_frame(6)
    result = model.run_stream(stream, default_settings())
    assert result.errors == [(20, model.EARLY_FIRST)]
    assert result.samples[20].accepted and result.samples[20].index == 20
    assert not result.samples[64].accepted
    assert [frame.tag for frame in result.frames] == [4, 6]
    assert result.frames[0].misframed and not result.frames[1].misframed


def test_short_frame_is_filled_from_the_next_one():
    stream = ddc_frame(1, 0, 30) + ddc_frame(2, 100) + ddc_frame(3, 200)
    result = model.run_stream(stream, default_settings())
    assert result.errors == [(30, model.EARLY_FIRST)]
    assert [frame.tag for frame in result.frames] == [1, 3]
    first = result.frames[0]
    assert first.samples[29][0] == sample(1, 0, 1, 29)[3]
    assert first.samples[30][0] == sample(1, 1, 2, 100)[3]
    assert first.samples[63][0] == sample(1, 0, 2, 133)[3]
    assert not any(record.accepted for record in result.samples[64:94])


def test_samples_before_ready_are_discarded():
    stream = ddc_frame(1) + ddc_frame(2)
    result = model.run_stream(stream, default_settings(), ready_cycle=1)
    assert result.errors == []
    assert [frame.tag for frame in result.frames] == [2]


def test_index_never_jumps_on_random_streams():
    generator = np.random.default_rng(5)
    for _ in range(40):
        stream = []
        while len(stream) < 1500:
            choice = generator.random()
            if choice < 0.5:
                stream += ddc_frame(int(generator.integers(32)), int(generator.integers(256)))
            elif choice < 0.8:
                stream += ddc_frame(int(generator.integers(32)), 0, int(generator.integers(1, 64)))
            else:
                stream += [sample(int(generator.integers(2)), int(generator.random() < 0.2),
                                  int(generator.integers(32)), int(generator.integers(256)))
                           for _ in range(int(generator.integers(1, 20)))]
        result = model.run_stream(stream, default_settings())

        expected_index = None
        early = 0
        for cycle, (record, entry) in enumerate(zip(result.samples, stream)):
            valid, first = entry[0], entry[1]
            if valid and first:
                assert record.accepted
            if not record.accepted:
                continue
            if expected_index is not None:
                assert record.index == expected_index
            if first and record.index != 0:
                early += 1
            expected_index = (record.index + 1) % 64
        assert early == sum(kind == model.EARLY_FIRST for _, kind in result.errors)
        accepted = sum(record.accepted for record in result.samples)
        assert accepted - accepted % 64 == 64 * len(result.frames)
        for cycle, kind in result.errors:
            if kind == model.MISSING_FIRST:
                assert stream[cycle][0] and not stream[cycle][1]
                assert not result.samples[cycle].accepted


def test_frame_error_counter_saturates():
    frame = [sample(1, 1, 0, position) for position in range(64)]
    result = model.run_stream(frame * 1041, default_settings())
    assert len(result.errors) == 63 * 1041
    assert result.frame_error_count == 65535


# Saturation counter

def test_both_components_of_a_channel_count_two():
    # Impulses clip every channel, constants only channel 0, on inputs
    # whose history holds nothing else
    stream = (clipping_frame(2, [0]) + clipping_frame(3, [1]) + clipping_frame(4, [0, 1])
              + clipping_frame(5, [0], spread=True) + clipping_frame(6, [0, 1], spread=True)
              + clipping_frame(4, [0, 1]) + clipping_frame(6, [0, 1], spread=True))
    stream += [(0, 0, 0, 0, 0)] * 100
    result = model.run_stream(stream, clipping_settings())
    counts = [int(frame.clipped.sum()) for frame in result.frames]
    assert counts == [64, 64, 128, 1, 2, 128, 2]
    assert result.saturation_count == sum(counts)

    trace = result.clip_trace(len(stream))
    first = result.frames[4].first_channel_cycle
    assert trace[first] == 2 and trace.sum() == sum(counts)
    assert np.all(trace[result.frames[2].first_channel_cycle:][:64] == 2)
    assert np.all(trace[result.frames[0].first_channel_cycle:][:64] == 1)


def test_saturation_counter_stops_at_65535():
    stream = []
    for frame in range(513):
        stream += clipping_frame(8 + frame % 24, [0, 1])
    stream += [(0, 0, 0, 0, 0)] * 100
    result = model.run_stream(stream, clipping_settings())
    assert all(frame.clipped.all() for frame in result.frames)
    assert result.saturation_count == 65535

    # The step from 65,534 takes two clips at once and must not wrap
    values = model.saturation_counter(result.clip_trace(len(stream)))
    full = values.index(65535)
    assert values[full - 1] == 65534
    assert all(value == 65535 for value in values[full:])


def test_clearing_write_counts_the_clips_of_its_cycle():
    clips = [2, 2, 1, 2, 0, 2, 1, 0, 0]
    assert model.saturation_counter(clips) == [2, 4, 5, 7, 7, 9, 10, 10, 10]
    assert model.saturation_counter(clips, writes=[1]) == [2, 2, 3, 5, 5, 7, 8, 8, 8]
    assert model.saturation_counter(clips, writes=[2]) == [2, 4, 1, 3, 3, 5, 6, 6, 6]
    assert model.saturation_counter(clips, writes=[4]) == [2, 4, 5, 7, 0, 2, 3, 3, 3]
    assert model.saturation_counter(clips, writes=[6, 7]) == [2, 4, 5, 7, 7, 9, 1, 0, 0]


def test_clearing_reads_return_every_clip_once():
    clips = [2, 2, 1, 2, 0, 2, 1, 0, 0]
    reads = [3, 6]
    values = model.saturation_counter(clips, clearing_reads=reads)
    assert values == [2, 4, 5, 2, 2, 4, 1, 1, 1]
    returned = [values[cycle - 1] for cycle in reads]
    assert returned == [5, 4]
    assert sum(returned) + values[-1] == sum(clips)


def test_clearing_read_at_65535_restarts_from_its_own_cycle():
    values = model.saturation_counter([2] * 40000, clearing_reads=[39000])
    assert values[38999] == 65535
    assert values[39000] == 2
    assert values[-1] == 2 * 1000


def test_core_reset_clears_the_saturation_counter():
    clips = [2] * 5 + [0] * 3 + [1] * 4
    values = model.saturation_counter(clips, writes=[9], resets=[5, 6, 7])
    assert values == [2, 4, 6, 8, 10, 0, 0, 0, 1, 1, 2, 3]
    assert model.saturation_counter([2] * 40000)[-1] == 65535


# History, settings and timing

def test_history_is_per_input_and_zero_after_clear():
    settings = default_settings()
    coefficients = settings[0].coefficients
    stream = (ddc_frame(5, 0) + ddc_frame(6, 50) + ddc_frame(5, 100)
              + ddc_frame(5, 150) + ddc_frame(5, 200) + ddc_frame(5, 250))
    result = model.run_stream(stream, settings)
    frames = [frame for frame in result.frames if frame.tag == 5]
    zero = np.zeros((64, 2), dtype=np.int64)
    for number, frame in enumerate(frames):
        older = [frames[number - age].samples if number - age >= 0 else zero
                 for age in (1, 2, 3)]
        assert np.array_equal(frame.y, model.mac(frame.samples, np.stack(older), coefficients))


def test_settings_change_at_the_input_zero_boundary():
    first = model.Setting(model.windowed_sinc(np.hanning), 3)
    second = model.Setting(model.windowed_sinc(np.blackman), 5)
    misframed = ddc_frame(0, 300)
    misframed[10] = sample(1, 1, 7, 310)
    stream = (ddc_frame(1) + ddc_frame(0, 10) + ddc_frame(1, 20)
              + misframed + ddc_frame(2, 30) + ddc_frame(0, 40))
    result = model.run_stream(stream, [first, second])
    assert result.boundaries == [64, 192, 320]
    assert [frame.sweep for frame in result.frames] == [0, 0, 0, 1, 1, 2]
    assert [frame.shift for frame in result.frames] == [3, 3, 3, 5, 5, 5]
    assert result.frames[2].coefficients is result.frames[0].coefficients
    assert np.array_equal(result.frames[3].coefficients, second.coefficients)


def test_latency_and_channel_stream():
    generator = np.random.default_rng(7)
    frames = [(source, generator.integers(-128, 128, size=(64, 2))) for source in (3, 4)]
    stream = model.frames_to_stream(frames, generator, gap_inside=0.3, gap_between=5)
    stream += [(0, 0, 0, 0, 0)] * 100
    result = model.run_stream(stream, default_settings(6))
    trace = result.channel_trace(len(stream))
    for frame in result.frames:
        last = min(cycle for cycle, record in enumerate(result.samples)
                   if record.accepted and record.index == 63 and cycle >= frame.start_cycle)
        assert frame.first_channel_cycle == last + 21
        window = trace[frame.first_channel_cycle:frame.first_channel_cycle + 64]
        assert np.all(window[:, 0] == 1) and np.all(window[:, 1] == frame.tag)
        assert list(window[:, 2]) == list(model.OUTPUT_ORDER)
        assert np.array_equal(window[:, 3:], frame.words[model.OUTPUT_ORDER])
    assert trace[:, 0].sum() == 128
    assert np.all(trace[trace[:, 0] == 0] == 0)


# Whole filterbank against floating point

def float_filterbank(frames):
    """Float MAC and numpy FFT over frames of one stream, by input."""
    history = {}
    spectra = []
    for frame in frames:
        count = frame.coefficients.shape[0]
        samples = frame.samples[:, 0] + 1j * frame.samples[:, 1]
        older = history.get(frame.tag, [np.zeros(64)] * (count - 1))
        taps = [samples] + older
        y = sum(frame.coefficients[t] * taps[t] for t in range(count)) / 256
        spectra.append(np.fft.fft(y))
        history[frame.tag] = [samples] + older[:-1]
    return spectra


@pytest.mark.parametrize("taps", [4, 3])
def test_filterbank_error_against_float(taps):
    generator = np.random.default_rng(1)
    sets, sweeps, stream = model.basic_case(generator, taps)
    cases = [(stream, sets, sweeps)]
    generator = np.random.default_rng(21)
    for shift, amplitude in ((0, 2), (6, 128), (9, 128), (12, 128)):
        noise = [(source, generator.integers(-amplitude, amplitude, size=(64, 2)))
                 for _ in range(6) for source in range(4)]
        cases.append((model.frames_to_stream(noise, generator), sets[:1], [(0, shift)]))

    print()
    for stream, sets, sweeps in cases:
        settings = [model.Setting(sets[number], shift) for number, shift in sweeps]
        result = model.run_stream(stream, settings)
        worst_spectrum = worst_channel = worst_fraction = 0.0
        squares = []
        for frame, reference in zip(result.frames, float_filterbank(result.frames)):
            magnitude = np.abs(frame.y[:, 0] + 1j * frame.y[:, 1]).sum()
            bound = MAC_ROUNDING + TWIDDLE_ROUNDING + TWIDDLE_SCALE * magnitude
            difference = np.abs(frame.spectrum - np.stack([reference.real, reference.imag], -1))
            worst_spectrum = max(worst_spectrum, difference.max())
            assert difference.max() <= bound

            scaled = np.stack([reference.real, reference.imag], -1) / 2 ** frame.shift
            error = np.abs(frame.words - scaled)[~frame.clipped]
            channel_bound = 0.5 + bound / 2 ** frame.shift
            assert np.all(error <= channel_bound)
            worst_fraction = max(worst_fraction, difference.max() / bound)
            if error.size:
                worst_channel = max(worst_channel, error.max())
                squares.append(np.mean(error ** 2))
        shifts = sorted({frame.shift for frame in result.frames})
        print(f"shifts {shifts}: {len(result.frames)} frames, X error max {worst_spectrum:.2f} "
              f"({worst_fraction:.2f} of bound), channel error max {worst_channel:.3f} LSB, "
              f"rms {np.sqrt(np.mean(squares)):.3f} LSB")


# Three taps, worked by hand

def three_tap_set(branch, h0, h1, h2):
    coefficients = np.zeros((3, 64), dtype=np.int64)
    coefficients[:, branch] = (h0, h1, h2)
    return coefficients


def ddc_frame_of_zeros(source):
    return [(1, int(position == 0), source, 0, 0) for position in range(64)]


def test_three_tap_mac_by_hand():
    coefficients = three_tap_set(5, 0x1234, 0x7F00, -0x8000)
    coefficients[:, 7] = (0x0080, 0x7F00, 0x0001)
    samples = np.zeros((64, 2), dtype=np.int64)
    history = np.zeros((2, 64, 2), dtype=np.int64)
    samples[5], history[0, 5], history[1, 5] = (3, -128), (-128, 127), (127, -1)
    samples[7], history[0, 7] = (-1, 1), (1, -1)
    y = model.mac(samples, history, coefficients)

    # I: 4660 * 3 + 32512 * -128 - 32768 * 127 = -8,309,092, and
    # (-8,309,092 + 128) / 256 = -32,456.89, so y = -32,457
    assert y[5, 0] == -32457

    # Q: 4660 * -128 + 32512 * 127 - 32768 * -1 = 3,565,312 = 13,927 * 256
    assert y[5, 1] == 13927

    # Ties: 128 * -1 + 32512 * 1 = 32,384 = 126.5 * 256 rounds up to 127,
    # and -32,384 = -126.5 * 256 rounds up to -126
    assert tuple(y[7]) == (127, -126)
    assert np.count_nonzero(y) == 4

    # A third history frame has no place with three taps
    with pytest.raises(ValueError):
        model.mac(samples, np.zeros((3, 64, 2)), coefficients)


def test_three_tap_mac_extremes():
    low = np.full((64, 2), -128)
    high = np.full((64, 2), 127)
    most_negative = np.full((3, 64), -32768)
    most_positive = np.full((3, 64), 32767)

    # 3 * 4,194,304 = 12,582,912 is 49,152 * 256. 3 * 4,161,409 = 12,484,227
    # is 48,766.51 * 256. 3 * -4,194,176 = -12,582,528 is -49,150.5 * 256,
    # which rounds up. 3 * -4,161,536 = -12,484,608 is -48,768 * 256.
    cases = [
        (low, most_negative, 49152),
        (high, most_positive, 48767),
        (low, most_positive, -49150),
        (high, most_negative, -48768),
    ]
    for samples, coefficients, expected in cases:
        history = np.broadcast_to(samples, (2, 64, 2))
        assert np.all(model.mac(samples, history, coefficients) == expected)


def test_three_tap_window_keeps_h1_whole():
    coefficients = three_tap_set(0, 0x1234, 0x7F00, 0x9ABC - 0x10000)
    coefficients[:, 63] = (-1, -0x8000, 0x7FFF)
    words = model.coefficient_window(coefficients)
    assert words[:2] == [0x7F00_1234, 0x0000_9ABC]
    assert words[126:] == [0x8000_FFFF, 0x0000_7FFF]
    assert all(word >> 16 == 0 for word in words[1::2])

    # The four-tap window of the same set with h3 = 0x5678 differs only in bits 31:16
    four = np.concatenate([coefficients, np.full((1, 64), 0x5678)])
    assert model.coefficient_window(four)[:2] == [0x7F00_1234, 0x5678_9ABC]


def test_three_tap_impulse_by_hand():
    # An impulse (-128, 64) at branch 0 of input 5, then three frames of
    # zeros, with h0 = 0x1234 (4660), h1 = 0x7F00 (32512) and
    # h2 = 0x9ABC (-25924) at branch 0 and shift 4. Each y is an impulse at
    # branch 0, so all 64 channels of a frame are equal.
    coefficients = three_tap_set(0, 0x1234, 0x7F00, 0x9ABC - 0x10000)
    impulse = [(1, int(position == 0), 5, -128 if position == 0 else 0, 64 if position == 0 else 0)
               for position in range(64)]
    stream = impulse + ddc_frame_of_zeros(5) * 3 + [(0, 0, 0, 0, 0)] * 100
    result = model.run_stream(stream, [model.Setting(coefficients, 4)])
    assert len(result.frames) == 4

    # y = h * x / 256, rounded half up:
    # h0: -596,480 / 256 = -2330 and 298,240 / 256 = 1165
    # h1: -4,161,536 / 256 = -16,256 and 2,080,768 / 256 = 8128
    # h2: 3,318,272 / 256 = 12,962 and -1,659,136 / 256 = -6481
    # Channels at shift 4: -2330 / 16 = -145.6 gives -146, 1165 / 16 = 72.8
    # gives 73, -16,256 / 16 = -1016, 8128 / 16 = 508, 12,962 / 16 = 810.1
    # gives 810, -6481 / 16 = -405.06 gives -405. No fourth tap, so zero.
    expected_y = [(-2330, 1165), (-16256, 8128), (12962, -6481), (0, 0)]
    expected_channel = [(-146, 73), (-1016, 508), (810, -405), (0, 0)]
    for frame, y, channel in zip(result.frames, expected_y, expected_channel):
        assert tuple(frame.y[0]) == y
        assert not frame.y[1:].any()
        assert np.all(frame.words == channel)
        assert not frame.saturated


def test_three_tap_history_holds_two_frames():
    settings = [model.Setting(model.windowed_sinc(np.hanning, 3), 8)]
    coefficients = settings[0].coefficients
    assert coefficients.shape == (3, 64)
    stream = (ddc_frame(5, 0) + ddc_frame(6, 50) + ddc_frame(5, 100)
              + ddc_frame(5, 150) + ddc_frame(5, 200))
    result = model.run_stream(stream, settings)
    frames = [frame for frame in result.frames if frame.tag == 5]
    zero = np.zeros((64, 2), dtype=np.int64)
    for number, frame in enumerate(frames):
        older = [frames[number - age].samples if number - age >= 0 else zero for age in (1, 2)]
        assert np.array_equal(frame.y, model.mac(frame.samples, np.stack(older), coefficients))


def test_tap_counts_cannot_mix():
    settings = [model.Setting(np.zeros((3, 64)), 0), model.Setting(np.zeros((4, 64)), 0)]
    with pytest.raises(ValueError):
        model.run_stream(ddc_frame(0), settings)


# Vector files

ALL_VECTORS = sorted(model.vector_names(4)) + sorted(model.vector_names(3))


@pytest.fixture(scope="module")
def fresh_vectors(tmp_path_factory):
    folder = tmp_path_factory.mktemp("vectors")
    model.write_vectors(folder, 4)
    model.write_vectors(folder, 3)
    return folder


def test_four_tap_vector_names_are_unchanged():
    assert sorted(model.vector_names(4)) == [
        "vectors_basic.hex", "vectors_framing.hex", "vectors_full_scale.hex", "vectors_rounding.hex"]
    assert model.COMMAND == "python3 model/pfb_model.py --write tests/cases"


@pytest.mark.parametrize("name", ALL_VECTORS)
def test_vector_files_are_current(name, fresh_vectors):
    committed = CASES / name
    assert committed.exists(), f"{committed} is missing"
    text = committed.read_text()
    assert text == (fresh_vectors / name).read_text()
    command = model.COMMANDS[3 if name.endswith("_t3.hex") else 4]
    assert text.startswith(f"// Generated by '{command}'")
    assert len(text) < 1 << 20


@pytest.mark.parametrize("name", ALL_VECTORS)
def test_vector_files_read_back(name):
    path = CASES / name
    content = model.read_vector_file(path)
    taps = content["taps"]
    assert taps == (3 if name.endswith("_t3.hex") else 4)
    assert all(coefficients.shape == (taps, 64) for coefficients in content["sets"])
    sweeps = [(number, shift) for _, number, shift in content["sweeps"]]
    text, result = model.vector_file(name, model.COMMANDS[taps], content["sets"], sweeps,
                                     content["stream"])
    assert text == path.read_text()
    header = content["header"]
    assert header[5] == len(content["frames"]) == len(result.frames)
    assert header[6] == len(result.errors)
    assert header[12] == result.saturation_count
    for (boundary, _, _), cycle in zip(content["sweeps"], result.boundaries):
        assert boundary == cycle
    for (frame_header, channels), frame in zip(content["frames"], result.frames):
        assert frame_header >> 32 == frame.first_channel_cycle
        indices = [(word >> 24) & 0x3F for word in channels]
        assert indices == list(model.OUTPUT_ORDER)
