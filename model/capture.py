"""Model of the capture unit for one channel: buffer writes, flags and overruns."""

ACQ_IDLE, ACQ_WAIT, ACQ_RUN, ACQ_DONE = range(4)
GUARDS = (16, 32, 64, 128)


class Write:
    __slots__ = ("word", "lane", "i", "q")

    def __init__(self, word, lane, i, q):
        self.word, self.lane, self.i, self.q = word, lane, i & 0xFF, q & 0xFF

    def key(self):
        return (self.word, self.lane, self.i, self.q)

    def __repr__(self):
        return f"Write(word={self.word}, lane={self.lane}, i={self.i:#04x}, q={self.q:#04x})"


class CaptureChannel:
    def __init__(self, guard=0):
        self.guard = guard
        self.reset()

    def reset(self):
        self.cnt = 0
        self.slip = 1
        self.acq = ACQ_IDLE
        self.acq_index = 0
        self.aligned = False
        self.armed = False
        self.filling = False
        self.fill_half = 0
        self.ready = [False, False]
        self.half = 0

    @property
    def g(self):
        return GUARDS[self.guard]

    @property
    def n(self):
        return 512 + self.g

    @property
    def sym_ready(self):
        return self.ready[0] or self.ready[1]

    @property
    def acq_ready(self):
        return self.acq == ACQ_DONE

    def sample(self, i, q):
        """Returns (write or None, overrun)."""
        c = self.cnt
        step = self.slip
        self.slip = 1
        ends = c + step >= self.n
        self.cnt = c + step - self.n if ends else c + step

        if self.acq == ACQ_WAIT and c == self.acq_index:
            self.acq = ACQ_RUN
            self.acq_index = 0
        if self.acq == ACQ_RUN:
            index = self.acq_index
            if index == 1023:
                self.acq = ACQ_DONE
            else:
                self.acq_index = index + 1
            return Write(index >> 1, index & 1, i, q), False
        if self.acq != ACQ_IDLE or not self.aligned:
            return None, False

        overrun = False
        write = None
        if c < self.g:
            self.armed = True
        else:
            if self.armed:
                self.armed = False
                free = [h for h in (0, 1) if not self.ready[h]]
                if free:
                    self.filling = True
                    self.fill_half = free[0]
                else:
                    overrun = True
            if self.filling:
                index = c - self.g
                write = Write(256 * self.fill_half + (index >> 1), index & 1, i, q)
        if ends and self.filling:
            self.filling = False
            if not self.sym_ready:
                self.half = self.fill_half
            self.ready[self.fill_half] = True
        return write, overrun

    def release(self, acq):
        if acq:
            if self.acq == ACQ_DONE:
                self.acq = ACQ_IDLE
            return
        if self.ready[self.half]:
            self.ready[self.half] = False
            other = 1 - self.half
            if self.ready[other]:
                self.half = other

    def align(self, pos):
        d = self.cnt - pos
        if d < 0:
            d += self.n
        self.cnt = d & 0x3FF
        self.aligned = True
        self.armed = False
        self.filling = False

    def acquire(self, restart, phase):
        if restart:
            self.cnt = 0
            self.acq = ACQ_RUN
            self.acq_index = 0
            self.aligned = False
        else:
            self.acq = ACQ_WAIT
            self.acq_index = phase
        self.armed = False
        self.filling = False
        self.ready = [False, False]

    def slip_request(self, late):
        self.slip = 0 if late else 2
