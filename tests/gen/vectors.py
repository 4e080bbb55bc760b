"""Vector writer for the chip testbench"""

import math
import random

from spc import chip as chip_model
from spc import receiver

PERIOD_PS = 8696
PH_HALF_PS = 10000
SPI_BIT_PS = 40000
SPI_FIRST_PS = 20000
EDGE48_PS = SPI_FIRST_PS + 47 * SPI_BIT_PS
MASK32 = 0xFFFFFFFF

MAY_CUT = 1
MEASURED = 2
MUST_CUT = 4
SATURATED = 8

REGISTER = {"ID": 0x00, "CTRL": 0x01, "STATUS": 0x02, "EVENTS": 0x03, "IRQ_MASK": 0x04, "MEM_ADDR": 0x05,
            "MEM_WDATA0": 0x06, "MEM_WDATA1": 0x07, "MEM_CMD": 0x08, "MEM_RDATA0": 0x09, "MEM_RDATA1": 0x0A,
            "FRAMES": 0x0B, "FRAME_ERRORS": 0x0C, "SOLUTIONS": 0x0D, "OVERRUNS": 0x0E, "SYNC_TIME": 0x0F,
            "POSE0": 0x10, "POSE_STATUS": 0x16, "PO_DELAY": 0x17}

SOLVE_EN = 1
RX_RST = 2
SOLVER_RST = 4
PO_RST = 8


