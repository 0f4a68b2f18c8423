#!/usr/bin/env python3
# =============================================================================
# test_model.py : self-test of the reference model
# =============================================================================

import itertools
import math
import os
import random
import sys
import tempfile

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dcc_model
import generate
import scenarios
import stimulus

PHASE_TOLERANCE = 0.02
TIMING_TOLERANCE = 0.25
SETTLE_BURSTS = 3

failures = []


def check(name, condition, detail=""):
    print(f"{'pass' if condition else 'FAIL'}  {name}  {detail}")
    if not condition:
        failures.append(name)


def complex_array(points):
    return numpy.array([re + 1j * im for re, im in points])


def centred_turns(value):
    value = value % 1.0
    return value - 1.0 if value >= 0.5 else value


def fft_error_bound(trace, exponent):
    # each stage adds at most 3 LSB per component (product floor, shift floor, table rounding)
    # and every later stage at most doubles an error, so sum the stages in output LSB
    bound = 0.0
    cumulative = 0
    for stage in trace:
        cumulative += stage["shift"]
        bound += 2 ** (7 - stage["stage"]) * 3 * math.sqrt(2) * 2.0 ** (cumulative - exponent)
    return bound


# -----------------------------------------------------------------------------
# Arithmetic units
# -----------------------------------------------------------------------------

def test_table():
    check("table word 0", dcc_model.table_word(0) == (32767, 0))
    check("table word 64", dcc_model.table_word(64) == (23170, -23170))
    check("table word 128", dcc_model.table_word(128) == (0, -32767))
    mirrored = all(dcc_model.table_word(256 - k) == (-dcc_model.table_word(k)[0], dcc_model.table_word(k)[1])
                   for k in range(1, 256))
    check("table symmetry", mirrored)


def test_fft():
    generator = random.Random(5)
    for inverse in (False, True):
        for trial in range(4):
            limit = (2000, 8191, 16000, 32767)[trial]
            natural = [(generator.randint(-limit, limit), generator.randint(-limit, limit)) for _ in range(256)]
            points = [None] * 256
            for n in range(256):
                points[dcc_model.bitrev8(n)] = natural[n]
            trace = []
            result, exponent, output_max, saturated = dcc_model.fft256(points, inverse, None, None, trace)
            signal = complex_array(natural)
            reference = numpy.fft.ifft(signal) * 256 if inverse else numpy.fft.fft(signal)
            error = numpy.max(numpy.abs(complex_array(result) * 2 ** exponent - reference)) / 2 ** exponent
            bound = fft_error_bound(trace, exponent)
            name = f"{'inverse' if inverse else 'forward'} fft, inputs to {limit}"
            check(name, error <= bound and not saturated and output_max < 19778,
                  f"exponent {exponent}, error {error:.1f} LSB, bound {bound:.1f} LSB, max {output_max}")


def test_split():
    generator = random.Random(9)
    samples = [generator.randint(-8192, 8191) for _ in range(512)]
    points, input_max = dcc_model.window_load(samples, 0)
    spectrum, exponent, spectrum_max, _ = dcc_model.fft256(points, False, input_max)
    values, split_exponent, saturated = dcc_model.split(spectrum, exponent, spectrum_max)
    reference = numpy.fft.rfft(numpy.array(samples, dtype=float))
    scaled = complex_array(values) * 2.0 ** (split_exponent - 1)
    error = numpy.max(numpy.abs(scaled[1:] - reference[1:256])) / 2.0 ** (split_exponent - 1)
    check("split against real FFT", error < 40 and not saturated, f"error {error:.1f} LSB")
    dc_error = abs(values[0][0] * 2.0 ** split_exponent - reference[0].real) / 2.0 ** split_exponent
    nyquist_error = abs(values[0][1] * 2.0 ** split_exponent - reference[256].real) / 2.0 ** split_exponent
    check("split bin 0 at half scale", dc_error < 40 and nyquist_error < 40,
          f"errors {dc_error:.1f} and {nyquist_error:.1f} LSB")

    # inverse split and inverse FFT bring the window back
    average = [(re << split_exponent, im << split_exponent) for re, im in values]
    average_max = dcc_model.block_max(average)
    pa = dcc_model.average_shift(average_max)
    inverse_points, inverse_max, _, inverse_saturated = dcc_model.inverse_split(average, pa, average_max)
    time_points, _, _, ifft_saturated = dcc_model.fft256(inverse_points, True, inverse_max)
    restored = numpy.array([part for point in time_points for part in point], dtype=float)
    correlation = numpy.corrcoef(restored, numpy.array(samples, dtype=float))[0, 1]
    check("inverse split and inverse FFT restore the window",
          correlation > 0.9999 and not inverse_saturated and not ifft_saturated, f"correlation {correlation:.6f}")


