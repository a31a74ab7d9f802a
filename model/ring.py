"""Register ring words and frames of Vimba-EWS."""

WORD_BITS = 56
POLYNOMIAL = 0x07

OP_NOP = 0
OP_WRITE = 1
OP_READ = 2

STATUS_DONE = 0xA
STATUS_REFUSED = 0xB
STATUS_DISCARDED = 0xE

ID = 0x000
CONTROL = 0x001
CHAN_EN = 0x002
GUARD = 0x003
GAIN = 0x004
IRQ_EN = 0x005
MBIST = 0x006
ALERT = 0x007
STICKY = 0x008
LOCK = 0x009
SERVICE_MAX = 0x00A
CHAN_STATUS = 0x010
CHAN_FREQ = 0x018
CHAN_TIMING = 0x020
CHAN_DECODE = 0x028
FRAME_STATE = 0x030
FRAME_STORE = 0x200


def crc8(value, bits=48):
    crc = 0
    for index in reversed(range(bits)):
        feedback = ((crc >> 7) ^ (value >> index)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= POLYNOMIAL
    return crc


def pack(head, addr, data):
    body = ((head & 0xF) << 44) | ((addr & 0xFFF) << 32) | (data & 0xFFFFFFFF)
    return (body << 8) | crc8(body)


def command(op, addr, data=0):
    return pack(op, addr, data)


def response(status, addr, data=0):
    return pack(status, addr, data)


DISCARDED = response(STATUS_DISCARDED, 0, 0)


def check(word):
    return crc8(word >> 8) == word & 0xFF


def fields(word):
    return (word >> 52) & 0xF, (word >> 40) & 0xFFF, (word >> 8) & 0xFFFFFFFF


def frame_bits(words):
    # words[0] is for the chip next to the host's ring_in; the last chip's goes first
    bits = []
    for word in reversed(words):
        bits.extend((word >> index) & 1 for index in reversed(range(WORD_BITS)))
    return bits


def frame_words(bits):
    # ring_out bits of a frame back to words, nearest chip last
    if len(bits) == 0 or len(bits) % WORD_BITS:
        raise ValueError("frame of %d bits" % len(bits))
    words = []
    for start in range(0, len(bits), WORD_BITS):
        word = 0
        for bit in bits[start:start + WORD_BITS]:
            word = (word << 1) | bit
        words.append(word)
    words.reverse()
    return words


def received(bits):
    # the word a chip at the end of the ring holds after the frame, or None when it discards it
    if len(bits) == 0 or len(bits) % WORD_BITS:
        return None
    word = 0
    for bit in bits[-WORD_BITS:]:
        word = (word << 1) | bit
    if not check(word):
        return None
    return word


def describe(word):
    head, addr, data = fields(word)
    mark = "" if check(word) else " bad check"
    return "%x %03x %08x %02x%s" % (head, addr, data, word & 0xFF, mark)


if __name__ == "__main__":
    examples = [
        ("read ID", command(OP_READ, ID)),
        ("ID response", response(STATUS_DONE, ID, 0x5645_0108)),
        ("write CHAN_EN 0xA5", command(OP_WRITE, CHAN_EN, 0xA5)),
        ("refused FRAME_STORE read", response(STATUS_REFUSED, 0x201, 0)),
        ("discarded", DISCARDED),
    ]
    for name, word in examples:
        print("%-26s %014x  %s" % (name, word, describe(word)))
    assert crc8(0) == 0
    assert all(check(word) for _, word in examples)
    assert received(frame_bits([command(OP_READ, ID)] * 2)) == command(OP_READ, ID)
    assert received(frame_bits([command(OP_READ, ID)])[1:]) is None
