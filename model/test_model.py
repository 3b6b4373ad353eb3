"""Hand-worked cases of the specification against the model and the generator's checks."""

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from case_builder import WINDOW, CaseBuilder, QuietWindowError, performed_edge  # noqa: E402
from delta_prefetcher_model import (  # noqa: E402
    CONTROL, DEGREE, PREFETCH_HITS, STATUS, TRAIN_DROPS, TRAINING, DeltaPrefetcherModel, Inputs, dt1_key,
    dt1_predict, dt1_train, dt1_word, dt2_key, dt3_key, filter_index, filter_tag, train_word_pair, way_confidence,
    way_delta, way_word,
)
from scenarios import (  # noqa: E402
    ALL_OFF, ALL_ON, PROBE_WALKS, own_update_case, probe_chain, probes_around, sources_off, timing_case, train_walks,
    training,
)


def line(page, offset):
    return page << 6 | offset


class ResetAndSweep(unittest.TestCase):
    def test_first_cycle_out_of_reset_and_sweep_end(self):
        b = CaseBuilder("reset")
        b.idle(300)
        self.assertTrue(b.trace[25].in_reset)
        self.assertFalse(b.trace[26].in_reset)
        self.assertEqual(b.snapshots[281][3] & 1, 1)
        self.assertEqual(b.snapshots[282][3] & 1, 0)

    def test_events_around_the_sweep_end(self):
        b = CaseBuilder("sweep")
        b.idle(280 - b.cycle)
        b.tick(event=(0, line(5, 1)))
        b.tick(event=(0, line(5, 2)))
        b.idle(4)
        self.assertIsNotNone(b.trace[281].train_drop)
        self.assertIsNotNone(b.trace[282].admitted)
        self.assertEqual(b.model.register(TRAIN_DROPS), 1)


class Pipeline(unittest.TestCase):
    def trained(self):
        b = CaseBuilder("pipeline")
        b.start_traffic()
        for offset in range(10, 16):
            b.tick(event=(1, line(0x123, offset)))
            b.idle(19)
        b.settle()
        return b

    def test_idle_event_gives_its_first_request_in_cycle_7(self):
        b = self.trained()
        start = b.cycle
        b.tick(event=(1, line(0x456, 10)))
        b.idle(12)
        exp = b.exp[start:]
        self.assertTrue(all(text.startswith("0 ") for text in exp[:7]))
        self.assertEqual(exp[7].split(), ["1", f"{line(0x456, 11):x}", "1", "0", str(start), "-"])
        self.assertEqual(exp[9].split(), ["1", f"{line(0x456, 12):x}", "1", "1", "-", str(start + 7)])
        self.assertTrue(exp[10].startswith("0 "))

    def test_training_queue_overflow_at_degree_2(self):
        # Admissions at edges 2, 6, 10; event 11 finds the slot busy and eight events queued.
        for burst, drops in ((11, 0), (12, 1)):
            b = CaseBuilder("overflow")
            b.start_traffic()
            for i in range(burst):
                b.tick(event=(i % 4, line(0x1000 + i, 3)))
            b.settle()
            self.assertEqual(b.model.register(TRAIN_DROPS), drops)

    def test_pressure_lowers_the_slot_to_two_cycles(self):
        b = CaseBuilder("pressure")
        b.start_traffic()
        b.pressure = 3
        b.idle(2)
        start = b.cycle
        for i in range(3):
            b.tick(event=(0, line(0x2000 + i, 3)))
        b.settle()
        admitted = [t for t in range(start, b.cycle) if b.trace[t].admitted is not None]
        self.assertEqual(admitted, [start + 1, start + 3, start + 5])


