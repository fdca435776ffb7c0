"""Reference model of Verdite-CSC: arithmetic, judging, verdicts, registers and link packets."""

import numpy as np

CHANNELS = 3
BLOCK_WIDTH = 128
BLOCK_LINES = 64
MAX_COLUMNS = 15
MAX_LINES = 1088
T1 = 106
T3 = 618
ABORT_WORD = 0xF0000000

# SCENE

def scene_pixel(content, x, y, seed):
    """RGB of pixel (x, y) of scene frame `content`; the testbench uses the same formula."""
    u = x + 5 * content + (seed & 63)
    v = y + 3 * content + ((seed >> 6) & 63)
    k = (53 * content) % 97
    r = ((3 * u + ((u * v) >> 6) + 7 * seed) & 127) + k
    g = ((5 * (u ^ (2 * v)) + 17 * (v >> 2)) & 127) + k
    b = ((((u * u + v * v) >> 4) + seed) & 127) + k
    return r, g, b


def scene_frame(content, seed, width, lines):
    y, x = np.mgrid[0:lines, 0:width].astype(np.int64)
    return scene_pixel(content, x, y, seed)

# FRONT END

def luma(r, g, b):
    return (54 * r + 183 * g + 19 * b + 128) >> 8


def gradient(y_image):
    """Gx and Gy of every pixel of a frame of lumas (lines x width)."""
    image = np.asarray(y_image, dtype=np.int64)
    gx = np.zeros_like(image)
    gy = np.zeros_like(image)
    here = image[1:, 1:]
    left = image[1:, :-1]
    up = image[:-1, 1:]
    up_left = image[:-1, :-1]
    gx[1:, 1:] = here - left + up - up_left
    gy[1:, 1:] = here + left - up - up_left
    return gx, gy


def isqrt_array(value):
    value = np.asarray(value, dtype=np.int64)
    root = np.floor(np.sqrt(value.astype(np.float64))).astype(np.int64)
    root = np.where(root * root > value, root - 1, root)
    root = np.where((root + 1) * (root + 1) <= value, root + 1, root)
    return root


def magnitude(gx, gy):
    gx = np.asarray(gx, dtype=np.int64)
    gy = np.asarray(gy, dtype=np.int64)
    return isqrt_array(gx * gx + gy * gy)


def orientation_bin(gx, gy):
    gx = np.asarray(gx, dtype=np.int64)
    gy = np.asarray(gy, dtype=np.int64)
    ax = np.abs(gx)
    ay = np.abs(gy)
    sector = np.where(256 * ay < T1 * ax, 0,
                      np.where(ay < ax, 1,
                               np.where(256 * ay < T3 * ax, 2, 3)))
    sector = np.where((ax == 0) & (ay == 0), 0, sector)
    mirrored = (gx != 0) & (gy != 0) & ((gx < 0) != (gy < 0))
    return np.where(mirrored, 7 - sector, sector)

# BLOCK SUMS AND SIGNATURES

def block_sums(y_image, edge_threshold, columns, rows):
    """Word 0 to 8 contents of every block (row, column) as a dict of tuples."""
    gx, gy = gradient(y_image)
    mag = magnitude(gx, gy)
    bins = orientation_bin(gx, gy)
    edge = mag >= edge_threshold
    sums = {}
    lines = y_image.shape[0]
    for row in range(rows):
        top = row * BLOCK_LINES
        bottom = min(top + BLOCK_LINES, lines)
        for column in range(columns):
            left = column * BLOCK_WIDTH
            right = left + BLOCK_WIDTH
            window = (slice(top, bottom), slice(left, right))
            luma_sum = int(y_image[window].sum())
            segment_edges = edge[window].sum(axis=1)
            edge_count = min(int(segment_edges.sum()), 2047)
            bin_sums = [int(mag[window][bins[window] == k].sum()) for k in range(8)]
            sums[(row, column)] = (luma_sum, edge_count, bin_sums, bottom - top)
    return sums


