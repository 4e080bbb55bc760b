#!/usr/bin/env python3
"""Power scenario vectors"""

import argparse
import math
import os
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

from spc.chip import Ambiguous, TIMING  # noqa: E402
from gen_bench import BURST_TIMING, first_samples, make_stage, run_frames, settle, start_chip  # noqa: E402
from vectors import Bench, MASK32, PO_RST, REGISTER, RX_RST, SOLVE_EN, SOLVER_RST, SPI_FIRST_PS, SPI_BIT_PS  # noqa: E402

OUTPUT = os.path.join(ROOT, "tests", "cases", "power")
US = 1000000
INTERVAL = 10 * US
EVENT_BIT = {"INVALID": 0, "FRAME_ERROR": 1, "MEM_DONE": 2, "MEM_REFUSED": 3, "SOLUTION": 4, "SYNC": 5, "OVERRUN": 6}
EVENTS_ALL = 0x7F

# Registers whose value is fixed between the host's own writes, and the rest
STEADY = ("ID", "CTRL", "IRQ_MASK", "MEM_ADDR", "MEM_WDATA0", "MEM_WDATA1", "PO_DELAY", 0x18, 0x7F)
MOVING = ("STATUS", "EVENTS", "FRAMES", "FRAME_ERRORS", "SOLUTIONS", "OVERRUNS", "MEM_RDATA0", "MEM_RDATA1",
          "POSE0", 0x11, 0x12, 0x13, 0x14, 0x15, "POSE_STATUS")

# Chip select fall in sixteenths of a clk period after a rising edge, and the chip select high time after a write
PHASES = 16
TAILS = (1000, 3000, 8000, 14000, 20000, 40000)

# Spans of a sample measured on the design at two lanes, in clk cycles from the last byte of a frame, for the summary
COMMIT = 8
SOLUTION = 732
SENDING = 90
BUSY = 874

# Gaps in microseconds between the measured frames of the receiver run, 9.6 us on average
UNEVEN_GAPS = (0, 8.1, 11.3, 8.6, 10.6, 9.2, 9.8)

SLOW_MOTION = {"velocity": [4.0e3, -3.0e3, 60.0, 0.0, 0.0, 2.0e-8], "index_rate": 5.0e-9, "wobble": True}


