"""Bit-accurate tracking arithmetic: acquisition decisions, search, carrier and timing loops, lock."""

DIFFERENTIAL = (70, 133, 233, 410, 10, 28, 161, 191, 277, 316, 335, 425)
TMCC_COUNT = 4
PILOTS = 36
BIN_OFFSET = 296
SEARCH_SPAN = 16
CARRIER_STEP = 16384
ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

GOOD_LIMIT = 4096
PRODUCT_SHIFT = 9
LOCK_AFTER = 4
LOSS_AFTER = 8
RESTART_AFTER = 16

OFF, ACQ1, WAIT1, ACQ2, WAIT2, SEARCH, SETTLE, TRACK, LOCK = range(9)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def ones_abs(value):
    return ~value if value < 0 else value


def guard_samples(guard_code):
    return 16 << guard_code


def symbol_samples(guard_code):
    return 512 + guard_samples(guard_code)


def carrier_bin(carrier, offset=0):
    return (carrier + BIN_OFFSET + offset) % 512


def pilot_carriers(set_index):
    return [3 * set_index + 12 * i for i in range(PILOTS)]


def exponent(values):
    mask = 0
    for re, im in values:
        mask |= ones_abs(re) | ones_abs(im)
    return mask.bit_length() - 1 if mask else 0


def scale(value, e):
    shift = e - 9
    re, im = value
    if shift >= 0:
        return saturate(re >> shift, 12), saturate(im >> shift, 12)
    return saturate(re << -shift, 12), saturate(im << -shift, 12)


def cmult(a, b, conjugate):
    ar, ai = a
    br, bi = b
    if conjugate:
        return ar * br + ai * bi, ai * br - ar * bi
    return ar * br - ai * bi, ai * br + ar * bi


def normalize(x, y):
    while not (fits(x, 12) and fits(y, 12)):
        x >>= 1
        y >>= 1
    return x, y


def cordic(x, y):
    """Returns (angle, xn, yn): angle in 65,536 units a turn, (xn, yn) the 12-bit normalized input.
    The zero vector has no angle and gives 0."""
    xn, yn = normalize(x, y)
    if xn == 0 and yn == 0:
        return 0, xn, yn
    x, y = xn << 6, yn << 6
    z = 0
    if x < 0:
        x, y, z = -x, -y, -32768
    for i, step in enumerate(ATAN):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return wrap(z, 16), xn, yn


def magnitude(value):
    a, b = ones_abs(value[0]), ones_abs(value[1])
    return max(a, b) + (min(a, b) >> 1)


def guard_start(pos, phase, n):
    return (pos + phase) % n


def choose_capture(first, second, guard_code):
    """first, second: (pos, corr_re, corr_im, power). Returns (align_pos, nco_freq step, capture), or None
    when the taken result is refuted and weak, so the acquisition starts again."""
    n = symbol_samples(guard_code)
    half = n // 2
    last = 511 - guard_samples(guard_code)
    tolerance = guard_samples(guard_code) // 4
    first_start = first[0]
    second_start = guard_start(second[0], half, n)
    gap = abs(first_start - second_start)
    agree = gap <= tolerance or gap >= n - tolerance

    m1 = abs(first[1]) + abs(first[2])
    m2 = abs(second[1]) + abs(second[2])
    if m2 * first[3] > m1 * second[3]:
        _, re, im, power = second
        align, capture = second_start, 2
        visible = second_start <= last
    else:
        _, re, im, power = first
        align, capture = first_start, 1
        visible = guard_start(first_start, half, n) <= last
    if not agree and visible and 4 * magnitude((re, im)) <= 3 * power:
        return None
    angle, _, _ = cordic(re, im)
    return align, -(angle >> 2), capture


def search(read):
    """read(bin) -> (I, Q). Returns (integer offset, pilot set of this symbol, read count)."""
    best_offset, best_sum = 0, -1
    reads = 0
    for offset in range(-SEARCH_SPAN, SEARCH_SPAN + 1):
        total = 0
        for carrier in DIFFERENTIAL:
            total += magnitude(read(carrier_bin(carrier, offset)))
            reads += 1
        if total > best_sum:
            best_offset, best_sum = offset, total
    best_set, best_power = 0, -1
    for set_index in range(4):
        total = 0
        for carrier in pilot_carriers(set_index):
            total += magnitude(read(carrier_bin(carrier, best_offset)))
            reads += 1
        if total > best_power:
            best_set, best_power = set_index, total
    return best_offset, best_set, reads


