"""Cycle-exact reference model of the delta prefetcher's clk domain."""

from collections import Counter, deque
from dataclasses import dataclass, field

CORES = 4
SOURCES = 4
OUTCOMES = 4
TRAINING_QUEUE_DEPTH = 8
REQUEST_QUEUE_DEPTH = 4
SWEEP_ROWS = 256
PAGE_LINES = 64
COUNTER_MAX = (1 << 32) - 1
FEEDBACK_MAX = (1 << 16) - 1

SOURCE_OFFSET_TABLE = 0

# Register numbers
CONTROL = 0x00
EPOCH_LENGTH = 0x01
DEGREE = 0x02
STATUS = 0x03
TRAIN_DROPS = 0x04
FILTER_HITS = 0x05
QUEUE_DROPS = 0x06
ISSUED = 0x07
PREFETCH_HITS = 0x08
TRAINING = 0x0A
FEEDBACK = 0x40

COUNTERS = (TRAIN_DROPS, FILTER_HITS, QUEUE_DROPS, ISSUED, PREFETCH_HITS)
REGISTERS = (CONTROL, EPOCH_LENGTH, DEGREE, STATUS) + COUNTERS + tuple(range(FEEDBACK, FEEDBACK + 64)) + (TRAINING,)
REGISTER_NAMES = {
    CONTROL: "CONTROL",
    EPOCH_LENGTH: "EPOCH_LENGTH",
    DEGREE: "DEGREE",
    STATUS: "STATUS",
    TRAIN_DROPS: "TRAIN_DROPS",
    FILTER_HITS: "FILTER_HITS",
    QUEUE_DROPS: "QUEUE_DROPS",
    ISSUED: "ISSUED",
    PREFETCH_HITS: "PREFETCH_HITS",
    TRAINING: "TRAINING",
}

CONTROL_THROTTLE = 0x01
CONTROL_SOURCES = 0xF0
RESET_CONTROL = CONTROL_THROTTLE | CONTROL_SOURCES
RESET_EPOCH_LENGTH = 0x3FF
RESET_DEGREE = 2
TRAINING_SKIP_HITS = 0x1
RESET_VALUES = {CONTROL: RESET_CONTROL, EPOCH_LENGTH: RESET_EPOCH_LENGTH, DEGREE: 0x2222, STATUS: 0x1, TRAINING: 0}


def feedback_number(core, source, outcome):
    return FEEDBACK + 16 * core + 4 * source + outcome


def register_name(number):
    if number in REGISTER_NAMES:
        return REGISTER_NAMES[number]
    if FEEDBACK <= number < FEEDBACK + 64:
        index = number - FEEDBACK
        return f"FEEDBACK[{index >> 4}][{index >> 2 & 3}][{index & 3}]"
    return f"0x{number:02x}"


def degree_field(value):
    return 1 if value == 0 else min(value, 4)


# Deltas and keys

def delta_field(delta):
    return delta & 0x7F


def field_delta(value):
    return value - 0x80 if value & 0x40 else value


def dt1_key(history):
    return delta_field(history[-1])


def dt2_key(history):
    h2, h1 = history[-2:]
    return delta_field(h2) << 7 | delta_field(h1)


def dt2_set(key):
    return (key & 0xFF) ^ (key >> 8)


def dt3_key(history):
    h3, h2, h1 = history[-3:]
    return delta_field(h3) << 14 | delta_field(h2) << 7 | delta_field(h1)


def dt3_set(key):
    return (key & 0xFF) ^ (key >> 8 & 0xFF) ^ (key >> 16)


# DT1 entries

def dt1_word(delta0, confidence0, delta1, confidence1):
    return 1 << 20 | delta_field(delta0) << 13 | confidence0 << 10 | delta_field(delta1) << 3 | confidence1


def dt1_fields(word):
    return (word >> 20 & 1, field_delta(word >> 13 & 0x7F), word >> 10 & 7, field_delta(word >> 3 & 0x7F), word & 7)


