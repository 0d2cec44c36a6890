import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tmx_model as model  # noqa: E402
import make_cases  # noqa: E402


def stimulus(writes=(), events=(), syncs=(), timed_writes=(), end=1000):
    return {"writes": list(writes), "syncs": list(syncs), "timed_writes": list(timed_writes), "end": end,
            "events": [{"cycle": cycle, "port": port, "time": time_cycle << 6 | fine, "code": code, "seq": seq}
                       for seq, (cycle, port, time_cycle, fine, code) in enumerate(events)]}


def register(expected, address):
    return dict(expected["registers"])[address]


class LeadTest(unittest.TestCase):
    def test_minimum_lead_in_every_judge_phase(self):
        events = []
        on_time = []
        for phase in range(4):
            cycle = 300 + 40 * phase + (phase - 2 - (300 + 40 * phase)) % 4
            judge = cycle + 2
            events.append((cycle, 0, judge + 17, phase, 0x10 + phase))
            events.append((cycle, 1, judge + 16, phase, 0x20 + phase))
            on_time.append((judge + 17, 0x10 + phase))
        _, expected = model.simulate(stimulus([(0x200, 0x003)], events, end=600))
        self.assertEqual([(cycle, code) for cycle, _, _, code in expected["triggers"]], on_time)
        self.assertEqual(register(expected, 0x118), 4)
        self.assertEqual(register(expected, 0x11C), 1)

    def test_window_guard_takes_slots_two_to_255_ahead(self):
        events = []
        for i, distance in enumerate((1, 2, 255, 256)):
            cycle = 302 + 16 * i
            read_slot = (cycle + 8 + 3) // 4
            events.append((cycle, 0, 4 * (read_slot + distance), 0, distance & 0xFF))
        writes = [(0x008, 4), (0x00C, 1500), (0x200, 0x001)]
        _, expected = model.simulate(stimulus(writes, events, end=1500))
        self.assertEqual(sorted(code for _, _, _, code in expected["triggers"]), [2, 255])
        self.assertEqual(register(expected, 0x210), 2)

    def test_record_behind_another_fires_at_lead_plus_one_slot(self):
        writes = [(0x200, 0x001), (0x204, 0x8000), (0x220, 0x001), (0x224, 0x8080)]
        for depth in (1, 2, 3):
            for phase in range(4):
                cycle = 301 + (phase - 3 - 301) % 4
                judge = cycle + 2
                events = [(cycle, 0, judge + 17, 1, 0x01), (cycle, 0, judge + 22, 2, 0x81)]
                _, expected = model.simulate(stimulus(writes, events, end=500), depth)
                self.assertEqual([(c, k) for c, k, _, _ in expected["triggers"]],
                                 [(judge + 17, 0), (judge + 22, 1)], (depth, phase))


class MergeTest(unittest.TestCase):
    def test_merge_rules(self):
        word, outcome = model.merge_entry(0, 1, 20, 0x11, 1, 0)
        self.assertEqual(outcome, "insert")
        word, outcome = model.merge_entry(word, 1, 10, 0x12, 2, 1)
        self.assertEqual(outcome, "merge")
        entry = model.unpack_entry(word & 0xFFFFFFFF)
        self.assertEqual((entry["fine"], entry["code"], entry["port"], entry["merged"]), (10, 0x12, 1, 1))
        word, outcome = model.merge_entry(word, 1, 10, 0x13, 7, 5)
        self.assertEqual(outcome, "merge")
        entry = model.unpack_entry(word & 0xFFFFFFFF)
        self.assertEqual((entry["fine"], entry["code"], entry["seq"], entry["port"]), (10, 0x12, 2, 1))

        word, _ = model.merge_entry(word, 2, 30, 0x21, 3, 2)
        word, outcome = model.merge_entry(word, 2, 30, 0x22, 4, 3)
        self.assertEqual(outcome, "merge")
        entry = model.unpack_entry(word >> 32)
        self.assertEqual((entry["fine"], entry["code"], entry["seq"], entry["port"], entry["merged"]), (30, 0x21, 3, 2, 1))

        full, outcome = model.merge_entry(word, 3, 0, 0x31, 5, 4)
        self.assertEqual((full, outcome), (word, "overflow"))


