#!/usr/bin/env python3
import argparse
import sys
from types import SimpleNamespace

import numpy as np

# RASTER AND TILES
WIDTH = 1920
HEIGHT = 1080
TILE = 16
TILE_COLUMNS = 120
TILE_ROWS = 68
TILE_COUNT = TILE_COLUMNS * TILE_ROWS
ENGINES = 4
BANDS = 8
BAND_ROWS = TILE // BANDS

# BINNING LIMITS
TILE_LIMIT = 16
ROW_LIMIT = 512
DESCRIPTORS = 128

# STATUS FLAGS
FRAME_DONE = 1 << 0
TILE_OVERFLOW = 1 << 1
ROW_OVERFLOW = 1 << 2
LAYER_CONFLICT = 1 << 3
PIXEL_DROP = 1 << 4
START_IGNORED = 1 << 5
FLAG_NAMES = [
    (FRAME_DONE, "FRAME_DONE"),
    (TILE_OVERFLOW, "TILE_OVERFLOW"),
    (ROW_OVERFLOW, "ROW_OVERFLOW"),
    (LAYER_CONFLICT, "LAYER_CONFLICT"),
    (PIXEL_DROP, "PIXEL_DROP"),
    (START_IGNORED, "START_IGNORED"),
]

# CONFIGURATION TARGETS AND REGISTERS
TARGET_REGISTER = 0
TARGET_PRIMITIVE = 1
TARGET_GLYPH = 2
REGISTER_BACKGROUND = 1
REGISTER_PRIM_COUNT = 2
REGISTER_IRQ_ENABLE = 4

# PRIMITIVE TYPES
WINDOW = 0
TEXT = 1
METER = 2
BORDER = 3
TYPE_NAMES = {WINDOW: "window", TEXT: "text", METER: "meter", BORDER: "border"}

FNV_OFFSET = 0x811C9DC5
FNV_PRIME = 0x01000193


# BLEND
def blend(a, s, d):
    return (a * s + (255 - a) * d + d) >> 8


def blend_rounded(a, s, d):
    return (a * s + (255 - a) * d + 127) // 255


BLENDS = {"frozen": blend, "rounded": blend_rounded}

# The ECO patch sets this to "rounded". The generated cases, the RTL sweep of
# the blend check and both command lines follow it.
BLEND = "frozen"


def flag_names(status):
    return " ".join(name for bit, name in FLAG_NAMES if status & bit) or "none"


def window_pixels(index, xs, ys):
    red = (3 * xs + 17 * index) % 256
    green = (5 * ys + 29 * index) % 256
    blue = ((xs ^ ys) + 71 * index) % 256
    return (red << 16) | (green << 8) | blue


# CONFIGURATION
class Configuration:
    def __init__(self):
        self.background = 0
        self.prim_count = 0
        self.irq_enable = 1
        self.words = [None] * (DESCRIPTORS * 4)
        self.glyphs = np.full(1024, -1, dtype=np.int64)

    def write(self, beat):
        target = (beat >> 62) & 3
        address = (beat >> 48) & 0x3FF
        data = beat & 0xFFFFFFFF

        if target == TARGET_REGISTER:
            if address == REGISTER_BACKGROUND:
                self.background = data & 0xFFFFFF
            elif address == REGISTER_PRIM_COUNT:
                self.prim_count = min(data & 0xFF, DESCRIPTORS)
            elif address == REGISTER_IRQ_ENABLE:
                self.irq_enable = data & 1
        elif target == TARGET_PRIMITIVE:
            self.words[address & 0x1FF] = data
        elif target == TARGET_GLYPH:
            self.glyphs[address] = data & 0xFF


def read_configuration(beats):
    configuration = Configuration()
    for beat in beats:
        configuration.write(beat)
    return configuration


