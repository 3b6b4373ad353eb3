"""Drives the model cycle by cycle and writes one run's vectors."""

from dataclasses import dataclass
from pathlib import Path

from delta_prefetcher_model import (
    CONTROL, CONTROL_SOURCES, CONTROL_THROTTLE, COUNTERS, DEGREE, EPOCH_LENGTH, FEEDBACK, REGISTERS, RESET_VALUES,
    STATUS, SWEEP_ROWS, TRAINING, TRAINING_SKIP_HITS, degree_field, DeltaPrefetcherModel, Inputs, register_name,
)

GENERATOR = "model/gen_cases.py"
RESET_CYCLES = 24
FIRST_ACCESS_CYCLE = 40
WINDOW = 64
QUIET_SEARCH_LIMIT = 70000
REGISTER_INDEX = {number: i for i, number in enumerate(REGISTERS)}

# The bench's clocks in ps: the clk edge that opens cycle n rises at 588 + 1176 n, cfg_clk rises at 2870 + 5000 k.
CLK_PERIOD_PS = 1176
CLK_FIRST_EDGE_PS = 588
CFG_PERIOD_PS = 5000
CFG_FIRST_EDGE_PS = 2870
DRIVE_DELAY_PS = 100

# An exactly timed access needs the bench idle when it starts, and its request should not reach the clk
# synchronizer within this margin of a clk edge.
TIMED_SPACING = 96
HANDSHAKE_MARGIN_PS = 150
CFG_RESET_CYCLES = 6


def clk_edge_time(n):
    return CLK_FIRST_EDGE_PS + CLK_PERIOD_PS * n


