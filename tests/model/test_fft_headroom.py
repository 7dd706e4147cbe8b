import numpy as np

from lapwing import dechirp, fft, modulator

SAMPLE_LIMIT = 128            # largest magnitude of an 8-bit sample
SATURATION = 1 << 15          # a halved butterfly output saturates from here on


def interpolator_limit():
    """Largest |y| that the cubic weights give from 8-bit samples."""
    return max((int(np.abs(row).sum()) * SAMPLE_LIMIT + 128) >> 8 for row in dechirp.LAGRANGE)


def stage_limits(sf):
    """Component bounds of the dechirp output and of every butterfly stage, from the tables alone."""
    y = interpolator_limit()
    rotation = int((np.abs(dechirp.COSINE) + np.abs(dechirp.SINE)).max())
    limits = [(y * rotation + 64) >> 7]
    for stage in range(sf):
        half = 1 << stage
        index = np.arange(half) * (fft.TWIDDLE_POINTS // (2 * half))
        twiddle = int((np.abs(fft.TWIDDLE_REAL[index]) + np.abs(fft.TWIDDLE_IMAG[index])).max())
        product = (limits[-1] * twiddle + (1 << 14)) >> 15
        limits.append((limits[-1] + product) >> 1)
    return limits


def stage_maxima(samples_i, samples_q, sf, start_frac):
    """Largest component at the dechirp output and after every stage, for one job on the model."""
    job = {"sf_index": sf - 7, "start": 4, "start_frac": start_frac, "drift": 0, "freq": 0, "up_reference": 0}
    real, imag = dechirp.dechirp_memory(samples_i, samples_q, job)
    maxima = [int(max(np.abs(real).max(), np.abs(imag).max()))]
    for stage in range(sf):
        real, imag = fft.butterfly_stage(real, imag, stage)
        maxima.append(int(max(np.abs(real).max(), np.abs(imag).max())))
    return maxima


def strong_inputs(sf):
    """A full-scale chirp, the same chirp clipped hard, and a pattern that drives the weights to their limit."""
    points = 1 << sf
    n = np.arange(points + 8, dtype=float) - 4
    inputs = []
    for amplitude in (181.0, 1000.0):
        wave = amplitude * np.exp(2j * np.pi * (n * n / (2 * points) - n / 2))
        inputs.append(modulator.quantize(wave))
    pattern = np.array([127, 127, -128, -128] * ((points + 8) // 4))
    inputs.append((pattern, np.roll(pattern, 1)))
    return inputs


def test_no_stage_can_saturate():
    assert interpolator_limit() == 160
    for sf in (7, 8, 9, 10):
        limits = stage_limits(sf)
        assert max(limits) < SATURATION, limits


def test_strong_inputs_stay_under_the_bound():
    for sf in (7, 10):
        limits = stage_limits(sf)
        for samples_i, samples_q in strong_inputs(sf):
            for start_frac in (0, 1 << 23):
                maxima = stage_maxima(samples_i, samples_q, sf, start_frac)
                assert all(m <= limit for m, limit in zip(maxima, limits)), (maxima, limits)