# DESCRIPTORS
class Primitive:
    def __init__(self, index, words):
        self.index = index
        word0, word1, word2, word3 = words
        self.kind = (word0 >> 28) & 3
        self.tx0 = word0 & 0x7F
        self.tx1 = (word0 >> 7) & 0x7F
        self.ty0 = (word0 >> 14) & 0x7F
        self.ty1 = (word0 >> 21) & 0x7F
        self.layer = 0
        self.alpha = (word1 >> 22) & 0xFF
        self.colour = word3 & 0xFFFFFF

        if self.kind == TEXT:
            self.x0 = word1 & 0x7FF
            self.y0 = (word1 >> 11) & 0x7FF
            self.codes = [(word2 >> (7 * k)) & 0x7F for k in range(4)]
            self.codes.append((word3 >> 24) & 0x7F)
            self.length = min((word2 >> 28) & 7, 5)
            self.x1 = self.x0 + 8 * self.length - 1
            self.y1 = self.y0 + 7
        else:
            self.x0 = word1 & 0x7FF
            self.x1 = (word1 >> 11) & 0x7FF
            self.y0 = word2 & 0x7FF
            self.y1 = (word2 >> 11) & 0x7FF

        if self.kind == WINDOW:
            self.layer = (word2 >> 22) & 0xF
        elif self.kind == METER:
            self.level = (word2 >> 22) & 0x3FF
        elif self.kind == BORDER:
            self.width = ((word2 >> 22) & 0xF) + 1

    def touches(self, column, row):
        return self.tx0 <= column <= self.tx1 and self.ty0 <= row <= self.ty1

    def clip(self, column, row):
        xa = max(self.x0, column * TILE)
        xb = min(self.x1, column * TILE + TILE - 1, WIDTH - 1)
        ya = max(self.y0, row * TILE)
        yb = min(self.y1, row * TILE + TILE - 1, HEIGHT - 1)
        if xa > xb or ya > yb:
            return None
        return xa, xb, ya, yb


def read_primitives(configuration):
    primitives = []
    for index in range(configuration.prim_count):
        words = configuration.words[4 * index:4 * index + 4]
        if None in words:
            raise ValueError(f"descriptor {index} is in use but not fully written")
        primitives.append(Primitive(index, words))
    return primitives