def cfg_edge_after(time):
    return CFG_FIRST_EDGE_PS + CFG_PERIOD_PS * max(0, (time - CFG_FIRST_EDGE_PS) // CFG_PERIOD_PS + 1)


def clk_edge_after(time):
    """Number of the first clk edge after time, which is also the cycle that it opens."""
    return max(0, (time - CLK_FIRST_EDGE_PS) // CLK_PERIOD_PS + 1)


def performed_edge(cycle):
    """The clk edge at which the bench's access listed for cycle is performed, and the margin of that count.

    The bench raises reg_req just after the first cfg_clk edge in the cycle. The cfg side registers it at the next
    edge and raises its request at the one after, two flops take the request into clk, and the clk side performs
    the access at the edge after them.
    """
    request = cfg_edge_after(clk_edge_time(cycle)) + 2 * CFG_PERIOD_PS
    first = clk_edge_after(request)
    margin = min(clk_edge_time(first) - request, request - clk_edge_time(first - 1))
    return first + 2, margin


def written_value(number, data):
    if number == CONTROL:
        return data & (CONTROL_THROTTLE | CONTROL_SOURCES)
    if number == EPOCH_LENGTH:
        return data & 0xFFFF
    if number == TRAINING:
        return data & TRAINING_SKIP_HITS
    return sum(degree_field(data >> 4 * core & 7) << 4 * core for core in range(4))


class QuietWindowError(Exception):
    pass


@dataclass
class Access:
    cycle: int
    op: str
    number: int
    data: int = 0
    edge: int = None


class CaseBuilder:
    def __init__(self, name, history_entries=12):
        self.name = name
        self.model = DeltaPrefetcherModel(history_entries)
        self.stim = []
        self.exp = []
        self.snapshots = []
        self.trace = []
        self.accesses = []
        self.pressure = 0
        self.ready = None
        self.noise = None
        self.rst_n = 0
        self.notes = []
        self.extra = {}
        self.checked = False
        self._pending_write = None
        self._timed_writes = {}
        self.idle(RESET_CYCLES)
        self.rst_n = 1

    @property
    def cycle(self):
        return len(self.stim)

    # Stimulus

    def tick(self, event=None, feedback=None, ready=None, pressure=None):
        if pressure is not None:
            self.pressure = pressure
        if ready is None:
            ready = self.ready(self.cycle) if self.ready else 1
        inputs = Inputs(rst_n=self.rst_n, pf_ready=ready, mem_pressure=self.pressure)
        if self.noise:
            inputs.trn_core = self.noise.getrandbits(2)
            inputs.trn_line = self.noise.getrandbits(46)
            inputs.trn_prefetch_hit = self.noise.getrandbits(1)
            inputs.fb_core, inputs.fb_source, inputs.fb_outcome, inputs.fb_count = (
                self.noise.getrandbits(2) for _ in range(4))
        if event is not None:
            inputs.trn_valid = 1
            inputs.trn_core, inputs.trn_line = event[0], event[1]
            inputs.trn_prefetch_hit = event[2] if len(event) > 2 else 0
        if feedback is not None:
            inputs.fb_valid = 1
            inputs.fb_core, inputs.fb_source, inputs.fb_outcome, inputs.fb_count = feedback

        self.snapshots.append(self.model.registers())
        self.exp.append(self.model.request_port())
        write, self._pending_write = self._pending_write, None
        if self.cycle + 1 in self._timed_writes:
            write = self._timed_writes.pop(self.cycle + 1)
        info = self.model.step(inputs, write)
        self.trace.append(info)
        self.stim.append(inputs.stimulus_line())
        return info

    def idle(self, cycles):
        for _ in range(cycles):
            self.tick()

    def settle(self):
        while not self.model.idle():
            self.tick()

    def settle_selects(self):
        """Settle, and also wait for the last select of every chain and for every timed write to land."""
        while not self.model.idle() or self.model.chains or self._timed_writes:
            self.tick()

    def reset(self, cycles):
        self.rst_n = 0
        self.idle(cycles)
        self.rst_n = 1

    # Register accesses

    def write(self, number, data):
        self.accesses.append(Access(self.cycle, "W", number, data))
        self._pending_write = (number, data)

    def read(self, number):
        self.accesses.append(Access(self.cycle, "R", number))

    # Exactly timed accesses

    def timed_edge(self, cycle=None):
        """The edge at which an access listed in cycle (by default now) would be performed, or None if that can't
        be known there."""
        cycle = self.cycle if cycle is None else cycle
        edge, margin = performed_edge(cycle)
        spaced = not self.accesses or cycle >= self.accesses[-1].cycle + TIMED_SPACING
        if margin < HANDSHAKE_MARGIN_PS or not spaced or cycle < FIRST_ACCESS_CYCLE:
            return None
        return edge

    def write_timed(self, number, data):
        edge = self.timed_edge()
        if edge is None:
            raise QuietWindowError(f"{self.name}: no timed write can start in cycle {self.cycle}")
        self.accesses.append(Access(self.cycle, "W", number, data, edge))
        self._timed_writes[edge] = (number, data)
        return edge

    def read_timed(self, number):
        edge = self.timed_edge()
        if edge is None:
            raise QuietWindowError(f"{self.name}: no timed read can start in cycle {self.cycle}")
        self.accesses.append(Access(self.cycle, "R", number, edge=edge))
        return edge

    def probe_handshake(self):
        """A STATUS read that shows the edge of a timed access: the registered pressure is 3 only in its cycle."""
        while not (self.model.idle() and self.timed_edge()):
            self.tick()
        edge = self.read_timed(STATUS)
        pattern = {edge - 3: 1, edge - 2: 3, edge - 1: 2}
        while self.cycle <= edge:
            self.tick(pressure=pattern.get(self.cycle, 0))
        return edge

    def cfg_reset(self):
        """cfg_rst_n low for CFG_RESET_CYCLES cfg_clk cycles from the first cfg_clk edge in this cycle.

        Returns the cycle in which cfg_rst_n rises, and the first cycle after the cfg domain leaves reset two
        cfg_clk edges later. An access listed for the first starts at the first cfg_clk edge after the reset.
        """
        if self.accesses and self.cycle < self.accesses[-1].cycle + WINDOW:
            raise QuietWindowError(f"{self.name}: cfg reset in cycle {self.cycle} overlaps an access")
        last = cfg_edge_after(clk_edge_time(self.cycle)) + CFG_RESET_CYCLES * CFG_PERIOD_PS
        self.accesses.append(Access(self.cycle, "C", 0, CFG_RESET_CYCLES))
        return clk_edge_after(last + DRIVE_DELAY_PS) - 1, clk_edge_after(last + 2 * CFG_PERIOD_PS)

    def quiet(self, epoch_limit=None):
        """Idle up to the first cycle that can open a quiet window."""
        for _ in range(QUIET_SEARCH_LIMIT):
            if self._can_open_window(epoch_limit):
                return
            self.tick()
        raise QuietWindowError(f"{self.name}: no quiet window found after cycle {self.cycle - QUIET_SEARCH_LIMIT}")

    def _can_open_window(self, epoch_limit):
        model = self.model
        limit = model.epoch_length if epoch_limit is None else min(model.epoch_length, epoch_limit)
        sweep_steady = not model.sweep_busy or model.sweep_row + WINDOW <= SWEEP_ROWS
        spaced = not self.accesses or self.cycle >= self.accesses[-1].cycle + WINDOW
        return (not model.in_reset and model.idle() and self.cycle >= FIRST_ACCESS_CYCLE and spaced
                and sweep_steady and model.epoch_timer + WINDOW - 1 < limit)

    def start_traffic(self):
        while self.model.in_reset or self.model.sweep_busy:
            self.tick()
        self.wait_for_spacing()

    def wait_for_spacing(self):
        while self.model.in_reset or (self.accesses and self.cycle < self.accesses[-1].cycle + WINDOW):
            self.tick()

    def read_quiet(self, *numbers):
        for number in numbers:
            self.quiet()
            self.read(number)
        self.idle(WINDOW)

    def write_quiet(self, number, data):
        limit = data & 0xFFFF if number == EPOCH_LENGTH else None
        self.quiet(limit)
        self.write(number, data)
        self.idle(WINDOW)

    def read_counters(self, *extra):
        if not any(FEEDBACK <= number < FEEDBACK + 64 for number in extra):
            extra += (FEEDBACK,)
        self.read_quiet(*COUNTERS, STATUS, DEGREE, *extra)

    # Quiet-window checks

    def finish(self):
        if self.accesses:
            while self.cycle < self.accesses[-1].cycle + WINDOW + 1:
                self.tick()
        self.idle(8)
        previous = None
        for access in self.accesses:
            self._check(access, previous)
            previous = access
        self.checked = True

    def _fail(self, access, reason):
        raise QuietWindowError(f"{self.name}: {access.op} {register_name(access.number)} at cycle "
                               f"{access.cycle}: {reason}")

    def _value(self, cycle, number):
        index = REGISTER_INDEX.get(number)
        return 0 if index is None else self.snapshots[cycle][index]

    def _check(self, access, previous):
        start = access.cycle
        window = range(start, start + WINDOW)
        if start < FIRST_ACCESS_CYCLE:
            self._fail(access, f"before cycle {FIRST_ACCESS_CYCLE}")
        after_cfg_reset = previous is not None and previous.op == "C"
        if previous is not None and start < previous.cycle + WINDOW and not after_cfg_reset:
            self._fail(access, f"window overlaps the access at cycle {previous.cycle}")
        if start + WINDOW > self.cycle:
            self._fail(access, "window runs past the end of the stimulus")
        if access.op == "C":
            return
        number = access.number

        # exactly timed accesses
        if access.edge is not None:
            if previous is not None and start < previous.cycle + TIMED_SPACING:
                self._fail(access, f"bench may still be busy with the access at cycle {previous.cycle}")
            if performed_edge(start)[0] != access.edge:
                self._fail(access, "edge does not follow from the bench's clocks")
            if access.op == "R":
                access.data = self._value(access.edge - 1, number)
            return

        epoch_ends = [t for t in window if self.trace[t].epoch_end]
        admissions = [t for t in window if self.trace[t].admitted is not None]
        resets = [t for t in window if self.trace[t].in_reset]

        # reads
        if access.op == "R":
            values = {self._value(t, number) for t in window}
            if len(values) > 1:
                self._fail(access, f"value changes in the window ({sorted(values)})")

            # A configuration register changes only at a write or an epoch end, so a steady value is enough.
            configuration = number in (CONTROL, EPOCH_LENGTH, DEGREE, TRAINING)
            if epoch_ends and not configuration:
                self._fail(access, f"epoch ends in cycle {epoch_ends[0]}")
            if admissions and not configuration:
                self._fail(access, f"event admitted in cycle {admissions[0]}")
            access.data = values.pop()
            return

        # writes
        if number not in (CONTROL, EPOCH_LENGTH, DEGREE, TRAINING):
            return
        old = self._value(start, number)
        new = written_value(number, access.data)
        if resets and not old == new == RESET_VALUES[number]:
            self._fail(access, f"clk reset in cycle {resets[0]}")
        if number == CONTROL and (old ^ new) & CONTROL_THROTTLE and epoch_ends:
            self._fail(access, f"throttle changes and the epoch ends in cycle {epoch_ends[0]}")
        if number == CONTROL and (old ^ new) & CONTROL_SOURCES:
            longest = self.model.longest
            for t in window:
                for lookup in self.trace[t].selects:
                    if longest(lookup.predictions, old) != longest(lookup.predictions, new):
                        self._fail(access, f"select in cycle {t} depends on when the write lands")
        if number == EPOCH_LENGTH:
            for t in window:
                timer = self.trace[t].timer
                if (timer >= old) != (timer >= new):
                    self._fail(access, f"epoch end in cycle {t} depends on when the write lands")
        if number == TRAINING and (old ^ new) & TRAINING_SKIP_HITS:
            for t in window:
                if self._hit_presented(t):
                    self._fail(access, f"prefetch hit in cycle {t} depends on when the write lands")
        if number == DEGREE:
            changed = {core for core in range(4) if (old ^ new) >> 4 * core & 7}
            for t in admissions:
                if self.trace[t].admitted.core in changed:
                    self._fail(access, f"core {self.trace[t].admitted.core} admitted in cycle {t}")
            for t in epoch_ends:
                if self._value(t, CONTROL) & 1:
                    self._fail(access, f"throttle epoch end in cycle {t}")

    def _hit_presented(self, cycle):
        fields = self.stim[cycle].split()
        return fields[1] == "1" and fields[4] == "1"

    # Output

    def write_files(self, directory):
        if not self.checked:
            raise RuntimeError("finish() first")
        directory = Path(directory)
        directory.mkdir(parents=True, exist_ok=True)
        header = f"# generated by {GENERATOR}, run {self.name}\n"
        (directory / f"{self.name}.stim").write_text(header + "\n".join(self.stim) + "\n")
        (directory / f"{self.name}.exp").write_text(header + "\n".join(self.exp) + "\n")
        lines = [f"{access.cycle} {access.op} {access.number:x} {access.data:x}" for access in self.accesses]
        (directory / f"{self.name}.reg").write_text(header + "".join(line + "\n" for line in lines))

    # Summary

    def summary(self):
        trace = self.trace
        admitted = [info.admitted for info in trace if info.admitted is not None]
        latencies = []
        intervals = []
        for cycle, line in enumerate(self.exp):
            fields = line.split()
            if fields[4] != "-":
                latencies.append(cycle - int(fields[4]))
            if fields[5] != "-":
                intervals.append(cycle - int(fields[5]))
        figures = {
            "cycles": self.cycle,
            "events": self.model.events_arrived,
            "admitted": len(admitted),
            "train_drops": sum(info.train_drop is not None for info in trace),
            "candidates": sum(len(info.pushed) + len(info.filter_hits) + len(info.queue_drops) for info in trace),
            "requests": sum(info.transfer is not None for info in trace),
            "filter_hits": sum(len(info.filter_hits) for info in trace),
            "queue_drops": sum(len(info.queue_drops) for info in trace),
            "hits_skipped": sum(info.hit_skipped for info in trace),
            "accesses": len(self.accesses),
            "latency_max": max(latencies, default=None),
            "latency_count": len(latencies),
            "interval_max": max(intervals, default=None),
            "interval_count": len(intervals),
        }
        coverage = dict(self.model.coverage)
        for note in self.notes:
            coverage[note] = coverage.get(note, 0) + 1
        return figures, coverage