def test_rotation():
    # clamp and report
    square = [(32767, 32767)] * 256
    high = dcc_model.rotate((30000, -30000), 1, 0, 0, square)
    low = dcc_model.rotate((-30000, 30000), 1, 0, 0, square)
    check("rotation clamps to 16 bits", high == ((32767, 0), True) and low == ((-32768, 0), True),
          f"{high}, {low}")
    rotated, saturated = dcc_model.rotate_pass([(30000, -30000)] * 256, 0, 0, square)
    check("rotate pass reports the clamp", saturated and rotated[0] == (30000, -30000) and rotated[1] == (32767, 0))

    # standard table at the split bound
    in_range = True
    for index in range(512):
        for value in ((19778, 19778), (19778, -19778), (-19778, 19778), (-19778, -19778)):
            exact = dcc_model.twiddle_product(value, dcc_model.table_exp(index))
            in_range &= dcc_model.rotate(value, 1, 0, index << 15) == (exact, False)
    check("rotation exact for the standard table", in_range)

    # Corner twiddles and corner inputs at the top of each shift range give the largest split
    # outputs for any table, because the split is linear in both.
    worst_sum = 0
    worst_rotation = 0
    clipped = False
    for word in itertools.product((32767, -32768), repeat=2):
        table = [word] * 256
        for maximum in (8191, 16383, 32768):
            parts = (min(maximum, 32767), -maximum)
            for a_re, a_im, b_re, b_im in itertools.product(parts, repeat=4):
                spectrum = [(a_re, a_im)] * 129 + [(b_re, b_im)] * 127
                values, _, split_clipped = dcc_model.split(spectrum, 0, maximum, table)
                clipped |= split_clipped
                worst_sum = max(worst_sum, max(abs(re) + abs(im) for re, im in values[1:]))
                for phase in (0, 256 << 15):
                    rotated, rotation_clipped = dcc_model.rotate_pass(values, 0, phase, table)
                    clipped |= rotation_clipped
                    worst_rotation = max(worst_rotation, dcc_model.block_max(rotated))
    check("split output keeps the rotation in range for any table",
          worst_sum <= 24577 and worst_rotation <= 24577 and not clipped,
          f"abs(re) + abs(im) up to {worst_sum}, rotated up to {worst_rotation}")


def test_cordic():
    worst = 0.0
    generator = random.Random(3)
    for _ in range(2000):
        angle = generator.random()
        magnitude = 10.0 ** generator.uniform(2, 13)
        c_re = int(round(magnitude * math.cos(2 * math.pi * angle)))
        c_im = int(round(magnitude * math.sin(2 * math.pi * angle)))
        if c_re == 0 and c_im == 0:
            continue
        exact = math.atan2(c_im, c_re) / (2 * math.pi)
        measured = dcc_model.cordic_phase(c_re, c_im) / float(dcc_model.TURN)
        worst = max(worst, abs(centred_turns(measured - exact)))
    check("cordic against atan2", worst < 2.0 ** -17, f"worst {worst * 2 ** 24:.1f} turns24 units")
    check("cordic of zero", dcc_model.cordic_phase(0, 0) == 0)


