"""Stimulus of every bench run, built against the model as it runs."""

import copy
import heapq
import itertools
import random

from case_builder import WINDOW
from delta_prefetcher_model import (
    CONTROL, CONTROL_SOURCES, DEGREE, EPOCH_LENGTH, FEEDBACK, FILTER_HITS, PREFETCH_HITS, RESET_CONTROL, STATUS,
    SWEEP_ROWS, TRAIN_DROPS, TRAINING, Inputs, dt2_key, dt2_set, dt3_key, dt3_set, feedback_number,
)

PATTERNS = [
    (1,), (2,), (-1,), (1, 2), (3,), (1, 1, 2), (4, -1), (-2,), (1, 3, -1), (8,),
    (2, 2, -1, 3), (-3, 1), (5,), (1, -2, 4), (-1, -1, -2), (6, -2),
]


def line(page, offset):
    return page << 6 | offset


def feedback_share(run):
    """Sixteen FEEDBACK registers, each core, source and outcome among them; the four runs split all 64."""
    return [feedback_number(c, s, o) for c, s, o in itertools.product(range(4), repeat=3) if (c + s + o) % 4 == run]


class Stream:
    """One core's walk through pages with a repeating delta pattern."""

    def __init__(self, rng, pattern=None, page=None):
        self.rng = rng
        self.pattern = pattern or rng.choice(PATTERNS)
        self.new_page(page)

    def new_page(self, page=None):
        self.page = self.rng.getrandbits(40) if page is None else page
        drift = sum(self.pattern)
        if drift > 0:
            self.offset = self.rng.randrange(0, 8)
        elif drift < 0:
            self.offset = self.rng.randrange(56, 64)
        else:
            self.offset = self.rng.randrange(24, 40)
        self.step = 0
        self.fresh = True

    def next_line(self):
        if self.fresh:
            self.fresh = False
            return line(self.page, self.offset)
        delta = self.pattern[self.step % len(self.pattern)]
        if not 0 <= self.offset + delta < 64:
            self.new_page()
            self.fresh = False
            return line(self.page, self.offset)
        self.offset += delta
        self.step += 1
        return line(self.page, self.offset)


def random_ready(rng, high):
    return lambda cycle: int(rng.random() < high)


def bursty_ready(rng, low_range, high_range):
    state = {"level": 1, "left": 0}

    def ready(cycle):
        if state["left"] == 0:
            state["level"] ^= 1
            state["left"] = rng.randint(*(high_range if state["level"] else low_range))
        state["left"] -= 1
        return state["level"]

    return ready


def spaced(b, core, page, offsets, gap):
    for offset in offsets:
        b.tick(event=(core, line(page, offset)))
        b.idle(gap - 1)


def first_drop(b, events):
    """Index of the first event of a one-a-cycle burst that the training queue drops."""
    model = copy.deepcopy(b.model)
    first = model.events_arrived
    for core, address in events + [(0, None), (0, None)]:
        inputs = Inputs(mem_pressure=b.pressure)
        if address is not None:
            inputs.trn_valid, inputs.trn_core, inputs.trn_line = 1, core, address
        info = model.step(inputs)
        if info.train_drop is not None:
            return info.train_drop.number - first
    raise ValueError("burst too short to overflow")


# workload

def workload(b, rng):
    b.read_quiet(STATUS)
    b.write_quiet(DEGREE, 0x1111)
    b.write_quiet(CONTROL, CONTROL_SOURCES)
    b.write_quiet(EPOCH_LENGTH, 0xFFFF)
    b.start_traffic()

    streams = [[Stream(rng) for _ in range(4)] for _ in range(4)]
    current = [0] * 4
    transferred = set()
    feedback_due = []
    weights = [0.6, 0.2, 0.15, 0.05]
    b.ready = bursty_ready(rng, (1, 3), (10, 40))

    def tick(event=None):
        feedback = None
        if feedback_due and feedback_due[0][0] <= b.cycle:
            feedback = heapq.heappop(feedback_due)[2]
        info = b.tick(event=event, feedback=feedback)
        request = info.transfer
        if request is not None:
            transferred.add(request.line)
            if rng.random() < 0.3:
                outcome = rng.choices(range(4), weights)[0]
                word = (request.core, request.source, outcome, rng.randrange(4))
                heapq.heappush(feedback_due, (b.cycle + rng.randint(20, 80), request.line, word))
        return info

    first = b.cycle
    events = 4200
    for _ in range(events):
        core = rng.randrange(4)
        if rng.random() < 0.3:
            current[core] = rng.randrange(4)
        stream = streams[core][current[core]]
        choice = rng.random()
        if choice < 0.03:
            address = line(rng.getrandbits(40), rng.randrange(64))
        elif choice < 0.05:
            address = line(stream.page, stream.offset)
        else:
            address = stream.next_line()
        tick((core, address, int(address in transferred)))
        tick()
    last = b.cycle - 2
    while feedback_due:
        tick()
    b.ready = None
    b.settle()
    b.extra["cycles_per_event"] = (last - first) / (events - 1)
    b.read_counters(CONTROL, EPOCH_LENGTH, *feedback_share(0))


# latency

def latency(b, rng):
    b.write_quiet(DEGREE, 0x1234)
    b.start_traffic()
    gap = 24
    page = iter([rng.getrandbits(40) for _ in range(16)])

    # new pages on offset-table entries not trained since reset
    for offset in range(64):
        b.tick(event=(3, line(rng.getrandbits(40), offset)))
        b.idle(7)
    b.settle()

    # +63 and -63 on one page, then new pages predicted through the offset table
    spaced(b, 0, next(page), [0, 63, 0, 63, 0, 63], gap)
    spaced(b, 0, next(page), [0], gap)
    spaced(b, 0, next(page), [63, 0], gap)
    spaced(b, 0, next(page), [63], gap)
    b.read_quiet(FILTER_HITS)

    # +1 learned, then chains running into the top of a page
    spaced(b, 1, next(page), range(40, 47), gap)
    spaced(b, 1, next(page), range(58, 64), gap)
    spaced(b, 0, next(page), range(57, 64), gap)

    # -1 learned, then chains running into offset 0
    spaced(b, 2, next(page), range(20, 14, -1), gap)
    spaced(b, 2, next(page), [3, 2, 1, 0], gap)
    spaced(b, 0, next(page), [5, 4, 3, 2, 1], gap)

    # the offset table starts chains of every degree
    for core in range(4):
        spaced(b, core, next(page), [40, 41], gap)
    b.read_counters(CONTROL)


# overflow

