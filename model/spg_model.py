# tamarillo-spg reference model

from collections import deque

LANES = 8
BEAT_BYTES = 64
FLIT_BYTES = 256
BEATS_PER_FLIT = 4
FLIT_BUFFER_FLITS = 128
WORD_MASK = (1 << 64) - 1

CRC_POLYNOMIAL = 0x42F0E1EBA9EA3693
CRC_FIRST = 242
CRC_BYTES = 8
FEC_FIRST = 250
FEC_CODES = 3

FIELD_POLYNOMIAL = 0x11D
GENERATOR = (3, 2)

SCRAMBLER_SEEDS = (0x1DBFBC, 0x0607BB, 0x1EC760, 0x18C0DB,
                   0x010F12, 0x19CFC9, 0x0277CE, 0x1BB807)
SCRAMBLER_FEEDBACK = 0x210125
SCRAMBLER_MASK = (1 << 23) - 1

FLIT_HEADER = 0b10
ORDERED_SET_HEADER = 0b01

FIFO_DEPTH = 64
FIFO_START_LEVEL = 32

SLIP_WINDOW = 64
PHASE_BITS = 6
RATE_64 = 0


def bit_reverse(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# CRC-64

def _crc_table():
    table = []
    for index in range(256):
        register = index << 56
        for _ in range(8):
            if register >> 63:
                register = ((register << 1) & 0xFFFFFFFFFFFFFFFF) ^ CRC_POLYNOMIAL
            else:
                register = register << 1
        table.append(register)
    return table


_CRC_TABLE = _crc_table()
_BYTE_REVERSED = [bit_reverse(index, 8) for index in range(256)]


def crc64(data):
    """Remainder register, bit 63 holding the coefficient of x^63."""
    register = 0
    for value in data:
        # Reverse each byte because bit 0 enters the division first.
        index = (register >> 56) ^ _BYTE_REVERSED[value]
        register = ((register << 8) & 0xFFFFFFFFFFFFFFFF) ^ _CRC_TABLE[index]
    return register


def crc_field(register):
    """The eight CRC bytes as sent, remainder bit x^63 in bit 0 of the first."""
    return bit_reverse(register, 64).to_bytes(CRC_BYTES, "little")


# GF(256) and Reed-Solomon parity

def _field_tables():
    exponent = [0] * 512
    logarithm = [0] * 256
    value = 1
    for power in range(255):
        exponent[power] = value
        logarithm[value] = power
        value <<= 1
        if value & 0x100:
            value ^= FIELD_POLYNOMIAL
    for power in range(255, 512):
        exponent[power] = exponent[power - 255]
    return exponent, logarithm


_EXPONENT, _LOGARITHM = _field_tables()


def gf_multiply(left, right):
    if left == 0 or right == 0:
        return 0
    return _EXPONENT[_LOGARITHM[left] + _LOGARITHM[right]]


def rs_parity(symbols):
    """(x^1, x^0) coefficients of m(x)*x^2 mod g(x), first symbol highest."""
    high = 0
    low = 0
    for symbol in symbols:
        feedback = symbol ^ high
        high = low ^ gf_multiply(feedback, GENERATOR[0])
        low = gf_multiply(feedback, GENERATOR[1])
    return high, low


# flit encoder

def encode_flit(flit):
    encoded = bytearray(flit)
    assert len(encoded) == FLIT_BYTES

    # insert the CRC over bytes 0 to 241
    register = crc64(encoded[:CRC_FIRST])
    encoded[CRC_FIRST:CRC_FIRST + CRC_BYTES] = crc_field(register)

    # insert the three interleaved parities, CRC bytes included
    for code in range(FEC_CODES):
        high, low = rs_parity(encoded[code:FEC_FIRST:FEC_CODES])
        encoded[FEC_FIRST + code] = high
        encoded[FEC_FIRST + FEC_CODES + code] = low
    return bytes(encoded)


def flit_to_beats(flit):
    return [int.from_bytes(flit[BEAT_BYTES * beat:BEAT_BYTES * (beat + 1)], "little")
            for beat in range(BEATS_PER_FLIT)]


def beats_to_flit(beats):
    return b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in beats)