def overlaps(first, second):
    return first[0] <= second[1] and second[0] <= first[1] and first[2] <= second[3] and second[2] <= first[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and inner[1] <= outer[1] and outer[2] <= inner[2] and inner[3] <= outer[3]


# BINNING
def bin_frame(primitives):
    lists = [None] * TILE_COUNT
    status = 0

    for row in range(TILE_ROWS):
        candidates = [p for p in primitives if p.ty0 <= row <= p.ty1]
        row_entries = 0

        for column in range(TILE_COLUMNS):
            touching = [p for p in candidates if p.tx0 <= column <= p.tx1]
            if len(touching) > TILE_LIMIT:
                status |= TILE_OVERFLOW
            kept = touching[:TILE_LIMIT]

            room = max(ROW_LIMIT - row_entries, 0)
            if len(kept) > room:
                status |= ROW_OVERFLOW
                kept = kept[:room]
            row_entries += len(kept)

            lists[row * TILE_COLUMNS + column] = kept

    return lists, status


def find_conflicts(lists):
    for tile, entries in enumerate(lists):
        column = tile % TILE_COLUMNS
        row = tile // TILE_COLUMNS
        windows = [(p, p.clip(column, row)) for p in entries if p.kind == WINDOW]
        windows = [(p, box) for p, box in windows if box]
        for i, (first, first_box) in enumerate(windows):
            for second, second_box in windows[i + 1:]:
                if first.layer == second.layer and overlaps(first_box, second_box):
                    return True
    return False


# FETCH PLAN
def plan_fetches(tile, entries):
    column = tile % TILE_COLUMNS
    row = tile // TILE_COLUMNS
    half = (tile // ENGINES) & 1
    windows = [(p, p.clip(column, row)) for p in entries if p.kind == WINDOW]
    windows = [(p, box) for p, box in windows if box]

    fetched = []
    requests = []
    beats = 0
    pixels = 0

    for window, box in windows:
        hidden = any(other.layer > window.layer and contains(other_box, box) for other, other_box in windows)
        if hidden:
            continue
        fetched.append((window, box))

        xa, xb, ya, yb = box
        pairs = (xb - column * TILE) // 2 - (xa - column * TILE) // 2 + 1
        first_band = (ya - row * TILE) // BAND_ROWS
        last_band = (yb - row * TILE) // BAND_ROWS
        for band in range(first_band, last_band + 1):
            top = max(ya, row * TILE + band * BAND_ROWS)
            bottom = min(yb, row * TILE + band * BAND_ROWS + BAND_ROWS - 1)
            word = window.index | (column << 7) | (row << 14) | (band << 21) | (half << 24) | (window.layer << 25)
            requests.append(word)
            beats += (bottom - top + 1) * pairs
            pixels += (bottom - top + 1) * (xb - xa + 1)

    return fetched, requests, beats, pixels


# OVERLAY COVERAGE
def coverage(primitive, box, glyphs):
    xa, xb, ya, yb = box
    xs = np.arange(xa, xb + 1)[None, :]
    ys = np.arange(ya, yb + 1)[:, None]
    shape = (yb - ya + 1, xb - xa + 1)

    if primitive.kind == METER:
        return np.broadcast_to(ys > primitive.y1 - primitive.level, shape)

    if primitive.kind == BORDER:
        width = primitive.width
        near_x = (xs - primitive.x0 < width) | (primitive.x1 - xs < width)
        near_y = (ys - primitive.y0 < width) | (primitive.y1 - ys < width)
        return near_x | near_y

    offset = xs - primitive.x0
    codes = np.array(primitive.codes)[offset // 8]
    addresses = 8 * codes + (ys - primitive.y0)
    bytes_read = glyphs[addresses]
    if (bytes_read < 0).any():
        missing = sorted(set(addresses[bytes_read < 0].ravel().tolist()))
        raise ValueError(f"text {primitive.index} reads glyph bytes never written: {missing[:8]}")
    return ((bytes_read >> (7 - offset % 8)) & 1).astype(bool)


def draw_overlay(primitive, box, column, row, colour, glyphs, blend_function):
    xa, xb, ya, yb = box
    mask = coverage(primitive, box, glyphs)
    rows = slice(ya - row * TILE, yb - row * TILE + 1)
    columns = slice(xa - column * TILE, xb - column * TILE + 1)
    area = colour[rows, columns]

    for shift in (16, 8, 0):
        source = (primitive.colour >> shift) & 0xFF
        destination = (area >> shift) & 0xFF
        result = blend_function(primitive.alpha, source, destination)
        area[mask] = (area[mask] & ~(0xFF << shift)) | (result[mask] << shift)

    return int(mask.sum())


# TILE COMPOSITION
def compose_tile(tile, fetched, overlays, background, glyphs, blend_function):
    column = tile % TILE_COLUMNS
    row = tile // TILE_COLUMNS
    colour = np.full((TILE, TILE), background, dtype=np.int64)
    written = np.zeros((TILE, TILE), dtype=bool)
    layer = np.zeros((TILE, TILE), dtype=np.int64)
    undecided = np.zeros((TILE, TILE), dtype=bool)

    for window, (xa, xb, ya, yb) in fetched:
        rows = slice(ya - row * TILE, yb - row * TILE + 1)
        columns = slice(xa - column * TILE, xb - column * TILE + 1)
        xs = np.arange(xa, xb + 1)[None, :]
        ys = np.arange(ya, yb + 1)[:, None]
        pixels = np.broadcast_to(window_pixels(window.index, xs, ys), (yb - ya + 1, xb - xa + 1))

        empty = ~written[rows, columns]
        stored_layer = layer[rows, columns]
        wins = empty | (window.layer > stored_layer)
        ties = ~empty & (window.layer == stored_layer)

        colour[rows, columns][wins] = pixels[wins]
        layer[rows, columns][wins] = window.layer
        written[rows, columns] = True
        undecided[rows, columns][wins] = False
        undecided[rows, columns][ties] = True

    # Overlays blend over the running result, so an unwritten pixel takes the background once.
    overlay_pixels = 0
    for primitive in overlays:
        box = primitive.clip(column, row)
        if box:
            overlay_pixels += draw_overlay(primitive, box, column, row, colour, glyphs, blend_function)

    return colour.ravel(), not undecided.any(), overlay_pixels


# FRAME
def run_frame(beats, blend_function=BLENDS[BLEND]):
    configuration = read_configuration(beats)
    primitives = read_primitives(configuration)
    lists, status = bin_frame(primitives)
    if find_conflicts(lists):
        status |= LAYER_CONFLICT

    frame = SimpleNamespace()
    frame.background = configuration.background
    frame.primitives = primitives
    frame.lists = lists
    frame.pixels = np.zeros((TILE_COUNT, TILE * TILE), dtype=np.int64)
    frame.checked = np.zeros(TILE_COUNT, dtype=bool)
    frame.overlay_pixels = np.zeros(TILE_COUNT, dtype=np.int64)
    frame.fetched = []
    frame.requests = []
    frame.beats = 0
    frame.window_pixels = 0

    for tile in range(TILE_COUNT):
        entries = lists[tile]
        fetched, requests, beats, pixels = plan_fetches(tile, entries)
        overlays = [p for p in entries if p.kind != WINDOW]
        colour, checked, overlay_pixels = compose_tile(
            tile, fetched, overlays, configuration.background, configuration.glyphs, blend_function)

        frame.fetched.append([window.index for window, _ in fetched])
        frame.requests.extend(requests)
        frame.beats += beats
        frame.window_pixels += pixels
        frame.pixels[tile] = colour
        frame.checked[tile] = checked
        frame.overlay_pixels[tile] = overlay_pixels

    frame.status = status | FRAME_DONE
    frame.count = 1
    frame.last_word = (frame.count << 8) | frame.status
    frame.signatures = signatures(frame.pixels)
    return frame


# OUTPUT BEATS
def tile_beats(pixels):
    even = pixels[..., 0::2]
    odd = pixels[..., 1::2]
    return (odd << 24) | even


def signatures(pixels):
    beats = tile_beats(pixels)
    low = (beats & 0xFFFFFFFF).astype(np.uint64)
    high = (beats >> 32).astype(np.uint64)
    hash_value = np.full(pixels.shape[0], FNV_OFFSET, dtype=np.uint64)
    for k in range(beats.shape[1]):
        hash_value = ((hash_value ^ low[:, k]) * np.uint64(FNV_PRIME)) & np.uint64(0xFFFFFFFF)
        hash_value = ((hash_value ^ high[:, k]) * np.uint64(FNV_PRIME)) & np.uint64(0xFFFFFFFF)
    return hash_value.astype(np.int64)


def read_hex(path):
    with open(path) as handle:
        return [int(line.split()[0], 16) for line in handle if line.strip() and not line.startswith("//")]


def summary(frame):
    return (f"tiles {TILE_COUNT} checked {int(frame.checked.sum())}, "
            f"fetches {len(frame.requests)}, beats {frame.beats}, pixels {frame.window_pixels}, "
            f"overlay pixels per tile {frame.overlay_pixels.mean():.1f}, "
            f"flags {frame.last_word:04x} {flag_names(frame.status)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="configuration beats, one 64-bit word in hex a line")
    parser.add_argument("--blend", choices=sorted(BLENDS), default=BLEND)
    parser.add_argument("--tile", type=int, action="append", default=[], help="print the beats of this tile")
    parser.add_argument("--requests", action="store_true", help="print every fetch request word")
    arguments = parser.parse_args()

    frame = run_frame(read_hex(arguments.config), BLENDS[arguments.blend])
    print(summary(frame))

    for tile in arguments.tile:
        print(f"tile {tile} column {tile % TILE_COLUMNS} row {tile // TILE_COLUMNS} "
              f"signature {frame.signatures[tile]:08x} checked {int(frame.checked[tile])} "
              f"list {[p.index for p in frame.lists[tile]]} fetched {frame.fetched[tile]}")
        for k, beat in enumerate(tile_beats(frame.pixels[tile])):
            print(f"  {k:3d} {beat:012x}")

    if arguments.requests:
        for word in sorted(frame.requests):
            print(f"{word:08x}")


if __name__ == "__main__":
    sys.exit(main())
