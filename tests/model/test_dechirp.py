import numpy as np

from lapwing import dechirp, fft, modulator


def test_lagrange_table():
    table = dechirp.LAGRANGE
    assert table.shape == (64, 4)
    assert list(table[0]) == [0, 256, 0, 0]
    assert list(table[32]) == [-16, 144, 144, -16]
    assert np.all(np.abs(table.sum(axis=1) - 256) <= 1)


def test_sine_table():
    assert dechirp.SINE[0] == 0 and dechirp.SINE[256] == 2047
    assert dechirp.COSINE[0] == 2047 and dechirp.SINE[768] == -2047
    assert np.array_equal(dechirp.SINE[512:], -dechirp.SINE[:512])


def test_integer_positions_copy_samples():
    samples_i = np.arange(-100, 100)
    samples_q = -samples_i
    y_i, y_q = dechirp.interpolate(samples_i, samples_q, 10, 0, 0, 128)
    assert np.array_equal(y_i, samples_i[10:138])
    assert np.array_equal(y_q, samples_q[10:138])


def test_drift_steps_position():
    index, phase = dechirp.positions(100, 0, 1 << 18, 5)
    assert list(index) == [100, 101, 102, 103, 104]
    assert list(phase) == [0, 1, 2, 3, 4]


def test_reference_phase_exact():
    theta = dechirp.reference_phase(7, 0, True, 128)
    n = np.arange(128)
    expected = np.round((n * n / 256 - n / 2) % 1 * 2 ** 32).astype(np.int64) & 0xFFFFFFFF
    assert np.array_equal(theta, expected)


def test_symbols_land_in_their_bins():
    sf = 8
    points = 1 << sf
    values = [0, 1, 77, 255]
    symbols = [("up", v) for v in values] + [("down", 0)]
    packet = {"sf": sf, "symbols": symbols, "start": 40.0, "amplitude": 100}
    samples_i, samples_q = modulator.channel_stream(40 + 6 * points, [packet])
    for k, kind_value in enumerate(symbols):
        job = {"sf_index": 1, "start": 40 + k * points, "start_frac": 0, "drift": 0, "freq": 0,
               "up_reference": 1 if kind_value[0] == "down" else 0}
        z_real, z_imag = dechirp.dechirp(samples_i, samples_q, job)
        x_real, x_imag = fft.fft(z_real, z_imag, sf)
        assert int(np.argmax(np.hypot(x_real, x_imag))) == kind_value[1]


def test_timing_and_frequency_signs():
    sf = 8
    symbols = [("up", 0), ("down", 0)]
    packet = {"sf": sf, "symbols": symbols, "start": 103.0, "cfo_bins": 5.0, "amplitude": 100}
    samples_i, samples_q = modulator.channel_stream(800, [packet])
    bins = []
    for k in range(2):
        job = {"sf_index": 1, "start": 100 + 256 * k, "start_frac": 0, "drift": 0, "freq": 0,
               "up_reference": k}
        x_real, x_imag = fft.fft(*dechirp.dechirp(samples_i, samples_q, job), sf)
        bins.append(int(np.argmax(np.hypot(x_real, x_imag))))
    assert bins == [2, 8]


def test_memory_order():
    rng = np.random.default_rng(5)
    samples_i = rng.integers(-128, 128, 400)
    samples_q = rng.integers(-128, 128, 400)
    job = {"sf_index": 0, "start": 7, "start_frac": 123456, "drift": 77, "freq": 0x123456,
           "up_reference": 0}
    z_real, _ = dechirp.dechirp(samples_i, samples_q, job)
    memory_real, _ = dechirp.dechirp_memory(samples_i, samples_q, job)
    for n in range(128):
        assert memory_real[fft.bit_reverse(n, 7)] == z_real[n]