class Tables(unittest.TestCase):
    def test_dt1(self):
        word = dt1_train(0, 5)
        self.assertEqual(dt1_predict(word), 5)
        word = dt1_train(word, 7)
        word = dt1_train(word, 7)
        self.assertEqual(dt1_predict(word), 7)
        word = dt1_train(word, -3)
        self.assertEqual(dt1_predict(word), 7)

    def test_way_pair(self):
        ways = [0] * 4
        self.assertEqual(train_word_pair(ways, 1, 0x81, 4), 2)
        self.assertEqual(train_word_pair(ways, 1, 0x82, 6), 3)
        ways[2] = way_word(0x81, 4, 3)
        train_word_pair(ways, 1, 0x81, 9)
        self.assertEqual((way_delta(ways[2]), way_confidence(ways[2])), (4, 2))
        ways[3] = way_word(0x82, 6, 1)
        train_word_pair(ways, 1, 0x83, 2)
        self.assertEqual(way_delta(ways[3]), 2)

    def test_filter_alias(self):
        a = line(0x0123456789, 45)
        b = a ^ 1 << 39 ^ 1 << 7
        self.assertEqual(filter_index(a), filter_index(b))
        self.assertEqual(filter_tag(a), filter_tag(b))


class OwnUpdate(unittest.TestCase):
    """An event's update on the row and macro of its own first lookup, worked by hand from an empty table."""

    def run_case(self, table, gap):
        b = CaseBuilder("own_update")
        page = own_update_case(b, random.Random(1), table, gap)
        requests = [text.split() for text in b.exp if text.startswith("1 ")]
        probe = [(int(r[1], 16) & 63, int(r[3])) for r in requests if int(r[1], 16) >> 6 == page]
        return b.model, probe

    def test_dt1_keeps_both_candidates(self):
        # offsets 0, 1, 2, 4: the event at 2 writes (+1, 1) into DT1[+1] while looking it up, and the event at 4
        # adds (+2, 1) to that word; a probe at offsets 32, 33 then predicts +1, candidate 0 on the tie
        for gap in (10, 2):
            model, probe = self.run_case("DT1", gap)
            self.assertEqual(model.dt1[dt1_key([1])], dt1_word(1, 1, 2, 1))
            self.assertEqual(probe, [(34, 1)])

    def test_dt2_keeps_the_other_way(self):
        # deltas 4, 2, 1, 3: (4, 2) is written into way 0 of set 0 while (2, 1) is looked up there; (2, 1)
        # then learns +3 in way 1, and a probe walking 4, 2 hits (4, 2) in DT2
        for gap in (10, 2):
            model, probe = self.run_case("DT2", gap)
            self.assertEqual(model.dt2[0][:2], [way_word(dt2_key([4, 2]), 1, 1), way_word(dt2_key([2, 1]), 3, 1)])
            self.assertEqual(probe[-1], (36, 2))

    def test_dt3_keeps_the_other_way(self):
        for gap in (10, 2):
            model, probe = self.run_case("DT3", gap)
            self.assertEqual(model.dt3[0x7E][:2],
                             [way_word(dt3_key([2, 1, -2]), 1, 1), way_word(dt3_key([1, -2, 1]), 3, 1)])
            self.assertEqual(probe[-1], (33, 3))