def overflow(b, rng):
    b.write_quiet(DEGREE, 0x4444)
    b.start_traffic()
    streams = [Stream(rng, pattern) for pattern in [(1,), (2,), (-1,), (1, 2)]]
    for _ in range(6):
        for core, stream in enumerate(streams):
            b.tick(event=(core, stream.next_line()))
            b.idle(9)
    b.settle()

    def burst(length):
        events = [(i % 4, streams[i % 4].next_line()) for i in range(length)]
        for event in events:
            b.tick(event=event)
        b.settle()

    points = {}
    for pressure in (0, 1, 3):
        b.pressure = pressure
        b.idle(2)
        probe_streams = copy.deepcopy(streams)
        point = first_drop(b, [(i % 4, probe_streams[i % 4].next_line()) for i in range(40)])
        points[max(1, 4 - pressure)] = point
        burst(point)
        b.read_quiet(TRAIN_DROPS)
        burst(point + 1)
        b.read_quiet(TRAIN_DROPS)
        burst(point + 12)
        b.read_quiet(TRAIN_DROPS, STATUS)
    b.pressure = 0
    b.extra["first dropped event of a burst by degree"] = points
    b.read_counters()


# backpressure

def backpressure(b, rng):
    b.write_quiet(DEGREE, 0x4444)
    b.start_traffic()
    streams = [Stream(rng) for _ in range(8)]

    def traffic(cycles, rate):
        end = b.cycle + cycles
        while b.cycle < end:
            if rng.random() < rate:
                core = rng.randrange(4)
                b.tick(event=(core, streams[core + 4 * rng.randrange(2)].next_line()))
            else:
                b.tick()

    b.ready = random_ready(rng, 0.5)
    traffic(700, 0.2)
    b.ready = bursty_ready(rng, (4, 20), (2, 10))
    traffic(700, 0.2)
    b.ready = None
    b.settle()
    b.read_quiet(FILTER_HITS)

    # +1 on offset 44 onwards, so a new page at offset 44 chains four lines
    spaced(b, 0, rng.getrandbits(40), range(44, 52), 10)
    spaced(b, 0, rng.getrandbits(40), range(44, 52), 10)
    b.settle()

    # two new pages of core 0 while pf_ready is low for 16 cycles
    first, second = rng.getrandbits(40), rng.getrandbits(40)
    low = set(range(b.cycle + 1, b.cycle + 17))
    b.ready = lambda cycle: int(cycle not in low)
    dropped = []
    for i in range(40):
        event = (0, line(first, 44)) if i == 0 else (0, line(second, 44)) if i == 8 else None
        dropped += [request.line for request in b.tick(event=event).queue_drops]
    b.ready = None
    b.settle()

    # the dropped lines are not in the filter, so the next prediction sends them
    sent = []
    for offset in (45, 46):
        b.tick(event=(0, line(second, offset)))
        for _ in range(20):
            info = b.tick()
            if info.transfer is not None:
                sent.append(info.transfer.line)
    if dropped and set(dropped) & set(sent):
        b.notes.append("line dropped at a full queue requested later")

    # every core at degree 4 against 16 low cycles
    for _ in range(3):
        pages = [rng.getrandbits(40) for _ in range(4)]
        low = set(range(b.cycle + 4, b.cycle + 20))
        b.ready = lambda cycle, low=low: int(cycle not in low)
        for core in range(4):
            b.tick(event=(core, line(pages[core], 44)))
            b.idle(1)
        b.idle(40)
        b.ready = None
        b.settle()
    b.read_counters()


# sharing

def table_row(history):
    if len(history) == 2:
        return dt2_set(dt2_key(list(history)))
    return dt3_set(dt3_key(list(history)))


def walk(history):
    """Offsets on one page that give the deltas of history, kept inside the page."""
    offsets = list(itertools.accumulate(history, initial=0))
    start = 32 - (max(offsets) + min(offsets)) // 2
    return [start + offset for offset in offsets]


def sharing_keys(length, avoid_rows):
    deltas = [d for d in range(-9, 10) if d not in (0, 1, 2)]
    by_row = {}
    for history in itertools.product(deltas, repeat=length):
        by_row.setdefault(table_row(history), []).append(history)
    for row in sorted(by_row):
        if row not in avoid_rows and len(by_row[row]) >= 3:
            return row, by_row[row][:3]
    raise ValueError("no shared row")


def sharing(b, rng):
    b.start_traffic()
    gap = 10

    # two cores on +1 and a third on +1/+2 share the DT1 entry and the DT2 and DT3 words of their keys
    pages = [rng.getrandbits(40) for _ in range(3)]
    offsets = [10, 30, 2]
    steps = [(1,), (1,), (1, 2)]
    for i in range(12):
        for core in range(3):
            b.tick(event=(core, line(pages[core], offsets[core])))
            offsets[core] += steps[core][i % len(steps[core])]
            b.idle(gap - 1)
    b.settle()
    b.read_quiet(FILTER_HITS)

    # One key in two ways: the first history keeps macro 0 of an empty set, two other keys then fill
    # macro 0, so a fourth history keeps macro 1, and both write the key.
    for length in (2, 3):
        used = {table_row(history[:length]) for history in [(1, 1, 1), (1, 2, 1), (2, 1, 2)]}
        row, (key, first, second) = sharing_keys(length, used)
        exit_delta = next(d for d in (5, 6, 7, 4, 3, -3, -4)
                          if all(table_row(h[1:] + (d,)) not in used | {row} for h in (key, first, second)))
        holder, other = rng.getrandbits(40), rng.getrandbits(40)
        holder_path = walk(key + (exit_delta,))
        spaced(b, 0, holder, holder_path[:-1], gap)
        spaced(b, 1, rng.getrandbits(40), walk(first + (exit_delta,)), gap)
        spaced(b, 2, rng.getrandbits(40), walk(second + (exit_delta,)), gap)
        spaced(b, 3, other, walk(key + (exit_delta + 1,)), gap)
        b.tick(event=(0, line(holder, holder_path[-1])))
        b.idle(gap - 1)
        spaced(b, 1, rng.getrandbits(40), walk(key), gap)
        spaced(b, 2, rng.getrandbits(40), walk(key), gap)
        b.settle()
        b.read_quiet(FILTER_HITS)

    # every history entry of every core in use
    b.write_quiet(DEGREE, 0x1111)
    crowded(b, rng, 2400, same_page=0.35)
    b.settle()
    b.read_quiet(FILTER_HITS)
    b.write_quiet(DEGREE, 0x2143)
    crowded(b, rng, 1200, same_page=0.1)
    b.settle()
    b.read_counters()


# Keys (2k, k) all fall in DT2 set 0 and (-2k, -k) in set 64, so five keys compete for four ways, and the
# two pattern families of one k disagree on the delta after them.
CROWDED_PATTERNS = ([(2 * k, k, -k) for k in range(1, 6)] + [(-2 * k, -k, k) for k in range(1, 6)]
                    + [(2 * k, k, 1) for k in range(1, 6)] + [(-2 * k, -k, -1) for k in range(1, 6)])