class PowerBench(Bench):
    """A bench whose SPI transactions can start at an exact time instead of a jittered one."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.pinned = None
        self.phase_count = 0
        self.tail_count = 0
        self.landings = []
        self.frame_spans = []

    def frame(self, *args, tight=False, **kwargs):
        """A frame as Bench.frame places it; a tight one follows the previous frame after two ph_clk cycles low,
        the shortest gap the link allows, where Bench.frame leaves three."""
        if tight:
            self.next_edge -= 1
        frame_id, first, last = super().frame(*args, **kwargs)
        self.frame_spans.append((first, last))
        return frame_id, first, last

    def _slot(self, at):
        if self.pinned is None:
            return super()._slot(at)
        start, self.pinned = self.pinned, None
        if start < self.spi_free:
            raise ValueError("%s: SPI busy until %.3f us, transaction pinned at %.3f us"
                             % (self.name, self.spi_free / 1e6, start / 1e6))
        return start

    def rising(self, time):
        """The first rising clk edge at or after time."""
        half = self.period // 2
        return half + math.ceil((time - half) / self.period) * self.period

    def pin(self, at, phase=None):
        """Start the next transaction at the phase-th sixteenth of a clk period after the first edge from at."""
        if phase is None:
            phase = self.phase_count % PHASES
            self.phase_count += 1
        start = self.rising(max(at, self.spi_free)) + phase * self.period // PHASES
        self.pinned = start
        return start

    def next_tail(self):
        tail = TAILS[self.tail_count % len(TAILS)]
        self.tail_count += 1
        return tail

    def access(self, name, data=None, at=0, phase=None, need=None, tail=None):
        """A pinned write (data given) or read; notes where it lands for the summary."""
        start = self.pin(at, phase)
        if data is None:
            if need is None:
                need = MASK32 if name in STEADY else 0
            self.read(name, at, need=need)
            landing = start + SPI_FIRST_PS + 11 * SPI_BIT_PS
        else:
            landing = self.write(name, data, at, tail=self.next_tail() if tail is None else tail)
        self.landings.append(landing)
        return landing

    def quiet(self, at, length):
        """No transaction from at for length picoseconds; returns the end."""
        if self.spi_free > at:
            raise ValueError("%s: SPI busy until %.3f us, quiet wanted from %.3f us"
                             % (self.name, self.spi_free / 1e6, at / 1e6))
        self.idle_spi(at + length)
        return at + length

    def irq_after(self, time, cycles):
        """An irq check the given number of clk cycles after time."""
        self.irq(time + self.cycles(cycles))


def enable_solver(bench, stage):
    bench.write("CTRL", SOLVE_EN)
    begin = bench.phase_edge_after(bench.spi_free + 2 * US)
    return first_samples(bench, stage, begin)


def readback(bench, name, data, at=0):
    """A pinned write with its read right after."""
    edge = bench.access(name, data, at)
    bench.access(name)
    return edge


def csr_traffic(stage, bench):
    """Register traffic without a break across frames, so that accesses land in every part of a sample."""
    start_chip(bench, stage)
    stage.move(**SLOW_MOTION)
    begin = enable_solver(bench, stage)

    # Reads, then writes with their read back, pinned at points of one sample
    bench.note("accesses pinned at the points of a sample", begin - US)
    points = (-40, -8, 0, 4, 10, 30, 200, 520, 735, 745, 760, 790, 830, 870, 905, 1000)
    writes = (("IRQ_MASK", 0x00), ("PO_DELAY", 5), ("MEM_ADDR", 0x1ABC), ("CTRL", SOLVE_EN), ("MEM_WDATA0", 0xC0FFEE11),
              ("EVENTS", EVENTS_ALL), ("MEM_WDATA1", 0x5EED5EED), ("PO_DELAY", 0xFFFFFFF9))
    for index, offset in enumerate(points):
        frame_id, first, last = bench.frame(stage.next_phases(), at=begin)
        name = STEADY[index % len(STEADY)] if index % 2 else MOVING[index % len(MOVING)]
        bench.access(name, at=last + bench.cycles(offset) - SPI_FIRST_PS - 11 * SPI_BIT_PS, phase=index % PHASES)
        begin += INTERVAL
    for index, offset in enumerate(points):
        frame_id, first, last = bench.frame(stage.next_phases(), at=begin)
        name, value = writes[index % len(writes)]
        bench.access(name, value, at=last + bench.cycles(offset) - SPI_FIRST_PS - 47 * SPI_BIT_PS,
                     phase=(3 * index + 1) % PHASES, tail=TAILS[index % len(TAILS)])
        bench.access(name, need=MASK32 if name in STEADY else 0)
        begin += 2 * INTERVAL

    # Back-to-back traffic over a stream of frames
    bench.note("back-to-back register traffic over a stream of frames", begin - US)
    stream_start = begin - 3 * US
    frames = 22
    ids, last = run_frames(bench, stage, frames, begin, measured=True)
    stream_end = last + bench.cycles(1100)
    bench.spi_free = max(bench.spi_free, stream_start)
    count = 0
    values = {"IRQ_MASK": lambda: 0, "MEM_ADDR": lambda: bench.rng.getrandbits(13),
              "MEM_WDATA0": lambda: bench.rng.getrandbits(32), "MEM_WDATA1": lambda: bench.rng.getrandbits(32),
              "PO_DELAY": lambda: bench.rng.getrandbits(32), "CTRL": lambda: SOLVE_EN,
              "EVENTS": lambda: bench.rng.getrandbits(7)}
    writable = list(values)
    while bench.spi_free < stream_end:
        kind = count % 4
        if kind == 0:
            name = writable[count // 4 % len(writable)]
            readback(bench, name, values[name]())
        elif kind == 1:
            bench.access(MOVING[count // 4 % len(MOVING)])
        elif kind == 2:
            bench.access(STEADY[count // 4 % len(STEADY)])
        else:
            # A write cut short, which must change nothing, and a read half a period after it
            bench.pin(bench.spi_free)
            bench.write("IRQ_MASK", 0x7F, nbits=20 + count % 27, tail=20000)
            bench.access("IRQ_MASK")
        count += 1

    bench.write("PO_DELAY", 2, at=settle(bench, last))
    bench.read("PO_DELAY")
    for name in ("FRAMES", "FRAME_ERRORS", "SOLUTIONS", "OVERRUNS", "STATUS", "EVENTS"):
        bench.read(name)
    return bench


def csr_idle(stage, bench):
    """Events, counters and memory accesses that reach the registers while no transaction runs."""
    start_chip(bench, stage)
    stage.move(**SLOW_MOTION)
    bench.mem_write(8, 62, 0x0123456789ABCDEF)
    bench.mem_write(8, 63, 0xFEDCBA9876543210)
    begin = enable_solver(bench, stage)
    bench.write("EVENTS", EVENTS_ALL, at=begin + 2 * INTERVAL)

    # Sync in a long quiet stretch with its interrupt enabled
    bench.write("IRQ_MASK", 1 << EVENT_BIT["SYNC"])
    quiet = bench.spi_free + US
    bench.note("sync in a quiet stretch", quiet)
    end = bench.quiet(quiet, 30 * US)
    edge = quiet + 12 * US + 3777
    bench.irq(edge - 2 * US)
    bench.sync(edge)
    bench.irq_after(edge, 8)
    bench.irq_after(edge, 400)
    bench.irq(end - 1000)

    # First transaction after the quiet stretch clears the event
    bench.note("clearing write right after the quiet stretch", end)
    cleared = bench.access("EVENTS", 1 << EVENT_BIT["SYNC"], at=end, tail=1000)
    bench.irq_after(cleared, 8)
    bench.access("EVENTS", need=1 << EVENT_BIT["SYNC"])

    # Solution, frame error and overrun events with no transaction near them
    mask = 1 << EVENT_BIT["SOLUTION"] | 1 << EVENT_BIT["FRAME_ERROR"] | 1 << EVENT_BIT["OVERRUN"]
    bench.write("IRQ_MASK", mask)
    begin = bench.phase_edge_after(bench.spi_free + 4 * US)
    bench.note("a solution in a quiet stretch", begin)
    frame_id, _, last = bench.frame(stage.next_phases(), at=begin)
    bench.quiet(bench.spi_free, last + bench.cycles(1300) - bench.spi_free)
    bench.irq(last + bench.cycles(20))
    bench.irq_after(last, 1250)
    bench.access("EVENTS", 1 << EVENT_BIT["SOLUTION"] | 1 << EVENT_BIT["INVALID"])
    bench.irq_after(bench.spi_free, 10)

    begin = bench.phase_edge_after(bench.spi_free + 5 * US)
    bench.note("a rejected frame in a quiet stretch", begin)
    _, _, last = bench.frame(stage.phases(), at=begin, nbytes=24)
    bench.quiet(bench.spi_free, last + bench.cycles(200) - bench.spi_free)
    bench.irq_after(last, 30)
    bench.access("FRAME_ERRORS")
    bench.access("EVENTS", 1 << EVENT_BIT["FRAME_ERROR"])
    bench.irq_after(bench.spi_free, 10)

    begin = bench.phase_edge_after(bench.spi_free + 5 * US)
    bench.note("three frames in a burst in a quiet stretch", begin)
    for number in range(3):
        _, _, last = bench.frame(stage.next_phases(), at=begin + number * 500000)
    bench.quiet(bench.spi_free, last + bench.cycles(2400) - bench.spi_free)
    bench.irq_after(last, 40)
    bench.access("OVERRUNS")
    bench.access("EVENTS", need=1 << EVENT_BIT["OVERRUN"])
    bench.access("EVENTS", EVENTS_ALL)
    bench.irq_after(bench.spi_free, 10)

    # SYNC_TIME across a quiet stretch, where only the cycle counter runs
    bench.note("SYNC_TIME across a quiet stretch", bench.spi_free)
    first_sync = bench.spi_free + US
    bench.sync(first_sync)
    bench.save("SYNC_TIME", 0, first_sync + 500000)
    end = bench.quiet(bench.spi_free, 45 * US)
    second_sync = end - 4 * US + 4321
    bench.sync(second_sync)
    bench.delta("SYNC_TIME", 0, int(round((second_sync - first_sync) / bench.period)), 2, end)
    bench.access("EVENTS", EVENTS_ALL)

    # Memory reads that end in a quiet stretch, one waiting for a solve and one for a lookup
    bench.write("IRQ_MASK", 1 << EVENT_BIT["MEM_DONE"])
    loaded = sorted(stage.points or {(0, 256)})
    for label, memory, word, offset, wait in (("calibration read waiting for a solve", 8, 62, 40, 1200),
                                             ("profile read waiting for a lookup", *loaded[len(loaded) // 2], 770,
                                              500)):
        begin = bench.phase_edge_after(bench.spi_free + 6 * US)
        bench.note(label, begin)
        bench.write("MEM_ADDR", memory << 9 | word, at=begin - 5 * US)
        _, _, last = bench.frame(stage.next_phases(), at=begin)
        edge = bench.write_landing("MEM_CMD", 1, last + bench.cycles(offset))
        bench.quiet(bench.spi_free, edge + bench.cycles(wait) - bench.spi_free)
        bench.irq_after(edge, wait - 1)
        bench.access("MEM_RDATA0")
        bench.access("MEM_RDATA1")
        bench.access("STATUS", need=1)
        bench.access("EVENTS", 1 << EVENT_BIT["MEM_DONE"], tail=1000)
        bench.irq_after(bench.spi_free, 10)

    # Memory commands and register reads each as the first transaction after a quiet stretch
    bench.write("IRQ_MASK", 0)
    bench.note("first transactions after quiet stretches", bench.spi_free)
    for index, (name, data) in enumerate((("PO_DELAY", None), ("IRQ_MASK", 0x55), ("FRAMES", None),
                                          ("MEM_WDATA1", 0xA5A5F00F), ("SOLUTIONS", None), ("PO_DELAY", 6),
                                          ("EVENTS", None), ("CTRL", SOLVE_EN), ("MEM_RDATA1", None))):
        end = bench.quiet(bench.spi_free, (8 + 3 * index) * US)
        bench.access(name, data, at=end, phase=(5 * index + 3) % PHASES, tail=1000 if data is not None else None)
        if data is not None:
            bench.access(name)
    end = bench.quiet(bench.spi_free, 12 * US)
    bench.pin(end, 9)
    bench.mem_read(8, 63, at=end, wait=bench.cycles(60))
    end = bench.quiet(bench.spi_free, 12 * US)
    bench.pin(end, 13)
    bench.mem_write(5, 511, 0x7E57C0DE)
    end = bench.quiet(bench.spi_free, 15 * US)
    bench.pin(end, 6)
    bench.mem_read(5, 511, at=end, wait=bench.cycles(60))
    end = bench.quiet(bench.spi_free, 12 * US)
    bench.pin(end, 2)
    bench.write("MEM_CMD", 1)
    bench.quiet(bench.spi_free, 4 * US)
    bench.read("MEM_RDATA0")
    bench.read("MEM_RDATA1")
    bench.write("PO_DELAY", 2)
    ids, last = run_frames(bench, stage, 2, bench.phase_edge_after(bench.spi_free + US))
    for name in ("FRAMES", "FRAME_ERRORS", "SOLUTIONS", "OVERRUNS", "STATUS", "EVENTS"):
        bench.read(name, settle(bench, last))
    return bench


def soft_resets(stage, bench):
    """Each soft reset in idle, in a phase frame, in a solve and in a position frame, then normal frames."""
    start_chip(bench, stage)
    stage.move(**SLOW_MOTION)
    begin = enable_solver(bench, stage)
    ids, last = run_frames(bench, stage, 1, begin)

    def frames_after(at, count=2, solutions_known=True):
        ids, last = run_frames(bench, stage, count, bench.phase_edge_after(at))
        bench.read("FRAMES", settle(bench, last))
        bench.read("SOLUTIONS", need=MASK32 if solutions_known else 0)
        return ids, last

    def reset_for_one_write(bits, at, label):
        bench.note(label, at)
        edge = bench.access("CTRL", SOLVE_EN | bits, at=at)
        bench.access("STATUS", need=(2 if bits & RX_RST else 0) | (8 if bits & SOLVER_RST else 0))
        clear = bench.access("CTRL", SOLVE_EN)
        return edge, clear

    # Receiver reset in idle, in a phase frame, in a solve after the load and in a position frame
    _, clear = reset_for_one_write(RX_RST, settle(bench, last) + 5 * US, "RX_RST in idle")
    bench.access("FRAMES")
    ids, last = frames_after(bench.after_rx_reset(clear))

    begin = bench.phase_edge_after(bench.spi_free + 4 * US)
    bench.note("RX_RST in a phase frame", begin)
    frame_id, first, last = bench.frame(stage.next_phases(), at=begin)
    bench.write_landing("CTRL", SOLVE_EN | RX_RST, first + 9 * 20000)
    clear = bench.access("CTRL", SOLVE_EN)
    ids, last = frames_after(bench.after_rx_reset(clear))

    begin = bench.phase_edge_after(bench.spi_free + 4 * US)
    bench.note("RX_RST in a solve", begin)
    frame_id, first, last = bench.frame(stage.next_phases(), at=begin)
    bench.write_landing("CTRL", SOLVE_EN | RX_RST, last + bench.cycles(200))
    clear = bench.access("CTRL", SOLVE_EN)
    ids, last = frames_after(bench.after_rx_reset(clear) + 10 * US)

    begin = bench.phase_edge_after(bench.spi_free + 4 * US)
    bench.note("RX_RST in a position frame", begin)
    frame_id, first, last = bench.frame(stage.next_phases(), at=begin)
    ctrl_in_frame(bench, frame_id, 30, SOLVE_EN | RX_RST)
    clear = bench.write("CTRL", SOLVE_EN)
    ids, last = frames_after(bench.after_rx_reset(clear))

    # Solver reset in idle, over a phase frame and in a solve, during and after the load of the lengths
    _, clear = reset_for_one_write(SOLVER_RST, settle(bench, last) + 5 * US, "SOLVER_RST in idle")
    bench.access("SOLUTIONS")
    begin = first_samples(bench, stage, bench.phase_edge_after(clear + 5 * US))
    ids, last = run_frames(bench, stage, 1, begin)

    begin = bench.phase_edge_after(max(settle(bench, last), bench.spi_free) + 4 * US)
    bench.note("SOLVER_RST over a phase frame", begin)
    frame_id, first, last = bench.frame(stage.next_phases(), at=begin)
    bench.write_landing("CTRL", SOLVE_EN | SOLVER_RST, first + 4 * 20000)
    clear = bench.access("CTRL", SOLVE_EN)
    begin = first_samples(bench, stage, bench.phase_edge_after(clear + 5 * US))

    for offset in (12, 420):
        begin += INTERVAL
        bench.note("SOLVER_RST %d cycles into a solve" % offset, begin)
        frame_id, first, last = bench.frame(stage.next_phases(), at=begin)
        bench.write_landing("CTRL", SOLVE_EN | SOLVER_RST, last + bench.cycles(offset))
        clear = bench.access("CTRL", SOLVE_EN)
        begin = first_samples(bench, stage, bench.phase_edge_after(clear + 5 * US))

    # Position link reset in idle, in a phase frame, in a solve and in a position frame, each followed by a sync
    last = begin
    for label in ("idle", "a phase frame", "a solve", "a position frame"):
        begin = bench.phase_edge_after(max(settle(bench, last), bench.spi_free) + 4 * US)
        bench.note("PO_RST in %s" % label, begin)
        if label == "idle":
            bench.access("CTRL", SOLVE_EN | PO_RST, at=begin)
            clear = bench.access("CTRL", SOLVE_EN)
        elif label == "a position frame":
            frame_id, first, last = bench.frame(stage.next_phases(), at=begin)
            bench.po_reset(frame_id, 50, SOLVE_EN | PO_RST)
            clear = bench.write("CTRL", SOLVE_EN)
        else:
            frame_id, first, last = bench.frame(stage.next_phases(), at=begin)
            landing = first + 15 * 20000 if label == "a phase frame" else last + bench.cycles(60)
            bench.write_landing("CTRL", SOLVE_EN | PO_RST, landing)
            clear = bench.access("CTRL", SOLVE_EN, tail=1000)
        bench.sync(clear + bench.cycles(12))
        ids, last = frames_after(max(clear + 3 * US, settle(bench, last)), solutions_known=label != "a position frame")

    # Every soft reset together in idle, then the receiver and the solver start over
    _, clear = reset_for_one_write(RX_RST | SOLVER_RST | PO_RST, settle(bench, last) + 5 * US,
                                   "all soft resets in idle")
    bench.sync(clear + bench.cycles(30))
    stage.restart()
    begin = first_samples(bench, stage, bench.after_rx_reset(clear + US))
    ids, last = run_frames(bench, stage, 2, begin)
    for name in ("FRAMES", "FRAME_ERRORS", "SOLUTIONS", "OVERRUNS", "STATUS"):
        bench.read(name, settle(bench, last))
    return bench


def ctrl_in_frame(bench, frame_id, offset_cycles, control):
    """Write CTRL inside the position frame of frame_id without cutting it, placed as for a position link reset."""
    start = bench.word8[frame_id] - 100000
    if bench.spi_free > start:
        raise ValueError("CTRL write for frame %d: SPI busy until %.3f us" % (frame_id, bench.spi_free / 1e6))
    earliest = bench.word8[frame_id] + bench.cycles(300)
    latest = bench.word8[frame_id] + bench.cycles(1000 + offset_cycles)
    bench.spi.append((start, "PORST %x %x %x" % (frame_id, bench.cycles(offset_cycles), control)))
    bench.spi_free = latest + SPI_BIT_PS + SPI_FIRST_PS
    bench._event(earliest, "write_spread", earliest, latest, REGISTER["CTRL"], control)


def pin_resets(stage, bench):
    """rst_n in a phase frame, in a solve, in a position frame and in idle, then normal frames."""
    start_chip(bench, stage)
    stage.move(**SLOW_MOTION)
    begin = enable_solver(bench, stage)
    ids, last = run_frames(bench, stage, 1, begin)

    def after_reset(release, label):
        bench.note(label, release)
        bench.spi_free = max(bench.spi_free, release)
        bench.pin(release, 0)
        bench.read("IRQ_MASK", at=release)
        for name in ("PO_DELAY", "CTRL", "FRAMES", "SOLUTIONS", "EVENTS"):
            bench.access(name)
        bench.write("PO_DELAY", 5)
        bench.write("IRQ_MASK", 1 << EVENT_BIT["SOLUTION"])
        stage.restart()
        begin = enable_solver(bench, stage)
        ids, last = run_frames(bench, stage, 1, begin)
        return last

    # In a phase frame, at a word boundary and inside a word
    for byte in (12, 29):
        begin = bench.phase_edge_after(max(settle(bench, last), bench.spi_free) + 4 * US)
        bench.note("rst_n at byte %d of a phase frame" % byte, begin)
        frame_id, first, _ = bench.frame(stage.next_phases(), at=begin)
        release = bench.reset(first + byte * 20000 - 3000, 100000)
        last = after_reset(release, "after rst_n in a phase frame")

    # In a solve, then in a position frame
    begin = bench.phase_edge_after(max(settle(bench, last), bench.spi_free) + 4 * US)
    bench.note("rst_n in a solve", begin)
    frame_id, first, last = bench.frame(stage.next_phases(), at=begin)
    release = bench.reset(last + bench.cycles(333) + 1234, 150000)
    last = after_reset(release, "after rst_n in a solve")

    begin = bench.phase_edge_after(max(settle(bench, last), bench.spi_free) + 4 * US)
    bench.note("rst_n in a position frame", begin)
    frame_id, first, last = bench.frame(stage.next_phases(), at=begin)
    release = bench.reset_in_frame(frame_id, 50, 100000)
    last = after_reset(release, "after rst_n in a position frame")

    # In idle after a quiet stretch, with the first transaction as rst_n rises
    quiet = settle(bench, last)
    bench.spi_free = max(bench.spi_free, quiet)
    end = bench.quiet(bench.spi_free, 25 * US)
    bench.note("rst_n after a quiet stretch", end)
    release = bench.reset(end + 777, 100000)
    last = after_reset(release, "after rst_n in idle")
    for name in ("FRAMES", "FRAME_ERRORS", "SOLUTIONS", "OVERRUNS", "STATUS", "EVENTS", "PO_DELAY"):
        bench.read(name, settle(bench, last))
    bench.irq(bench.spi_free + 100000)
    bench.write("IRQ_MASK", 0)
    return bench


def rx_wake(stage, bench):
    """Frames after quiet stretches of the receiver, and frames back to back."""
    bench.noise = True
    start_chip(bench, stage)
    stage.move(**SLOW_MOTION)

    # Receiver alone: bursts at the shortest legal gap after quiet stretches
    bench.note("bursts of frames at the shortest gap", bench.spi_free)
    at = bench.spi_free + 2 * US
    for count, quiet in ((8, 20 * US), (3, 35 * US), (5, 12 * US)):
        at = bench.phase_edge_after(at + quiet)
        bench.frame(stage.next_phases(), at=at)
        for _ in range(count - 1):
            bench.frame(stage.next_phases(), tight=True)
        last = bench.edge_time(bench.last_end)
        bench.spi_free = max(bench.spi_free, last + US)
        bench.read("FRAMES")
        bench.read("FRAME_ERRORS")
        at = bench.spi_free

    # Pairs at gaps that grow by one ph_clk period from the shortest
    bench.note("pairs of frames at growing gaps", at)
    for gap in range(8):
        at = bench.phase_edge_after(at + 6 * US + 1777 * gap)
        _, _, last = bench.frame(stage.next_phases(), at=at)
        bench.frame(stage.next_phases(), at=bench.edge_time(2 * (bench.next_edge - 1 + gap)) - 5000, tight=gap == 0)
        at = bench.edge_time(bench.last_end)
    bench.read("FRAMES", at + US)
    bench.read("FRAME_ERRORS")

    # A rejected frame after a quiet stretch, and a good one at the shortest gap behind it
    bench.note("rejected frames after quiet stretches", bench.spi_free)
    for nbytes in (39, 41):
        at = bench.phase_edge_after(bench.spi_free + 15 * US)
        bench.frame(stage.phases(), at=at, nbytes=nbytes)
        bench.frame(stage.next_phases(), tight=True)
        bench.spi_free = max(bench.spi_free, bench.edge_time(bench.last_end) + US)
        bench.read("FRAMES")
        bench.read("FRAME_ERRORS")

    # Solved frames at uneven gaps, each after the receiver went quiet, then after long quiet stretches. The bench
    # holds the mean gap of measured frames to 1,150 cycles, so only the first group is measured. Gaps below the
    # model's longest sample need the spans measured on the design, as in the saturated burst of the workload run.
    begin = enable_solver(bench, stage)
    bench.note("solved frames at uneven gaps", begin)
    bench.timing(begin, **BURST_TIMING)
    at = begin
    for gap in UNEVEN_GAPS:
        at += int(gap * US)
        _, _, last = bench.frame(stage.next_phases(), at=at, measured=True)
    bench.timing(settle(bench, last), **TIMING)
    bench.read("FRAMES", at + 4 * US)
    bench.note("solved frames after long quiet stretches", bench.spi_free)
    at = settle(bench, last)
    for quiet in (17, 41):
        at = bench.phase_edge_after(at + quiet * US + 3333)
        bench.idle_spi(at + 4 * US)
        _, _, last = bench.frame(stage.next_phases(), at=at)
        at = last
    bench.read("FRAMES", settle(bench, last))

    # Bursts while the solver runs, the last frame of each replacing the held one
    for count in (2, 3, 6):
        begin = bench.phase_edge_after(bench.spi_free + 20 * US)
        bench.note("%d frames back to back while solving" % count, begin)
        bench.frame(stage.next_phases(), at=begin)
        for _ in range(count - 1):
            bench.frame(stage.next_phases(), tight=True)
        last = bench.edge_time(bench.last_end)
        bench.read("OVERRUNS", settle(bench, last) + 2 * US)
        bench.read("FRAMES")
    ids, last = run_frames(bench, stage, 2, bench.phase_edge_after(bench.spi_free + 6 * US))
    for name in ("FRAMES", "FRAME_ERRORS", "SOLUTIONS", "OVERRUNS", "STATUS"):
        bench.read(name, settle(bench, last))
    return bench


def po_link(stage, bench):
    """PO_DELAY while the link is idle and while it sends, syncs in quiet stretches and frames after them."""
    start_chip(bench, stage, load=False)

    # Every setting written after a quiet stretch of the link
    bench.note("PO_DELAY after quiet stretches", bench.spi_free)
    for index, setting in enumerate((6, 0, 3, 7, 1, 5, 4, 2)):
        end = bench.quiet(bench.spi_free, 6 * US + 1111 * index)
        bench.access("PO_DELAY", 0xFFFFFFF8 | setting, at=end, phase=(7 * index) % PHASES, tail=TAILS[index % 6])
        bench.access("PO_DELAY")

    bench.load(stage.cal, stage.profiles, stage.points)
    stage.move(**SLOW_MOTION)
    begin = enable_solver(bench, stage)

    # A sync in a quiet stretch, then frames that count from it
    bench.note("sync in a quiet stretch", begin)
    end = bench.quiet(max(bench.spi_free, begin), 20 * US)
    bench.sync(end - 9 * US + 2222)
    ids, last = run_frames(bench, stage, 3, bench.phase_edge_after(end), interval=INTERVAL - 50000, measured=True)
    bench.read("POSE_STATUS", settle(bench, last))

    # PO_DELAY written inside position frames in each clk cycle of po_clk, and between frames
    begin = bench.phase_edge_after(bench.spi_free + 4 * US)
    bench.note("PO_DELAY inside position frames and between them", begin)
    for phase, setting, offset in ((0, 5, 10), (1, 1, 45), (2, 6, 80), (2, 0, 3), (0, 3, 60), (1, 2, 20)):
        frame_id, _, last = bench.frame(stage.next_phases(), at=begin)
        bench.po_delay_in_frame(frame_id, offset, phase, setting)
        bench.read("PO_DELAY")
        bench.access("PO_DELAY", setting ^ 4, at=last + bench.cycles(960))
        bench.access("PO_DELAY", need=MASK32)
        begin += 2 * INTERVAL

    # Position link reset inside a frame, then a sync in a quiet stretch
    frame_id, _, last = bench.frame(stage.next_phases(), at=begin)
    bench.note("PO_RST inside a position frame", begin)
    bench.po_reset(frame_id, 40, SOLVE_EN | PO_RST)
    bench.write("CTRL", SOLVE_EN, tail=1000)
    end = bench.quiet(bench.spi_free, 15 * US)
    bench.sync(end - 5 * US + 555)
    ids, last = run_frames(bench, stage, 2, bench.phase_edge_after(end))

    # Frames after quiet stretches of the link
    bench.note("position frames after quiet stretches", bench.spi_free)
    at = settle(bench, last)
    for quiet in (15, 30):
        at = bench.phase_edge_after(at + quiet * US + 1357)
        bench.idle_spi(at + 2 * US)
        _, _, last = bench.frame(stage.next_phases(), at=at)
        at = last
    bench.write("PO_DELAY", 2, at=settle(bench, last))
    bench.read("PO_DELAY")
    bench.read("FRAMES")
    bench.read("POSE_STATUS")
    return bench


RUNS = {"csr_traffic": csr_traffic, "csr_idle": csr_idle, "soft_resets": soft_resets, "pin_resets": pin_resets,
        "rx_wake": rx_wake, "po_link": po_link}
SEEDS = {"csr_traffic": 41, "csr_idle": 42, "soft_resets": 43, "pin_resets": 44, "rx_wake": 45, "po_link": 46}


def plusargs(name):
    return "+test=%s +vectors=tests/cases/power/%s.vec +verilator+rand+reset+2 +verilator+seed+%d" % (
        name, name, SEEDS[name])


def landing_summary(bench):
    """Count the pinned accesses that reach clk in each part of a sample, at the spans measured on the design."""
    parts = {"receiving": 0, "solving": 0, "sending": 0, "lookup": 0, "idle": 0}
    for landing in bench.landings:
        part = "idle"
        for first, last in bench.frame_spans:
            if first <= landing < last + bench.cycles(COMMIT):
                part = "receiving"
            elif landing < last + bench.cycles(COMMIT + SOLUTION):
                part = "solving" if landing >= last else part
            elif landing < last + bench.cycles(COMMIT + SOLUTION + SENDING):
                part = "sending"
            elif landing < last + bench.cycles(COMMIT + BUSY):
                part = "lookup"
            else:
                continue
            if part != "idle":
                break
        parts[part] += 1
    return parts


def generate(name, output):
    """Write one run in two passes, as the chip testbench vectors are written."""
    seed = SEEDS[name]
    stage = make_stage(name, seed)
    dry = PowerBench(name, seed, dry=True)
    RUNS[name](stage, dry)
    dry.finish(None)
    stage = make_stage(name, seed)
    stage.points = {(memory, word) for memory, word in dry.chip.touched if memory < 8}
    bench = PowerBench(name, seed)
    RUNS[name](stage, bench)
    path = os.path.join(output, name + ".vec")
    summary = bench.finish(path)
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(text.replace("# generated by tests/gen/gen_bench.py", "# generated by tests/gen/gen_power.py", 1))
    reads = [line.split() for line in text.splitlines() if line.startswith("C ") and line.split()[2] == "R"]
    summary["fixed"] = sum(1 for fields in reads if int(fields[5], 16) == MASK32)
    summary["reads"] = len(reads)
    summary["irq"] = sum(1 for line in text.splitlines() if line.startswith("X ") and line.split()[2] == "IRQ")
    summary["landings"] = landing_summary(bench)
    return summary


def main():
    parser = argparse.ArgumentParser(description="Write the power scenario vectors.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--output", default=OUTPUT)
    options = parser.parse_args()
    os.makedirs(options.output, exist_ok=True)
    for name in options.runs or RUNS:
        began = time.time()
        try:
            summary = generate(name, options.output)
        except Ambiguous as problem:
            sys.exit("%s: %s" % (name, problem))
        print("%-12s %3d phase frames, %3d position frames, %4d SPI transactions, %8.1f us (%.1f s)"
              % (name, summary["frames"], summary["outputs"], summary["spi"], summary["end_us"], time.time() - began))
        print("             %d of %d reads fixed in all 32 bits, %d irq checks"
              % (summary["fixed"], summary["reads"], summary["irq"]))
        if any(summary["landings"].values()):
            print("             pinned accesses reaching clk: %s"
                  % ", ".join("%d %s" % (count, part) for part, count in summary["landings"].items()))
    with open(os.path.join(options.output, "runs.txt"), "w") as handle:
        handle.write("# generated by tests/gen/gen_power.py, do not edit\n")
        for name in RUNS:
            handle.write(plusargs(name) + "\n")


if __name__ == "__main__":
    main()
