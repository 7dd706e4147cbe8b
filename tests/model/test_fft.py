import numpy as np

from lapwing import fft


def test_matches_float_transform():
    rng = np.random.default_rng(2)
    for sf in (7, 8, 9, 10):
        points = 1 << sf
        real = rng.integers(-8000, 8000, points)
        imag = rng.integers(-8000, 8000, points)
        out_real, out_imag = fft.fft(real, imag, sf)
        reference = np.fft.fft(real + 1j * imag) / points
        error = np.abs(out_real + 1j * out_imag - reference)
        assert error.max() < 4.0


def test_batch_equals_single():
    rng = np.random.default_rng(3)
    real = rng.integers(-30000, 30000, (3, 256))
    imag = rng.integers(-30000, 30000, (3, 256))
    batch = fft.fft(real, imag, 8)
    for row in range(3):
        single = fft.fft(real[row], imag[row], 8)
        assert np.array_equal(batch[0][row], single[0])
        assert np.array_equal(batch[1][row], single[1])


def test_full_scale_stays_in_range():
    rng = np.random.default_rng(4)
    real = rng.choice([-32768, 32767], (8, 1024))
    imag = rng.choice([-32768, 32767], (8, 1024))
    out_real, out_imag = fft.fft(real, imag, 10)
    assert out_real.min() >= -32768 and out_real.max() <= 32767
    assert out_imag.min() >= -32768 and out_imag.max() <= 32767


def test_bank_mapping_separates_butterflies_and_loads():
    for sf in (7, 8, 9, 10):
        for stage in range(sf):
            for a, b, _ in fft.stage_butterflies(sf, stage):
                assert fft.bank_of(a) != fft.bank_of(b)
        for n in range(0, 1 << sf, 2):
            first = fft.bit_reverse(n, sf)
            second = fft.bit_reverse(n + 1, sf)
            assert fft.bank_of(first) != fft.bank_of(second)


def test_output_order():
    assert fft.output_order(7)[:2] == [(0, 64), (1, 65)]
    assert len(fft.output_order(10)) == 512


def test_twiddles():
    assert fft.TWIDDLE_REAL[0] == 32767 and fft.TWIDDLE_IMAG[0] == 0
    assert fft.TWIDDLE_REAL[256] == 0 and fft.TWIDDLE_IMAG[256] == -32767