def crowded(b, rng, events, same_page):
    """Four pages per core more than it has history entries, recent pages chosen most often."""
    entries = b.model.history_entries
    pools = [[Stream(rng, rng.choice(CROWDED_PATTERNS)) for _ in range(entries + 4)] for _ in range(4)]
    core = 0
    for _ in range(events):
        if rng.random() >= same_page:
            core = rng.randrange(4)

            # The pool is kept in order of use, so about one pick in ten lies past the history and misses.
            index = min(int(rng.expovariate(2.3 / entries)), len(pools[core]) - 1)
            pools[core].insert(0, pools[core].pop(index))
            if rng.random() < 0.02:
                pools[core][0] = Stream(rng, rng.choice(CROWDED_PATTERNS))
        stream = pools[core][0]

        # an occasional change of pattern mid-page
        if rng.random() < 0.05:
            stream.pattern = rng.choice(CROWDED_PATTERNS)
        b.tick(event=(core, stream.next_line()))
        b.idle(2 * b.model.degree[core] - 1 + rng.choice([0, 0, 0, 1, 2]))


# throttle

def throttle_feedback(b, words):
    for word in words:
        b.tick(feedback=word)
        b.tick()


def spread(core, outcome, total, start=0):
    """Feedback words of one core and outcome adding up to total, over the four sources."""
    words = []
    source = start
    while total:
        count = min(total, 4)
        words.append((core, source % 4, outcome, count - 1))
        total -= count
        source += 1
    return words


def next_epoch(b):
    while b.model.epoch_timer != 0:
        b.tick()


def throttle(b, rng):
    epoch = 159
    b.write_quiet(EPOCH_LENGTH, epoch)
    b.start_traffic()

    # each branch of the degree rule, then floor and ceiling
    plans = [
        [spread(0, 2, 16) + spread(0, 0, 4), spread(1, 3, 8) + spread(1, 0, 6, 1) + spread(1, 2, 2, 2),
         spread(2, 1, 6, 2) + spread(2, 0, 4, 3), spread(3, 0, 12, 1) + spread(3, 1, 2)],
        [spread(0, 2, 6, 3), spread(1, 0, 2) + spread(1, 1, 1), spread(2, 1, 9), spread(3, 0, 8) + spread(3, 1, 1)],
        [[], spread(1, 1, 7) + spread(1, 0, 2), spread(2, 1, 12, 1), spread(3, 1, 4, 2) + spread(3, 0, 4)],
    ]
    for plan in plans:
        next_epoch(b)
        throttle_feedback(b, [word for words in itertools.zip_longest(*plan) for word in words if word])
        b.read_quiet(DEGREE)
    next_epoch(b)
    b.read_quiet(DEGREE)

    # each comparison of the degree rule just met and just missed, every core in turn, from degree 2
    bounds = [(7, 2, 0, 0), (8, 2, 0, 0), (6, 2, 0, 0), (5, 2, 0, 0),
              (3, 0, 2, 0), (4, 0, 2, 0), (3, 0, 0, 2), (4, 0, 0, 2)]
    for turn in range(len(bounds)):
        next_epoch(b)
        b.write_quiet(DEGREE, 0x2222)
        plan = [[word for outcome, total in enumerate(bounds[(core + turn) % len(bounds)])
                 for word in spread(core, outcome, total, turn)] for core in range(4)]
        throttle_feedback(b, [word for words in itertools.zip_longest(*plan) for word in words if word])
        next_epoch(b)
        b.read_quiet(DEGREE)

    # a feedback word in the cycle that ends the epoch counts in the new epoch
    while b.model.epoch_timer != epoch - 1:
        b.tick()
    b.tick(feedback=(3, 2, 1, 2))
    b.read_quiet(feedback_number(3, 2, 1))

    # with the throttle off the degrees stay
    next_epoch(b)
    b.write_quiet(CONTROL, CONTROL_SOURCES)
    next_epoch(b)
    throttle_feedback(b, spread(2, 2, 20) + spread(3, 3, 20))
    next_epoch(b)
    b.read_quiet(DEGREE)
    b.write_quiet(CONTROL, CONTROL_SOURCES | 1)

    # +1 learned on core 2
    b.write_quiet(DEGREE, 0x4444)
    spaced(b, 2, rng.getrandbits(40), range(20, 28), 12)
    b.settle()

    # mem_pressure changes one cycle after an admission with an event queued
    page = rng.getrandbits(40)
    b.tick(event=(2, line(page, 20)))
    admitted = b.tick(event=(2, line(page, 21))).admitted is not None
    b.tick(event=(2, line(page, 22)), pressure=2)
    if admitted and b.model.training_queue:
        b.notes.append("mem_pressure changed one cycle after an admission with an event queued")
    b.settle()
    b.pressure = 0
    b.idle(4)

    # an epoch end one cycle after an admission, with the next event queued and core 2's degree falling
    next_epoch(b)
    throttle_feedback(b, spread(2, 2, 8))
    page = rng.getrandbits(40)
    while b.model.epoch_timer != epoch - 2:
        b.tick()
    b.tick(event=(2, line(page, 30)))
    admission = b.tick(event=(2, line(page, 31)))
    epoch_end = b.tick(event=(2, line(page, 32)))
    if admission.admitted is not None and epoch_end.epoch_end and b.model.training_queue:
        b.notes.append("epoch end one cycle after an admission with an event queued")
    b.settle()

    # every counter loaded at an epoch end, each in an epoch of its own
    epoch = 99
    b.write_quiet(EPOCH_LENGTH, epoch)
    for index in range(64):
        core, source, outcome = index >> 4, index >> 2 & 3, index & 3
        while b.model.epoch_timer != epoch - 1:
            b.tick()
        b.tick(feedback=(core, source, outcome, index % 4))
        b.read_quiet(feedback_number(core, source, outcome))

    # every core, source and outcome once, with its own count
    next_epoch(b)
    b.write_quiet(EPOCH_LENGTH, 0xFFFF)
    words = []
    for index in range(64):
        core, source, outcome = index >> 4, index >> 2 & 3, index & 3
        total = index + 1
        while total:
            count = min(total, 4)
            words.append((core, source, outcome, count - 1))
            total -= count
    for word in words:
        b.tick(feedback=word)
    b.read_counters(*feedback_share(1))


# reset_clk

def fill_histories(b, rng):
    """A page for every invalid history entry, its first two lines training the offset table at 24 to 31."""
    for core in range(4):
        for j in range(sum(not entry.valid for entry in b.model.history[core])):
            page, first = rng.getrandbits(40), 24 + j % 8
            spaced(b, core, page, [first, first + 2], 4)
    b.settle()


def touch_entries(b, numbers):
    """Repeat the last line of each named history entry, so that the last one named is the most recent."""
    for core in range(4):
        for number in numbers:
            entry = b.model.history[core][number]
            # Only page bits 15 to 0 are compared, so the tag alone names the entry's page.
            b.tick(event=(core, line(entry.tag, entry.last_offset)))
            b.idle(3)
    b.settle()


