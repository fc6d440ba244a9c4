import argparse
import sys

DEFAULT_TAPS = 21
MIN_TAPS = 13
MAX_TAPS = 21
STRIPES = 8
SLOTS = 6
FILTERS = 512
PIXEL_MAX = 1023
STRIPE_WIDTH_MAX = 480

WIDTH_MIN = 64
WIDTH_MAX = 3840
WIDTH_STEP = 16
HEIGHT_MIN = 1
HEIGHT_MAX = 4095

RESET_WIDTH = 3840
RESET_HEIGHT = 2160
RESET_THRESHOLDS = ((0x0100, 0x1000, 0x8000), (64, 128, 192))

# beat types
PIXEL_PAIR = 0
FRAME_START = 1
HEADER = 2
PAYLOAD = 3

# packet kinds
GEOMETRY = 1
THRESHOLDS = 2
FILTER_LOAD = 3
PAYLOAD_LENGTH = {GEOMETRY: 2, THRESHOLDS: 6}

# error flag bits
UNKNOWN_KIND = 0
BAD_LENGTH = 1
CUT_PACKET = 2
BAD_GEOMETRY = 3
LOAD_IN_FRAME = 4
STRAY_PIXEL = 5
CUT_FRAME = 6

# bench events
RESET = 1
BIST = 2
DRAIN = 3
TAP_RESET = 4
BOTH_RESETS = 5

# slice configuration selects
CFG_FILTER = 0
CFG_STRENGTH = 1
CFG_COHERENCE = 2

TAP_POSITIONS = (
    (0, 0),
    (-1, 0), (0, -1), (0, 1), (1, 0),
    (-1, -1), (-1, 1), (1, -1), (1, 1),
    (-2, 0), (0, -2), (0, 2), (2, 0),
    (-2, -1), (-2, 1), (-1, -2), (-1, 2), (1, -2), (1, 2), (2, -1), (2, 1),
)

TENSOR_WEIGHTS = (
    (1, 2, 1),
    (2, 4, 2),
    (1, 2, 1),
)


class ModelError(Exception):
    pass


def clamp(value, low, high):
    return min(max(value, low), high)


