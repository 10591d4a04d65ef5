import random

from .stream import BANDS_PER_COMPONENT, COEFFICIENTS_PER_GROUP, GROUPS, group_band

MAX_MAGNITUDE = (1 << 15) - 1

# Mean log2 magnitude of each band kind (LL5 to HH1) in the luma component. The chroma
# components sit one plane lower.
BAND_LEVELS = (9.0, 6.5, 5.5, 4.5, 3.5, 2.6, 2.6, 2.0)
CHROMA_DROP = 1.0

TRUNCATION = (4, 3, 3, 3, 3, 3, 3, 4) * 3


class CoefficientSource:
    """Wavelet-like coefficients whose group energy drifts slowly from line to line."""

    def __init__(self, seed, gain=0.0, drift=0.35):
        self.random = random.Random(seed)
        self.gain = gain
        self.drift = drift
        self.levels = {}

    def mean_level(self, group):
        band = group_band(group)
        component, kind = divmod(band, BANDS_PER_COMPONENT)
        return BAND_LEVELS[kind] - (CHROMA_DROP if component else 0.0) + self.gain

    def column(self, key):
        """Next precinct line of the column named by key, 768 groups of four values."""
        levels = self.levels.get(key)
        if levels is None:
            levels = [self.mean_level(group) + self.random.gauss(0.0, 1.0)
                      for group in range(GROUPS)]
        else:
            levels = [level + 0.2 * (self.mean_level(group) - level)
                      + self.random.gauss(0.0, self.drift)
                      for group, level in enumerate(levels)]
        self.levels[key] = levels

        groups = []
        for level in levels:
            scale = 2.0 ** level
            values = []
            for _ in range(COEFFICIENTS_PER_GROUP):
                magnitude = min(int(self.random.expovariate(1.0) * scale), MAX_MAGNITUDE)
                values.append(-magnitude if self.random.random() < 0.5 else magnitude)
            groups.append(values)
        return groups


def bits_per_coefficient(beats, columns):
    return 128.0 * beats / (columns * GROUPS * COEFFICIENTS_PER_GROUP)
