"""Chip stream model"""

from . import links
from . import receiver as receiver_model
from . import solver as solver_model

MASK32 = 0xFFFFFFFF
MASK64 = 2 ** 64 - 1
NEVER = 10 ** 18

# Timing windows in clk cycles. The specification fixes outcomes rather than cycles, so every internal event is placed
# inside a window, and a result that depends on the order of two overlapping windows raises Ambiguous.
ACCEPT = (0, 24)          # ph_clk edge of a frame's last byte to its commit or rejection
WRITE = (0, 4)            # 48th rising SPI edge to the register write
SOLUTION = (600, 1090)    # start of a sample to its position frame being sent
BUSY = (600, 1110)        # start of a sample to the end of the map lookup after it
FIRST_EXTRA = 200         # the lookup ahead of the first solution after enable
MEMORY = (1, 40)          # command to the access of a free memory
SYNC = (0, 4)             # sync edge to its event
SENDING = 100             # solution to the end of its position frame
LOAD = (2, 25)            # start of a sample to the start and end of the load of its lengths
PH_PERIOD_PS = 20000
TIMING = {"accept": ACCEPT, "solution": SOLUTION, "busy": BUSY, "first_extra": FIRST_EXTRA}

ID_VALUE = 0x53504301
PO_DELAY_RESET = 2

EVENT = {"INVALID": 0, "FRAME_ERROR": 1, "MEM_DONE": 2, "MEM_REFUSED": 3, "SOLUTION": 4, "SYNC": 5, "OVERRUN": 6}
STATUS = {"MEM_BUSY": 0, "RX_IN_RESET": 1, "SOLVER_BUSY": 2, "SOLVER_IN_RESET": 3}


class Ambiguous(Exception):
    """The outcome depends on timing that the specification leaves open."""


def overlaps(first, second):
    return first[0] <= second[1] and second[0] <= first[1]


class Word:
    """A register set inside windows of time. Bits on which the possible values differ are not fixed.

    A dominant step (rst_n) overrides every step whose window meets it, because a write cannot land in reset.
    """

    def __init__(self, value=0, width=32):
        self.steps = [((-2, -1), value, True)]
        self.full = (1 << width) - 1

    def put(self, window, value, dominant=False):
        self.steps.append((tuple(window), value, dominant))

    def at(self, window):
        """Return (value, mask) over the read window; mask has a 1 for each fixed bit."""
        strong = [step[0] for step in self.steps if step[2]]
        steps = [step for step in self.steps
                 if step[2] or not any(overlaps(step[0], other) for other in strong)]
        done = [step for step in steps if step[0][1] < window[0]]
        pending = [step[1] for step in steps if step[0][1] >= window[0] and step[0][0] <= window[1]]
        last = max(done, key=lambda step: step[0][1])
        rivals = [step[1] for step in done if step is not last and step[0][1] >= last[0][0]]
        value = last[1]
        if value is None:
            return 0, 0
        mask = self.full
        for other in rivals + pending:
            mask = 0 if other is None else mask & ~(other ^ value)
        return value & mask, mask


class Counter:
    """A counter stepped and cleared inside windows of time."""

    def __init__(self):
        self.clears = [(-2, -1)]
        self.steps = []

    def clear(self, window):
        self.clears.append(tuple(window))

    def step(self, window, amount=1):
        self.steps.append((tuple(window), amount))

    def at(self, window):
        """Return (value, mask); the mask is zero where the count is not fixed."""
        clears = [clear for clear in self.clears if clear[0] <= window[1]]
        if any(clear[1] >= window[0] for clear in clears):
            return 0, 0
        last = max(clears, key=lambda clear: clear[1])
        total = 0
        for step_window, amount in self.steps:
            if step_window[1] < last[0] or step_window[0] > window[1]:
                continue
            if amount is None or overlaps(step_window, last) or step_window[1] >= window[0]:
                return 0, 0
            total += amount
        return total & MASK32, MASK32


