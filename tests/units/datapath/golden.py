import math

RESET_S = (0x0100, 0x1000, 0x8000)
RESET_K = (64, 128, 192)

TAP_POSITIONS = [
    (0, 0),
    (-1, 0), (0, -1), (0, 1), (1, 0),
    (-1, -1), (-1, 1), (1, -1), (1, 1),
    (-2, 0), (0, -2), (0, 2), (2, 0),
    (-2, -1), (-2, 1), (-1, -2), (-1, 2), (1, -2), (1, 2), (2, -1), (2, 1),
]


def pixel(window, y, x):
    """window is a 5x5 list indexed [y + 2][x + 2]."""
    return window[y + 2][x + 2]


def pack_window(window):
    value = 0
    for y in range(-2, 3):
        for x in range(-2, 3):
            value |= pixel(window, y, x) << (10 * ((y + 2) * 5 + (x + 2)))
    return value


def tensor(window):
    a = b = c = 0
    for y in range(-1, 2):
        for x in range(-1, 2):
            gx = pixel(window, y, x + 1) - pixel(window, y, x - 1)
            gy = pixel(window, y + 1, x) - pixel(window, y - 1, x)
            w = (2 - abs(y)) * (2 - abs(x))
            a += w * gx * gx
            b += w * gx * gy
            c += w * gy * gy
    return a, b, c


def normalize(a, b, c):
    k = max(0, (a + c).bit_length() - 12)
    return a >> k, b >> k, c >> k, k


def octant(x, y):
    if (x == 0 and y == 0) or (y >= 0 and x > y):
        return 0
    if y > 0 and x > 0 and y >= x:
        return 1
    if y > 0 and x <= 0 and y > -x:
        return 2
    if y > 0 and x < 0 and y <= -x:
        return 3
    if y <= 0 and x < 0 and -y < -x:
        return 4
    if y < 0 and x < 0 and -y >= -x:
        return 5
    if y < 0 and x >= 0 and -y > x:
        return 6
    if y < 0 and x > 0 and -y <= x:
        return 7
    raise ValueError(f"no octant for ({x}, {y})")


def bucket(a_full, b_full, c_full, thr_s=RESET_S, thr_k=RESET_K):
    a, b, c, k = normalize(a_full, b_full, c_full)
    assert a + c < 4096 and -2048 <= b <= 2047
    x = a - c
    y = 2 * b
    d = x * x + y * y
    q = math.isqrt(d)
    energy = (a + c + q) << k
    strength = sum(1 for s in thr_s if (energy >> 8) >= s)
    coherence = sum(1 for kk in thr_k if 256 * q > kk * (a + c))
    return 16 * octant(x, y) + 4 * strength + coherence


def filter_taps(window, taps):
    return [pixel(window, y, x) for (y, x) in TAP_POSITIONS[:taps]]


def filter_output(coefficients, pixels):
    s = sum(h * p for h, p in zip(coefficients, pixels))
    o = (s + 64) >> 7
    return min(max(o, 0), 1023)
