# =============================================================================
# dcc_model.py : bit-exact reference model of the engine
# =============================================================================

import math
from dataclasses import dataclass, field

TURN = 1 << 24
LAGS = 24
WINDOW = 512
POINTS = 256
SPAN = WINDOW + LAGS - 1


# -----------------------------------------------------------------------------
# Fixed-point helpers
# -----------------------------------------------------------------------------

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def sat16(value):
    return saturate(value, 16)


def sat32(value):
    return saturate(value, 32)


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack_complex(re, im):
    return (unsigned(im, 16) << 16) | unsigned(re, 16)


def unpack_complex(word):
    return wrap(word, 16), wrap(word >> 16, 16)


def block_max(points):
    return max(max(abs(re), abs(im)) for re, im in points)


def block_shift(maximum):
    if maximum < 8192:
        return 0
    if maximum < 16384:
        return 1
    return 2


def bitrev8(n):
    result = 0
    for bit in range(8):
        result = (result << 1) | ((n >> bit) & 1)
    return result


def fft_bank(address):
    return bin(address & 0xFF).count("1") & 1


def fft_word_address(address, frame):
    return (frame << 7) | ((address >> 1) & 0x7F)


def twiddle_product(value, table_entry, conjugate=False):
    re, im = value
    table_re, table_im = table_entry
    if conjugate:
        table_im = -table_im
    product_re = re * table_re - im * table_im
    product_im = re * table_im + im * table_re
    return product_re >> 15, product_im >> 15


# -----------------------------------------------------------------------------
# Sine and cosine table
# -----------------------------------------------------------------------------

def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def table_word(k):
    angle = 2.0 * math.pi * k / 512.0
    return round_half_away(32767.0 * math.cos(angle)), round_half_away(-32767.0 * math.sin(angle))


TABLE = [table_word(k) for k in range(256)]


def table_words(table=None):
    return [pack_complex(re, im) for re, im in (table or TABLE)]


def table_exp(index9, table=None):
    table = table or TABLE
    index9 &= 0x1FF
    if index9 < 256:
        return table[index9]
    re, im = table[index9 - 256]
    return -re, -im


def angle_index(angle24):
    return ((unsigned(angle24, 24) + (1 << 14)) >> 15) & 0x1FF


# -----------------------------------------------------------------------------
# Window load
# -----------------------------------------------------------------------------

def window_load(samples, window_start):
    """Points z[n] = x[W+2n] + j x[W+2n+1], placed at point address bitrev8(n)."""
    points = [None] * POINTS
    for n in range(POINTS):
        re = wrap(samples[window_start + 2 * n], 16)
        im = wrap(samples[window_start + 2 * n + 1], 16)
        points[bitrev8(n)] = (re, im)
    return points, block_max(points)


# -----------------------------------------------------------------------------
# FFT
# -----------------------------------------------------------------------------

def butterfly(a, b, w, shift, inverse):
    """Returns (a_out, b_out, saturated) for one radix-2 DIT butterfly."""
    product = twiddle_product(b, w, conjugate=inverse)
    outputs = []
    saturated = False
    for sign in (1, -1):
        re, clip_re = sat16((a[0] + sign * product[0]) >> shift)
        im, clip_im = sat16((a[1] + sign * product[1]) >> shift)
        saturated |= clip_re or clip_im
        outputs.append((re, im))
    return outputs[0], outputs[1], saturated


