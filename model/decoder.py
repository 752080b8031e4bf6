# Block model: fill parser, slots and hits

from dequant import dequantize, is_finite

FORMAT_CODE = 0b101
CAUSE_FORMAT = 1
CAUSE_CORNER = 2
CAUSE_WIDTH = 3
CAUSE_OFFSET = 4
CAUSE_TLAST = 5

MASK_18 = (1 << 18) - 1


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def sign_extend(value, width):
    return value - (1 << width) if value >> (width - 1) else value


class Slot:
    def __init__(self):
        self.valid = False
        self.vertex_count = 0
        self.triangle_count = 0
        self.step = 0
        self.corner = (0, 0, 0)
        self.directory = [0] * 16
        self.stream = [0] * 64

    def stream_bits(self, position, width):
        word = position >> 6
        window = self.stream[word] | (self.stream[word + 1] << 64 if word + 1 < 64 else 0)
        return field(window, position & 63, width)

    def group_fields(self, group):
        row = self.directory[group]
        return field(row, 72, 12), (field(row, 84, 5), field(row, 89, 5), field(row, 94, 5))

    def decode_group(self, group, last):
        """Walk group from its anchor to index last; returns a list of (error, (x, y, z))."""
        offset, widths = self.group_fields(group)
        record_bits = 9 + sum(widths)
        built = [(False, tuple(self.stream_bits(offset + 16 * axis, 16) for axis in range(3)))]
        for index in range(1, last + 1):
            position = offset + 48 + (index - 1) * record_bits
            references = [self.stream_bits(position + 3 * k, 3) for k in range(3)]

            # read the deltas at the group's widths
            deltas = []
            cursor = position + 9
            for width in widths:
                deltas.append(sign_extend(self.stream_bits(cursor, width), width))
                cursor += width

            if any(r >= index for r in references):
                built.append((True, (0, 0, 0)))
                continue
            a, b, c = (built[r] for r in references)
            error = a[0] or b[0] or c[0]
            values = []
            for axis in range(3):
                value = (a[1][axis] + b[1][axis] - c[1][axis] + deltas[axis]) & MASK_18
                if value >> 16:
                    error = True
                values.append(value & 0xFFFF)
            built.append((error, tuple(values) if not error else (0, 0, 0)))
        return built

    def vertex(self, index):
        return self.decode_group(index >> 3, index & 7)[index & 7]


class Model:
    def __init__(self):
        self.reset()

    def reset(self):
        self.slots = [Slot() for _ in range(16)]
        self.fill_error = False
        self.fill_error_cause = 0
        self.fill_count = 0
        self.fill_error_count = 0
        self.hit_count = 0
        self.error_count = 0
        self._packet = None

    def clear_fill_error(self):
        self.fill_error = False
        self.fill_error_cause = 0

    # fill

    def fill_beat(self, data, last):
        """Take one beat; returns the packet's cause (0 passes) on its last beat, else None."""
        if self._packet is None:
            self._packet = {"beat": 0, "cause": 0, "slot": None}
        packet = self._packet
        beat = packet["beat"]
        packet["beat"] += 1
        cause = 0

        if beat == 0:
            cause = self._header(data)
        elif beat <= 16:
            cause = self._directory(beat - 1, data)
        elif beat <= 16 + packet["length"]:
            self._stream(beat - 17, data)
        if cause and not packet["cause"]:
            packet["cause"] = cause

        # check tlast against the stream length
        expected_last = beat == 16 + packet["length"]
        if last != expected_last and not packet["cause"]:
            packet["cause"] = CAUSE_TLAST
        if last:
            return self._finish()
        return None

    def fill(self, beats):
        cause = None
        for number, data in enumerate(beats):
            cause = self.fill_beat(data, number == len(beats) - 1)
        return cause

    def _header(self, data):
        packet = self._packet
        packet["slot"] = field(data, 3, 4)
        packet["vertex_count"] = field(data, 7, 6) + 1
        packet["triangle_count"] = field(data, 13, 6) + 1
        packet["length"] = field(data, 19, 5) + 1
        packet["step"] = sign_extend(field(data, 24, 8), 8)
        packet["corner"] = tuple(field(data, 32 * (axis + 1), 32) for axis in range(3))
        packet["next_offset"] = 0

        # the header takes the slot out of use
        slot = self.slots[packet["slot"]]
        slot.valid = False

        if field(data, 0, 3) != FORMAT_CODE:
            return CAUSE_FORMAT
        if not all(is_finite(c) for c in packet["corner"]):
            return CAUSE_CORNER
        return 0

    def _directory(self, row, data):
        packet = self._packet
        slot = self.slots[packet["slot"]]
        slot.directory[row] = data
        count = min(8, packet["vertex_count"] - 8 * row)
        if row >= 8 or count <= 0 or packet["cause"]:
            return 0

        # check widths, then the offset chain and the stream end
        offset = field(data, 72, 12)
        widths = (field(data, 84, 5), field(data, 89, 5), field(data, 94, 5))
        if not all(4 <= w <= 16 for w in widths):
            return CAUSE_WIDTH
        size = 48 + (count - 1) * (9 + sum(widths))
        if offset != packet["next_offset"] or offset + size > 128 * packet["length"]:
            return CAUSE_OFFSET
        packet["next_offset"] = offset + size
        return 0

    def _stream(self, beat, data):
        slot = self.slots[self._packet["slot"]]
        slot.stream[2 * beat] = field(data, 0, 64)
        slot.stream[2 * beat + 1] = field(data, 64, 64)

    def _finish(self):
        packet = self._packet
        self._packet = None
        cause = packet["cause"]
        slot = self.slots[packet["slot"]]
        if cause:
            self.fill_error_count += 1
            if not self.fill_error:
                self.fill_error = True
                self.fill_error_cause = cause
            return cause
        slot.valid = True
        slot.vertex_count = packet["vertex_count"]
        slot.triangle_count = packet["triangle_count"]
        slot.step = packet["step"]
        slot.corner = packet["corner"]
        self.fill_count += 1
        return 0

    # hits

    def triangle_vertices(self, slot_index, triangle):
        row = self.slots[slot_index].directory[triangle >> 2]
        entry = field(row, 18 * (triangle & 3), 18)
        return tuple(field(entry, 6 * k, 6) for k in range(3))

    def hit(self, slot_index, triangle):
        """Returns (error, tri_data) for a hit."""
        self.hit_count += 1
        slot = self.slots[slot_index]
        result = self._hit(slot, slot_index, triangle)
        if result[0]:
            self.error_count += 1
        return result

    def _hit(self, slot, slot_index, triangle):
        if not slot.valid or triangle >= slot.triangle_count:
            return True, 0
        indices = self.triangle_vertices(slot_index, triangle)
        if any(v >= slot.vertex_count for v in indices):
            return True, 0
        data = 0
        for k, index in enumerate(indices):
            error, values = slot.vertex(index)
            if error:
                return True, 0
            for axis in range(3):
                data |= dequantize(slot.corner[axis], slot.step, values[axis]) << (96 * k + 32 * axis)
        return False, data
