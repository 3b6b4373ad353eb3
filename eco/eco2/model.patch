diff -ruN a/model/case_builder.py b/model/case_builder.py
--- a/model/case_builder.py	2026-12-21 15:20:00.031147297 +0000
+++ b/model/case_builder.py	2026-12-21 15:20:00.034976781 +0000
@@ -5,7 +5,7 @@
 
 from delta_prefetcher_model import (
     CONTROL, CONTROL_SOURCES, CONTROL_THROTTLE, COUNTERS, DEGREE, EPOCH_LENGTH, FEEDBACK, REGISTERS, RESET_VALUES,
-    STATUS, SWEEP_ROWS, degree_field, DeltaPrefetcherModel, Inputs, register_name,
+    STATUS, SWEEP_ROWS, TRAINING, TRAINING_SKIP_HITS, degree_field, DeltaPrefetcherModel, Inputs, register_name,
 )
 
 GENERATOR = "model/gen_cases.py"
@@ -60,6 +60,8 @@
         return data & (CONTROL_THROTTLE | CONTROL_SOURCES)
     if number == EPOCH_LENGTH:
         return data & 0xFFFF
+    if number == TRAINING:
+        return data & TRAINING_SKIP_HITS
     return sum(degree_field(data >> 4 * core & 7) << 4 * core for core in range(4))
 
 
@@ -162,11 +164,13 @@
 
     # Exactly timed accesses
 
-    def timed_edge(self):
-        """The edge at which an access listed now would be performed, or None if that can't be known here."""
-        edge, margin = performed_edge(self.cycle)
-        spaced = not self.accesses or self.cycle >= self.accesses[-1].cycle + TIMED_SPACING
-        if margin < HANDSHAKE_MARGIN_PS or not spaced or self.cycle < FIRST_ACCESS_CYCLE:
+    def timed_edge(self, cycle=None):
+        """The edge at which an access listed in cycle (by default now) would be performed, or None if that can't
+        be known there."""
+        cycle = self.cycle if cycle is None else cycle
+        edge, margin = performed_edge(cycle)
+        spaced = not self.accesses or cycle >= self.accesses[-1].cycle + TIMED_SPACING
+        if margin < HANDSHAKE_MARGIN_PS or not spaced or cycle < FIRST_ACCESS_CYCLE:
             return None
         return edge
 
@@ -305,7 +309,7 @@
                 self._fail(access, f"value changes in the window ({sorted(values)})")
 
             # A configuration register changes only at a write or an epoch end, so a steady value is enough.
-            configuration = number in (CONTROL, EPOCH_LENGTH, DEGREE)
+            configuration = number in (CONTROL, EPOCH_LENGTH, DEGREE, TRAINING)
             if epoch_ends and not configuration:
                 self._fail(access, f"epoch ends in cycle {epoch_ends[0]}")
             if admissions and not configuration:
@@ -314,7 +318,7 @@
             return
 
         # writes
-        if number not in (CONTROL, EPOCH_LENGTH, DEGREE):
+        if number not in (CONTROL, EPOCH_LENGTH, DEGREE, TRAINING):
             return
         old = self._value(start, number)
         new = written_value(number, access.data)
@@ -333,6 +337,10 @@
                 timer = self.trace[t].timer
                 if (timer >= old) != (timer >= new):
                     self._fail(access, f"epoch end in cycle {t} depends on when the write lands")
+        if number == TRAINING and (old ^ new) & TRAINING_SKIP_HITS:
+            for t in window:
+                if self._hit_presented(t):
+                    self._fail(access, f"prefetch hit in cycle {t} depends on when the write lands")
         if number == DEGREE:
             changed = {core for core in range(4) if (old ^ new) >> 4 * core & 7}
             for t in admissions:
@@ -342,6 +350,10 @@
                 if self._value(t, CONTROL) & 1:
                     self._fail(access, f"throttle epoch end in cycle {t}")
 
+    def _hit_presented(self, cycle):
+        fields = self.stim[cycle].split()
+        return fields[1] == "1" and fields[4] == "1"
+
     # Output
 
     def write_files(self, directory):
