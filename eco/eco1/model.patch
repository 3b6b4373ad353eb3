diff -ruN a/model/case_builder.py b/model/case_builder.py
--- a/model/case_builder.py	2026-12-20 13:13:35.000000000 +0000
+++ b/model/case_builder.py	2026-12-20 13:52:12.632098361 +0000
@@ -4,8 +4,8 @@
 from pathlib import Path
 
 from delta_prefetcher_model import (
-    CONTROL, COUNTERS, DEGREE, EPOCH_LENGTH, FEEDBACK, REGISTERS, RESET_VALUES, STATUS, SWEEP_ROWS, degree_field,
-    DeltaPrefetcherModel, Inputs, register_name,
+    CONTROL, CONTROL_SOURCES, CONTROL_THROTTLE, COUNTERS, DEGREE, EPOCH_LENGTH, FEEDBACK, REGISTERS, RESET_VALUES,
+    STATUS, SWEEP_ROWS, degree_field, DeltaPrefetcherModel, Inputs, register_name,
 )
 
 GENERATOR = "model/gen_cases.py"
@@ -15,10 +15,49 @@
 QUIET_SEARCH_LIMIT = 70000
 REGISTER_INDEX = {number: i for i, number in enumerate(REGISTERS)}
 
+# The bench's clocks in ps: the clk edge that opens cycle n rises at 588 + 1176 n, cfg_clk rises at 2870 + 5000 k.
+CLK_PERIOD_PS = 1176
+CLK_FIRST_EDGE_PS = 588
+CFG_PERIOD_PS = 5000
+CFG_FIRST_EDGE_PS = 2870
+DRIVE_DELAY_PS = 100
+
+# An exactly timed access needs the bench idle when it starts, and its request should not reach the clk
+# synchronizer within this margin of a clk edge.
+TIMED_SPACING = 96
+HANDSHAKE_MARGIN_PS = 150
+CFG_RESET_CYCLES = 6
+
+
+def clk_edge_time(n):
+    return CLK_FIRST_EDGE_PS + CLK_PERIOD_PS * n
+
+
+def cfg_edge_after(time):
+    return CFG_FIRST_EDGE_PS + CFG_PERIOD_PS * max(0, (time - CFG_FIRST_EDGE_PS) // CFG_PERIOD_PS + 1)
+
+
+def clk_edge_after(time):
+    """Number of the first clk edge after time, which is also the cycle that it opens."""
+    return max(0, (time - CLK_FIRST_EDGE_PS) // CLK_PERIOD_PS + 1)
+
+
+def performed_edge(cycle):
+    """The clk edge at which the bench's access listed for cycle is performed, and the margin of that count.
+
+    The bench raises reg_req just after the first cfg_clk edge in the cycle. The cfg side registers it at the next
+    edge and raises its request at the one after, two flops take the request into clk, and the clk side performs
+    the access at the edge after them.
+    """
+    request = cfg_edge_after(clk_edge_time(cycle)) + 2 * CFG_PERIOD_PS
+    first = clk_edge_after(request)
+    margin = min(clk_edge_time(first) - request, request - clk_edge_time(first - 1))
+    return first + 2, margin
+
 
 def written_value(number, data):
     if number == CONTROL:
-        return data & 1
+        return data & (CONTROL_THROTTLE | CONTROL_SOURCES)
     if number == EPOCH_LENGTH:
         return data & 0xFFFF
     return sum(degree_field(data >> 4 * core & 7) << 4 * core for core in range(4))
@@ -34,6 +73,7 @@
     op: str
     number: int
     data: int = 0
+    edge: int = None
 
 
 class CaseBuilder:
@@ -53,6 +93,7 @@
         self.extra = {}
         self.checked = False
         self._pending_write = None
+        self._timed_writes = {}
         self.idle(RESET_CYCLES)
         self.rst_n = 1
 
@@ -85,6 +126,8 @@
         self.snapshots.append(self.model.registers())
         self.exp.append(self.model.request_port())
         write, self._pending_write = self._pending_write, None
+        if self.cycle + 1 in self._timed_writes:
+            write = self._timed_writes.pop(self.cycle + 1)
         info = self.model.step(inputs, write)
         self.trace.append(info)
         self.stim.append(inputs.stimulus_line())
@@ -98,6 +141,11 @@
         while not self.model.idle():
             self.tick()
 
+    def settle_selects(self):
+        """Settle, and also wait for the last select of every chain and for every timed write to land."""
+        while not self.model.idle() or self.model.chains or self._timed_writes:
+            self.tick()
+
     def reset(self, cycles):
         self.rst_n = 0
         self.idle(cycles)
@@ -112,6 +160,53 @@
     def read(self, number):
         self.accesses.append(Access(self.cycle, "R", number))
 
+    # Exactly timed accesses
+
+    def timed_edge(self):
+        """The edge at which an access listed now would be performed, or None if that can't be known here."""
+        edge, margin = performed_edge(self.cycle)
+        spaced = not self.accesses or self.cycle >= self.accesses[-1].cycle + TIMED_SPACING
+        if margin < HANDSHAKE_MARGIN_PS or not spaced or self.cycle < FIRST_ACCESS_CYCLE:
+            return None
+        return edge
+
+    def write_timed(self, number, data):
+        edge = self.timed_edge()
+        if edge is None:
+            raise QuietWindowError(f"{self.name}: no timed write can start in cycle {self.cycle}")
+        self.accesses.append(Access(self.cycle, "W", number, data, edge))
+        self._timed_writes[edge] = (number, data)
+        return edge
+
+    def read_timed(self, number):
+        edge = self.timed_edge()
+        if edge is None:
+            raise QuietWindowError(f"{self.name}: no timed read can start in cycle {self.cycle}")
+        self.accesses.append(Access(self.cycle, "R", number, edge=edge))
+        return edge
+
+    def probe_handshake(self):
+        """A STATUS read that shows the edge of a timed access: the registered pressure is 3 only in its cycle."""
+        while not (self.model.idle() and self.timed_edge()):
+            self.tick()
+        edge = self.read_timed(STATUS)
+        pattern = {edge - 3: 1, edge - 2: 3, edge - 1: 2}
+        while self.cycle <= edge:
+            self.tick(pressure=pattern.get(self.cycle, 0))
+        return edge
+
+    def cfg_reset(self):
+        """cfg_rst_n low for CFG_RESET_CYCLES cfg_clk cycles from the first cfg_clk edge in this cycle.
+
+        Returns the cycle in which cfg_rst_n rises, and the first cycle after the cfg domain leaves reset two
+        cfg_clk edges later. An access listed for the first starts at the first cfg_clk edge after the reset.
+        """
+        if self.accesses and self.cycle < self.accesses[-1].cycle + WINDOW:
+            raise QuietWindowError(f"{self.name}: cfg reset in cycle {self.cycle} overlaps an access")
+        last = cfg_edge_after(clk_edge_time(self.cycle)) + CFG_RESET_CYCLES * CFG_PERIOD_PS
+        self.accesses.append(Access(self.cycle, "C", 0, CFG_RESET_CYCLES))
+        return clk_edge_after(last + DRIVE_DELAY_PS) - 1, clk_edge_after(last + 2 * CFG_PERIOD_PS)
+
     def quiet(self, epoch_limit=None):
         """Idle up to the first cycle that can open a quiet window."""
         for _ in range(QUIET_SEARCH_LIMIT):
@@ -180,11 +275,25 @@
         window = range(start, start + WINDOW)
         if start < FIRST_ACCESS_CYCLE:
             self._fail(access, f"before cycle {FIRST_ACCESS_CYCLE}")
-        if previous is not None and start < previous.cycle + WINDOW:
+        after_cfg_reset = previous is not None and previous.op == "C"
+        if previous is not None and start < previous.cycle + WINDOW and not after_cfg_reset:
             self._fail(access, f"window overlaps the access at cycle {previous.cycle}")
         if start + WINDOW > self.cycle:
             self._fail(access, "window runs past the end of the stimulus")
+        if access.op == "C":
+            return
         number = access.number
+
+        # exactly timed accesses
+        if access.edge is not None:
+            if previous is not None and start < previous.cycle + TIMED_SPACING:
+                self._fail(access, f"bench may still be busy with the access at cycle {previous.cycle}")
+            if performed_edge(start)[0] != access.edge:
+                self._fail(access, "edge does not follow from the bench's clocks")
+            if access.op == "R":
+                access.data = self._value(access.edge - 1, number)
+            return
+
         epoch_ends = [t for t in window if self.trace[t].epoch_end]
         admissions = [t for t in window if self.trace[t].admitted is not None]
         resets = [t for t in window if self.trace[t].in_reset]
@@ -194,9 +303,12 @@
             values = {self._value(t, number) for t in window}
             if len(values) > 1:
                 self._fail(access, f"value changes in the window ({sorted(values)})")
-            if epoch_ends:
+
+            # A configuration register changes only at a write or an epoch end, so a steady value is enough.
+            configuration = number in (CONTROL, EPOCH_LENGTH, DEGREE)
+            if epoch_ends and not configuration:
                 self._fail(access, f"epoch ends in cycle {epoch_ends[0]}")
-            if admissions:
+            if admissions and not configuration:
                 self._fail(access, f"event admitted in cycle {admissions[0]}")
             access.data = values.pop()
             return
@@ -208,8 +320,14 @@
         new = written_value(number, access.data)
         if resets and not old == new == RESET_VALUES[number]:
             self._fail(access, f"clk reset in cycle {resets[0]}")
-        if number == CONTROL and (old ^ new) & 1 and epoch_ends:
+        if number == CONTROL and (old ^ new) & CONTROL_THROTTLE and epoch_ends:
             self._fail(access, f"throttle changes and the epoch ends in cycle {epoch_ends[0]}")
+        if number == CONTROL and (old ^ new) & CONTROL_SOURCES:
+            longest = self.model.longest
+            for t in window:
+                for lookup in self.trace[t].selects:
+                    if longest(lookup.predictions, old) != longest(lookup.predictions, new):
+                        self._fail(access, f"select in cycle {t} depends on when the write lands")
         if number == EPOCH_LENGTH:
             for t in window:
                 timer = self.trace[t].timer
diff -ruN a/model/delta_prefetcher_model.py b/model/delta_prefetcher_model.py
--- a/model/delta_prefetcher_model.py	2026-12-20 13:13:35.000000000 +0000
+++ b/model/delta_prefetcher_model.py	2026-12-20 13:42:00.709822403 +0000
@@ -41,7 +41,9 @@
     PREFETCH_HITS: "PREFETCH_HITS",
 }
 
-RESET_CONTROL = 0x1
+CONTROL_THROTTLE = 0x01
+CONTROL_SOURCES = 0xF0
+RESET_CONTROL = CONTROL_THROTTLE | CONTROL_SOURCES
 RESET_EPOCH_LENGTH = 0x3FF
 RESET_DEGREE = 2
 RESET_VALUES = {CONTROL: RESET_CONTROL, EPOCH_LENGTH: RESET_EPOCH_LENGTH, DEGREE: 0x2222, STATUS: 0x1}
@@ -252,6 +254,23 @@
 
 
 @dataclass
+class Lookup:
+    cycle: int
+    predictions: dict
+    match: tuple = None
+
+
+@dataclass
+class Chain:
+    event: Event
+    page: int
+    offset: int
+    history: list
+    first: dict
+    lookups: list = field(default_factory=list)
+
+
+@dataclass
 class HistoryEntry:
     rank: int
     valid: bool = False
@@ -276,6 +295,7 @@
     filter_hits: list = field(default_factory=list)
     queue_drops: list = field(default_factory=list)
     train_drop: Event = None
+    selects: list = field(default_factory=list)
 
 
 class ModelError(Exception):
@@ -300,6 +320,7 @@
         self.training_queue = deque()
         self.slot_edge = 0
         self.pushes = {}
+        self.chains = []
         self.history = [[HistoryEntry(rank=i) for i in range(self.history_entries)] for _ in range(CORES)]
         self.offset_table = [(0, 0)] * PAGE_LINES
 
@@ -355,7 +376,7 @@
 
     def _write(self, number, data):
         if number == CONTROL:
-            self.control = data & 1
+            self.control = data & (CONTROL_THROTTLE | CONTROL_SOURCES)
         elif number == EPOCH_LENGTH:
             self.epoch_length = data & 0xFFFF
         elif number == DEGREE:
@@ -417,7 +438,7 @@
             info.feedback_at_epoch_end = increment is not None
             if increment is not None:
                 self.coverage["feedback in an epoch-end cycle"] += 1
-            if self.control & 1:
+            if self.control & CONTROL_THROTTLE:
                 new_degrees = self._throttle(info)
             self.feedback = [[[0] * OUTCOMES for _ in range(SOURCES)] for _ in range(CORES)]
             self.epoch_timer = 0
@@ -431,6 +452,9 @@
         if inputs.fb_valid:
             self.feedback_register = (inputs.fb_core, inputs.fb_source, inputs.fb_outcome, inputs.fb_count + 1)
 
+        # longest-match selects of this cycle, before an admission can update the tables
+        self._select_cycle(cycle, info)
+
         # admission
         arriving = self.input_register
         if self.sweep_busy:
@@ -572,9 +596,10 @@
         if event.prefetch_hit:
             self._count(PREFETCH_HITS)
         info.admitted = event
-        for rank, (line, source) in enumerate(self._train(event)):
-            request = Request(event, rank, line, source, edge + 4 + 2 * rank)
-            self.pushes.setdefault(request.push_edge, []).append(request)
+        chain = self._train(event)
+        if chain is not None:
+            self._plan(chain, 0)
+            self.chains.append(chain)
 
     def _touch(self, entries, entry):
         for other in entries:
@@ -601,17 +626,14 @@
             entry.valid, entry.tag, entry.last_offset, entry.deltas, entry.kept = True, tag, offset, [], {}
             self._touch(entries, entry)
             delta, confidence = self.offset_table[offset]
-            if confidence == 0:
-                return []
-            self.coverage["new page predicted by the offset table"] += 1
-            return self._chain(page, offset, [], (delta, SOURCE_OFFSET_TABLE), event.degree)
+            return Chain(event, page, offset, [], {SOURCE_OFFSET_TABLE: delta if confidence else None})
 
         # known page
         self._touch(entries, entry)
         d0 = offset - entry.last_offset
         if d0 == 0:
             self.coverage["repeat"] += 1
-            return []
+            return None
         if abs(d0) == 63:
             self.coverage[f"delta {d0:+d} trained"] += 1
         old = entry.deltas
@@ -621,10 +643,7 @@
         entry.kept = kept
         entry.last_offset = offset
         entry.deltas = history
-        first = self._longest(probes)
-        if first is None:
-            return []
-        return self._chain(page, offset, history, first, event.degree)
+        return Chain(event, page, offset, history, self._predictions(probes))
 
     def _probe(self, history):
         probes = {1: (dt1_predict(self.dt1[dt1_key(history)]), None)}
@@ -644,10 +663,17 @@
                 self.coverage["DT3 lookup with two hitting ways"] += 1
         return probes
 
-    def _longest(self, probes):
-        for source in (3, 2, 1):
-            if source in probes and probes[source][0] is not None:
-                return probes[source][0], source
+    @staticmethod
+    def _predictions(probes):
+        return {source: probe[0] for source, probe in probes.items()}
+
+    @staticmethod
+    def longest(predictions, control):
+        """The longest hit among the sources that CONTROL leaves on, as (delta, source)."""
+        for source in (3, 2, 1, SOURCE_OFFSET_TABLE):
+            on = control >> 4 + source & 1
+            if on and predictions.get(source) is not None:
+                return predictions[source], source
         return None
 
     def _first_lookup(self, history):
@@ -702,23 +728,67 @@
         else:
             self.offset_table[offset] = (d0, 1)
 
-    def _chain(self, page, offset, history, first, degree):
-        delta, source = first
-        candidates = []
-        position = offset
-        for rank in range(degree):
-            if rank:
-                history = (history + [delta])[-3:]
-                match = self._longest(self._probe(history))
-                if match is None:
-                    self.coverage["chain stopped by a table miss"] += 1
-                    break
-                delta, source = match
+    # Chain
+
+    def _plan(self, chain, start):
+        """Candidates of a chain from rank start on, with the sources that CONTROL leaves on now.
+
+        The tables stand still from the event's own update to the next admission, so a chained lookup can be
+        worked out ahead. A select that finds other enables in its own cycle plans the chain again from there.
+        """
+        event = chain.event
+        edge = event.admitted
+        for rank in range(start, event.degree):
+            requests = self.pushes.get(edge + 4 + 2 * rank, [])
+            requests[:] = [request for request in requests if request.event is not event]
+            if not requests:
+                self.pushes.pop(edge + 4 + 2 * rank, None)
+        del chain.lookups[start:]
+
+        history = list(chain.history)
+        position = chain.offset
+        for lookup in chain.lookups:
+            history = (history + [lookup.match[0]])[-3:]
+            position += lookup.match[0]
+        for rank in range(start, event.degree):
+            predictions = self._predictions(self._probe(history)) if rank else chain.first
+            match = self.longest(predictions, self.control)
+            chain.lookups.append(Lookup(edge + 1 + 2 * rank, predictions, match))
+            if match is None:
+                break
+            delta, source = match
             position += delta
-            if abs(delta) == 63:
-                self.coverage[f"delta {delta:+d} predicted"] += 1
             if not 0 <= position < PAGE_LINES:
-                self.coverage["chain stopped at the page boundary"] += 1
                 break
-            candidates.append((page << 6 | position, source))
-        return candidates
+            request = Request(event, rank, chain.page << 6 | position, source, edge + 4 + 2 * rank)
+            self.pushes.setdefault(request.push_edge, []).append(request)
+            history = (history + [delta])[-3:]
+
+    def _select_cycle(self, cycle, info):
+        for chain in list(self.chains):
+            rank = next((rank for rank, lookup in enumerate(chain.lookups) if lookup.cycle == cycle), None)
+            if rank is not None:
+                if self.longest(chain.lookups[rank].predictions, self.control) != chain.lookups[rank].match:
+                    self.coverage["chain planned again after a CONTROL write"] += 1
+                    self._plan(chain, rank)
+                info.selects.append(chain.lookups[rank])
+                self._cover(chain, rank)
+            if chain.lookups[-1].cycle <= cycle:
+                self.chains.remove(chain)
+
+    def _cover(self, chain, rank):
+        lookup = chain.lookups[rank]
+        if lookup.match != self.longest(lookup.predictions, CONTROL_SOURCES):
+            self.coverage[f"select passed over a source switched off, rank {rank}"] += 1
+        if lookup.match is None:
+            if rank:
+                self.coverage["chain stopped by a table miss"] += 1
+            return
+        delta, source = lookup.match
+        if rank == 0 and source == SOURCE_OFFSET_TABLE:
+            self.coverage["new page predicted by the offset table"] += 1
+        if abs(delta) == 63:
+            self.coverage[f"delta {delta:+d} predicted"] += 1
+        position = chain.offset + sum(step.match[0] for step in chain.lookups[:rank + 1])
+        if not 0 <= position < PAGE_LINES:
+            self.coverage["chain stopped at the page boundary"] += 1
diff -ruN a/model/scenarios.py b/model/scenarios.py
--- a/model/scenarios.py	2026-12-20 13:13:35.000000000 +0000
+++ b/model/scenarios.py	2026-12-20 14:28:16.458747521 +0000
@@ -7,7 +7,7 @@
 
 from case_builder import WINDOW
 from delta_prefetcher_model import (
-    CONTROL, DEGREE, EPOCH_LENGTH, FEEDBACK, FILTER_HITS, STATUS, TRAIN_DROPS,
+    CONTROL, CONTROL_SOURCES, DEGREE, EPOCH_LENGTH, FEEDBACK, FILTER_HITS, RESET_CONTROL, STATUS, TRAIN_DROPS,
     Inputs, dt2_key, dt2_set, dt3_key, dt3_set, feedback_number,
 )
 
@@ -102,7 +102,7 @@
 def workload(b, rng):
     b.read_quiet(STATUS)
     b.write_quiet(DEGREE, 0x1111)
-    b.write_quiet(CONTROL, 0)
+    b.write_quiet(CONTROL, CONTROL_SOURCES)
     b.write_quiet(EPOCH_LENGTH, 0xFFFF)
     b.start_traffic()
 
@@ -456,12 +456,12 @@
 
     # with the throttle off the degrees stay
     next_epoch(b)
-    b.write_quiet(CONTROL, 0)
+    b.write_quiet(CONTROL, CONTROL_SOURCES)
     next_epoch(b)
     throttle_feedback(b, spread(2, 2, 20) + spread(3, 3, 20))
     next_epoch(b)
     b.read_quiet(DEGREE)
-    b.write_quiet(CONTROL, 1)
+    b.write_quiet(CONTROL, CONTROL_SOURCES | 1)
 
     # +1 learned on core 2
     b.write_quiet(DEGREE, 0x4444)
@@ -714,7 +714,7 @@
         elif choice == 1:
             b.write_quiet(EPOCH_LENGTH, rng.randint(100, 600))
         else:
-            b.write_quiet(CONTROL, rng.getrandbits(1))
+            b.write_quiet(CONTROL, CONTROL_SOURCES | rng.getrandbits(1))
         b.read_quiet(rng.choice([TRAIN_DROPS, FILTER_HITS, DEGREE, STATUS]))
         if phase == 2:
             b.rst_n = 0
@@ -744,7 +744,7 @@
     """One case of OWN_UPDATE_CASES from a fresh clk reset: the walk at the given event spacing, then the probe."""
     deltas, probe = OWN_UPDATE_CASES[table]
     b.write_quiet(DEGREE, 0x1111)
-    b.write_quiet(CONTROL, 0)
+    b.write_quiet(CONTROL, CONTROL_SOURCES)
     b.write_quiet(EPOCH_LENGTH, 0xFFFF)
     b.start_traffic()
     offsets = list(itertools.accumulate(deltas, initial=0)) if table == "DT1" else walk(deltas)
@@ -802,6 +802,375 @@
     b.read_counters(*feedback_share(3))
 
 
+# source enables
+
+# Once PROBE_WALKS are learnt, a new page at PROBE_OFFSET chains through every source in turn: the offset table
+# gives +2, DT1 (2) +3, DT2 (2, 3) +5 and DT3 (2, 3, 5) +7. The two other walks make each shorter table disagree
+# with the longer one, so that a table passed over shows in the line as well as in pf_source: DT1 (3) gives +4
+# where DT2 (2, 3) gives +5, and DT2 (3, 5) gives +8 where DT3 (2, 3, 5) gives +7.
+PROBE_OFFSET = 10
+PROBE_WALKS = [(PROBE_OFFSET, (2, 3, 5, 7), 2), (44, (3, 4), 7), (40, (1, 3, 5, 8), 3)]
+
+# Background streams never start a page at a probed offset (8 to 23) and use none of the probed deltas.
+BACKGROUND_PATTERNS = [(1,), (-1,), (-2,), (8,), (-1, -1, -2), (1, 1, -1), (-4, 1)]
+
+ALL_ON = RESET_CONTROL
+ALL_OFF = RESET_CONTROL & ~CONTROL_SOURCES
+SOURCE_NAMES = ["offset table", "DT1", "DT2", "DT3"]
+
+
+def sources_off(*sources):
+    value = RESET_CONTROL
+    for source in sources:
+        value &= ~(0x10 << source)
+    return value
+
+
+def probe_chain(control):
+    """(offset, source) of each request of a probe page, by the sources that control leaves on."""
+    on = [control >> 4 + source & 1 for source in range(4)]
+    if not on[0]:
+        return []
+    if not on[1]:
+        return [(12, 0)]
+    if not on[2]:
+        return [(12, 0), (15, 1), (19, 1)]
+    return [(12, 0), (15, 1), (20, 2), (27, 3) if on[3] else (28, 2)]
+
+
+def walk_from(offset, deltas):
+    return list(itertools.accumulate(deltas, initial=offset))
+
+
+def train_walks(b, rng, walks, core=3, gap=10):
+    """Each walk on fresh pages of one core, as many times as it says."""
+    for offset, deltas, times in walks:
+        for _ in range(times):
+            spaced(b, core, rng.getrandbits(40), walk_from(offset, deltas), gap)
+    b.settle_selects()
+
+
+def chain_of(event):
+    return [(request.line & 63, request.source) for _, request in sorted(event.pushed.items())]
+
+
+def write_timed(b, number, data):
+    while b.timed_edge() is None:
+        b.tick()
+    return b.write_timed(number, data)
+
+
+def present_at(b, admission, event):
+    """Present event so that an idle block admits it at edge admission, and return it."""
+    if not b.model.idle() or b.model.chains:
+        raise ValueError(f"{b.name}: block busy before cycle {admission - 2}")
+    while b.cycle < admission - 2:
+        b.tick()
+    b.tick(event=event)
+    presented = b.model.input_register
+    b.tick()
+    if presented.admitted != admission:
+        raise ValueError(f"{b.name}: event admitted at edge {presented.admitted}, not {admission}")
+    return presented
+
+
+class EnableTraffic:
+    """Background streams on cores 0 to 2, and a new page at PROBE_OFFSET on core 3 every probe_every cycles."""
+
+    def __init__(self, b, rng, rate=0.08, probe_every=48):
+        self.b = b
+        self.rng = rng
+        self.rate = rate
+        self.probe_every = probe_every
+        self.streams = [Stream(rng, rng.choice(BACKGROUND_PATTERNS)) for _ in range(3)]
+        self.probes = []
+        self.count = 0
+
+    def tick(self):
+        b, rng = self.b, self.rng
+        self.count += 1
+        event = None
+        probe = self.count % self.probe_every == 0
+        if probe:
+            event = (3, line(rng.getrandbits(40), PROBE_OFFSET))
+        elif rng.random() < self.rate:
+            core = rng.randrange(3)
+            event = (core, self.streams[core].next_line(), int(rng.random() < 0.1))
+        info = b.tick(event=event)
+        if probe:
+            self.probes.append(b.model.input_register)
+        return info
+
+    def run(self, cycles):
+        for _ in range(cycles):
+            self.tick()
+
+    def wait_for_timed_access(self):
+        while self.b.timed_edge() is None:
+            self.tick()
+
+    def write(self, number, data):
+        self.wait_for_timed_access()
+        return self.b.write_timed(number, data)
+
+    def read(self, number):
+        self.wait_for_timed_access()
+        return self.b.read_timed(number)
+
+    def note_chains(self, values):
+        """Note each CONTROL value under which every probe that ran wholly under it gave its expected chain."""
+        b = self.b
+        edges = [access.edge for access in b.accesses if access.op == "W" and access.edge is not None]
+        seen = {}
+        for event in self.probes:
+            if event.admitted < 0 or any(event.presented < edge <= event.admitted + 8 for edge in edges):
+                continue
+            control = b.snapshots[event.admitted][0]
+            seen.setdefault(control, []).append(chain_of(event) == probe_chain(control))
+        for value in values:
+            if seen.get(value) and all(seen[value]):
+                b.notes.append(f"probe chains under CONTROL 0x{value:02x}")
+
+
+# source_off
+
+def source_off(b, rng):
+    b.probe_handshake()
+    b.write_quiet(DEGREE, 0x4444)
+    b.start_traffic()
+    train_walks(b, rng, PROBE_WALKS)
+    traffic = EnableTraffic(b, rng)
+    traffic.run(200)
+    for source in range(4):
+        traffic.write(CONTROL, sources_off(source))
+        traffic.run(250)
+        traffic.read(CONTROL)
+        traffic.run(100)
+        traffic.write(CONTROL, ALL_ON)
+        traffic.run(150)
+    b.settle_selects()
+    traffic.note_chains([ALL_ON] + [sources_off(source) for source in range(4)])
+    b.read_counters(CONTROL)
+
+
+# sources_all_off
+
+def sources_all_off(b, rng):
+    b.probe_handshake()
+    b.write_quiet(DEGREE, 0x1111)
+    b.start_traffic()
+    train_walks(b, rng, PROBE_WALKS)
+
+    # One event every 2 cycles at degree 1, every source switched off after 150 events. The feedback reports
+    # unused lines, which holds every degree at 1.
+    streams = [Stream(rng, rng.choice(BACKGROUND_PATTERNS)) for _ in range(4)]
+    edge = None
+    start = b.cycle
+    for i in range(1200):
+        if i >= 150 and edge is None and b.timed_edge() is not None:
+            edge = b.write_timed(CONTROL, ALL_OFF)
+        core = rng.randrange(4)
+        address = line(rng.getrandbits(40), PROBE_OFFSET) if i % 25 == 0 else streams[core].next_line()
+        feedback = (core, rng.randrange(4), 2, rng.randrange(4)) if i % 7 == 0 else None
+        b.tick(event=(core, address, int(rng.random() < 0.2)), feedback=feedback)
+        b.tick()
+    b.settle_selects()
+    last_request = max(t for t in range(start, b.cycle) if b.exp[t].startswith("1 "))
+    admitted = sum(info.admitted is not None for info in b.trace[start:])
+    if last_request < edge + 8 and admitted == 1200:
+        b.notes.append("every event admitted and no request with every source off")
+    b.read_counters(CONTROL, feedback_number(0, 0, 2), feedback_number(1, 1, 2), feedback_number(2, 3, 2))
+
+    # bursts overflow the training queue as they do with the sources on
+    b.write_quiet(DEGREE, 0x4444)
+    for length in (11, 12, 20):
+        for i in range(length):
+            b.tick(event=(i % 4, streams[i % 4].next_line()))
+        b.settle_selects()
+        b.read_quiet(TRAIN_DROPS)
+
+    # a walk learnt with every source off is predicted in full once they are on
+    train_walks(b, rng, [(50, (-3, -6, -9, -12), 2)])
+    edge = write_timed(b, CONTROL, ALL_ON)
+    event = present_at(b, edge, (0, line(rng.getrandbits(40), 50)))
+    b.settle_selects()
+    if chain_of(event) == [(47, 0), (41, 1), (32, 2), (20, 3)]:
+        b.notes.append("walk learnt with every source off predicted by all four")
+    b.read_counters(CONTROL)
+
+
+# source_on_again
+
+# For each source: the page offset and walk that it learns while off, and walks taught beforehand that make the
+# table below it give another delta, so that a prediction of the table switched on again stands out. While DT3 is
+# off DT2 (4, -3) gives -5, and while DT2 is off DT1 (-6) gives +13.
+ON_AGAIN = {
+    3: (8, (6, 4, -3, 9), [(40, (12, 4, -3, -5), 7)]),
+    2: (20, (10, -6, 11, -7), [(50, (-6, 13), 7)]),
+    1: (12, (14, -9, 15, -10), []),
+    0: (22, (16, -11, 17, -12), []),
+}
+
+
+def source_on_again(b, rng):
+    b.probe_handshake()
+    b.write_quiet(DEGREE, 0x4444)
+    b.start_traffic()
+    for source in (3, 2, 1, 0):
+        offset, deltas, decoys = ON_AGAIN[source]
+        learnt = walk_from(offset, deltas)
+        train_walks(b, rng, decoys)
+        edge = write_timed(b, CONTROL, sources_off(source))
+        b.idle(edge - b.cycle)
+        train_walks(b, rng, [(offset, deltas, 2)])
+        off = present_at(b, b.cycle + 2, (3, line(rng.getrandbits(40), offset)))
+        b.settle_selects()
+
+        # The write's edge falls in the cycle of this source's select in the next chain.
+        edge = write_timed(b, CONTROL, ALL_ON)
+        on = present_at(b, edge - 1 - 2 * source, (3, line(rng.getrandbits(40), offset)))
+        b.settle_selects()
+        expected = [(learnt[rank + 1], rank) for rank in range(4)]
+        if chain_of(on) == expected and chain_of(off)[source:source + 1] != expected[source:source + 1]:
+            b.notes.append(f"{SOURCE_NAMES[source]} predicts what it learnt while off at its first select")
+    b.read_counters(CONTROL)
+
+
+# control_write_timing
+
+def known_page_probe(b, rng):
+    """A fresh page of core 2 walked with +1 at degree 1, so that its next line looks up DT3 with (1, 1, 1)."""
+    page = rng.getrandbits(40)
+    b.pressure = 3
+    spaced(b, 2, page, [40, 41, 42, 43], 4)
+    b.settle_selects()
+    b.pressure = 0
+    b.idle(2)
+    return 2, line(page, 44)
+
+
+def timing_case(b, rng, old, new, step, known_page):
+    """A probe admitted at edge a with the write of new over old at edge a + step."""
+    if b.model.control != old:
+        b.write_quiet(CONTROL, old)
+    event = known_page_probe(b, rng) if known_page else (3, line(rng.getrandbits(40), PROBE_OFFSET))
+    edge = write_timed(b, CONTROL, new)
+    probe = present_at(b, edge - step, event)
+    b.settle_selects()
+    selects_before = sum(1 for rank in range(4) if edge - step + 1 + 2 * rank < edge)
+    b.notes.append(f"CONTROL write at admission edge {step:+d}, {selects_before} selects before it")
+    return chain_of(probe)
+
+
+def degree_one_run(b, rng, old, new, phase):
+    """New pages at degree 1 admitted every 2 cycles, with the write landing phase cycles after one admission."""
+    if b.model.control != old:
+        b.write_quiet(CONTROL, old)
+    b.pressure = 3
+    b.idle(2)
+    edge = write_timed(b, CONTROL, new)
+    first = edge - phase - 8
+    while b.cycle < first - 2:
+        b.tick()
+    for i in range(10):
+        b.tick(event=(i % 4, line(rng.getrandbits(40), PROBE_OFFSET)))
+        b.tick()
+    b.settle_selects()
+    b.pressure = 0
+    b.idle(2)
+
+
+def control_write_timing(b, rng):
+    b.probe_handshake()
+    b.write_quiet(DEGREE, 0x4444)
+    b.start_traffic()
+    train_walks(b, rng, PROBE_WALKS)
+
+    # one walk ahead, so that DT3 holds (1, 1, 1) from the first known-page case on
+    known_page_probe(b, rng)
+
+    # every source off, the write from one edge before the admission to after the last select
+    staircase = {}
+    for known_page in (False, True):
+        for step in range(-1, 10):
+            chain = timing_case(b, rng, ALL_ON, ALL_OFF, step, known_page)
+            staircase[known_page, step] = len(chain)
+    if all(count == min(4, max(0, step // 2)) for (_, step), count in staircase.items()):
+        b.notes.append("each select takes the enables of its own cycle")
+
+    # sources switched on at the edges around the select that they change
+    for old, steps in [(ALL_OFF, (1, 2)), (sources_off(1), (3, 4)), (sources_off(2), (5, 6)),
+                       (sources_off(3), (7, 8))]:
+        for step in steps:
+            timing_case(b, rng, old, ALL_ON, step, False)
+    for step in (1, 2, 3):
+        timing_case(b, rng, sources_off(3), ALL_ON, step, True)
+
+    # a run of degree-1 events across the write, on both phases of the admissions
+    for phase in (0, 1):
+        degree_one_run(b, rng, ALL_ON, ALL_OFF, phase)
+        degree_one_run(b, rng, ALL_OFF, ALL_ON, phase)
+    b.write_quiet(CONTROL, ALL_ON)
+    b.read_counters(CONTROL)
+
+
+# control_reset
+
+def control_reset(b, rng):
+    b.probe_handshake()
+    b.write_quiet(DEGREE, 0x4444)
+    b.start_traffic()
+    train_walks(b, rng, PROBE_WALKS)
+    traffic = EnableTraffic(b, rng)
+
+    # clk reset alone in mid-traffic, with DT3 and the throttle switched off
+    written = sources_off(3) & ~1
+    traffic.write(CONTROL, written)
+    traffic.run(400)
+    b.rst_n = 0
+    traffic.run(20)
+    b.rst_n = 1
+    while b.model.in_reset:
+        traffic.tick()
+    b.read(CONTROL)
+    b.tick(event=(3, line(rng.getrandbits(40), PROBE_OFFSET)))
+    b.notes.append("CONTROL read and an event in the first cycle out of a clk reset")
+    while b.model.sweep_busy:
+        traffic.tick()
+    b.settle_selects()
+    b.write_quiet(DEGREE, 0x4444)
+    train_walks(b, rng, PROBE_WALKS)
+    traffic.run(400)
+
+    # cfg reset alone in mid-traffic, with DT2 and the throttle switched off
+    kept = sources_off(2) & ~1
+    traffic.write(CONTROL, kept)
+    traffic.run(WINDOW + 100)
+    release, first_out = b.cfg_reset()
+    while b.cycle < release:
+        traffic.tick()
+    b.read(CONTROL)
+    while b.cycle < first_out:
+        traffic.tick()
+    b.tick(event=(3, line(rng.getrandbits(40), PROBE_OFFSET)))
+    b.notes.append("CONTROL read and an event in the first cycle out of a cfg reset")
+    traffic.run(400)
+    b.settle_selects()
+    traffic.note_chains([written, ALL_ON, kept])
+    b.read_counters(CONTROL)
+
+
+# The runs above as one bench run, each after a clk reset of its own
+ENABLE_RUNS = [source_off, sources_all_off, source_on_again, control_write_timing, control_reset]
+
+
+def source_enables(b, rng):
+    for number, scenario in enumerate(ENABLE_RUNS):
+        if number:
+            b.reset(24)
+        scenario(b, random.Random(rng.getrandbits(32)))
+
+
 RUNS = {
     "workload": (workload, 11),
     "latency": (latency, 12),
@@ -814,4 +1183,10 @@
     "filter": (filter_run, 19),
     "random": (random_run, 20),
     "own_update": (own_update, 21),
+    "source_off": (source_off, 22),
+    "sources_all_off": (sources_all_off, 23),
+    "source_on_again": (source_on_again, 24),
+    "control_write_timing": (control_write_timing, 25),
+    "control_reset": (control_reset, 26),
+    "source_enables": (source_enables, 27),
 }
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-20 13:13:35.000000000 +0000
+++ b/model/test_model.py	2026-12-20 13:52:30.708108478 +0000
@@ -7,12 +7,14 @@
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
-from case_builder import CaseBuilder, QuietWindowError  # noqa: E402
+from case_builder import WINDOW, CaseBuilder, QuietWindowError, performed_edge  # noqa: E402
 from delta_prefetcher_model import (  # noqa: E402
-    DEGREE, STATUS, TRAIN_DROPS, dt1_key, dt1_predict, dt1_train, dt1_word, dt2_key, dt3_key, filter_index,
-    filter_tag, train_word_pair, way_confidence, way_delta, way_word,
+    CONTROL, DEGREE, STATUS, TRAIN_DROPS, DeltaPrefetcherModel, dt1_key, dt1_predict, dt1_train, dt1_word, dt2_key,
+    dt3_key, filter_index, filter_tag, train_word_pair, way_confidence, way_delta, way_word,
+)
+from scenarios import (  # noqa: E402
+    ALL_OFF, ALL_ON, PROBE_WALKS, own_update_case, probe_chain, sources_off, timing_case, train_walks,
 )
-from scenarios import own_update_case  # noqa: E402
 
 
 def line(page, offset):
@@ -145,6 +147,61 @@
             self.assertEqual(probe[-1], (33, 3))
 
 
+class SourceEnables(unittest.TestCase):
+    def test_control_field(self):
+        model = DeltaPrefetcherModel()
+        self.assertEqual(model.register(CONTROL), 0xF1)
+        model._write(CONTROL, 0xFFFFFF0E)
+        self.assertEqual(model.register(CONTROL), 0)
+        model._write(CONTROL, 0xFFFFFFFF)
+        self.assertEqual(model.register(CONTROL), 0xF1)
+
+    def test_longest_among_sources_on(self):
+        predictions = {1: 5, 2: 7, 3: None}
+        longest = DeltaPrefetcherModel.longest
+        self.assertEqual(longest(predictions, ALL_ON), (7, 2))
+        self.assertEqual(longest(predictions, sources_off(2)), (5, 1))
+        self.assertEqual(longest(predictions, sources_off(1, 2)), None)
+        self.assertEqual(longest({0: 4}, sources_off(1, 2, 3)), (4, 0))
+        self.assertEqual(longest({0: 4}, sources_off(0)), None)
+
+    def trained(self):
+        b = CaseBuilder("enables")
+        b.write_quiet(DEGREE, 0x4444)
+        b.start_traffic()
+        train_walks(b, random.Random(1), PROBE_WALKS)
+        return b
+
+    def test_probe_page_by_enables(self):
+        # every combination of enables on the probe page, written while the block is idle
+        b = self.trained()
+        rng = random.Random(2)
+        for control in range(0x01, 0x101, 0x10):
+            chain = timing_case(b, rng, control, control, 0, False)
+            self.assertEqual(chain, probe_chain(control))
+
+    def test_write_edge_against_the_selects(self):
+        # A new page admitted at edge a selects at a + 1, a + 3, a + 5 and a + 7. Every source off from edge
+        # a + step leaves the selects before that edge.
+        b = self.trained()
+        rng = random.Random(3)
+        for step in range(-1, 10):
+            chain = timing_case(b, rng, ALL_ON, ALL_OFF, step, False)
+            self.assertEqual(chain, probe_chain(ALL_ON)[:min(4, max(0, step // 2))])
+
+    def test_access_edge_from_the_bench_clocks(self):
+        # Cycle 292 opens at 343,980 ps. reg_req rises after the cfg_clk edge at 347,870 ps, the cfg side's
+        # request after the edge at 357,870 ps, and the first clk edge after that opens cycle 304.
+        self.assertEqual(performed_edge(292)[0], 306)
+
+    def test_timed_read_takes_the_value_before_its_edge(self):
+        b = CaseBuilder("probe")
+        edge = b.probe_handshake()
+        b.finish()
+        self.assertEqual(b.accesses[0].edge, edge)
+        self.assertEqual(b.accesses[0].data, 0x31)
+
+
 class QuietWindows(unittest.TestCase):
     def test_read_during_traffic_fails(self):
         b = CaseBuilder("busy")
@@ -163,6 +220,18 @@
         with self.assertRaises(QuietWindowError):
             b.finish()
 
+    def test_enable_write_during_a_chain_fails(self):
+        b = CaseBuilder("enables")
+        b.write_quiet(DEGREE, 0x4444)
+        b.start_traffic()
+        train_walks(b, random.Random(1), PROBE_WALKS)
+        b.quiet()
+        b.write(CONTROL, ALL_OFF)
+        b.tick(event=(3, line(0x4000, 10)))
+        b.idle(WINDOW)
+        with self.assertRaises(QuietWindowError):
+            b.finish()
+
     def test_quiet_read_passes(self):
         b = CaseBuilder("quiet")
         b.read_quiet(STATUS)
