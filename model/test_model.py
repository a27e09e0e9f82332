# Reference model self-test

import sys

import spg_model as model

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def polynomial_remainder(dividend, divisor):
    """Remainder of two GF(2) polynomials held as integers."""
    degree = divisor.bit_length() - 1
    while dividend.bit_length() - 1 >= degree:
        dividend ^= divisor << (dividend.bit_length() - 1 - degree)
    return dividend


def field_multiply(left, right):
    """GF(256) product by shift and add, without the model's log tables."""
    product = 0
    while right:
        if right & 1:
            product ^= left
        right >>= 1
        left <<= 1
        if left & 0x100:
            left ^= model.FIELD_POLYNOMIAL
    return product


def test_flit():
    data = bytes((37 * index + 11) & 0xFF for index in range(model.FLIT_BYTES))
    return data


# CRC

CRC_CHECK_MESSAGE = b"123456789"
CRC_CHECK_VALUE = 0x6C40DF5F0B497347


@check
def check_crc_catalogue_value():
    # Reverse the bytes because the catalogue value feeds bit 7 first.
    message = bytes(model.bit_reverse(value, 8) for value in CRC_CHECK_MESSAGE)
    result = model.crc64(message)
    expect(result == CRC_CHECK_VALUE, "crc %016x, expected %016x" % (result, CRC_CHECK_VALUE))


def crc_by_division(message):
    dividend = 0
    for value in message:
        for bit in range(8):
            dividend = (dividend << 1) | ((value >> bit) & 1)
    return polynomial_remainder(dividend << 64, (1 << 64) | model.CRC_POLYNOMIAL)


CRC_MESSAGES = [b"\x01", b"\x80\x00\x00", test_flit()[:model.CRC_FIRST]]


@check
def check_crc_against_division():
    for message in CRC_MESSAGES:
        result = model.crc64(message)
        reference = crc_by_division(message)
        expect(result == reference,
               "%d-byte message: crc %016x, division %016x" % (len(message), result, reference))