def test_peak_fit():
    correlation = [-(1000 * (lag - 13.3) ** 2) for lag in range(24)]
    peak, fraction, offset, lost_lock = dcc_model.peak_fit([int(value) for value in correlation])
    check("parabola vertex", peak == 13 and abs(fraction - 77) <= 1 and not lost_lock,
          f"p {peak}, f {fraction}, m {offset}")
    edge = [100 - lag for lag in range(24)]
    check("lost lock at lag 0", dcc_model.peak_fit(edge) == (0, 0, dcc_model.wrap(-12 * 256, 16), True))


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def test_workload():
    scenario = scenarios.workload()
    bursts, skip_count = dcc_model.run_bursts(scenario.configuration, scenario.samples)
    check("workload processes every burst", len(bursts) == len(scenario.bursts) and skip_count == 0,
          f"{len(bursts)} estimates")
    reference_phase = scenario.bursts[0].phase
    worst_timing = 0.0
    worst_phase = 0.0
    for burst in bursts[SETTLE_BURSTS:]:
        truth = scenario.bursts[burst.window_index]
        timing, phase, _ = burst.estimate
        worst_timing = max(worst_timing, abs(timing / 256.0 - truth.position))
        worst_phase = max(worst_phase, abs(centred_turns(phase / float(dcc_model.TURN)
                                                         - (truth.phase - reference_phase))))
    check("workload timing converges", worst_timing < TIMING_TOLERANCE,
          f"worst {worst_timing:.3f} samples from burst {SETTLE_BURSTS}")
    check("workload phase tracks", worst_phase < PHASE_TOLERANCE, f"worst {worst_phase:.4f} turn")
    drift = dcc_model.wrap(bursts[-1].estimate[2], 24) / 65536.0
    check("workload drift estimate", abs(drift - 0.6) < 0.1, f"{drift:.3f} samples per burst")


def test_bfp():
    scenario = scenarios.bfp()
    bursts, _ = dcc_model.run_bursts(scenario.configuration, scenario.samples)
    clipped = [name for burst in bursts for name, value in burst.saturated.items() if value]
    check("bfp run has no saturation", not clipped, ", ".join(clipped))
    stage_two = [stage for stage in bursts[0].stages if stage["pass"] == "fft" and stage["stage"] == 2][0]
    check("bfp run reaches the R1 case", stage_two["input_max"] >= 16000 and stage_two["output_max"] > 19000,
          f"stage 2 input {stage_two['input_max']}, output {stage_two['output_max']}")

    # the same butterfly without a shift wraps
    twiddle = dcc_model.TABLE[64]
    product = dcc_model.twiddle_product((16382, 16382), twiddle)
    check("R1 butterfly exceeds 16 bits unshifted", 16382 + product[0] > 32767, f"sum {16382 + product[0]}")


def test_delay():
    scenario = scenarios.delay()
    bursts, _ = dcc_model.run_bursts(scenario.configuration, scenario.samples)
    check("delay run processes three bursts", len(bursts) == 3)
    for burst in bursts[1:]:
        truth = scenario.bursts[burst.window_index]
        residual = truth.position - (burst.window_start + 256)
        measured = burst.offset / 256.0
        phase = centred_turns(burst.estimate[1] / float(dcc_model.TURN))
        check(f"delay {residual:.1f} measured", abs(measured - residual) < 0.1, f"m {measured:.3f} samples")
        check(f"delay {residual:.1f} phase", abs(phase) < PHASE_TOLERANCE, f"est_phase {phase:.4f} turn")


def test_skip():
    scenario = scenarios.skip()
    bursts, skip_count = dcc_model.run_bursts(scenario.configuration, scenario.samples, skipped=scenario.skipped)
    indices = [burst.window_index for burst in bursts]
    check("skip run windows", indices == [0, 1, 2, 5, 6] and skip_count == 2, f"processed {indices}")
    after = bursts[3]
    error = after.estimate[0] / 256.0 - scenario.bursts[after.window_index].position
    check("skip run tracks through the gap", abs(error) < 0.5, f"error {error:.3f} samples")

    scenario = scenarios.skip_held()
    bursts, skip_count = dcc_model.run_bursts(scenario.configuration, scenario.samples, skipped=scenario.skipped)
    indices = [burst.window_index for burst in bursts]
    check("late-arm run windows", indices == [0, 1, 3] and skip_count == 1, f"processed {indices}")


