#!/usr/bin/env python3
# Turret-PFB reference model

import argparse
import dataclasses
import pathlib
import sys

import numpy as np

INPUTS = 32
BRANCHES = 64
TAPS = 4
TAP_CHOICES = (3, 4)
LATENCY = 21
SAMPLE_BITS = 8
COEFFICIENT_BITS = 16
CHANNEL_BITS = 12
TWIDDLE_FRACTION = 14
MAX_SHIFT = 15
FRAME_ERROR_LIMIT = 65535
SATURATION_LIMIT = 65535

# Component widths in the data path, in the order the values appear
WIDTHS = {
    "MAC": 18,
    "stage 1": 19,
    "stage 2": 20,
    "twiddle 1": 21,
    "stage 3": 22,
    "stage 4": 23,
    "twiddle 2": 23,
    "stage 5": 24,
    "stage 6": 25,
}

MISSING_FIRST = 1
EARLY_FIRST = 2


def bit_reverse(value, bits=6):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


OUTPUT_ORDER = np.array([bit_reverse(m) for m in range(BRANCHES)])


def twiddle_table():
    # Round half up, although no entry of the 64-point table lies on a tie
    angle = 2 * np.pi * np.arange(BRANCHES) / BRANCHES
    scale = 1 << TWIDDLE_FRACTION
    cosine = np.floor(scale * np.cos(angle) + 0.5).astype(np.int64)
    sine = np.floor(scale * np.sin(angle) + 0.5).astype(np.int64)
    return cosine, sine


TWIDDLE_COS, TWIDDLE_SIN = twiddle_table()
SWAP_BITS = np.array([0, 2, 1, 3])