def stripe(beat):
    """Lane words of one beat, lane l taking beat bytes l, 8+l, ... 56+l."""
    data = beat.to_bytes(BEAT_BYTES, "little")
    return [int.from_bytes(data[lane::LANES], "little") for lane in range(LANES)]


def join_lanes(words, width=64):
    row = 0
    for lane, word in enumerate(words):
        row |= word << (width * lane)
    return row


def split_lanes(row, width=64):
    mask = (1 << width) - 1
    return [(row >> (width * lane)) & mask for lane in range(LANES)]


# scrambler

class Scrambler:
    def __init__(self, seed):
        self.seed = seed
        self.state = seed

    def keystream(self, bits):
        """Next output bits, the first in bit 0."""
        state = self.state
        stream = 0
        for position in range(bits):
            output = (state >> 22) & 1
            state = (state << 1) & SCRAMBLER_MASK
            if output:
                state ^= SCRAMBLER_FEEDBACK
                stream |= 1 << position
        self.state = state
        return stream

    def scramble(self, word, ordered_set=False):
        # Pass script rows through and hold the LFSR.
        if ordered_set:
            return word
        return word ^ self.keystream(64)


# 128b/130b gearbox

class Gearbox:
    def __init__(self, block_mode):
        self.block_mode = block_mode
        self.restart()

    def restart(self):
        self.held = None
        self.bits = 0
        self.count = 0

    def push(self, word, ordered_set=False):
        """Words for the FIFO that this lane word completes."""
        if not self.block_mode:
            return [word]
        if self.held is None:
            self.held = word
            return []

        # Send the earlier beat's word first, after the header.
        header = ORDERED_SET_HEADER if ordered_set else FLIT_HEADER
        block = header | (self.held << 2) | (word << 66)
        self.held = None
        self.bits |= block << self.count
        self.count += 130

        words = []
        while self.count >= 64:
            words.append(self.bits & WORD_MASK)
            self.bits >>= 64
            self.count -= 64
        return words

    def finish(self):
        """The zero-filled last word before 64 GT/s, after which framing restarts."""
        assert self.held is None, "framing ends inside a block"
        words = [self.bits] if self.count else []
        self.restart()
        return words


# lane path from encoded beats to FIFO rows

class LanePath:
    def __init__(self, rate):
        self.scramblers = [Scrambler(seed) for seed in SCRAMBLER_SEEDS]
        self.gearboxes = [Gearbox(rate != RATE_64) for _ in range(LANES)]

    def push_beat(self, beat, ordered_set=False):
        lane_output = []
        for lane, word in enumerate(stripe(beat)):
            scrambled = self.scramblers[lane].scramble(word, ordered_set)
            lane_output.append(self.gearboxes[lane].push(scrambled, ordered_set))
        return [join_lanes(words) for words in zip(*lane_output)]


# flit source

def flit_order(first, last):
    """Flit indices sent from FIRST to LAST, wrapping past flit 127."""
    count = (last - first) % FLIT_BUFFER_FLITS + 1
    return [(first + step) % FLIT_BUFFER_FLITS for step in range(count)]


def encoded_beats(flit_buffer, first, last):
    """Endless beats from the flit buffer (a list of 512-bit beats)."""
    encoded = {}
    for flit in flit_order(first, last):
        beats = flit_buffer[BEATS_PER_FLIT * flit:BEATS_PER_FLIT * (flit + 1)]
        encoded[flit] = flit_to_beats(encode_flit(beats_to_flit(beats)))
    while True:
        for flit in flit_order(first, last):
            for beat in encoded[flit]:
                yield beat


# lane FIFO