def test_saturation():
    scenario = scenarios.saturation()
    table = scenario.configuration.table
    magnitude = max(math.hypot(re, im) for re, im in table)
    clamped = sum(1 for word in table if -32768 in word)
    check("saturation run table is oversized", magnitude > 46000 and clamped > 0,
          f"largest word {magnitude:.0f}, {clamped} words with -32768")

    bursts, skip_count = dcc_model.run_bursts(scenario.configuration, scenario.samples)
    check("saturation run processes every burst", len(bursts) == len(scenario.bursts) and skip_count == 0,
          f"{len(bursts)} estimates")
    full_scale = all(min(scenario.samples[burst.window_start:burst.window_start + 512]) == -8192
                     and max(scenario.samples[burst.window_start:burst.window_start + 512]) == 8191
                     for burst in bursts)
    first_stage = bursts[0].stages[0]
    check("saturation run windows reach both limits", full_scale
          and first_stage["input_max"] == 8192 and first_stage["shift"] == 1)
    quadrants = sorted(burst.phase >> 22 for burst in bursts[1:])
    check("saturation run phases in every quadrant", quadrants == [0, 1, 2, 3],
          " ".join(f"{burst.phase / float(dcc_model.TURN):.3f}" for burst in bursts[1:]))

    # every source of STATUS.saturated, none of which fires
    sources = {"fft", "split", "rotation", "inverse_split", "ifft", "average"}
    listed = all(set(burst.saturated) == sources for burst in bursts)
    clipped = [name for burst in bursts for name, value in burst.saturated.items() if value]
    check("saturation run reports every source", listed, ", ".join(sorted(sources)))
    check("saturation run expects STATUS.saturated 0", not clipped, ", ".join(clipped))
    average_max = max(max(abs(dcc_model.wrap(word, 32)), abs(dcc_model.wrap(word >> 32, 32)))
                      for burst in bursts for word in burst.frame)
    rotation_max = max(burst.rotation_max for burst in bursts)
    check("saturation run stays inside the clamps", rotation_max <= 24577 and average_max < 2 ** 29,
          f"rotated up to {rotation_max}, average up to {average_max}")


# -----------------------------------------------------------------------------
# Revision B
# -----------------------------------------------------------------------------