def signature(luma_sum, edge_count, bin_sums, lines):
    pixels = BLOCK_WIDTH * lines
    total = sum(bin_sums)
    mean = (luma_sum + pixels // 2) // pixels
    if total == 0:
        fields = [0] * 8
    else:
        fields = [(62 * value + total) // (2 * total) for value in bin_sums]
    edges = min(edge_count, 255)
    energy = min(255, (total + pixels // 2) // pixels)
    word = mean << 56
    for k, value in enumerate(fields):
        word |= value << (51 - 5 * k)
    word |= edges << 8
    word |= energy
    return word


def signature_fields(word):
    return ([(word >> 56) & 255] + [(word >> (51 - 5 * k)) & 31 for k in range(8)]
            + [(word >> 8) & 255, word & 255])


def distance(first, second):
    return sum(abs(a - b) for a, b in zip(signature_fields(first), signature_fields(second)))


def checksum_term(word):
    return ((word >> 32) ^ word) & 0xFFFFFFFF


def block_index(row, column):
    return 15 * row + column


def frame_signatures(content, seed, width, lines, edge_threshold, rows=None):
    """Signatures by block index of a frame of the test scene; `rows` limits to whole rows."""
    columns = width // BLOCK_WIDTH
    all_rows = (lines + BLOCK_LINES - 1) // BLOCK_LINES
    rows = all_rows if rows is None else rows
    r, g, b = scene_frame(content, seed, width, lines)
    y_image = luma(r, g, b)
    sums = block_sums(y_image, edge_threshold, columns, rows)
    return {block_index(row, column): signature(*value) for (row, column), value in sums.items()}

# SCORING

def score_frame(display, cameras, mask, block_threshold):
    """Blocks scored, checksum and per-delay (score, mismatches) of a display frame.

    `cameras[d - 1]` holds the signatures of candidate d, or None when it is not valid."""
    scored = [b for b in sorted(display) if not (mask >> b) & 1]
    checksum = 0
    for b in scored:
        checksum = (checksum + checksum_term(display[b])) & 0xFFFFFFFF
    results = []
    for camera in cameras:
        if camera is None:
            results.append(None)
            continue
        score = 0
        mismatched = 0
        for b in scored:
            d = distance(display[b], camera[b])
            score += d
            mismatched += d > block_threshold
        results.append((score, mismatched))
    return len(scored), checksum, results

# VERDICTS

FLAG_NO_MATCH = 1 << 0
FLAG_FROZEN = 1 << 1
FLAG_OVER_DELAY = 1 << 2
FLAG_STALLED = 1 << 3
FLAG_GEOMETRY = 1 << 4
FLAG_LATE = 1 << 5
FLAG_TRUNCATED = 1 << 6
FLAG_INCOMPLETE = 1 << 7
FLAG_NO_HISTORY = 1 << 8
FLAG_WATCHDOG = 1 << 9
ALARM_FLAGS = 0x17F


class ChannelJudge:
    """Verdict state of one channel between its verdicts."""

    def __init__(self):
        self.previous_complete = False
        self.previous_checksum = None
        self.frozen = False
        self.incomplete_run = 0

    def judge(self, results, checksum, settings, stalled=False, geometry=False,
              late=False, truncated=False):
        """Flags, delay, score and mismatches from per-delay results (None where invalid)."""
        valid = [r is not None for r in results]
        delay = 0
        score = 0
        mismatched = 0
        for d, result in enumerate(results, start=1):
            if result is not None and (delay == 0 or result[0] < score):
                delay, score, mismatched = d, result[0], result[1]
        all_valid = all(valid)
        incomplete = not (all_valid and self.previous_complete)
        self.previous_complete = all_valid

        if checksum != self.previous_checksum:
            self.frozen = False
        elif score > settings["FROZEN_MARGIN"]:
            self.frozen = True
        self.previous_checksum = checksum

        self.incomplete_run = self.incomplete_run + 1 if incomplete else 0
        flags = 0
        if not incomplete:
            flags |= FLAG_NO_MATCH if mismatched > settings["MATCH_LIMIT"] else 0
            flags |= FLAG_OVER_DELAY if delay > settings["MAX_DELAY"] else 0
            flags |= FLAG_FROZEN if self.frozen else 0
        flags |= FLAG_STALLED if stalled else 0
        flags |= FLAG_GEOMETRY if geometry else 0
        flags |= FLAG_LATE if late else 0
        flags |= FLAG_TRUNCATED if truncated else 0
        flags |= FLAG_INCOMPLETE if incomplete else 0
        flags |= FLAG_NO_HISTORY if self.incomplete_run > settings["WARMUP_LIMIT"] else 0
        valid_bits = sum(1 << (d - 1) for d in range(1, 6) if valid[d - 1])
        return flags, valid_bits, delay, score, mismatched


def verdict_words(channel, frame_number, flags, dropped, valid_bits, delay, blocks,
                  mismatched, score, checksum):
    return [
        (0x8 << 28) | (channel << 26) | ((frame_number & 1023) << 16) | (flags & 0xFFFF),
        (min(dropped, 255) << 24) | (valid_bits << 19) | (delay << 16)
        | ((blocks & 255) << 8) | (mismatched & 255),
        score & 0xFFFFF,
        checksum & 0xFFFFFFFF,
    ]


def decode_verdict(words):
    w0, w1, w2, w3 = words
    return {
        "type": w0 >> 28, "channel": (w0 >> 26) & 3, "frame": (w0 >> 16) & 1023,
        "flags": w0 & 0xFFFF, "dropped": w1 >> 24, "valid": (w1 >> 19) & 31,
        "delay": (w1 >> 16) & 7, "blocks": (w1 >> 8) & 255, "mismatched": w1 & 255,
        "score": w2 & 0xFFFFF, "checksum": w3,
    }


def watchdog_words(channel, frame_number, dropped=0):
    return verdict_words(channel, frame_number, FLAG_STALLED | FLAG_WATCHDOG, dropped,
                         0, 0, 0, 0, 0, 0)

# REGISTERS

REGISTERS = {
    # address: name, writable, width mask, reset value
    0x0: ("ID", False, 0xFFFFFFFF, None),
    0x1: ("CHANNEL_ENABLE", True, None, None),
    0x2: ("EDGE_THRESHOLD", True, 0x3FF, 64),
    0x3: ("BLOCK_THRESHOLD", True, 0x3FF, 64),
    0x4: ("MATCH_LIMIT", True, 0xFF, 16),
    0x5: ("MAX_DELAY", True, 0x7, 3),
    0x6: ("FROZEN_MARGIN", True, 0xFFFFF, 256),
    0x7: ("GUARD_LINES", True, 0xF, 1),
    0x8: ("WATCHDOG_CYCLES", True, 0xFFFFFF, 2250000),
    0x9: ("WARMUP_LIMIT", True, 0xFF, 12),
    0xA: ("ALARM_STATUS", False, None, 0),
}


class RegisterFile:
    def __init__(self, channels=CHANNELS):
        self.channels = channels
        self.reset()

    def reset(self):
        self.values = {}
        for address, (name, _, _, value) in REGISTERS.items():
            self.values[name] = value
        self.values["ID"] = 0x43534310 + self.channels
        self.values["CHANNEL_ENABLE"] = (1 << self.channels) - 1
        self.masks = [0] * self.channels

    def width(self, address):
        name, _, mask, _ = REGISTERS[address]
        if mask is None:
            mask = (1 << self.channels) - 1
        return mask

    def read(self, address, alarm_status=0):
        name = REGISTERS[address][0]
        if name == "ALARM_STATUS":
            return alarm_status & self.width(address)
        return self.values[name]

    def write(self, address, data):
        name = REGISTERS[address][0]
        self.values[name] = data & self.width(address)

    def settings(self):
        return dict(self.values)

    def guard_lines(self):
        return max(1, self.values["GUARD_LINES"])

# LINK PACKETS

ERROR_TYPE = 1
ERROR_LENGTH = 2
ERROR_ADDRESS = 3
ERROR_CHANNEL = 4

PACKET_WORDS = {0x1: 2, 0x2: 1, 0x3: 9}


def register_write_packet(address, data):
    return [(0x1 << 28) | (address & 0xFFFF), data & 0xFFFFFFFF]


def register_read_packet(address):
    return [(0x2 << 28) | (address & 0xFFFF)]


def mask_write_packet(channel, mask):
    words = [(0x3 << 28) | ((channel & 3) << 16)]
    for k in range(8):
        words.append((mask >> (32 * k)) & 0xFFFFFFFF)
    return words


def error_packet(code, header):
    return [(0xE << 28) | ((code & 255) << 16) | (header & 0xFFFF)]


def read_response_packet(address, data):
    return [(0x9 << 28) | (address & 0xFFFF), data & 0xFFFFFFFF]


def decode_inbound(words, registers, alarm_status=0):
    """Act on one inbound packet (words up to its last); returns the response packet or []."""
    header = words[0]
    kind = header >> 28
    if kind not in PACKET_WORDS:
        return error_packet(ERROR_TYPE, header)
    if len(words) != PACKET_WORDS[kind]:
        return error_packet(ERROR_LENGTH, header)
    if kind == 0x3:
        channel = (header >> 16) & 3
        if channel >= registers.channels:
            return error_packet(ERROR_CHANNEL, header)
        mask = 0
        for k, word in enumerate(words[1:]):
            mask |= word << (32 * k)
        registers.masks[channel] = mask & ((1 << 255) - 1)
        return []
    address = header & 0xFFFF
    if address not in REGISTERS:
        return error_packet(ERROR_ADDRESS, header)
    if kind == 0x1:
        if not REGISTERS[address][1]:
            return error_packet(ERROR_ADDRESS, header)
        registers.write(address, words[1])
        return []
    return read_response_packet(address, registers.read(address, alarm_status))


def split_outbound(words):
    """Group a stream of (data, last) outbound words into packets."""
    packets = []
    current = []
    for data, last in words:
        current.append(data)
        if last:
            packets.append(current)
            current = []
    return packets, current
