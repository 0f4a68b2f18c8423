# =============================================================================
# revd_model.py : bit-exact reference model of revision D
# =============================================================================

import dcc_model
from dcc_model import (POINTS, SPAN, WINDOW, Burst, average16, block_max, correlate, cordic_phase,
                       fft256, peak_fit, remove_delay, rotate_pass, accumulate, split, spectrum_words,
                       template_words, template_write, tracker_delay, tracker_init, tracker_predict,
                       tracker_update, twiddle_product, table_exp, angle_index, unsigned, wrap, sat16,
                       block_shift, bitrev8, lost_lock_next)

# Bands narrower than this give r = 0, as an empty band does.
NARROWEST_BAND = 32

# Each halves pass leaves about 40% of the residual delay that the one
# before it left, for the test stimulus over BAND 60 to 180.
HALVES_PASSES = 2


# -----------------------------------------------------------------------------
# Envelope delay from the two halves of the band
# -----------------------------------------------------------------------------

def band_halves(band_low, band_high):
    """Returns ((low, middle), (middle + 1, high)) or None below the narrowest band."""
    width = band_high - band_low + 1
    if width < NARROWEST_BAND:
        return None
    middle = (band_low + band_high) >> 1
    return (band_low, middle), (middle + 1, band_high)


def band_cross_power(spectrum, average_values, offset, low, high, table=None):
    """C = sum over k = low .. high of X'[k] conj(A16[k]), X' with the delay offset removed."""
    total_re = 0
    total_im = 0
    for k in range(low, high + 1):
        x_re, x_im = remove_delay(spectrum[k], k, offset, table)
        a_re, a_im = average_values[k]
        total_re += x_re * a_re + x_im * a_im
        total_im += x_im * a_re - x_re * a_im
    return wrap(total_re, 48), wrap(total_im, 48)


def residual_delay(angle_low, angle_high, band_low, band_high):
    """r in 1/256 sample from the angles of the two halves, rounded toward zero."""
    width = band_high - band_low + 1
    difference = wrap(angle_high - angle_low, 24)
    quotient = abs(difference) // (64 * width)
    return quotient if difference < 0 else -quotient


def envelope_measurement(spectrum, average_values, offset, band_low, band_high, table=None):
    """Returns (offset_used, steps, power, theta) for a burst after the first.

    steps holds (offset, angle_low, angle_high, r) for each halves pass.
    """
    halves = band_halves(band_low, band_high)
    measured = offset
    steps = []
    if halves is not None:
        (low, middle), (upper, high) = halves
        for _ in range(HALVES_PASSES):
            angle_low = cordic_phase(*band_cross_power(spectrum, average_values, measured, low, middle, table))
            angle_high = cordic_phase(*band_cross_power(spectrum, average_values, measured, upper, high, table))
            r = residual_delay(angle_low, angle_high, band_low, band_high)
            steps.append((measured, angle_low, angle_high, r))
            measured = wrap(measured + r, 16)
    power = band_cross_power(spectrum, average_values, measured, band_low, band_high, table)
    return measured, steps, power, cordic_phase(*power)


# -----------------------------------------------------------------------------
# Template turned by the predicted phase
# -----------------------------------------------------------------------------

def turn_word(phase_predicted, table=None):
    """E(idx9(-phi_pred)), a turn of +phi_pred."""
    return table_exp(angle_index(-phase_predicted), table)


def turned_average(values, phase_predicted, table=None):
    """A16 with bins 1 to 255 turned by phi_pred, 17-bit components; bin 0 unturned."""
    word = turn_word(phase_predicted, table)
    return [values[0]] + [twiddle_product(values[k], word) for k in range(1, POINTS)]


def inverse_split_turned(average, pa, average_max, phase_predicted, table=None):
    """Inverse split of the turned A16. Returns (points, inverse_max, shift, saturated)."""
    table = table or dcc_model.TABLE
    values = turned_average(average16(average, pa), phase_predicted, table)
    shift = block_shift(average_max >> pa) + 1
    natural = [None] * POINTS
    saturated = False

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
    return points, block_max(points), shift, saturated, values


# -----------------------------------------------------------------------------
# Burst recursion
# -----------------------------------------------------------------------------

