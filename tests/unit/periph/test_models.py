#!/usr/bin/env python3
"""Receiver and link reference models against values worked out from the interface specification."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from spc.receiver import Receiver, check_word, frame_bytes, frame_words  # noqa: E402
from spc.links import (position_frame_bytes, spi_read_bits, spi_read_data, spi_write_bits,  # noqa: E402
                       status_word)

results = {"passed": 0, "failed": 0}


def check(name, got, want):
    if got == want:
        results["passed"] += 1
        print("ok    " + name)
    else:
        results["failed"] += 1
        print("FAIL  %s: got %r, expected %r" % (name, got, want))


def bits_value(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


# Frame packing and the check word
check("check word of zero phases", check_word([0] * 9), 0x5A5A5A5A)
check("check word of 1 to 9", frame_words(list(range(1, 10)))[9], 0x5A5A5A5A ^ 1)
check("phases taken modulo 2^32", frame_words([(1 << 32) + 7] + [0] * 8)[0], 7)
check("bytes most significant first", frame_bytes([0x01020304, 0xA0B0C0D0]), [1, 2, 3, 4, 0xA0, 0xB0, 0xC0, 0xD0])
check("forty bytes a frame", len(frame_bytes(frame_words([0] * 9))), 40)

# Acceptance and unwrap
receiver = Receiver()
start = [0xFFFFFFF0, 5, 0x7FFFFFFF, 0x80000000, 0, 0, 0, 0, 100]
check("first frame accepted", receiver.accept(frame_words(start)), True)
check("first frame sets zero lengths", receiver.lengths(), [0] * 9)
moved = [0x00000002, 1, 0x80000000, 0x7FFFFFFF, 0x7FFFFFFF, 0x80000001, 0, 0, 90]
receiver.accept(frame_words(moved))
check("wrapped differences", receiver.lengths(), [18, -4, 1, -1, 0x7FFFFFFF, -0x7FFFFFFF, 0, 0, -10])
bad = frame_words(start)
bad[9] ^= 1
check("bad check word rejected", receiver.accept(bad), False)
check("rejected frame changes no length", receiver.lengths(), [18, -4, 1, -1, 0x7FFFFFFF, -0x7FFFFFFF, 0, 0, -10])
check("nine words rejected", receiver.accept(frame_words(moved)[:9]), False)
check("39 bytes rejected", receiver.accept_bytes(frame_bytes(frame_words(moved))[:39]), False)
check("41 bytes rejected", receiver.accept_bytes(frame_bytes(frame_words(moved)) + [0]), False)
check("40 bytes accepted", receiver.accept_bytes(frame_bytes(frame_words(moved))), True)
receiver.reset()
receiver.accept(frame_words(moved))
check("reset restarts at zero", receiver.lengths(), [0] * 9)

# Lengths wrap at 40 bits
receiver = Receiver()
phase = 0
receiver.accept(frame_words([0] * 9))
for _ in range(257):
    phase = (phase + 0x7FFFFFFF) & 0xFFFFFFFF
    receiver.accept(frame_words([phase] + [0] * 8))
check("40-bit wrap", receiver.lengths()[0], 257 * 0x7FFFFFFF - (1 << 40))

# Position frames
check("status word", status_word(0x105, True, 0x7FF), 0x050007FF)
check("status word without error", status_word(3, False, 0x100), 0x03000100)
frame = position_frame_bytes([0x11223344, 0, 0, 0, 0, 0x55667788], 0xAABBCCDD)
check("position frame length", len(frame), 28)
check("position frame order", frame[:4] + frame[20:], [0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77, 0x88,
                                                      0xAA, 0xBB, 0xCC, 0xDD])

# SPI bits
check("write bits", bits_value(spi_write_bits(0x05, 0x12345678)), 0x050012345678)
check("write bit count", len(spi_write_bits(0x7F, 0)), 48)
check("read bits", bits_value(spi_read_bits(0x7F)), 0xFF0000000000)
check("read data", spi_read_data([0] * 16 + [1, 0] * 16), 0xAAAAAAAA)

print("%d passed, %d failed" % (results["passed"], results["failed"]))
sys.exit(1 if results["failed"] else 0)
