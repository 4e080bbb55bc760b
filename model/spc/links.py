"""Position link frame bytes and SPI transaction bits"""

MASK32 = (1 << 32) - 1
POSE_WORDS = 6
FRAME_BYTES = 4 * (POSE_WORDS + 1)
SPI_BITS = 48


def status_word(sequence, frame_error, solver_bits):
    """Return the status word of a position frame.

    sequence is the count of frames sent since the last sync edge, frame_error is true when a frame was rejected
    or overrun since the previous solution, and solver_bits are bits 9:0 from the solver.
    """
    return ((sequence & 0xFF) << 24) | ((1 << 10) if frame_error else 0) | (solver_bits & 0x3FF)


def position_frame_bytes(pose_words, status):
    """Return the 28 bytes of a position frame: six pose words and the status word, most significant byte first."""
    if len(pose_words) != POSE_WORDS:
        raise ValueError("a position frame carries six pose words")
    words = [word & MASK32 for word in pose_words] + [status & MASK32]
    return [(word >> shift) & 0xFF for word in words for shift in (24, 16, 8, 0)]


def _bits(value, count):
    return [(value >> (count - 1 - i)) & 1 for i in range(count)]


def spi_write_bits(address, data):
    """Return the 48 spi_mosi bits of a register write, first bit first."""
    return _bits(((address & 0x7F) << 40) | (data & MASK32), SPI_BITS)


def spi_read_bits(address):
    """Return the 48 spi_mosi bits of a register read, first bit first."""
    return _bits((1 << 47) | ((address & 0x7F) << 40), SPI_BITS)


def spi_read_data(miso_bits):
    """Return the register value carried by the 48 spi_miso bits of a read, sampled on the rising edges."""
    if len(miso_bits) != SPI_BITS:
        raise ValueError("a transaction has 48 bits")
    value = 0
    for bit in miso_bits[16:]:
        value = (value << 1) | (bit & 1)
    return value
