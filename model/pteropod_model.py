import math
import re
from dataclasses import dataclass, field
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "pteropod_pkg.sv"


def package_taps(path=PACKAGE):
    """TAPS as the RTL package sets it, so the model never runs with another window."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise RuntimeError(f"cannot read TAPS from {path}: {error}") from error
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = re.findall(r"\bparameter\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if len(found) != 1:
        raise RuntimeError(f"{path}: expected one 'parameter int TAPS = N;', found {len(found)}")
    taps = int(found[0])
    if not 3 <= taps <= 5:
        raise RuntimeError(f"{path}: TAPS = {taps} is outside 3 to 5")
    return taps


# SIZES
TAPS = package_taps()
CHANNELS = 3
COLUMNS = 512
PHASES = 64
WORD_MAX = 65535
LANE_RATE = 100.02 / 117.5             # aligned samples per core cycle at nominal clocks
TIMEOUT = 0xFFFF                       # closing line of a record closed by the line timeout

# ERROR BITS
ERR_SLIP = 0
ERR_SKEW_OVERFLOW = 3
ERR_SHORT_LINE = 6
ERR_LINE_TIMEOUT = 7
ERR_DELAY_OVERRUN = 8
ERR_LABEL_OVERFLOW = 11
ERR_MERGE_OVERFLOW = 12

MERGE_LOG = 32


def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# CONFIGURATION

@dataclass
class Config:
    enable: int = 0
    line_length: int = 0x400
    line_timeout: int = 0x100
    threshold_high: int = 0
    threshold_low: int = 0
    delay: list = field(default_factory=lambda: [0] * CHANNELS)
    pitch: list = field(default_factory=lambda: [0x4000] * CHANNELS)
    offset: list = field(default_factory=lambda: [0] * CHANNELS)
    coef: list = field(default_factory=lambda: [[0] * PHASES for _ in range(CHANNELS)])
    cal_ratio: list = field(default_factory=lambda: [0] * 16)
    cal_diameter: list = field(default_factory=lambda: [0] * 16)
    cal_slope: list = field(default_factory=lambda: [0] * 15)
    between_lines: dict = field(default_factory=dict)      # aligned line -> DELAY or LINE_LENGTH writes before it
    timeout_before: list = field(default_factory=list)     # aligned lines that start after a line timeout

    def enabled(self):
        return [c for c in range(CHANNELS) if self.enable >> c & 1]

    def taps(self, channel, phase):
        word = self.coef[channel][phase]
        return [signed(word >> (12 * t), 12) for t in range(TAPS)]


def apply_write(config, address, data):
    # full-word writes only, as the case files hold them
    data &= 0xFFFFFFFF
    if address == 0x004:
        config.enable = data & 7
    elif address == 0x010:
        config.line_length = data & 0x7FF
    elif address == 0x014:
        config.line_timeout = data & 0xFFF
    elif address == 0x018:
        config.threshold_high = signed(data, 16)
        config.threshold_low = signed(data >> 16, 16)
    elif 0x030 <= address < 0x060:
        channel, register = divmod(address - 0x030, 0x10)
        if register == 0x0:
            config.delay[channel] = data & 0x1FF
        elif register == 0x4:
            config.pitch[channel] = data & 0xFFFF
        elif register == 0x8:
            config.offset[channel] = data & 0x3FFF
        else:
            raise ValueError(f"no register at {address:#x}")
    elif 0x080 <= address < 0x0C0:
        index = (address - 0x080) // 4
        config.cal_ratio[index] = data & 0xFFF
        config.cal_diameter[index] = data >> 16 & 0xFFF
    elif 0x0C0 <= address < 0x0FC:
        config.cal_slope[(address - 0x0C0) // 4] = signed(data, 16)
    elif 0x400 <= address < 0xA00:
        channel, rest = divmod(address - 0x400, 0x200)
        phase, half = divmod(rest // 4, 2)
        word = config.coef[channel][phase]
        mask = 0xFFFFFFFF << (32 * half)
        config.coef[channel][phase] = (word & ~mask) | (data << (32 * half))
    elif address in (0x00C, 0x01C):
        pass
    else:
        raise ValueError(f"no writable register at {address:#x}")


def config_from_writes(writes):
    config = Config()
    for address, data in writes:
        apply_write(config, address, data)
    return config


def config_writes(config):
    """Register writes in the order the testbench issues them, CTRL last."""
    writes = [(0x014, 0)]
    writes.append((0x010, config.line_length))
    writes.append((0x018, (config.threshold_low & 0xFFFF) << 16 | (config.threshold_high & 0xFFFF)))
    for c in range(CHANNELS):
        base = 0x030 + 0x10 * c
        writes += [(base, config.delay[c]), (base + 4, config.pitch[c]), (base + 8, config.offset[c])]
    for i in range(16):
        writes.append((0x080 + 4 * i, config.cal_diameter[i] << 16 | config.cal_ratio[i]))
    for i in range(15):
        writes.append((0x0C0 + 4 * i, config.cal_slope[i] & 0xFFFF))
    for c in range(CHANNELS):
        for phase in range(PHASES):
            word = config.coef[c][phase]
            address = 0x400 + 0x200 * c + 8 * phase
            writes += [(address, word & 0xFFFFFFFF), (address + 4, word >> 32)]
    writes.append((0x014, config.line_timeout))
    writes.append((0x004, config.enable))
    return writes


SPARE_W = 64 - 12 * TAPS                # coefficient word bits above the last tap


def coefficient_word(taps, spare=0):
    assert len(taps) == TAPS and 0 <= spare < 1 << SPARE_W
    word = 0
    for t, tap in enumerate(taps):
        assert -2048 <= tap <= 2047
        word |= (tap & 0xFFF) << (12 * t)
    return word | (spare << (12 * TAPS))


# LANES AND DESKEW

@dataclass
class AlignedLine:
    samples: list            # per channel, empty for a disabled channel
    end: str                 # full, short or stall
    start: int = 0           # stream position of the first sample

    @property
    def length(self):
        return max(len(s) for s in self.samples)


def lane_streams(lanes, words_per_line, blanking=None, exact=False, lost=None):
    """Lane words as the testbench drives them: every line but the last followed by its blanking.

    Blanking of the testbench's choice is marked with data None, so that a line
    taking it is reported as an ill-formed case. The lanes stop after the last line.
    lost maps a lane to the indices of its file words that a slip drops.
    """
    lost = lost or {}
    streams = []
    for c, words in enumerate(lanes):
        stream = []
        for start in range(0, len(words), words_per_line):
            stream += [(w >> 12 & 1, w & 0xFFF) for index, w in enumerate(words[start:start + words_per_line], start)
                       if index not in lost.get(c, ())]
            if start + words_per_line >= len(words):
                break
            if exact:
                stream += [(0, 0)] * blanking
            else:
                stream += [(0, None)] * (blanking or 1)
        streams.append(stream)
    return streams


BUFFER_DEPTH = 8
POINTER_CROSSING = 2                   # lane edges before a read reaches the lane side


def elastic_losses(bursts):
    """Words that a lane's elastic buffer drops in bursts of lane edges, from a stop with the buffer empty.

    bursts: (edges, core running) in order, and the core empties the buffer between bursts. Edge n writes
    the word that the pin register took on edge n - 1, so offset n - 2 from the word on the pins at the stop.
    A held core reads nothing, and a running core is taken to read each word before the next edge. Returns
    the offsets of the words lost.
    """
    lost = []
    sampled = [0] * POINTER_CROSSING    # read pointer as the lane side took it on each edge
    written = read = edge = 0
    for edges, running in bursts:
        read = written
        for _ in range(edges):
            edge += 1
            seen = sampled[-POINTER_CROSSING]
            sampled.append(read)
            if written - seen >= BUFFER_DEPTH:
                lost.append(edge - 2)
            else:
                written += 1
            if running:
                read = written
    return lost


def deskew(streams, enable, line_length):
    """line_length: LINE_LENGTH, or a list of it per aligned line whose last entry holds for the lines after it.

    A line takes at least one sample, so LINE_LENGTH 0 acts as 1.
    """
    enabled = [c for c in range(CHANNELS) if enable >> c & 1]
    lengths = line_length if isinstance(line_length, list) else [line_length]
    lines = []
    if not enabled:
        return lines
    position = [0] * CHANNELS
    stream_position = 0
    while True:
        # hunting
        for c in enabled:
            while position[c] < len(streams[c]) and not streams[c][position[c]][0]:
                position[c] += 1
        if any(position[c] >= len(streams[c]) for c in enabled):
            break

        # in a line
        samples = [[] for _ in range(CHANNELS)]
        length = max(lengths[min(len(lines), len(lengths) - 1)], 1)
        count = 0
        end = "full"
        while True:
            if count == length:
                break
            if any(position[c] + count >= len(streams[c]) for c in enabled):
                end = "stall"
                break
            if count > 0 and any(streams[c][position[c] + count][0] for c in enabled):
                end = "short"
                break
            for c in enabled:
                data = streams[c][position[c] + count][1]
                if data is None:
                    raise ValueError("an aligned line reaches into blanking of the testbench's choice")
                samples[c].append(data)
            count += 1
        for c in enabled:
            position[c] += count
        lines.append(AlignedLine(samples, end, stream_position))
        stream_position += count
        if end == "stall":
            break
    return lines


# DELAY LINE

def delayed_lines(lines, channel, delay):
    """Per line, the samples x[j] and invalid bits the resampler sees.

    delay is the channel's delay, or a list of the delay active at each line.
    """
    stream = [s for line in lines for s in line.samples[channel]]
    delays = delay if isinstance(delay, list) else [delay] * len(lines)
    result = []
    for line, line_delay in zip(lines, delays):
        values, invalid = [], []
        for j in range(line.length):
            position = line.start - line_delay + j
            if position < 0:
                values.append(0)
                invalid.append(True)
            else:
                values.append(stream[position])
                invalid.append(False)
        result.append((values, invalid))
    return result


# RESAMPLER

def position(k, pitch, offset):
    return offset + k * pitch


def index_and_phase(k, pitch, offset):
    p = position(k, pitch, offset)
    return p >> 14, (p >> 8) & 63


def channel_pixels(length, pitch, offset):
    count = 0
    while count < COLUMNS and index_and_phase(count, pitch, offset)[0] + TAPS - 1 < length:
        count += 1
    return count


def line_pixels(length, config):
    enabled = config.enabled()
    if not enabled:
        return 0
    return min(channel_pixels(length, config.pitch[c], config.offset[c]) for c in enabled)


def resample(values, invalid, k, taps_of_phase, pitch, offset):
    i, phase = index_and_phase(k, pitch, offset)
    taps = taps_of_phase(phase)
    acc = sum(taps[t] * values[i + t] for t in range(TAPS))
    return sat16((acc + 512) >> 10), any(invalid[i:i + TAPS])


# NORMALIZER

class Normalizer:
    def __init__(self):
        self.mean = 0
        self.dev = 0
        self.recip_next = 0
        self.recip = 0

    def line(self, ys):
        out = []
        total = 0
        dev_sum = 0
        for y in ys:
            out.append(sat16((y - self.mean) * self.recip >> 14))
            total += y
            dev_sum += abs(y - self.mean)
        if len(ys) == COLUMNS:
            self.recip = self.recip_next
            self.mean = total >> 9
            self.dev = min(dev_sum >> 9, (1 << 17) - 1)
            self.recip_next = (1 << 20) // max(self.dev, 1)
        return out


# FUSION

def fuse(normalized, invalid, high, low):
    """normalized and invalid per pixel: tuples over channels (0 and False when disabled)."""
    scores, foreground, scatter = [], [], []
    previous = False
    for n, bad in zip(normalized, invalid):
        score = sat16(sum(n))
        fg = not bad and (score >= high or (previous and score >= low))
        scores.append(score)
        foreground.append(fg)
        scatter.append(tuple(min(max(v >> 6, 0), 255) for v in n))
        previous = fg
    return scores, foreground, scatter


# LABELER (ground truth by flood fill, not the hardware's union-find)

@dataclass
class Particle:
    pixels: list
    area: int
    col_min: int
    col_max: int
    sums: tuple
    saturated: bool
    closing: int             # line index, TIMEOUT, or None while still open
    last: tuple              # (line, column) of the last pixel in raster order


def find_particles(events):
    """events: ("line", index, fg, scatter) in line order, or ("timeout",).

    A line of K pixels gives fg and scatter of length K, so columns K to 511 are
    background for the line and as the neighbour of the next one.
    """
    particles = []
    segment = []
    for event in events + [("end",)]:
        if event[0] == "line":
            segment.append(event)
            continue
        particles += _segment_particles(segment, timed_out=event[0] == "timeout")
        segment = []
    return particles


def _segment_particles(segment, timed_out):
    lines = {index: (fg, scatter) for _, index, fg, scatter in segment}
    indices = [index for _, index, _, _ in segment]
    for a, b in zip(indices, indices[1:]):
        assert b == a + 1
    seen = set()
    particles = []
    for index in indices:
        fg, _ = lines[index]
        for column, on in enumerate(fg):
            if not on or (index, column) in seen:
                continue
            stack = [(index, column)]
            seen.add((index, column))
            pixels = []
            while stack:
                line, col = stack.pop()
                pixels.append((line, col))
                for dl in (-1, 0, 1):
                    neighbour = lines.get(line + dl)
                    if neighbour is None:
                        continue
                    for dc in (-1, 0, 1):
                        c = col + dc
                        if 0 <= c < len(neighbour[0]) and neighbour[0][c] and (line + dl, c) not in seen:
                            seen.add((line + dl, c))
                            stack.append((line + dl, c))
            particles.append(_particle(sorted(pixels), lines, indices, timed_out))
    return particles


def _particle(pixels, lines, indices, timed_out):
    count = len(pixels)
    totals = [0, 0, 0]
    for line, col in pixels:
        for c in range(CHANNELS):
            totals[c] += lines[line][1][col][c]
    last = pixels[-1]
    if last[0] + 1 in lines:
        closing = last[0] + 1
    elif timed_out:
        closing = TIMEOUT
    else:
        closing = None
    return Particle(
        pixels=pixels,
        area=min(count, WORD_MAX),
        col_min=min(col for _, col in pixels),
        col_max=max(col for _, col in pixels),
        sums=tuple(min(t, WORD_MAX) for t in totals),
        saturated=count >= WORD_MAX or any(t >= WORD_MAX for t in totals),
        closing=closing,
        last=last,
    )


def runs(fg):
    result = []
    start = None
    for col, on in enumerate(list(fg) + [False]):
        if on and start is None:
            start = col
        elif not on and start is not None:
            result.append((start, col - 1))
            start = None
    return result


def merge_log(rows):
    """Merge pairs per line of one particle image (lines up to a timeout), by the labeler's rule.

    Roots are those of the start of each line, and a line's logged pairs are
    joined before the next one. A count above MERGE_LOG means an overflow, and
    only the first MERGE_LOG pairs are joined.
    """
    parent = {}

    def find(label):
        while parent[label] != label:
            label = parent[label]
        return label

    counts = []
    above = []                          # (start, end, label) of the previous line
    for fg in rows:
        roots = [find(label) for _, _, label in above]
        pairs = []
        last = None
        below = []
        for start, end in runs(fg):
            touched = [(first, root) for (first, last_column, _), root in zip(above, roots)
                       if last_column >= start - 1 and first <= end + 1]
            if touched and touched[0][0] <= start + 1:
                label = touched[0][1]
            else:
                label = len(parent)
                parent[label] = label
            for first, root in touched:
                if first > start and root != label:
                    pair = (label, root)
                    if pair != last:
                        pairs.append(pair)
                    last = pair
            below.append((start, end, label))
        for first, second in pairs[:MERGE_LOG]:
            a, b = find(first), find(second)
            if a != b:
                parent[max(a, b)] = min(a, b)
        counts.append(len(pairs))
        above = below
    return counts


def merge_pairs(previous, current):
    """Pairs that a line logs under a line whose runs are all separate particles."""
    if previous is None:
        return merge_log([current])[0]
    return merge_log([previous, current])[1]


# SIZER

def scatter_ratio(s0, s1, s2):
    if s0 == 0:
        return 4095
    return min(4095, (s1 + s2) * 256 // s0)


def diameter(ratio, config):
    points = config.cal_ratio
    if ratio < points[0]:
        return config.cal_diameter[0]
    i = max(j for j in range(16) if points[j] <= ratio)
    i = min(i, 14)
    value = config.cal_diameter[i] + (ratio - points[i]) * config.cal_slope[i] // 256
    return max(0, min(4095, value))


def record_word(particle, config):
    ratio = scatter_ratio(*particle.sums)
    return (diameter(ratio, config) << 52 | ratio << 40 | particle.area << 24
            | particle.col_max << 15 | particle.col_min << 6 | int(particle.saturated) << 5)


# TOP

@dataclass
class Pixel:
    line: int
    column: int
    score: int
    need: int
    fg: bool
    scatter: tuple
    invalid: bool


@dataclass
class Result:
    lines: list
    pixels: list
    particles: list
    records: list            # (record word, closing line, last line, last column)
    flags: int
    pixel_counts: list
    merges: list             # merge pairs per line, logged up to MERGE_LOG
    open_particles: list


def line_delays(config, count):
    """Per aligned line, the delay of each channel.

    Writes in config.between_lines land after the line before has started and before
    their line starts, so that line and the ones after it take the new delays. Besides
    DELAY they may write LINE_LENGTH, which line_lengths follows.
    """
    delays = []
    current = list(config.delay)
    for index in range(count):
        for address, data in config.between_lines.get(index, []):
            if address == 0x010:
                continue
            channel, register = divmod(address - 0x030, 0x10)
            if not (0 <= channel < CHANNELS and register == 0):
                raise ValueError(f"a write between lines to {address:#x} is not a DELAY or LINE_LENGTH register")
            current[channel] = data & 0x1FF
        delays.append(list(current))
    return delays


def line_lengths(config):
    """LINE_LENGTH per aligned line up to the last write between lines, which holds for the lines after it."""
    lengths = []
    current = config.line_length
    for index in range(max(config.between_lines, default=0) + 1):
        for address, data in config.between_lines.get(index, []):
            if address == 0x010:
                current = data & 0x7FF
        lengths.append(current)
    return lengths


def run(config, lanes, words_per_line, blanking=None, exact=False, lost=None):
    streams = lane_streams(lanes, words_per_line, blanking, exact, lost)
    lines = deskew(streams, config.enable, line_lengths(config))
    enabled = config.enabled()
    delays = line_delays(config, len(lines))
    flags = 0

    # deskew flags
    if any(line.end == "short" for line in lines):
        flags |= 1 << ERR_SHORT_LINE
    # revision 2: a timeout sets its flag only while an active enable is nonzero; the run's enables are written
    # before it starts and are copied at once, since no line is then in progress
    if config.line_timeout and config.enable:
        flags |= 1 << ERR_LINE_TIMEOUT

    # delay line overrun rule
    if enabled:
        pitch_max = max(config.pitch[c] for c in enabled)
        for line, delay in zip(lines, delays):
            for c in enabled:
                lag = line.length * (1 - config.pitch[c] / pitch_max)
                if delay[c] + lag > 511:
                    flags |= 1 << (ERR_DELAY_OVERRUN + c)

    # channels
    views = {c: delayed_lines(lines, c, [delay[c] for delay in delays]) for c in enabled}
    normalizers = [Normalizer() for _ in range(CHANNELS)]
    pixels, events, counts = [], [], []
    if config.timeout_before and not config.line_timeout:
        raise ValueError("lanes pause for a line timeout, but the timeout is off")
    for index, line in enumerate(lines):
        if index in config.timeout_before:
            events.append(("timeout",))
        count = line_pixels(line.length, config)
        counts.append(count)
        ys = {c: [] for c in enabled}
        bad = {c: [] for c in enabled}
        needs = []
        for k in range(count):
            need = 0
            for c in enabled:
                values, invalid = views[c][index]
                y, inv = resample(values, invalid, k, lambda ph, c=c: config.taps(c, ph),
                                  config.pitch[c], config.offset[c])
                ys[c].append(y)
                bad[c].append(inv)
                need = max(need, index_and_phase(k, config.pitch[c], config.offset[c])[0] + TAPS - 1)
            needs.append(need)
        normalized = {c: normalizers[c].line(ys[c]) for c in enabled}
        per_pixel = [tuple(normalized[c][k] if c in normalized else 0 for c in range(CHANNELS))
                     for k in range(count)]
        invalid = [any(bad[c][k] for c in enabled) for k in range(count)]
        scores, fg, scatter = fuse(per_pixel, invalid, config.threshold_high, config.threshold_low)
        for k in range(count):
            pixels.append(Pixel(index, k, scores[k], needs[k], fg[k], scatter[k], invalid[k]))
        events.append(("line", index, fg, scatter))
    if config.line_timeout:
        events.append(("timeout",))

    # labeler and sizer
    particles = find_particles(events)

    # a line cut off by the lanes stopping ends only at the timeout, and never without one
    if lines and lines[-1].end == "stall":
        for particle in particles:
            if particle.closing == len(lines) - 1:
                particle.closing = TIMEOUT if config.line_timeout else None

    # a timeout between lines sends its closures before those of the next scan
    closed = [p for p in particles if p.closing is not None]
    closed.sort(key=lambda p: (p.closing if p.closing != TIMEOUT else p.last[0] + 0.5, p.col_min, p.last))
    records = [(record_word(p, config), p.closing, p.last[0], p.last[1]) for p in closed]

    merges = []
    segment = []
    for event in events + [("timeout",)]:
        if event[0] == "timeout":
            merges += merge_log(segment)
            segment = []
        else:
            segment.append(event[2])
    if any(m > MERGE_LOG for m in merges):
        flags |= 1 << ERR_MERGE_OVERFLOW

    return Result(lines, pixels, particles, records, flags, counts, merges,
                  [p for p in particles if p.closing is None])


# RECORD ORDER
JOIN_WAIT = 5                          # line ends that a group of closures waits in the labeler before it joins the next


def joined_through(held_through):
    """Last line end whose records may leave among those of later line ends, or 0.

    Records leave in the order of the line ends at which their particles close, and those of one line end in any
    order. A group still in the blob table JOIN_WAIT line ends after it closed joins the group of the next line
    end, and the joined group leaves in any order. With every closure held from the first one through line end
    held_through, the groups of line ends up to held_through - JOIN_WAIT + 1 become one.
    """
    return held_through - JOIN_WAIT + 1 if held_through >= JOIN_WAIT else 0


def line_gap(merges, rate=LANE_RATE):
    """Blanking in lane samples that most cases leave after a line with the given merges.

    The labeler needs none of it. The margin keeps the cases' pixel latency checks away from the line ends.
    """
    return max(84, math.ceil((2 + 24 * merges) * rate))
