# Bit-true reference model of the Fennimore-CTE corner turn, magnitudes and detector stream

LANES = 4
WORDS = 4
BANKS = 4
RANGES = 64
CHIRPS = 32
BEATS = 512
DEFAULT_ITERATIONS = 8
MAGNITUDE_BITS = 21
SUM_BITS = 23
FLOOR_BITS = 28
FRACTION_BITS = 5


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def make_sample(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def split_sample(sample):
    return signed(sample, 16), signed(sample >> 16, 16)


def make_bin(i, q):
    return ((q & 0xFFFFF) << 20) | (i & 0xFFFFF)


def split_bin(word):
    return signed(word, 20), signed(word >> 20, 20)


def rotate_left32(value, amount):
    amount %= 32
    return ((value << amount) | (value >> (32 - amount))) & 0xFFFFFFFF


# Beat order at the ports

def row_cell(beat, word):
    return 4 * (beat % 16) + word, beat // 16


def column_cell(beat, word):
    return beat // 8, 4 * (beat % 8) + word


# Bus packing, lane i word j at bit 32*(4*i + j) (bins 40, magnitudes 21, sums 23)

def pack(words, width):
    value = 0
    for index, word in enumerate(words):
        value |= (word & ((1 << width) - 1)) << (width * index)
    return value


def unpack(value, width, count):
    return [(value >> (width * index)) & ((1 << width) - 1) for index in range(count)]


# Double-buffered bank store of one lane

class LaneBuffer:
    def __init__(self):
        self.banks = [[None] * 1024 for _ in range(BANKS)]
        self.writes = 0
        self.reads = 0

    @staticmethod
    def bank(r, c):
        return (r + c) % BANKS

    @staticmethod
    def address(half, r, c):
        return (half << 9) | ((c & 31) << 4) | ((r >> 2) & 15)

    def write_row(self, half, beat, words):
        r0, c = row_cell(beat, 0)
        address = self.address(half, r0, c)
        touched = set()
        for k in range(BANKS):
            word = (k - c) % WORDS
            r, chirp = row_cell(beat, word)
            assert self.bank(r, chirp) == k and self.address(half, r, chirp) == address
            self.banks[k][address] = words[word]
            touched.add(k)
        assert len(touched) == BANKS
        self.writes += 1
        return address

    def column_addresses(self, half, beat):
        r, c0 = column_cell(beat, 0)
        return [self.address(half, r, c0 + ((k - r) % BANKS)) for k in range(BANKS)]

    def read_column(self, half, beat):
        r, _ = column_cell(beat, 0)
        addresses = self.column_addresses(half, beat)
        data = [self.banks[k][addresses[k]] for k in range(BANKS)]
        self.reads += 1
        return [data[(r + j) % BANKS] for j in range(WORDS)]


class CornerTurn:
    """Four lanes that write cubes into alternate halves and read them back as columns."""

    def __init__(self):
        self.lanes = [LaneBuffer() for _ in range(LANES)]
        self.write_half = 0

    def write_cube(self, rows):
        half = self.write_half
        for beat, row in enumerate(rows):
            for lane in range(LANES):
                self.lanes[lane].write_row(half, beat, unpack(row >> (128 * lane), 32, WORDS))
        self.write_half ^= 1
        return half

    def read_cube(self, half):
        columns = []
        for beat in range(BEATS):
            words = []
            for lane in range(LANES):
                words += self.lanes[lane].read_column(half, beat)
            columns.append(pack(words, 32))
        return columns


def transpose(rows):
    """Straight transpose, used to check the bank store."""
    cells = {}
    for beat, row in enumerate(rows):
        for lane in range(LANES):
            for word in range(WORDS):
                r, c = row_cell(beat, word)
                cells[lane, r, c] = (row >> (128 * lane + 32 * word)) & 0xFFFFFFFF
    columns = []
    for beat in range(BEATS):
        words = []
        for lane in range(LANES):
            for word in range(WORDS):
                words.append(cells[lane, column_cell(beat, word)[0], column_cell(beat, word)[1]])
        columns.append(pack(words, 32))
    return columns


# CORDIC vectoring, gain left in

def cordic_magnitude(i, q, iterations=DEFAULT_ITERATIONS):
    assert -(1 << 19) <= i < (1 << 19) and -(1 << 19) <= q < (1 << 19)
    x = abs(i)
    y = q
    for step in range(iterations):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
        else:
            x, y = x - (y >> step), y + (x >> step)
        # the hardware keeps 23-bit signed x and y
        assert -(1 << 22) <= x < (1 << 22) and -(1 << 22) <= y < (1 << 22)
    assert 0 <= x < (1 << MAGNITUDE_BITS)
    return x


def cordic_gain(iterations=DEFAULT_ITERATIONS):
    gain = 1.0
    for step in range(iterations):
        gain *= (1.0 + 2.0 ** (-2 * step)) ** 0.5
    return gain


def lane_magnitudes(bin_beat, lane, iterations=DEFAULT_ITERATIONS):
    words = unpack(bin_beat >> (160 * lane), 40, WORDS)
    return [cordic_magnitude(*split_bin(word), iterations) for word in words]


# Doppler stand-in used by the testbench: bins are taken from the column words

def bin_from_sample(sample):
    i16 = sample & 0xFFFF
    q16 = (sample >> 16) & 0xFFFF
    i20 = (i16 << 4) | (q16 & 15)
    q20 = (q16 << 4) | (i16 & 15)
    return (q20 << 20) | i20


def bins_from_column(column):
    return pack([bin_from_sample(word) for word in unpack(column, 32, LANES * WORDS)], 40)


# Four-lane sums, indices and the noise floor

class Detector:
    def __init__(self, iterations=DEFAULT_ITERATIONS):
        self.iterations = iterations
        self.floor = [0] * RANGES
        self.alpha = 3
        self.beat = 0
        self.total = 0

    def core_reset(self):
        self.floor = [0] * RANGES
        self.beat = 0
        self.total = 0

    def start_run(self, alpha):
        self.alpha = alpha & 15
        self.beat = 0
        self.total = 0

    def update_floor(self, r, total):
        difference = signed(total - self.floor[r], FLOOR_BITS + 1)
        self.floor[r] = (self.floor[r] + (difference >> self.alpha)) & ((1 << FLOOR_BITS) - 1)

    def push(self, bin_beat):
        magnitudes = [lane_magnitudes(bin_beat, lane, self.iterations) for lane in range(LANES)]
        sums = [sum(magnitudes[lane][word] for lane in range(LANES)) for word in range(WORDS)]
        assert all(value < (1 << SUM_BITS) for value in sums)
        index = self.beat % BEATS
        r = index // 8
        doppler = 4 * (index % 8)
        floor = self.floor[r] >> FRACTION_BITS
        self.total += sum(sums)
        if index % 8 == 7:
            assert self.total < (1 << FLOOR_BITS)
            self.update_floor(r, self.total)
            self.total = 0
        self.beat += 1
        return {"mag": sums, "range": r, "doppler": doppler, "floor": floor}


def pack_detector(record):
    value = pack(record["mag"], SUM_BITS)
    value |= record["range"] << 92
    value |= record["doppler"] << 98
    value |= record["floor"] << 103
    return value


# Workload data: cube k carries the rows of cube 0 with every sample rotated left by k bits

def workload_rows(base_rows, cube):
    rows = []
    for row in base_rows:
        rows.append(pack([rotate_left32(word, cube) for word in unpack(row, 32, 16)], 32))
    return rows


def workload_detector(base_rows, cubes, alpha, iterations):
    turn = CornerTurn()
    detector = Detector(iterations)
    detector.start_run(alpha)
    records = []
    for cube in range(cubes):
        half = turn.write_cube(workload_rows(base_rows, cube))
        for column in turn.read_cube(half):
            records.append(detector.push(bins_from_column(column)))
    return records, detector