@@ -377,6 +389,7 @@
             "requests": sum(info.transfer is not None for info in trace),
             "filter_hits": sum(len(info.filter_hits) for info in trace),
             "queue_drops": sum(len(info.queue_drops) for info in trace),
+            "hits_skipped": sum(info.hit_skipped for info in trace),
             "accesses": len(self.accesses),
             "latency_max": max(latencies, default=None),
             "latency_count": len(latencies),
diff -ruN a/model/delta_prefetcher_model.py b/model/delta_prefetcher_model.py
--- a/model/delta_prefetcher_model.py	2026-12-21 15:20:00.031249146 +0000
+++ b/model/delta_prefetcher_model.py	2026-12-21 15:20:00.034630940 +0000
@@ -25,10 +25,11 @@
 QUEUE_DROPS = 0x06
 ISSUED = 0x07
 PREFETCH_HITS = 0x08
+TRAINING = 0x0A
 FEEDBACK = 0x40
 
 COUNTERS = (TRAIN_DROPS, FILTER_HITS, QUEUE_DROPS, ISSUED, PREFETCH_HITS)
-REGISTERS = (CONTROL, EPOCH_LENGTH, DEGREE, STATUS) + COUNTERS + tuple(range(FEEDBACK, FEEDBACK + 64))
+REGISTERS = (CONTROL, EPOCH_LENGTH, DEGREE, STATUS) + COUNTERS + tuple(range(FEEDBACK, FEEDBACK + 64)) + (TRAINING,)
 REGISTER_NAMES = {
     CONTROL: "CONTROL",
     EPOCH_LENGTH: "EPOCH_LENGTH",
@@ -39,6 +40,7 @@
     QUEUE_DROPS: "QUEUE_DROPS",
     ISSUED: "ISSUED",
     PREFETCH_HITS: "PREFETCH_HITS",
+    TRAINING: "TRAINING",
 }
 
 CONTROL_THROTTLE = 0x01
@@ -46,7 +48,8 @@
 RESET_CONTROL = CONTROL_THROTTLE | CONTROL_SOURCES
 RESET_EPOCH_LENGTH = 0x3FF
 RESET_DEGREE = 2
-RESET_VALUES = {CONTROL: RESET_CONTROL, EPOCH_LENGTH: RESET_EPOCH_LENGTH, DEGREE: 0x2222, STATUS: 0x1}
+TRAINING_SKIP_HITS = 0x1
+RESET_VALUES = {CONTROL: RESET_CONTROL, EPOCH_LENGTH: RESET_EPOCH_LENGTH, DEGREE: 0x2222, STATUS: 0x1, TRAINING: 0}
 
 
 def feedback_number(core, source, outcome):
@@ -296,6 +299,7 @@
     queue_drops: list = field(default_factory=list)
     train_drop: Event = None
     selects: list = field(default_factory=list)
+    hit_skipped: bool = False
 
 
 class ModelError(Exception):
@@ -341,6 +345,7 @@
         self.degree = [RESET_DEGREE] * CORES
         self.control = RESET_CONTROL
         self.epoch_length = RESET_EPOCH_LENGTH
+        self.training = 0
         self.pressure_register = 0
         self.sweep_busy = True
         self.sweep_row = 0
@@ -366,6 +371,8 @@
             return int(self.sweep_busy) | self.pressure_register << 4
         if number in self.counters:
             return self.counters[number]
+        if number == TRAINING:
+            return self.training
         if FEEDBACK <= number < FEEDBACK + 64:
             index = number - FEEDBACK
             return self.feedback[index >> 4][index >> 2 & 3][index & 3]
@@ -381,6 +388,8 @@
             self.epoch_length = data & 0xFFFF
         elif number == DEGREE:
             self.degree = [degree_field(data >> 4 * core & 7) for core in range(CORES)]