class SourceEnables(unittest.TestCase):
    def test_control_field(self):
        model = DeltaPrefetcherModel()
        self.assertEqual(model.register(CONTROL), 0xF1)
        model._write(CONTROL, 0xFFFFFF0E)
        self.assertEqual(model.register(CONTROL), 0)
        model._write(CONTROL, 0xFFFFFFFF)
        self.assertEqual(model.register(CONTROL), 0xF1)

    def test_longest_among_sources_on(self):
        predictions = {1: 5, 2: 7, 3: None}
        longest = DeltaPrefetcherModel.longest
        self.assertEqual(longest(predictions, ALL_ON), (7, 2))
        self.assertEqual(longest(predictions, sources_off(2)), (5, 1))
        self.assertEqual(longest(predictions, sources_off(1, 2)), None)
        self.assertEqual(longest({0: 4}, sources_off(1, 2, 3)), (4, 0))
        self.assertEqual(longest({0: 4}, sources_off(0)), None)

    def trained(self):
        b = CaseBuilder("enables")
        b.write_quiet(DEGREE, 0x4444)
        b.start_traffic()
        train_walks(b, random.Random(1), PROBE_WALKS)
        return b

    def test_probe_page_by_enables(self):
        # every combination of enables on the probe page, written while the block is idle
        b = self.trained()
        rng = random.Random(2)
        for control in range(0x01, 0x101, 0x10):
            chain = timing_case(b, rng, control, control, 0, False)
            self.assertEqual(chain, probe_chain(control))

    def test_write_edge_against_the_selects(self):
        # A new page admitted at edge a selects at a + 1, a + 3, a + 5 and a + 7. Every source off from edge
        # a + step leaves the selects before that edge.
        b = self.trained()
        rng = random.Random(3)
        for step in range(-1, 10):
            chain = timing_case(b, rng, ALL_ON, ALL_OFF, step, False)
            self.assertEqual(chain, probe_chain(ALL_ON)[:min(4, max(0, step // 2))])

    def test_access_edge_from_the_bench_clocks(self):
        # Cycle 292 opens at 343,980 ps. reg_req rises after the cfg_clk edge at 347,870 ps, the cfg side's
        # request after the edge at 357,870 ps, and the first clk edge after that opens cycle 304.
        self.assertEqual(performed_edge(292)[0], 306)

    def test_timed_read_takes_the_value_before_its_edge(self):
        b = CaseBuilder("probe")
        edge = b.probe_handshake()
        b.finish()
        self.assertEqual(b.accesses[0].edge, edge)
        self.assertEqual(b.accesses[0].data, 0x31)


def event(number, hit):
    return Inputs(trn_valid=1, trn_core=number % 4, trn_line=line(0x5000 + number, 3), trn_prefetch_hit=hit)


def out_of_reset():
    model = DeltaPrefetcherModel()
    while model.in_reset:
        model.step(Inputs())
    return model


def swept():
    model = out_of_reset()
    while model.sweep_busy:
        model.step(Inputs())
    return model


class Training(unittest.TestCase):
    def run_events(self, model, hits, write_at=None, write=None):
        """One event a cycle, the write at the edge that samples event write_at; then idle until all is done."""
        infos = [model.step(event(i, hit), write if i == write_at else None) for i, hit in enumerate(hits)]
        for _ in range(80):
            infos.append(model.step(Inputs()))
        return infos

    def test_register_field(self):
        model = DeltaPrefetcherModel()
        self.assertEqual(model.register(TRAINING), 0)
        model._write(TRAINING, 0xFFFFFFFF)
        self.assertEqual(model.register(TRAINING), 1)
        model._write(TRAINING, 0xFFFFFFFE)
        self.assertEqual(model.register(TRAINING), 0)
        for number in (0x0B, 0x1A, 0x2A, 0x4A, 0x8A):
            model._write(number, 0xFFFFFFFF)
        self.assertEqual(model.register(TRAINING), 0)
        model._write(TRAINING, 1)
        self.assertEqual([model.register(number) for number in (0x0B, 0x1A, 0x8A)], [0, 0, 0])

    def test_set_at_an_edge(self):
        # Events 0 to 2 at degree 1, one a cycle. Event 1 is sampled at the write's edge and sees SKIP_HITS at 0,
        # event 2 is sampled an edge later and is turned away. The miss after it is admitted.
        model = swept()
        model._write(DEGREE, 0x1111)
        infos = self.run_events(model, [1, 1, 1, 0], write_at=1, write=(TRAINING, 1))
        self.assertEqual([info.hit_skipped for info in infos[:4]], [False, False, True, False])
        admitted = [info.admitted.number for info in infos if info.admitted is not None]
        self.assertEqual(admitted, [0, 1, 3])
        self.assertEqual(model.register(PREFETCH_HITS), 2)
        self.assertEqual(model.register(TRAIN_DROPS), 0)

    def test_clear_at_an_edge(self):
        model = swept()
        model._write(TRAINING, 1)
        infos = self.run_events(model, [1, 1, 0, 1], write_at=1, write=(TRAINING, 0))
        self.assertEqual([info.hit_skipped for info in infos[:4]], [True, True, False, False])
        self.assertEqual(model.register(PREFETCH_HITS), 1)

    def test_queued_hits_go_on(self):
        # At degree 4 hit 0 is admitted at once. At the write's edge hits 1 to 3 wait in the training queue, hit 4 is
        # in the input register and hit 5 is sampled. All six are admitted and counted, and the three hits sampled
        # after the edge are neither queued nor dropped.
        model = swept()
        model._write(DEGREE, 0x4444)
        infos = self.run_events(model, [1] * 9, write_at=5, write=(TRAINING, 1))
        self.assertEqual(len(model.training_queue), 0)
        self.assertEqual(sum(info.hit_skipped for info in infos), 3)
        self.assertEqual(sum(info.admitted is not None for info in infos), 6)
        self.assertEqual(model.register(PREFETCH_HITS), 6)
        self.assertEqual(model.register(TRAIN_DROPS), 0)

    def test_full_queue_drops_only_what_arrives(self):
        # Thirteen events a cycle apart at degree 4: event 0 is admitted at once, the queue is full from event 9 on
        # and events 10 to 12 are dropped. With SKIP_HITS set the four hits among them take no room and none is.
        for skip, drops in ((0, 3), (1, 0)):
            model = swept()
            model._write(DEGREE, 0x4444)
            model._write(TRAINING, skip)
            self.run_events(model, [0, 0, 1, 0, 0, 1, 0, 0, 1, 0, 1, 0, 0])
            self.assertEqual(model.register(TRAIN_DROPS), drops)

    def test_sweep_drops_misses_only(self):
        model = out_of_reset()
        model.step(Inputs(), (TRAINING, 1))
        self.run_events(model, [1, 0, 1])
        self.assertTrue(model.sweep_busy)
        self.assertEqual(model.register(TRAIN_DROPS), 1)
        self.assertEqual(model.coverage["prefetch hit not trained in the sweep"], 2)

    def test_clk_reset_clears(self):
        model = swept()
        model.step(Inputs(), (TRAINING, 1))
        self.assertEqual(model.register(TRAINING), 1)
        for _ in range(3):
            model.step(Inputs(rst_n=0))
        self.assertEqual(model.register(TRAINING), 0)

    def test_probe_pattern(self):
        self.assertEqual(probes_around("hm.|h"), {-3: 1, -2: 0, 0: 1})

    def test_run_lands_its_writes_as_planned(self):
        b = CaseBuilder("training")
        training(b, random.Random(28))
        self.assertEqual(b.extra["write edges as planned"], "16 of 16")
        self.assertEqual(b.extra["probe requests as expected"], "16 of 16")


class QuietWindows(unittest.TestCase):
    def test_read_during_traffic_fails(self):
        b = CaseBuilder("busy")
        b.start_traffic()
        b.read(TRAIN_DROPS)
        for i in range(20):
            b.tick(event=(0, line(0x3000 + i, 3)))
        with self.assertRaises(QuietWindowError):
            b.finish()

    def test_degree_write_with_admission_fails(self):
        b = CaseBuilder("degree")
        b.start_traffic()
        b.write(DEGREE, 0x3333)
        b.tick(event=(0, line(0x3000, 3)))
        with self.assertRaises(QuietWindowError):
            b.finish()

    def test_enable_write_during_a_chain_fails(self):
        b = CaseBuilder("enables")
        b.write_quiet(DEGREE, 0x4444)
        b.start_traffic()
        train_walks(b, random.Random(1), PROBE_WALKS)
        b.quiet()
        b.write(CONTROL, ALL_OFF)
        b.tick(event=(3, line(0x4000, 10)))
        b.idle(WINDOW)
        with self.assertRaises(QuietWindowError):
            b.finish()

    def test_training_write_with_a_hit_fails(self):
        for hit, fails in ((1, True), (0, False)):
            b = CaseBuilder("training")
            b.start_traffic()
            b.write(TRAINING, 1)
            b.tick(event=(0, line(0x3000, 3), hit))
            b.idle(WINDOW)
            if fails:
                with self.assertRaises(QuietWindowError):
                    b.finish()
            else:
                b.finish()

    def test_quiet_read_passes(self):
        b = CaseBuilder("quiet")
        b.read_quiet(STATUS)
        b.finish()
        self.assertEqual(b.accesses[0].data, 1)


if __name__ == "__main__":
    unittest.main()