def test_template_rounding():
    # every inverse FFT output that any table allows, against floor(z / 16) and floor(z / 16 + 1/2)
    values = range(-24575, 24575)
    truncated = dcc_model.template_write([(value, 0) for value in values], False)[0::2]
    rounded = dcc_model.template_write([(value, 0) for value in values], True)[0::2]
    check("revision A truncates", truncated == [value // 16 for value in values])
    check("revision B rounds half up", rounded == [(value + 8) // 16 for value in values])
    check("revision B template fits 12 bits", (min(rounded), max(rounded)) == (-1536, 1536),
          f"{min(rounded)} to {max(rounded)}")
    limits = [dcc_model.template_write([(-19776, 19776)], round_enable) for round_enable in (False, True)]
    check("template limits of the standard table", limits == [[-1236, 1236], [-1236, 1236]], f"{limits}")
    halves = dcc_model.template_write([(8, -8), (24, -24), (-19778, 19778)], True)
    check("half-way values of both signs", halves == [1, 0, 2, -1, -1236, 1236], f"{halves}")


def test_lost_lock_bit():
    # cycle by cycle: the core takes the STATUS write in cycle 10, so the clear is high in cycle 11
    def run(pulses, clear_cycle=11):
        bit = False
        history = []
        for cycle in range(20):
            bit = dcc_model.lost_lock_next(bit, cycle in pulses, cycle == clear_cycle)
            history.append(bit)
        return history

    check("lost lock stays set", run({3}, clear_cycle=None)[3:] == [True] * 17)
    check("lost lock set up to the take is cleared", run({3})[11:] == [False] * 9 and run({10})[11:] == [False] * 9)
    check("lost lock set in the cycle of the clear wins", run({11})[11:] == [True] * 9)
    check("lost lock set after the clear", run({3, 12})[10:13] == [True, False, True])


def test_revisions():
    try:
        dcc_model.run_bursts(scenarios.delay().configuration, scenarios.delay().samples, revision="C")
        refused = False
    except ValueError:
        refused = True
    check("unknown revision refused", refused)

    scenario = generate.lag_edges()
    first, _ = dcc_model.run_bursts(scenario.configuration, scenario.samples)
    second, _ = dcc_model.run_bursts(scenario.configuration, scenario.samples, revision="B")
    check("revision A reads lost lock as 0", not any(burst.status_lost_lock for burst in first))
    pulses = [burst.peak in (0, 23) and not burst.first for burst in second]
    sticky = list(itertools.accumulate(pulses, lambda bit, pulse: bit or pulse))
    check("revision B lost lock follows the peaks", [burst.status_lost_lock for burst in second] == sticky
          and sticky[-1], " ".join(str(burst.peak) for burst in second))

    scenario = generate.lost_lock()
    bursts, _ = dcc_model.run_bursts(scenario.configuration, scenario.samples, revision="B")
    peaks = [burst.peak for burst in bursts[1:]]
    check("lost lock run peaks", peaks[0] == 23 and peaks[3] == 0
          and all(0 < peak < 23 for index, peak in enumerate(peaks) if index not in (0, 3)), f"{peaks}")
    check("lost lock run stays set", [burst.status_lost_lock for burst in bursts] == [False] + [True] * 5)

    scenario = generate.rounding()
    first, _ = dcc_model.run_bursts(scenario.configuration, scenario.samples)
    second, _ = dcc_model.run_bursts(scenario.configuration, scenario.samples, revision="B")
    differing = sum(one.estimate != other.estimate for one, other in zip(first, second))
    check("rounding run tells the revisions apart", differing >= 2, f"{differing} of {len(second)} estimates")
    values = [part for burst in second for point in burst.template_points for part in point]
    check("rounding run has half-way values of both signs",
          any(value > 0 and value & 15 == 8 for value in values) and any(value < 0 and value & 15 == 8
                                                                         for value in values))
    template = [dcc_model.wrap(word >> shift, 16) for burst in second for word in burst.template for shift in (0, 16)]
    check("rounding run template near 1,000 both ways", min(template) < -900 and max(template) > 900,
          f"{min(template)} to {max(template)}")
    check("revision A template unchanged by the switch",
          [burst.template for burst in first] == [burst.template for burst in
                                                  dcc_model.run_bursts(scenario.configuration, scenario.samples,
                                                                       revision="A")[0]])


def last_stage_extremes(words, limit, shift):
    # a at the block maximum and b on a corner of it give the extremes of a butterfly output
    outputs = []
    for word in words:
        for b_re, b_im in itertools.product((-limit, limit), repeat=2):
            for product in dcc_model.twiddle_product((b_re, b_im), word, conjugate=True):
                for a, sign in itertools.product((-limit, limit), (1, -1)):
                    outputs.append((a + sign * product) >> shift)
    return min(outputs), max(outputs)


def test_template_peak():
    # the last inverse stage takes shift 0 below 8192 and shift 1 below 16384, and its output at
    # shift 2 stays within 0.75 of a block maximum of at most 24,575
    standard = [dcc_model.TABLE[2 * address] for address in range(128)]
    corners = list(itertools.product((-32768, 32767), repeat=2))
    limits = [last_stage_extremes(standard, 8191, 0), last_stage_extremes(standard, 16383, 1)]
    check("inverse FFT output limits, standard table", (min(low for low, _ in limits), max(high for _, high in limits))
          == (-19776, 19776), f"{limits}")
    limits = [last_stage_extremes(corners, 8191, 0), last_stage_extremes(corners, 16383, 1)]
    check("inverse FFT output limits, any table", (min(low for low, _ in limits), max(high for _, high in limits))
          == (-24575, 24574), f"{limits}")

    def half_away(points, round_enable):
        return [-((8 - part) >> 4) if part < 0 else (part + 8) >> 4 for point in points for part in point]

    for build, z_limits, t_limits in ((generate.template_peak, (-19772, 19773), (-1236, 1236)),
                                      (generate.template_peak_table, (-24570, 24569), (-1536, 1536))):
        scenario = build()
        name = scenario.name
        truncated, _ = dcc_model.run_bursts(scenario.configuration, scenario.samples)
        rounded, _ = dcc_model.run_bursts(scenario.configuration, scenario.samples, revision="B")
        template_write = dcc_model.template_write
        dcc_model.template_write = half_away
        try:
            away, _ = dcc_model.run_bursts(scenario.configuration, scenario.samples, revision="B")
        finally:
            dcc_model.template_write = template_write

        parts = [part for point in rounded[0].template_points for part in point]
        template = [dcc_model.wrap(word >> shift, 16) for word in rounded[0].template for shift in (0, 16)]
        check(f"{name} inverse FFT output range", (min(parts), max(parts)) == z_limits, f"{min(parts)} to {max(parts)}")
        check(f"{name} template range", (min(template), max(template)) == t_limits,
              f"{min(template)} to {max(template)}")
        check(f"{name} largest value rounds up", max(parts) & 8 == 8)
        check(f"{name} half-way values of both signs",
              any(part > 0 and part & 15 == 8 for part in parts) and any(part < 0 and part & 15 == 8 for part in parts))
        check(f"{name} no saturation or lost lock",
              not any(any(burst.saturated.values()) or burst.lost_lock for burst in rounded))
        check(f"{name} estimates differ from truncation",
              sum(one.estimate != other.estimate for one, other in zip(truncated, rounded)) == 3)
        check(f"{name} estimates differ from rounding half away from zero",
              sum(one.estimate != other.estimate for one, other in zip(away, rounded)) == 3)

        # the fit of burst 1 moves when either extreme of template 0 is one unit lower
        lag_start = rounded[1].window_start - 12
        fit = dcc_model.peak_fit(dcc_model.correlate(scenario.samples, template, lag_start))[:2]
        moved = []
        for index in (template.index(max(template)), template.index(min(template))):
            lowered = list(template)
            lowered[index] -= 1
            moved.append(dcc_model.peak_fit(dcc_model.correlate(scenario.samples, lowered, lag_start))[:2] != fit)
        check(f"{name} burst 1 fit sees both extremes", fit == (rounded[1].peak, rounded[1].fraction) and all(moved),
              f"{moved}")


def test_vectors():
    root = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    jobs = [(build, "A", build.__name__) for build in generate.RUNS]
    jobs += [(build, "B", generate.REVISION_B_PREFIX + build.__name__) for build in generate.REVISION_B_RUNS]
    with tempfile.TemporaryDirectory() as folder:
        for build, revision, run in jobs:
            generate.generate(build(), folder, revision)
            for name in sorted(os.listdir(os.path.join(folder, run))):
                fresh = open(os.path.join(folder, run, name)).read()
                path = os.path.join(root, run, name)
                stored = open(path).read() if os.path.exists(path) else None
                check(f"vectors {run}/{name} up to date", fresh == stored)


def main():
    for test in (test_table, test_fft, test_split, test_rotation, test_cordic, test_peak_fit,
                 test_workload, test_bfp, test_delay, test_skip, test_saturation, test_template_rounding,
                 test_lost_lock_bit, test_revisions, test_template_peak, test_vectors):
        test()
    print(f"{len(failures)} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
