# Cluster encoder

from fractions import Fraction

from dequant import corner_value

FORMAT_CODE = 0b101
MAX_VERTICES = 64
MAX_TRIANGLES = 64
MAX_STREAM_BEATS = 32
GROUP_SIZE = 8
MIN_WIDTH = 4
MAX_WIDTH = 16


def delta_width(delta):
    """Smallest legal width for a signed delta, or None when 16 bits are too few."""
    for width in range(MIN_WIDTH, MAX_WIDTH + 1):
        if -(1 << (width - 1)) <= delta < (1 << (width - 1)):
            return width
    return None


class Group:
    """One group as stored: a raw anchor and, for each later vertex, references and deltas."""

    def __init__(self, anchor, records, widths):
        self.anchor = tuple(anchor)
        self.records = [(a, b, c, tuple(deltas)) for a, b, c, deltas in records]
        self.widths = tuple(widths)

    @property
    def vertex_count(self):
        return 1 + len(self.records)


def choose_group(values):
    """Pick references and widths for up to eight quantized vertices of one group."""
    values = [tuple(v) for v in values]
    choices = []
    for i in range(1, len(values)):
        best = None

        # try every prediction a + b - c over the earlier vertices
        for a in range(i - 1, -1, -1):
            for b in range(a, -1, -1):
                for c in range(i - 1, -1, -1):
                    deltas = tuple(values[i][axis] - (values[a][axis] + values[b][axis] - values[c][axis])
                                   for axis in range(3))
                    widths = [delta_width(d) for d in deltas]
                    if None in widths:
                        continue
                    cost = (sum(widths), max(widths))
                    if best is None or cost < best[0]:
                        best = (cost, (a, b, c, deltas), widths)
        if best is None:
            raise ValueError("vertex %d of the group is beyond 16-bit deltas of every prediction" % i)
        choices.append(best)

    widths = [MIN_WIDTH] * 3
    for _, _, needed in choices:
        widths = [max(w, n) for w, n in zip(widths, needed)]
    return Group(values[0], [record for _, record, _ in choices], widths)


def pack_groups(groups):
    """Concatenate the groups into a stream; returns (stream as an integer, offsets, length in bits)."""
    stream = 0
    position = 0
    offsets = []

    def put(value, width):
        nonlocal stream, position
        stream |= (value & ((1 << width) - 1)) << position
        position += width

    for group in groups:
        offsets.append(position)
        for axis in range(3):
            put(group.anchor[axis], 16)
        for a, b, c, deltas in group.records:
            put(a, 3)
            put(b, 3)
            put(c, 3)
            for axis in range(3):
                put(deltas[axis], group.widths[axis])
    return stream, offsets, position


def round_half_even(value):
    whole = value.numerator // value.denominator
    rest = value - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    return whole


def quantize_positions(positions, corner_bits, step):
    """Quantize exact positions (numbers or Fractions) against a corner and a step."""
    quantized = []
    for position in positions:
        vertex = []
        for axis in range(3):
            value = (Fraction(position[axis]) - corner_value(corner_bits[axis])) / Fraction(2) ** step
            vertex.append(min(max(round_half_even(value), 0), 0xFFFF))
        quantized.append(tuple(vertex))
    return quantized


class Cluster:
    def __init__(self, slot, corner, step, triangles, vertices=None, groups=None, vertex_count=None,
                 stream_beats=None, format_code=FORMAT_CODE, junk=None):
        self.slot = slot
        self.corner = tuple(corner)
        self.step = step
        self.triangles = [tuple(t) for t in triangles]
        if groups is None:
            groups = [choose_group(vertices[g:g + GROUP_SIZE]) for g in range(0, len(vertices), GROUP_SIZE)]
        self.groups = groups
        self.vertex_count = vertex_count or sum(g.vertex_count for g in groups)
        self.stream_beats = stream_beats
        self.format_code = format_code
        self.junk = junk
        if not 1 <= self.vertex_count <= MAX_VERTICES or not 1 <= len(self.triangles) <= MAX_TRIANGLES:
            raise ValueError("counts out of range")
        if any(g.vertex_count != GROUP_SIZE for g in groups[:-1]) or len(groups) != -(-self.vertex_count // 8):
            raise ValueError("groups do not match the vertex count")

        # fields that malformed packets override
        self.stream, self.offsets, self.stream_bits = pack_groups(groups)
        self.widths = [g.widths for g in groups]
        if self.stream_bits > 128 * MAX_STREAM_BEATS:
            raise ValueError("stream of %d bits is longer than 32 beats" % self.stream_bits)
        if self.stream_beats is None:
            self.stream_beats = max(1, -(-self.stream_bits // 128))

    def header(self):
        return (self.format_code
                | self.slot << 3
                | (self.vertex_count - 1) << 7
                | (len(self.triangles) - 1) << 13
                | ((self.stream_beats - 1) & 0x1F) << 19
                | (self.step & 0xFF) << 24
                | self.corner[0] << 32
                | self.corner[1] << 64
                | self.corner[2] << 96)

    def directory(self):
        rows = []
        for row in range(16):
            data = 0
            for k in range(4):
                index = 4 * row + k
                if index < len(self.triangles):
                    v0, v1, v2 = self.triangles[index]
                elif self.junk:
                    v0, v1, v2 = (self.junk.randrange(64) for _ in range(3))
                else:
                    v0 = v1 = v2 = 0
                data |= (v2 << 12 | v1 << 6 | v0) << (18 * k)
            if row < len(self.groups):
                wx, wy, wz = self.widths[row]
                data |= self.offsets[row] << 72 | wx << 84 | wy << 89 | wz << 94
                if self.junk:
                    data |= self.junk.getrandbits(29) << 99
            elif self.junk:
                data |= self.junk.getrandbits(56) << 72
            rows.append(data)
        return rows

    def stream_words(self):
        stream = self.stream
        if self.junk:
            spare = 128 * self.stream_beats - self.stream_bits
            if spare > 0:
                stream |= self.junk.getrandbits(spare) << self.stream_bits
        return stream

    def beats(self):
        stream = self.stream_words()
        stream_beats = [(stream >> (128 * k)) & ((1 << 128) - 1) for k in range(self.stream_beats)]
        return [self.header()] + self.directory() + stream_beats
