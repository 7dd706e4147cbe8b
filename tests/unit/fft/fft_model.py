import math

TWIDDLE_SCALE = 32767
ROUND_PRODUCT = 1 << 14


def twiddle_table():
    step = 2 * math.pi / 1024
    return [(round(TWIDDLE_SCALE * math.cos(step * k)), round(-TWIDDLE_SCALE * math.sin(step * k)))
            for k in range(512)]


TWIDDLES = twiddle_table()


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def saturate16(value):
    return max(-32768, min(32767, value))


class SaturationCount:
    def __init__(self):
        self.count = 0


def butterfly(a, b, twiddle, saturations=None):
    a_re, a_im = a
    b_re, b_im = b
    w_re, w_im = twiddle
    p_re = (b_re * w_re - b_im * w_im + ROUND_PRODUCT) >> 15
    p_im = (b_re * w_im + b_im * w_re + ROUND_PRODUCT) >> 15
    raw = ((a_re + p_re) >> 1, (a_im + p_im) >> 1, (a_re - p_re) >> 1, (a_im - p_im) >> 1)
    clipped = tuple(saturate16(value) for value in raw)
    if saturations is not None:
        saturations.count += sum(1 for x, y in zip(raw, clipped) if x != y)
    return (clipped[0], clipped[1]), (clipped[2], clipped[3])


def fft(points, sf, saturations=None):
    """Transform z(0..N-1), given in natural order, and return X(0..N-1)."""
    size = 1 << sf
    if len(points) != size:
        raise ValueError(f"expected {size} points, got {len(points)}")
    x = [None] * size
    for n, point in enumerate(points):
        x[bit_reverse(n, sf)] = point
    for stage in range(sf):
        half = 1 << stage
        for a in range(size):
            j = a % (2 * half)
            if j >= half:
                continue
            b = a + half
            t = j * (1024 // (2 * half))
            x[a], x[b] = butterfly(x[a], x[b], TWIDDLES[t], saturations)
    return x


def output_pairs(spectrum):
    """Pairs (X[k], X[k + N/2]) for k ascending, as the engine streams them."""
    half = len(spectrum) // 2
    return [(spectrum[k], spectrum[k + half]) for k in range(half)]