def track_symbol(read, previous, set_index):
    """One tracked symbol. previous: the 12 raw copies, or None when the valid bit is clear.

    Returns a dict with theta, tp (or None), phi, step and the raw copies to store."""
    current = [read(carrier_bin(k)) for k in DIFFERENTIAL]
    e = exponent(current)
    result = {"exponent": e, "copies": current, "theta": None, "tp": None}

    if previous is not None:
        qr = qi = 0
        spread = 0
        truncated = []
        for i in range(len(DIFFERENTIAL)):
            pr, pi = cmult(scale(current[i], e), scale(previous[i], e), True)
            spread += magnitude((pr >> PRODUCT_SHIFT, pi >> PRODUCT_SHIFT))
            if i < TMCC_COUNT:
                truncated.append((saturate(pr >> 10, 12), saturate(pi >> 10, 12)))
            if pr < 0:
                pr, pi = -pr, -pi
            qr += pr
            qi += pi
        theta, xn, yn = cordic(qr, qi)
        result["q"] = (qr, qi)
        result["theta"] = theta
        result["present"] = 4 * magnitude((qr >> PRODUCT_SHIFT, qi >> PRODUCT_SHIFT)) > 3 * spread
        result["tp"] = [saturate(cmult(p, (xn, yn), True)[0] >> 7, 16) for p in truncated]

    tr = ti = 0
    before = None
    for carrier in pilot_carriers(set_index):
        x = scale(read(carrier_bin(carrier)), e)
        yr, yi = cmult(x, x, False)
        square = (saturate(yr >> 11, 12), saturate(yi >> 11, 12))
        if before is not None:
            cr, ci = cmult(before, square, True)
            tr += cr
            ti += ci
        before = square
    phi, _, _ = cordic(tr, ti)
    result["t"] = (tr, ti)
    result["phi"] = phi
    result["step"] = max(-256, min(255, phi >> 5))
    return result


class Channel:
    """Per-channel registers and decisions of tracking."""

    def __init__(self, guard_code=0):
        self.guard_code = guard_code
        self.state = OFF
        self.clear()

    def clear(self):
        self.nco_freq = 0
        self.timing_mu = 256
        self.set_index = 0
        self.valid = False
        self.good = 0
        self.bad = 0
        self.fail = 0
        self.previous = None
        self.first = None

    def restart(self):
        self.clear()
        self.state = ACQ1

    def request(self):
        """Capture request (restart, phase) that the channel sends next."""
        if self.state == ACQ1:
            self.state = WAIT1
            return 1, 0
        if self.state == ACQ2:
            self.state = WAIT2
            return 0, symbol_samples(self.guard_code) // 2
        return None

    def acq_done(self, pos, corr_re, corr_im, power):
        """Returns align_pos after the second capture, else None. A refuted pair restarts the channel."""
        if self.state == WAIT1:
            self.first = (pos, corr_re, corr_im, power)
            self.state = ACQ2
            return None
        if self.state == WAIT2:
            choice = choose_capture(self.first, (pos, corr_re, corr_im, power), self.guard_code)
            if choice is None:
                self.restart()
                return None
            align, step, _ = choice
            self.nco_freq = wrap(self.nco_freq + step, 24)
            self.state = SEARCH
            return align
        return None

    def fft_done(self, read):
        """Returns (tp or None, slip or None) for the symbol; slip is slip_late."""
        if self.state == SEARCH:
            offset, set_index, _ = search(read)
            self.nco_freq = wrap(self.nco_freq + offset * CARRIER_STEP, 24)
            self.set_index = (set_index + 1) % 4
            self.state = SETTLE
            return None, None
        if self.state == SETTLE:
            self.set_index = (self.set_index + 1) % 4
            self.state = TRACK
            return None, None
        if self.state not in (TRACK, LOCK):
            return None, None

        result = track_symbol(read, self.previous if self.valid else None, self.set_index)
        theta = result["theta"]
        if theta is not None:
            self.nco_freq = wrap(self.nco_freq + (theta >> 4), 24)

        mu = self.timing_mu - result["step"]
        slip = None
        if mu >= 512:
            mu -= 512
            slip = 0
        elif mu < 0:
            mu += 512
            slip = 1
        self.timing_mu = mu

        good = theta is not None and abs(theta) < GOOD_LIMIT and result["present"]
        if self.state == TRACK:
            if theta is not None:
                self.good = self.good + 1 if good else 0
            if self.good >= LOCK_AFTER:
                self.state = LOCK
                self.good = self.bad = self.fail = 0
            else:
                self.fail += 1
                if self.fail >= RESTART_AFTER:
                    self.restart()
                    return result["tp"], slip
        else:
            self.bad = 0 if good else self.bad + 1
            if self.bad >= LOSS_AFTER:
                self.state = TRACK
                self.good = self.bad = self.fail = 0

        self.previous = result["copies"]
        self.valid = True
        self.set_index = (self.set_index + 1) % 4
        return result["tp"], slip