def dt1_predict(word):
    valid, delta0, confidence0, delta1, confidence1 = dt1_fields(word)
    if not valid or (confidence0 == 0 and confidence1 == 0):
        return None
    return delta1 if confidence1 > confidence0 else delta0


def dt1_train(word, d0):
    valid, delta0, confidence0, delta1, confidence1 = dt1_fields(word)
    if not valid:
        return dt1_word(d0, 1, 0, 0)
    if confidence0 and delta0 == d0:
        return dt1_word(delta0, min(confidence0 + 1, 7), delta1, confidence1)
    if confidence1 and delta1 == d0:
        return dt1_word(delta0, confidence0, delta1, min(confidence1 + 1, 7))
    if confidence0 < confidence1:
        return dt1_word(d0, 1, delta1, confidence1)
    return dt1_word(delta0, confidence0, d0, 1)


# DT2 and DT3 ways

def way_word(key, delta, confidence):
    return 1 << 31 | key << 10 | delta_field(delta) << 3 | confidence


def way_valid(word):
    return word >> 31 & 1


def way_key(word):
    return word >> 10 & 0x1FFFFF


def way_delta(word):
    return field_delta(word >> 3 & 0x7F)


def way_confidence(word):
    return word & 7


def way_rank(word):
    return way_confidence(word) if way_valid(word) else 0


def way_hits(ways, key):
    return [way for way, word in enumerate(ways) if way_valid(word) and way_key(word) == key]


def kept_macro(ways, hits):
    if hits:
        return hits[0] // 2
    for way, word in enumerate(ways):
        if not way_valid(word):
            return way // 2
    lowest = min(way_confidence(word) for word in ways)
    return next(way for way, word in enumerate(ways) if way_confidence(word) == lowest) // 2


def train_word_pair(ways, macro, key, d0):
    low, high = 2 * macro, 2 * macro + 1
    for way in (low, high):
        word = ways[way]
        if way_valid(word) and way_key(word) == key:
            delta, confidence = way_delta(word), way_confidence(word)
            if delta == d0:
                ways[way] = way_word(key, delta, min(confidence + 1, 7))
            elif confidence >= 2:
                ways[way] = way_word(key, delta, confidence - 1)
            else:
                ways[way] = way_word(key, d0, 1)
            return way
    target = high if way_rank(ways[high]) < way_rank(ways[low]) else low
    ways[target] = way_word(key, d0, 1)
    return target


# Filter

def filter_index(line):
    index = line >> 40 & 0x3F
    for shift in (0, 8, 16, 24, 32):
        index ^= line >> shift & 0xFF
    return index


def filter_tag(line):
    return 1 << 31 | line >> 8 & 0x7FFFFFFF


@dataclass
class Inputs:
    rst_n: int = 1
    trn_valid: int = 0
    trn_core: int = 0
    trn_line: int = 0
    trn_prefetch_hit: int = 0
    fb_valid: int = 0
    fb_core: int = 0
    fb_source: int = 0
    fb_outcome: int = 0
    fb_count: int = 0
    pf_ready: int = 1
    mem_pressure: int = 0

    def stimulus_line(self):
        return (f"{self.rst_n} {self.trn_valid} {self.trn_core} {self.trn_line:x} {self.trn_prefetch_hit} "
                f"{self.fb_valid} {self.fb_core} {self.fb_source} {self.fb_outcome} {self.fb_count} "
                f"{self.pf_ready} {self.mem_pressure}")


@dataclass
class Event:
    number: int
    core: int
    line: int
    prefetch_hit: int
    presented: int
    degree: int = 0
    admitted: int = -1
    measured: bool = False
    pushed: dict = field(default_factory=dict)


