# =============================================================================
# stimulus.py : synthetic interferograms for the testbench runs
# =============================================================================

import math
import random
from dataclasses import dataclass

SAMPLE_MAX = 8191
SAMPLE_MIN = -8192


@dataclass
class Centerburst:
    position: float
    phase: float
    amplitude: float = 6000.0
    width: float = 10.0
    carrier: float = 0.235


def clip14(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def interferogram(count, bursts, noise=6.0, seed=1):
    """Gaussian-windowed carriers at the given positions (samples) and phases (turns).

    A burst delayed by c and with phase p has the positive-frequency spectrum
    G(k) exp(j 2 pi p) exp(-j 2 pi k c / 512), so p is what the cross-power measures.
    """
    generator = random.Random(seed)
    values = [generator.gauss(0.0, noise) for _ in range(count)]
    for burst in bursts:
        reach = int(8 * burst.width) + 1
        centre = int(math.floor(burst.position))
        for index in range(max(0, centre - reach), min(count, centre + reach + 1)):
            offset = index - burst.position
            envelope = burst.amplitude * math.exp(-0.5 * (offset / burst.width) ** 2)
            values[index] += envelope * math.cos(2.0 * math.pi * (burst.carrier * offset + burst.phase))
    return [clip14(int(round(value))) for value in values]


def full_scale_pattern(count, window_starts):
    """Window content that drives one stage-2 butterfly to the R1 case.

    After the first two stages, point 1 holds 16,382 and point 5 holds
    16,382 + j16,382, and their twiddle is exp(-j pi/4). Without the block
    floating point shift the sum reaches 39,549 and wraps.
    """
    peak = SAMPLE_MAX
    points = {
        0:   (peak, 0),
        128: (-peak, 0),
        64:  (0, peak),
        192: (0, -peak),
        32:  (peak, peak),
        160: (-peak, -peak),
        96:  (-peak, peak),
        224: (peak, -peak),
    }
    values = [0] * count
    for window_start in window_starts:
        for n, (re, im) in points.items():
            values[window_start + 2 * n] = re
            values[window_start + 2 * n + 1] = im
    return values