def observe_victims(b, rng):
    """After a reset, untrained offset-table entries, then eight pages a core past its entries, each seen twice."""
    for offset in range(24, 32):
        spaced(b, offset % 4, rng.getrandbits(40), [offset], 4)
    count = b.model.history_entries + 8
    pages = [[rng.getrandbits(40) for _ in range(count)] for _ in range(4)]
    for offsets in ([10, 11, 12], [13]):
        for page in range(count):
            for offset in offsets:
                for core in range(4):
                    spaced(b, core, pages[core][page], [offset], 4)
    b.settle()


def reset_clk(b, rng):
    b.write_quiet(DEGREE, 0x3333)
    b.write_quiet(EPOCH_LENGTH, 0x200)
    b.read_quiet(DEGREE)
    b.start_traffic()
    streams = [Stream(rng) for _ in range(4)]

    def traffic(cycles, rate):
        for _ in range(cycles):
            core = rng.randrange(4)
            b.tick(event=(core, streams[core].next_line()) if rng.random() < rate else None)

    def leave_reset(low_cycles, rate):
        """Hold rst_n low with events still arriving; return at the first cycle out of reset."""
        b.rst_n = 0
        for _ in range(low_cycles):
            traffic(1, rate if b.model.in_reset else 0.0)
        b.rst_n = 1
        while b.model.in_reset:
            traffic(1, 1.0)

    def sweep_edge():
        while b.model.sweep_row != 254:
            traffic(1, 0.05)
        b.tick(event=(0, streams[0].next_line()))
        b.tick(event=(1, streams[1].next_line()))
        b.notes.append("events just before and just after the sweep ends")

    # reset in mid-traffic
    b.ready = random_ready(rng, 0.7)
    traffic(500, 0.3)
    traffic(30, 0.6)
    if b.model.training_queue and any(b.model.request_queues):
        b.notes.append("clk reset with events and requests queued")
    b.rst_n = 0
    traffic(2, 1.0)
    leave_reset(18, 0.5)

    # an event and a register access in the first cycle out of reset
    b.read(STATUS)
    b.tick(event=(2, streams[2].next_line()))
    b.notes.append("event and access in the first cycle out of reset")
    traffic(100, 0.1)
    sweep_edge()
    b.ready = None
    b.settle()
    b.read_counters(EPOCH_LENGTH, CONTROL)

    # reset in a register access window, with requests held by pf_ready
    b.ready = random_ready(rng, 0.7)
    traffic(300, 0.3)

    # The victims after a reset show a wrong reset rank of entry i only when the rank it held before was below
    # i. So the next reset follows uses of the upper half of the entries, the one after of the lower half but
    # entry 0, each in descending order.
    entries = b.model.history_entries
    fill_histories(b, rng)
    touch_entries(b, range(entries - 1, entries // 2 - 1, -1))
    b.ready = lambda cycle: 0
    while b.model.training_queue or b.model.input_register or b.model.pushes:
        b.tick()
    b.wait_for_spacing()
    b.read(CONTROL)
    b.idle(4)
    if any(b.model.request_queues) and b.model.output is not None:
        b.notes.append("clk reset in a register access window with requests held")
    leave_reset(20, 0.5)
    b.ready = None
    b.tick(event=(3, streams[3].next_line()))
    sweep_edge()
    b.settle()
    observe_victims(b, rng)

    # the lower half used last
    fill_histories(b, rng)
    touch_entries(b, range(entries // 2 - 1, 0, -1))
    leave_reset(20, 0.0)
    while b.model.sweep_busy:
        b.tick()
    observe_victims(b, rng)
    b.read_counters()


# filter

def filter_run(b, rng):
    b.write_quiet(DEGREE, 0x4444)
    b.start_traffic()
    gap = 10

    # +1/-1 on one page gives chains that repeat lines
    spaced(b, 0, rng.getrandbits(40), [20, 21] * 5, gap)

    # +1 at degree 4: consecutive events predict the same lines
    spaced(b, 1, rng.getrandbits(40), range(44, 56), gap)
    b.settle()
    b.read_quiet(FILTER_HITS)

    # two cores on the same lines of one page
    shared = rng.getrandbits(40)
    for offset in range(30, 38):
        b.tick(event=(2, line(shared, offset)))
        b.idle(gap - 1)
        b.tick(event=(3, line(shared, offset)))
        b.idle(gap - 1)

    # lines differing only in bits 39 and 7 share index and tag
    page = rng.getrandbits(40) & ~(1 << 33 | 1 << 1)
    spaced(b, 0, page, [44], gap)
    spaced(b, 1, page ^ (1 << 33 | 1 << 1), [44], gap)

    # three tags on one filter row; the replaced one is requested again
    base = rng.getrandbits(40) & ~(0x3F << 2 | 0x3F << 10)
    pages = [base ^ (j << 2) ^ (j << 10) for j in range(1, 4)]
    for core, page in enumerate(pages):
        spaced(b, core, page, [44], gap)
    spaced(b, 3, pages[1], [44], gap)
    spaced(b, 3, pages[0], [44], gap)
    b.settle()
    b.read_counters()


# random

def random_run(b, rng):
    b.noise = random.Random(rng.getrandbits(32))
    b.write_quiet(DEGREE, 0x1324)
    b.start_traffic()
    pool = [rng.getrandbits(40) for _ in range(10)]
    pool += [page ^ rng.getrandbits(24) << 16 for page in pool[:3]]
    streams = [Stream(rng, page=rng.choice(pool)) for _ in range(12)]

    def traffic(cycles):
        rate = rng.choice([0.1, 0.25, 0.5, 0.8])
        b.ready = rng.choice([random_ready(rng, rng.choice([0.3, 0.7, 1.0])), bursty_ready(rng, (1, 16), (1, 16))])
        for _ in range(cycles):
            event = None
            if rng.random() < rate:
                core = rng.randrange(4)
                if rng.random() < 0.8:
                    event = (core, streams[rng.randrange(12)].next_line(), rng.getrandbits(1))
                else:
                    event = (core, line(rng.choice(pool), rng.randrange(64)), rng.getrandbits(1))
            feedback = None
            if rng.random() < 0.2:
                feedback = tuple(rng.randrange(4) for _ in range(4))
            if rng.random() < 0.01:
                b.pressure = rng.randrange(4)
            b.tick(event=event, feedback=feedback)
        b.ready = None
        b.settle()

    for phase in range(5):
        traffic(rng.randint(250, 450))
        choice = rng.randrange(3)
        if choice == 0:
            b.write_quiet(DEGREE, rng.getrandbits(16))
        elif choice == 1:
            b.write_quiet(EPOCH_LENGTH, rng.randint(100, 600))
        else:
            b.write_quiet(CONTROL, CONTROL_SOURCES | rng.getrandbits(1))
        b.read_quiet(rng.choice([TRAIN_DROPS, FILTER_HITS, DEGREE, STATUS]))
        if phase == 2:
            b.rst_n = 0
            traffic(20)
            b.rst_n = 1
            b.idle(2)
    b.read_counters(*feedback_share(2))

# own update

# An event's update writes the row and macro that its own first lookup reads (its update key and lookup key share
# the row), and the next event of that history trains the lookup key in the word it kept. Each case starts from
# swept tables: the walk's deltas, then a fresh page of another core that looks the update key up again, so that a
# write lost from the kept word shows in the probe's predicted delta or source. In DT2 and DT3 the keys differ,
# so a stale word would put the lookup key over the update key in the low way.
OWN_UPDATE_CASES = {
    # offsets 0, 1, 2, 4: DT1[+1] must hold +1 and +2, and a probe at offsets 0, 1 predicts +1 (candidate 0 on a tie)
    "DT1": ((1, 1, 2), (1,)),
    # (4, 2) is written while (2, 1) is looked up, both in set 0x00; then (2, 1) learns +3 in the high way
    "DT2": ((4, 2, 1, 3), (4, 2)),
    # (2, 1, -2) is written while (1, -2, 1) is looked up, both in set 0x7e; then (1, -2, 1) learns +3
    "DT3": ((2, 1, -2, 1, 3), (2, 1, -2)),
}


def own_update_case(b, rng, table, gap):
    """One case of OWN_UPDATE_CASES from a fresh clk reset: the walk at the given event spacing, then the probe."""
    deltas, probe = OWN_UPDATE_CASES[table]
    b.write_quiet(DEGREE, 0x1111)
    b.write_quiet(CONTROL, CONTROL_SOURCES)
    b.write_quiet(EPOCH_LENGTH, 0xFFFF)
    b.start_traffic()
    offsets = list(itertools.accumulate(deltas, initial=0)) if table == "DT1" else walk(deltas)
    spaced(b, 0, rng.getrandbits(40), offsets, gap)
    b.settle()
    probe_page = rng.getrandbits(40)
    spaced(b, 1, probe_page, walk(probe), 10)
    b.settle()
    return probe_page


def own_update(b, rng):
    first = True
    for gap in (10, 2):
        for table in OWN_UPDATE_CASES:
            if not first:
                b.reset(24)
            first = False
            own_update_case(b, rng, table, gap)
            b.notes.append(f"{table} own update, events {gap} cycles apart")
    b.read_counters()


# regport

def regport(b, rng):
    b.read_quiet(STATUS, CONTROL, EPOCH_LENGTH, DEGREE)
    b.write_quiet(EPOCH_LENGTH, 0xFFFF1234)
    b.read_quiet(EPOCH_LENGTH)
    b.write_quiet(EPOCH_LENGTH, 0xFFFF)
    b.read_quiet(EPOCH_LENGTH)

    # some traffic and feedback, so the counters hold values
    b.start_traffic()
    streams = [Stream(rng) for _ in range(4)]
    b.ready = bursty_ready(rng, (4, 12), (2, 6))
    for i in range(120):
        core = i % 4
        b.tick(event=(core, streams[core].next_line(), i & 1))
        b.tick()
        b.tick(feedback=(core, rng.randrange(4), rng.randrange(4), rng.randrange(4)))
    for number in feedback_share(3):
        index = number - FEEDBACK
        b.tick(feedback=(index >> 4, index >> 2 & 3, index & 3, index % 4))
    b.ready = None
    b.settle()

    for number, data in [(CONTROL, 0), (CONTROL, 0xFFFFFFFE), (CONTROL, 0xFFFFFFFF),
                         (DEGREE, 0), (DEGREE, 0x7657), (DEGREE, 0x3021), (DEGREE, 0x8888), (DEGREE, 0xFFFFFFFF)]:
        b.write_quiet(number, data)
        b.read_quiet(number)
    for number in (STATUS, 0x04, 0x05, 0x06, 0x07, 0x08, 0x40, 0x55, 0x6A, 0x7F, 0x09, 0x3F, 0x80, 0xFF):
        b.write_quiet(number, 0xFFFFFFFF)
        b.read_quiet(number)
    b.read_counters(*feedback_share(3))


# source enables

# Once PROBE_WALKS are learnt, a new page at PROBE_OFFSET chains through every source in turn: the offset table
# gives +2, DT1 (2) +3, DT2 (2, 3) +5 and DT3 (2, 3, 5) +7. The two other walks make each shorter table disagree
# with the longer one, so that a table passed over shows in the line as well as in pf_source: DT1 (3) gives +4
# where DT2 (2, 3) gives +5, and DT2 (3, 5) gives +8 where DT3 (2, 3, 5) gives +7.
PROBE_OFFSET = 10
PROBE_WALKS = [(PROBE_OFFSET, (2, 3, 5, 7), 2), (44, (3, 4), 7), (40, (1, 3, 5, 8), 3)]

# Background streams never start a page at a probed offset (8 to 23) and use none of the probed deltas.
BACKGROUND_PATTERNS = [(1,), (-1,), (-2,), (8,), (-1, -1, -2), (1, 1, -1), (-4, 1)]

ALL_ON = RESET_CONTROL
ALL_OFF = RESET_CONTROL & ~CONTROL_SOURCES
SOURCE_NAMES = ["offset table", "DT1", "DT2", "DT3"]


def sources_off(*sources):
    value = RESET_CONTROL
    for source in sources:
        value &= ~(0x10 << source)
    return value


def probe_chain(control):
    """(offset, source) of each request of a probe page, by the sources that control leaves on."""
    on = [control >> 4 + source & 1 for source in range(4)]
    if not on[0]:
        return []
    if not on[1]:
        return [(12, 0)]
    if not on[2]:
        return [(12, 0), (15, 1), (19, 1)]
    return [(12, 0), (15, 1), (20, 2), (27, 3) if on[3] else (28, 2)]


def walk_from(offset, deltas):
    return list(itertools.accumulate(deltas, initial=offset))


def train_walks(b, rng, walks, core=3, gap=10):
    """Each walk on fresh pages of one core, as many times as it says."""
    for offset, deltas, times in walks:
        for _ in range(times):
            spaced(b, core, rng.getrandbits(40), walk_from(offset, deltas), gap)
    b.settle_selects()


def chain_of(event):
    return [(request.line & 63, request.source) for _, request in sorted(event.pushed.items())]


def write_timed(b, number, data):
    while b.timed_edge() is None:
        b.tick()
    return b.write_timed(number, data)


def present_at(b, admission, event):
    """Present event so that an idle block admits it at edge admission, and return it."""
    if not b.model.idle() or b.model.chains:
        raise ValueError(f"{b.name}: block busy before cycle {admission - 2}")
    while b.cycle < admission - 2:
        b.tick()
    b.tick(event=event)
    presented = b.model.input_register
    b.tick()
    if presented.admitted != admission:
        raise ValueError(f"{b.name}: event admitted at edge {presented.admitted}, not {admission}")
    return presented


class EnableTraffic:
    """Background streams on cores 0 to 2, and a new page at PROBE_OFFSET on core 3 every probe_every cycles."""

    def __init__(self, b, rng, rate=0.08, probe_every=48):
        self.b = b
        self.rng = rng
        self.rate = rate
        self.probe_every = probe_every
        self.streams = [Stream(rng, rng.choice(BACKGROUND_PATTERNS)) for _ in range(3)]
        self.probes = []
        self.count = 0

    def tick(self):
        b, rng = self.b, self.rng
        self.count += 1
        event = None
        probe = self.count % self.probe_every == 0
        if probe:
            event = (3, line(rng.getrandbits(40), PROBE_OFFSET))
        elif rng.random() < self.rate:
            core = rng.randrange(3)
            event = (core, self.streams[core].next_line(), int(rng.random() < 0.1))
        info = b.tick(event=event)
        if probe:
            self.probes.append(b.model.input_register)
        return info

    def run(self, cycles):
        for _ in range(cycles):
            self.tick()

    def wait_for_timed_access(self):
        while self.b.timed_edge() is None:
            self.tick()

    def write(self, number, data):
        self.wait_for_timed_access()
        return self.b.write_timed(number, data)

    def read(self, number):
        self.wait_for_timed_access()
        return self.b.read_timed(number)

    def note_chains(self, values):
        """Note each CONTROL value under which every probe that ran wholly under it gave its expected chain."""
        b = self.b
        edges = [access.edge for access in b.accesses if access.op == "W" and access.edge is not None]
        seen = {}
        for event in self.probes:
            if event.admitted < 0 or any(event.presented < edge <= event.admitted + 8 for edge in edges):
                continue
            control = b.snapshots[event.admitted][0]
            seen.setdefault(control, []).append(chain_of(event) == probe_chain(control))
        for value in values:
            if seen.get(value) and all(seen[value]):
                b.notes.append(f"probe chains under CONTROL 0x{value:02x}")


# source_off

def source_off(b, rng):
    b.probe_handshake()
    b.write_quiet(DEGREE, 0x4444)
    b.start_traffic()
    train_walks(b, rng, PROBE_WALKS)
    traffic = EnableTraffic(b, rng)
    traffic.run(200)
    for source in range(4):
        traffic.write(CONTROL, sources_off(source))
        traffic.run(250)
        traffic.read(CONTROL)
        traffic.run(100)
        traffic.write(CONTROL, ALL_ON)
        traffic.run(150)
    b.settle_selects()
    traffic.note_chains([ALL_ON] + [sources_off(source) for source in range(4)])
    b.read_counters(CONTROL)


# sources_all_off

def sources_all_off(b, rng):
    b.probe_handshake()
    b.write_quiet(DEGREE, 0x1111)
    b.start_traffic()
    train_walks(b, rng, PROBE_WALKS)

    # One event every 2 cycles at degree 1, every source switched off after 150 events. The feedback reports
    # unused lines, which holds every degree at 1.
    streams = [Stream(rng, rng.choice(BACKGROUND_PATTERNS)) for _ in range(4)]
    edge = None
    start = b.cycle
    for i in range(1200):
        if i >= 150 and edge is None and b.timed_edge() is not None:
            edge = b.write_timed(CONTROL, ALL_OFF)
        core = rng.randrange(4)
        address = line(rng.getrandbits(40), PROBE_OFFSET) if i % 25 == 0 else streams[core].next_line()
        feedback = (core, rng.randrange(4), 2, rng.randrange(4)) if i % 7 == 0 else None
        b.tick(event=(core, address, int(rng.random() < 0.2)), feedback=feedback)
        b.tick()
    b.settle_selects()
    last_request = max(t for t in range(start, b.cycle) if b.exp[t].startswith("1 "))
    admitted = sum(info.admitted is not None for info in b.trace[start:])
    if last_request < edge + 8 and admitted == 1200:
        b.notes.append("every event admitted and no request with every source off")
    b.read_counters(CONTROL, feedback_number(0, 0, 2), feedback_number(1, 1, 2), feedback_number(2, 3, 2))

    # bursts overflow the training queue as they do with the sources on
    b.write_quiet(DEGREE, 0x4444)
    for length in (11, 12, 20):
        for i in range(length):
            b.tick(event=(i % 4, streams[i % 4].next_line()))
        b.settle_selects()
        b.read_quiet(TRAIN_DROPS)

    # a walk learnt with every source off is predicted in full once they are on
    train_walks(b, rng, [(50, (-3, -6, -9, -12), 2)])
    edge = write_timed(b, CONTROL, ALL_ON)
    event = present_at(b, edge, (0, line(rng.getrandbits(40), 50)))
    b.settle_selects()
    if chain_of(event) == [(47, 0), (41, 1), (32, 2), (20, 3)]:
        b.notes.append("walk learnt with every source off predicted by all four")
    b.read_counters(CONTROL)


# source_on_again

# For each source: the page offset and walk that it learns while off, and walks taught beforehand that make the
# table below it give another delta, so that a prediction of the table switched on again stands out. While DT3 is
# off DT2 (4, -3) gives -5, and while DT2 is off DT1 (-6) gives +13.
ON_AGAIN = {
    3: (8, (6, 4, -3, 9), [(40, (12, 4, -3, -5), 7)]),
    2: (20, (10, -6, 11, -7), [(50, (-6, 13), 7)]),
    1: (12, (14, -9, 15, -10), []),
    0: (22, (16, -11, 17, -12), []),
}


def source_on_again(b, rng):
    b.probe_handshake()
    b.write_quiet(DEGREE, 0x4444)
    b.start_traffic()
    for source in (3, 2, 1, 0):
        offset, deltas, decoys = ON_AGAIN[source]
        learnt = walk_from(offset, deltas)
        train_walks(b, rng, decoys)
        edge = write_timed(b, CONTROL, sources_off(source))
        b.idle(edge - b.cycle)
        train_walks(b, rng, [(offset, deltas, 2)])
        off = present_at(b, b.cycle + 2, (3, line(rng.getrandbits(40), offset)))
        b.settle_selects()

        # The write's edge falls in the cycle of this source's select in the next chain.
        edge = write_timed(b, CONTROL, ALL_ON)
        on = present_at(b, edge - 1 - 2 * source, (3, line(rng.getrandbits(40), offset)))
        b.settle_selects()
        expected = [(learnt[rank + 1], rank) for rank in range(4)]
        if chain_of(on) == expected and chain_of(off)[source:source + 1] != expected[source:source + 1]:
            b.notes.append(f"{SOURCE_NAMES[source]} predicts what it learnt while off at its first select")
    b.read_counters(CONTROL)


# control_write_timing

def known_page_probe(b, rng):
    """A fresh page of core 2 walked with +1 at degree 1, so that its next line looks up DT3 with (1, 1, 1)."""
    page = rng.getrandbits(40)
    b.pressure = 3
    spaced(b, 2, page, [40, 41, 42, 43], 4)
    b.settle_selects()
    b.pressure = 0
    b.idle(2)
    return 2, line(page, 44)


def timing_case(b, rng, old, new, step, known_page):
    """A probe admitted at edge a with the write of new over old at edge a + step."""
    if b.model.control != old:
        b.write_quiet(CONTROL, old)
    event = known_page_probe(b, rng) if known_page else (3, line(rng.getrandbits(40), PROBE_OFFSET))
    edge = write_timed(b, CONTROL, new)
    probe = present_at(b, edge - step, event)
    b.settle_selects()
    selects_before = sum(1 for rank in range(4) if edge - step + 1 + 2 * rank < edge)
    b.notes.append(f"CONTROL write at admission edge {step:+d}, {selects_before} selects before it")
    return chain_of(probe)


def degree_one_run(b, rng, old, new, phase):
    """New pages at degree 1 admitted every 2 cycles, with the write landing phase cycles after one admission."""
    if b.model.control != old:
        b.write_quiet(CONTROL, old)
    b.pressure = 3
    b.idle(2)
    edge = write_timed(b, CONTROL, new)
    first = edge - phase - 8
    while b.cycle < first - 2:
        b.tick()
    for i in range(10):
        b.tick(event=(i % 4, line(rng.getrandbits(40), PROBE_OFFSET)))
        b.tick()
    b.settle_selects()
    b.pressure = 0
    b.idle(2)


def control_write_timing(b, rng):
    b.probe_handshake()
    b.write_quiet(DEGREE, 0x4444)
    b.start_traffic()
    train_walks(b, rng, PROBE_WALKS)

    # one walk ahead, so that DT3 holds (1, 1, 1) from the first known-page case on
    known_page_probe(b, rng)

    # every source off, the write from one edge before the admission to after the last select
    staircase = {}
    for known_page in (False, True):
        for step in range(-1, 10):
            chain = timing_case(b, rng, ALL_ON, ALL_OFF, step, known_page)
            staircase[known_page, step] = len(chain)
    if all(count == min(4, max(0, step // 2)) for (_, step), count in staircase.items()):
        b.notes.append("each select takes the enables of its own cycle")

    # sources switched on at the edges around the select that they change
    for old, steps in [(ALL_OFF, (1, 2)), (sources_off(1), (3, 4)), (sources_off(2), (5, 6)),
                       (sources_off(3), (7, 8))]:
        for step in steps:
            timing_case(b, rng, old, ALL_ON, step, False)
    for step in (1, 2, 3):
        timing_case(b, rng, sources_off(3), ALL_ON, step, True)

    # a run of degree-1 events across the write, on both phases of the admissions
    for phase in (0, 1):
        degree_one_run(b, rng, ALL_ON, ALL_OFF, phase)
        degree_one_run(b, rng, ALL_OFF, ALL_ON, phase)
    b.write_quiet(CONTROL, ALL_ON)
    b.read_counters(CONTROL)


# control_reset

def control_reset(b, rng):
    b.probe_handshake()
    b.write_quiet(DEGREE, 0x4444)
    b.start_traffic()
    train_walks(b, rng, PROBE_WALKS)
    traffic = EnableTraffic(b, rng)

    # clk reset alone in mid-traffic, with DT3 and the throttle switched off
    written = sources_off(3) & ~1
    traffic.write(CONTROL, written)
    traffic.run(400)
    b.rst_n = 0
    traffic.run(20)
    b.rst_n = 1
    while b.model.in_reset:
        traffic.tick()
    b.read(CONTROL)
    b.tick(event=(3, line(rng.getrandbits(40), PROBE_OFFSET)))
    b.notes.append("CONTROL read and an event in the first cycle out of a clk reset")
    while b.model.sweep_busy:
        traffic.tick()
    b.settle_selects()
    b.write_quiet(DEGREE, 0x4444)
    train_walks(b, rng, PROBE_WALKS)
    traffic.run(400)

    # cfg reset alone in mid-traffic, with DT2 and the throttle switched off
    kept = sources_off(2) & ~1
    traffic.write(CONTROL, kept)
    traffic.run(WINDOW + 100)
    release, first_out = b.cfg_reset()
    while b.cycle < release:
        traffic.tick()
    b.read(CONTROL)
    while b.cycle < first_out:
        traffic.tick()
    b.tick(event=(3, line(rng.getrandbits(40), PROBE_OFFSET)))
    b.notes.append("CONTROL read and an event in the first cycle out of a cfg reset")
    traffic.run(400)
    b.settle_selects()
    traffic.note_chains([written, ALL_ON, kept])
    b.read_counters(CONTROL)


# The runs above as one bench run, each after a clk reset of its own
ENABLE_RUNS = [source_off, sources_all_off, source_on_again, control_write_timing, control_reset]


def source_enables(b, rng):
    for number, scenario in enumerate(ENABLE_RUNS):
        if number:
            b.reset(24)
        scenario(b, random.Random(rng.getrandbits(32)))


# training

# Once taught, the offset table predicts +5 for a new page at SKIP_PROBE_OFFSET, and nothing in the run teaches a
# table what follows +5. So a probe page of core 3 that is admitted gives exactly one request, on a line of its own,
# and a probe that is turned away gives none.
SKIP_PROBE_OFFSET = 16
SKIP_PROBE_DELTA = 5


def skip_probe(rng, hit):
    return 3, line(rng.getrandbits(40), SKIP_PROBE_OFFSET), hit


def teach_probe_offset(b, rng):
    for _ in range(2):
        spaced(b, 3, rng.getrandbits(40), [SKIP_PROBE_OFFSET, SKIP_PROBE_OFFSET + SKIP_PROBE_DELTA], 10)
    b.settle_selects()


def probes_around(text):
    """Probes around a write's edge e: "hm.|h" gives a hit in cycle e - 3, a miss in e - 2 and a hit in e."""
    before, after = text.split("|")
    marks = {-len(before) + i: mark for i, mark in enumerate(before)}
    marks.update(enumerate(after))
    return {offset: int(mark == "h") for offset, mark in marks.items() if mark != "."}


class HitTraffic:
    """Streams of prefetch hits and misses on cores 0 to 2, with a probe page of core 3 now and then."""

    def __init__(self, b, rng, rate=0.08, hits=0.4):
        self.b = b
        self.rng = rng
        self.rate = rate
        self.hits = hits
        self.streams = [Stream(rng, rng.choice(BACKGROUND_PATTERNS)) for _ in range(3)]

    def event(self):
        rng = self.rng
        if rng.random() >= self.rate:
            return None
        if rng.random() < 0.2:
            return skip_probe(rng, int(rng.random() < self.hits))
        core = rng.randrange(3)
        return core, self.streams[core].next_line(), int(rng.random() < self.hits)

    def tick(self):
        return self.b.tick(event=self.event())

    def run(self, cycles):
        for _ in range(cycles):
            self.tick()

    def read(self, number):
        while self.b.timed_edge() is None:
            self.tick()
        return self.b.read_timed(number)

    def leave_spacing(self):
        while self.b.cycle < self.b.accesses[-1].cycle + WINDOW:
            self.tick()


class SkipCase:
    """A timed write with probes presented in the cycles around its edge e that a pattern gives.

    An event presented in cycle e - 1 is sampled at edge e, with SKIP_HITS as it stood before the write, and one
    presented in cycle e at edge e + 1, with the value written. The traffic stops lead cycles before the first probe.
    """

    def __init__(self, b, traffic, number, data, pattern, lead=4):
        self.number = number
        self.data = data
        self.old = b.model.training
        self.new = data & 1 if number == TRAINING else self.old
        self.probes = []
        offsets = probes_around(pattern)
        first, last = min(offsets), max(offsets)

        listed = b.cycle
        while b.timed_edge(listed) is None or b.timed_edge(listed) + first - lead < b.cycle:
            listed += 1
        self.edge = b.timed_edge(listed)

        while b.cycle <= self.edge + last:
            if b.cycle == listed and b.write_timed(number, data) != self.edge:
                raise ValueError(f"{b.name}: write listed in cycle {listed} misses edge {self.edge}")
            offset = b.cycle - self.edge
            if offset in offsets:
                info = b.tick(event=skip_probe(traffic.rng, offsets[offset]))
                self.probes.append((offset, offsets[offset], info.hit_skipped, b.model.input_register))
            elif offset < first - lead:
                traffic.tick()
            else:
                b.tick()

    def as_planned(self):
        return all(skipped == (hit and bool(self.new if offset >= 0 else self.old))
                   for offset, hit, skipped, _ in self.probes)

    def requests_seen(self):
        """Whether every probe that was admitted gave its one request."""
        return all(skipped or event.admitted < 0 or len(event.pushed) == 1 for _, _, skipped, event in self.probes)


def training(b, rng):
    b.probe_handshake()

    # reset value and read-back, bits 31:1 set in both writes
    b.read_quiet(TRAINING)
    b.write_quiet(TRAINING, 0xFFFFFFFF)
    b.read_quiet(TRAINING)
    b.write_quiet(TRAINING, 0xFFFFFFFE)
    b.read_quiet(TRAINING)

    b.write_quiet(DEGREE, 0x4444)
    b.start_traffic()
    teach_probe_offset(b, rng)
    traffic = HitTraffic(b, rng)
    traffic.run(200)
    cases = []

    def case(number, data, pattern, pressure=None):
        if pressure is not None:
            b.pressure = pressure
        cases.append(SkipCase(b, traffic, number, data, pattern))
        traffic.run(40)

    # set and cleared at probe edges at degree 1 (pressure 3), 2 and 4, with hits waiting in the training queue
    case(TRAINING, 1, "hhh|hhmh", pressure=3)
    case(TRAINING, 0, "mhh|hhmh")
    case(TRAINING, 0xFFFFFFFF, "hhmhhhhh|hmhh", pressure=0)
    traffic.read(TRAINING)
    case(TRAINING, 1, "h|hm")
    case(TRAINING, 0xFFFFFFFE, "hhmh|hhmh", pressure=2)
    traffic.read(TRAINING)
    case(TRAINING, 0, "h|h")
    traffic.read(PREFETCH_HITS)

    # ones written to the numbers next to TRAINING's in each address bit leave it at 0
    for number in (0x0B, 0x1A, 0x2A, 0x4A, 0x8A):
        case(number, 0xFFFFFFFF, "h|h", pressure=3)
    case(TRAINING, 1, "mh|hm", pressure=1)
    for number in (TRAINING, 0x0B, 0x1A, 0x8A, PREFETCH_HITS):
        traffic.read(number)

    # one event a cycle at degree 4: the hits turned away before the edge take no room in the training queue
    case(TRAINING, 0, "hmhmhmhmhmhmhmh|hmhmhmhmhm", pressure=0)
    traffic.read(TRAIN_DROPS)
    case(TRAINING, 1, "mhmhmhmhmhmh|hmhmhmhmhmhmhm")
    traffic.read(TRAIN_DROPS)
    traffic.read(PREFETCH_HITS)

    # clk reset in mid-traffic with SKIP_HITS set: TRAINING reads 0 in the first cycle out, and the sweep drops and
    # counts a hit presented in that cycle
    b.pressure = 0
    traffic.leave_spacing()
    traffic.run(20)
    b.rst_n = 0
    traffic.run(20)
    b.rst_n = 1
    while b.model.in_reset:
        traffic.tick()
    b.read(TRAINING)
    b.tick(event=skip_probe(rng, 1))
    b.notes.append("TRAINING read and a prefetch hit in the first cycle out of a clk reset")

    # set during the sweep: hits from the edge on are neither dropped nor counted
    case(TRAINING, 1, "hmh|hmhm")
    if b.model.sweep_busy:
        b.notes.append("SKIP_HITS set during the sweep")
    traffic.read(TRAIN_DROPS)

    # four probes before the sweep ends and four after
    while b.model.sweep_row < SWEEP_ROWS - 5:
        traffic.tick()
    for hit in (1, 0, 1, 0, 1, 0, 1, 0):
        b.tick(event=skip_probe(rng, hit))
    traffic.read(TRAIN_DROPS)

    # cfg reset alone in mid-traffic keeps SKIP_HITS, with a hit and a miss in the first cycles out
    b.settle_selects()
    teach_probe_offset(b, rng)
    traffic.run(100)
    traffic.leave_spacing()
    release, first_out = b.cfg_reset()
    while b.cycle < release:
        traffic.tick()
    b.read(TRAINING)
    while b.cycle < first_out:
        traffic.tick()
    b.tick(event=skip_probe(rng, 1))
    b.tick(event=skip_probe(rng, 0))
    b.notes.append("TRAINING read and a prefetch hit in the first cycle out of a cfg reset")
    traffic.run(150)
    traffic.read(PREFETCH_HITS)
    case(TRAINING, 0, "hh|hmh", pressure=2)
    traffic.run(200)
    b.settle_selects()

    planned = sum(item.as_planned() for item in cases)
    seen = sum(item.requests_seen() for item in cases)
    b.extra["write edges as planned"] = f"{planned} of {len(cases)}"
    b.extra["probe requests as expected"] = f"{seen} of {len(cases)}"
    b.read_counters(TRAINING)


RUNS = {
    "workload": (workload, 11),
    "latency": (latency, 12),
    "overflow": (overflow, 13),
    "backpressure": (backpressure, 14),
    "sharing": (sharing, 15),
    "throttle": (throttle, 16),
    "reset_clk": (reset_clk, 17),
    "regport": (regport, 18),
    "filter": (filter_run, 19),
    "random": (random_run, 20),
    "own_update": (own_update, 21),
    "source_off": (source_off, 22),
    "sources_all_off": (sources_all_off, 23),
    "source_on_again": (source_on_again, 24),
    "control_write_timing": (control_write_timing, 25),
    "control_reset": (control_reset, 26),
    "source_enables": (source_enables, 27),
    "training": (training, 28),
}
