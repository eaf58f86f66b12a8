from collections import namedtuple

DIES = 4
LANES = 2
VARIANCE_MAX = (1 << 24) - 1

M_BITS = 17
V_BITS = 27
G_BITS = 16

Event = namedtuple("Event", "gap flags tdata")
OutputBeat = namedtuple("OutputBeat", "index flags tdata")
LaneTerms = namedtuple("LaneTerms", "weights weight_sum product_sum r ps mean residual "
                                    "residual_rounded variance")

FLAG_TLAST = 1
FLAG_TUSER = 2
FLAG_RESET = 4
FLAG_END = 8
FLAG_SEGMENT_BREAK = 4


# rounding

def rne_shift(value, shift):
    if shift < 0:
        raise ValueError("negative shift")
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def rne_divide(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return quotient


# noise estimator

def gradient(x, x_left, x_up, first_column, restart):
    horizontal = 0 if first_column else abs(x - x_left)
    vertical = 0 if restart else abs(x - x_up)
    return horizontal + vertical


def column_update(x, m, v, g, grad, k, restart):
    if restart:
        return x << 5, 0, grad << 3

    dx = (x << 5) - m
    m_next = rne_shift((m << k) + dx, k)

    # t and the product below stay exact, in units of 2^-(10+k) and 2^-(10+2k)
    t = (v << (6 + k)) + dx * dx
    v_next = rne_shift(t * ((1 << k) - 1), 6 + 2 * k)

    g_next = rne_shift((g << k) + (grad << 3) - g, k)
    return m_next, v_next, g_next


def pack_column_word(m, v, g):
    return (g << (M_BITS + V_BITS)) | (v << M_BITS) | m


def unpack_column_word(word):
    return (word & ((1 << M_BITS) - 1), (word >> M_BITS) & ((1 << V_BITS) - 1),
            (word >> (M_BITS + V_BITS)) & ((1 << G_BITS) - 1))


def box_sums(columns, c, width):
    b1 = b2 = bv = bg = 0
    for offset in range(-2, 3):
        m, v, g = columns[min(max(c + offset, 0), width - 1)]
        b1 += m
        b2 += m * m
        bv += v
        bg += g
    return b1, b2, bv, bg


def noise25(b1, b2, bv, bg, gain, floor):
    q = 5 * b2 - b1 * b1
    a = ((5 * bv) << 6) + q + ((5 * gain * bg) << 3)
    return rne_shift(a, 6) + 25 * floor


# reciprocals

def recip16(n16):
    return rne_divide(1 << 26, n16)


def recip19(n19):
    return rne_divide(1 << 38, n19)


def weight(n25):
    p = n25.bit_length() - 1
    if p >= 15:
        n16 = rne_shift(n25, p - 15)
        if n16 == 1 << 16:
            n16 = 1 << 15
            p += 1
    else:
        n16 = n25 << (15 - p)
    q = recip16(n16)
    if q == 1 << 11:
        return 1 << 10, 6 + p
    return q, 7 + p


# combiner and residual

def scaled_weights(s, e):
    emin = min(e)
    weights = []
    for significand, exponent in zip(s, e):
        shift = exponent - emin
        if shift <= 6:
            weights.append(significand << (6 - shift))
        else:
            weights.append(rne_shift(significand, shift - 6))
    return weights


def normalizing_reciprocal(weight_sum):
    ps = weight_sum.bit_length() - 1
    n19 = weight_sum << (18 - ps)
    return recip19(n19), ps


def lane_terms(s, e, x):
    weights = scaled_weights(s, e)
    weight_sum = sum(weights)
    product_sum = sum(w * sample for w, sample in zip(weights, x))
    r, ps = normalizing_reciprocal(weight_sum)
    mean = rne_shift(product_sum * r, 16 + ps)

    residual = 0
    for w, sample in zip(weights, x):
        deviation = 16 * sample - mean
        residual += w * deviation * deviation
    residual_rounded = rne_shift(residual, 20)
    variance = min(rne_shift(residual_rounded * r, 4 + ps), VARIANCE_MAX)
    return LaneTerms(weights, weight_sum, product_sum, r, ps, mean, residual, residual_rounded,
                     variance)


def lane_result(s, e, x):
    terms = lane_terms(s, e, x)
    return terms.mean, terms.variance


# configuration registers

RESET_CONFIGURATION = {"width": 1024, "leak": 4, "gain": 16, "floor": 16}

ADDRESS_WIDTH = 0x01
ADDRESS_LEAK = 0x02
ADDRESS_GAIN = 0x03
ADDRESS_FLOOR = 0x04


def decode_register_write(tdata):
    address = tdata & 0xFF
    value = (tdata >> 16) & 0xFFFF
    if address == ADDRESS_WIDTH:
        width = value & 0x7FF
        if width % 4 == 0 and 32 <= width <= 1024:
            return "width", width
    elif address == ADDRESS_LEAK:
        leak = value & 0x7
        if 1 <= leak <= 5:
            return "leak", leak
    elif address == ADDRESS_GAIN:
        return "gain", value & 0xFF
    elif address == ADDRESS_FLOOR:
        return "floor", max(value, 1)
    return None


# beat packing

def pack_pixels(samples):
    tdata = 0
    for lane in range(LANES):
        for die in range(DIES):
            tdata |= (samples[lane][die] & 0xFFF) << ((4 * lane + die) * 12)
    return tdata


def unpack_pixels(tdata):
    return [[(tdata >> ((4 * lane + die) * 12)) & 0xFFF for die in range(DIES)]
            for lane in range(LANES)]


def pack_register_write(address, value):
    return ((value & 0xFFFF) << 16) | (address & 0xFF)


def unpack_results(tdata):
    lanes = []
    for lane in range(LANES):
        word = (tdata >> (40 * lane)) & ((1 << 40) - 1)
        lanes.append((word & 0xFFFF, word >> 16))
    return lanes


# stream model

class _Line:
    def __init__(self, configuration, restart):
        self.configuration = configuration
        self.restart = restart
        width = configuration["width"]
        self.pixels = [[0] * width for _ in range(DIES)]
        self.columns = [[None] * width for _ in range(DIES)]
        self.indices = []
        self.beat = 0


class StreamModel:
    def __init__(self, max_width=1024):
        self.line_memory = [[0] * max_width for _ in range(DIES)]
        self.column_state = [[(0, 0, 0)] * max_width for _ in range(DIES)]
        self.outputs = []
        self.reset()

    def reset(self):
        self.shadow = dict(RESET_CONFIGURATION)
        self.staged = None
        self.line = None
        self.resync = False
        self.restart_pending = True
        self.previous_width = None

    def feed(self, index, event):
        if event.flags & FLAG_END:
            self.outputs.append(OutputBeat(index, FLAG_END, 0))
        elif event.flags & FLAG_RESET:
            self.reset()
            self.outputs.append(OutputBeat(index, FLAG_SEGMENT_BREAK, 0))
        elif event.flags & FLAG_TUSER:
            self.configuration_beat(event)
        else:
            self.pixel_beat(index, event)

    def configuration_beat(self, event):
        if self.staged is None:
            self.staged = {}
        # a rejected value leaves an earlier write of the same packet in place
        write = decode_register_write(event.tdata)
        if write is not None:
            self.staged[write[0]] = write[1]
        if event.flags & FLAG_TLAST:
            self.shadow.update(self.staged)
            self.staged = None

    def pixel_beat(self, index, event):
        self.staged = None
        tlast = bool(event.flags & FLAG_TLAST)

        # resync
        if self.resync:
            if tlast:
                self.resync = False
                self.restart_pending = True
            return

        # line start
        if self.line is None:
            configuration = dict(self.shadow)
            restart = self.restart_pending or configuration["width"] != self.previous_width
            self.restart_pending = False
            self.line = _Line(configuration, restart)

        line = self.line
        beat = line.beat
        line.indices.append(index)
        samples = unpack_pixels(event.tdata)
        for lane in range(LANES):
            self.update_column(line, 2 * beat + lane, samples[lane])

        # the window needs the right neighbour, except at the counted end
        if beat >= 1:
            self.emit(line, beat - 1)

        if beat == line.configuration["width"] // 2 - 1:
            self.emit(line, beat)
            self.previous_width = line.configuration["width"]
            self.line = None
            if not tlast:
                self.resync = True
        else:
            line.beat += 1

    def update_column(self, line, c, samples):
        leak = line.configuration["leak"]
        for die in range(DIES):
            x = samples[die]
            x_left = line.pixels[die][c - 1] if c > 0 else x
            grad = gradient(x, x_left, self.line_memory[die][c], c == 0, line.restart)
            m, v, g = self.column_state[die][c]
            state = column_update(x, m, v, g, grad, leak, line.restart)
            line.pixels[die][c] = x
            line.columns[die][c] = state
            self.column_state[die][c] = state
            self.line_memory[die][c] = x

    def emit(self, line, beat):
        configuration = line.configuration
        width = configuration["width"]
        tdata = 0
        for lane in range(LANES):
            c = 2 * beat + lane
            significands = []
            exponents = []
            for die in range(DIES):
                sums = box_sums(line.columns[die], c, width)
                s, e = weight(noise25(*sums, configuration["gain"], configuration["floor"]))
                significands.append(s)
                exponents.append(e)
            x = [line.pixels[die][c] for die in range(DIES)]
            mean, variance = lane_result(significands, exponents, x)
            tdata |= ((variance << 16) | mean) << (40 * lane)
        flags = FLAG_TLAST if beat == width // 2 - 1 else 0
        self.outputs.append(OutputBeat(line.indices[beat], flags, tdata))


def run_stream(events):
    model = StreamModel()
    for index, event in enumerate(events):
        model.feed(index, Event(*event))
        if event[1] & FLAG_END:
            break
    return model.outputs


# case files

def encode_event(event):
    gap, flags, tdata = event
    return (gap << 100) | (flags << 96) | tdata


def encode_output(beat):
    index, flags, tdata = beat
    return (index << 84) | (flags << 80) | tdata


def read_case(path):
    rows = []
    output = str(path).endswith(".out.hex")
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            word = int(text, 16)
            if output:
                rows.append(OutputBeat(word >> 84, (word >> 80) & 0xF, word & ((1 << 80) - 1)))
            else:
                rows.append(Event(word >> 100, (word >> 96) & 0xF, word & ((1 << 96) - 1)))
    return rows


def write_case(path, rows, comment=None):
    encode = encode_output if str(path).endswith(".out.hex") else encode_event
    with open(path, "w") as handle:
        if comment:
            handle.write(f"// {comment}\n")
        for row in rows:
            handle.write(f"{encode(row):027x}\n")


def main(arguments):
    if len(arguments) != 2:
        raise SystemExit("usage: mdr_model.py NAME.in.hex NAME.out.hex")
    write_case(arguments[1], run_stream(read_case(arguments[0])),
               f"expected beats of {arguments[0]}")


if __name__ == "__main__":
    import sys
    main(sys.argv[1:])