@dataclass
class Request:
    event: Event
    rank: int
    line: int
    source: int
    push_edge: int
    load_cycle: int = -1
    latency_from: int = -1
    interval_from: int = -1

    @property
    def core(self):
        return self.event.core

    @property
    def prompt(self):
        return self.load_cycle == self.push_edge + 1


@dataclass
class Lookup:
    cycle: int
    predictions: dict
    match: tuple = None


@dataclass
class Chain:
    event: Event
    page: int
    offset: int
    history: list
    first: dict
    lookups: list = field(default_factory=list)


@dataclass
class HistoryEntry:
    rank: int
    valid: bool = False
    tag: int = 0
    last_offset: int = 0
    deltas: list = field(default_factory=list)
    kept: dict = field(default_factory=dict)


@dataclass
class CycleInfo:
    cycle: int
    in_reset: bool = False
    timer: int = 0
    admitted: Event = None
    queued: int = 0
    epoch_end: bool = False
    feedback_at_epoch_end: bool = False
    throttle_changes: list = field(default_factory=list)
    transfer: Request = None
    pushed: list = field(default_factory=list)
    filter_hits: list = field(default_factory=list)
    queue_drops: list = field(default_factory=list)
    train_drop: Event = None
    selects: list = field(default_factory=list)
    hit_skipped: bool = False


class ModelError(Exception):
    pass