def run_bursts(configuration, samples, skipped=(), window_count=None, trace=None):
    """Revision D's recursion over the stream, as dcc_model.run_bursts for revision B.

    The predictions of the windows skipped after a burst's update are made
    before that burst's inverse split, so the template takes the phase
    predicted for the window that is armed when the split starts. A list
    passed as trace receives one dict per processed burst with the envelope
    measurement and the turn.
    """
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

    # windows skipped before the first processed one
    while window_index in skipped and position - 12 + SPAN <= len(samples):
        skip_count += 1
        window = state.window
        state = tracker_predict(state, configuration.burst_period, gains.coupling)
        position += unsigned(state.window - window, 16)
        window_index += 1

    while window_count is None or window_index < window_count:
        window = state.window
        lag_start = position - 12
        if lag_start < 0:
            raise ValueError("window starts before the first sample")
        if lag_start + SPAN > len(samples):
            break

        # window load and forward FFT
        stages = []
        points, input_max = dcc_model.window_load(samples, position)
        spectrum, fft_exponent, fft_max, fft_saturated = fft256(points, False, input_max, table, stages)

        # correlation and fit
        if first:
            peak, fraction, offset, lost_lock = 0, 0, 0, False
        else:
            correlation = correlate(samples, template, lag_start)
            peak, fraction, offset, lost_lock = peak_fit(correlation)
        status_lost_lock = lost_lock_next(status_lost_lock, lost_lock, False)

        # split, envelope delay and phase
        split_values, exponent, split_saturated = split(spectrum, fft_exponent, fft_max, table)
        stages.append({"pass": "split", "input_max": fft_max, "shift": exponent - fft_exponent,
                       "output_max": block_max(split_values), "saturated": split_saturated})
        if first:
            measured, steps, power, phase = 0, [], (0, 0), 0
        else:
            measured, steps, power, phase = envelope_measurement(
                split_values, average16(average, pa), offset,
                configuration.band_low, configuration.band_high, table)

        # tracker update, estimate and prediction
        state, timing_error, phase_error = tracker_update(state, measured, phase, gains, first)
        estimate = (state.tau, state.phi, unsigned(state.rho, 24))
        delay = tracker_delay(state)
        phase_track = state.phi
        state = tracker_predict(state, configuration.burst_period, gains.coupling)
        position_next = position + unsigned(state.window - window, 16)
        window_next = window_index + 1

        # windows skipped before the inverse split
        while window_next in skipped and (window_count is None or window_next < window_count):
            if position_next - 12 + SPAN > len(samples):
                break
            skip_count += 1
            skipped_window = state.window
            state = tracker_predict(state, configuration.burst_period, gains.coupling)
            position_next += unsigned(state.window - skipped_window, 16)
            window_next += 1

        # rotate and accumulate
        rotated, rotation_saturated = rotate_pass(split_values, delay, phase_track, table)
        average, average_max, pa, average_saturated = accumulate(
            average, rotated, exponent, configuration.avg_shift, first)
        frame = spectrum_words(average)

        # inverse split of the turned average, inverse FFT and template write
        inverse_points, inverse_max, inverse_shift, inverse_split_saturated, turned = inverse_split_turned(
            average, pa, average_max, state.phi, table)
        stages.append({"pass": "inverse_split", "input_max": average_max >> pa, "shift": inverse_shift,
                       "output_max": inverse_max, "saturated": inverse_split_saturated})
        time_points, _, _, ifft_saturated = fft256(inverse_points, True, inverse_max, table, stages)
        template = template_write(time_points, True)

        if trace is not None:
            trace.append({"window_index": window_index, "offset": offset, "steps": steps, "measured": measured,
                          "r": wrap(measured - offset, 16), "phase_predicted": state.phi,
                          "turn_index": angle_index(-state.phi),
                          "turned_max": max(max(abs(re), abs(im)) for re, im in turned[1:])})
        bursts.append(Burst(
            window_index=window_index, window_start=window, first=first,
            peak=peak, fraction=fraction, offset=measured, lost_lock=lost_lock,
            cross_power=power, phase=phase, timing_error=timing_error, phase_error=phase_error,
            estimate=estimate, delay=delay, exponent=exponent, pa=pa, frame=frame,
            template=template_words(template), template_points=time_points, rotation_max=block_max(rotated),
            saturated={"fft": fft_saturated, "split": split_saturated, "rotation": rotation_saturated,
                       "average": average_saturated, "inverse_split": inverse_split_saturated,
                       "ifft": ifft_saturated},
            stages=stages, status_lost_lock=status_lost_lock))
        first = False
        position = position_next
        window_index = window_next

    return bursts, skip_count

