"""Bit-exact reference model of the Covellite-GRD gridding engine.

The arithmetic follows the Covellite-GRD interface specification, Arithmetic.
An Engine takes register writes and sample words in stream order and returns
the tiles that the block drains, one per opened tile, in order of opening.
"""

TILE = 32
WORDS = TILE * TILE // 2
BEATS = 512

CTRL = 0x000
STATUS = 0x004
WINDOW = 0x008
KSCALE = 0x00C
PSHIFT = 0x010
KERNEL = 0x400
KERNEL_END = 0x800

RESET_VALUES = {CTRL: 0x0000_0000, WINDOW: 0x0000_0000, KSCALE: 0x0000_8000, PSHIFT: 0x0000_0010}
FIELD_MASKS = {CTRL: 0x1, WINDOW: 0x1, KSCALE: 0xFFFF, PSHIFT: 0x1F}

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1


def sat32(value):
    return max(INT32_MIN, min(INT32_MAX, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def strobe_mask(strb):
    return sum(0xFF << (8 * byte) for byte in range(4) if strb >> byte & 1)


def merge(old, data, strb):
    mask = strobe_mask(strb)
    return (old & ~mask | data & mask) & 0xFFFF_FFFF


# sample word

def pack_sample(data_re, data_im, density, kx, ky, tag, last):
    word = data_re & 0x3F_FFFF
    word |= (data_im & 0x3F_FFFF) << 22
    word |= (density & 0xFFFF) << 44
    word |= (kx & 0x3FFF) << 60
    word |= (ky & 0x3FFF) << 74
    word |= (tag & 0x7F) << 88
    word |= (1 if last else 0) << 95
    return word


def unpack_sample(word):
    return {
        "data_re": signed(word, 22),
        "data_im": signed(word >> 22, 22),
        "density": word >> 44 & 0xFFFF,
        "kx": word >> 60 & 0x3FFF,
        "ky": word >> 74 & 0x3FFF,
        "tag": word >> 88 & 0x7F,
        "last": word >> 95 & 1,
    }


def coordinate(position):
    """Tile-relative position in grid units as the unsigned 5.9 field."""
    return int(round(position * 512)) & 0x3FFF


# arithmetic

def density_weight(data, density):
    return (data * density + (1 << 15)) >> 16


def kernel_weights(coord, size6, kscale, table):
    """First grid index and the W tap weights for one coordinate (kx or ky)."""
    width = 6 if size6 else 4
    half = width // 2
    integer = coord >> 9
    fraction = coord & 511
    origin = integer - half + 1
    weights = []
    for tap in range(width):
        distance = abs(fraction + 512 * (half - 1 - tap))
        product = distance * kscale
        index = product >> 17
        interp = (product >> 8) & 511
        if distance >= 512 * half or index >= 256:
            weights.append(0)
            continue
        entry = table[index]
        if entry is None:
            raise ValueError(f"kernel entry {index} read before it was written")
        value = entry & 0xFFFF
        slope = signed(entry >> 16, 16)
        weights.append(max(0, min(65535, value + ((slope * interp + 256) >> 9))))
    return origin, weights


def product_weight(weight_x, weight_y):
    return (weight_x * weight_y + (1 << 15)) >> 16


def scaled(weighted, wxy, pshift):
    rounding = 1 << (pshift - 1) if pshift > 0 else 0
    return sat32((weighted * wxy + rounding) >> pshift)


class Tile:
    def __init__(self, tag, order, size6, kscale, pshift):
        self.tag = tag
        self.order = order
        self.size6 = size6
        self.kscale = kscale
        self.pshift = pshift
        self.real = [[0] * TILE for _ in range(TILE)]
        self.imag = [[0] * TILE for _ in range(TILE)]
        self.samples = 0
        self.closed = False

    def spread(self, sample, table):
        fields = unpack_sample(sample) if isinstance(sample, int) else sample
        weighted_re = density_weight(fields["data_re"], fields["density"])
        weighted_im = density_weight(fields["data_im"], fields["density"])
        x0, weights_x = kernel_weights(fields["kx"], self.size6, self.kscale, table)
        y0, weights_y = kernel_weights(fields["ky"], self.size6, self.kscale, table)
        for k, weight_y in enumerate(weights_y):
            row = y0 + k
            for j, weight_x in enumerate(weights_x):
                column = x0 + j
                wxy = product_weight(weight_x, weight_y)
                contribution_re = scaled(weighted_re, wxy, self.pshift)
                contribution_im = scaled(weighted_im, wxy, self.pshift)
                if 0 <= column < TILE and 0 <= row < TILE:
                    self.real[row][column] = sat32(self.real[row][column] + contribution_re)
                    self.imag[row][column] = sat32(self.imag[row][column] + contribution_im)
        self.samples += 1

    def beat(self, number):
        row = number // 16
        column = 2 * (number % 16)
        words = (self.real[row][column], self.imag[row][column],
                 self.real[row][column + 1], self.imag[row][column + 1])
        value = 0
        for position, word in enumerate(words):
            value |= (word & 0xFFFF_FFFF) << (32 * position)
        return value

    def beats(self):
        return [self.beat(number) for number in range(BEATS)]


class Engine:
    def __init__(self):
        self.table = [None] * 256
        self.tiles = []
        self.opened = 0
        self.reset_core()

    def reset_core(self):
        """Core reset: registers to reset values and open tiles lost, tables kept."""
        self.registers = dict(RESET_VALUES)
        self.open = {}
        self.tiles = [tile for tile in self.tiles if tile.closed]

    @property
    def run(self):
        return self.registers[CTRL] & 1

    def busy(self):
        return bool(self.open)

    def write(self, address, data, strb=0xF, idle=None):
        """Apply one APB write by the write rules. Returns True when taken, False for PSLVERR.

        idle overrides the model's own view, which counts only tiles still
        receiving samples, because drain timing is not modelled.
        """
        idle = not self.busy() if idle is None else idle
        if address == CTRL:
            new = merge(self.registers[CTRL], data, strb) & FIELD_MASKS[CTRL]
            if self.run and not new and not idle:
                return False
            self.registers[CTRL] = new
            return True
        if address in (WINDOW, KSCALE, PSHIFT):
            if self.run:
                return False
            self.registers[address] = merge(self.registers[address], data, strb) & FIELD_MASKS[address]
            return True
        if KERNEL <= address < KERNEL_END and address % 4 == 0:
            if self.run:
                return False
            entry = (address - KERNEL) // 4
            old = self.table[entry]
            if old is None:
                if strb != 0xF:
                    raise ValueError(f"partial write to unwritten kernel entry {entry}")
                old = 0
            self.table[entry] = merge(old, data, strb)
            return True
        return False

    def read(self, address):
        """One APB read: (data, error)."""
        if address in RESET_VALUES:
            return self.registers[address], False
        if KERNEL <= address < KERNEL_END and address % 4 == 0:
            return 0, False
        if address == STATUS:
            idle = not self.busy()
            return self.run | (idle << 1), False
        return 0, True

    def sample(self, word):
        if not self.run:
            raise ValueError("sample offered while RUN is 0")
        fields = unpack_sample(word)
        tile = self.open.get(fields["tag"])
        if tile is None:
            tile = Tile(fields["tag"], self.opened, self.registers[WINDOW] & 1,
                        self.registers[KSCALE], self.registers[PSHIFT])
            self.opened += 1
            self.tiles.append(tile)
            self.open[fields["tag"]] = tile
        tile.spread(fields, self.table)
        if fields["last"]:
            tile.closed = True
            del self.open[fields["tag"]]

    def drained(self):
        """The closed tiles in order of opening, as (tag, order, beats)."""
        return [(tile.tag, tile.order, tile.beats()) for tile in self.tiles if tile.closed]


def run(events):
    """Replay ("write", address, data, strb) and ("sample", word) events; return the drained tiles."""
    engine = Engine()
    for event in events:
        if event[0] == "write":
            engine.write(*event[1:])
        elif event[0] == "sample":
            engine.sample(event[1])
        elif event[0] == "reset":
            engine.reset_core()
        else:
            raise ValueError(f"unknown event {event[0]}")
    return engine.drained()