class Job:
    """One sample given to the solver."""

    def __init__(self, frame_id, accept, start, lengths, first, timing):
        self.timing = timing
        self.frame_id = frame_id
        self.accept = accept
        self.start = start
        self.lengths = lengths
        self.first = first
        self.committed = False
        self.aborted = False
        self.result = None
        self.cut = False
        self.measured = False
        self.spots = None

    @property
    def held(self):
        return self.start[0] > self.accept[1]

    def solution(self, period):
        span = self.timing["solution"]
        extra = self.timing["first_extra"] if self.first else 0
        return (self.start[0] + span[0] * period, self.start[1] + (span[1] + extra) * period)

    def end(self, period):
        span = self.timing["busy"]
        extra = self.timing["first_extra"] if self.first else 0
        return (self.start[0] + span[0] * period, self.start[1] + (span[1] + extra) * period)

    def sent(self, period):
        solution = self.solution(period)
        return (solution[0], solution[1] + SENDING * period)


class Reset:
    """A reset held from a window of assertion to a window of release."""

    def __init__(self, kind, start):
        self.kind = kind
        self.start = tuple(start)
        self.clear = None


class Chip:
    """What the chip shows at its pins and registers.

    Events are given in time order, in picoseconds: pin events, SPI writes at the time of their 48th rising edge,
    and frames with the times of their ph_clk edges. finish() settles everything that depends on later events, and
    read() and irq() then answer for any window.
    """

    def __init__(self, period_ps=8696, lanes=3):
        self.period = period_ps
        self.lanes = lanes
        self.timing = dict(TIMING)
        self.cal = [None] * 64
        self.profiles = [[None] * 512 for _ in range(8)]
        self.commands = []
        self.jobs = []
        self.errors = []
        self.syncs = []
        self.resets = []
        self.ph_stops = []
        self.enable_marks = []
        self.control = 0
        self.solver = None
        self.receiver = None
        self.enabled = False
        self.events = [Word(0, 1) for _ in EVENT]
        self.status = [Word(0, 1) for _ in STATUS]
        self.counters = {name: Counter() for name in ("FRAMES", "FRAME_ERRORS", "SOLUTIONS", "OVERRUNS")}
        self.words = {name: Word() for name in ("CTRL", "IRQ_MASK", "MEM_ADDR", "MEM_WDATA0", "MEM_WDATA1")}
        self.po_delay = Word(PO_DELAY_RESET)
        self.pose = [Word() for _ in range(7)]
        self.read_data = [Word(), Word()]
        self.outputs = []
        self.touched = set()
        self.preloaded = {}
        self.bad_end = False
        self.last_time = -1
        self.finished = False

    # Helpers
    def cycles(self, count):
        return int(round(count * self.period))

    def window(self, time, span):
        return (time + self.cycles(span[0]), time + self.cycles(span[1]))

    def _order(self, time):
        if self.finished:
            raise ValueError("event after finish()")
        if time < self.last_time:
            raise ValueError("event at %d ps comes after one at %d ps" % (time, self.last_time))
        self.last_time = time

    def _solver(self):
        if self.solver is None:
            views = [_Watched(profile, axis, self.touched) for axis, profile in enumerate(self.profiles)]
            self.solver = solver_model.Solver(_Watched(self.cal, 8, self.touched), views, lanes=self.lanes)
        return self.solver

    def _live(self):
        return [job for job in self.jobs if not job.aborted]

    def _stop_jobs(self, time, what, keep_cut=False):
        """Abort every sample whose solution is not surely out by time; with keep_cut, spare the frames marked cut."""
        for job in self._live():
            if keep_cut and job.cut:
                continue
            sent = job.sent(self.period)
            if sent[1] < time:
                continue
            if job.solution(self.period)[0] > time:
                job.aborted = True
                continue
            raise Ambiguous("%s at %d ps while the frame from phase frame %d may be on its way"
                            % (what, time, job.frame_id))

    # Pins
    def reset(self, start, length, spread=0):
        """rst_n low for length picoseconds from start, or from up to spread picoseconds later.

        A reset placed inside a position frame has a spread, and the frame must be marked cut before it.
        """
        self._order(start)
        release = (start + length, start + spread + length + self.cycles(4))
        self._stop_jobs(start, "rst_n", keep_cut=spread > 0)
        self._commit(force=True)
        chip = Reset("chip", (start, start + spread))
        chip.clear = release
        self.resets.append(chip)
        for word in self.events + list(self.words.values()) + self.pose + self.read_data:
            word.put((start, release[1]), 0, dominant=True)
        self.po_delay.put((start, release[1]), PO_DELAY_RESET, dominant=True)
        for counter in self.counters.values():
            counter.clear((start, release[1]))
        self.commands.append(("reset", (start, release[1])))
        self.control = 0
        self.receiver = None
        if self.enabled:
            self.enabled = False
            self.enable_marks.append((start, release[1]))
        solver = self._solver()
        solver.reset()
        solver.set_enable(False)

    def sync(self, time):
        """A rising edge on sync at time."""
        self._order(time)
        window = self.window(time, SYNC)
        self.syncs.append(window)
        self.events[EVENT["SYNC"]].put(window, 1)

    def set_timing(self, time, **windows):
        """Narrow the timing windows for the frames that end from time on.

        The specification leaves the solver's cycle count open. A run that keeps the solver saturated narrows the
        windows to the spans measured on the design, so that the model can tell which frames are held and which
        are replaced.
        """
        self._order(time)
        unknown = set(windows) - set(TIMING)
        if unknown:
            raise ValueError("unknown timing windows %s" % sorted(unknown))
        self.timing = dict(self.timing, **windows)

    def ph_stop(self, time):
        self._order(time)
        self.ph_stops.append([time, NEVER])

    def ph_run(self, time):
        self._order(time)
        self.ph_stops[-1][1] = time

    def _running_from(self, time):
        for start, end in self.ph_stops:
            if start <= time < end:
                return end
        return time

    def _rx_release(self, reset):
        """The window in which the receiver leaves a reset, once ph_clk runs."""
        if reset.clear is None:
            return (NEVER, NEVER)
        early = self._running_from(reset.clear[0])
        late = self._running_from(reset.clear[1])
        if late >= NEVER:
            return (NEVER, NEVER)
        return (early + PH_PERIOD_PS, late + 3 * PH_PERIOD_PS + self.cycles(4))

    # Register writes
    def write(self, edge48, address, data, spread=0):
        """A complete SPI write whose 48th rising edge is at edge48, or up to spread picoseconds later."""
        self._order(edge48)
        window = (edge48 + self.cycles(WRITE[0]), edge48 + spread + self.cycles(WRITE[1]))
        data &= MASK32
        if address == 0x01:
            self._write_control(window, data & 0xF)
        elif address == 0x03:
            for bit in range(len(EVENT)):
                if data >> bit & 1:
                    self.events[bit].put(window, 0)
        elif address == 0x04:
            self.words["IRQ_MASK"].put(window, data & 0x7F)
        elif address == 0x05:
            self.words["MEM_ADDR"].put(window, data & 0x1FFF)
        elif address == 0x06:
            self.words["MEM_WDATA0"].put(window, data)
        elif address == 0x07:
            self.words["MEM_WDATA1"].put(window, data)
        elif address == 0x08 and data in (1, 2):
            self._command(window, data == 2)
        elif address == 0x17:
            self.po_delay.put(window, data & 0x7)

    def _write_control(self, window, value):
        old = self.control
        self.control = value
        self.words["CTRL"].put(window, value)
        rising = value & ~old
        falling = old & ~value
        if rising & 2:
            self.resets.append(Reset("rx", window))
            for name in ("FRAMES", "FRAME_ERRORS", "OVERRUNS"):
                self.counters[name].clear(window)
            self.receiver = None
        if falling & 2:
            self._last("rx").clear = window
        if rising & 4:
            self._stop_jobs(window[0], "SOLVER_RST")
            self._commit(force=True)
            self.resets.append(Reset("solver", window))
            self.counters["SOLUTIONS"].clear(window)
            for word in self.pose:
                word.put(window, None)
            solver = self._solver()
            solver.reset()
            solver.set_enable(self.enabled)
        if falling & 4:
            self._last("solver").clear = window
            self.enable_marks.append(window)
        if rising & 8:
            self.resets.append(Reset("po", window))
        if falling & 8:
            self._last("po").clear = window
        if (rising | falling) & 1:
            self._set_enable(bool(value & 1), window)

    def _last(self, kind):
        return [reset for reset in self.resets if reset.kind == kind][-1]

    def _set_enable(self, enabled, window):
        if not enabled:
            for job in self._live():
                if job.held and job.start[1] >= window[0]:
                    raise Ambiguous("SOLVE_EN cleared while phase frame %d may be held" % job.frame_id)
        self._commit(force=True)
        self.enabled = enabled
        self.enable_marks.append(window)
        self._solver().set_enable(enabled)

    # Memories
    def _command(self, window, write):
        values = [self.words[name].at(window) for name in ("MEM_ADDR", "MEM_WDATA0", "MEM_WDATA1")]
        if any(mask != MASK32 for _, mask in values):
            raise Ambiguous("memory command at %d ps while its registers change" % window[0])
        address, low, high = (value for value, _ in values)
        command = {"window": window, "write": write, "memory": address >> 9, "word": address & 0x1FF,
                   "data": low | high << 32, "changed": False}
        command["refused"] = not self._valid(command) or self._busy_at(window)
        self.commands.append(("command", command))
        if write and not command["refused"]:
            self._store(command)

    def _busy_at(self, window):
        """Whether an earlier command is still pending over window, from the samples known so far."""
        for kind, item in reversed(self.commands):
            if kind == "reset":
                return False
            if item["refused"]:
                continue
            done = self._served(item)
            if overlaps(done, window):
                raise Ambiguous("memory command at %d ps as the one before may be ending" % window[0])
            return window[1] < done[0]
        return False

    @staticmethod
    def _valid(command):
        return command["memory"] < 8 or command["memory"] == 8 and command["word"] < 64

    def _store(self, command):
        if command["memory"] == 8:
            memory = self.cal
            value = command["data"] & MASK64
        else:
            memory = self.profiles[command["memory"]]
            value = command["data"] & MASK32
        if memory[command["word"]] != value:
            command["changed"] = True
            # The solver model reads memory when a sample is committed, so every earlier sample goes first.
            self._commit(before=command["window"][0])
            if any(not job.committed for job in self._live()):
                raise Ambiguous("memory written at %d ps while a held sample waits" % command["window"][0])
        memory[command["word"]] = value

    def load(self, memory, word, value):
        """Put a word straight into a memory; a dry run uses it to learn which words the solver reads."""
        if memory == 8:
            self.cal[word] = value & MASK64
        else:
            self.profiles[memory][word] = value & MASK32
        self.preloaded[memory, word] = value

    # Phase link
    def frame(self, frame_id, first_edge, last_edge, nbytes, words, low_edges=6, rising=True):
        """A frame whose first byte is on the ph_clk edge at first_edge and whose last byte is at last_edge.

        low_edges counts the ph_clk edges at which ph_frame was low before the frame. After a rejected frame the
        receiver ignores the link until ph_frame has been low for a whole cycle, that is at two edges. A frame whose
        first byte is on a falling edge never starts, because ph_frame is high at the falling edge before each of
        its rising edges, and the low edges around it do not add up to a cycle.
        """
        self._order(last_edge)
        if not rising:
            return "ignored"
        window = self.window(last_edge, self.timing["accept"])
        ignored = self.bad_end and low_edges < 2
        self.bad_end = False
        if ignored or self._dropped(frame_id, first_edge, last_edge, window):
            return "dropped"
        if self.receiver is None:
            self.receiver = receiver_model.Receiver()
        if nbytes != 40 or not self.receiver.accept(list(words)):
            self.bad_end = True
            self.counters["FRAME_ERRORS"].step(window)
            self.events[EVENT["FRAME_ERROR"]].put(window, 1)
            self.errors.append(window)
            return "rejected"
        self.counters["FRAMES"].step(window)
        self._solve(frame_id, window, [int(length) for length in self.receiver.lengths()])
        return "accepted"

    def _dropped(self, frame_id, first_edge, last_edge, window):
        """Whether a receiver reset swallows the frame; raises where the outcome is open."""
        begin = first_edge - PH_PERIOD_PS // 2
        for reset in self.resets:
            if reset.kind not in ("chip", "rx"):
                continue
            release = self._rx_release(reset) if reset.kind == "rx" else self._chip_rx_release(reset)
            if window[1] < reset.start[0] or begin >= release[1]:
                continue
            if first_edge < reset.start[0] and reset.start[1] <= last_edge:
                return True
            if reset.start[1] <= first_edge and first_edge + PH_PERIOD_PS <= release[0]:
                return True
            raise Ambiguous("phase frame %d meets the edge of a receiver reset" % frame_id)
        for start, end in self.ph_stops:
            if begin <= end and start <= window[1]:
                raise Ambiguous("phase frame %d meets a stop of ph_clk outside a receiver reset" % frame_id)
        return False

    def _chip_rx_release(self, reset):
        early = self._running_from(reset.clear[0])
        late = self._running_from(reset.clear[1])
        return (early + PH_PERIOD_PS, late + 3 * PH_PERIOD_PS + self.cycles(4))

    # Solver scheduling
    def _solve(self, frame_id, accept, lengths):
        for mark in self.enable_marks:
            if overlaps(mark, accept):
                raise Ambiguous("phase frame %d accepted while SOLVE_EN or SOLVER_RST changes" % frame_id)
        for reset in self.resets:
            if reset.kind == "solver" and reset.start[0] <= accept[1]:
                if reset.clear is None or reset.clear[1] >= accept[0]:
                    if accept[0] >= reset.start[1] and (reset.clear is None or accept[1] < reset.clear[0]):
                        return
                    raise Ambiguous("phase frame %d accepted at the edge of a solver reset" % frame_id)
        if not self.enabled:
            live = self._live()
            if live and accept[1] >= live[-1].start[0] + self.cycles(LOAD[0]) and \
                    accept[0] <= live[-1].start[1] + self.cycles(LOAD[1]):
                # Such a frame ends the load unsolved, and the sample was given to the model when SOLVE_EN fell
                raise Ambiguous("phase frame %d accepted with SOLVE_EN low in or at the load of phase frame %d"
                                % (frame_id, live[-1].frame_id))
            self._commit(force=True)
            if self._solver().sample(lengths) is not None:
                raise AssertionError("the solver model answered a sample while disabled")
            return
        live = self._live()
        last = live[-1] if live else None
        mark = self.enable_marks[-1][0] if self.enable_marks else -1
        first = last is None or last.accept[0] < mark
        if last is None or last.accept[0] < mark:
            job = Job(frame_id, accept, accept, lengths, first, self.timing)
        elif last.start[1] + self.cycles(LOAD[0]) <= accept[0] and accept[1] < last.start[0] + self.cycles(LOAD[1]):
            # The load restarts with the newer lengths, and the frame being loaded counts as an overrun
            if last.committed:
                raise Ambiguous("phase frame %d accepted in the load of a sample already given to the model" % frame_id)
            last.aborted = True
            self.counters["OVERRUNS"].step(accept)
            self.events[EVENT["OVERRUN"]].put(accept, 1)
            self.errors.append(accept)
            job = Job(frame_id, accept, accept, lengths, last.first, self.timing)
        elif last.start[1] + self.cycles(LOAD[1]) < accept[0]:
            end = last.end(self.period)
            if end[1] < accept[0]:
                job = Job(frame_id, accept, accept, lengths, first, self.timing)
            elif accept[1] < end[0]:
                job = Job(frame_id, accept, (max(end[0], accept[0]), max(end[1], accept[1])), lengths, first,
                          self.timing)
            else:
                raise Ambiguous("phase frame %d accepted as the sample before it may be ending" % frame_id)
        elif accept[1] < last.start[0] and last.held:
            last.aborted = True
            self.counters["OVERRUNS"].step(accept)
            self.events[EVENT["OVERRUN"]].put(accept, 1)
            self.errors.append(accept)
            job = Job(frame_id, accept, (max(last.start[0], accept[0]), max(last.start[1], accept[1])), lengths,
                      last.first, self.timing)
        else:
            raise Ambiguous("phase frame %d accepted as a held frame may be starting" % frame_id)
        self._commit(before=accept[0])
        self.jobs.append(job)

    def _commit(self, before=NEVER, force=False):
        """Give the solver model every sample that can no longer be replaced, in order."""
        for job in self.jobs:
            if job.committed or job.aborted:
                continue
            if not force and job.start[1] >= before:
                break
            job.committed = True
            job.result = self._solver().sample(job.lengths)
            job.spots = list(self._solver().spots)
            if job.result is None:
                raise AssertionError("the solver model gave no solution for phase frame %d" % job.frame_id)

    def job(self, frame_id):
        for job in self.jobs:
            if job.frame_id == frame_id and not job.aborted:
                return job
        raise ValueError("no sample from phase frame %d" % frame_id)

    # Settle
    def finish(self, end):
        """Close the event list at time end and settle everything that depends on later events."""
        self._order(end)
        self._commit(force=True)
        self.finished = True
        self._settle_resets()
        self._settle_solutions()
        self._settle_memory()

    def _settle_resets(self):
        for reset in self.resets:
            if reset.kind == "chip":
                self.status[STATUS["RX_IN_RESET"]].put(reset.start, 1)
                self.status[STATUS["RX_IN_RESET"]].put(self._chip_rx_release(reset), 0)
                for name in ("MEM_BUSY", "SOLVER_BUSY", "SOLVER_IN_RESET"):
                    self.status[STATUS[name]].put((reset.start[0], reset.clear[1]), 0)
            elif reset.kind == "rx":
                self.status[STATUS["RX_IN_RESET"]].put(reset.start, 1)
                if reset.clear is not None:
                    self.status[STATUS["RX_IN_RESET"]].put(self._rx_release(reset), 0)
            elif reset.kind == "solver":
                self.status[STATUS["SOLVER_IN_RESET"]].put(reset.start, 1)
                if reset.clear is not None:
                    self.status[STATUS["SOLVER_IN_RESET"]].put(reset.clear, 0)

    def _settle_solutions(self):
        """Number the solutions, flag errors between them and fill the registers they set."""
        marks = []
        for reset in self.resets:
            if reset.kind == "chip":
                marks.append((reset.start, "reset"))
            elif reset.kind == "po":
                marks.append((reset.start, "unknown"))
        for sync in self.syncs:
            marks.append((sync, "restart"))
        sequence = 0
        known = True
        previous = (-2, -1)
        for job in [job for job in self.jobs if job.committed and not job.aborted]:
            window = job.solution(self.period)
            sent = job.sent(self.period)
            # A frame cut by rst_n keeps its own number, and the count restarts behind it
            restart_after = False
            for mark, kind in sorted(marks):
                if job.cut and kind in ("unknown", "reset") and overlaps(mark, sent):
                    restart_after = restart_after or kind == "reset"
                    continue
                if overlaps(mark, window):
                    raise Ambiguous("sync, rst_n or PO_RST during the solution of phase frame %d" % job.frame_id)
                if previous[1] < mark[0] and mark[1] < window[0]:
                    sequence = 0 if kind != "unknown" else sequence
                    known = kind != "unknown"
            if not known:
                raise Ambiguous("solution of phase frame %d after PO_RST with no sync since" % job.frame_id)
            flagged = False
            for error in self.errors:
                if overlaps(error, window) or overlaps(error, previous):
                    raise Ambiguous("frame error or overrun during the solution of phase frame %d" % job.frame_id)
                if previous[1] < error[0] and error[1] < window[0]:
                    flagged = True
                    for reset in self.resets:
                        if reset.kind in ("chip", "rx", "solver") and error[1] < reset.start[1] < window[1]:
                            raise Ambiguous("frame error and a reset before the solution of phase frame %d"
                                            % job.frame_id)
            pose, status = job.result
            words = [word & MASK32 for word in pose] + [links.status_word(sequence, flagged, status)]
            self.outputs.append((job, words))
            self.counters["SOLUTIONS"].step(sent, None if job.cut else 1)
            for index, word in enumerate(words):
                self.pose[index].put(sent, None if job.cut else word)
            self.events[EVENT["SOLUTION"]].put(sent, 1)
            if not status >> 8 & 1:
                self.events[EVENT["INVALID"]].put(sent, 1)
            self.status[STATUS["SOLVER_BUSY"]].put(job.start, 1)
            self.status[STATUS["SOLVER_BUSY"]].put((window[0], job.end(self.period)[1]), 0)
            sequence = 0 if restart_after else sequence + 1
            previous = window

    def _settle_memory(self):
        """Decide when each memory command is served, or whether it is refused."""
        busy = None
        writes = []
        for kind, item in self.commands:
            if kind == "reset":
                busy = None
                continue
            command = item
            window = command["window"]
            if busy is not None and overlaps(busy, window):
                raise Ambiguous("memory command at %d ps as the one before may be ending" % window[0])
            refused = busy is not None and window[1] < busy[0] or not self._valid(command)
            if refused != command["refused"]:
                raise Ambiguous("memory command at %d ps: a later frame changed whether it is refused" % window[0])
            if refused:
                self.events[EVENT["MEM_REFUSED"]].put(window, 1)
                continue
            done = self._served(command)
            command["done"] = done
            busy = done
            self.status[STATUS["MEM_BUSY"]].put(window, 1)
            self.status[STATUS["MEM_BUSY"]].put(done, 0)
            self.events[EVENT["MEM_DONE"]].put(done, 1)
            if command["write"]:
                writes.append(command)
                if command["changed"] and (command["memory"], command["word"]) in self.touched:
                    for job in self.jobs:
                        if overlaps(done, (job.start[0], job.end(self.period)[1])):
                            raise Ambiguous("memory word changed at %d ps during the sample of phase frame %d"
                                            % (done[0], job.frame_id))
            else:
                value = self._content(writes, command)
                self.read_data[0].put(done, value & MASK32)
                self.read_data[1].put(done, value >> 32 if command["memory"] == 8 else 0)

    def _served(self, command):
        """The window in which a valid command is served.

        The calibration memory waits for a running solution and a profile for a running lookup. A command that
        surely came after a sample started waits at least until the earliest end of that busy span.
        """
        window = command["window"]
        start = window[1] + self.cycles(MEMORY[0])
        end = window[1] + self.cycles(MEMORY[1])
        for job in self._live():
            solution = job.solution(self.period)
            if command["memory"] == 8:
                spans = [(job.start[0], solution[1])]
                earliest = solution[0]
            else:
                spans = [(solution[0], job.end(self.period)[1])]
                earliest = job.end(self.period)[0]
                if job.first:
                    spans.append((job.start[0], job.start[1] + self.cycles(job.timing["first_extra"])))
            for span in spans:
                if overlaps(span, (start, end)):
                    if window[0] > job.start[1] and span[0] == job.start[0]:
                        start = max(start, earliest)
                    end = max(end, span[1] + self.cycles(MEMORY[1]))
        return (start, end)

    def _content(self, writes, command):
        value = self.preloaded.get((command["memory"], command["word"]))
        for write in writes:
            if write["memory"] == command["memory"] and write["word"] == command["word"]:
                value = write["data"]
        if value is None:
            raise Ambiguous("memory %d word %d read before the bench wrote it" % (command["memory"], command["word"]))
        return value & (MASK64 if command["memory"] == 8 else MASK32)

    # Answers
    def read(self, window, address):
        """(value, mask) of a register read sampled somewhere inside window; mask marks the fixed bits."""
        if not self.finished:
            raise ValueError("reads are answered after finish()")
        names = {0x01: "CTRL", 0x04: "IRQ_MASK", 0x05: "MEM_ADDR", 0x06: "MEM_WDATA0", 0x07: "MEM_WDATA1"}
        counters = {0x0B: "FRAMES", 0x0C: "FRAME_ERRORS", 0x0D: "SOLUTIONS", 0x0E: "OVERRUNS"}
        if address == 0x00:
            return ID_VALUE, MASK32
        if address in names:
            return self.words[names[address]].at(window)
        if address == 0x02:
            return self._bits(self.status, window)
        if address == 0x03:
            return self._bits(self.events, window)
        if address in (0x08, 0x0F):
            return 0, 0
        if address in (0x09, 0x0A):
            return self.read_data[address - 0x09].at(window)
        if address in counters:
            return self.counters[counters[address]].at(window)
        if 0x10 <= address <= 0x16:
            return self.pose[address - 0x10].at(window)
        if address == 0x17:
            return self.po_delay.at(window)
        return 0, MASK32

    @staticmethod
    def _bits(bits, window):
        value = mask = 0
        for index, bit in enumerate(bits):
            level, fixed = bit.at(window)
            value |= level << index
            mask |= fixed << index
        return value, mask | MASK32 & ~((1 << len(bits)) - 1)

    def irq(self, time):
        """The irq level at time, or None where it is not fixed."""
        window = (time - self.cycles(3), time)
        events, fixed = self._bits(self.events, window)
        enabled, enabled_fixed = self.words["IRQ_MASK"].at(window)
        if enabled_fixed & 0x7F != 0x7F:
            return None
        if events & fixed & enabled:
            return 1
        if fixed & enabled != enabled:
            return None
        return 0


class _Watched:
    """A memory as the solver model sees it. Reads are noted in touched, and a word never loaded raises Ambiguous."""

    def __init__(self, words, memory, touched):
        self.words = words
        self.memory = memory
        self.touched = touched

    def __len__(self):
        return len(self.words)

    def __getitem__(self, index):
        if isinstance(index, slice):
            return [self[position] for position in range(*index.indices(len(self.words)))]
        value = self.words[index]
        self.touched.add((self.memory, index))
        if value is None:
            raise Ambiguous("word %d of memory %d read by the solver but never loaded" % (index, self.memory))
        return value

    def __iter__(self):
        return (self[index] for index in range(len(self.words)))
