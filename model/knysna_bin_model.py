from dataclasses import dataclass, field

# SIZES
BIN_PIXELS = 128
MAX_BINS_X = 32
MAX_BINS_Y = 18
BANKS = 8
BINS_PER_BANK = 72
RECORD_LIMIT_LOG2 = 14
DROP_COUNT_MAX = 0xFFFF
BATCH_COUNT_MAX = 0x7FFF
PRIM_COUNT_MAX = 0x1FFFF
ADDRESS_MASK = (1 << 28) - 1

# REGISTER INDICES
CONTROL = 0x00
STATUS = 0x01
TARGET_WIDTH = 0x02
TARGET_HEIGHT = 0x03
LIST_BASE = 0x04
LIST_STRIDE = 0x05
DESC_BASE = 0x06
DROP_COUNT = 0x07

# STATUS BITS
BUSY = 1 << 0
PASS_DONE = 1 << 1
BIST_DONE = 1 << 2
ERR_START = 1 << 3
ERR_SETUP = 1 << 4
ERR_CREDIT = 1 << 5
OVERFLOW = 1 << 6
SATURATED = 1 << 7

# TRIANGLE WORD
EDGE_BITS = 42
BOX_LSB = 126
PRIM_LSB = 174
END_OF_PASS_BIT = 190
RESERVED_LSB = 191


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# BINS AND BANKS
def bank_of(fx, fy):
    return 4 * (fy % 2) + ((fx + fy // 2) % 4)


def bank_address(fx, fy):
    return 8 * (fy // 2) + fx // 4


def bin_number(fx, fy):
    return 32 * fy + fx


def replay_location(fx, fy):
    """Replay macro, word and 32-bit half of a bin."""
    bank = bank_of(fx, fy)
    return bank // 2, bank_address(fx, fy), bank % 2


def target_bins(width, height):
    tw = min(-(-width // BIN_PIXELS), MAX_BINS_X)
    th = min(-(-height // BIN_PIXELS), MAX_BINS_Y)
    return tw, th


@dataclass
class Edge:
    a: int
    b: int
    c: int

    def check(self):
        assert -2048 <= self.a <= 2047 and -2048 <= self.b <= 2047, self
        assert -(1 << 17) <= self.c < (1 << 17), self

    def value_at(self, x, y):
        return self.a * x + self.b * y + self.c

    def passes(self, fx, fy):
        """Test at the corner of fine bin (fx, fy) where E is largest."""
        x = fx + (1 if self.a >= 0 else 0)
        y = fy + (1 if self.b >= 0 else 0)
        return self.value_at(x, y) >= 0


ALWAYS_TRUE = Edge(0, 0, 0)


@dataclass
class Triangle:
    edges: list
    x_min: int
    x_max: int
    y_min: int
    y_max: int
    prim: int
    end_of_pass: bool = False
    reserved: int = 0

    def encode(self):
        word = 0
        for k, edge in enumerate(self.edges):
            edge.check()
            packed = (to_unsigned(edge.a, 12)
                      | to_unsigned(edge.b, 12) << 12
                      | to_unsigned(edge.c, 18) << 24)
            word |= packed << (EDGE_BITS * k)
        for k, value in enumerate((self.x_min, self.x_max, self.y_min, self.y_max)):
            assert 0 <= value < 4096
            word |= value << (BOX_LSB + 12 * k)
        word |= to_unsigned(self.prim, 16) << PRIM_LSB
        word |= int(self.end_of_pass) << END_OF_PASS_BIT
        word |= to_unsigned(self.reserved, 256 - RESERVED_LSB) << RESERVED_LSB
        return word

    @staticmethod
    def decode(word):
        edges = []
        for k in range(3):
            packed = word >> (EDGE_BITS * k)
            edges.append(Edge(to_signed(packed, 12), to_signed(packed >> 12, 12),
                              to_signed(packed >> 24, 18)))
        box = [(word >> (BOX_LSB + 12 * k)) & 0xFFF for k in range(4)]
        return Triangle(edges, *box, prim=(word >> PRIM_LSB) & 0xFFFF,
                        end_of_pass=bool(word >> END_OF_PASS_BIT & 1),
                        reserved=word >> RESERVED_LSB)


def end_of_pass_word(rng):
    """An end-of-pass word with random content in every other field."""
    return rng.getrandbits(256) | 1 << END_OF_PASS_BIT


def fine_hits(triangle, tw, th):
    """Fine bins hit by a triangle, in walker order (coarse rows, then lanes 4j + i)."""
    if triangle.end_of_pass:
        return []
    if triangle.x_min > triangle.x_max or triangle.y_min > triangle.y_max:
        return []
    fx_first = triangle.x_min // BIN_PIXELS
    fx_last = min(triangle.x_max // BIN_PIXELS, tw - 1)
    fy_first = triangle.y_min // BIN_PIXELS
    fy_last = min(triangle.y_max // BIN_PIXELS, th - 1)
    if fx_first > fx_last or fy_first > fy_last:
        return []
    hits = []
    for cy in range(fy_first // 4, fy_last // 4 + 1):
        for cx in range(fx_first // 4, fx_last // 4 + 1):
            for j in range(4):
                for i in range(4):
                    fx = 4 * cx + i
                    fy = 4 * cy + j
                    if not (fx_first <= fx <= fx_last and fy_first <= fy <= fy_last):
                        continue
                    if all(edge.passes(fx, fy) for edge in triangle.edges):
                        hits.append((fx, fy))
    return hits


def coarse_bins_walked(triangle, tw, th):
    """Walker cycles of a triangle: its coarse bins, or one for an empty range."""
    if triangle.x_min > triangle.x_max or triangle.y_min > triangle.y_max:
        return 1
    fx_last = min(triangle.x_max // BIN_PIXELS, tw - 1)
    fy_last = min(triangle.y_max // BIN_PIXELS, th - 1)
    fx_first = triangle.x_min // BIN_PIXELS
    fy_first = triangle.y_min // BIN_PIXELS
    if fx_first > fx_last or fy_first > fy_last:
        return 1
    return (fx_last // 4 - fx_first // 4 + 1) * (fy_last // 4 - fy_first // 4 + 1)


# RECORDS AND DESCRIPTORS
def record_data(bin_id, slots):
    assert 1 <= len(slots) <= 4
    data = 0
    for k, prim in enumerate(slots):
        data |= (prim & 0xFFFF) << (16 * k)
    return data | bin_id << 64 | len(slots) << 74


def descriptor_data(bin_id, batches, prims, overflow):
    return (batches & 0x7FFF) | (prims & 0x1FFFF) << 15 | int(overflow) << 32 | bin_id << 64


@dataclass
class PassSetup:
    width: int
    height: int
    list_base: int
    list_stride: int
    desc_base: int

    def register_writes(self):
        return [(TARGET_WIDTH, self.width), (TARGET_HEIGHT, self.height),
                (LIST_BASE, self.list_base), (LIST_STRIDE, self.list_stride),
                (DESC_BASE, self.desc_base)]


@dataclass
class PassResult:
    records: list = field(default_factory=list)       # (address, data), grouped by bin
    descriptors: list = field(default_factory=list)   # (address, data), ascending bin
    appends: dict = field(default_factory=dict)       # bin -> primitive indices in order
    dropped: int = 0
    status: int = 0
    drop_count: int = 0


class RegisterFile:
    """The register view that a pass depends on: write masks and read values."""

    def __init__(self):
        self.values = {TARGET_WIDTH: 0, TARGET_HEIGHT: 0, LIST_BASE: 0, LIST_STRIDE: 0,
                       DESC_BASE: 0}

    WRITE_MASKS = {TARGET_WIDTH: 0x1FFF, TARGET_HEIGHT: 0x1FFF, LIST_BASE: 0xFFFFFFF0,
                   LIST_STRIDE: 0xF, DESC_BASE: 0xFFFFFFF0}

    def write(self, index, value):
        self.values[index] = value & self.WRITE_MASKS[index]

    def stride_log2(self):
        return min(self.values[LIST_STRIDE], RECORD_LIMIT_LOG2)


def run_pass(setup, triangles):
    """Records, descriptors and status of one pass over a list of triangle words."""
    registers = RegisterFile()
    for index, value in setup.register_writes():
        registers.write(index, value)
    tw, th = target_bins(registers.values[TARGET_WIDTH], registers.values[TARGET_HEIGHT])
    stride = registers.stride_log2()
    list_base = registers.values[LIST_BASE] >> 4
    desc_base = registers.values[DESC_BASE] >> 4

    result = PassResult()
    for word in triangles:
        triangle = Triangle.decode(word)
        if triangle.end_of_pass:
            break
        for fx, fy in fine_hits(triangle, tw, th):
            result.appends.setdefault(bin_number(fx, fy), []).append(triangle.prim)

    for bin_id in sorted(result.appends):
        prims = result.appends[bin_id]
        for index in range(0, (len(prims) + 3) // 4):
            if index >= 1 << stride:
                result.dropped += 1
                continue
            address = (list_base + (bin_id << stride) + index) & ADDRESS_MASK
            result.records.append((address, record_data(bin_id, prims[4 * index:4 * index + 4])))

    # Both counts saturate. The update that finds a bin at the largest batch count sets SATURATED.
    saturated = False
    for fy in range(th):
        for fx in range(tw):
            bin_id = bin_number(fx, fy)
            prims = len(result.appends.get(bin_id, []))
            batches = (prims + 3) // 4
            saturated |= batches > BATCH_COUNT_MAX
            address = (desc_base + bin_id) & ADDRESS_MASK
            result.descriptors.append(
                (address, descriptor_data(bin_id, min(batches, BATCH_COUNT_MAX),
                                          min(prims, PRIM_COUNT_MAX), batches > 1 << stride)))

    result.drop_count = min(result.dropped, DROP_COUNT_MAX)
    result.status = PASS_DONE | (OVERFLOW if result.dropped else 0) | (SATURATED if saturated else 0)
    return result