class Bench:
    """The stimulus and expected results of one testbench run."""

    def __init__(self, name, seed, noise=False, period_ps=PERIOD_PS, dry=False):
        self.name = name
        self.dry = dry
        self.rng = random.Random(seed)
        self.period = period_ps
        self.noise = noise
        self.chip = chip_model.Chip(period_ps)
        self.ph_offset = 1500 + self.rng.randrange(17000)
        self.events = []
        self.spi = []
        self.pins = []
        self.frames = []
        self.reads = []
        self.irq_checks = []
        self.syncs = 0
        self.spi_free = 0
        self.next_edge = 0
        self.last_end = -6
        self.frame_count = 0
        self.word8 = {}
        self.saturated = set()
        self.latest = 0
        self.shadow = {}
        self.write_spans = {}
        self.reset_spans = []
        self.touched = None

    # Time helpers
    def cycles(self, count):
        return int(round(count * self.period))

    def edge_time(self, half_edge):
        """Time of ph_clk edge number half_edge (even numbers are rising edges)."""
        return self.ph_offset + half_edge * PH_HALF_PS

    def _later(self, time):
        self.latest = max(self.latest, time)

    def _event(self, time, method, *args):
        self.events.append((time, len(self.events), method, args))
        self._later(time)

    # SPI
    def _slot(self, at):
        start = max(at, self.spi_free) + self.rng.randrange(997)
        return start

    def write(self, name, data, at=0, nbits=48, tail=40000):
        """An SPI write; returns the time of its 48th rising edge."""
        address = REGISTER.get(name, name) if isinstance(name, str) else name
        start = self._slot(at)
        edge48 = start + EDGE48_PS
        last = start + SPI_FIRST_PS + (nbits - 1) * SPI_BIT_PS
        self.spi.append((start, "W %02x %08x %x %x" % (address, data & MASK32, nbits, tail)))
        self.spi_free = last + tail + SPI_FIRST_PS
        self._later(self.spi_free)
        if nbits >= 48:
            self._event(edge48, "write", edge48, address, data)
            self.write_spans[len(self.events) - 1] = (start + SPI_FIRST_PS, edge48)
            if address == REGISTER["MEM_ADDR"] or address in (REGISTER["MEM_WDATA0"], REGISTER["MEM_WDATA1"]):
                self.shadow[address] = data & MASK32
        return edge48

    def write_landing(self, name, data, edge48):
        """An SPI write whose 48th rising edge falls within a nanosecond after edge48."""
        start = edge48 - EDGE48_PS
        if self.spi_free > start:
            raise ValueError("%s: SPI busy until %.3f us, write wanted at %.3f us"
                             % (self.name, self.spi_free / 1e6, start / 1e6))
        return self.write(name, data, start)

    def read(self, name, at=0, need=MASK32, nbits=48):
        """An SPI read whose expected value comes from the model; need names the bits that must be fixed."""
        address = REGISTER.get(name, name) if isinstance(name, str) else name
        start = self._slot(at)
        window = (start + SPI_FIRST_PS + 7 * SPI_BIT_PS, start + SPI_FIRST_PS + 15 * SPI_BIT_PS)
        line = len(self.spi)
        self.spi.append((start, None))
        self.reads.append((line, start, address, window, need, nbits))
        self.spi_free = start + SPI_FIRST_PS + (nbits - 1) * SPI_BIT_PS + SPI_BIT_PS + SPI_FIRST_PS
        self._later(self.spi_free)
        return start

    def save(self, name, slot, at=0):
        address = REGISTER.get(name, name) if isinstance(name, str) else name
        start = self._slot(at)
        self.spi.append((start, "S %02x %x" % (address, slot)))
        self.spi_free = start + EDGE48_PS + SPI_BIT_PS + SPI_FIRST_PS
        return start

    def delta(self, name, slot, cycles, tolerance, at=0):
        address = REGISTER.get(name, name) if isinstance(name, str) else name
        start = self._slot(at)
        self.spi.append((start, "D %02x %x %x %x" % (address, slot, cycles & MASK32, tolerance)))
        self.spi_free = start + EDGE48_PS + SPI_BIT_PS + SPI_FIRST_PS
        self._later(self.spi_free)
        return start

    def idle_spi(self, until):
        self.spi_free = max(self.spi_free, until)

    # Memories
    def mem_write(self, memory, word, value, at=0):
        """Write one memory word through MEM_ADDR, MEM_WDATA and MEM_CMD; returns the command's 48th edge."""
        address = memory << 9 | word
        if self.shadow.get(REGISTER["MEM_ADDR"]) != address:
            self.write("MEM_ADDR", address, at)
        if self.shadow.get(REGISTER["MEM_WDATA0"]) != value & MASK32:
            self.write("MEM_WDATA0", value & MASK32, at)
        if memory == 8 and self.shadow.get(REGISTER["MEM_WDATA1"]) != value >> 32:
            self.write("MEM_WDATA1", value >> 32, at)
        return self.write("MEM_CMD", 2, at)

    def mem_read(self, memory, word, at=0, wait=None):
        """Read one memory word and check MEM_RDATA0 and MEM_RDATA1 after wait picoseconds."""
        address = memory << 9 | word
        if self.shadow.get(REGISTER["MEM_ADDR"]) != address:
            self.write("MEM_ADDR", address, at)
        edge = self.write("MEM_CMD", 1, at)
        start = edge + (wait if wait is not None else 500000)
        self.read("MEM_RDATA0", start)
        self.read("MEM_RDATA1")
        return edge

    def load(self, cal_words, profiles, points=None):
        """Load the calibration words and the profile points that the run needs.

        A dry run puts every word straight into the model, to learn which points the run reads.
        """
        if self.dry:
            for word, value in enumerate(cal_words):
                self._event(self.spi_free, "load", 8, word, value)
            for axis in range(8):
                for point in range(512):
                    self._event(self.spi_free, "load", axis, point, profiles[axis][point])
            return
        self.note("loading %d calibration words" % len(cal_words), self.spi_free)
        for word, value in enumerate(cal_words):
            self.mem_write(8, word, value)
        chosen = points if points is not None else {(axis, point) for axis in range(8) for point in range(512)}
        self.note("loading %d profile points" % len(chosen), self.spi_free)
        for axis, point in sorted(chosen):
            self.mem_write(axis, point, profiles[axis][point])

    # Phase link
    def frame(self, phases=None, words=None, at=0, nbytes=40, corrupt=False, measured=False, follow=False,
              saturated=False, falling=False):
        """One phase frame from the first rising edge at or after at; returns its id and first and last edges.

        With follow, the frame starts at the first rising edge after the previous one, so that ph_frame is low
        only at the falling edge between them. With falling, it starts at the falling edge after the rising edge
        that follows the previous frame, so that ph_frame is low at that rising edge only. A saturated frame that
        is solved counts towards the capacity figure.
        """
        if words is None:
            words = receiver.frame_words([phase & MASK32 for phase in phases])
        words = list(words)
        if corrupt:
            words[9] ^= 1 << self.rng.randrange(32)
        if falling:
            if self.last_end % 2:
                raise ValueError("%s: a frame from a falling edge must follow one that ends on a falling edge"
                                 % self.name)
            half = self.last_end + 1
        elif follow:
            half = 2 * (self.last_end // 2 + 1)
        else:
            half = 2 * max(self.next_edge, math.ceil((at - self.ph_offset + PH_HALF_PS // 2) / (2 * PH_HALF_PS)))
        low_edges = half - self.last_end
        frame_id = self.frame_count
        self.frame_count += 1
        first = self.edge_time(half)
        last = self.edge_time(half + nbytes - 1)
        self.word8[frame_id] = self.edge_time(half + 35)
        self.frames.append("P %d %d %d %s" % (frame_id, half, nbytes, " ".join("%08x" % word for word in words)))
        self.next_edge = (half + nbytes + 1) // 2 + 3
        self.last_end = half + nbytes
        self._event(last, "frame", frame_id, first, last, nbytes, words, low_edges, not falling)
        if measured:
            self._event(last + 1, "measure", frame_id)
        if saturated:
            self.saturated.add(frame_id)
        return frame_id, first, last

    def phase_edge_after(self, time):
        """The first rising ph_clk edge at or after time, as a time."""
        edge = math.ceil((time - self.ph_offset) / (2 * PH_HALF_PS))
        return self.edge_time(2 * edge)

    def after_rx_reset(self, edge48):
        """The first rising ph_clk edge at which a frame may start once a receiver reset cleared at edge48 ends."""
        return self.phase_edge_after(edge48 + 2 * self.cycles(4) + 3 * 2 * PH_HALF_PS + PH_HALF_PS)

    def timing(self, at, **windows):
        """Narrow the model's timing windows, in clk cycles, for the frames that end from at on."""
        self._event(at, "set_timing", at, windows)

    # Pins
    def _pin(self, time, text):
        self.pins.append((time, len(self.pins), text))
        self._later(time)

    def reset(self, at, length=100000):
        self._pin(at, "RST %x" % length)
        self._event(at, "reset", at, length)
        self.reset_spans.append((at, at + length))
        self.shadow = {}
        return at + length

    def reset_in_frame(self, frame_id, offset_cycles, length=100000):
        """rst_n from offset_cycles after the position frame of frame_id starts at the pins, which the bench waits for.

        The model gets the whole span in which that frame can be sent, and the frame is marked cut.
        """
        at = self.word8[frame_id] + 100000
        earliest = self.word8[frame_id] + self.cycles(300)
        latest = self.word8[frame_id] + self.cycles(1300 + offset_cycles)
        self._pin(at, "RSTPO %x %x" % (length, self.cycles(offset_cycles)))
        self._event(earliest, "cut", frame_id)
        self._event(earliest, "reset", earliest, length, latest - earliest)
        self.reset_spans.append((earliest, latest + length))
        self.shadow = {}
        return latest + length

    def sync(self, at, length=100000):
        self._pin(at, "SYNC %x" % length)
        self._event(at, "sync", at)
        self.syncs += 1
        return self.syncs - 1

    def ph_stop(self, at):
        """Stop ph_clk; at is moved to the middle of a low phase."""
        low = self.edge_time(2 * math.ceil((at - self.ph_offset) / (2 * PH_HALF_PS)) + 1) + PH_HALF_PS // 2
        self._pin(low, "PHSTOP")
        self._event(low, "ph_stop", low)
        return low

    def ph_run(self, at):
        low = self.edge_time(2 * math.ceil((at - self.ph_offset) / (2 * PH_HALF_PS)) + 1) + PH_HALF_PS // 2
        self._pin(low, "PHRUN")
        self._event(low, "ph_run", low)
        return low

    def irq(self, at):
        self.irq_checks.append((at, len(self.pins)))
        self._pin(at, None)

    def figure(self, name, at):
        self._pin(at, "FIG %s" % name)

    def note(self, text, at):
        self._pin(at, "NOTE %s" % text.replace(" ", "~"))

    def po_reset(self, frame_id, offset_cycles, control):
        """Set CTRL to control so that the write lands offset_cycles into the position frame of frame_id.

        The bench places the write from the latency it measured on the frame before, so it waits from the time of
        word 8 of this frame, and the model gets the whole possible span of the write.
        """
        start = self.word8[frame_id] - 100000
        if self.spi_free > start:
            raise ValueError("position link reset for frame %d: SPI busy until %.3f us" % (frame_id, self.spi_free / 1e6))
        earliest = self.word8[frame_id] + self.cycles(300)
        latest = self.word8[frame_id] + self.cycles(1000 + offset_cycles)
        self.spi.append((start, "PORST %x %x %x" % (frame_id, self.cycles(offset_cycles), control)))
        self.spi_free = latest + SPI_BIT_PS + SPI_FIRST_PS
        self._event(earliest, "write_spread", earliest, latest, REGISTER["CTRL"], control)
        self._event(earliest, "cut", frame_id)

    def po_delay_in_frame(self, frame_id, offset_cycles, phase, setting):
        """Write PO_DELAY about offset_cycles into the position frame of frame_id, in a given clk cycle of po_clk.

        The bench places the write as for po_reset, then moves its 48th rising edge to the middle of clk cycle phase
        (0 to 2) after a rising edge of po_clk, so that writes with the three phases land in the three cycles.
        """
        start = self.word8[frame_id] - 100000
        if self.spi_free > start:
            raise ValueError("PO_DELAY write for frame %d: SPI busy until %.3f us" % (frame_id, self.spi_free / 1e6))
        earliest = self.word8[frame_id] + self.cycles(300)
        latest = self.word8[frame_id] + self.cycles(1000 + offset_cycles + 3)
        self.spi.append((start, "PODLY %x %x %x %x" % (frame_id, self.cycles(offset_cycles), phase, setting)))
        self.spi_free = latest + SPI_BIT_PS + SPI_FIRST_PS
        self._event(earliest, "write_spread", earliest, latest, REGISTER["PO_DELAY"], setting)

    # Output
    def finish(self, path, margin_ps=20000000):
        end = self.latest + margin_ps
        chip = self.chip
        for time, order, method, args in sorted(self.events, key=lambda event: (event[0], event[1])):
            span = self.write_spans.get(order)
            if span and any(low <= span[1] and span[0] <= high for low, high in self.reset_spans):
                continue
            if method == "write_spread":
                chip.write(args[0], args[2], args[3], spread=args[1] - args[0])
            elif method == "cut":
                chip.job(args[0]).cut = True
            elif method == "measure":
                chip.job(args[0]).measured = True
            elif method == "set_timing":
                chip.set_timing(args[0], **args[1])
            else:
                getattr(chip, method)(*args)
        chip.finish(end)
        if path is None:
            return None

        spi = list(self.spi)
        for line, start, address, window, need, nbits in self.reads:
            value, mask = chip.read(window, address)
            if nbits < 48:
                mask &= MASK32 << (48 - nbits) & MASK32
                need &= MASK32 << (48 - nbits) & MASK32
            if mask & need != need:
                raise chip_model.Ambiguous("%s: read of %02x at %.3f us has bits %08x open"
                                           % (self.name, address, start / 1e6, need & ~mask))
            spi[line] = (start, "R %02x %08x %08x %x" % (address, value & mask, mask, nbits))
        pins = []
        for time, order, text in self.pins:
            if text is None:
                level = chip.irq(time)
                if level is None:
                    raise chip_model.Ambiguous("%s: irq at %.3f us is open" % (self.name, time / 1e6))
                text = "IRQ %x" % level
            pins.append((time, order, text))
        pins.append((end, len(pins), "END"))

        starts = [start for start, _ in spi]
        for previous, following in zip(starts, starts[1:]):
            if following < previous:
                raise ValueError("%s: SPI transactions out of order at %.3f us" % (self.name, following / 1e6))

        outputs = []
        for job, words in chip.outputs:
            flags = (MAY_CUT | MUST_CUT if job.cut else 0) | (MEASURED if job.measured else 0)
            flags |= SATURATED if job.frame_id in self.saturated else 0
            outputs.append("O %d %d %s" % (job.frame_id, flags, " ".join("%08x" % word for word in words)))

        with open(path, "w") as handle:
            handle.write("# generated by tests/gen/gen_bench.py, do not edit\n")
            handle.write("H %d %d %d %d\n" % (self.period, self.ph_offset, end, 1 if self.noise else 0))
            for line in self.frames:
                handle.write(line + "\n")
            for line in outputs:
                handle.write(line + "\n")
            for start, text in spi:
                handle.write("C %d %s\n" % (start, text))
            for time, _, text in sorted(pins):
                handle.write("X %d %s\n" % (time, text))
        return {"frames": len(self.frames), "outputs": len(outputs), "spi": len(spi), "end_us": end / 1e6}