class LaneFifo:
    """One pointer pair for all lanes; a row holds lane n in bits 64n+63:64n."""

    def __init__(self):
        self.rows = [None] * FIFO_DEPTH
        self.write_pointer = 0
        self.read_pointer = 0
        self.reading = False
        self.underruns = 0

    def level(self):
        return (self.write_pointer - self.read_pointer) % (2 * FIFO_DEPTH)

    def room(self):
        return FIFO_DEPTH - self.level()

    def write(self, row):
        assert self.room() > 0, "lane FIFO overflow"
        self.rows[self.write_pointer % FIFO_DEPTH] = row
        self.write_pointer = (self.write_pointer + 1) % (2 * FIFO_DEPTH)

    def slot(self):
        """Row read in one word slot, or None when no word is sent."""
        if not self.reading and self.level() >= FIFO_START_LEVEL:
            self.reading = True
        if not self.reading:
            return None
        if self.level() == 0:
            self.reading = False
            self.underruns += 1
            return None
        row = self.rows[self.read_pointer % FIFO_DEPTH]
        self.read_pointer = (self.read_pointer + 1) % (2 * FIFO_DEPTH)
        return row


# jitter sequencer

def decode_sample(sample, slip_window=SLIP_WINDOW):
    """(whole UI, phase, saturated) for one 16-bit sample."""
    whole = (sample >> PHASE_BITS) & 0x3FF
    phase = sample & ((1 << PHASE_BITS) - 1)

    # Compare only the whole-UI field, so SLIP_WINDOW UI keeps its phase.
    if whole > slip_window:
        return slip_window, 0, True
    return whole, phase, False


def profile_entries(samples):
    """Pack samples four to an entry, sample 0 in bits 15:0."""
    assert len(samples) % 4 == 0
    entries = []
    for first in range(0, len(samples), 4):
        entry = 0
        for index, sample in enumerate(samples[first:first + 4]):
            entry |= (sample & 0xFFFF) << (16 * index)
        entries.append(entry)
    return entries


class JitterSequencer:
    def __init__(self, profile, last_entry, sample_slots, enable=True,
                 slip_window=SLIP_WINDOW):
        self.profile = list(profile)
        self.last_entry = last_entry
        self.sample_slots = max(sample_slots, 1)
        self.enable = enable
        self.slip_window = slip_window
        self.restart()

    def restart(self):
        self.entry = 0
        self.sample = 0
        self.slots = 0
        self.saturated = False

    def next_word(self):
        """(whole UI, phase) for the next word sent, then step."""
        if not self.enable:
            return 0, 0
        value = (self.profile[self.entry] >> (16 * self.sample)) & 0xFFFF
        whole, phase, saturated = decode_sample(value, self.slip_window)
        self.saturated |= saturated

        # step after SAMPLE_SLOTS words
        self.slots += 1
        if self.slots == self.sample_slots:
            self.slots = 0
            self.sample += 1
            if self.sample == 4:
                self.sample = 0
                self.entry = 0 if self.entry == self.last_entry else self.entry + 1
        return whole, phase


# slip unit

class SlipUnit:
    def __init__(self, rate, slip_window=SLIP_WINDOW):
        self.bits_per_ui = 2 if rate == RATE_64 else 1
        self.history = 2 * slip_window
        self.restart()

    def restart(self):
        # Bit j of the window is stream bit 64n - history + j.
        self.window = 0

    def shift(self, word, whole):
        delay = self.bits_per_ui * whole
        assert delay <= self.history, "delay beyond the slip window"
        self.window = (self.window >> 64) | (word << self.history)
        return (self.window >> (self.history - delay)) & WORD_MASK


# whole data path

def phy_stream(flit_buffer, first, last, rate, words, slip_enable=False,
               profile=(), last_entry=0, sample_slots=0):
    """(phy_tx_data, phy_tx_phase) of the first words sent after reset."""
    beats = encoded_beats(flit_buffer, first, last)
    lanes = LanePath(rate)
    fifo = LaneFifo()
    pending = deque()
    sequencer = JitterSequencer(profile, last_entry, sample_slots, slip_enable)
    slips = [SlipUnit(rate) for _ in range(LANES)]

    sent = []
    while len(sent) < words:
        # fill the FIFO
        while fifo.room() > 0:
            if not pending:
                pending.extend(lanes.push_beat(next(beats)))
                continue
            fifo.write(pending.popleft())

        row = fifo.slot()
        if row is None:
            continue

        whole, phase = sequencer.next_word()
        data = join_lanes([slip.shift(word, whole)
                           for slip, word in zip(slips, split_lanes(row))])
        sent.append((data, join_lanes([phase] * LANES, PHASE_BITS)))
    return sent
