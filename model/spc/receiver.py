"""Phase receiver reference model: frame packing, check word, acceptance and unwrap"""

AXES = 9
FRAME_WORDS = AXES + 1
FRAME_BYTES = 4 * FRAME_WORDS
CHECK_SEED = 0x5A5A5A5A
MASK32 = (1 << 32) - 1
LENGTH_BITS = 40


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_word(words):
    """Return the check word of the nine phase words."""
    check = CHECK_SEED
    for word in words[:AXES]:
        check ^= word & MASK32
    return check


def frame_words(phases):
    """Return the ten words of a frame: nine phases taken modulo 2^32, then the check word."""
    if len(phases) != AXES:
        raise ValueError("a frame carries nine phases")
    words = [phase & MASK32 for phase in phases]
    return words + [check_word(words)]


def frame_bytes(words):
    """Return the bytes of a frame in link order, each word most significant byte first."""
    return [(word >> shift) & 0xFF for word in words for shift in (24, 16, 8, 0)]


def words_from_bytes(data):
    """Return the words of a byte sequence whose length is a multiple of four."""
    if len(data) % 4:
        raise ValueError("not a whole number of words")
    return [(data[i] << 24) | (data[i + 1] << 16) | (data[i + 2] << 8) | data[i + 3]
            for i in range(0, len(data), 4)]


class Receiver:
    """Acceptance and unwrap of the phase receiver, from one receiver reset on."""

    def __init__(self):
        self.reset()

    def reset(self):
        """Take the receiver reset: the next accepted frame sets every length to zero."""
        self._primed = False
        self._phases = [0] * AXES
        self._lengths = [0] * AXES

    def accept(self, words):
        """Take the ten words of a 40-byte frame. Return True and update the lengths if it is accepted."""
        if len(words) != FRAME_WORDS:
            return False
        words = [word & MASK32 for word in words]
        if check_word(words) != words[AXES]:
            return False
        for axis in range(AXES):
            if self._primed:
                step = _signed(words[axis] - self._phases[axis], 32)
                self._lengths[axis] = _signed(self._lengths[axis] + step, LENGTH_BITS)
            else:
                self._lengths[axis] = 0
            self._phases[axis] = words[axis]
        self._primed = True
        return True

    def accept_bytes(self, data):
        """Take the bytes seen while ph_frame was high. Only exactly 40 bytes can be accepted."""
        if len(data) != FRAME_BYTES:
            return False
        return self.accept(words_from_bytes(data))

    def lengths(self):
        """Return the nine unwrapped lengths as signed integers."""
        return list(self._lengths)