@check
def check_crc_placement():
    flit = test_flit()
    encoded = model.encode_flit(flit)
    register = crc_by_division(flit[:model.CRC_FIRST])
    for index in range(64):
        sent = (encoded[model.CRC_FIRST + index // 8] >> (index % 8)) & 1
        expect(sent == (register >> (63 - index)) & 1, "CRC bit %d misplaced" % index)


# Reed-Solomon

# x^2 = 3x + 2 and x^3 = 7x + 6 modulo (x + 1)(x + 2)
RS_KNOWN = [([1], (3, 2)), ([1, 0], (7, 6)), ([0, 0, 0], (0, 0))]


@check
def check_rs_known_parity():
    for message, parity in RS_KNOWN:
        result = model.rs_parity(message)
        expect(result == parity, "message %s: parity %s, expected %s" % (message, result, parity))


def rs_by_division(symbols):
    generator = [1, model.GENERATOR[0], model.GENERATOR[1]]
    remainder = list(symbols) + [0, 0]
    for index in range(len(symbols)):
        factor = remainder[index]
        for offset, coefficient in enumerate(generator):
            remainder[index + offset] ^= field_multiply(factor, coefficient)
    return remainder[-2], remainder[-1]


@check
def check_rs_against_division():
    flit = test_flit()
    encoded = model.encode_flit(flit)
    for code in range(model.FEC_CODES):
        symbols = encoded[code:model.FEC_FIRST:model.FEC_CODES]
        high, low = rs_by_division(symbols)
        sent = (encoded[model.FEC_FIRST + code], encoded[model.FEC_FIRST + 3 + code])
        expect(sent == (high, low), "code %d: parity %s, division %s" % (code, sent, (high, low)))

        # check that the codeword has roots 1 and 2
        for root in (1, 2):
            value = 0
            for symbol in list(symbols) + [high, low]:
                value = field_multiply(value, root) ^ symbol
            expect(value == 0, "code %d: codeword at %d is %d" % (code, root, value))


@check
def check_encoder_keeps_payload():
    flit = test_flit()
    encoded = model.encode_flit(flit)
    expect(encoded[:model.CRC_FIRST] == flit[:model.CRC_FIRST], "payload bytes changed")


# lanes and scrambler

@check
def check_striping():
    beat = int.from_bytes(bytes(range(model.BEAT_BYTES)), "little")
    words = model.stripe(beat)
    for lane in range(model.LANES):
        expected = sum((lane + 8 * index) << (8 * index) for index in range(8))
        expect(words[lane] == expected, "lane %d word %016x" % (lane, words[lane]))


# first 32 output bits of each seed, bit 0 sent first
SCRAMBLER_FIRST_BITS = (0x9894BD6C, 0x914C57F0, 0x91BC718C, 0x00F0267C,
                        0xFC0F6D40, 0xFCFF4B3C, 0xF527A1A0, 0x09D8EA9C)


def keystream_by_polynomial(seed, bits):
    """Output bit t is the x^22 coefficient of seed(x) * x^t mod P(x)."""
    polynomial = (1 << 23) | (1 << 21) | (1 << 16) | (1 << 8) | (1 << 5) | (1 << 2) | 1
    stream = 0
    for position in range(bits):
        state = polynomial_remainder(seed << position, polynomial)
        stream |= ((state >> 22) & 1) << position
    return stream


@check
def check_scrambler_first_bits():
    for lane, seed in enumerate(model.SCRAMBLER_SEEDS):
        result = model.Scrambler(seed).keystream(32)
        reference = keystream_by_polynomial(seed, 32)
        expect(reference == SCRAMBLER_FIRST_BITS[lane],
               "lane %d: division gives %08x" % (lane, reference))
        expect(result == SCRAMBLER_FIRST_BITS[lane], "lane %d: model gives %08x" % (lane, result))


@check
def check_scrambler_long_run():
    for lane, seed in enumerate(model.SCRAMBLER_SEEDS):
        scrambler = model.Scrambler(seed)
        result = 0
        for word in range(8):
            result |= scrambler.scramble(0) << (64 * word)
        expect(result == keystream_by_polynomial(seed, 512), "lane %d differs within 512 bits" % lane)


@check
def check_scrambler_holds_on_ordered_sets():
    scrambler = model.Scrambler(model.SCRAMBLER_SEEDS[0])
    expect(scrambler.scramble(0x1234, ordered_set=True) == 0x1234, "ordered set was scrambled")
    expect(scrambler.scramble(0) & 0xFFFFFFFF == SCRAMBLER_FIRST_BITS[0], "LFSR stepped on an ordered set")


# 128b/130b framing

def gearbox_words(blocks):
    return [(0x0123456789ABCDEF * (2 * block + half + 1)) & model.WORD_MASK
            for block in range(blocks) for half in range(2)]


@check
def check_gearbox_65_words():
    words = gearbox_words(32)
    gearbox = model.Gearbox(block_mode=True)
    output = []
    counts = []
    for word in words:
        output.extend(gearbox.push(word))
        counts.append(len(output))
    expect(len(output) == 65, "32 blocks made %d words" % len(output))
    expect(gearbox.count == 0, "%d bits left over" % gearbox.count)
    expect(counts[-3] == 62, "31 blocks made %d words" % counts[-3])

    # rebuild the stream bit by bit
    bits = []
    for block in range(32):
        bits.extend([0, 1])
        for word in words[2 * block:2 * block + 2]:
            bits.extend((word >> position) & 1 for position in range(64))
    expected = [sum(bit << position for position, bit in enumerate(bits[64 * index:64 * index + 64]))
                for index in range(65)]
    expect(output == expected, "packed words differ from the bit stream")


@check
def check_gearbox_headers():
    gearbox = model.Gearbox(block_mode=True)
    gearbox.push(0)
    flit_block = gearbox.push(0)
    gearbox.restart()
    gearbox.push(0, ordered_set=True)
    ordered_set_block = gearbox.push(0, ordered_set=True)
    expect(flit_block == [0b10, 0], "flit block words %s" % flit_block)
    expect(ordered_set_block == [0b01, 0], "ordered set block words %s" % ordered_set_block)


@check
def check_gearbox_tail():
    words = gearbox_words(3)
    gearbox = model.Gearbox(block_mode=True)
    output = []
    for word in words:
        output.extend(gearbox.push(word))
    tail = gearbox.finish()
    expect(len(output) == 6, "3 blocks made %d whole words" % len(output))
    expect(tail == [words[5] >> 58], "tail %s is not the last 6 bits, zero-filled" % tail)

    # the next block starts at bit 0 of a word
    restart = gearbox.push(words[0]) + gearbox.push(words[1])
    expect(len(restart) == 2 and restart[0] & 3 == 0b10, "no header at bit 0 after the tail")
    expect(gearbox.finish() == [words[1] >> 62], "one block left the wrong tail")


@check
def check_gearbox_bypass():
    gearbox = model.Gearbox(block_mode=False)
    expect(gearbox.push(0x55) == [0x55], "64 GT/s word changed")


# lane FIFO

@check
def check_fifo_order():
    fifo = model.LaneFifo()
    for row in range(31):
        fifo.write(row)
    expect(fifo.slot() is None, "read started below 32 words")
    fifo.write(31)

    # stream 200 rows through, keeping the FIFO full
    written = 32
    read = []
    while len(read) < 200:
        while fifo.room() > 0:
            fifo.write(written)
            written += 1
        read.append(fifo.slot())
    expect(read == list(range(200)), "rows out of order")

    # drain to an underrun
    while fifo.level() > 0:
        read.append(fifo.slot())
    expect(fifo.slot() is None and fifo.underruns == 1, "empty FIFO gave a word")
    for row in range(31):
        fifo.write(row)
    expect(fifo.slot() is None, "read restarted below 32 words")


# jitter sequencer and slip

W = model.SLIP_WINDOW
SAMPLE_DECODES = [
    ((0 << 6) | 63, (0, 63, False)),
    ((W << 6) | 10, (W, 10, False)),
    ((W << 6) | 63, (W, 63, False)),
    (((W + 1) << 6) | 0, (W, 0, True)),
    ((1023 << 6) | 5, (W, 0, True)),
]


@check
def check_sample_saturation():
    for value, decoded in SAMPLE_DECODES:
        result = model.decode_sample(value)
        expect(result == decoded, "sample %04x: %s, expected %s" % (value, result, decoded))


@check
def check_sequencer_order():
    samples = list(range(8 * 4))
    profile = model.profile_entries(samples)
    cases = [(1, 2, [0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 0, 0]),
             (0, 0, [0, 1, 2, 3, 0, 1]),
             (7, 1, list(range(32)) + [0])]
    for last_entry, slots, expected in cases:
        sequencer = model.JitterSequencer(profile, last_entry, slots)
        result = [sequencer.next_word()[1] for _ in expected]
        expect(result == expected, "LAST_ENTRY %d SAMPLE_SLOTS %d: %s" % (last_entry, slots, result))
    disabled = model.JitterSequencer(profile, 7, 1, enable=False)
    expect(disabled.next_word() == (0, 0), "disabled sequencer gave a delay")


SLIP_WORDS = [0x0123456789ABCDEF, 0xFEDCBA9876543210, 0x0F1E2D3C4B5A6978, 0x8877665544332211]


def slip_run(rate, delays, words=SLIP_WORDS):
    slip = model.SlipUnit(rate)
    return [slip.shift(word, delay) for word, delay in zip(words, delays)]


@check
def check_slip_small_case():
    first, second, third, fourth = SLIP_WORDS
    mask = model.WORD_MASK

    # 64 GT/s, two bits per UI: up one UI, hold, back to 0, up two UI
    result = slip_run(0, [1, 1, 0, 2])
    expected = [(first << 2) & mask,
                ((second << 2) | (first >> 62)) & mask,
                third,
                ((fourth << 4) | (third >> 60)) & mask]
    expect(result == expected, "64 GT/s: %s" % ["%016x" % word for word in result])

    # 8 GT/s, one bit per UI
    result = slip_run(3, [0, 1, 3, 3])
    expected = [first,
                ((second << 1) | (first >> 63)) & mask,
                ((third << 3) | (second >> 61)) & mask,
                ((fourth << 3) | (third >> 61)) & mask]
    expect(result == expected, "8 GT/s: %s" % ["%016x" % word for word in result])


@check
def check_slip_window_edge():
    back = 2 * model.SLIP_WINDOW // 64
    words = SLIP_WORDS + [0] * (back + 2 - len(SLIP_WORDS))
    result = slip_run(0, [model.SLIP_WINDOW] * (back + 2), words)
    expect(result == [0] * back + [SLIP_WORDS[0], SLIP_WORDS[1]], "64 GT/s window edge")
    back = model.SLIP_WINDOW // 64
    result = slip_run(3, [model.SLIP_WINDOW] * (back + 2), words)
    expect(result == [0] * back + [SLIP_WORDS[0], SLIP_WORDS[1]], "8 GT/s window edge")


# whole path

@check
def check_first_word():
    beats = []
    for flit in range(2):
        beats.extend(model.flit_to_beats(test_flit()[flit:] + test_flit()[:flit]))
    encoded = model.flit_to_beats(model.encode_flit(model.beats_to_flit(beats[:4])))
    keys = [model.Scrambler(seed).keystream(64) for seed in model.SCRAMBLER_SEEDS]
    expected = model.join_lanes([word ^ key for word, key in zip(model.stripe(encoded[0]), keys)])
    sent = model.phy_stream(beats, 0, 1, 0, 1)
    expect(sent == [(expected, 0)], "first 64 GT/s word differs")

    sent = model.phy_stream(beats, 0, 1, 1, 1)
    lanes = model.split_lanes(sent[0][0])
    expect(all(word & 3 == 0b10 for word in lanes), "first 32 GT/s word lacks the flit header")


def main():
    passed = 0
    failed = 0
    for function in CHECKS:
        name = function.__name__[len("check_"):]
        try:
            function()
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
            continue
        passed += 1
        print("pass %s" % name)
    print("model: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
