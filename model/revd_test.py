#!/usr/bin/env python3
# =============================================================================
# revd_test.py : self-test of revision D's model
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dcc_model
import revd_generate
import revd_model
import scenarios
import stimulus

failures = []


def check(name, condition, detail=""):
    print(f"{'pass' if condition else 'FAIL'}  {name}  {detail}")
    if not condition:
        failures.append(name)


# -----------------------------------------------------------------------------
# Residual delay
# -----------------------------------------------------------------------------

def test_residual_delay():
    # 121 bins: a delta of -1/4 turn is 2^22 / (64 x 121) = 541 units of 1/256 sample
    check("r of a negative delta", revd_model.residual_delay(0, (1 << 24) - (1 << 22), 60, 180) == 541)
    check("r of a positive delta", revd_model.residual_delay(0, 1 << 22, 60, 180) == -541)
    check("r rounds toward zero", revd_model.residual_delay(0, 64 * 121 - 1, 60, 180) == 0)
    check("r at half a turn", revd_model.residual_delay(0, 1 << 23, 60, 180) == (1 << 23) // (64 * 121))
    check("halves of 60 to 180", revd_model.band_halves(60, 180) == ((60, 120), (121, 180)))
    check("halves of 60 to 179", revd_model.band_halves(60, 179) == ((60, 119), (120, 179)))
    check("no halves under 32 bins", revd_model.band_halves(10, 40) is None)
    check("halves at 32 bins", revd_model.band_halves(10, 41) == ((10, 25), (26, 41)))
    check("no halves for an empty band", revd_model.band_halves(181, 180) is None)


def test_turn():
    # E(idx9(-phi)) turns by +phi: a quarter turn takes (1000, 0) to about (0, 1000)
    turned = revd_model.turned_average([(0, 0), (1000, 0)] + [(0, 0)] * 254, 1 << 22)
    check("turn by a quarter", turned[1] == (0, 999), str(turned[1]))
    check("bin 0 unturned", revd_model.turned_average([(5, -7)] + [(0, 0)] * 255, 1 << 22)[0] == (5, -7))
    # the saturation table's word 192 with A16 at its negative limit needs 17 bits
    table = list(dcc_model.TABLE)
    table[192] = (-32768, -32768)
    word = revd_model.turn_word((1 << 24) - 192 * (1 << 15), table)
    turned = dcc_model.twiddle_product((-16384, -16384), word)
    check("turned component reaches 2^15", turned[1] == 32768, str(turned))


# -----------------------------------------------------------------------------
# Tolerances
# -----------------------------------------------------------------------------

def test_phase_step_tolerance():
    start = scenarios.WINDOW_START
    period = scenarios.BURST_PERIOD
    gains = dcc_model.Gains(timing=32767, drift=0, phase_from_timing=0, phase=32767, coupling=0)
    worst_timing = 0.0
    worst_phase = 0.0
    worst_revision_b = 0.0
    for error in (-0.25, -0.1, 0.1, 0.25):
        for delay in (0.0, 0.37, 2.8, 4.0, -3.3):
            bursts = [stimulus.Centerburst(position=start + 256, phase=0.0, width=2.5),
                      stimulus.Centerburst(position=start + 256 + period + delay, phase=error, width=2.5)]
            configuration = dcc_model.Configuration(window_start=start, burst_period=period, avg_shift=1,
                                                    band_low=60, band_high=180, gains=gains)
            samples = stimulus.interferogram(scenarios.stream_length(2, 0.0) + 8, bursts, noise=0.0)
            for revision in ("D", "B"):
                if revision == "D":
                    result, _ = revd_model.run_bursts(configuration, samples)
                else:
                    result, _ = dcc_model.run_bursts(configuration, samples, revision="B")
                timing, phase, _ = result[1].estimate
                timing_error = abs(timing / 256.0 - bursts[1].position)
                phase_error = abs((phase / float(dcc_model.TURN) - error + 0.5) % 1.0 - 0.5)
                if revision == "D":
                    worst_timing = max(worst_timing, timing_error)
                    worst_phase = max(worst_phase, phase_error)
                else:
                    worst_revision_b = max(worst_revision_b, timing_error)
    check("timing within 0.2 sample for 0.25 turn", worst_timing <= 0.2, f"{worst_timing:.3f}")
    check("phase within 0.05 turn for 0.25 turn", worst_phase <= 0.05, f"{worst_phase:.4f}")
    check("revision B misses the timing tolerance", worst_revision_b > 0.2, f"{worst_revision_b:.3f}")


def drift_errors(revision):
    scenario = revd_generate.steady_drift()
    if revision == "D":
        bursts, _ = revd_model.run_bursts(scenario.configuration, scenario.samples)
    else:
        bursts, _ = dcc_model.run_bursts(scenario.configuration, scenario.samples, revision="B")
    return revd_generate.estimate_errors(scenario, bursts)


def bounds_hold(errors):
    return all(abs(timing) <= revd_generate.DRIFT_TIMING_BOUND and abs(phase) <= revd_generate.DRIFT_PHASE_BOUND
               for window, timing, phase in errors if window >= revd_generate.DRIFT_CHECK_FROM)


def test_steady_drift():
    errors = drift_errors("D")
    worst = max(abs(timing) for _, timing, _ in errors)
    check("steady drift within the bounds", bounds_hold(errors), f"worst timing {worst:.3f} sample")
    reference = drift_errors("B")
    first = next((window for window, timing, phase in reference
                  if abs(timing) > revd_generate.DRIFT_TIMING_BOUND or abs(phase) > revd_generate.DRIFT_PHASE_BOUND),
                 None)
    check("revision B fails the same check", not bounds_hold(reference), f"first out of bounds at burst {first}")


# -----------------------------------------------------------------------------
# Template bound
# -----------------------------------------------------------------------------

def test_template_bound():
    for build, limit in ((revd_generate.generate.template_peak, 1236),
                         (revd_generate.generate.template_peak_table, 1536)):
        scenario = build()
        bursts, _ = revd_model.run_bursts(scenario.configuration, scenario.samples)
        values = [dcc_model.wrap(word >> shift, 16) for burst in bursts for word in burst.template for shift in (0, 16)]
        check(f"template of {scenario.name} within {limit}", max(abs(value) for value in values) <= limit,
              f"{min(values)} to {max(values)}")


def main():
    test_residual_delay()
    test_turn()
    test_phase_step_tolerance()
    test_steady_drift()
    test_template_bound()
    print(f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