class HistoryTest(unittest.TestCase):
    def release(self, index):
        return [model.history_record(index, 0, 0, index & 0xFF, 0, 0, 0)] + [None] * 7

    def test_swap_request_keeps_logging_until_the_bank_is_full(self):
        history = model.History()
        for i in range(256):
            history.step(self.release(i))
        history.step(self.release(256))
        self.assertEqual((history.filling, history.drain_count, history.fill_count, history.released), (1, 256, 1, False))

        history.step([None] * 8, swap_request=True)
        for i in range(257, 257 + 265):
            history.step(self.release(i))
        self.assertEqual(history.missed, 10)
        self.assertTrue(history.swap_pending)

        history.step([None] * 8, release_request=True)
        history.step([None] * 8)
        self.assertEqual((history.filling, history.drain_count, history.fill_count, history.swap_pending),
                         (0, 256, 0, False))
        self.assertEqual(history.window()[255] & model.CYCLE_MASK, 256 + 255)


class SyncTest(unittest.TestCase):
    def test_small_times_after_a_sync_are_accepted(self):
        events = [(300, 0, 700, 0, 0x01), (900, 0, 1600, 0, 0x02), (1303, 0, 360, 0, 0x03)]
        _, expected = model.simulate(stimulus([(0x200, 0x001)], events, syncs=[1002], end=1500))
        self.assertEqual(register(expected, 0x104), 3)
        self.assertEqual([(c, code) for c, _, _, code in expected["triggers"]], [(700, 0x01), (1003 + 360, 0x03)])


    def test_trigger_due_after_the_sync_cycle_fires_at_now_zero(self):
        events = [(700, 0, 1002, 1, 0x01), (700, 1, 1003, 2, 0x02), (700, 2, 1004, 3, 0x03)]
        _, expected = model.simulate(stimulus([(0x200, 0x007)], events, syncs=[1002], end=1300))
        self.assertEqual([(c, code) for c, _, _, code in expected["triggers"]], [(1002, 0x01), (1003, 0x02)])
        self.assertEqual([word & model.CYCLE_MASK for _, word in expected["window"]], [1002, 0])


class ThroughputTest(unittest.TestCase):
    def test_two_triggers_per_cycle_at_every_depth(self):
        for depth in (1, 2, 3):
            for pattern in ("port_mod_8", "broadcast"):
                result = model.throughput(depth, pattern, warmup=768, slots=256)
                self.assertEqual(result["triggers_per_kcycle"], 2000.0, (depth, pattern))
                self.assertEqual(result["losses"], 0)


class CaseFileTest(unittest.TestCase):
    def build(self):
        return {build.__name__: (case.stim_text(), expected)
                for build in make_cases.CASES for case, expected in [build(2)]}

    def test_cases_do_not_depend_on_open_choices(self):
        baseline = self.build()
        alternatives = {"LOGGER_POINTER_RESET": 3, "READY_AFTER_SWEEP": 256,
                        "REFUSED_HOLDS_STAGE_3": False, "REQUEST_NEXT_HEAD_ON_POP": False, "APB_WRITE_DELAY": 60}
        for name, value in alternatives.items():
            kept = getattr(model, name)
            setattr(model, name, value)
            try:
                changed = [case for case, result in self.build().items() if result != baseline[case]]
                self.assertEqual(changed, [], name)
            finally:
                setattr(model, name, kept)

    def test_case_files_are_current(self):
        self.assertEqual(make_cases.main(["--check"]), 0)


if __name__ == "__main__":
    unittest.main()
