#!/usr/bin/env python3
"""Chip testbench vectors"""

import argparse
import contextlib
import os
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

from spc import map_interp, solver  # noqa: E402
from spc.chip import Ambiguous, TIMING  # noqa: E402
from stage import Stage  # noqa: E402
from vectors import Bench, HEADER, MASK32, PERIOD_PS, SOLVE_EN, RX_RST, SOLVER_RST, PO_RST  # noqa: E402

OUTPUT = os.path.join(ROOT, "tests", "cases", "bench")
US = 1000000

# Clock period and frame interval of the vectors. The defaults are the 115 MHz grade's, whose vectors in
# tests/cases/bench are locked; --period-ps and --interval-ns set them for another grade (main sets these two).
#
# Which times follow which setting:
# - Frame spacing follows INTERVAL: every multiple or fraction of INTERVAL (run_frames, first_samples' 3/2 and 5/2,
#   the frames at INTERVAL // 2 before enable), so that a frame interval is the same number of clk cycles (1,150)
#   at every grade. A time placed from a frame two or more intervals back is written in intervals too.
# - Spans in clk cycles follow the clock through bench.cycles(): the burst windows, BUSY_CYCLES, LOAD_TARGET,
#   settle(), the landings of writes inside a solve, the SYNC_TIME delta.
# - Offsets in US or ps that place an SPI transaction, a sync, a reset or a note a few microseconds before or after
#   a frame stay in time: the SPI bit (40 ns) and ph_clk (20 ns) are the board's and do not change with the grade,
#   and the generator's model rejects a read whose value these offsets would leave open. So do the idle window
#   (20 us) and the gaps after SPI traffic.
# - The stage moves per frame, so each run's trajectory and seeds stay the same at every grade.
DEFAULT_INTERVAL = 10 * US
INTERVAL = DEFAULT_INTERVAL
PERIOD = PERIOD_PS
EVENTS_ALL = 0x7F
TRAVEL = 2.0e7
TRAVEL_FRAMES = 60

# Saturated burst of the workload run. The specification leaves the solver's cycle count open, so the burst narrows
# the model's windows to the spans measured on the design at two lanes: the commit 8 cycles after the last byte, the
# solution 732 cycles and the next held sample 874 cycles after the commit.
BUSY_CYCLES = 874
BURST_TIMING = {"accept": (6, 10), "solution": (726, 742), "busy": (872, 876)}
BURST_PERIODS = 5
BURST_OFFSETS = (250, 550)

# Lower bound of a sample, start to its solution and to the end of its lookup, for the frames of the spi run whose
# reads must fall inside the solve: the model's 600 cycles less a margin under the design's 730 (doc/verification.rst)
COLLISION_MIN = 650


def collision_timing():
    return {"solution": (COLLISION_MIN, TIMING["solution"][1]), "busy": (COLLISION_MIN, TIMING["busy"][1])}


# Commit of the frame that meets the load of a held sample, in cycles after that sample starts
LOAD_TARGET = 13

# The spi run moves the home height of one axis at a time by up to this many u
HOME_OFFSET_MAX = 7


def start_chip(bench, stage, reset_length=100000, load=True):
    """Reset from a random state, check the reset values and load the memories."""
    release = bench.reset(20000, reset_length)
    bench.note("reset released", release)
    bench.read("ID", release)
    for name in ("CTRL", "EVENTS", "IRQ_MASK", "FRAMES", "FRAME_ERRORS", "SOLUTIONS", "OVERRUNS"):
        bench.read(name)
    bench.read("STATUS")
    if load:
        bench.load(stage.cal, stage.profiles, stage.points)
    return bench.spi_free


def run_frames(bench, stage, count, start, interval=None, measured=False, skip=()):
    """Frames of the stage's trajectory every interval (default INTERVAL) from start; returns their ids and the last edge."""
    if interval is None:
        interval = INTERVAL
    ids = []
    last = start
    for number in range(count):
        if number in skip:
            stage.advance()
            continue
        frame_id, _, last = bench.frame(stage.next_phases(), at=start + number * interval, measured=measured)
        ids.append(frame_id)
    return ids, last