def twiddle_exponents(span):
    block = 4 * span
    position = np.arange(BRANCHES) % block
    quarter = position // span
    offset = position % span
    return SWAP_BITS[quarter] * offset * (BRANCHES // block)


def check_width(name, values):
    width = WIDTHS[name]
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if values.size and (values.min() < low or values.max() > high):
        raise OverflowError(f"{name}: value outside {width} bits")


def mac(samples, history, coefficients):
    """Return y (..., 64, 2) for samples (..., 64, 2) as [I, Q], history
    (..., taps - 1, 64, 2) from the newest old frame to the oldest, and
    coefficients (..., taps, 64) as h0 upwards per branch."""
    samples = np.asarray(samples, dtype=np.int64)
    history = np.asarray(history, dtype=np.int64)
    coefficients = np.asarray(coefficients, dtype=np.int64)
    taps = np.concatenate([samples[..., None, :, :], history], axis=-3)
    sample_limit = 1 << (SAMPLE_BITS - 1)
    coefficient_limit = 1 << (COEFFICIENT_BITS - 1)
    if taps.min() < -sample_limit or taps.max() >= sample_limit:
        raise ValueError("sample outside 8 bits")
    if coefficients.min() < -coefficient_limit or coefficients.max() >= coefficient_limit:
        raise ValueError("coefficient outside 16 bits")

    # Sum the products exactly, then round half up
    if coefficients.shape[-2] != taps.shape[-3]:
        raise ValueError("history does not match the number of taps")
    accumulator = np.sum(coefficients[..., :, :, None] * taps, axis=-3)
    y = (accumulator + 128) >> 8
    check_width("MAC", y)
    return y


def fft(y, record=None):
    """Return X (..., 64, 2) in natural channel order for y (..., 64, 2).
    If record is a dict, it receives the array v after every step."""
    real = np.array(y[..., 0], dtype=np.int64)
    imag = np.array(y[..., 1], dtype=np.int64)
    index = np.arange(BRANCHES)

    def keep(name):
        check_width(name, real)
        check_width(name, imag)
        if record is not None:
            record[name] = np.stack([real, imag], axis=-1)

    keep("MAC")
    for stage in range(1, 7):
        span = 1 << (6 - stage)

        # Butterfly on pairs m, m + span
        upper = index[(index & span) == 0]
        lower = upper + span
        a_real, a_imag = real[..., upper], imag[..., upper]
        b_real, b_imag = real[..., lower], imag[..., lower]
        real[..., upper] = a_real + b_real
        imag[..., upper] = a_imag + b_imag
        real[..., lower] = a_real - b_real
        imag[..., lower] = a_imag - b_imag
        check_width(f"stage {stage}", real)
        check_width(f"stage {stage}", imag)

        # Multiply the last quarter of each block by -j
        if stage % 2 == 1:
            rotate = index[((index & span) != 0) & ((index & (span >> 1)) != 0)]
            rotated_real = imag[..., rotate].copy()
            imag[..., rotate] = -real[..., rotate]
            real[..., rotate] = rotated_real
        keep(f"stage {stage}")

        # Apply the twiddles with rounding
        if stage in (2, 4):
            exponent = twiddle_exponents(span)
            cosine = TWIDDLE_COS[exponent]
            sine = TWIDDLE_SIN[exponent]
            half = 1 << (TWIDDLE_FRACTION - 1)
            new_real = (real * cosine + imag * sine + half) >> TWIDDLE_FRACTION
            new_imag = (imag * cosine - real * sine + half) >> TWIDDLE_FRACTION
            real, imag = new_real, new_imag
            keep(f"twiddle {stage // 2}")

    # Reorder from pipeline position m to channel bit_reverse(m)
    channels = np.empty(real.shape + (2,), dtype=np.int64)
    channels[..., OUTPUT_ORDER, 0] = real
    channels[..., OUTPUT_ORDER, 1] = imag
    return channels


def output(channels, shift):
    """Return the 12-bit channel words and a mask of clipped components."""
    shift = np.asarray(shift, dtype=np.int64)
    if shift.min() < 0 or shift.max() > MAX_SHIFT:
        raise ValueError("shift outside 0 to 15")
    shift = shift[..., None, None]
    rounded = (channels + ((1 << shift) >> 1)) >> shift
    limit = 1 << (CHANNEL_BITS - 1)
    words = np.clip(rounded, -limit, limit - 1)
    return words, words != rounded


def filterbank_frame(samples, history, coefficients, shift):
    y = mac(samples, history, coefficients)
    spectrum = fft(y)
    words, clipped = output(spectrum, shift)
    return words, clipped


# Stream model

@dataclasses.dataclass
class Setting:
    coefficients: np.ndarray
    shift: int


@dataclasses.dataclass
class Frame:
    tag: int
    sweep: int
    shift: int
    coefficients: np.ndarray
    start_cycle: int
    misframed: bool = False
    samples: np.ndarray = None
    last_cycle: int = -1
    y: np.ndarray = None
    spectrum: np.ndarray = None
    words: np.ndarray = None
    clipped: np.ndarray = None

    @property
    def first_channel_cycle(self):
        return self.last_cycle + LATENCY

    @property
    def saturated(self):
        return bool(self.clipped.any())

    def channel_stream(self):
        """Channels in the order they leave: (index, i, q, clipped)."""
        for k in OUTPUT_ORDER:
            yield (int(k), int(self.words[k, 0]), int(self.words[k, 1]),
                   bool(self.clipped[k].any()))


@dataclasses.dataclass
class SampleRecord:
    accepted: bool = False
    index: int = 0
    error: int = 0


@dataclasses.dataclass
class StreamResult:
    frames: list
    samples: list
    errors: list
    boundaries: list

    @property
    def frame_error_count(self):
        return min(len(self.errors), FRAME_ERROR_LIMIT)

    @property
    def saturation(self):
        return any(frame.saturated for frame in self.frames)

    @property
    def saturation_count(self):
        clipped = sum(int(frame.clipped.sum()) for frame in self.frames)
        return min(clipped, SATURATION_LIMIT)

    def clip_trace(self, cycles):
        """Clipped components on the channel ports in each cycle, 0 to 2."""
        trace = np.zeros(cycles, dtype=np.int64)
        for frame in self.frames:
            for offset, k in enumerate(OUTPUT_ORDER):
                cycle = frame.first_channel_cycle + offset
                if cycle < cycles:
                    trace[cycle] = int(frame.clipped[k].sum())
        return trace

    def channel_trace(self, cycles):
        """Per-cycle chan_valid, chan_input, chan_index, chan_i, chan_q."""
        trace = np.zeros((cycles, 5), dtype=np.int64)
        for frame in self.frames:
            for offset, (k, i, q, _) in enumerate(frame.channel_stream()):
                cycle = frame.first_channel_cycle + offset
                if cycle < cycles:
                    trace[cycle] = (1, frame.tag, k, i, q)
        return trace


def run_stream(stream, settings, ready_cycle=0):
    """Run the framing rules, history and filterbank over a stream of
    (ddc_valid, ddc_first, ddc_input, ddc_i, ddc_q), one tuple a cycle.

    settings[j] is the coefficient set and shift of sweep j. Sweep j starts
    at the j-th accepted index-0 sample with tag 0, and frames before the
    first such sample belong to sweep 0. The stream starts with the history
    cleared, and samples before ready_cycle are discarded.

    The block takes a change at once while it hunts. Here a change waits for
    its sweep boundary, so a stimulus must not request one while the block
    is hunting after a framing error. The number of taps is that of the
    coefficient sets."""
    settings = [Setting(np.asarray(s.coefficients, dtype=np.int64), int(s.shift))
                for s in settings]
    taps = settings[0].coefficients.shape[0]
    if taps not in TAP_CHOICES or any(s.coefficients.shape != (taps, BRANCHES) for s in settings):
        raise ValueError("coefficient sets must all hold 3 or 4 taps of 64 branches")
    history = np.zeros((INPUTS, taps - 1, BRANCHES, 2), dtype=np.int64)
    hunting = True
    index = 0
    sweep = 0
    boundaries = []
    frames = []
    records = []
    errors = []
    frame = None

    for cycle, (valid, first, source, sample_i, sample_q) in enumerate(stream):
        record = SampleRecord()
        records.append(record)
        if not valid or cycle < ready_cycle:
            continue

        # Decide whether the sample is accepted
        if hunting:
            if not first:
                continue
            hunting = False
        elif index == 0 and not first:
            record.error = MISSING_FIRST
            errors.append((cycle, MISSING_FIRST))
            hunting = True
            continue
        elif index != 0 and first:
            record.error = EARLY_FIRST
            errors.append((cycle, EARLY_FIRST))
            frame.misframed = True

        # Open a frame and take a pending change at the sweep boundary
        if index == 0:
            tag = int(source)
            if tag == 0:
                sweep = len(boundaries)
                boundaries.append(cycle)
            setting = settings[min(sweep, len(settings) - 1)]
            frame = Frame(tag=tag, sweep=sweep, shift=setting.shift,
                          coefficients=setting.coefficients, start_cycle=cycle,
                          samples=np.zeros((BRANCHES, 2), dtype=np.int64))

        record.accepted = True
        record.index = index
        frame.samples[index] = (sample_i, sample_q)
        index = (index + 1) % BRANCHES
        if index != 0:
            continue

        # Filter the completed frame and shift its samples into the history
        frame.last_cycle = cycle
        old = history[frame.tag]
        frame.y = mac(frame.samples, old, frame.coefficients)
        frame.spectrum = fft(frame.y)
        frame.words, frame.clipped = output(frame.spectrum, frame.shift)
        history[frame.tag] = np.concatenate([frame.samples[None], old[:-1]])
        if frames and frame.first_channel_cycle < frames[-1].first_channel_cycle + BRANCHES:
            raise AssertionError("output frames overlap")
        frames.append(frame)
        if frame.misframed:
            hunting = True

    return StreamResult(frames=frames, samples=records, errors=errors,
                        boundaries=boundaries)


# Saturation counter

def saturation_counter(clips, writes=(), resets=(), clearing_reads=()):
    """SATURATIONS after the edge that ends each cycle, for the clipped
    components of each cycle, the cycles in which a write executes and the
    cycles in which the core is in reset. The clips of a write's own cycle
    are counted. A read whose data is taken in cycle c returns the value
    after cycle c - 1. While read_clears is 1 that read also clears the
    counter in cycle c, as a write does (clearing_reads)."""
    clears = set(writes) | set(clearing_reads)
    resets = set(resets)
    value = 0
    values = []
    for cycle, count in enumerate(clips):
        if cycle in resets:
            value = 0
        elif cycle in clears:
            value = int(count)
        else:
            value = min(value + int(count), SATURATION_LIMIT)
        values.append(value)
    return values


# Coefficient sets

def coefficient_window(coefficients):
    """The 128 COEF window words of a set, word w at address 0x80 + w.
    With three taps, bits 31:16 of the odd words are zero."""
    coefficients = np.asarray(coefficients, dtype=np.int64) & 0xFFFF
    padded = np.zeros((4, BRANCHES), dtype=np.int64)
    padded[:coefficients.shape[0]] = coefficients
    words = []
    for branch in range(BRANCHES):
        h0, h1, h2, h3 = (int(padded[tap, branch]) for tap in range(4))
        words.append(h0 | (h1 << 16))
        words.append(h2 | (h3 << 16))
    return words


def windowed_sinc(window, taps=TAPS):
    """A prototype of 64 points a tap (256 for four taps) with its cut-off
    at half a channel, quantized so that its largest point is 32767. Tap t
    of branch b is p[64 t + b]."""
    length = taps * BRANCHES
    n = np.arange(length) - (length - 1) / 2
    prototype = np.sinc(n / BRANCHES) * window(length)
    prototype *= 32767 / np.abs(prototype).max()
    return np.round(prototype).astype(np.int64).reshape(taps, BRANCHES)


# Test vector files

# Format tag by number of taps: "PFBV" for four and "PF3V" for three
FORMAT_TAGS = {4: 0x50464256_00000002, 3: 0x50463356_00000002}
HEADER_WORDS = 13
SWEEP_SPACING = 2048


def bits(value, width):
    return int(value) & ((1 << width) - 1)


def stimulus_words(stream, result):
    """Pack the stream, holding idle cycles in one word with a count."""
    words = []
    for cycle, (valid, first, source, sample_i, sample_q) in enumerate(stream):
        record = result.samples[cycle]
        word = (bits(sample_q, 8) | bits(sample_i, 8) << 8 | bits(source, 5) << 16
                | int(bool(first)) << 21 | int(bool(valid)) << 22
                | int(record.accepted) << 23 | record.index << 24
                | record.error << 30)
        if not valid and words and words[-1][0] == word:
            words[-1][1] += 1
        else:
            words.append([word, 1])
    return [word | count << 32 for word, count in words]


def frame_words(frame):
    header = (frame.first_channel_cycle << 32 | bits(frame.sweep, 8) << 24
              | frame.tag << 8 | frame.shift << 4
              | int(frame.misframed) << 1 | int(frame.saturated))
    words = [header]
    for k, i, q, clipped in frame.channel_stream():
        words.append(int(clipped) << 35 | frame.tag << 30 | k << 24
                     | bits(i, 12) << 12 | bits(q, 12))
    return words


def vector_file(name, command, sets, sweeps, stream):
    """Return the text of a vector file. sweeps lists (set number, shift)."""
    taps = np.asarray(sets[0]).shape[0]
    settings = [Setting(sets[number], shift) for number, shift in sweeps]
    result = run_stream(stream, settings)
    if len(result.boundaries) < len(sweeps):
        raise ValueError(f"{name}: stream has fewer sweeps than listed")

    # Leave room for the register transfers of every change
    if len(sweeps) > 1 and result.errors:
        raise ValueError(f"{name}: framing errors in a file that changes settings")
    for sweep in range(1, len(sweeps)):
        if result.boundaries[sweep] - result.boundaries[sweep - 1] < SWEEP_SPACING:
            raise ValueError(f"{name}: sweep {sweep} starts too early")

    stimulus = stimulus_words(stream, result)
    set_offset = HEADER_WORDS
    sweep_offset = set_offset + 2 * BRANCHES * len(sets)
    stimulus_offset = sweep_offset + len(sweeps)
    expected_offset = stimulus_offset + len(stimulus)
    header = [FORMAT_TAGS[taps], len(sets), len(sweeps), len(stimulus), len(stream),
              len(result.frames), result.frame_error_count, int(result.saturation),
              set_offset, sweep_offset, stimulus_offset, expected_offset,
              result.saturation_count]

    lines = [f"// Generated by '{command}' from the reference model. Do not edit.",
             f"// {name}", "// header"]
    lines += [f"{word:016x}" for word in header]
    for number, coefficients in enumerate(sets):
        lines.append(f"// coefficient set {number}")
        lines += [f"{word:016x}" for word in coefficient_window(coefficients)]
    lines.append("// sweeps")
    for sweep, (number, shift) in enumerate(sweeps):
        lines.append(f"{result.boundaries[sweep] << 32 | number << 8 | shift:016x}")
    lines.append("// stimulus")
    lines += [f"{word:016x}" for word in stimulus]
    for number, frame in enumerate(result.frames):
        lines.append(f"// frame {number} input {frame.tag} sweep {frame.sweep}")
        lines += [f"{word:016x}" for word in frame_words(frame)]
    return "\n".join(lines) + "\n", result


def signed_byte(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def read_vector_file(path):
    """Parse a vector file back into its sections."""
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    header = words[:HEADER_WORDS]
    taps = {tag: count for count, tag in FORMAT_TAGS.items()}.get(header[0])
    if taps is None:
        raise ValueError(f"{path}: unknown format tag")
    set_count, sweep_count, stimulus_count, cycles, frame_count = header[1:6]
    set_offset, sweep_offset, stimulus_offset, expected_offset = header[8:12]

    sets = []
    for number in range(set_count):
        window = words[set_offset + 128 * number:set_offset + 128 * (number + 1)]
        coefficients = np.zeros((4, BRANCHES), dtype=np.int64)
        for w, word in enumerate(window):
            for half in range(2):
                value = (word >> (16 * half)) & 0xFFFF
                coefficients[2 * (w & 1) + half, w >> 1] = value - ((value & 0x8000) << 1)
        if taps == 3 and coefficients[3].any():
            raise ValueError(f"{path}: three-tap set with bits 31:16 set in an odd word")
        sets.append(coefficients[:taps])
    sweeps = [(word >> 32, (word >> 8) & 0xFF, word & 0xF)
              for word in words[sweep_offset:sweep_offset + sweep_count]]

    stream = []
    for word in words[stimulus_offset:stimulus_offset + stimulus_count]:
        sample = ((word >> 22) & 1, (word >> 21) & 1, (word >> 16) & 0x1F,
                  signed_byte(word >> 8), signed_byte(word))
        stream += [sample] * (word >> 32)
    if len(stream) != cycles:
        raise ValueError(f"{path}: stimulus holds {len(stream)} cycles, header says {cycles}")

    frames = []
    for number in range(frame_count):
        block = words[expected_offset + 65 * number:expected_offset + 65 * (number + 1)]
        frames.append((block[0], block[1:]))
    return dict(header=header, taps=taps, sets=sets, sweeps=sweeps, stream=stream, frames=frames)


def tone_stream(inputs, generator, amplitude, noise, time):
    """Complex tones, input i at (2 i + 0.37) channel widths, plus noise."""
    frequency = (2 * np.arange(inputs) + 0.37) / BRANCHES
    phase = 2 * np.pi * frequency[:, None] * time[None, :]
    signal = amplitude * np.exp(1j * phase)
    signal += noise * (generator.standard_normal(signal.shape)
                       + 1j * generator.standard_normal(signal.shape))
    sample_i = np.clip(np.round(signal.real), -128, 127).astype(np.int64)
    sample_q = np.clip(np.round(signal.imag), -128, 127).astype(np.int64)
    return sample_i, sample_q


def frames_to_stream(frames, generator, gap_inside=0.0, gap_between=0, junk=True):
    """Lay frames of (input, samples) on the stream with random gaps. Idle
    cycles carry random field values with ddc_valid low."""
    stream = []

    def idle(count):
        for _ in range(count):
            if junk:
                stream.append((0, int(generator.integers(2)), int(generator.integers(32)),
                               int(generator.integers(-128, 128)),
                               int(generator.integers(-128, 128))))
            else:
                stream.append((0, 0, 0, 0, 0))

    for source, samples in frames:
        for position, (sample_i, sample_q) in enumerate(samples):
            if position and gap_inside and generator.random() < gap_inside:
                idle(int(generator.integers(1, 4)))
            stream.append((1, int(position == 0), source, int(sample_i), int(sample_q)))
        if gap_between:
            idle(int(generator.integers(0, gap_between + 1)))
    return stream


def basic_case(generator, taps=TAPS):
    sets = [windowed_sinc(np.hanning, taps), windowed_sinc(np.blackman, taps)]
    sweeps = [(0, 9), (0, 9), (1, 8), (0, 9), (1, 7)]
    sweep_count = len(sweeps)
    time = np.arange(sweep_count * BRANCHES)
    sample_i, sample_q = tone_stream(INPUTS, generator, 90.0, 12.0, time)
    stream = []
    for sweep in range(sweep_count):
        frames = [(source, np.stack([sample_i[source], sample_q[source]], axis=1)
                   [sweep * BRANCHES:(sweep + 1) * BRANCHES]) for source in range(INPUTS)]
        if sweep == 0:
            stream += frames_to_stream(frames, generator)
        else:
            stream += frames_to_stream(frames, generator, gap_inside=0.05, gap_between=12)
    stream += [(0, 0, 0, 0, 0)] * (LATENCY + BRANCHES + 8)
    return sets, sweeps, stream


def framing_case(generator, taps=TAPS):
    sets = [windowed_sinc(np.hanning, taps)]
    sweeps = [(0, 8)]

    def frame(source, length=BRANCHES):
        samples = generator.integers(-128, 128, size=(length, 2))
        return [(1, int(position == 0), source, int(i), int(q))
                for position, (i, q) in enumerate(samples)]

    def junk(count):
        return [(1, 0, int(generator.integers(32)), int(generator.integers(-128, 128)),
                 int(generator.integers(-128, 128))) for _ in range(count)]

    def idle(count):
        return [(0, int(generator.integers(2)), int(generator.integers(32)), 0, 0)
                for _ in range(count)]

    stream = junk(20) + idle(3)
    for sweep in range(4):
        for source in range(INPUTS):
            samples = frame(source)
            if source == 3:
                # Missing ddc_first at index 0, then hunting ignores the rest
                samples[0] = samples[0][:1] + (0,) + samples[0][2:]
            if source == 7:
                # Early ddc_first at index 17, frame completes, then hunting
                samples[17] = samples[17][:1] + (1, 29) + samples[17][3:]
            if source == 11 and sweep == 1:
                # Two early starts in one frame
                samples[5] = samples[5][:1] + (1,) + samples[5][2:]
                samples[40] = samples[40][:1] + (1,) + samples[40][2:]
            if source == 13:
                # Early start on the last index
                samples[63] = samples[63][:1] + (1,) + samples[63][2:]
            if source == 19:
                # A short frame from the down-converter, cut by the next start
                samples = samples[:30]
            if source == 23:
                # ddc_input of later samples is ignored
                samples = [s[:2] + (int(generator.integers(32)),) + s[3:] if p else s
                           for p, s in enumerate(samples)]
            stream += samples
            if source in (5, 27):
                stream += idle(int(generator.integers(1, 9)))
            if source == 9:
                # Samples without ddc_first after a complete frame
                stream += junk(4)
    stream += [(0, 0, 0, 0, 0)] * (LATENCY + BRANCHES + 8)
    return sets, sweeps, stream


def full_scale_patterns():
    """Sign patterns of y that drive chosen FFT components to their largest
    values, from the linear map of the layer algorithm."""
    basis = np.zeros((128, BRANCHES, 2), dtype=np.int64)
    for n in range(BRANCHES):
        basis[n, n, 0] = 1 << 16
        basis[BRANCHES + n, n, 1] = 1 << 16
    record = {}
    fft(basis, record)
    patterns = [np.ones((BRANCHES, 2), dtype=np.int64),
                -np.ones((BRANCHES, 2), dtype=np.int64)]
    for name in ("stage 2", "twiddle 1", "stage 4", "twiddle 2", "stage 6"):
        response = record[name].reshape(128, -1).T
        gain = np.abs(response).sum(axis=1)
        for row in np.argsort(gain)[::-1][:6]:
            signs = np.where(response[row] >= 0, 1, -1)
            patterns.append(np.stack([signs[:BRANCHES], signs[BRANCHES:]], axis=1))
    unique = []
    for pattern in patterns:
        if not any(np.array_equal(pattern, other) for other in unique):
            unique.append(pattern)
    return unique[:INPUTS]


def full_scale_case(generator, taps=TAPS):
    # With four taps, coefficients of -32768 give y = 65536 for samples of
    # -128 and -65024 for 127, and +32767 gives the most negative y, -65534
    sets = [np.full((taps, BRANCHES), -32768, dtype=np.int64),
            np.full((taps, BRANCHES), 32767, dtype=np.int64)]
    sweeps = [(0, 12), (0, 12), (0, 12), (0, 12), (0, 11), (1, 13), (1, 0)]
    patterns = full_scale_patterns()
    while len(patterns) < INPUTS:
        patterns.append(np.where(generator.random((BRANCHES, 2)) < 0.5, 1, -1))
    frames = [(source, np.where(patterns[source] > 0, -128, 127))
              for source in range(INPUTS)]
    stream = []
    for _ in sweeps:
        stream += frames_to_stream(frames, generator)
    stream += [(0, 0, 0, 0, 0)] * (LATENCY + BRANCHES + 8)
    return sets, sweeps, stream


def tie_frames(generator, count):
    """Frames of small y whose twiddle products fall on exact rounding
    ties, half of them in the second twiddle stage."""
    candidates = generator.integers(-48, 48, size=(40000, BRANCHES, 2))
    record = {}
    _, clipped = output(fft(candidates, record), 0)
    modulus = 1 << TWIDDLE_FRACTION
    ties = []
    for stage in (2, 4):
        exponent = twiddle_exponents(1 << (6 - stage))
        value = record[f"stage {stage}"]
        real = value[..., 0] * TWIDDLE_COS[exponent] + value[..., 1] * TWIDDLE_SIN[exponent]
        imag = value[..., 1] * TWIDDLE_COS[exponent] - value[..., 0] * TWIDDLE_SIN[exponent]
        on_tie = (real % modulus == modulus // 2) | (imag % modulus == modulus // 2)
        ties.append(np.where(clipped.any(axis=(1, 2)), 0, on_tie.sum(axis=-1)))
    second = np.argsort(-ties[1], kind="stable")[:count // 2]
    first = [n for n in np.argsort(-ties[0], kind="stable") if n not in set(second)]
    chosen = list(second) + first[:count - len(second)]
    if min(ties[0][chosen] + ties[1][chosen]) == 0:
        raise ValueError("too few frames with rounding ties")
    return candidates[chosen]


def rounding_case(generator, taps=TAPS):
    # Set 0 passes y = x0 unchanged, set 1 puts MAC sums on a tie
    sets = [np.zeros((taps, BRANCHES), dtype=np.int64),
            np.zeros((taps, BRANCHES), dtype=np.int64)]
    sets[0][0] = 256
    sets[1][:] = np.array([128, -128, 64, -64])[:taps, None]
    sweeps = [(0, 0), (0, 0), (0, 1), (1, 0), (1, 2)]
    samples = tie_frames(generator, 2 * INPUTS)
    stream = []
    for sweep in range(len(sweeps)):
        frames = [(source, samples[(sweep % 2) * INPUTS + source]) for source in range(INPUTS)]
        stream += frames_to_stream(frames, generator, gap_inside=0.02, gap_between=3)
    stream += [(0, 0, 0, 0, 0)] * (LATENCY + BRANCHES + 8)
    return sets, sweeps, stream


CASES = {
    "vectors_basic": (basic_case, 1),
    "vectors_framing": (framing_case, 2),
    "vectors_full_scale": (full_scale_case, 3),
    "vectors_rounding": (rounding_case, 4),
}
COMMANDS = {
    4: "python3 model/pfb_model.py --write tests/cases",
    3: "python3 model/pfb_model.py --taps 3 --write tests/cases",
}
SUFFIXES = {4: "", 3: "_t3"}
COMMAND = COMMANDS[TAPS]


def vector_names(taps=TAPS):
    """File names of the vector files of a tap count, by case."""
    return {f"{case}{SUFFIXES[taps]}.hex": case for case in CASES}


def write_vectors(folder, taps=TAPS):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    summary = {}
    for name, case_name in vector_names(taps).items():
        case, seed = CASES[case_name]
        generator = np.random.default_rng(seed)
        sets, sweeps, stream = case(generator, taps)
        text, result = vector_file(name, COMMANDS[taps], sets, sweeps, stream)
        (folder / name).write_text(text)
        summary[name] = result
        print(f"wrote {folder / name}: {len(stream)} cycles, {len(result.frames)} frames, "
              f"{len(result.errors)} framing errors, saturation {int(result.saturation)}, "
              f"{result.saturation_count} clipped components, "
              f"{len(text)} bytes")
    return summary


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test vectors of the channelizer.")
    parser.add_argument("--write", metavar="FOLDER", required=True,
                        help="folder for the vector files, normally tests/cases")
    parser.add_argument("--taps", type=int, choices=TAP_CHOICES, default=TAPS,
                        help="taps per branch, 4 for pfb and 3 for pfb_t3")
    arguments = parser.parse_args(argv)
    write_vectors(arguments.write, arguments.taps)
    return 0


if __name__ == "__main__":
    sys.exit(main())
