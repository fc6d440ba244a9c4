import argparse
import os
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import vaslui_model as vm  # noqa: E402

MASK64 = (1 << 64) - 1
DRAIN_QUIET = 256
RESET_CYCLES = 2
BOTH_RESETS_CYCLES = 12
TAP_RESET_PERIODS = 2
PERTURBATION = 20


class Random:
    # splitmix64, so that the cases do not depend on a library's generator
    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        return z ^ (z >> 31)

    def below(self, n):
        return self.next() % n


# images

def image_of(width, height, pixel):
    return [[pixel(line, column) for column in range(width)] for line in range(height)]


def noise(seed, width, height):
    random = Random(seed)
    return image_of(width, height, lambda line, column: random.below(1024))


def textured(seed, width, height):
    random = Random(seed)

    def pixel(line, column):
        band = (column // 32) % 4
        if band == 0:
            return random.below(1024)
        if band == 1:
            return 850 if ((column + 2 * line) // 3) % 2 else 170
        if band == 2:
            return vm.clamp(40 * line + 8 * (column % 32) + random.below(24), 0, 1023)
        return 620 if column % 32 < 13 else 90

    return image_of(width, height, pixel)


def flat(value):
    return lambda line, column: value


def checker(low, high):
    return lambda line, column: high if (line + column) % 2 else low


def column_ramp(start, step):
    return lambda line, column: vm.clamp(start + step * column, 0, 1023)


def line_ramp(start, step):
    return lambda line, column: vm.clamp(start + step * line, 0, 1023)


def edged(seed, width, height, left, right, top, bottom):
    random = Random(seed)

    def pixel(line, column):
        if line < 2:
            return top(line, column)
        if line >= height - 2:
            return bottom(line, column)
        if column < 4:
            return left(line, column)
        if column >= width - 4:
            return right(line, column)
        return random.below(1024)

    return image_of(width, height, pixel)


def noise_between(seed, width, height, low, high):
    random = Random(seed)
    return image_of(width, height, lambda line, column: low + random.below(high - low + 1))


def half_flat(seed, width, height, value):
    random = Random(seed)
    return image_of(width, height, lambda line, column: value if column < width // 2 else random.below(1024))


# filters

def cubic(distance):
    d = abs(distance)
    if d <= 1:
        return 1.5 * d ** 3 - 2.5 * d ** 2 + 1
    if d < 2:
        return -0.5 * d ** 3 + 2.5 * d ** 2 - 4 * d + 2
    return 0.0


def smooth_kernel(phase, taps):
    # output phase (dy, dx) lies a quarter pixel up or down and left or right of the window centre
    offset_y = 0.25 if phase >> 1 else -0.25
    offset_x = 0.25 if phase & 1 else -0.25
    weights = [cubic(y - offset_y) * cubic(x - offset_x) for y, x in vm.TAP_POSITIONS[:taps]]
    scale = 128 / sum(weights)
    return [round(weight * scale) for weight in weights]


def filter_set(taps, seed):
    random = Random(seed)
    filters = []
    for f in range(vm.FILTERS):
        b = f // 4
        phase = f % 4
        target = 128 + (5 * f) % 9 - 4
        h = [tap + random.below(2 * PERTURBATION + 1) - PERTURBATION for tap in smooth_kernel(phase, taps)]
        free = list(range(taps))
        if b % 7 == 3:
            h[2 + phase % 2] = 127
            h[3 - phase % 2] = -128
            free = [t for t in free if t not in (2, 3)]
        # spread the difference from the target sum over the free taps, one step at a time
        excess = sum(h) - target
        step = 0
        while excess:
            t = free[step % len(free)]
            change = 1 if excess > 0 else -1
            if -128 <= h[t] - change <= 127:
                h[t] -= change
                excess -= change
            step += 1
        filters.append(tuple(h))
    return filters


# input streams

class Stream:
    def __init__(self, taps, seed, spare_fields=False):
        self.taps = taps
        self.random = Random(seed)
        self.spare_fields = spare_fields
        self.items = []
        self.parts = []

    def beat(self, beat_type, data):
        self.items.append(("beat", beat_type, data))

    def event(self, code, argument):
        self.items.append(("event", code, argument))

    def junk(self, bits):
        return self.random.below(1 << bits)

    def header(self, kind, length):
        self.beat(vm.HEADER, kind << 16 | length)

    def word(self, value):
        # bits 19:16 of a payload beat are ignored
        self.beat(vm.PAYLOAD, self.junk(4) << 16 | value)

    def packet(self, kind, words, length=None):
        self.header(kind, len(words) if length is None else length)
        for value in words:
            self.word(value)

    def geometry(self, width, height):
        self.packet(vm.GEOMETRY, [width, height])

    def thresholds(self, thresholds):
        strength, coherence = thresholds
        spare = self.junk(8) << 8 if self.spare_fields else 0
        self.packet(vm.THRESHOLDS, list(strength) + [value | spare for value in coherence])

    def filter_words(self, start, filters):
        spare = self.junk(7) << 9 if self.spare_fields else 0
        words = [start | spare]
        for h in filters:
            words += vm.filter_payload(h, self.junk(8))
        return words

    def filter_load(self, start, filters):
        self.packet(vm.FILTER_LOAD, self.filter_words(start, filters))

    def frame_start(self):
        self.beat(vm.FRAME_START, self.junk(20))

    def pairs(self, image, line, first, end):
        for pair in range(first, end):
            self.beat(vm.PIXEL_PAIR, image[line][2 * pair] | image[line][2 * pair + 1] << 10)

    def lines(self, image, first, end):
        for line in range(first, end):
            self.pairs(image, line, 0, len(image[line]) // 2)

    def frame(self, image):
        self.frame_start()
        self.lines(image, 0, len(image))

    def drain(self):
        self.event(vm.DRAIN, DRAIN_QUIET)

    def reset(self):
        self.event(vm.RESET, RESET_CYCLES)


# thresholds and the workload's buckets

def frame_of(image):
    frame = vm.Frame(len(image[0]), len(image), None, 0, 0)
    frame.lines = image
    return frame


def workload_terms(image):
    frame = frame_of(image)
    return [vm.eigen_terms(frame.window(row, column)) for row in range(frame.height) for column in range(frame.width)]


def quartiles(values):
    ordered = sorted(values)
    return tuple(ordered[len(ordered) * i // 4] for i in (1, 2, 3))


def odd(value):
    return value if value % 2 else value + 1


def compare(term, group, value):
    a, c, k, q, x, y = term
    if group == 0:
        return ((a + c + q) << k) >> 8 >= value
    return 256 * q > value * (a + c)


def levels(terms):
    return [((a + c + q) << k) >> 8 for a, c, k, q, x, y in terms]


def ratios(terms):
    return [256 * q // (a + c) if a + c else 0 for a, c, k, q, x, y in terms]


def sharp_threshold(terms, group, value, parity=1):
    # the value of this parity within 4 of the quartile whose bit 0 decides the most windows, so that bit 0 is
    # tested: odd values catch it stuck at 0 and even ones stuck at 1
    top = 0xFFFF if group == 0 else 0xFF

    def decided(candidate):
        return sum(compare(term, group, candidate) != compare(term, group, candidate ^ 1) for term in terms)

    candidates = [v for v in range(value - 4, value + 5) if 0 <= v <= top and v % 2 == parity]
    return max(candidates, key=lambda v: (decided(v), -abs(v - value)))


def choose_thresholds(terms):
    strength = tuple(sharp_threshold(terms, 0, value) for value in quartiles(levels(terms)))
    coherence = tuple(sharp_threshold(terms, 1, value) for value in quartiles(ratios(terms)))
    return strength, coherence


def stripe_terms(image, stripe, rows=None):
    frame = frame_of(image)
    sw = frame.width // vm.STRIPES
    rows = range(frame.height) if rows is None else rows
    return [vm.eigen_terms(frame.window(row, column)) for row in rows for column in range(stripe * sw, stripe * sw + sw)]


def compares(term, thresholds):
    return tuple(tuple(compare(term, group, value) for value in thresholds[group]) for group in range(2))


def classes(term, thresholds):
    strength, coherence = compares(term, thresholds)
    return sum(strength), sum(coherence)


def bit0_changes(terms, thresholds):
    # windows whose classes move when bit 0 of one threshold flips, for S0 to S2 and K0 to K2
    counts = []
    for group in range(2):
        for i in range(3):
            flipped = [list(thresholds[0]), list(thresholds[1])]
            flipped[group][i] ^= 1
            flipped = (tuple(flipped[0]), tuple(flipped[1]))
            counts.append(sum(classes(term, thresholds) != classes(term, flipped) for term in terms))
    return counts


def bucket_histogram(terms, thresholds):
    strength, coherence = thresholds
    histogram = [0] * 128
    for a, c, k, q, x, y in terms:
        b = 16 * vm.octant(x, y) + 4 * vm.strength_class(a, c, q, k, strength) + vm.coherence_class(a, c, q, coherence)
        histogram[b] += 1
    return histogram


def check_coverage(histogram):
    missing = [b for b, count in enumerate(histogram) if count == 0]
    if missing:
        raise vm.ModelError(f"the workload reaches no window of buckets {missing}")


def filter_sensitivity(image, thresholds, filters, step=11):
    frame = frame_of(image)
    changed = {"bucket ^ 1": 0, "bucket ^ 4": 0, "bucket ^ 16": 0, "phase ^ 1": 0, "phase ^ 2": 0}
    clamped_low = 0
    clamped_high = 0
    windows = 0
    for index in range(0, frame.width * frame.height, step):
        window = frame.window(index // frame.width, index % frame.width)
        b = vm.bucket(window, thresholds)
        windows += 1
        for phase in range(4):
            h = filters[4 * b + phase]
            o = vm.filter_pixel(window, h)
            s = (vm.filter_sum(window, h) + 64) >> 7
            clamped_low += s < 0
            clamped_high += s > vm.PIXEL_MAX
            wrong = {
                "bucket ^ 1": 4 * (b ^ 1) + phase,
                "bucket ^ 4": 4 * (b ^ 4) + phase,
                "bucket ^ 16": 4 * (b ^ 16) + phase,
                "phase ^ 1": 4 * b + (phase ^ 1),
                "phase ^ 2": 4 * b + (phase ^ 2),
            }
            for name, f in wrong.items():
                changed[name] += vm.filter_pixel(window, filters[f]) != o
    fractions = {name: count / (4 * windows) for name, count in changed.items()}
    return fractions, clamped_low, clamped_high, 4 * windows


# cases

class Context:
    def __init__(self, taps):
        self.taps = taps
        self.filters = filter_set(taps, 1)
        self.new_filters = filter_set(taps, 2)
        self.workload = noise(10, 3840, 10)
        self.terms = workload_terms(self.workload)
        self.thresholds = choose_thresholds(self.terms)
        self.histogram = bucket_histogram(self.terms, self.thresholds)
        check_coverage(self.histogram)

    def stream(self, seed, spare_fields=False):
        return Stream(self.taps, seed, spare_fields)

    def configured(self, seed, width, height, thresholds=None):
        s = self.stream(seed)
        s.filter_load(0, self.filters)
        s.thresholds(thresholds or self.thresholds)
        s.geometry(width, height)
        return s


def scaled(thresholds, strength_scale, coherence_shift):
    strength, coherence = thresholds
    return (tuple(min(odd(int(value * strength_scale)), 0xFFFF) for value in strength),
            tuple(vm.clamp(odd(value + coherence_shift), 0, 255) for value in coherence))


def case_workload(ctx):
    s = ctx.configured(100, 3840, 10)
    s.frame(ctx.workload)
    s.drain()
    return s


SLICE_NOISE_SEED = 11


def case_slice_noise(ctx):
    s = ctx.configured(101, 3840, 6)
    s.frame(noise(SLICE_NOISE_SEED, 3840, 6))
    s.drain()
    return s


def case_config_change(ctx):
    s = ctx.configured(102, 128, 8)
    s.frame(textured(12, 128, 8))
    s.thresholds(scaled(ctx.thresholds, 0.5, 24))
    s.geometry(128, 6)
    s.filter_load(448, [ctx.new_filters[(448 + i) % vm.FILTERS] for i in range(128)])
    s.frame(textured(13, 128, 6))
    s.thresholds(((0, ctx.thresholds[0][1], 0xFFFF), (0, 101, 255)))
    s.geometry(128, 5)
    s.frame(textured(14, 128, 5))
    s.drain()
    return s


def case_stalls(ctx):
    s = ctx.configured(103, 256, 8)
    s.frame(textured(15, 256, 8))
    s.drain()
    return s


def case_narrow(ctx):
    s = ctx.configured(300, 64, 24)
    s.frame(noise(301, 64, 24))
    cut = noise(302, 64, 24)
    for lines in range(3, 9):
        s.frame_start()
        s.lines(cut, 0, lines)
        s.pairs(cut, lines, 0, lines + 2)
    s.frame(textured(303, 64, 24))
    s.drain()
    s.geometry(80, 16)
    s.frame(noise(304, 80, 16))
    s.drain()
    return s


def case_reset_mid(ctx):
    s = ctx.configured(104, 128, 8)
    first = textured(16, 128, 8)
    s.frame_start()
    s.lines(first, 0, 5)
    s.pairs(first, 5, 0, 30)
    s.reset()
    s.thresholds(scaled(ctx.thresholds, 2.0, -16))
    s.geometry(64, 6)
    s.frame(textured(17, 64, 6))
    s.reset()
    s.geometry(64, 4)
    s.frame(textured(18, 64, 4))
    s.drain()
    return s


def case_trst_mid(ctx):
    s = ctx.configured(105, 128, 6)
    image = textured(19, 128, 6)
    s.frame_start()
    s.lines(image, 0, 2)
    s.pairs(image, 2, 0, 20)
    s.event(vm.TAP_RESET, TAP_RESET_PERIODS)
    s.pairs(image, 2, 20, 64)
    s.lines(image, 3, 6)
    s.drain()
    return s


def case_both_resets(ctx):
    s = ctx.configured(106, 128, 6)
    image = textured(20, 128, 6)
    s.frame_start()
    s.lines(image, 0, 3)
    s.pairs(image, 3, 0, 10)
    s.event(vm.BOTH_RESETS, BOTH_RESETS_CYCLES)
    s.thresholds(scaled(ctx.thresholds, 0.75, 8))
    s.geometry(64, 4)
    s.frame(textured(21, 64, 4))
    s.drain()
    return s


def case_bist_mid(ctx):
    s = ctx.configured(107, 128, 6)
    image = textured(22, 128, 6)
    s.frame_start()
    s.lines(image, 0, 3)
    s.pairs(image, 3, 0, 40)
    s.event(vm.BIST, 0)
    s.pairs(image, 3, 40, 64)
    s.filter_load(0, ctx.new_filters)
    s.thresholds(scaled(ctx.thresholds, 1.5, -8))
    s.frame(textured(23, 128, 6))
    s.drain()
    return s


CLASSES_WIDTH = 256
CLASSES_HEIGHT = 6
CLASSES_STRIPE = 3
ZERO_THRESHOLDS = ((0, 0, 0), (0, 0, 0))
TOP_THRESHOLDS = ((0xFFFF, 0xFFFF, 0xFFFF), (255, 255, 255))
# low, middle and high threshold to S0, S1 and S2 (and to K0, K1 and K2), and their parity
THRESHOLD_ORDERS = (((0, 2, 1), 1), ((2, 0, 1), 0), ((1, 2, 0), 1))
ORDER_BAND_MIN = 16


def ordered_thresholds(image, order, parity):
    terms = stripe_terms(image, CLASSES_STRIPE)
    strength = [sharp_threshold(terms, 0, value, parity) for value in quartiles(levels(terms))]
    coherence = [sharp_threshold(terms, 1, value, parity) for value in quartiles(ratios(terms))]
    return tuple(strength[i] for i in order), tuple(coherence[i] for i in order)


def classes_frames():
    # half-range noise keeps k at 11 or below, so no window reaches the top strength threshold
    frames = [
        (noise_between(60, CLASSES_WIDTH, CLASSES_HEIGHT, 256, 767), ZERO_THRESHOLDS),
        (noise_between(61, CLASSES_WIDTH, CLASSES_HEIGHT, 256, 767), TOP_THRESHOLDS),
    ]
    for seed, (order, parity) in zip((62, 63, 64), THRESHOLD_ORDERS):
        image = noise(seed, CLASSES_WIDTH, CLASSES_HEIGHT)
        frames.append((image, ordered_thresholds(image, order, parity)))
    return frames


def case_classes(ctx):
    frames = classes_frames()
    s = ctx.configured(110, CLASSES_WIDTH, CLASSES_HEIGHT, frames[0][1])
    for index, (image, thresholds) in enumerate(frames):
        if index:
            s.thresholds(thresholds)
        s.frame(image)
    s.drain()
    return s


def check_classes():
    frames = classes_frames()
    # the windows still in flight when the next frame's first row starts must change class under its thresholds
    image, thresholds = frames[0]
    following = frames[1][1]
    last_row = [term for stripe in range(vm.STRIPES) for term in stripe_terms(image, stripe, [CLASSES_HEIGHT - 1])]
    for term in last_row:
        old = classes(term, thresholds)
        new = classes(term, following)
        if old[0] == new[0] or old[1] == new[1]:
            raise vm.ModelError(f"classes: a last-row window keeps a class across the first frame change ({old}, {new})")
    print(f"classes: all {len(last_row)} last-row windows of the first frame change both classes at the next frame")

    for image, thresholds in frames[2:]:
        terms = stripe_terms(image, CLASSES_STRIPE)
        for group, name in ((0, "S"), (1, "K")):
            values = thresholds[group]
            bands = {}
            for term in terms:
                pattern = compares(term, thresholds)[group]
                bands[pattern] = bands.get(pattern, 0) + 1
            # every prefix of the thresholds in rising order is one band
            rising = sorted(range(3), key=lambda i: values[i])
            wanted = [tuple(i in rising[:n] for i in range(3)) for n in range(4)]
            counts = [bands.get(pattern, 0) for pattern in wanted]
            print(f"classes: {name} = {values}, stripe {CLASSES_STRIPE} windows over 0 to 3 thresholds: {counts}")
            if min(counts) < ORDER_BAND_MIN:
                raise vm.ModelError(f"classes: {name} = {values} leaves a band of fewer than {ORDER_BAND_MIN} windows")
        changes = bit0_changes(terms, thresholds)
        print(f"classes: stripe {CLASSES_STRIPE} windows moved by bit 0 of S0 to K2: {changes}")
        if min(changes) == 0:
            raise vm.ModelError(f"classes: bit 0 of a threshold of {thresholds} moves no window of stripe {CLASSES_STRIPE}")


def case_packets(ctx):
    s = ctx.stream(108, spare_fields=True)
    t = ctx.thresholds
    other = scaled(t, 0.25, 40)

    def part(text, errors):
        s.drain()
        s.parts.append((text, errors))

    s.filter_load(0, ctx.filters)
    s.thresholds(t)
    s.geometry(64, 1)
    s.frame(noise(30, 64, 1))
    s.thresholds(other)
    s.frame(noise(31, 64, 1))
    part("two frames of height 1 back to back, new thresholds for the second", 0x00)

    s.geometry(48, 4)
    s.frame(noise(32, 64, 1))
    part("width 48 refused, the frame keeps 64 x 1", 1 << vm.BAD_GEOMETRY)

    for width, height in ((3856, 2), (100, 2), (64, 0), (64, 4096)):
        s.geometry(width, height)
    s.geometry(64, 2)
    s.frame(noise(33, 64, 2))
    part("width 3856 and 100, height 0 and 4096 refused, then a frame of height 2", 1 << vm.BAD_GEOMETRY)

    s.reset()
    for kind in (0, 7, 15):
        s.header(kind, 0)
    s.geometry(64, 3)
    s.frame(noise(34, 64, 3))
    part("kinds 0, 7 and 15 without payload, then a frame of height 3 with reset thresholds", 1 << vm.UNKNOWN_KIND)

    s.reset()
    s.packet(5, [0x0040, 0x0003, 0xFFFF])
    s.geometry(64, 2)
    s.frame(noise(35, 64, 2))
    part("kind 5 with three payload words, which are skipped", 1 << vm.UNKNOWN_KIND)

    s.reset()
    s.thresholds(t)
    s.geometry(64, 2)
    s.packet(vm.GEOMETRY, [128, 1, 0])
    s.packet(vm.THRESHOLDS, [0, 0, 0, 0, 0])
    s.packet(vm.THRESHOLDS, [0, 1, 2, 3, 4, 5, 6])
    s.packet(vm.GEOMETRY, [])
    flat_bucket = vm.bucket([[500] * 5 for _ in range(5)], t)
    start = 4 * flat_bucket
    replacement = ctx.new_filters[start]
    dropped = tuple(127 if tap % 2 else -128 for tap in range(ctx.taps))
    words = s.filter_words(start, [replacement, dropped])
    s.packet(vm.FILTER_LOAD, words[:1 + (ctx.taps + 1) // 2 + 3])
    s.frame(half_flat(36, 64, 2, 500))
    part("wrong lengths (geometry 3 and 0, thresholds 5 and 7, filter load 1 + W + 3)", 1 << vm.BAD_LENGTH)

    s.reset()
    s.thresholds(t)
    s.geometry(64, 2)
    s.word(0x1234)
    image = noise(37, 64, 2)
    s.frame_start()
    s.pairs(image, 0, 0, 16)
    s.header(vm.THRESHOLDS, 6)
    s.word(0)
    s.word(1)
    s.pairs(image, 0, 16, 32)
    s.lines(image, 1, 2)
    s.header(vm.THRESHOLDS, 6)
    for value in (1, 2, 3):
        s.word(value)
    s.geometry(64, 2)
    s.header(vm.GEOMETRY, 2)
    s.word(128)
    s.frame(noise(38, 64, 2))
    part("payload outside a packet, packets cut by a pixel pair, a header and a frame start", 1 << vm.CUT_PACKET)

    s.reset()
    s.thresholds(t)
    s.geometry(64, 3)
    image = noise(39, 64, 3)
    s.frame_start()
    s.lines(image, 0, 1)
    s.filter_load(0, ctx.new_filters)
    s.lines(image, 1, 3)
    s.frame(noise(40, 64, 3))
    part("filter load inside a frame, discarded", 1 << vm.LOAD_IN_FRAME)

    s.pairs(noise(41, 64, 1), 0, 0, 3)
    s.frame(noise(42, 64, 3))
    part("three pixel pairs after a frame, errors kept from the part before", 1 << vm.LOAD_IN_FRAME | 1 << vm.STRAY_PIXEL)

    s.reset()
    s.thresholds(t)
    s.geometry(64, 4)
    image = noise(43, 64, 4)
    s.frame_start()
    s.lines(image, 0, 2)
    s.frame(noise(44, 64, 4))
    part("frame cut after two whole lines", 1 << vm.CUT_FRAME)

    image = noise(45, 64, 4)
    s.frame_start()
    s.lines(image, 0, 3)
    s.pairs(image, 3, 0, 12)
    s.frame_start()
    s.pairs(noise(46, 64, 1), 0, 0, 10)
    s.frame(noise(47, 64, 4))
    part("frames cut in mid-line after three lines and after part of one line, both completed with copies of the last pixel", 1 << vm.CUT_FRAME)

    s.reset()
    s.pairs(noise(48, 64, 1), 0, 0, 2)
    part("pixel pairs after a reset, outside any frame", 1 << vm.STRAY_PIXEL)

    highest = ((0xFFFF,) * 3, (255,) * 3)
    lowest = ((0,) * 3, (0,) * 3)
    s.reset()
    s.thresholds(highest)
    s.geometry(64, 2)
    s.frame(noise(49, 64, 2))
    s.geometry(64, 1)
    s.frame(noise(50, 64, 1))
    s.thresholds(lowest)
    s.frame(noise(51, 64, 1))
    part("a frame of one line straight after one of two lines, then new thresholds and another frame of one line", 0x00)

    s.reset()
    s.thresholds(highest)
    s.geometry(64, 2)
    s.frame(noise(52, 64, 2))
    s.geometry(64, 3)
    image = noise(53, 64, 3)
    s.frame_start()
    s.pairs(image, 0, 0, 20)
    s.thresholds(lowest)
    s.frame(noise(54, 64, 3))
    part("a frame cut in its first line straight after a frame of two lines, new thresholds before the cut", 1 << vm.CUT_FRAME)

    s.reset()
    s.thresholds(t)
    s.geometry(64, 2)
    image = noise(55, 64, 2)
    s.frame_start()
    s.pairs(image, 0, 0, 10)
    s.header(vm.FILTER_LOAD, 0)
    s.pairs(image, 0, 10, 32)
    s.lines(image, 1, 2)
    part("a filter load header of no words inside a frame", 1 << vm.BAD_LENGTH | 1 << vm.LOAD_IN_FRAME)
    return s


def case_edges(ctx):
    s = ctx.configured(109, 64, 6)
    s.frame(edged(50, 64, 6, line_ramp(100, 150), checker(0, 1023), flat(900), column_ramp(30, 16)))
    s.drain()
    s.geometry(128, 5)
    s.frame(edged(51, 128, 5, checker(200, 800), flat(40), column_ramp(1023, -8), checker(0, 1023)))
    s.drain()
    s.geometry(80, 4)
    s.frame(edged(52, 80, 4, flat(1023), line_ramp(0, 300), checker(1023, 0), flat(0)))
    s.drain()
    return s


TOP_CASES = (
    ("workload", case_workload),
    ("config_change", case_config_change),
    ("stalls", case_stalls),
    ("reset_mid", case_reset_mid),
    ("trst_mid", case_trst_mid),
    ("both_resets", case_both_resets),
    ("bist_mid", case_bist_mid),
    ("packets", case_packets),
    ("edges", case_edges),
    ("classes", case_classes),
    ("narrow", case_narrow),
)

SLICE_VIEWS = {"config_change": {7: "slice_cfg"}, "classes": {CLASSES_STRIPE: "slice_classes"}}


# writing

class Writer:
    def __init__(self, directory):
        self.directory = directory
        self.sizes = {}

    def write(self, name, lines):
        path = os.path.join(self.directory, name)
        vm.write_lines(path, lines)
        self.sizes[name] = os.path.getsize(path)
        return path


def write_top(writer, name, stream, model):
    path = os.path.join(writer.directory, f"{name}.top.in.hex")
    vm.write_top_input(path, stream.items)
    writer.sizes[os.path.basename(path)] = os.path.getsize(path)
    out_lines = vm.top_output_lines(model.segments)
    writer.write(f"{name}.top.out.hex", out_lines)
    writer.write(f"{name}.top.err.hex", vm.error_lines(model.drain_errors))
    again = vm.Vaslui(model.taps).run(vm.read_top_input(path))
    if vm.top_output_lines(again.segments) != out_lines or again.drain_errors != model.drain_errors:
        raise vm.ModelError(f"{name}: the written input does not give the written output")


def write_slice(writer, name, view, taps):
    vm.check_slice_view(view, taps)
    writer.write(f"{name}.slice.in.hex", vm.slice_input_lines(view.items))
    writer.write(f"{name}.slice.out.hex", vm.slice_output_lines(view.quads))


def print_histogram(histogram):
    print("workload buckets (row: octant, column: 4 x strength + coherence)")
    for n in range(8):
        print(f"  {n}: " + " ".join(f"{count:4d}" for count in histogram[16 * n:16 * n + 16]))
    print(f"  fewest {min(histogram)}, most {max(histogram)}, windows {sum(histogram)}")


def main():
    parser = argparse.ArgumentParser(description="write the Vaslui-SCL test cases")
    parser.add_argument("--taps", type=int, default=vm.DEFAULT_TAPS)
    parser.add_argument("--out", default=HERE)
    args = parser.parse_args()
    began = time.time()
    ctx = Context(args.taps)
    strength, coherence = ctx.thresholds
    print(f"workload thresholds: S = {strength}, K = {coherence}")
    print_histogram(ctx.histogram)
    changes = bit0_changes(ctx.terms, ctx.thresholds)
    print(f"workload windows moved by bit 0 of S0 to K2: {changes}")
    if min(changes) == 0:
        raise vm.ModelError("bit 0 of a workload threshold moves no window of the workload")
    check_classes()
    fractions, low, high, pixels = filter_sensitivity(ctx.workload, ctx.thresholds, ctx.filters)
    for name, fraction in fractions.items():
        print(f"output pixels changed by a filter of {name}: {100 * fraction:.1f}%")
        if fraction < 0.95:
            raise vm.ModelError(f"filters of {name} give the same output too often")
    print(f"output pixels clamped at 0: {low}, at 1023: {high}, of {pixels} sampled")
    if not low or not high:
        raise vm.ModelError("the filters do not reach both clamps on the workload")

    writer = Writer(args.out)
    summary = []
    for name, build in TOP_CASES:
        stream = build(ctx)
        views = SLICE_VIEWS.get(name, {})
        model = vm.Vaslui(args.taps, views=tuple(views)).run(stream.items)
        for stripe, slice_name in views.items():
            write_slice(writer, slice_name, model.views[stripe], args.taps)
        write_top(writer, name, stream, model)
        summary.append((name, len(stream.items), sum(len(seg) for seg in model.segments), len(model.segments), model.drain_errors))
        for (text, errors), got in zip(stream.parts, model.drain_errors):
            print(f"packets: {text}: ERROR_STATUS 0x{got:02x}")
            if got != errors:
                raise vm.ModelError(f"packets part '{text}' gives 0x{got:02x}, meant 0x{errors:02x}")

    stream = case_slice_noise(ctx)
    image = noise(SLICE_NOISE_SEED, 3840, 6)
    for stripe in (0, 3, 7):
        changes = bit0_changes(stripe_terms(image, stripe), ctx.thresholds)
        print(f"slice_s{stripe} windows moved by bit 0 of S0 to K2: {changes}")
        if min(changes[3:]) == 0:
            raise vm.ModelError(f"bit 0 of a coherence threshold moves no window of slice_s{stripe}")
    model = vm.Vaslui(args.taps, views=(0, 3, 7)).run(stream.items)
    for stripe in (0, 3, 7):
        write_slice(writer, f"slice_s{stripe}", model.views[stripe], args.taps)

    print("case            input  beats  segments  ERROR_STATUS at drain points")
    for name, items, beats, segments, errors in summary:
        print(f"{name:14s} {items:6d} {beats:6d} {segments:9d}  {' '.join(f'{e:02x}' for e in errors)}")
    total = 0
    for name in sorted(writer.sizes):
        total += writer.sizes[name]
        print(f"{writer.sizes[name]:9d}  {name}")
    print(f"{total:9d}  in all, written in {time.time() - began:.1f} s")


if __name__ == "__main__":
    main()
