# =============================================================================
# scenarios.py : stimulus and configuration of each testbench run
# =============================================================================

import math
from dataclasses import dataclass, field

import dcc_model
import stimulus

WINDOW_START = 1000
BURST_PERIOD = 5600
TAIL = 600


@dataclass
class Scenario:
    name: str
    description: str
    configuration: dcc_model.Configuration
    samples: list
    bursts: list
    skipped: tuple = ()
    notes: list = field(default_factory=list)


def stream_length(window_count, drift):
    return WINDOW_START + (window_count - 1) * BURST_PERIOD + int(window_count * drift) + TAIL


def tracking_gains(coupling):
    # alpha 0.75 and beta 0.5 put both timing poles at a radius of 0.5 per burst
    return dcc_model.Gains(timing=24576, drift=16384, phase_from_timing=8192, phase=24576, coupling=coupling)


# -----------------------------------------------------------------------------
# Sustained workload
# -----------------------------------------------------------------------------

def workload():
    drift = 0.6
    coupling = 218
    phase_step = coupling * drift / 65536.0
    count = 8
    bursts = [stimulus.Centerburst(position=WINDOW_START + 256 + n * (BURST_PERIOD + drift),
                                   phase=0.05 + n * phase_step, width=2.5)
              for n in range(count)]
    configuration = dcc_model.Configuration(
        window_start=WINDOW_START, burst_period=BURST_PERIOD, avg_shift=3,
        band_low=60, band_high=180, gains=tracking_gains(coupling))
    samples = stimulus.interferogram(stream_length(count, drift), bursts, seed=11)
    return Scenario(
        name="workload",
        description="Eight centerbursts 5,600.6 samples apart, carrier phase advancing 0.002 turn a burst.",
        configuration=configuration, samples=samples, bursts=bursts)


# -----------------------------------------------------------------------------
# Block floating point at full scale
# -----------------------------------------------------------------------------

def bfp():
    count = 3
    starts = [WINDOW_START + n * BURST_PERIOD for n in range(count)]
    samples = stimulus.full_scale_pattern(stream_length(count, 0.0), starts)
    bursts = [stimulus.Centerburst(position=start + 256, phase=0.0) for start in starts]
    configuration = dcc_model.Configuration(
        window_start=WINDOW_START, burst_period=BURST_PERIOD, avg_shift=1,
        band_low=1, band_high=255, gains=tracking_gains(0))
    return Scenario(
        name="bfp",
        description="Full-scale points at 0 and 45 degrees that drive a stage-2 butterfly to 16,382 + 23,167.",
        configuration=configuration, samples=samples, bursts=bursts)


# -----------------------------------------------------------------------------
# Residual delays
# -----------------------------------------------------------------------------

def delay():
    residuals = [0.0, 0.5, 3.2]
    bursts = [stimulus.Centerburst(position=WINDOW_START + 256 + n * BURST_PERIOD + residual, phase=0.1, width=2.5)
              for n, residual in enumerate(residuals)]
    gains = dcc_model.Gains(timing=32767, drift=0, phase_from_timing=0, phase=32767, coupling=0)
    configuration = dcc_model.Configuration(
        window_start=WINDOW_START, burst_period=BURST_PERIOD, avg_shift=1,
        band_low=60, band_high=180, gains=gains)
    samples = stimulus.interferogram(stream_length(len(residuals), 0.0) + 4, bursts, noise=0.0)
    return Scenario(
        name="delay",
        description="Bursts 0.5 and 3.2 samples behind their window centres, carrier phase unchanged.",
        configuration=configuration, samples=samples, bursts=bursts,
        notes=["The bursts are noise-free, and the timing and phase gains are 32767 with the other "
               "gains 0, so est_timing and est_phase follow the measurement of each burst and the "
               "phase tolerance of 0.02 turn applies to est_phase."])


# -----------------------------------------------------------------------------
# Skipped windows
# -----------------------------------------------------------------------------

def skip():
    drift = 0.6
    coupling = 218
    phase_step = coupling * drift / 65536.0
    count = 7
    bursts = [stimulus.Centerburst(position=WINDOW_START + 256 + n * (BURST_PERIOD + drift),
                                   phase=0.2 + n * phase_step, width=2.5)
              for n in range(count)]
    configuration = dcc_model.Configuration(
        window_start=WINDOW_START, burst_period=BURST_PERIOD, avg_shift=3,
        band_low=60, band_high=180, gains=tracking_gains(coupling))
    samples = stimulus.interferogram(stream_length(count, drift), bursts, seed=37)
    low = WINDOW_START + BURST_PERIOD + 600
    high = WINDOW_START + 4 * BURST_PERIOD + 2800
    return Scenario(
        name="skip",
        description="Seven windows with drift, windows 3 and 4 skipped while the recursion is parked.",
        configuration=configuration, samples=samples, bursts=bursts, skipped=(3, 4),
        notes=["The skips come from a parked recursion. The testbench holds spec_tready low while it "
               f"drives samples {low} to {high}, so frame 1 stays in flight, burst 2 parks before its "
               "accumulate pass, and windows 3 and 4 start while it is parked.",
               "The interval leaves about 2,000 samples of margin at each end for 6 and 8 lanes."])