def signed_byte(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


# window arithmetic

def p(window, y, x):
    return window[y + 2][x + 2]


def structure_tensor(window):
    A = 0
    B = 0
    C = 0
    for y in (-1, 0, 1):
        for x in (-1, 0, 1):
            gx = p(window, y, x + 1) - p(window, y, x - 1)
            gy = p(window, y + 1, x) - p(window, y - 1, x)
            w = TENSOR_WEIGHTS[y + 1][x + 1]
            A += w * gx * gx
            B += w * gx * gy
            C += w * gy * gy
    return A, B, C


def normalize(A, B, C):
    k = max(0, (A + C).bit_length() - 12)
    return A >> k, B >> k, C >> k, k


def square_root(d):
    if d < 0 or d > 1 << 25:
        raise ModelError(f"square root input {d} outside 0 to 2^25")
    root = 0
    remainder = d
    bit = 1 << 24
    while bit:
        if remainder >= root + bit:
            remainder -= root + bit
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


def octant(x, y):
    if x == 0 and y == 0:
        return 0
    if y >= 0 and x > y:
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
    raise ModelError(f"no octant holds ({x}, {y})")


def eigen_terms(window):
    A, B, C = structure_tensor(window)
    a, b, c, k = normalize(A, B, C)
    x = a - c
    y = 2 * b
    q = square_root(x * x + y * y)
    return a, c, k, q, x, y


def strength_class(a, c, q, k, strength):
    e = (a + c + q) << k
    return sum(1 for s in strength if e >> 8 >= s)


def coherence_class(a, c, q, coherence):
    return sum(1 for kk in coherence if 256 * q > kk * (a + c))


def bucket(window, thresholds):
    strength, coherence = thresholds
    a, c, k, q, x, y = eigen_terms(window)
    n = octant(x, y)
    return 16 * n + 4 * strength_class(a, c, q, k, strength) + coherence_class(a, c, q, coherence)


def filter_sum(window, h):
    s = 0
    for t in range(len(h)):
        y, x = TAP_POSITIONS[t]
        s += h[t] * p(window, y, x)
    return s


def filter_pixel(window, h):
    o = (filter_sum(window, h) + 64) >> 7
    return clamp(o, 0, PIXEL_MAX)


def window_quad(window, thresholds, filters):
    b = bucket(window, thresholds)
    quad = 0
    for phase in range(4):
        f = 4 * b + phase
        h = filters[f]
        if h is None:
            raise ModelError(f"output needs filter {f}, which is unknown (power-up or BIST) and was not loaded")
        quad |= filter_pixel(window, h) << (10 * phase)
    return quad


# filter and threshold coding

def filter_payload(h, spare=0):
    words = []
    for j in range((len(h) + 1) // 2):
        low = h[2 * j] & 0xFF
        high = h[2 * j + 1] & 0xFF if 2 * j + 1 < len(h) else spare & 0xFF
        words.append(low | high << 8)
    return words


def filter_from_payload(words, taps):
    return tuple(signed_byte(words[t // 2] >> (8 * (t % 2))) for t in range(taps))


def lane_count(taps):
    return (8 * taps + 63) // 64


def lane_words(h):
    vector = 0
    for t, tap in enumerate(h):
        vector |= (tap & 0xFF) << (8 * t)
    return [(vector >> (64 * k)) & (1 << 64) - 1 for k in range(lane_count(len(h)))]


def filter_from_lanes(words, taps):
    vector = 0
    for k, word in enumerate(words):
        vector |= word << (64 * k)
    if vector >> (8 * taps):
        raise ModelError("lane word has bits set beyond the coefficient vector")
    return tuple(signed_byte(vector >> (8 * t)) for t in range(taps))


def strength_word(strength):
    return strength[0] | strength[1] << 16 | strength[2] << 32


def coherence_word(coherence):
    return coherence[0] | coherence[1] << 8 | coherence[2] << 16


def thresholds_from_words(strength_data, coherence_data):
    strength = tuple((strength_data >> (16 * i)) & 0xFFFF for i in range(3))
    coherence = tuple((coherence_data >> (8 * i)) & 0xFF for i in range(3))
    return strength, coherence


def geometry_valid(width, height):
    width_ok = WIDTH_MIN <= width <= WIDTH_MAX and width % WIDTH_STEP == 0
    return width_ok and HEIGHT_MIN <= height <= HEIGHT_MAX


# frames and output order

class Frame:
    def __init__(self, width, height, thresholds, first_line, first_row):
        self.width = width
        self.height = height
        self.thresholds = thresholds
        self.first_line = first_line
        self.first_row = first_row
        self.lines = []
        self.partial = []
        self.rows_sent = 0

    @property
    def stripe_width(self):
        return self.width // STRIPES

    def line(self, number):
        if number < len(self.lines):
            return self.lines[number]
        return self.partial

    def window(self, row, column):
        rows = []
        for y in range(-2, 3):
            line = self.line(clamp(row + y, 0, self.height - 1))
            rows.append([line[clamp(column + x, 0, self.width - 1)] for x in range(-2, 3)])
        return rows

    def window_received(self, row, column):
        newest = clamp(row + 2, 0, self.height - 1)
        rightmost = clamp(column + 2, 0, self.width - 1)
        received = len(self.lines)
        return newest < received or (newest == received and rightmost < len(self.partial))

    def row_slots(self, row):
        slots = 0
        for y in range(-2, 3):
            line = self.first_line + clamp(row + y, 0, self.height - 1)
            slots |= (line % SLOTS) << (3 * (y + 2))
        return slots


def beat_order(width, height):
    sw = width // STRIPES
    for row in range(height):
        for k in range(sw // 2):
            for s in range(STRIPES):
                column = s * sw + 2 * k
                sof = row == 0 and k == 0 and s == 0
                eol = k == sw // 2 - 1 and s == STRIPES - 1
                yield row, column, sof, eol


def stripe_beats(width, column, left, right):
    sw = width // STRIPES
    beats = []
    for s in range(STRIPES):
        local = column - (s * sw - 2)
        if local < 0 or local > sw + 2:
            continue
        if s == 0 and column == 0:
            beats.append((s, 0, True, [left, left, left, right]))
        elif s == STRIPES - 1 and column == width - 2:
            beats.append((s, sw, True, [left, right, right, right]))
        else:
            beats.append((s, local, False, [left, right]))
    return beats


def pack_pixels(pixels):
    data = 0
    for i, value in enumerate(pixels):
        data |= value << (10 * i)
    return data


# slice view

class SliceView:
    def __init__(self, stripe):
        self.stripe = stripe
        self.items = []
        self.quads = []
        self.pixel_beats = 0

    def pixel(self, slot, column, wide, pixels):
        self.items.append(("pixel", slot, column, wide, pack_pixels(pixels)))
        self.pixel_beats += 1

    def row(self, slots, count, first):
        self.items.append(("pixels", self.pixel_beats))
        self.items.append(("row", slots, count, first))

    def config(self, sel, address, data):
        self.items.append(("cfg", sel, address, data))


class PendingRow:
    def __init__(self, slots, count, first, thresholds, generations):
        self.slots = slots
        self.count = count
        self.first = first
        self.thresholds = thresholds
        self.generations = generations


class SliceReplay:
    def __init__(self, taps):
        self.taps = taps
        self.lanes = lane_count(taps)
        self.line_buffer = [[None] * (STRIPE_WIDTH_MAX + 4) for _ in range(SLOTS)]
        self.generation = [0] * SLOTS
        self.lane_data = {}
        self.shadow = [None, None]
        self.active = None
        self.rows_after_first = None
        self.pending = []
        self.rows_done = 0
        self.pixel_beats = 0
        self.quads = []

    def complete(self, slot, count):
        return all(value is not None for value in self.line_buffer[slot][:count + 4])

    def pixel(self, slot, column, wide, data):
        if slot >= SLOTS:
            raise ModelError(f"pixel beat to slot {slot}")
        if column == 0:
            self.generation[slot] += 1
            self.line_buffer[slot] = [None] * (STRIPE_WIDTH_MAX + 4)
        if wide and column % 2:
            raise ModelError(f"four-column beat at odd column {column}")
        for i in range(4 if wide else 2):
            self.line_buffer[slot][column + i] = (data >> (10 * i)) & 0x3FF
        self.pixel_beats += 1

    def row(self, slots, count, first):
        slot_list = [(slots >> (3 * i)) & 7 for i in range(5)]
        newest = slot_list[4]
        for slot in slot_list[:4]:
            if slot != newest and not self.complete(slot, count):
                raise ModelError(f"row command reads slot {slot} before its line is complete")
        if first:
            if None in self.shadow:
                raise ModelError("first row of a frame before both threshold writes")
            self.active = thresholds_from_words(*self.shadow)
            self.rows_after_first = 0
        elif self.rows_after_first is not None:
            self.rows_after_first += 1
        if self.active is None:
            raise ModelError("row before any first row")
        generations = [self.generation[slot] for slot in slot_list]
        self.pending.append(PendingRow(slot_list, count, first, self.active, generations))

    def config(self, sel, address, data):
        if sel == CFG_FILTER:
            f = address >> 2
            lane = address & 3
            if lane >= self.lanes:
                raise ModelError(f"write to lane {lane}, which is not stored")
            self.lane_data[(f, lane)] = data
            return
        if self.rows_after_first == 0:
            raise ModelError("thresholds written while the last first-row command may still be pending")
        self.shadow[sel - CFG_STRENGTH] = data

    def filter(self, f):
        words = [self.lane_data.get((f, lane)) for lane in range(self.lanes)]
        if None in words:
            return None
        return filter_from_lanes(words, self.taps)

    def run_rows(self, target):
        while self.rows_done < target:
            if not self.pending:
                raise ModelError(f"wait for {target} rows done, but only {self.rows_done} rows were sent")
            self.execute(self.pending.pop(0))

    def execute(self, row):
        for slot, generation in zip(row.slots, row.generations):
            if self.generation[slot] != generation:
                raise ModelError(f"slot {slot} was rewritten before a row that reads it had issued its last window")
            if not self.complete(slot, row.count):
                raise ModelError(f"slot {slot} incomplete at the end of its row")
        filters = [self.filter(f) for f in range(FILTERS)]
        for i in range(row.count):
            window = [[self.line_buffer[slot][i + x] for x in range(5)] for slot in row.slots]
            quad = window_quad(window, row.thresholds, filters)
            self.quads.append((row.first and i == 0, i == row.count - 1, quad))
        self.rows_done += 1

    def run(self, items):
        for item in items:
            kind = item[0]
            if kind == "pixel":
                self.pixel(*item[1:])
            elif kind == "row":
                self.row(*item[1:])
            elif kind == "cfg":
                self.config(*item[1:])
            elif kind == "rows_done":
                self.run_rows(item[1])
            elif kind == "idle":
                self.run_rows(self.rows_done + len(self.pending))
            elif kind == "pixels":
                if self.pixel_beats != item[1]:
                    raise ModelError(f"wait for {item[1]} pixel beats after {self.pixel_beats}")
            else:
                raise ModelError(f"unknown slice item {kind}")
        self.run_rows(self.rows_done + len(self.pending))
        return self.quads


def check_slice_view(view, taps):
    quads = SliceReplay(taps).run(view.items)
    if len(quads) != len(view.quads):
        raise ModelError(f"stripe {view.stripe}: replay gives {len(quads)} quads, the top model {len(view.quads)}")
    for index, (got, expected) in enumerate(zip(quads, view.quads)):
        if got != expected:
            raise ModelError(f"stripe {view.stripe}: quad {index} is {got}, the top model gives {expected}")


# top level

class Packet:
    def __init__(self, kind, length, discard):
        self.kind = kind
        self.length = length
        self.discard = discard
        self.words = []


class Vaslui:
    def __init__(self, taps=DEFAULT_TAPS, views=()):
        if not MIN_TAPS <= taps <= MAX_TAPS:
            raise ModelError(f"TAPS {taps} outside {MIN_TAPS} to {MAX_TAPS}")
        self.taps = taps
        self.filter_words = (taps + 1) // 2
        self.filters = [None] * FILTERS
        self.segments = [[]]
        self.drain_errors = []
        self.views = {stripe: SliceView(stripe) for stripe in views}
        self.last_reader = {}
        self.reset()

    def reset(self):
        self.width = RESET_WIDTH
        self.height = RESET_HEIGHT
        self.thresholds = RESET_THRESHOLDS
        self.errors = 0
        self.packet = None
        self.frame = None
        self.next_line = 0
        self.next_row = 0

    def flag(self, bit):
        self.errors |= 1 << bit

    # input stream

    def run(self, items):
        for item in items:
            if item[0] == "beat":
                self.beat(item[1], item[2])
            else:
                self.event(item[1], item[2])
        self.finish()
        return self

    def beat(self, beat_type, data):
        if beat_type == PAYLOAD:
            self.payload(data & 0xFFFF)
            return
        if self.packet is not None:
            self.flag(CUT_PACKET)
            self.packet = None
        if beat_type == PIXEL_PAIR:
            self.pixel_pair(data & 0x3FF, (data >> 10) & 0x3FF)
        elif beat_type == FRAME_START:
            self.frame_start()
        else:
            self.header((data >> 16) & 0xF, data & 0xFFFF)

    def event(self, code, argument):
        if code in (RESET, BOTH_RESETS, BIST) and self.views:
            raise ModelError("slice views do not cover resets or BIST")
        if code in (RESET, BOTH_RESETS):
            self.emit_received()
            self.segments.append([])
            self.reset()
        elif code == BIST:
            self.emit_received()
            self.segments.append([])
            self.frame = None
            self.packet = None
            self.filters = [None] * FILTERS
        elif code == DRAIN:
            self.drain_errors.append(self.errors)
        elif code != TAP_RESET:
            raise ModelError(f"unknown bench event {code}")

    def finish(self):
        if self.frame is not None:
            raise ModelError("the case ends inside a frame")

    # packets

    def header(self, kind, length):
        discard = False
        if kind in PAYLOAD_LENGTH:
            if length != PAYLOAD_LENGTH[kind]:
                self.flag(BAD_LENGTH)
                discard = True
        elif kind == FILTER_LOAD:
            if length == 0 or (length - 1) % self.filter_words:
                self.flag(BAD_LENGTH)
            if self.frame is not None:
                self.flag(LOAD_IN_FRAME)
                discard = True
            else:
                for view in self.views.values():
                    view.items.append(("idle",))
        else:
            self.flag(UNKNOWN_KIND)
            discard = True
        if length > 0:
            self.packet = Packet(kind, length, discard)

    def payload(self, word):
        packet = self.packet
        if packet is None:
            self.flag(CUT_PACKET)
            return
        packet.words.append(word)
        if packet.kind == FILTER_LOAD and not packet.discard:
            self.filter_word(packet)
        if len(packet.words) == packet.length:
            self.packet = None
            if not packet.discard:
                self.apply(packet)

    def filter_word(self, packet):
        count = len(packet.words) - 1
        if count == 0 or count % self.filter_words:
            return
        n = count // self.filter_words - 1
        f = ((packet.words[0] & 0x1FF) + n) % FILTERS
        h = filter_from_payload(packet.words[1 + n * self.filter_words:], self.taps)
        self.filters[f] = h
        for view in self.views.values():
            for lane, word in enumerate(lane_words(h)):
                view.config(CFG_FILTER, 4 * f + lane, word)

    def apply(self, packet):
        words = packet.words
        if packet.kind == GEOMETRY:
            if geometry_valid(words[0], words[1]):
                self.width = words[0]
                self.height = words[1]
            else:
                self.flag(BAD_GEOMETRY)
        elif packet.kind == THRESHOLDS:
            self.thresholds = (tuple(words[0:3]), tuple(word & 0xFF for word in words[3:6]))

    # frames

    def frame_start(self):
        if self.frame is not None:
            self.flag(CUT_FRAME)
            frame = self.frame
            # rows already sent may read the partial line, so it is completed as at the right edge
            if frame.partial:
                last = frame.partial[-1]
                while self.frame is frame and frame.partial:
                    self.pixel_pair(last, last)
            if self.frame is frame:
                self.end_frame(len(frame.lines))
        self.frame = Frame(self.width, self.height, self.thresholds, self.next_line, self.next_row)
        self.next_row += self.height
        for view in self.views.values():
            strength, coherence = self.thresholds
            view.config(CFG_STRENGTH, 0, strength_word(strength))
            view.config(CFG_COHERENCE, 0, coherence_word(coherence))

    def pixel_pair(self, left, right):
        frame = self.frame
        if frame is None:
            self.flag(STRAY_PIXEL)
            return
        column = len(frame.partial)
        line = len(frame.lines)
        frame.partial += [left, right]
        if self.views:
            self.route(frame, line, column, left, right)
        if len(frame.partial) == frame.width:
            frame.lines.append(frame.partial)
            frame.partial = []
            self.next_line += 1
            if line == frame.height - 1:
                self.send_rows(frame, line, line)
                self.end_frame(frame.height)

    def route(self, frame, line, column, left, right):
        number = frame.first_line + line
        if column == 0:
            self.last_reader[number] = frame.first_row + min(line + 2, frame.height - 1)
        for stripe, local, wide, pixels in stripe_beats(frame.width, column, left, right):
            view = self.views.get(stripe)
            if view is None:
                continue
            if local == 0 and number >= SLOTS:
                view.items.append(("rows_done", self.last_reader[number - SLOTS] + 1))
            view.pixel(number % SLOTS, local, wide, pixels)
        if column == (STRIPES - 1) * frame.stripe_width - 2:
            self.send_rows(frame, line, frame.height - 2)

    def send_rows(self, frame, newest, last):
        # the last row waits for its line to end, so that its command never blocks pixel beats that an earlier row needs
        while frame.rows_sent <= last and min(frame.rows_sent + 2, frame.height - 1) <= newest:
            row = frame.rows_sent
            for view in self.views.values():
                view.row(frame.row_slots(row), frame.stripe_width, row == 0)
            frame.rows_sent += 1

    def end_frame(self, height):
        frame = self.frame
        self.frame = None
        if height != frame.height:
            if self.views:
                raise ModelError("slice views do not cover frames cut short")
            self.next_row += height - frame.height
            frame.height = height
        if height == 0:
            return
        quads = [[self.quad(frame, row, column) for column in range(frame.width)] for row in range(height)]
        segment = self.segments[-1]
        for row, column, sof, eol in beat_order(frame.width, height):
            segment.append((sof, eol, quads[row][column] | quads[row][column + 1] << 40))
        sw = frame.stripe_width
        for stripe, view in self.views.items():
            for row in range(height):
                for i in range(sw):
                    view.quads.append((row == 0 and i == 0, i == sw - 1, quads[row][stripe * sw + i]))

    def emit_received(self):
        # beats that the input so far determines, up to the first that needs a pixel not yet received
        frame = self.frame
        if frame is None:
            return
        segment = self.segments[-1]
        for row, column, sof, eol in beat_order(frame.width, frame.height):
            if not frame.window_received(row, column + 1):
                break
            data = self.quad(frame, row, column) | self.quad(frame, row, column + 1) << 40
            segment.append((sof, eol, data))

    def quad(self, frame, row, column):
        return window_quad(frame.window(row, column), frame.thresholds, self.filters)


# case files

def top_input_word(item):
    if item[0] == "beat":
        return item[1] << 20 | item[2]
    return 1 << 22 | item[1] << 16 | item[2]


def write_top_input(path, items):
    with open(path, "w") as out:
        for item in items:
            out.write(f"{top_input_word(item):06x}\n")
        out.write(f"{3 << 22:06x}\n")


def read_top_input(path):
    items = []
    with open(path) as source:
        for text in source:
            word = int(text, 16)
            marker = word >> 22
            if marker == 3:
                return items
            if marker == 0:
                items.append(("beat", (word >> 20) & 3, word & 0xFFFFF))
            elif marker == 1:
                items.append(("event", (word >> 16) & 0xF, word & 0xFFFF))
            else:
                raise ModelError(f"{path}: input word {text.strip()} has marker {marker}")
    raise ModelError(f"{path}: no end word")


def top_output_lines(segments):
    lines = []
    for index, segment in enumerate(segments):
        if index:
            lines.append(f"{1 << 84:022x}")
        for sof, eol, data in segment:
            lines.append(f"{sof << 81 | eol << 80 | data:022x}")
    lines.append(f"{15 << 84:022x}")
    return lines


def write_lines(path, lines):
    with open(path, "w") as out:
        for line in lines:
            out.write(line + "\n")


def error_lines(values):
    return [f"{value:02x}" for value in values]


def slice_input_word(item):
    kind = item[0]
    if kind == "pixel":
        slot, column, wide, data = item[1:]
        return wide << 52 | slot << 49 | column << 40 | data
    if kind == "row":
        slots, count, first = item[1:]
        return 1 << 92 | first << 24 | count << 15 | slots
    if kind == "cfg":
        sel, address, data = item[1:]
        return 2 << 92 | sel << 75 | address << 64 | data
    if kind == "rows_done":
        return 3 << 92 | item[1]
    if kind == "idle":
        return 4 << 92
    if kind == "pixels":
        return 5 << 92 | item[1]
    raise ModelError(f"unknown slice item {kind}")


def slice_input_lines(items):
    for item in items:
        if item[0] in ("rows_done", "pixels") and item[1] > 0xFFFF:
            raise ModelError(f"wait count {item[1]} does not fit 16 bits")
    return [f"{slice_input_word(item):024x}" for item in items] + [f"{15 << 92:024x}"]


def slice_output_lines(quads):
    lines = [f"{sof << 41 | eol << 40 | quad:011x}" for sof, eol, quad in quads]
    return lines + [f"{15 << 40:011x}"]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Vaslui-SCL reference model: top-level case input to expected output")
    parser.add_argument("input", help="NAME.top.in.hex")
    parser.add_argument("--taps", type=int, default=DEFAULT_TAPS)
    parser.add_argument("--out", help="expected output, NAME.top.out.hex format")
    parser.add_argument("--err", help="ERROR_STATUS at each drain point, NAME.top.err.hex format")
    args = parser.parse_args(argv)
    try:
        model = Vaslui(args.taps).run(read_top_input(args.input))
    except ModelError as error:
        print(f"vaslui_model: {error}", file=sys.stderr)
        return 1
    if args.out:
        write_lines(args.out, top_output_lines(model.segments))
    if args.err:
        write_lines(args.err, error_lines(model.drain_errors))
    beats = sum(len(segment) for segment in model.segments)
    print(f"{beats} beats in {len(model.segments)} segments, {len(model.drain_errors)} drain points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