def first_samples(bench, stage, begin):
    """The first two frames after enable or a solver reset; the second waits for the longer first sample."""
    run_frames(bench, stage, 1, begin)
    run_frames(bench, stage, 1, begin + 3 * INTERVAL // 2)
    return begin + 5 * INTERVAL // 2


def settle(bench, after):
    """The time by which every sample started before after has been sent."""
    return after + bench.cycles(1600)


def check_counters(bench, at, need_pose=True):
    for name in ("FRAMES", "FRAME_ERRORS", "SOLUTIONS", "OVERRUNS", "EVENTS", "STATUS"):
        bench.read(name, at)
    if need_pose:
        for address in range(0x10, 0x17):
            bench.read(address)


def workload(stage, bench):
    start_chip(bench, stage, reset_length=200000)

    bench.write("CTRL", SOLVE_EN)
    begin = bench.phase_edge_after(bench.spi_free + 2 * US)
    bench.note("solver enabled, two warm-up frames", begin)
    stage.move(velocity=[3.0e4, -2.0e4, 500.0, 0.0, 0.0, 1.0e-7], index_rate=2.0e-8, wobble=True)
    first = first_samples(bench, stage, begin)

    # Sustained frames with reads of FRAMES between them
    count = 12
    bench.note("sustained frames at %s kHz" % ("%.4g" % (1e9 / INTERVAL)), first - 5000)
    bench.figure("full_start_ns", first)
    ids, last = run_frames(bench, stage, count, first, measured=True)
    for number in range(count - 1):
        bench.read("FRAMES", first + number * INTERVAL + 2 * US)
    bench.sync(first + 6 * INTERVAL + 3 * US / 2)
    full_end = settle(bench, last)
    bench.figure("full_end_ns", full_end)

    # Idle: ph_clk and po_clk run, no frames, spi_cs_n high
    idle_start = full_end + 2 * US
    idle_end = idle_start + 20 * US
    bench.figure("idle_start_ns", idle_start)
    bench.figure("idle_end_ns", idle_end)
    bench.note("idle window", idle_start)
    bench.idle_spi(idle_end + US)

    check_counters(bench, idle_end + US)
    bench.write("EVENTS", EVENTS_ALL)
    bench.read("EVENTS")

    # Saturated burst: two frames in every solution time, so that each solution is followed at once by the next
    # and the first of the two frames is replaced by the second
    begin = bench.phase_edge_after(bench.spi_free + 2 * US)
    bench.note("saturated burst", begin)
    bench.timing(begin, **BURST_TIMING)
    _, _, last = bench.frame(stage.next_phases(), at=begin, saturated=True)
    commit = last + bench.cycles(8)
    for period in range(BURST_PERIODS):
        for offset in BURST_OFFSETS:
            target = commit + bench.cycles(period * BUSY_CYCLES + offset)
            _, _, last = bench.frame(stage.next_phases(), at=target - 39 * 10000 - bench.cycles(8), saturated=True)

    # A frame that arrives while a held sample loads its lengths replaces that sample
    bench.note("a frame in the load of a held sample", settle(bench, last))
    _, _, last = bench.frame(stage.next_phases(), at=settle(bench, last))
    commit = last + bench.cycles(8)
    for offset in (BURST_OFFSETS[0], BUSY_CYCLES + LOAD_TARGET):
        _, _, last = bench.frame(stage.next_phases(), at=commit + bench.cycles(offset) - 39 * 10000 - bench.cycles(8))
    check_counters(bench, settle(bench, last))
    return bench


def resets(stage, bench):
    start_chip(bench, stage)
    stage.move(velocity=[-1.5e4, 2.5e4, -300.0, 0.0, 0.0, -5.0e-8], index_rate=-1.0e-8, wobble=True)
    bench.write("CTRL", SOLVE_EN)
    begin = first_samples(bench, stage, bench.phase_edge_after(bench.spi_free + 2 * US))
    run_frames(bench, stage, 2, begin)
    begin += 2 * INTERVAL

    # Receiver soft reset in the middle of a frame
    bench.note("RX_RST in the middle of a frame", begin - 3 * US)
    target, _, _ = bench.frame(stage.next_phases(), at=begin)
    bench.write_landing("CTRL", SOLVE_EN | RX_RST, bench.word8[target] - 200000)
    clear = bench.write("CTRL", SOLVE_EN)
    bench.read("STATUS", need=0x2)
    bench.read("FRAMES")
    edge = bench.after_rx_reset(clear)
    bench.frame(stage.next_phases(), at=edge)
    run_frames(bench, stage, 2, edge + INTERVAL)
    after_rx = edge + 3 * INTERVAL
    bench.read("FRAMES", after_rx - 6 * US)
    bench.read("FRAME_ERRORS")

    # Solver soft reset in the middle of a solve
    frame_id, _, last = bench.frame(stage.next_phases(), at=after_rx)
    bench.note("SOLVER_RST in the middle of a solve", last)
    bench.write_landing("CTRL", SOLVE_EN | SOLVER_RST, last + bench.cycles(150))
    bench.read("STATUS", need=0x8)
    clear = bench.write("CTRL", SOLVE_EN)
    bench.read("SOLUTIONS")
    edge = bench.phase_edge_after(clear + bench.cycles(4) + 10000)
    after_solver = first_samples(bench, stage, edge)

    # Position link reset in the middle of a position frame, then a sync
    ids, last = run_frames(bench, stage, 2, after_solver)
    bench.note("PO_RST in the middle of a position frame", last)
    bench.po_reset(ids[1], 40, SOLVE_EN | PO_RST)
    bench.write("CTRL", SOLVE_EN)
    bench.sync(bench.spi_free + US)
    ids, last = run_frames(bench, stage, 2, bench.spi_free + 3 * US)

    # Short transaction, then a transaction half an SPI period later
    bench.note("spi_cs_n raised in the middle of a transaction", last)
    bench.write("IRQ_MASK", 0x12, at=settle(bench, last), nbits=30)
    bench.read("IRQ_MASK")
    bench.write("IRQ_MASK", 0x00)

    # rst_n in the middle of a solve and of an SPI write
    frame_id, _, last = bench.frame(stage.next_phases(), at=bench.spi_free + US)
    reset_at = last + bench.cycles(150)
    write_start = bench.write("IRQ_MASK", 0x7F, at=reset_at - 25 * 40000 - 20000) - 1900000
    bench.note("rst_n during a solve and an SPI write", reset_at)
    release = bench.reset(reset_at, 200000)
    bench.spi_free = max(bench.spi_free, release)
    bench.read("IRQ_MASK", at=release)
    bench.read("ID")
    check_counters(bench, bench.spi_free)
    bench.read("CTRL")

    # First samples after reset; the memories keep their contents
    bench.write("CTRL", SOLVE_EN)
    edge = bench.phase_edge_after(bench.spi_free + 2 * US)
    stage.restart()
    last_frames = first_samples(bench, stage, edge)

    # Receiver reset while ph_clk is stopped, restarted in the middle of a frame
    frame_id, first, last = bench.frame(stage.next_phases(), at=last_frames + INTERVAL)
    stop = bench.ph_stop(first + 5 * 40000 + 5000)
    bench.note("ph_clk stopped in a frame, receiver and solver reset", stop)
    bench.write_landing("CTRL", SOLVE_EN | RX_RST | SOLVER_RST, stop + 50000)
    bench.write("CTRL", SOLVE_EN)
    bench.read("STATUS", need=0xA)
    frame_id, first, last = bench.frame(stage.next_phases(), at=bench.spi_free + 2 * US)
    bench.ph_run(first + 3 * 40000 + 5000)
    stage.restart()
    begin = first_samples(bench, stage, first + INTERVAL)
    ids, last = run_frames(bench, stage, 1, begin)
    bench.read("STATUS", at=settle(bench, last), need=0xF)
    check_counters(bench, bench.spi_free)
    return bench


def reset_min(stage, bench):
    start_chip(bench, stage, load=False)

    # rst_n at its minimum length in each cycle of an SPI request crossing
    bench.note("rst_n of 100 ns across an SPI write crossing", bench.spi_free)
    for offset in range(9):
        edge = bench.write("IRQ_MASK", 0x55 ^ offset)
        release = bench.reset(edge + bench.cycles(offset) - 3000, 100000)
        bench.spi_free = max(bench.spi_free, release)
        bench.read("IRQ_MASK", at=release)
        bench.write("IRQ_MASK", 0x2A ^ offset)
        bench.read("IRQ_MASK")
        bench.write("IRQ_MASK", 0)

    # rst_n at its minimum length in each cycle of a FIFO word crossing
    bench.note("rst_n of 100 ns across a FIFO word crossing", bench.spi_free)
    for offset in range(12):
        frame_id, first, last = bench.frame(stage.next_phases(), at=bench.spi_free + US)
        release = bench.reset(first + 12 * 20000 + bench.cycles(offset), 100000)
        edge = bench.after_rx_reset(release)
        bench.frame(stage.next_phases(), at=edge)
        bench.spi_free = max(bench.spi_free, edge + 500000)
        bench.read("FRAMES")
        bench.read("FRAME_ERRORS")

    # Receiver reset for one write, set in each cycle of a FIFO word crossing
    bench.note("RX_RST for one write across a FIFO word crossing", bench.spi_free)
    for offset in range(12):
        edge = bench.phase_edge_after(bench.spi_free + 3 * US)
        bench.write_landing("CTRL", RX_RST, edge + 12 * 20000 + bench.cycles(offset))
        bench.frame(stage.next_phases(), at=edge)
        clear = bench.write("CTRL", 0)
        after = bench.after_rx_reset(clear)
        bench.frame(stage.next_phases(), at=after)
        bench.read("FRAMES", at=after + 600000)
        bench.read("FRAME_ERRORS")

    # Minimum chip select gap between transactions
    bench.note("back-to-back transactions with spi_cs_n high for half a period", bench.spi_free)
    for value in (0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40):
        bench.write("IRQ_MASK", value)
        bench.read("IRQ_MASK")
    bench.write("IRQ_MASK", 0)

    # Every soft reset together for one write, then rst_n
    bench.note("soft resets together for one write", bench.spi_free)
    bench.write("CTRL", RX_RST | SOLVER_RST | PO_RST)
    bench.read("STATUS", need=0xA)
    bench.write("CTRL", 0)
    edge = bench.phase_edge_after(bench.spi_free + 200000)
    bench.frame(stage.next_phases(), at=edge)
    bench.read("STATUS", at=edge + US, need=0xF)
    bench.read("FRAMES")
    release = bench.reset(bench.spi_free + US, 100000)
    bench.spi_free = release
    check_counters(bench, release)
    return bench


def spi(stage, bench):
    start_chip(bench, stage, load=False)

    # Reset value of every register and some unused addresses
    bench.note("reset values of every register", bench.spi_free)
    for address in list(range(0x00, 0x17)) + [0x17, 0x1F, 0x20, 0x3C, 0x40, 0x55, 0x7F]:
        bench.read(address, need=0 if address in (0x08, 0x0F) else MASK32)

    # Read-only and unused addresses ignore writes
    bench.note("writes to read-only and unused addresses", bench.spi_free)
    for address in (0x00, 0x02, 0x09, 0x0A, 0x0B, 0x0C, 0x0D, 0x0E, 0x0F, 0x10, 0x16, 0x17, 0x40, 0x7F):
        bench.write(address, MASK32)
    for address in (0x00, 0x01, 0x02, 0x03, 0x04, 0x09, 0x0A, 0x0B, 0x0C, 0x0D, 0x0E, 0x10, 0x16, 0x17, 0x40, 0x7F):
        bench.read(address)

    # Read and write registers
    bench.note("read-write registers", bench.spi_free)
    for name, patterns in (("IRQ_MASK", (MASK32, 0x2A, 0x55, 0)),
                           ("MEM_ADDR", (MASK32, 0x0AAA, 0x1555, 0)),
                           ("MEM_WDATA0", (MASK32, 0xA5A55A5A, 0x5A5AA5A5, 0)),
                           ("MEM_WDATA1", (MASK32, 0x3C3CC3C3, 0xC3C33C3C, 0)),
                           ("CTRL", (0xFFFFFFF0, SOLVE_EN, PO_RST, RX_RST, SOLVER_RST, 0))):
        for value in patterns:
            bench.write(name, value)
            bench.read(name)
            if name == "CTRL":
                bench.read("STATUS")

    # Every memory, with walking address bits, written first and read back after
    bench.note("every memory with walking address bits", bench.spi_free)
    words = {0: [0, 511] + [1 << bit for bit in range(9)], 8: [0, 62, 63] + [1 << bit for bit in range(6)]}
    for memory in range(1, 8):
        words[memory] = [0, 511, 1 << memory, 511 ^ (1 << memory)]
    values = {}
    for memory in sorted(words):
        for word in words[memory]:
            value = bench.rng.getrandbits(64 if memory == 8 else 32)
            values[memory, word] = value
            bench.mem_write(memory, word, value)
    for memory in sorted(words):
        for word in words[memory]:
            bench.mem_read(memory, word)

    # Commands that are refused or ignored
    bench.note("refused and ignored memory commands", bench.spi_free)
    bench.write("EVENTS", EVENTS_ALL)
    for memory, word, command in ((9, 3, 1), (15, 511, 2), (8, 64, 2), (8, 511, 1), (12, 0, 2)):
        bench.write("MEM_ADDR", memory << 9 | word)
        bench.write("MEM_WDATA0", 0xDEADBEEF)
        bench.write("MEM_CMD", command)
        bench.read("STATUS")
        bench.read("EVENTS")
        bench.read("MEM_RDATA0")
    for command in (0, 3, 4, MASK32):
        bench.write("MEM_CMD", command)
        bench.read("STATUS")
    bench.mem_read(8, 0)
    bench.mem_read(15 - 8, 511)
    bench.write("EVENTS", 1 << 2)
    bench.read("EVENTS")
    bench.write("EVENTS", EVENTS_ALL)
    bench.read("EVENTS")

    # Interrupt mask against the events
    bench.note("interrupt mask", bench.spi_free)
    bench.write("MEM_ADDR", 9 << 9)
    bench.write("MEM_CMD", 1)
    for mask in (1 << 3, 1 << 2, 0x7F, 0):
        bench.write("IRQ_MASK", mask)
        bench.irq(bench.spi_free + 200000)
    bench.write("IRQ_MASK", 1 << 3)
    bench.write("EVENTS", 1 << 3)
    bench.irq(bench.spi_free + 200000)
    bench.write("IRQ_MASK", 0)

    # Chip select edge cases
    bench.note("short, long and quickly closed transactions", bench.spi_free)
    bench.write("IRQ_MASK", 0x33, tail=20000)
    bench.read("IRQ_MASK")
    bench.write("IRQ_MASK", 0x7F, nbits=47)
    bench.read("IRQ_MASK")
    bench.write("CTRL", SOLVE_EN, nbits=40)
    bench.read("CTRL")
    bench.write("IRQ_MASK", 0x44, nbits=52)
    bench.read("IRQ_MASK")
    bench.read("IRQ_MASK", nbits=20)
    bench.read("ID", nbits=30)
    bench.read("ID", nbits=12)
    bench.write("MEM_WDATA0", 0x600DF00D, tail=20000)
    bench.read("MEM_WDATA0")
    bench.write("IRQ_MASK", 0)

    # Sync edges and the cycle counter
    bench.note("sync", bench.spi_free)
    first_sync = bench.spi_free + US
    bench.sync(first_sync)
    bench.save("SYNC_TIME", 0, first_sync + 500000)
    second_sync = bench.spi_free + 3 * US + 123456
    bench.sync(second_sync)
    bench.delta("SYNC_TIME", 0, int(round((second_sync - first_sync) / bench.period)), 2, second_sync + 500000)
    bench.read("EVENTS")
    bench.write("EVENTS", 1 << 5)
    bench.read("EVENTS")

    # First solutions at home, each with the home height of one axis moved so that the low fraction bits of its
    # spot show. The stage stays at home, so the lengths stay zero.
    bench.load(stage.cal, stage.profiles, stage.points)
    offsets = home_offsets(stage)
    homes = []
    bench.note("first solutions at home", bench.spi_free)
    for axis, offset in enumerate(offsets):
        stage.home_offsets = [offset if index == axis else 0 for index in range(8)]
        stage.calibrate()
        address = solver.CAL_HOME + axis // 2
        if axis % 2 == 0 and axis > 0:
            bench.mem_write(8, address - 1, stage.cal[address - 1])
        bench.mem_write(8, address, stage.cal[address])
        bench.write("CTRL", SOLVE_EN | SOLVER_RST)
        bench.write("CTRL", SOLVE_EN)
        frame_id, _, last = bench.frame(stage.phases(), at=bench.spi_free + US)
        homes.append(frame_id)
        bench.idle_spi(last + bench.cycles(1600))
    stage.home_offsets = [0] * 8
    stage.calibrate()
    bench.mem_write(8, solver.CAL_HOME + 3, stage.cal[solver.CAL_HOME + 3])
    bench.cases = {"offsets": offsets, "homes": homes}

    # Memory access against a running solve and lookup
    bench.write("CTRL", SOLVE_EN | SOLVER_RST)
    bench.write("CTRL", SOLVE_EN)
    stage.move(velocity=[2.0e4, 1.0e4, 200.0, 0.0, 0.0, 3.0e-8], index_rate=5.0e-9, wobble=True)
    begin = first_samples(bench, stage, bench.phase_edge_after(bench.spi_free + 2 * US))

    bench.note("calibration access during a solve, a command while busy", begin)
    bench.write("MEM_ADDR", 8 << 9 | 62, at=begin - 7 * US)
    bench.write("MEM_WDATA0", values.get((8, 62), 0x12345678) & MASK32 ^ 0xFFFF)
    # The three SPI transactions after the landing take fixed time, so at a shorter clk period the STATUS read
    # below falls more cycles into the solve. The model's lower bound of 600 cycles for a sample then leaves the
    # busy bits open at 8 ns; the design takes about 730 cycles (doc/verification.rst), so this frame's sample is
    # given COLLISION_MIN cycles at least, which changes no read at 8.696 ns.
    bench.timing(begin, **collision_timing())
    frame_id, _, last = bench.frame(stage.next_phases(), at=begin)
    busy = bench.write_landing("MEM_CMD", 1, last + bench.cycles(30))
    bench.write("MEM_WDATA0", 0x0BADCAFE)
    bench.write("MEM_CMD", 2)
    bench.read("STATUS", need=0x5)
    bench.read("EVENTS", need=1 << 3)
    bench.read("MEM_RDATA0", at=busy + 12 * US)
    bench.read("MEM_RDATA1")
    bench.read("STATUS")
    bench.timing(bench.spi_free, **TIMING)
    begin += 3 * INTERVAL

    bench.note("back-to-back calibration writes during a solve", begin)
    bench.write("MEM_ADDR", 8 << 9 | 63, at=begin - 8 * US)
    bench.write("MEM_WDATA0", 0x13579BDF)
    bench.write("MEM_WDATA1", 0x2468ACE0)
    frame_id, _, last = bench.frame(stage.next_phases(), at=begin)
    bench.write_landing("MEM_CMD", 2, last + bench.cycles(30))
    bench.write("MEM_CMD", 2)
    bench.write("MEM_WDATA0", 0x11111111)
    bench.read("EVENTS", need=1 << 3)
    begin += 3 * INTERVAL
    # One interval after the frame of the writes above (20 us before the next case at 10 us frames)
    bench.mem_read(8, 63, at=begin - 2 * INTERVAL)

    bench.note("calibration word rewritten with its own value during a solve", begin)
    bench.write("MEM_ADDR", 8 << 9 | 5, at=begin - 8 * US)
    bench.write("MEM_WDATA0", stage.cal[5] & MASK32)
    bench.write("MEM_WDATA1", stage.cal[5] >> 32)
    frame_id, _, last = bench.frame(stage.next_phases(), at=begin)
    bench.write_landing("MEM_CMD", 2, last + bench.cycles(50))
    begin += 2 * INTERVAL

    # Profile reads swept across the lookup that follows each solution
    bench.note("profile reads across the map lookup", begin)
    loaded = sorted(stage.points or {(axis, 256) for axis in range(8)})
    for step in range(8):
        axis, point = loaded[step * len(loaded) // 8]
        frame_id, _, last = bench.frame(stage.next_phases(), at=begin)
        bench.write("MEM_ADDR", axis << 9 | point, at=begin - 5 * US)
        bench.write_landing("MEM_CMD", 1, last + bench.cycles(820 + 30 * step))
        bench.read("MEM_RDATA0", at=begin + INTERVAL + 3 * US)
        begin += 2 * INTERVAL
        run_frames(bench, stage, 1, begin - INTERVAL)
    bench.note("profile rewritten with its own value during a lookup", begin)
    frame_id, _, last = bench.frame(stage.next_phases(), at=begin)
    bench.write("MEM_ADDR", axis << 9 | point, at=begin - 6 * US)
    bench.write("MEM_WDATA0", stage.profiles[axis][point])
    bench.write_landing("MEM_CMD", 2, last + bench.cycles(900))
    ids, last = run_frames(bench, stage, 2, begin + INTERVAL)
    check_counters(bench, settle(bench, last))
    return bench


def link(stage, bench):
    bench.noise = True
    start_chip(bench, stage)
    bench.write("IRQ_MASK", 1 << 1 | 1 << 6)

    # Enable with the stage away from home, so that the first prediction is zero-order from a moved pose
    stage.move(velocity=[1.0e4, -3.0e4, 100.0, 0.0, 0.0, 1.0e-4], index_rate=1.0e-8, wobble=True)
    ids, last = run_frames(bench, stage, 3, bench.phase_edge_after(bench.spi_free + US), interval=INTERVAL // 2)
    bench.write("CTRL", SOLVE_EN, at=last + US)
    begin = first_samples(bench, stage, bench.phase_edge_after(bench.spi_free + 2 * US))
    ids, last = run_frames(bench, stage, 2, begin)
    begin += 2 * INTERVAL
    bench.irq(begin - 2 * US)

    # Bad frames, each just behind a good one so that its error falls before that frame's solution
    for label, nbytes, corrupt in (("frame cut off after four words", 16, False),
                                   ("frame of 41 bytes", 41, False),
                                   ("frame of 48 bytes", 48, False),
                                   ("frame with a bad check word", 40, True),
                                   ("frame cut off after one byte", 1, False),
                                   ("frame cut off after 39 bytes", 39, False)):
        bench.note(label, begin - US)
        ids, last = run_frames(bench, stage, 1, begin)
        bench.frame(stage.phases(), at=last + 100000, nbytes=nbytes, corrupt=corrupt)
        run_frames(bench, stage, 1, begin + INTERVAL)
        bench.irq(begin + 3 * US)
        bench.read("FRAME_ERRORS", at=begin + 3 * US)
        bench.read("EVENTS", need=1 << 1)
        bench.write("EVENTS", 1 << 1)
        bench.irq(bench.spi_free + 200000)
        begin += 2 * INTERVAL

    # A long frame, then a frame after ph_frame was low at one falling edge only, which the receiver ignores
    bench.note("frame of 43 bytes followed at once by another", begin - US)
    ids, last = run_frames(bench, stage, 1, begin)
    bench.frame(stage.phases(), at=last + 100000, nbytes=43)
    bench.frame(stage.phases(), follow=True)
    run_frames(bench, stage, 1, begin + INTERVAL)
    bench.read("FRAMES", at=begin + 3 * US)
    bench.read("FRAME_ERRORS")
    begin += 2 * INTERVAL

    # A frame of 42 bytes, then ph_frame low at a single rising edge and later at a single falling edge. The
    # receiver never sees a whole low cycle, so it must ignore both frames after the long one.
    bench.note("frame of 42 bytes followed by single low edges", begin - US)
    ids, last = run_frames(bench, stage, 1, begin)
    bench.frame(stage.phases(), at=last + 100000, nbytes=42)
    bench.frame(stage.phases(), falling=True)
    bench.frame(stage.phases(), follow=True)
    run_frames(bench, stage, 1, begin + INTERVAL)
    bench.read("FRAMES", at=begin + 3 * US)
    bench.read("FRAME_ERRORS")
    begin += 2 * INTERVAL

    # A missing frame
    bench.note("a missing frame", begin)
    ids, last = run_frames(bench, stage, 3, begin, skip=(1,))
    begin += 3 * INTERVAL

    # Frames faster than the solver
    for count in (3, 4, 2):
        bench.note("%d frames in a burst" % count, begin)
        for number in range(count):
            bench.frame(stage.next_phases(), at=begin + number * 500000)
        bench.read("OVERRUNS", at=begin + 2 * US)
        bench.read("EVENTS", need=1 << 6)
        bench.irq(bench.spi_free + 200000)
        bench.write("EVENTS", 1 << 6)
        begin += 3 * INTERVAL
        ids, last = run_frames(bench, stage, 2, begin)
        begin += 2 * INTERVAL

    check_counters(bench, settle(bench, last))
    bench.write("IRQ_MASK", 0)
    return bench


def numerics(stage, bench):
    start_chip(bench, stage)

    # Frames before the solver is enabled
    stage.move(velocity=[2.0e3, 1.0e3, 50.0, 0.0, 0.0, 0.0])
    stage.wrap_soon(range(2, 9), 3000)
    begin = bench.phase_edge_after(bench.spi_free + US)
    bench.note("frames before enable", begin)
    ids, last = run_frames(bench, stage, 3, begin, interval=INTERVAL // 2)
    bench.read("FRAMES", at=last + US)
    bench.read("SOLUTIONS")
    bench.read("STATUS")

    # First samples after enable
    bench.write("CTRL", SOLVE_EN)
    bench.note("first samples after enable", bench.spi_free)
    begin = first_samples(bench, stage, bench.phase_edge_after(bench.spi_free + US))
    ids, last = run_frames(bench, stage, 3, begin)
    begin += 3 * INTERVAL

    # Air index change with the stage still
    bench.note("index change with the stage still", begin)
    stage.move(velocity=[0.0] * 6, index_rate=4.0e-7)
    still, last = run_frames(bench, stage, 5, begin)
    begin += 5 * INTERVAL
    stage.move(index_rate=0.0)

    # Pivots below the threshold, then the threshold back
    bench.note("singular solve from a raised pivot threshold", begin)
    stage.move(velocity=[5.0e3, -4.0e3, 80.0, 0.0, 0.0, 1.0e-8], wobble=True)
    threshold = stage.cal[57]
    begin += INTERVAL
    bench.mem_write(8, 57, 0x7FFFFFFF, at=begin - 8 * US)
    singular, last = run_frames(bench, stage, 2, begin)
    bench.read("EVENTS", at=settle(bench, last), need=1)
    bench.write("EVENTS", 1)
    begin += 4 * INTERVAL
    bench.mem_write(8, 57, threshold, at=begin - 8 * US)
    recovered, last = run_frames(bench, stage, 3, begin)
    begin += 3 * INTERVAL

    # Long travel in x and y, beyond 2^31 counts on four axes, with spots running into both clamps
    bench.note("long travel across the 32-bit wrap", begin)
    stage.move(velocity=[TRAVEL, TRAVEL, 0.0, 0.0, 0.0, 0.0], wobble=False)
    travel, last = run_frames(bench, stage, TRAVEL_FRAMES, begin)
    begin += TRAVEL_FRAMES * INTERVAL

    # A jump that saturates the residuals
    bench.note("a jump that saturates the residuals", begin)
    stage.move(velocity=[0.0] * 6)
    stage.pose[0] += 4.0e8
    jump, last = run_frames(bench, stage, 3, begin)
    begin += 3 * INTERVAL
    check_counters(bench, settle(bench, last))

    # SOLVE_EN cleared during a solve lets that solution out; frames after it are only counted
    begin = bench.phase_edge_after(bench.spi_free + 2 * US)
    bench.note("SOLVE_EN cleared during a solve", begin)
    stage.move(velocity=[0.0] * 6)
    frame_id, _, last = bench.frame(stage.next_phases(), at=begin)
    bench.write_landing("CTRL", 0, last + bench.cycles(200))
    ids, last = run_frames(bench, stage, 2, begin + INTERVAL)
    bench.read("FRAMES", at=settle(bench, last))
    bench.read("SOLUTIONS")
    bench.write("CTRL", SOLVE_EN)
    begin = first_samples(bench, stage, bench.phase_edge_after(bench.spi_free + US))
    ids, last = run_frames(bench, stage, 1, begin)
    bench.read("SOLUTIONS", at=settle(bench, last))

    # Start over from home
    bench.write("CTRL", SOLVE_EN | RX_RST | SOLVER_RST)
    clear = bench.write("CTRL", SOLVE_EN)
    stage.restart()
    begin = first_samples(bench, stage, bench.after_rx_reset(clear))
    ids, last = run_frames(bench, stage, 1, begin)
    check_counters(bench, settle(bench, last))
    bench.cases = {"still": still, "singular": singular, "recovered": recovered, "travel": travel, "jump": jump}
    return bench


def po_delay(stage, bench):
    start_chip(bench, stage, load=False)

    # Reset value, then every setting with the unused bits set, each held for some hundred po_clk cycles
    bench.note("PO_DELAY reset value and every setting", bench.spi_free)
    bench.read("PO_DELAY")
    for setting in (5, 2, 7, 0, 6, 1, 4, 3):
        bench.write("PO_DELAY", 0xFFFFFFF8 | setting)
        bench.read("PO_DELAY")
    bench.write("PO_DELAY", 0xA5A5A5A5)
    bench.read("PO_DELAY")

    # The soft resets keep the setting
    bench.note("soft resets with PO_DELAY at 5", bench.spi_free)
    bench.write("CTRL", RX_RST | SOLVER_RST | PO_RST)
    bench.read("PO_DELAY")
    bench.read("STATUS", need=0xA)
    bench.write("CTRL", 0)
    bench.read("PO_DELAY")
    bench.sync(bench.spi_free + US)
    bench.write("PO_DELAY", 3)

    bench.load(stage.cal, stage.profiles, stage.points)
    stage.move(velocity=[1.0e4, 2.0e4, -200.0, 0.0, 0.0, 5.0e-8], index_rate=1.0e-8, wobble=True)
    bench.write("CTRL", SOLVE_EN)
    begin = first_samples(bench, stage, bench.phase_edge_after(bench.spi_free + 2 * US))

    # One write inside each position frame, to every setting but 3, landing in each clk cycle of po_clk
    bench.note("PO_DELAY written inside position frames", begin)
    for phase, setting in ((0, 7), (1, 0), (2, 5), (0, 1), (1, 6), (2, 2), (0, 4)):
        frame_id, _, _ = bench.frame(stage.next_phases(), at=begin)
        bench.po_delay_in_frame(frame_id, 40, phase, setting)
        bench.read("PO_DELAY")
        begin += 2 * INTERVAL

    # Position link reset inside a frame, then a sync and frames at the kept setting
    bench.write("PO_DELAY", 6, at=begin - 8 * US)
    frame_id, _, _ = bench.frame(stage.next_phases(), at=begin)
    bench.note("PO_RST inside a position frame with PO_DELAY at 6", begin)
    bench.po_reset(frame_id, 40, SOLVE_EN | PO_RST)
    bench.read("PO_DELAY")
    bench.write("CTRL", SOLVE_EN)
    bench.read("PO_DELAY")
    bench.sync(bench.spi_free + US)
    ids, last = run_frames(bench, stage, 2, bench.spi_free + 3 * US)

    # rst_n inside a frame sets PO_DELAY back to 2
    bench.write("PO_DELAY", 5, at=settle(bench, last))
    frame_id, _, _ = bench.frame(stage.next_phases(), at=bench.spi_free + US)
    bench.note("rst_n inside a position frame with PO_DELAY at 5", bench.spi_free)
    release = bench.reset_in_frame(frame_id, 40, 200000)
    bench.spi_free = max(bench.spi_free, release)
    bench.read("PO_DELAY", at=release)
    bench.read("CTRL")
    bench.read("ID")
    bench.write("PO_DELAY", 4)
    bench.read("PO_DELAY")
    return bench


@contextlib.contextmanager
def changed_model(profiles=None, axis=None, bit=None, tangent=None):
    """Make the solver model look up one axis's spots with a fraction bit cleared, or use a zero tangent."""
    lookup = map_interp.lookup
    run = solver.Solver._run

    def cleared(words, spot):
        if words is profiles[axis]:
            spot = map_interp.clamp_spot(spot) & ~(1 << bit)
        return lookup(words, spot)

    def flat(model, items):
        if items is solver.INDEX_ITEMS:
            model.rf[solver.tangent(tangent)] = 0
        return run(model, items)

    if bit is not None:
        map_interp.lookup = cleared
    if tangent is not None:
        solver.Solver._run = flat
    try:
        yield
    finally:
        map_interp.lookup = lookup
        solver.Solver._run = run


def first_solution(stage, **change):
    """The position words of the first solution at home after the solver is enabled."""
    model = solver.Solver(stage.cal, stage.profiles)
    model.set_enable(True)
    with changed_model(stage.profiles, **change):
        return model.sample([0] * 9)[0]


def spots_near(spot):
    """Spot words with both low fraction bits set, nearest first."""
    start = int(round(spot * 65536)) | 3
    for distance in range(0, 1 << 16, 4):
        yield start + distance
        yield start - distance - 4


def fraction_shown(stage, axis):
    expected = first_solution(stage)
    return all(first_solution(stage, axis=axis, bit=bit) != expected for bit in (0, 1))


def place_edge_spots(stage):
    """Put each home spot where clearing fraction bit 0 or bit 1 moves the height by 1 u."""
    for axis in range(8):
        profile = stage.profiles[axis]
        for word in spots_near(stage.geometry["spot"][axis]):
            height = map_interp.lookup(profile, word)[0]
            if all(map_interp.lookup(profile, word & ~(1 << bit))[0] != height for bit in (0, 1)):
                stage.geometry["spot"][axis] = word / 65536.0
                break
    stage.calibrate()


def home_offsets(stage):
    """For each axis alone, the smallest home offset at which its low fraction bits change the first solution.

    A height move of 1 u shifts the pose by about a quarter of a u, which the solver's rounding hides at most
    operating points. Offsets stay within 7 u, so that the lengths at home still round to zero.
    """
    offsets = []
    for axis in range(8):
        for offset in sorted(range(-HOME_OFFSET_MAX, HOME_OFFSET_MAX + 1), key=abs):
            stage.home_offsets = [offset if index == axis else 0 for index in range(8)]
            stage.calibrate()
            if fraction_shown(stage, axis):
                offsets.append(offset)
                break
        else:
            raise Ambiguous("no home offset shows the low fraction bits of axis %d" % axis)
    stage.home_offsets = [0] * 8
    stage.calibrate()
    return offsets


def replay(bench, stage, **change):
    """Replay the samples that the chip model solved, on a fresh solver model, and return its position words.

    Valid for runs with one enable and no solver reset.
    """
    model = solver.Solver(stage.cal, stage.profiles)
    model.set_enable(True)
    with changed_model(stage.profiles, **change):
        return [model.sample(job.lengths) for job, _ in bench.chip.outputs]


def check_replay(bench, stage):
    expected = replay(bench, stage)
    for (job, words), (pose, status) in zip(bench.chip.outputs, expected):
        if words[:6] != pose or words[6] & 0x3FF != status:
            raise Ambiguous("the replay differs from the chip model at phase frame %d" % job.frame_id)
    return expected


def check_link(bench, stage):
    """Confirm from the model that the tangent of every axis shows in the position frames of the link run."""
    expected = check_replay(bench, stage)
    counts = []
    for axis in range(8):
        changed = replay(bench, stage, tangent=axis)
        counts.append(sum(1 for seen, words in zip(changed, expected) if seen != words))
        if counts[-1] == 0:
            raise Ambiguous("a zero tangent on axis %d changes no frame of the link run" % axis)
    return ["a zero tangent changes %d to %d frames on each axis" % (min(counts), max(counts))]


def check_fraction(bench, stage):
    """Confirm from the model that the first solutions at home of the spi run show every low fraction bit."""
    outputs = {job.frame_id: words for job, words in bench.chip.outputs}
    for axis, (offset, frame_id) in enumerate(zip(bench.cases["offsets"], bench.cases["homes"])):
        stage.home_offsets = [offset if index == axis else 0 for index in range(8)]
        stage.calibrate()
        if outputs[frame_id][:6] != first_solution(stage):
            raise Ambiguous("the first solution at home of phase frame %d differs from the replay" % frame_id)
        if not fraction_shown(stage, axis):
            raise Ambiguous("the first solution at home of phase frame %d hides a fraction bit" % frame_id)
    stage.home_offsets = [0] * 8
    stage.calibrate()
    return ["clearing fraction bit 0 or 1 of any axis changes a first solution at home"]


def check_numerics(bench):
    """Confirm from the model that the numerics run reaches the cases it is meant to reach."""
    chip = bench.chip
    outputs = {job.frame_id: (job, words) for job, words in chip.outputs}
    found = []

    reference = outputs[bench.cases["still"][0]][1]
    for frame_id in bench.cases["still"][1:]:
        words = outputs[frame_id][1]
        drift = max(abs(((words[coord] - reference[coord] + 2 ** 31) & MASK32) - 2 ** 31) for coord in range(6))
        if drift > 1:
            raise Ambiguous("index change with a still stage moved the pose by %d" % drift)
    found.append("still stage within 1 count")

    invalid = [frame_id for frame_id in bench.cases["singular"] if not outputs[frame_id][1][6] >> 8 & 1]
    valid = [frame_id for frame_id in bench.cases["recovered"] if outputs[frame_id][1][6] >> 8 & 1]
    if len(invalid) != len(bench.cases["singular"]) or len(valid) != len(bench.cases["recovered"]):
        raise Ambiguous("the singular frames are not all invalid, or the frames after them not all valid")
    found.append("%d invalid then %d valid" % (len(invalid), len(valid)))

    travel = [outputs[frame_id][0] for frame_id in bench.cases["travel"]]
    longest = max(abs(length) for job in travel for length in job.lengths)
    if longest < 2 ** 31:
        raise Ambiguous("long travel reaches only %d counts" % longest)
    spots = [spot for job in travel for spot in job.spots]
    if min(spots) != 0 or max(spots) != (510 << 16 | 0xFFFF):
        raise Ambiguous("long travel does not reach both spot clamps")
    found.append("lengths up to %d counts, spots clamped at both ends" % longest)

    wraps = 0
    for line, following in zip(bench.frames, bench.frames[1:]):
        first = [int(word, 16) for word in line.split()[4:13]]
        second = [int(word, 16) for word in following.split()[4:13]]
        wraps += sum(1 for a, b in zip(first, second) if abs(a - b) > 2 ** 31)
    if wraps == 0:
        raise Ambiguous("no phase crosses the 32-bit wrap")
    found.append("%d phase wraps" % wraps)
    return found


RUNS = {"workload": workload, "resets": resets, "reset_min": reset_min, "spi": spi, "link": link,
        "numerics": numerics, "po_delay": po_delay}
# The numerics run moves the beam spots slowly, from near the profiles' ends, so that long travel reaches the
# clamps while touching few profile points. The link run moves them a fifth of a point or more a sample, so that
# the spot prediction shows in the heights. The link and spi runs use rough profiles, whose tangents are large enough
# to show in the results, and the spi run puts its home spots where the low fraction bits move the heights. The
# resets run reverses rx, so that the rx-y entry of the normal matrix is positive, and has larger cross gains.
STAGES = {"numerics": {"spots": [6.5, 5.2, 504.0, 505.5, 503.2, 506.1, 504.7, 505.9], "spot_scale": 1.0 / 24},
          "link": {"spot_scale": 100.0, "rough": True},
          "spi": {"rough": True},
          "resets": {"misalignment": 25.0, "reverse_rx": True}}
EDGE_SPOTS = {"spi"}
SEEDS = {"link": 11, "numerics": 12, "reset_min": 13, "resets": 14, "spi": 15, "workload": 16, "po_delay": 17}
# Every run starts from a random state of its own.
PLUSARGS = {name: "+verilator+rand+reset+2 +verilator+seed+%d" % (number + 11) for number, name in enumerate(RUNS)}


def make_stage(name, seed):
    stage = Stage(seed, **STAGES.get(name, {}))
    if name in EDGE_SPOTS:
        place_edge_spots(stage)
    return stage


def generate(name, output, header=HEADER):
    """Write one run: a dry pass learns the profile points that the run reads, then the real pass loads them."""
    seed = SEEDS[name]
    stage = make_stage(name, seed)
    dry = Bench(name, seed, period_ps=PERIOD, dry=True)
    RUNS[name](stage, dry)
    dry.finish(None)
    stage = make_stage(name, seed)
    stage.points = {(memory, word) for memory, word in dry.chip.touched if memory < 8}
    bench = Bench(name, seed, period_ps=PERIOD, header=header)
    RUNS[name](stage, bench)
    summary = bench.finish(os.path.join(output, name + ".vec"))
    if name == "numerics":
        summary["cases"] = check_numerics(bench)
    if name == "link":
        summary["cases"] = check_link(bench, stage)
    if name == "spi":
        summary["cases"] = check_fraction(bench, stage)
    return summary


def main():
    global INTERVAL, PERIOD
    parser = argparse.ArgumentParser(description="Write the chip testbench vectors.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--output", default=None,
                        help="folder to write (default: tests/cases/bench, for the default period and interval only)")
    parser.add_argument("--period-ps", type=int, default=PERIOD_PS,
                        help="clk period in ps (default: %(default)s, the 115 MHz grade)")
    parser.add_argument("--interval-ns", type=int, default=DEFAULT_INTERVAL // 1000,
                        help="phase frame interval in ns (default: %(default)s)")
    options = parser.parse_args()
    unknown = [name for name in options.runs if name not in RUNS]
    if unknown:
        parser.error("unknown runs: %s (runs: %s)" % (", ".join(unknown), ", ".join(RUNS)))
    if options.period_ps <= 0 or options.interval_ns <= 0:
        parser.error("--period-ps and --interval-ns must be positive")
    PERIOD = options.period_ps
    INTERVAL = options.interval_ns * 1000
    header = HEADER
    if PERIOD != PERIOD_PS or INTERVAL != DEFAULT_INTERVAL:
        if options.output is None:
            parser.error("--period-ps or --interval-ns other than the default needs --output: "
                         "tests/cases/bench holds the locked 115 MHz vectors")
        header = HEADER.replace("gen_bench.py", "gen_bench.py --period-ps %d --interval-ns %d"
                                % (PERIOD, INTERVAL // 1000))
    output = options.output or OUTPUT
    os.makedirs(output, exist_ok=True)
    print("clk period %d ps, frames every %d ns (%.1f cycles)" % (PERIOD, INTERVAL // 1000, INTERVAL / PERIOD))
    for name in options.runs or RUNS:
        began = time.time()
        try:
            summary = generate(name, output, header)
        except Ambiguous as problem:
            sys.exit("%s: %s" % (name, problem))
        print("%-10s %3d phase frames, %3d position frames, %4d SPI transactions, %8.1f us (%.1f s)"
              % (name, summary["frames"], summary["outputs"], summary["spi"], summary["end_us"], time.time() - began))
        for case in summary.get("cases", []):
            print("           %s" % case)
    with open(os.path.join(output, "runs.txt"), "w") as handle:
        handle.write(header)
        for name in RUNS:
            handle.write(("+test=%s %s" % (name, PLUSARGS.get(name, ""))).strip() + "\n")


if __name__ == "__main__":
    main()