def fft256(points, inverse, input_max=None, table=None, trace=None):
    """In-place DIT over point addresses. Input in bit-reversed order, output natural.

    Returns (points_out, exponent, output_max, saturated). A list passed as trace
    receives one dict per stage.
    """
    table = table or TABLE
    data = list(points)
    maximum = block_max(data) if input_max is None else input_max
    exponent = 0
    saturated = False
    for stage in range(8):
        span = 1 << stage
        shift = block_shift(maximum)
        exponent += shift
        stage_saturated = False
        for address in range(POINTS):
            if address & span:
                continue
            twiddle = table[2 * ((address % span) * (128 // span))]
            top, bottom, clipped = butterfly(data[address], data[address + span], twiddle, shift, inverse)
            data[address] = top
            data[address + span] = bottom
            stage_saturated |= clipped
        output_max = block_max(data)
        if trace is not None:
            trace.append({"pass": "ifft" if inverse else "fft", "stage": stage, "input_max": maximum,
                          "shift": shift, "output_max": output_max, "saturated": stage_saturated})
        saturated |= stage_saturated
        maximum = output_max
    return data, exponent, maximum, saturated


# -----------------------------------------------------------------------------
# Correlator and peak fit
# -----------------------------------------------------------------------------

def correlate(samples, template, lag_start):
    """c[l] = sum of (x[S+l+n] >>> 4) * t[n], kept as signed 32 bits."""
    operands = [wrap(samples[lag_start + i], 16) >> 4 for i in range(SPAN)]
    result = []
    for lag in range(LAGS):
        total = 0
        for n in range(WINDOW):
            total += operands[lag + n] * template[n]
        result.append(wrap(total, 32))
    return result


def peak_fit(correlation):
    """Returns (p, f, m, lost_lock) with f and m in 1/256 sample."""
    peak = 0
    for lag in range(1, LAGS):
        if correlation[lag] > correlation[peak]:
            peak = lag
    lost_lock = peak in (0, LAGS - 1)
    fraction = 0
    if not lost_lock:
        before = correlation[peak - 1]
        centre = correlation[peak]
        after = correlation[peak + 1]
        numerator = before - after
        denominator = 2 * centre - before - after
        if denominator != 0:
            quotient = min((128 * abs(numerator)) // denominator, 128)
            fraction = -quotient if numerator > 0 else quotient
    offset = wrap(256 * (peak - 12) + fraction, 16)
    return peak, fraction, offset, lost_lock


# -----------------------------------------------------------------------------
# Real-FFT split and inverse split
# -----------------------------------------------------------------------------

def split(spectrum, fft_exponent, input_max=None, table=None):
    """Forward split of Z (natural order) into X[0..255], bin 0 = {Nyquist, DC}.

    Returns (X, exponent, saturated) with exponent = E_fft + s_split + 1.
    """
    table = table or TABLE
    maximum = block_max(spectrum) if input_max is None else input_max
    shift = block_shift(maximum) + 1
    result = [None] * POINTS
    saturated = False

    # DC and Nyquist
    z_re, z_im = spectrum[0]
    dc, clip_dc = sat16((z_re + z_im) >> shift)
    nyquist, clip_nyquist = sat16((z_re - z_im) >> shift)
    result[0] = (dc, nyquist)
    saturated |= clip_dc or clip_nyquist

    # bins 1 to 255
    for k in range(1, POINTS):
        upper = spectrum[k]
        mirror = spectrum[POINTS - k]
        sum_re = upper[0] + mirror[0]
        sum_im = upper[1] - mirror[1]
        difference_re = upper[0] - mirror[0]
        difference_im = upper[1] + mirror[1]
        product_re, product_im = twiddle_product((difference_re, difference_im), table[k])
        re, clip_re = sat16((sum_re + product_im) >> shift)
        im, clip_im = sat16((sum_im - product_re) >> shift)
        result[k] = (re, im)
        saturated |= clip_re or clip_im
    return result, fft_exponent + shift, saturated


def average_shift(average_max):
    return max(0, average_max.bit_length() - 14)


def average16(average, pa):
    return [(re >> pa, im >> pa) for re, im in average]


def inverse_split(average, pa, average_max, table=None):
    """Inverse split of A16 = A >>> pa into Z_inv, placed at bitrev8(k) of the inverse frame.

    Returns (points, inverse_max, shift, saturated).
    """
    table = table or TABLE
    values = average16(average, pa)
    shift = block_shift(average_max >> pa) + 1
    natural = [None] * POINTS
    saturated = False

    # bin 0 doubles DC and Nyquist, undoing the extra bit of the forward split there
    dc, nyquist = values[0]
    re, clip_re = sat16((2 * (dc + nyquist)) >> shift)
    im, clip_im = sat16((2 * (dc - nyquist)) >> shift)
    natural[0] = (re, im)
    saturated |= clip_re or clip_im

    for k in range(1, POINTS):
        upper = values[k]
        mirror = values[POINTS - k]
        sum_re = upper[0] + mirror[0]
        sum_im = upper[1] - mirror[1]
        difference_re = upper[0] - mirror[0]
        difference_im = upper[1] + mirror[1]
        product_re, product_im = twiddle_product((difference_re, difference_im), table[k], conjugate=True)
        re, clip_re = sat16((sum_re - product_im) >> shift)
        im, clip_im = sat16((sum_im + product_re) >> shift)
        natural[k] = (re, im)
        saturated |= clip_re or clip_im

    points = [None] * POINTS
    for k in range(POINTS):
        points[bitrev8(k)] = natural[k]
    return points, block_max(points), shift, saturated


# -----------------------------------------------------------------------------
# Delay removal, cross-power and rotation
# -----------------------------------------------------------------------------

def delay_index(k, offset):
    return angle_index(k * offset * 128)


def rotation_index(k, delay, phase):
    return angle_index(phase - k * delay * 128)


def remove_delay(value, k, offset, table=None):
    return twiddle_product(value, table_exp(delay_index(k, offset), table), conjugate=True)


def rotate(value, k, delay, phase, table=None):
    """Returns (X''[k], saturated) with each component clamped to 16 bits."""
    product_re, product_im = twiddle_product(value, table_exp(rotation_index(k, delay, phase), table))
    re, clip_re = sat16(product_re)
    im, clip_im = sat16(product_im)
    return (re, im), clip_re or clip_im


def cross_power(spectrum, average_values, offset, band_low, band_high, table=None):
    """C = sum over the band of X'[k] * conj(A16[k]), both components wrapped to 48 bits."""
    total_re = 0
    total_im = 0
    for k in range(band_low, band_high + 1):
        x_re, x_im = remove_delay(spectrum[k], k, offset, table)
        a_re, a_im = average_values[k]
        total_re += x_re * a_re + x_im * a_im
        total_im += x_im * a_re - x_re * a_im
    return wrap(total_re, 48), wrap(total_im, 48)


def rotate_pass(spectrum, delay, phase, table=None):
    """Returns (X'', saturated). Bin 0 passes unrotated."""
    result = [spectrum[0]]
    saturated = False
    for k in range(1, POINTS):
        value, clipped = rotate(spectrum[k], k, delay, phase, table)
        result.append(value)
        saturated |= clipped
    return result, saturated


# -----------------------------------------------------------------------------
# CORDIC phase
# -----------------------------------------------------------------------------

ATAN_TABLE = [round_half_away(TURN * math.atan(2.0 ** -i) / (2.0 * math.pi)) for i in range(24)]


def cordic_phase(c_re, c_im):
    """atan2(C) in turns24 by CORDIC vectoring; zero for C = 0."""
    largest = max(abs(c_re), abs(c_im))
    if largest == 0:
        return 0

    # normalize
    shift = largest.bit_length() - 23
    if shift > 0:
        x = c_re >> shift
        y = c_im >> shift
    else:
        x = c_re << -shift
        y = c_im << -shift

    # left half plane
    angle = 0
    if x < 0:
        x = -x
        y = -y
        angle = TURN // 2

    for i in range(24):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += ATAN_TABLE[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= ATAN_TABLE[i]
    return unsigned(angle, 24)


# -----------------------------------------------------------------------------
# Tracker
# -----------------------------------------------------------------------------

@dataclass
class TrackerState:
    window: int
    tau: int
    rho: int
    phi: int


@dataclass
class Gains:
    timing: int = 0
    drift: int = 0
    phase_from_timing: int = 0
    phase: int = 0
    coupling: int = 0


def tracker_init(window_start):
    window = window_start & 0xFFFE
    return TrackerState(window=window, tau=unsigned((window + 256) * 256, 24), rho=0, phi=0)


def tracker_update(state, offset, phase, gains, first):
    """Measurement update. Returns (updated state, e_tau, e_phi)."""
    if first:
        timing_error = 0
        phase_error = 0
    else:
        timing_error = wrap((state.window + 256) * 256 + offset - state.tau, 24)
        phase_error = wrap(phase - state.phi, 24)
    tau = unsigned(state.tau + ((gains.timing * timing_error) >> 15), 24)
    rho = wrap(state.rho + ((gains.drift * timing_error) >> 7), 24)
    phi = unsigned(state.phi + ((gains.phase_from_timing * timing_error) >> 7)
                   + ((gains.phase * phase_error) >> 15), 24)
    return TrackerState(window=state.window, tau=tau, rho=rho, phi=phi), timing_error, phase_error


def tracker_delay(state):
    """d = tau - (W + 256) * 256 for the burst just updated, Q8 signed."""
    return wrap(state.tau - (state.window + 256) * 256, 24)


def tracker_predict(state, period, coupling):
    tau = unsigned(state.tau + period * 256 + (state.rho >> 8), 24)
    phi = unsigned(state.phi + ((coupling * state.rho) >> 8), 24)
    window = ((tau >> 8) - 256) & 0xFFFE
    return TrackerState(window=window, tau=tau, rho=state.rho, phi=phi)


# -----------------------------------------------------------------------------
# Average and template
# -----------------------------------------------------------------------------

def accumulate(average, rotated, exponent, shift, first):
    """Returns (average_new, average_max, pa, saturated)."""
    result = []
    saturated = False
    for k in range(POINTS):
        components = []
        for part in range(2):
            value = wrap(rotated[k][part] << exponent, 48)
            if first:
                new, clipped = sat32(value)
            else:
                old = average[k][part]
                new, clipped = sat32(old + ((value - old) >> shift))
            saturated |= clipped
            components.append(new)
        result.append(tuple(components))
    maximum = block_max(result)
    return result, maximum, average_shift(maximum), saturated


def template_write(points, round_enable):
    """Template values t[0..511] from the inverse FFT output z[0..255] (natural order).

    round_enable adds bit 3 of each component, revision B's round half up.
    """
    template = []
    for re, im in points:
        for part in (re, im):
            value = part >> 4
            if round_enable:
                value += (part >> 3) & 1
            template.append(value)
    return template


def template_words(template):
    return [(unsigned(template[2 * m + 1], 16) << 16) | unsigned(template[2 * m], 16) for m in range(POINTS)]


def spectrum_words(average):
    return [(unsigned(im, 32) << 32) | unsigned(re, 32) for re, im in average]


# -----------------------------------------------------------------------------
# Revisions
# -----------------------------------------------------------------------------

# Revision B rounds the template write to nearest and keeps the sticky
# STATUS.lost_lock bit. Its bit-exact rounding model awaits the customer's
# approval, and the revision B vectors follow this model until then.
REVISIONS = ("A", "B")


def lost_lock_next(bit, pulse, clear):
    """STATUS.lost_lock one core cycle later in revision B.

    pulse is the correlator's lost-lock output and clear the strobe in the cycle
    after the core takes a STATUS write. A pulse in the cycle of the clear wins.
    """
    return pulse or (bit and not clear)


# -----------------------------------------------------------------------------
# Register configuration
# -----------------------------------------------------------------------------

REGISTER = {
    "CONTROL":          0x02,
    "STATUS":           0x03,
    "SKIP_COUNT":       0x04,
    "DROP_COUNT":       0x05,
    "RECURSION_CYCLES": 0x06,
    "WINDOW_START":     0x07,
    "BURST_PERIOD":     0x08,
    "AVG_SHIFT":        0x09,
    "BAND":             0x0A,
    "GAIN_TIMING":      0x0B,
    "GAIN_PHASE":       0x0C,
    "PHASE_COUPLING":   0x0D,
    "TABLE_INDEX":      0x0E,
    "TABLE_DATA":       0x0F,
}


@dataclass
class Configuration:
    window_start: int
    burst_period: int
    avg_shift: int
    band_low: int
    band_high: int
    gains: Gains
    table: list = field(default_factory=lambda: list(TABLE))

    def register_writes(self):
        """Ring writes (address, data) in order, ending with the enable."""
        writes = [(REGISTER["TABLE_INDEX"], 0)]
        writes += [(REGISTER["TABLE_DATA"], word) for word in table_words(self.table)]
        writes += [
            (REGISTER["WINDOW_START"],   unsigned(self.window_start, 16)),
            (REGISTER["BURST_PERIOD"],   unsigned(self.burst_period, 16)),
            (REGISTER["AVG_SHIFT"],      self.avg_shift & 0xF),
            (REGISTER["BAND"],           (self.band_high << 8) | self.band_low),
            (REGISTER["GAIN_TIMING"],    (unsigned(self.gains.drift, 16) << 16) | unsigned(self.gains.timing, 16)),
            (REGISTER["GAIN_PHASE"],     (unsigned(self.gains.phase_from_timing, 16) << 16)
                                         | unsigned(self.gains.phase, 16)),
            (REGISTER["PHASE_COUPLING"], unsigned(self.gains.coupling, 16)),
            (REGISTER["CONTROL"],        1),
        ]
        return writes


# -----------------------------------------------------------------------------
# Burst recursion
# -----------------------------------------------------------------------------

@dataclass
class Burst:
    window_index: int
    window_start: int
    first: bool
    peak: int
    fraction: int
    offset: int
    lost_lock: bool
    cross_power: tuple
    phase: int
    timing_error: int
    phase_error: int
    estimate: tuple
    delay: int
    exponent: int
    pa: int
    frame: list
    template: list
    template_points: list
    saturated: dict
    stages: list
    rotation_max: int
    status_lost_lock: bool


def run_bursts(configuration, samples, skipped=(), window_count=None, revision="A"):
    """Process the stream window by window.

    Windows are numbered from 0 at enable. A window in skipped is not captured and
    the tracker predicts through it. The run ends at the first window whose lag span
    is not complete within the stream, or after window_count windows. samples is
    indexed from the first valid sample, and window starts past 2^16 are followed
    through the wrap of the time base. Each burst carries STATUS.lost_lock as read
    from its est_valid pulse on, with no STATUS write since the core reset.
    Returns (bursts, skip_count).
    """
    if revision not in REVISIONS:
        raise ValueError(f"revision {revision!r} is not one of {', '.join(REVISIONS)}")
    round_enable = revision == "B"
    status_lost_lock = False
    table = configuration.table
    gains = configuration.gains
    state = tracker_init(configuration.window_start)
    template = [0] * WINDOW
    average = [(0, 0)] * POINTS
    average_max = 0
    pa = 0
    first = True
    bursts = []
    skip_count = 0
    window_index = 0
    position = state.window

    while window_count is None or window_index < window_count:
        window = state.window
        lag_start = position - 12
        if lag_start < 0:
            raise ValueError("window starts before the first sample")
        if lag_start + SPAN > len(samples):
            break

        # skipped window
        if window_index in skipped:
            skip_count += 1
            state = tracker_predict(state, configuration.burst_period, gains.coupling)
            position += unsigned(state.window - window, 16)
            window_index += 1
            continue

        # window load and forward FFT
        stages = []
        points, input_max = window_load(samples, position)
        spectrum, fft_exponent, fft_max, fft_saturated = fft256(points, False, input_max, table, stages)

        # correlation and fit
        if first:
            peak, fraction, offset, lost_lock = 0, 0, 0, False
        else:
            correlation = correlate(samples, template, lag_start)
            peak, fraction, offset, lost_lock = peak_fit(correlation)
        if revision == "B":
            status_lost_lock = lost_lock_next(status_lost_lock, lost_lock, False)

        # split, delay removal, cross-power and phase
        split_values, exponent, split_saturated = split(spectrum, fft_exponent, fft_max, table)
        stages.append({"pass": "split", "input_max": fft_max, "shift": exponent - fft_exponent,
                       "output_max": block_max(split_values), "saturated": split_saturated})
        if first:
            power = (0, 0)
            phase = 0
        else:
            power = cross_power(split_values, average16(average, pa), offset,
                                configuration.band_low, configuration.band_high, table)
            phase = cordic_phase(*power)

        # tracker update, estimate and prediction
        state, timing_error, phase_error = tracker_update(state, offset, phase, gains, first)
        estimate = (state.tau, state.phi, unsigned(state.rho, 24))
        delay = tracker_delay(state)
        phase_track = state.phi
        state = tracker_predict(state, configuration.burst_period, gains.coupling)

        # rotate and accumulate
        rotated, rotation_saturated = rotate_pass(split_values, delay, phase_track, table)
        average, average_max, pa, average_saturated = accumulate(
            average, rotated, exponent, configuration.avg_shift, first)
        frame = spectrum_words(average)

        # inverse split, inverse FFT and template write
        inverse_points, inverse_max, inverse_shift, inverse_split_saturated = inverse_split(
            average, pa, average_max, table)
        stages.append({"pass": "inverse_split", "input_max": average_max >> pa, "shift": inverse_shift,
                       "output_max": inverse_max, "saturated": inverse_split_saturated})
        time_points, _, _, ifft_saturated = fft256(inverse_points, True, inverse_max, table, stages)
        template = template_write(time_points, round_enable)

        bursts.append(Burst(
            window_index=window_index, window_start=window, first=first,
            peak=peak, fraction=fraction, offset=offset, lost_lock=lost_lock,
            cross_power=power, phase=phase, timing_error=timing_error, phase_error=phase_error,
            estimate=estimate, delay=delay, exponent=exponent, pa=pa, frame=frame,
            template=template_words(template), template_points=time_points, rotation_max=block_max(rotated),
            saturated={"fft": fft_saturated, "split": split_saturated, "rotation": rotation_saturated,
                       "average": average_saturated, "inverse_split": inverse_split_saturated,
                       "ifft": ifft_saturated},
            stages=stages, status_lost_lock=status_lost_lock))
        first = False
        position += unsigned(state.window - window, 16)
        window_index += 1

    return bursts, skip_count
