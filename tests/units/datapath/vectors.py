#!/usr/bin/env python3
import argparse
import math
import pathlib
import random

import golden

MAX_TENSOR = 16744464


def random_window(rng):
    return [[rng.randrange(1024) for _ in range(5)] for _ in range(5)]


def flat_windows():
    return [[[v] * 5 for _ in range(5)] for v in (0, 1023, 517)]


def step_windows():
    """Steps between 0 and 1023 in the eight directions, checkerboards and single pixels."""
    windows = []
    for dy, dx in ((0, 1), (1, 1), (1, 0), (1, -1), (0, -1), (-1, -1), (-1, 0), (-1, 1)):
        for offset in (-1, 0, 1):
            windows.append([[1023 if dy * y + dx * x > offset else 0 for x in range(-2, 3)]
                            for y in range(-2, 3)])
    windows.append([[1023 * ((x + y) % 2) for x in range(5)] for y in range(5)])
    windows.append([[1023 * (1 - (x + y) % 2) for x in range(5)] for y in range(5)])
    windows.append([[1023 * ((x // 2 + y) % 2) for x in range(5)] for y in range(5)])
    windows.append([[1023 if (y, x) == (2, 2) else 0 for x in range(5)] for y in range(5)])
    windows.append([[0 if (y, x) == (2, 2) else 1023 for x in range(5)] for y in range(5)])
    return windows


def binary_window(rng):
    return [[1023 * rng.randrange(2) for _ in range(5)] for _ in range(5)]


def ramp_window(rng):
    angle = rng.uniform(0, 2 * math.pi)
    slope = rng.choice((0.3, 2, 20, 200))
    base = 512
    return [[min(1023, max(0, round(base + slope * (math.cos(angle) * x + math.sin(angle) * y))))
             for x in range(-2, 3)] for y in range(-2, 3)]


def noise_window(rng):
    base = rng.randrange(1024)
    spread = rng.choice((1, 2, 3, 8))
    return [[min(1023, max(0, base + rng.randrange(-spread, spread + 1))) for _ in range(5)]
            for _ in range(5)]


def windows(rng, count):
    result = flat_windows() + step_windows()
    makers = (random_window, binary_window, ramp_window, noise_window)
    while len(result) < count:
        result.append(rng.choice(makers)(rng))
    return result


def boundary_tensors():
    """Tensors whose (x, y) fall on and beside the eight octant boundaries, at k = 0 and above."""
    tensors = []
    for t in (2, 100, 1000):
        for ux, uy in ((0, 0), (1, 0), (1, 1), (0, 1), (-1, 1), (-1, 0), (-1, -1), (0, -1), (1, -1)):
            for ex in (-1, 0, 1):
                for ey in (-2, 0, 2):
                    x = ux * t + ex
                    y = uy * t + ey
                    b = y // 2
                    c = max(0, -x) + abs(b) + 1
                    a = c + x
                    if a < 0 or a + c >= 4096 or b * b > a * c:
                        continue
                    for scale in (0, 3, 10):
                        tensors.append((a << scale, b << scale, c << scale))
    tensors.append((0, 0, 0))
    return tensors


def range_tensors():
    """Every k from 0 to 13, both signs of b, and the largest tensors."""
    tensors = []
    for bits in range(10, 26):
        for total in ((1 << bits) - 1, 1 << bits, (1 << bits) + 1):
            if total > 2 * MAX_TENSOR:
                continue
            a = min(total // 2 + 7, MAX_TENSOR)
            c = min(total - a, MAX_TENSOR)
            a = total - c
            b = math.isqrt(a * c)
            for sign in (1, -1):
                tensors.append((a, sign * b, c))
                tensors.append((a, sign * (b // 3), c))
    tensors.append((MAX_TENSOR, MAX_TENSOR, MAX_TENSOR))
    tensors.append((MAX_TENSOR, -MAX_TENSOR, MAX_TENSOR))
    tensors.append((MAX_TENSOR, 0, 0))
    tensors.append((0, 0, MAX_TENSOR))
    tensors.append((MAX_TENSOR, 0, MAX_TENSOR))
    return tensors


def random_tensor(rng):
    a = rng.randrange(MAX_TENSOR + 1) >> rng.randrange(24)
    c = rng.randrange(MAX_TENSOR + 1) >> rng.randrange(24)
    limit = math.isqrt(a * c)
    return a, rng.randrange(-limit, limit + 1), c


def random_thresholds(rng):
    s = tuple(rng.choice((0, 1, 0xFFFF, rng.randrange(1 << 16), rng.randrange(1 << 10)))
              for _ in range(3))
    k = tuple(rng.choice((0, 255, rng.randrange(256))) for _ in range(3))
    return s, k


def pack_s(s):
    return s[0] | s[1] << 16 | s[2] << 32


def pack_k(k):
    return k[0] | k[1] << 8 | k[2] << 16


def with_frames(rng, count, first_sof):
    """Tags for count windows: sof opens a frame (not before first_sof), eol closes a row."""
    tags = []
    since = 0
    for index in range(count):
        sof = index >= first_sof and (index == first_sof or (since >= 8 and rng.random() < 0.05))
        since = 0 if sof else since + 1
        eol = rng.random() < 0.1
        tags.append(int(sof) | int(eol) << 1)
    return tags


def write_grad(path, rng, count):
    """grad_tensor and eigen_hash together under the reset thresholds, no sof."""
    with open(path, "w") as out:
        for window in windows(rng, count):
            a, b, c = golden.tensor(window)
            tag = rng.randrange(4) & 2
            out.write(f"{golden.pack_window(window):x} {tag:x} {a:x} {b & (1 << 25) - 1:x} {c:x} "
                      f"{golden.bucket(a, b, c):x}\n")


def write_hash(path, rng, count):
    tensors = boundary_tensors() + range_tensors()
    while len(tensors) < count:
        tensors.append(random_tensor(rng))
    tags = with_frames(rng, len(tensors), first_sof=40)
    s, k = golden.RESET_S, golden.RESET_K
    with open(path, "w") as out:
        for (a, b, c), tag in zip(tensors, tags):
            if tag & 1:
                s, k = random_thresholds(rng)
            out.write(f"{a:x} {b & (1 << 25) - 1:x} {c:x} {tag:x} {pack_s(s):x} {pack_k(k):x} "
                      f"{golden.bucket(a, b, c, s, k):x}\n")


def random_coefficients(rng, taps):
    kind = rng.randrange(6)
    if kind == 0:
        return [-128] * taps
    if kind == 1:
        return [127] * taps
    if kind == 2:
        return [rng.choice((-128, 127)) for _ in range(taps)]
    return [rng.randrange(-128, 128) for _ in range(taps)]


def random_pixels(rng, taps):
    kind = rng.randrange(5)
    if kind == 0:
        return [1023] * taps
    if kind == 1:
        return [0] * taps
    return [rng.randrange(1024) for _ in range(taps)]


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & (1 << bits) - 1) << (bits * index)
    return word


def write_mac(path, rng, taps, count):
    cases = [([-128] * taps, [1023] * taps), ([127] * taps, [1023] * taps),
             ([-128] * taps, [0] * taps), ([127] * taps, [0] * taps),
             ([1] + [0] * (taps - 1), [63] * taps), ([1] + [0] * (taps - 1), [64] * taps),
             ([-1] + [0] * (taps - 1), [64] * taps), ([-1] + [0] * (taps - 1), [65] * taps)]
    while len(cases) < count:
        cases.append((random_coefficients(rng, taps), random_pixels(rng, taps)))
    with open(path, "w") as out:
        for coefficients, pixels in cases:
            expected = golden.filter_output(coefficients, pixels)
            out.write(f"{pack(coefficients, 8):x} {pack(pixels, 10):x} {rng.randrange(4):x} "
                      f"{rng.randrange(4):x} {expected:x}\n")


def write_datapath(directory, rng, taps, count):
    """Filters for the six RAMs, then windows with the expected four outputs of each."""
    filters = [random_coefficients(rng, taps) for _ in range(512)]
    with open(directory / f"filters_{taps}.hex", "w") as out:
        for f, coefficients in enumerate(filters):
            vector = pack(coefficients, 8)
            for lane in range(3):
                word = vector >> (64 * lane) & (1 << 64) - 1
                if 64 * lane >= 8 * taps:
                    word = rng.getrandbits(64)
                out.write(f"{f & 1:x} {lane:x} {f >> 1:x} {word:x}\n")
    window_list = windows(rng, count)
    tags = with_frames(rng, len(window_list), first_sof=0)
    with open(directory / f"datapath_{taps}.hex", "w") as out:
        for window, tag in zip(window_list, tags):
            a, b, c = golden.tensor(window)
            bucket = golden.bucket(a, b, c)
            pixels = golden.filter_taps(window, taps)
            results = [golden.filter_output(filters[4 * bucket + phase], pixels) for phase in range(4)]
            out.write(f"{golden.pack_window(window):x} {tag:x} {bucket:x} {pack(pixels, 10):x} "
                      + " ".join(f"{pack(filters[4 * bucket + phase], 8):x}" for phase in range(4))
                      + " " + " ".join(f"{r:x}" for r in results) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=4000)
    args = parser.parse_args()
    args.directory.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    write_grad(args.directory / "grad.hex", rng, args.count)
    write_hash(args.directory / "hash.hex", rng, args.count)
    for taps in (13, 16, 17, 21):
        write_mac(args.directory / f"mac_{taps}.hex", rng, taps, args.count)
        write_datapath(args.directory, rng, taps, args.count // 4)


if __name__ == "__main__":
    main()