+        elif number == TRAINING:
+            self.training = data & TRAINING_SKIP_HITS
 
     def _count(self, number):
         self.counters[number] = min(self.counters[number] + 1, COUNTER_MAX)
@@ -489,9 +498,13 @@
             if self.sweep_row == SWEEP_ROWS:
                 self.sweep_busy = False
 
-        # input registers
+        # input registers. A register write at this edge lands below, so a prefetch hit sampled here meets
+        # SKIP_HITS as it stood before the write.
         self.input_register = None
-        if inputs.trn_valid:
+        if inputs.trn_valid and inputs.trn_prefetch_hit and self.training & TRAINING_SKIP_HITS:
+            info.hit_skipped = True
+            self.coverage["prefetch hit not trained" + (" in the sweep" if self.sweep_busy else "")] += 1
+        elif inputs.trn_valid:
             self.input_register = Event(self.events_arrived - 1, inputs.trn_core, inputs.trn_line,
                                         inputs.trn_prefetch_hit, cycle)
         self.pressure_register = inputs.mem_pressure
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-21 15:20:00.031309656 +0000
+++ b/model/gen_cases.py	2026-12-21 15:20:00.034747921 +0000
@@ -18,6 +18,8 @@
             f"{figures['train_drops']} training drops, {figures['candidates']} candidates, "
             f"{figures['requests']} requests, {figures['filter_hits']} filter hits, "
             f"{figures['queue_drops']} queue drops, {figures['accesses']} register accesses")
+    if figures["hits_skipped"]:
+        text += f", {figures['hits_skipped']} prefetch hits not trained"
     if figures["latency_count"]:
         text += f"; first-request latency worst {figures['latency_max']} over {figures['latency_count']}"
     if figures["interval_count"]:
diff -ruN a/model/scenarios.py b/model/scenarios.py
--- a/model/scenarios.py	2026-12-21 15:20:00.031350324 +0000
+++ b/model/scenarios.py	2026-12-21 15:20:00.034802657 +0000
@@ -7,8 +7,8 @@
 
 from case_builder import WINDOW
 from delta_prefetcher_model import (
-    CONTROL, CONTROL_SOURCES, DEGREE, EPOCH_LENGTH, FEEDBACK, FILTER_HITS, RESET_CONTROL, STATUS, TRAIN_DROPS,
-    Inputs, dt2_key, dt2_set, dt3_key, dt3_set, feedback_number,
+    CONTROL, CONTROL_SOURCES, DEGREE, EPOCH_LENGTH, FEEDBACK, FILTER_HITS, PREFETCH_HITS, RESET_CONTROL, STATUS,
+    SWEEP_ROWS, TRAIN_DROPS, TRAINING, Inputs, dt2_key, dt2_set, dt3_key, dt3_set, feedback_number,
 )
 
 PATTERNS = [
@@ -1171,6 +1171,213 @@
         scenario(b, random.Random(rng.getrandbits(32)))
 
 
+# training
+
+# Once taught, the offset table predicts +5 for a new page at SKIP_PROBE_OFFSET, and nothing in the run teaches a
+# table what follows +5. So a probe page of core 3 that is admitted gives exactly one request, on a line of its own,
+# and a probe that is turned away gives none.
+SKIP_PROBE_OFFSET = 16
+SKIP_PROBE_DELTA = 5
+
+
+def skip_probe(rng, hit):
+    return 3, line(rng.getrandbits(40), SKIP_PROBE_OFFSET), hit
+
+
+def teach_probe_offset(b, rng):
+    for _ in range(2):
+        spaced(b, 3, rng.getrandbits(40), [SKIP_PROBE_OFFSET, SKIP_PROBE_OFFSET + SKIP_PROBE_DELTA], 10)
+    b.settle_selects()
+
+
+def probes_around(text):
+    """Probes around a write's edge e: "hm.|h" gives a hit in cycle e - 3, a miss in e - 2 and a hit in e."""
+    before, after = text.split("|")
+    marks = {-len(before) + i: mark for i, mark in enumerate(before)}
+    marks.update(enumerate(after))
+    return {offset: int(mark == "h") for offset, mark in marks.items() if mark != "."}
+
+
+class HitTraffic:
+    """Streams of prefetch hits and misses on cores 0 to 2, with a probe page of core 3 now and then."""
+
+    def __init__(self, b, rng, rate=0.08, hits=0.4):
+        self.b = b
+        self.rng = rng
+        self.rate = rate
+        self.hits = hits
+        self.streams = [Stream(rng, rng.choice(BACKGROUND_PATTERNS)) for _ in range(3)]
+
+    def event(self):
+        rng = self.rng
+        if rng.random() >= self.rate:
+            return None
+        if rng.random() < 0.2:
+            return skip_probe(rng, int(rng.random() < self.hits))
+        core = rng.randrange(3)
+        return core, self.streams[core].next_line(), int(rng.random() < self.hits)
+
+    def tick(self):
+        return self.b.tick(event=self.event())
+
+    def run(self, cycles):
+        for _ in range(cycles):
+            self.tick()
+
+    def read(self, number):
+        while self.b.timed_edge() is None:
+            self.tick()
+        return self.b.read_timed(number)
+
+    def leave_spacing(self):
+        while self.b.cycle < self.b.accesses[-1].cycle + WINDOW:
+            self.tick()
+
+
+class SkipCase:
+    """A timed write with probes presented in the cycles around its edge e that a pattern gives.
+
+    An event presented in cycle e - 1 is sampled at edge e, with SKIP_HITS as it stood before the write, and one
+    presented in cycle e at edge e + 1, with the value written. The traffic stops lead cycles before the first probe.
+    """
+
+    def __init__(self, b, traffic, number, data, pattern, lead=4):
+        self.number = number
+        self.data = data
+        self.old = b.model.training
+        self.new = data & 1 if number == TRAINING else self.old
+        self.probes = []
+        offsets = probes_around(pattern)
+        first, last = min(offsets), max(offsets)
+
+        listed = b.cycle
+        while b.timed_edge(listed) is None or b.timed_edge(listed) + first - lead < b.cycle:
+            listed += 1
+        self.edge = b.timed_edge(listed)
+
+        while b.cycle <= self.edge + last:
+            if b.cycle == listed and b.write_timed(number, data) != self.edge:
+                raise ValueError(f"{b.name}: write listed in cycle {listed} misses edge {self.edge}")
+            offset = b.cycle - self.edge
+            if offset in offsets:
+                info = b.tick(event=skip_probe(traffic.rng, offsets[offset]))
+                self.probes.append((offset, offsets[offset], info.hit_skipped, b.model.input_register))
+            elif offset < first - lead:
+                traffic.tick()
+            else:
+                b.tick()
+
+    def as_planned(self):
+        return all(skipped == (hit and bool(self.new if offset >= 0 else self.old))
+                   for offset, hit, skipped, _ in self.probes)
+
+    def requests_seen(self):
+        """Whether every probe that was admitted gave its one request."""
+        return all(skipped or event.admitted < 0 or len(event.pushed) == 1 for _, _, skipped, event in self.probes)
+
+
+def training(b, rng):
+    b.probe_handshake()
+
+    # reset value and read-back, bits 31:1 set in both writes
+    b.read_quiet(TRAINING)
+    b.write_quiet(TRAINING, 0xFFFFFFFF)
+    b.read_quiet(TRAINING)
+    b.write_quiet(TRAINING, 0xFFFFFFFE)
+    b.read_quiet(TRAINING)
+
+    b.write_quiet(DEGREE, 0x4444)
+    b.start_traffic()
+    teach_probe_offset(b, rng)
+    traffic = HitTraffic(b, rng)
+    traffic.run(200)
+    cases = []
+
+    def case(number, data, pattern, pressure=None):
+        if pressure is not None:
+            b.pressure = pressure
+        cases.append(SkipCase(b, traffic, number, data, pattern))
+        traffic.run(40)
+
+    # set and cleared at probe edges at degree 1 (pressure 3), 2 and 4, with hits waiting in the training queue
+    case(TRAINING, 1, "hhh|hhmh", pressure=3)
+    case(TRAINING, 0, "mhh|hhmh")
+    case(TRAINING, 0xFFFFFFFF, "hhmhhhhh|hmhh", pressure=0)
+    traffic.read(TRAINING)
+    case(TRAINING, 1, "h|hm")
+    case(TRAINING, 0xFFFFFFFE, "hhmh|hhmh", pressure=2)
+    traffic.read(TRAINING)
+    case(TRAINING, 0, "h|h")
+    traffic.read(PREFETCH_HITS)
+
+    # ones written to the numbers next to TRAINING's in each address bit leave it at 0
+    for number in (0x0B, 0x1A, 0x2A, 0x4A, 0x8A):
+        case(number, 0xFFFFFFFF, "h|h", pressure=3)
+    case(TRAINING, 1, "mh|hm", pressure=1)
+    for number in (TRAINING, 0x0B, 0x1A, 0x8A, PREFETCH_HITS):
+        traffic.read(number)
+
+    # one event a cycle at degree 4: the hits turned away before the edge take no room in the training queue
+    case(TRAINING, 0, "hmhmhmhmhmhmhmh|hmhmhmhmhm", pressure=0)
+    traffic.read(TRAIN_DROPS)
+    case(TRAINING, 1, "mhmhmhmhmhmh|hmhmhmhmhmhmhm")
+    traffic.read(TRAIN_DROPS)
+    traffic.read(PREFETCH_HITS)
+
+    # clk reset in mid-traffic with SKIP_HITS set: TRAINING reads 0 in the first cycle out, and the sweep drops and
+    # counts a hit presented in that cycle
+    b.pressure = 0
+    traffic.leave_spacing()
+    traffic.run(20)
+    b.rst_n = 0
+    traffic.run(20)
+    b.rst_n = 1
+    while b.model.in_reset:
+        traffic.tick()
+    b.read(TRAINING)
+    b.tick(event=skip_probe(rng, 1))
+    b.notes.append("TRAINING read and a prefetch hit in the first cycle out of a clk reset")
+
+    # set during the sweep: hits from the edge on are neither dropped nor counted
+    case(TRAINING, 1, "hmh|hmhm")
+    if b.model.sweep_busy:
+        b.notes.append("SKIP_HITS set during the sweep")
+    traffic.read(TRAIN_DROPS)
+
+    # four probes before the sweep ends and four after
+    while b.model.sweep_row < SWEEP_ROWS - 5:
+        traffic.tick()
+    for hit in (1, 0, 1, 0, 1, 0, 1, 0):
+        b.tick(event=skip_probe(rng, hit))
+    traffic.read(TRAIN_DROPS)
+
+    # cfg reset alone in mid-traffic keeps SKIP_HITS, with a hit and a miss in the first cycles out
+    b.settle_selects()
+    teach_probe_offset(b, rng)
+    traffic.run(100)
+    traffic.leave_spacing()
+    release, first_out = b.cfg_reset()
+    while b.cycle < release:
+        traffic.tick()
+    b.read(TRAINING)
+    while b.cycle < first_out:
+        traffic.tick()
+    b.tick(event=skip_probe(rng, 1))
+    b.tick(event=skip_probe(rng, 0))
+    b.notes.append("TRAINING read and a prefetch hit in the first cycle out of a cfg reset")
+    traffic.run(150)
+    traffic.read(PREFETCH_HITS)
+    case(TRAINING, 0, "hh|hmh", pressure=2)
+    traffic.run(200)
+    b.settle_selects()
+
+    planned = sum(item.as_planned() for item in cases)
+    seen = sum(item.requests_seen() for item in cases)
+    b.extra["write edges as planned"] = f"{planned} of {len(cases)}"
+    b.extra["probe requests as expected"] = f"{seen} of {len(cases)}"
+    b.read_counters(TRAINING)
+
+
 RUNS = {
     "workload": (workload, 11),
     "latency": (latency, 12),
@@ -1189,4 +1396,5 @@
     "control_write_timing": (control_write_timing, 25),
     "control_reset": (control_reset, 26),
     "source_enables": (source_enables, 27),
+    "training": (training, 28),
 }
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-21 15:20:00.031437883 +0000
+++ b/model/test_model.py	2026-12-21 15:20:00.034883165 +0000
@@ -9,11 +9,13 @@
 
 from case_builder import WINDOW, CaseBuilder, QuietWindowError, performed_edge  # noqa: E402
 from delta_prefetcher_model import (  # noqa: E402
-    CONTROL, DEGREE, STATUS, TRAIN_DROPS, DeltaPrefetcherModel, dt1_key, dt1_predict, dt1_train, dt1_word, dt2_key,
-    dt3_key, filter_index, filter_tag, train_word_pair, way_confidence, way_delta, way_word,
+    CONTROL, DEGREE, PREFETCH_HITS, STATUS, TRAIN_DROPS, TRAINING, DeltaPrefetcherModel, Inputs, dt1_key,
+    dt1_predict, dt1_train, dt1_word, dt2_key, dt3_key, filter_index, filter_tag, train_word_pair, way_confidence,
+    way_delta, way_word,
 )
 from scenarios import (  # noqa: E402
-    ALL_OFF, ALL_ON, PROBE_WALKS, own_update_case, probe_chain, sources_off, timing_case, train_walks,
+    ALL_OFF, ALL_ON, PROBE_WALKS, own_update_case, probe_chain, probes_around, sources_off, timing_case, train_walks,
+    training,
 )
 
 
@@ -202,6 +204,113 @@
         self.assertEqual(b.accesses[0].data, 0x31)
 
 
+def event(number, hit):
+    return Inputs(trn_valid=1, trn_core=number % 4, trn_line=line(0x5000 + number, 3), trn_prefetch_hit=hit)
+
+
+def out_of_reset():
+    model = DeltaPrefetcherModel()
+    while model.in_reset:
+        model.step(Inputs())
+    return model
+
+
+def swept():
+    model = out_of_reset()
+    while model.sweep_busy:
+        model.step(Inputs())
+    return model
+
+
+class Training(unittest.TestCase):
+    def run_events(self, model, hits, write_at=None, write=None):
+        """One event a cycle, the write at the edge that samples event write_at; then idle until all is done."""
+        infos = [model.step(event(i, hit), write if i == write_at else None) for i, hit in enumerate(hits)]
+        for _ in range(80):
+            infos.append(model.step(Inputs()))
+        return infos
+
+    def test_register_field(self):
+        model = DeltaPrefetcherModel()
+        self.assertEqual(model.register(TRAINING), 0)
+        model._write(TRAINING, 0xFFFFFFFF)
+        self.assertEqual(model.register(TRAINING), 1)
+        model._write(TRAINING, 0xFFFFFFFE)
+        self.assertEqual(model.register(TRAINING), 0)
+        for number in (0x0B, 0x1A, 0x2A, 0x4A, 0x8A):
+            model._write(number, 0xFFFFFFFF)
+        self.assertEqual(model.register(TRAINING), 0)
+        model._write(TRAINING, 1)
+        self.assertEqual([model.register(number) for number in (0x0B, 0x1A, 0x8A)], [0, 0, 0])
+
+    def test_set_at_an_edge(self):
+        # Events 0 to 2 at degree 1, one a cycle. Event 1 is sampled at the write's edge and sees SKIP_HITS at 0,
+        # event 2 is sampled an edge later and is turned away. The miss after it is admitted.
+        model = swept()
+        model._write(DEGREE, 0x1111)
+        infos = self.run_events(model, [1, 1, 1, 0], write_at=1, write=(TRAINING, 1))
+        self.assertEqual([info.hit_skipped for info in infos[:4]], [False, False, True, False])
+        admitted = [info.admitted.number for info in infos if info.admitted is not None]
+        self.assertEqual(admitted, [0, 1, 3])
+        self.assertEqual(model.register(PREFETCH_HITS), 2)
+        self.assertEqual(model.register(TRAIN_DROPS), 0)
+
+    def test_clear_at_an_edge(self):
+        model = swept()
+        model._write(TRAINING, 1)
+        infos = self.run_events(model, [1, 1, 0, 1], write_at=1, write=(TRAINING, 0))
+        self.assertEqual([info.hit_skipped for info in infos[:4]], [True, True, False, False])
+        self.assertEqual(model.register(PREFETCH_HITS), 1)
+
+    def test_queued_hits_go_on(self):
+        # At degree 4 hit 0 is admitted at once. At the write's edge hits 1 to 3 wait in the training queue, hit 4 is
+        # in the input register and hit 5 is sampled. All six are admitted and counted, and the three hits sampled
+        # after the edge are neither queued nor dropped.
+        model = swept()
+        model._write(DEGREE, 0x4444)
+        infos = self.run_events(model, [1] * 9, write_at=5, write=(TRAINING, 1))
+        self.assertEqual(len(model.training_queue), 0)
+        self.assertEqual(sum(info.hit_skipped for info in infos), 3)
+        self.assertEqual(sum(info.admitted is not None for info in infos), 6)
+        self.assertEqual(model.register(PREFETCH_HITS), 6)
+        self.assertEqual(model.register(TRAIN_DROPS), 0)
+
+    def test_full_queue_drops_only_what_arrives(self):
+        # Thirteen events a cycle apart at degree 4: event 0 is admitted at once, the queue is full from event 9 on
+        # and events 10 to 12 are dropped. With SKIP_HITS set the four hits among them take no room and none is.
+        for skip, drops in ((0, 3), (1, 0)):
+            model = swept()
+            model._write(DEGREE, 0x4444)
+            model._write(TRAINING, skip)
+            self.run_events(model, [0, 0, 1, 0, 0, 1, 0, 0, 1, 0, 1, 0, 0])
+            self.assertEqual(model.register(TRAIN_DROPS), drops)
+
+    def test_sweep_drops_misses_only(self):
+        model = out_of_reset()
+        model.step(Inputs(), (TRAINING, 1))
+        self.run_events(model, [1, 0, 1])
+        self.assertTrue(model.sweep_busy)
+        self.assertEqual(model.register(TRAIN_DROPS), 1)
+        self.assertEqual(model.coverage["prefetch hit not trained in the sweep"], 2)
+
+    def test_clk_reset_clears(self):
+        model = swept()
+        model.step(Inputs(), (TRAINING, 1))
+        self.assertEqual(model.register(TRAINING), 1)
+        for _ in range(3):
+            model.step(Inputs(rst_n=0))
+        self.assertEqual(model.register(TRAINING), 0)
+
+    def test_probe_pattern(self):
+        self.assertEqual(probes_around("hm.|h"), {-3: 1, -2: 0, 0: 1})
+
+    def test_run_lands_its_writes_as_planned(self):
+        b = CaseBuilder("training")
+        training(b, random.Random(28))
+        self.assertEqual(b.extra["write edges as planned"], "16 of 16")
+        self.assertEqual(b.extra["probe requests as expected"], "16 of 16")
+
+
 class QuietWindows(unittest.TestCase):
     def test_read_during_traffic_fails(self):
         b = CaseBuilder("busy")
@@ -232,6 +341,19 @@
         with self.assertRaises(QuietWindowError):
             b.finish()
 
+    def test_training_write_with_a_hit_fails(self):
+        for hit, fails in ((1, True), (0, False)):
+            b = CaseBuilder("training")
+            b.start_traffic()
+            b.write(TRAINING, 1)
+            b.tick(event=(0, line(0x3000, 3), hit))
+            b.idle(WINDOW)
+            if fails:
+                with self.assertRaises(QuietWindowError):
+                    b.finish()
+            else:
+                b.finish()
+
     def test_quiet_read_passes(self):
         b = CaseBuilder("quiet")
         b.read_quiet(STATUS)