class DeltaPrefetcherModel:
    def __init__(self, history_entries=12):
        if not 12 <= history_entries <= 24:
            raise ValueError("history entries per core must be 12 to 24")
        self.history_entries = history_entries
        self.cycle = 0
        self.reset_sync = [0, 0]
        self.events_arrived = 0
        self.coverage = Counter()
        self._reset()

    # Reset

    def _reset(self):
        self.input_register = None
        self.training_queue = deque()
        self.slot_edge = 0
        self.pushes = {}
        self.chains = []
        self.history = [[HistoryEntry(rank=i) for i in range(self.history_entries)] for _ in range(CORES)]
        self.offset_table = [(0, 0)] * PAGE_LINES

        # The sweep clears every table row before the first admission, so we clear them here at once.
        self.dt1 = [0] * 128
        self.dt2 = [[0] * 4 for _ in range(256)]
        self.dt3 = [[0] * 8 for _ in range(256)]
        self.filter = [[0, 0] for _ in range(256)]
        self.filter_owner = {}

        self.request_queues = [deque() for _ in range(CORES)]
        self.output = None
        self.pointer = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.feedback = [[[0] * OUTCOMES for _ in range(SOURCES)] for _ in range(CORES)]
        self.feedback_register = None
        self.epoch_timer = 0
        self.degree = [RESET_DEGREE] * CORES
        self.control = RESET_CONTROL
        self.epoch_length = RESET_EPOCH_LENGTH
        self.training = 0
        self.pressure_register = 0
        self.sweep_busy = True
        self.sweep_row = 0

    @property
    def in_reset(self):
        return self.reset_sync[1] == 0

    def idle(self):
        return (self.input_register is None and not self.training_queue and not self.pushes
                and not any(self.request_queues) and self.output is None and self.feedback_register is None)

    # Registers

    def register(self, number):
        if number == CONTROL:
            return self.control
        if number == EPOCH_LENGTH:
            return self.epoch_length
        if number == DEGREE:
            return sum(degree << 4 * core for core, degree in enumerate(self.degree))
        if number == STATUS:
            return int(self.sweep_busy) | self.pressure_register << 4
        if number in self.counters:
            return self.counters[number]
        if number == TRAINING:
            return self.training
        if FEEDBACK <= number < FEEDBACK + 64:
            index = number - FEEDBACK
            return self.feedback[index >> 4][index >> 2 & 3][index & 3]
        return 0

    def registers(self):
        return tuple(self.register(number) for number in REGISTERS)

    def _write(self, number, data):
        if number == CONTROL:
            self.control = data & (CONTROL_THROTTLE | CONTROL_SOURCES)
        elif number == EPOCH_LENGTH:
            self.epoch_length = data & 0xFFFF
        elif number == DEGREE:
            self.degree = [degree_field(data >> 4 * core & 7) for core in range(CORES)]
        elif number == TRAINING:
            self.training = data & TRAINING_SKIP_HITS

    def _count(self, number):
        self.counters[number] = min(self.counters[number] + 1, COUNTER_MAX)

    # Request port

    def request_port(self):
        request = self.output
        if request is None:
            return "0 0 0 0 - -"
        latency = interval = "-"
        if request.load_cycle == self.cycle:
            if request.latency_from >= 0:
                latency = str(request.latency_from)
            if request.interval_from >= 0:
                interval = str(request.interval_from)
        return f"1 {request.line:x} {request.core} {request.source} {latency} {interval}"

    # One clk cycle

    def step(self, inputs, write=None):
        cycle = self.cycle
        info = CycleInfo(cycle, timer=self.epoch_timer)
        in_reset = self.in_reset
        self.reset_sync = [inputs.rst_n, self.reset_sync[0]]
        if in_reset:
            if write is not None:
                raise ModelError(f"cycle {cycle}: register write applied in reset")
            self._reset()
            info.in_reset = True
            self.cycle += 1
            return info
        if inputs.trn_valid:
            self.events_arrived += 1

        queue_counts = [len(queue) for queue in self.request_queues]
        output_free = self.output is None and not any(queue_counts)

        # transfer and output register
        if self.output is not None and inputs.pf_ready:
            info.transfer = self.output
            self._count(ISSUED)
        if self.output is None or inputs.pf_ready:
            self.output = self._arbitrate(cycle + 1)

        # filter compare and push
        for request in self.pushes.pop(cycle + 1, ()):
            self._push(request, queue_counts, info)

        # feedback counters and epoch
        increment = self.feedback_register
        new_degrees = None
        if self.epoch_timer >= self.epoch_length:
            info.epoch_end = True
            info.feedback_at_epoch_end = increment is not None
            if increment is not None:
                self.coverage["feedback in an epoch-end cycle"] += 1
            if self.control & CONTROL_THROTTLE:
                new_degrees = self._throttle(info)
            self.feedback = [[[0] * OUTCOMES for _ in range(SOURCES)] for _ in range(CORES)]
            self.epoch_timer = 0
        else:
            self.epoch_timer += 1
        if increment is not None:
            core, source, outcome, amount = increment
            count = self.feedback[core][source][outcome]
            self.feedback[core][source][outcome] = min(count + amount, FEEDBACK_MAX)
        self.feedback_register = None
        if inputs.fb_valid:
            self.feedback_register = (inputs.fb_core, inputs.fb_source, inputs.fb_outcome, inputs.fb_count + 1)

        # longest-match selects of this cycle, before an admission can update the tables
        self._select_cycle(cycle, info)

        # admission
        arriving = self.input_register
        if self.sweep_busy:
            if arriving is not None:
                self._count(TRAIN_DROPS)
                self.coverage["training event dropped in the sweep"] += 1
                info.train_drop = arriving
        else:
            admitted = None
            slot_free = cycle + 1 >= self.slot_edge
            if slot_free and self.training_queue:
                admitted = self.training_queue.popleft()
                if arriving is not None:
                    self.training_queue.append(arriving)
            elif slot_free and arriving is not None:
                admitted = arriving
                admitted.measured = output_free
            elif arriving is not None:
                if len(self.training_queue) < TRAINING_QUEUE_DEPTH:
                    self.training_queue.append(arriving)
                else:
                    self._count(TRAIN_DROPS)
                    self.coverage["training queue overflow"] += 1
                    info.train_drop = arriving
            if admitted is not None:
                self._admit(admitted, info)
        info.queued = len(self.training_queue)

        # sweep
        if self.sweep_busy:
            self.sweep_row += 1
            if self.sweep_row == SWEEP_ROWS:
                self.sweep_busy = False

        # input registers. A register write at this edge lands below, so a prefetch hit sampled here meets
        # SKIP_HITS as it stood before the write.
        self.input_register = None
        if inputs.trn_valid and inputs.trn_prefetch_hit and self.training & TRAINING_SKIP_HITS:
            info.hit_skipped = True
            self.coverage["prefetch hit not trained" + (" in the sweep" if self.sweep_busy else "")] += 1
        elif inputs.trn_valid:
            self.input_register = Event(self.events_arrived - 1, inputs.trn_core, inputs.trn_line,
                                        inputs.trn_prefetch_hit, cycle)
        self.pressure_register = inputs.mem_pressure

        # degree from the throttle, then a register write, which wins
        if new_degrees is not None:
            self.degree = new_degrees
        if write is not None:
            self._write(*write)

        self.cycle += 1
        return info

    # Issue

    def _arbitrate(self, edge):
        for i in range(CORES):
            core = (self.pointer + i) % CORES
            queue = self.request_queues[core]
            if not queue:
                continue
            request = queue.popleft()
            self.pointer = (core + 1) % CORES
            request.load_cycle = edge
            if request.prompt:
                if request.rank == 0 and request.event.measured:
                    request.latency_from = request.event.presented
                previous = request.event.pushed.get(request.rank - 1)
                if previous is not None and previous.prompt:
                    request.interval_from = previous.load_cycle
            return request
        return None

    def _push(self, request, queue_counts, info):
        line = request.line
        index = filter_index(line)
        row = self.filter[index]
        tag = filter_tag(line)
        if tag in row:
            self._count(FILTER_HITS)
            info.filter_hits.append(request)
            self._classify_filter_hit(request, self.filter_owner[index, row.index(tag)])
            return
        if queue_counts[request.core] >= REQUEST_QUEUE_DEPTH:
            self._count(QUEUE_DROPS)
            self.coverage["candidate dropped at a full request queue"] += 1
            info.queue_drops.append(request)
            return
        self.request_queues[request.core].append(request)
        request.event.pushed[request.rank] = request
        info.pushed.append(request)
        if not row[0] >> 31:
            slot = 0
        elif not row[1] >> 31:
            slot = 1
        else:
            slot = line & 1
            self.coverage["filter tag replaced"] += 1
        row[slot] = tag
        self.filter_owner[index, slot] = request

    def _classify_filter_hit(self, request, owner):
        if owner.line != request.line:
            self.coverage["filter hit by an aliasing line"] += 1
        elif owner.event is request.event:
            self.coverage["filter hit within a chain"] += 1
        elif owner.core != request.core:
            self.coverage["filter hit across cores"] += 1
        else:
            self.coverage["filter hit across events"] += 1

    # Throttle

    def _throttle(self, info):
        degrees = list(self.degree)
        for core in range(CORES):
            totals = [sum(self.feedback[core][source][outcome] for source in range(SOURCES))
                      for outcome in range(OUTCOMES)]
            timely, late, unused, dropped = totals
            degree = degrees[core]
            if 2 * unused > timely + late or 2 * dropped > timely + late + unused:
                degrees[core] = max(1, degree - 1)
                branch = "lower, unused" if 2 * unused > timely + late else "lower, dropped"
                if degree == 1:
                    branch += ", at 1"
            elif 4 * late > timely and timely + late >= 8:
                degrees[core] = min(4, degree + 1)
                branch = "raise, late" + (", at 4" if degree == 4 else "")
            else:
                branch = "unchanged"
            self.coverage[f"throttle {branch}"] += 1
            info.throttle_changes.append((core, degree, degrees[core], branch))
        return degrees

    # Training

    def _admit(self, event, info):
        edge = self.cycle + 1
        event.degree = max(1, self.degree[event.core] - self.pressure_register)
        event.admitted = edge
        self.slot_edge = edge + 2 * event.degree
        if event.prefetch_hit:
            self._count(PREFETCH_HITS)
        info.admitted = event
        chain = self._train(event)
        if chain is not None:
            self._plan(chain, 0)
            self.chains.append(chain)

    def _touch(self, entries, entry):
        for other in entries:
            if other.rank < entry.rank:
                other.rank += 1
        entry.rank = 0

    def _victim(self, entries):
        for entry in entries:
            if not entry.valid:
                return entry
        self.coverage["history entry evicted"] += 1
        return next(entry for entry in entries if entry.rank == len(entries) - 1)

    def _train(self, event):
        page, offset = event.line >> 6, event.line & 63
        entries = self.history[event.core]
        tag = page & 0xFFFF
        entry = next((entry for entry in entries if entry.valid and entry.tag == tag), None)

        # new page
        if entry is None:
            entry = self._victim(entries)
            entry.valid, entry.tag, entry.last_offset, entry.deltas, entry.kept = True, tag, offset, [], {}
            self._touch(entries, entry)
            delta, confidence = self.offset_table[offset]
            return Chain(event, page, offset, [], {SOURCE_OFFSET_TABLE: delta if confidence else None})

        # known page
        self._touch(entries, entry)
        d0 = offset - entry.last_offset
        if d0 == 0:
            self.coverage["repeat"] += 1
            return None
        if abs(d0) == 63:
            self.coverage[f"delta {d0:+d} trained"] += 1
        old = entry.deltas
        history = (old + [d0])[-3:]
        probes, kept = self._first_lookup(history)
        self._update(entry, old, d0, kept)
        entry.kept = kept
        entry.last_offset = offset
        entry.deltas = history
        return Chain(event, page, offset, history, self._predictions(probes))

    def _probe(self, history):
        probes = {1: (dt1_predict(self.dt1[dt1_key(history)]), None)}
        if len(history) >= 2:
            key = dt2_key(history)
            ways = self.dt2[dt2_set(key)]
            hits = way_hits(ways, key)
            probes[2] = (way_delta(ways[hits[0]]) if hits else None, hits)
            if len(hits) > 1:
                self.coverage["DT2 lookup with two hitting ways"] += 1
        if len(history) == 3:
            key = dt3_key(history)
            ways = self.dt3[dt3_set(key)]
            hits = way_hits(ways, key)
            probes[3] = (way_delta(ways[hits[0]]) if hits else None, hits)
            if len(hits) > 1:
                self.coverage["DT3 lookup with two hitting ways"] += 1
        return probes

    @staticmethod
    def _predictions(probes):
        return {source: probe[0] for source, probe in probes.items()}

    @staticmethod
    def longest(predictions, control):
        """The longest hit among the sources that CONTROL leaves on, as (delta, source)."""
        for source in (3, 2, 1, SOURCE_OFFSET_TABLE):
            on = control >> 4 + source & 1
            if on and predictions.get(source) is not None:
                return predictions[source], source
        return None

    def _first_lookup(self, history):
        probes = self._probe(history)
        key = dt1_key(history)
        kept = {1: ("DT1", key & 1, key >> 1)}
        if len(history) >= 2:
            row = dt2_set(dt2_key(history))
            kept[2] = ("DT2", kept_macro(self.dt2[row], probes[2][1]), row)
        if len(history) == 3:
            row = dt3_set(dt3_key(history))
            kept[3] = ("DT3", kept_macro(self.dt3[row], probes[3][1]), row)
        return probes, kept

    def _update(self, entry, old, d0, lookup):
        if not old:
            self._train_offset(entry.last_offset, d0)
            return
        key = dt1_key(old)
        self.dt1[key] = dt1_train(self.dt1[key], d0)
        self._written(entry, ("DT1", key & 1, key >> 1), lookup[1])
        if len(old) >= 2:
            key = dt2_key(old)
            location = entry.kept[2]
            assert location[2] == dt2_set(key)
            train_word_pair(self.dt2[location[2]], location[1], key, d0)
            self._written(entry, location, lookup[2])
        if len(old) == 3:
            key = dt3_key(old)
            location = entry.kept[3]
            assert location[2] == dt3_set(key)
            train_word_pair(self.dt3[location[2]], location[1], key, d0)
            self._written(entry, location, lookup[3])

    def _written(self, writer, location, lookup):
        table, macro, row = location
        same_row = lookup == location if table == "DT1" else lookup[0] == table and lookup[2] == row
        if same_row:
            self.coverage[f"{table} update on the row of the same event's first lookup"] += 1
        for entries in self.history:
            for entry in entries:
                if entry is not writer and entry.valid and location in entry.kept.values():
                    self.coverage[f"{table} kept word written by another history"] += 1
                    return

    def _train_offset(self, offset, d0):
        delta, confidence = self.offset_table[offset]
        if confidence and delta == d0:
            self.offset_table[offset] = (delta, min(confidence + 1, 3))
        elif confidence >= 2:
            self.offset_table[offset] = (delta, confidence - 1)
        else:
            self.offset_table[offset] = (d0, 1)

    # Chain

    def _plan(self, chain, start):
        """Candidates of a chain from rank start on, with the sources that CONTROL leaves on now.

        The tables stand still from the event's own update to the next admission, so a chained lookup can be
        worked out ahead. A select that finds other enables in its own cycle plans the chain again from there.
        """
        event = chain.event
        edge = event.admitted
        for rank in range(start, event.degree):
            requests = self.pushes.get(edge + 4 + 2 * rank, [])
            requests[:] = [request for request in requests if request.event is not event]
            if not requests:
                self.pushes.pop(edge + 4 + 2 * rank, None)
        del chain.lookups[start:]

        history = list(chain.history)
        position = chain.offset
        for lookup in chain.lookups:
            history = (history + [lookup.match[0]])[-3:]
            position += lookup.match[0]
        for rank in range(start, event.degree):
            predictions = self._predictions(self._probe(history)) if rank else chain.first
            match = self.longest(predictions, self.control)
            chain.lookups.append(Lookup(edge + 1 + 2 * rank, predictions, match))
            if match is None:
                break
            delta, source = match
            position += delta
            if not 0 <= position < PAGE_LINES:
                break
            request = Request(event, rank, chain.page << 6 | position, source, edge + 4 + 2 * rank)
            self.pushes.setdefault(request.push_edge, []).append(request)
            history = (history + [delta])[-3:]

    def _select_cycle(self, cycle, info):
        for chain in list(self.chains):
            rank = next((rank for rank, lookup in enumerate(chain.lookups) if lookup.cycle == cycle), None)
            if rank is not None:
                if self.longest(chain.lookups[rank].predictions, self.control) != chain.lookups[rank].match:
                    self.coverage["chain planned again after a CONTROL write"] += 1
                    self._plan(chain, rank)
                info.selects.append(chain.lookups[rank])
                self._cover(chain, rank)
            if chain.lookups[-1].cycle <= cycle:
                self.chains.remove(chain)

    def _cover(self, chain, rank):
        lookup = chain.lookups[rank]
        if lookup.match != self.longest(lookup.predictions, CONTROL_SOURCES):
            self.coverage[f"select passed over a source switched off, rank {rank}"] += 1
        if lookup.match is None:
            if rank:
                self.coverage["chain stopped by a table miss"] += 1
            return
        delta, source = lookup.match
        if rank == 0 and source == SOURCE_OFFSET_TABLE:
            self.coverage["new page predicted by the offset table"] += 1
        if abs(delta) == 63:
            self.coverage[f"delta {delta:+d} predicted"] += 1
        position = chain.offset + sum(step.match[0] for step in chain.lookups[:rank + 1])
        if not 0 <= position < PAGE_LINES:
            self.coverage["chain stopped at the page boundary"] += 1