# -----------------------------------------------------------------------------
# Window armed after its start
# -----------------------------------------------------------------------------

def skip_held():
    period = 2800
    count = 4
    bursts = [stimulus.Centerburst(position=WINDOW_START + 256 + n * period, phase=0.3, width=2.5)
              for n in range(count)]
    configuration = dcc_model.Configuration(
        window_start=WINDOW_START, burst_period=period, avg_shift=2,
        band_low=60, band_high=180, gains=tracking_gains(0))
    samples = stimulus.interferogram(WINDOW_START + (count - 1) * period + TAIL, bursts, seed=41)
    return Scenario(
        name="skip_held",
        description="Four windows 2,800 samples apart with spec_tready high, window 2 skipped.",
        configuration=configuration, samples=samples, bursts=bursts, skipped=(2,),
        notes=["Window 1 is armed by the prediction of burst 0, about 500 cycles before its start, "
               "and is captured while recursion 0 still runs. Recursion 1 waits for the template of "
               "burst 0, so its update and the prediction that arms window 2 come about 700 cycles "
               "(8 lanes) or 1,200 cycles (6 lanes) after the start of window 2, and window 2 is "
               "skipped. Window 3 is armed by the prediction for the skip and is captured.",
               "The ring is free by then, because a window is armed only after the update of the "
               "burst before it, which follows the correlation that releases the hold. A skip on a "
               "held ring cannot arise in sequence, and this run covers the late arm that takes its place."])


# -----------------------------------------------------------------------------
# Oversized table at full scale
# -----------------------------------------------------------------------------

def oversized_table():
    scale = math.sqrt(2.0)
    return [(dcc_model.sat16(dcc_model.round_half_away(re * scale))[0],
             dcc_model.sat16(dcc_model.round_half_away(im * scale))[0]) for re, im in dcc_model.TABLE]


def saturation():
    count = 5
    phase_step = 0.21
    bursts = [stimulus.Centerburst(position=WINDOW_START + 256 + n * BURST_PERIOD, phase=0.1 + n * phase_step,
                                   amplitude=24000.0, width=2.5, carrier=0.15)
              for n in range(count)]
    configuration = dcc_model.Configuration(
        window_start=WINDOW_START, burst_period=BURST_PERIOD, avg_shift=1,
        band_low=200, band_high=255, gains=tracking_gains(0), table=oversized_table())
    samples = stimulus.interferogram(stream_length(count, 0.0), bursts, seed=53)
    return Scenario(
        name="saturation",
        description="Five overdriven centerbursts through a sine table of words up to sqrt 2 times full scale.",
        configuration=configuration, samples=samples, bursts=bursts,
        notes=["The table holds the standard words times sqrt 2, rounded and clamped to 16 bits, so its "
               "words lie on a square. Their magnitude runs from 32,767 on the axes to 46,340 on the "
               "diagonals, and 190 words hold a component of -32768 from the clamp. The engine negates and "
               "conjugates these words exactly, so E(i) and the inverse twiddles also carry +32768.",
               "The bursts are 24,000 peak and are clipped at the 14-bit limits, so every window holds "
               "both 8191 and -8192 and the first FFT stage shifts. Their carrier phase advances 0.21 turn "
               "a burst, which puts the phases measured over BAND 200 to 255 in four different "
               "quadrants. spec_tready stays high.",
               "Expected STATUS.saturated is 0. No step can clip at the ports with this or any other "
               "table, because each step takes its shift from the exact block maximum M of its input. "
               "Each FFT stage at most triples the block, and a split output has abs(re) + abs(im) of "
               "at most 6 M / 2^s (24,576, and one more for the floor), so every rotated component stays "
               "within 24,577 whatever E holds. The aligned average stays under 2^13 x 3^8 x 6 < 2^29. "
               "The run checks that no clamp fires on oversized words and that the arithmetic around "
               "them is exact."])


ALL = [workload, bfp, delay, skip, skip_held, saturation]
