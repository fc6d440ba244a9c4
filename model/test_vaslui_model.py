import math
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vaslui_model as vm  # noqa: E402

OCTANT_TABLE = (
    lambda x, y: (x == 0 and y == 0) or (y >= 0 and x > y),
    lambda x, y: y > 0 and x > 0 and y >= x,
    lambda x, y: y > 0 and x <= 0 and y > -x,
    lambda x, y: y > 0 and x < 0 and y <= -x,
    lambda x, y: y <= 0 and x < 0 and -y < -x,
    lambda x, y: y < 0 and x < 0 and -y >= -x,
    lambda x, y: y < 0 and x >= 0 and -y > x,
    lambda x, y: y < 0 and x > 0 and -y <= x,
)


def window_of(pixel):
    return [[pixel(y, x) for x in range(-2, 3)] for y in range(-2, 3)]


def identity_filters(taps, spread=0):
    filters = []
    for f in range(vm.FILTERS):
        h = [0] * taps
        h[0] = 120 - spread * (f % 5)
        h[1 + f % 4] = 8 + spread * (f % 5)
        filters.append(tuple(h))
    return filters


def stream_frame(image):
    items = [("beat", vm.FRAME_START, 0)]
    for line in image:
        for pair in range(len(line) // 2):
            items.append(("beat", vm.PIXEL_PAIR, line[2 * pair] | line[2 * pair + 1] << 10))
    return items


def stream_packet(kind, words, length=None):
    items = [("beat", vm.HEADER, kind << 16 | (len(words) if length is None else length))]
    return items + [("beat", vm.PAYLOAD, word) for word in words]


def stream_filters(start, filters):
    words = [start]
    for h in filters:
        words += vm.filter_payload(h)
    return stream_packet(vm.FILTER_LOAD, words)


def test_image(width, height, seed=1):
    state = seed
    image = []
    for line in range(height):
        row = []
        for column in range(width):
            state = (state * 1103515245 + 12345) % (1 << 31)
            row.append((state >> 16) % 1024)
        image.append(row)
    return image


class Arithmetic(unittest.TestCase):
    def test_octant_boundary_directions(self):
        for n, (x, y) in enumerate([(5, 0), (5, 5), (0, 5), (-5, 5), (-5, 0), (-5, -5), (0, -5), (5, -5)]):
            self.assertEqual(vm.octant(x, y), n)
        self.assertEqual(vm.octant(0, 0), 0)

    def test_octant_table_and_angles(self):
        for x in range(-40, 41):
            for y in range(-40, 41):
                held = [n for n, condition in enumerate(OCTANT_TABLE) if condition(x, y)]
                self.assertEqual(held, [vm.octant(x, y)])
                if (x, y) != (0, 0):
                    angle = math.degrees(math.atan2(y, x)) % 360
                    if abs(angle / 45 - round(angle / 45)) > 1e-9:
                        self.assertEqual(vm.octant(x, y), int(angle // 45))

    def test_square_root(self):
        values = [0, 1, 2, 3, 1 << 24, (1 << 25) - 1, 1 << 25]
        for n in range(0, 5795):
            values += [n * n, n * n + n, n * n + 2 * n]
        state = 7
        for _ in range(20000):
            state = (state * 6364136223846793005 + 1442695040888963407) % (1 << 64)
            values.append(state >> 39)
        for d in values:
            if d <= 1 << 25:
                self.assertEqual(vm.square_root(d), math.isqrt(d), d)
        with self.assertRaises(vm.ModelError):
            vm.square_root((1 << 25) + 1)

    def test_normalize(self):
        self.assertEqual(vm.normalize(0, 0, 0), (0, 0, 0, 0))
        self.assertEqual(vm.normalize(4000, 7, 95), (4000, 7, 95, 0))
        self.assertEqual(vm.normalize(4000, 7, 96), (2000, 3, 48, 1))
        self.assertEqual(vm.normalize(3000, -1, 2000), (1500, -1, 1000, 1))
        self.assertEqual(vm.normalize(16744464, -16744464, 16744464)[3], 13)
        a, b, c, k = vm.normalize(16744464, -16744464, 16744464)
        self.assertLess(a + c, 4096)
        self.assertGreaterEqual(b, -2048)

    def test_horizontal_ramp(self):
        # gx = 8 at every point, gy = 0, so A = 16 x 64, and q = a
        window = window_of(lambda y, x: 4 * (x + 2))
        self.assertEqual(vm.structure_tensor(window), (1024, 0, 0))
        self.assertEqual(vm.eigen_terms(window), (1024, 0, 0, 1024, 1024, 0))
        self.assertEqual(vm.bucket(window, ((4, 8, 9), (64, 128, 255))), 16 * 0 + 4 * 2 + 3)
        self.assertEqual(vm.bucket(window, ((8, 9, 10), (255, 255, 255))), 4 * 1 + 3)

    def test_diagonal_ramp(self):
        # gx = gy = 8, A = B = C = 1024, x = 0 and y = 2048 point along 90 degrees
        window = window_of(lambda y, x: 4 * (x + y + 4))
        self.assertEqual(vm.structure_tensor(window), (1024, 1024, 1024))
        self.assertEqual(vm.eigen_terms(window), (1024, 1024, 0, 2048, 0, 2048))
        self.assertEqual(vm.bucket(window, vm.RESET_THRESHOLDS), 16 * 2 + 4 * 0 + 3)

    def test_anti_diagonal_with_shift(self):
        # gx = 200, gy = -200, T = 1,280,000 has 21 bits, so k = 9 and b = -1250
        window = window_of(lambda y, x: 512 + 100 * (x - y))
        self.assertEqual(vm.structure_tensor(window), (640000, -640000, 640000))
        self.assertEqual(vm.eigen_terms(window), (1250, 1250, 9, 2500, 0, -2500))
        self.assertEqual(vm.strength_class(1250, 1250, 2500, 9, (10000, 10001, 0)), 2)
        self.assertEqual(vm.bucket(window, ((10000, 10001, 0), (255, 255, 255))), 16 * 6 + 4 * 2 + 3)

    def test_flat_window(self):
        window = window_of(lambda y, x: 700)
        self.assertEqual(vm.eigen_terms(window), (0, 0, 0, 0, 0, 0))
        self.assertEqual(vm.bucket(window, ((0, 1, 1), (0, 0, 0))), 4)
        self.assertEqual(vm.bucket(window, vm.RESET_THRESHOLDS), 0)

    def test_rounding_and_clamp(self):
        centre = [0] * vm.DEFAULT_TAPS
        centre[0] = 1
        for value, expected in ((63, 0), (64, 1), (191, 1), (192, 2), (1023, 8)):
            self.assertEqual(vm.filter_pixel(window_of(lambda y, x: value), tuple(centre)), expected)
        pair = [0] * vm.DEFAULT_TAPS
        pair[1] = 2
        pair[4] = -1
        for up, down, expected in ((100, 136, 1), (100, 137, 0), (96, 1, 1), (96, 0, 2), (0, 65, 0)):
            window = window_of(lambda y, x: up if (y, x) == (-1, 0) else down if (y, x) == (1, 0) else 0)
            self.assertEqual(vm.filter_pixel(window, tuple(pair)), expected, (up, down))
        high = [0] * vm.DEFAULT_TAPS
        high[0] = 127
        high[1] = 127
        self.assertEqual(vm.filter_pixel(window_of(lambda y, x: 600), tuple(high)), 1023)
        low = list(high)
        low[1] = -128
        self.assertEqual(vm.filter_pixel(window_of(lambda y, x: 1023 if y else 0), tuple(low)), 0)

    def test_tap_order(self):
        window = window_of(lambda y, x: 32 * (y + 2) + (x + 2) * 4)
        for t, (y, x) in enumerate(vm.TAP_POSITIONS):
            h = [0] * vm.MAX_TAPS
            h[t] = 128
            self.assertEqual(vm.filter_pixel(window, tuple(h)), 32 * (y + 2) + (x + 2) * 4)


class Coding(unittest.TestCase):
    def test_filter_words_and_lanes(self):
        for taps, lanes in ((21, 3), (17, 3), (16, 2), (13, 2)):
            h = tuple((37 * t + 5) % 256 - 128 for t in range(taps))
            words = vm.filter_payload(h, spare=0xA5)
            self.assertEqual(len(words), (taps + 1) // 2)
            self.assertEqual(vm.filter_from_payload(words, taps), h)
            self.assertEqual(len(vm.lane_words(h)), lanes)
            self.assertEqual(vm.filter_from_lanes(vm.lane_words(h), taps), h)
        h = (-128, 127) + (0,) * 19
        self.assertEqual(vm.lane_words(h)[0], 0x7F80)
        self.assertEqual(vm.filter_payload(h)[0], 0x7F80)

    def test_threshold_words(self):
        thresholds = ((0x0100, 0x1000, 0x8000), (64, 128, 192))
        data = (vm.strength_word(thresholds[0]), vm.coherence_word(thresholds[1]))
        self.assertEqual(data, (0x8000_1000_0100, 0xC0_80_40))
        self.assertEqual(vm.thresholds_from_words(*data), thresholds)

    def test_stripe_columns(self):
        for width in (64, 80, 128):
            sw = width // vm.STRIPES
            columns = {s: {} for s in range(vm.STRIPES)}
            for column in range(0, width, 2):
                for stripe, local, wide, pixels in vm.stripe_beats(width, column, 1000 + column, 1001 + column):
                    for i, value in enumerate(pixels):
                        self.assertNotIn(local + i, columns[stripe])
                        columns[stripe][local + i] = value
            for s in range(vm.STRIPES):
                expected = {j: 1000 + vm.clamp(s * sw - 2 + j, 0, width - 1) for j in range(sw + 4)}
                self.assertEqual(columns[s], expected, (width, s))


class Stream(unittest.TestCase):
    def setUp(self):
        self.filters = identity_filters(vm.DEFAULT_TAPS, spread=3)
        self.load = stream_filters(0, self.filters)

    def run_model(self, items):
        return vm.Vaslui().run(items)

    def test_output_order(self):
        image = test_image(64, 2)
        items = self.load + stream_packet(vm.GEOMETRY, [64, 2]) + stream_frame(image)
        model = self.run_model(items)
        beats = model.segments[0]
        self.assertEqual(len(model.segments), 1)
        self.assertEqual(len(beats), 2 * 4 * 8)
        self.assertEqual([i for i, beat in enumerate(beats) if beat[0]], [0])
        self.assertEqual([i for i, beat in enumerate(beats) if beat[1]], [31, 63])
        frame = vm.Frame(64, 2, vm.RESET_THRESHOLDS, 0, 0)
        frame.lines = image
        sof, eol, data = beats[8 + 5]
        even = vm.window_quad(frame.window(0, 5 * 8 + 2), vm.RESET_THRESHOLDS, self.filters)
        odd = vm.window_quad(frame.window(0, 5 * 8 + 3), vm.RESET_THRESHOLDS, self.filters)
        self.assertEqual(data, even | odd << 40)

    def test_packet_errors(self):
        geometry = stream_packet(vm.GEOMETRY, [64, 1])
        cases = (
            (stream_packet(9, []), 1 << vm.UNKNOWN_KIND),
            (stream_packet(9, [1, 2]), 1 << vm.UNKNOWN_KIND),
            (stream_packet(vm.GEOMETRY, [64]), 1 << vm.BAD_LENGTH),
            (stream_packet(vm.THRESHOLDS, [1] * 7), 1 << vm.BAD_LENGTH),
            (stream_packet(vm.FILTER_LOAD, [0] * 13), 1 << vm.BAD_LENGTH),
            ([("beat", vm.PAYLOAD, 5)], 1 << vm.CUT_PACKET),
            (stream_packet(vm.THRESHOLDS, [1, 2], length=6) + geometry, 1 << vm.CUT_PACKET),
            (stream_packet(vm.GEOMETRY, [48, 4]), 1 << vm.BAD_GEOMETRY),
            (stream_packet(vm.GEOMETRY, [64, 4096]), 1 << vm.BAD_GEOMETRY),
            ([("beat", vm.PIXEL_PAIR, 0)], 1 << vm.STRAY_PIXEL),
        )
        for items, errors in cases:
            model = self.run_model(items + [("event", vm.DRAIN, 1)])
            self.assertEqual(model.drain_errors, [errors], items)

    def test_frame_cut_short(self):
        image = test_image(64, 4)
        cut = [("beat", vm.FRAME_START, 0)] + stream_frame(image)[1:1 + 2 * 32 + 5]
        items = self.load + stream_packet(vm.GEOMETRY, [64, 4]) + cut + stream_frame(image)
        model = self.run_model(items + [("event", vm.DRAIN, 1)])
        self.assertEqual(model.drain_errors, [1 << vm.CUT_FRAME])
        self.assertEqual(len(model.segments[0]), (3 + 4) * 32)
        padded = image[2][:10] + [image[2][9]] * 54
        short = vm.Vaslui().run(self.load + stream_packet(vm.GEOMETRY, [64, 3]) + stream_frame(image[:2] + [padded]))
        self.assertEqual(model.segments[0][:96], short.segments[0])

    def test_load_inside_frame_is_discarded(self):
        image = test_image(64, 2)
        other = identity_filters(vm.DEFAULT_TAPS, spread=7)
        frame = stream_frame(image)
        inside = frame[:33] + stream_filters(0, other) + frame[33:]
        model = self.run_model(self.load + stream_packet(vm.GEOMETRY, [64, 2]) + inside + frame)
        plain = self.run_model(self.load + stream_packet(vm.GEOMETRY, [64, 2]) + frame + frame)
        self.assertEqual(model.segments, plain.segments)
        self.assertEqual(model.errors, 1 << vm.LOAD_IN_FRAME)

    def test_partial_filter_load(self):
        words = [4] + vm.filter_payload((64,) * 21) + [0x7F7F] * 3
        model = self.run_model(self.load + stream_packet(vm.FILTER_LOAD, words))
        self.assertEqual(model.filters[4], (64,) * 21)
        self.assertEqual(model.filters[5], self.filters[5])
        self.assertEqual(model.errors, 1 << vm.BAD_LENGTH)

    def test_load_wraps_modulo_512(self):
        other = identity_filters(vm.DEFAULT_TAPS, spread=9)
        model = self.run_model(self.load + stream_filters(510, other[:4]))
        self.assertEqual(model.filters[510:] + model.filters[:2], other[:4])
        self.assertEqual(model.filters[2], self.filters[2])

    def test_reset_mid_frame_gives_prefix(self):
        image = test_image(64, 4)
        head = self.load + stream_packet(vm.GEOMETRY, [64, 4])
        frame = stream_frame(image)
        cut = head + frame[:1 + 3 * 32 + 20] + [("event", vm.RESET, 4)]
        whole = self.run_model(head + frame)
        model = self.run_model(cut + stream_packet(vm.GEOMETRY, [64, 4]) + frame)
        self.assertEqual(len(model.segments), 2)
        self.assertEqual(len(model.segments[0]), 32 + 5)
        self.assertEqual(model.segments[0], whole.segments[0][:32 + 5])
        self.assertEqual(model.segments[1], whole.segments[0])

    def test_reset_values_and_kept_filters(self):
        image = test_image(64, 2)
        first = self.load + stream_packet(vm.THRESHOLDS, [0, 0, 0, 0, 0, 0]) + stream_packet(vm.GEOMETRY, [64, 2])
        after = [("event", vm.RESET, 4)] + stream_packet(vm.GEOMETRY, [64, 2]) + stream_frame(image)
        model = self.run_model(first + after)
        fresh = self.run_model(self.load + stream_packet(vm.GEOMETRY, [64, 2]) + stream_frame(image))
        self.assertEqual(model.segments[1], fresh.segments[0])

    def test_bist_leaves_filters_unknown(self):
        image = test_image(64, 2)
        head = self.load + stream_packet(vm.GEOMETRY, [64, 2])
        bist = [("event", vm.BIST, 0)]
        with self.assertRaises(vm.ModelError):
            self.run_model(head + bist + stream_frame(image))
        model = self.run_model(head + bist + [("beat", vm.PIXEL_PAIR, 0)] + self.load + stream_frame(image))
        self.assertEqual(model.errors, 1 << vm.STRAY_PIXEL)
        self.assertEqual(len(model.segments[1]), 64)

    def test_power_up_filters_unknown(self):
        with self.assertRaises(vm.ModelError):
            self.run_model(stream_packet(vm.GEOMETRY, [64, 1]) + stream_frame(test_image(64, 1)))

    def test_files_round_trip(self):
        image = test_image(64, 2)
        items = self.load + stream_packet(vm.GEOMETRY, [64, 2]) + stream_frame(image) + [("event", vm.DRAIN, 9)]
        with tempfile.TemporaryDirectory() as directory:
            path = os.path.join(directory, "case.top.in.hex")
            vm.write_top_input(path, items)
            self.assertEqual(vm.read_top_input(path), items)
            out = os.path.join(directory, "case.top.out.hex")
            self.assertEqual(vm.main([path, "--out", out]), 0)
            with open(out) as source:
                lines = source.read().split()
        self.assertEqual(lines, vm.top_output_lines(self.run_model(items).segments))


class SliceViews(unittest.TestCase):
    def setUp(self):
        filters = identity_filters(vm.DEFAULT_TAPS, spread=3)
        thresholds = stream_packet(vm.THRESHOLDS, [0x10, 0x40, 0x100, 40, 90, 160])
        frames = stream_packet(vm.GEOMETRY, [64, 9]) + stream_frame(test_image(64, 9, seed=3))
        frames += stream_packet(vm.GEOMETRY, [64, 7]) + stream_frame(test_image(64, 7, seed=4))
        self.model = vm.Vaslui(views=(0, 7)).run(stream_filters(0, filters) + thresholds + frames)

    def test_views_replay(self):
        for view in self.model.views.values():
            vm.check_slice_view(view, vm.DEFAULT_TAPS)
            self.assertEqual(len(view.quads), (9 + 7) * 8)

    def test_missing_slot_wait_is_caught(self):
        view = self.model.views[7]
        index = next(i for i, item in enumerate(view.items) if item[0] == "rows_done")
        view.items[index] = ("rows_done", 0)
        with self.assertRaises(vm.ModelError):
            vm.check_slice_view(view, vm.DEFAULT_TAPS)

    def test_early_row_is_caught(self):
        view = self.model.views[0]
        index = next(i for i, item in enumerate(view.items) if item[0] == "row")
        item = view.items.pop(index)
        view.items.insert(index - 12, item)
        with self.assertRaises(vm.ModelError):
            vm.check_slice_view(view, vm.DEFAULT_TAPS)

    def test_edge_copy_order_is_caught(self):
        view = self.model.views[0]
        index = next(i for i, item in enumerate(view.items) if item[0] == "pixel" and item[3])
        kind, slot, column, wide, data = view.items[index]
        view.items[index] = (kind, slot, column, wide, data >> 30 | (data & (1 << 30) - 1) << 10)
        with self.assertRaises(vm.ModelError):
            vm.check_slice_view(view, vm.DEFAULT_TAPS)


if __name__ == "__main__":
    unittest.main()
