"""TMCC soft bytes, frame sync and the shortened (184,102) difference-set code."""

LENGTH = 273
CODE_BITS = 184
INFO_BITS = 102
PARITY_BITS = 82
FRAME = 204
FIRST_CODE_ROW = 20
ALARM_POSITION = 203 - 26

W0 = 0x35EE
W1 = 0xCA11

G_EXPONENTS = (82, 77, 76, 71, 67, 66, 56, 52, 48, 40, 36, 34, 24, 22, 18, 10, 4, 0)
G = sum(1 << e for e in G_EXPONENTS)

DIFFERENCE_SET = (5, 10, 20, 39, 40, 47, 78, 80, 91, 94, 103, 139, 156, 160, 182, 188, 206)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def soft_byte(tp):
    return saturate(sum(tp) >> 10, 8)


def hard_bit(soft):
    return 1 if soft < 0 else 0


# polynomial arithmetic over GF(2), integers as coefficient vectors

def poly_mod(value, modulus):
    degree = modulus.bit_length() - 1
    while value and value.bit_length() - 1 >= degree:
        value ^= modulus << (value.bit_length() - 1 - degree)
    return value


def difference_set_from_field():
    """Singer set of PG(2,16) from GF(4096), scaled until its word is in the dual of g."""
    primitive = (1 << 12) | (1 << 6) | (1 << 4) | (1 << 1) | 1

    def multiply(a, b):
        result = 0
        while b:
            if b & 1:
                result ^= a
            b >>= 1
            a <<= 1
            if a >> 12 & 1:
                a ^= primitive
        return result

    def square(a):
        return multiply(a, a)

    def trace(a):
        a16 = a
        for _ in range(4):
            a16 = square(a16)
        a256 = a16
        for _ in range(4):
            a256 = square(a256)
        return a ^ a16 ^ a256

    singer = []
    element = 1
    for i in range(LENGTH):
        if trace(element) == 0:
            singer.append(i)
        element = multiply(element, 2)

    rows = [G << i for i in range(LENGTH - PARITY_BITS)]
    for multiplier in range(1, LENGTH):
        if multiplier % 3 == 0 or multiplier % 7 == 0 or multiplier % 13 == 0:
            continue
        members = sorted({multiplier * d % LENGTH for d in singer})
        word = sum(1 << m for m in members)
        if all(bin(word & row).count("1") % 2 == 0 for row in rows):
            return tuple(members)
    return None


def check_code():
    """Raise if g(x) or the difference set do not give 17 orthogonal checks."""
    if poly_mod((1 << LENGTH) | 1, G) != 0:
        raise ValueError("g(x) does not divide x^273 + 1")
    found = difference_set_from_field()
    if found != DIFFERENCE_SET:
        raise ValueError(f"dual of g(x) holds no matching difference set: {found}")
    counts = [0] * LENGTH
    for a in DIFFERENCE_SET:
        for b in DIFFERENCE_SET:
            if a != b:
                counts[(a - b) % LENGTH] += 1
    if counts[1:] != [1] * (LENGTH - 1):
        raise ValueError("set is not a perfect difference set")
    return True


def encode(info):
    """102 information bits (B20 first) to 184 code bits (B20 first)."""
    message = 0
    for bit in info:
        message = message << 1 | bit
    shifted = message << PARITY_BITS
    word = shifted | poly_mod(shifted, G)
    return [word >> (CODE_BITS - 1 - i) & 1 for i in range(CODE_BITS)]


def syndrome(bits):
    """Remainder of the 184 bits (B20 first) times x^82 modulo g, as the divider computes it."""
    remainder = 0
    top = 1 << (PARITY_BITS - 1)
    low = G ^ (1 << PARITY_BITS)
    for bit in bits:
        feedback = bool(remainder & top) ^ bit
        remainder = (remainder << 1) & ((1 << PARITY_BITS) - 1)
        if feedback:
            remainder ^= low
    return remainder


def check_taps():
    """Register indices of the 17 check sums, relative to the position under decision."""
    return [[(s - d) % LENGTH for s in DIFFERENCE_SET] for d in DIFFERENCE_SET]


def decode(bits):
    """Majority-logic decoding of 184 hard bits (B20 first), as the decoder does it.

    Returns (corrected bits, bits inverted, syndrome is zero, B26)."""
    word = [0] * LENGTH
    for i, bit in enumerate(bits):
        word[CODE_BITS - 1 - i] = bit
    taps = check_taps()
    inverted = 0
    remainder = 0
    top = 1 << (PARITY_BITS - 1)
    low = G ^ (1 << PARITY_BITS)
    for position in range(LENGTH - 1, -1, -1):
        failing = 0
        for check in taps:
            parity = 0
            for offset in check:
                parity ^= word[(position + offset) % LENGTH]
            failing += parity
        if failing >= 9 and position < CODE_BITS:
            word[position] ^= 1
            inverted += 1
        feedback = bool(remainder & top) ^ word[position]
        remainder = (remainder << 1) & ((1 << PARITY_BITS) - 1)
        if feedback:
            remainder ^= low
    corrected = [word[CODE_BITS - 1 - i] for i in range(CODE_BITS)]
    return corrected, inverted, remainder == 0, word[ALARM_POSITION]


def status_byte(inverted, syndrome_zero, alarm):
    return min(inverted, 31) << 3 | alarm << 2 | syndrome_zero << 1 | 1


class FrameSync:
    """Frame state of one channel (FRAME_STATE fields)."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.position = 0
        self.sync = 0
        self.expect = 0
        self.window = 0

    def read(self):
        return self.window << 16 | self.expect << 10 | self.sync << 8 | self.position

    def write(self, value):
        self.position = value & 0xFF
        self.sync = value >> 8 & 3
        self.expect = value >> 10 & 1
        self.window = value >> 16 & 0xFFFF
        return bool(value >> 11 & 1)

    def symbol(self, soft):
        """Account one soft byte. Returns (row written, decode requested)."""
        row = self.position
        self.window = (self.window << 1 | hard_bit(soft)) & 0xFFFF
        self.position = 0 if row >= FRAME - 1 else row + 1
        decode_now = False
        if self.sync == 0:
            if self.window in (W0, W1):
                self.sync = 1
                self.position = 17
                self.expect = 1 if self.window == W0 else 0
        elif row == 16:
            if self.window == (W1 if self.expect else W0):
                self.sync = 2
                self.expect ^= 1
                decode_now = True
            else:
                self.sync = 0
        return row, decode_now


if __name__ == "__main__":
    check_code()
    print("difference set", DIFFERENCE_SET)
