import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rmu_model as model
from rmu_model import end_word, input_word


def roi(tag, module, bounds, **options):
    return input_word(tag, module, *bounds, **options)


def union_of(rois):
    union = [0] * model.ROWS
    for row_start, row_end, column_start, column_end in rois:
        for row in range(row_start, row_end + 1):
            for column in range(column_start, column_end + 1):
                union[row] |= 1 << column
    return union


def check_rectangles(test, rois, rectangles):
    union = union_of(rois)
    cover = [0] * model.ROWS

    # disjoint and exactly covering
    for row_start, row_end, column_start, column_end in rectangles:
        bits = (1 << (column_end + 1)) - (1 << column_start)
        for row in range(row_start, row_end + 1):
            test.assertEqual(cover[row] & bits, 0, "overlap in row %d" % row)
            cover[row] |= bits
    test.assertEqual(cover, union)

    # each column range is a maximal run in its rows and in no row beside them
    def is_run(row, column_start, column_end):
        if row < 0 or row >= model.ROWS:
            return False
        mask = union[row]
        bits = (1 << (column_end + 1)) - (1 << column_start)
        if mask & bits != bits:
            return False
        if column_start > 0 and mask >> (column_start - 1) & 1:
            return False
        return column_end == model.COLUMNS - 1 or not mask >> (column_end + 1) & 1

    for row_start, row_end, column_start, column_end in rectangles:
        for row in range(row_start, row_end + 1):
            test.assertTrue(is_run(row, column_start, column_end))
        test.assertFalse(is_run(row_start - 1, column_start, column_end))
        test.assertFalse(is_run(row_end + 1, column_start, column_end))

    test.assertEqual(rectangles, sorted(rectangles, key=model.output_key))


class CanonicalSet(unittest.TestCase):

    examples = [
        ("single", [(10, 20, 30, 40)], [(10, 20, 30, 40)]),
        ("staircase", [(0, 9, 0, 9), (5, 14, 5, 14)],
         [(0, 4, 0, 9), (5, 9, 0, 14), (10, 14, 5, 14)]),
        ("touching columns", [(0, 3, 0, 4), (0, 3, 5, 9)], [(0, 3, 0, 9)]),
        ("one column apart", [(0, 3, 0, 4), (0, 3, 6, 9)], [(0, 3, 0, 4), (0, 3, 6, 9)]),
        ("touching rows", [(0, 10, 0, 9), (11, 20, 0, 9)], [(0, 20, 0, 9)]),
        ("one row apart", [(0, 10, 0, 9), (12, 20, 0, 9)], [(0, 10, 0, 9), (12, 20, 0, 9)]),
        ("nested", [(0, 50, 0, 50), (10, 20, 10, 20), (0, 50, 0, 50)], [(0, 50, 0, 50)]),
        ("run kept by other rois", [(0, 10, 0, 15), (5, 20, 0, 7), (5, 20, 8, 15)],
         [(0, 20, 0, 15)]),
        ("neighbour changes", [(0, 20, 0, 9), (5, 10, 20, 29)],
         [(5, 10, 20, 29), (0, 20, 0, 9)]),
        ("tee", [(0, 9, 0, 29), (5, 14, 10, 19)], [(0, 9, 0, 29), (10, 14, 10, 19)]),
        ("bridge", [(0, 5, 0, 3), (3, 8, 6, 9), (3, 5, 4, 5)],
         [(0, 2, 0, 3), (3, 5, 0, 9), (6, 8, 6, 9)]),
        ("ring", [(0, 9, 0, 9), (10, 19, 0, 2), (10, 19, 7, 9), (20, 29, 0, 9)],
         [(0, 9, 0, 9), (10, 19, 0, 2), (10, 19, 7, 9), (20, 29, 0, 9)]),
        ("corners", [(0, 0, 0, 0), (767, 767, 255, 255)], [(0, 0, 0, 0), (767, 767, 255, 255)]),
        ("full", [(0, 767, 0, 255), (100, 200, 3, 4)], [(0, 767, 0, 255)]),
        ("plus", [(5, 5, 0, 255), (0, 767, 7, 7)],
         [(0, 4, 7, 7), (5, 5, 0, 255), (6, 767, 7, 7)]),
    ]

    def test_examples(self):
        for name, rois, expected in self.examples:
            with self.subTest(name):
                rectangles = model.canonical_rectangles(rois)
                self.assertEqual(rectangles, expected)
                check_rectangles(self, rois, rectangles)

    def test_random_sets(self):
        generator = random.Random(7)
        for trial in range(150):
            rois = []
            for index in range(generator.randint(1, 16)):
                row_start = generator.randrange(60)
                column_start = generator.randrange(40)
                rois.append((row_start, min(row_start + generator.randrange(30), 767),
                             column_start, min(column_start + generator.randrange(20), 255)))
            with self.subTest(trial=trial):
                check_rectangles(self, rois, model.canonical_rectangles(rois))

    def test_runs(self):
        self.assertEqual(model.maximal_runs(0), [])
        self.assertEqual(model.maximal_runs(0b1101110), [(1, 3), (5, 6)])
        self.assertEqual(model.maximal_runs((1 << 256) - 1), [(0, 255)])


class Clipper(unittest.TestCase):

    cases = [
        ((767, 767, 10, 20), (767, 767, 10, 20)),
        ((768, 800, 10, 20), None),
        ((-5, 0, 10, 20), (0, 0, 10, 20)),
        ((-5, -1, 10, 20), None),
        ((10, 20, 255, 300), (10, 20, 255, 255)),
        ((10, 20, 256, 300), None),
        ((10, 20, -9, 0), (10, 20, 0, 0)),
        ((10, 20, -9, -1), None),
        ((100, 100, 10, 20), (100, 100, 10, 20)),
        ((101, 100, 10, 20), None),
        ((10, 20, 50, 50), (10, 20, 50, 50)),
        ((10, 20, 51, 50), None),
        ((-2048, 2047, -2048, 2047), (0, 767, 0, 255)),
        ((-1, 30, -1, 6), (0, 30, 0, 6)),
        ((0, 768, 0, 256), (0, 767, 0, 255)),
        ((500, 400, 10, 20), None),
        ((800, -3, 10, 20), None),
        ((-100, -50, 10, 20), None),
        ((-100, 50, 10, 20), (0, 50, 10, 20)),
        ((700, 900, 10, 20), (700, 767, 10, 20)),
        ((2047, 2047, 0, 0), None),
    ]

    def test_edges(self):
        for bounds, expected in self.cases:
            with self.subTest(bounds=bounds):
                self.assertEqual(model.clip(roi(1, 2, bounds)), expected)

    def test_fields_ignored(self):
        word = roi(0xAB, 15, (3, 4, 5, 6), reserved=7)
        self.assertEqual(model.clip(word), (3, 4, 5, 6))
        self.assertEqual(model.decode_input(word).tag, 0xAB)


def links_of(*streams):
    return [list(stream) for stream in streams]


class Events(unittest.TestCase):

    def test_one_event(self):
        links = links_of(
            [roi(5, 1, (0, 9, 0, 9)), end_word(5)],
            [roi(5, 1, (5, 14, 5, 14)), end_word(5)],
            [roi(5, 3, (0, 0, 255, 255)), end_word(5)],
            [end_word(5)])
        outcome = model.run_events(links)
        self.assertEqual(outcome.words, [
            0x0510000100024000, 0x0510050240038000, 0x05100a0381438000,
            0x053000003fffc000, 0x0508000000010000])
        self.assertEqual(outcome.counters["EVENTS"], 1)
        self.assertEqual(outcome.counters["ROIS"], 3)
        self.assertEqual(outcome.log, [])

    def test_empty_event(self):
        outcome = model.run_events(links_of(*[[end_word(9)]] * 4))
        self.assertEqual(outcome.words, [0x0908000000000000])

    def test_count_field(self):
        word = model.end_of_event_word(0x12, 0x923456789)
        self.assertEqual(word, 0x12 << 56 | 2 << 50 | 0x923456789 << 14)
        self.assertEqual(model.decode_output(word)["count"], 0x923456789)

    def test_ahead_word_ends_part(self):
        links = links_of(
            [roi(5, 0, (1, 1, 1, 1)), roi(6, 0, (2, 2, 2, 2)), end_word(6)],
            [end_word(5), end_word(6)],
            [end_word(5), end_word(6)],
            [end_word(5), end_word(6)])
        outcome = model.run_events(links)
        self.assertEqual([model.decode_output(word)["tag"] for word in outcome.words], [5, 5, 6, 6])
        self.assertEqual(outcome.counters["EVENTS"], 2)
        self.assertEqual(outcome.counters["TAG_AHEAD"], 1)
        self.assertEqual(outcome.log, [model.log_entry(model.LOG_AHEAD, 6, 0, 5)])

    def test_ahead_counted_once(self):
        # link 0 skips events 5 and 6, so its word of 7 is ahead in both
        links = links_of(
            [end_word(4), roi(7, 0, (2, 2, 2, 2)), end_word(7)],
            [end_word(4), end_word(5), end_word(6), end_word(7)],
            [end_word(4), end_word(5), end_word(6), end_word(7)],
            [end_word(4), end_word(5), end_word(6), end_word(7)])
        outcome = model.run_events(links)
        self.assertEqual(outcome.counters["EVENTS"], 4)
        self.assertEqual(outcome.counters["TAG_AHEAD"], 1)
        self.assertEqual(outcome.words[-2], model.rectangle_word(7, 0, (2, 2, 2, 2)))

    def test_oldest_head_opens(self):
        links = links_of(
            [end_word(5), roi(7, 0, (2, 2, 2, 2)), end_word(7)],
            [end_word(5), roi(6, 4, (3, 3, 3, 3)), end_word(6), end_word(7)],
            [end_word(5), end_word(6), end_word(7)],
            [end_word(5), end_word(6), end_word(7)])
        outcome = model.run_events(links)
        tags = [model.decode_output(word)["tag"] for word in outcome.words]
        self.assertEqual(tags, [5, 6, 6, 7, 7])

    def test_behind_while_open(self):
        links = links_of(
            [roi(5, 0, (1, 1, 1, 1)), roi(4, 0, (2, 2, 2, 2)), roi(133, 0, (3, 3, 3, 3)),
             end_word(5)],
            [end_word(5)], [end_word(5)], [end_word(5)])
        outcome = model.run_events(links)
        self.assertEqual(outcome.counters["TAG_BEHIND"], 2)
        self.assertEqual(outcome.counters["ROIS"], 1)
        self.assertEqual(outcome.log[1], model.log_entry(model.LOG_BEHIND, 133, 0, 5))

    def test_far_ahead(self):
        links = links_of(
            [roi(5, 0, (1, 1, 1, 1)), roi(132, 0, (4, 4, 4, 4)), end_word(132)],
            [end_word(5), end_word(132)], [end_word(5), end_word(132)],
            [end_word(5), end_word(132)])
        outcome = model.run_events(links)
        self.assertEqual(outcome.counters["TAG_AHEAD"], 1)
        self.assertEqual(outcome.counters["EVENTS"], 2)
        self.assertEqual(outcome.counters["ROIS"], 2)

    def test_silent_link_leaves_event_open(self):
        links = links_of(
            [end_word(5), roi(6, 0, (4, 4, 4, 4)), end_word(6)],
            [end_word(5)], [end_word(5), end_word(6)], [end_word(5), end_word(6)])
        with self.assertRaises(model.EventNeverCloses):
            model.run_events(links)

    def test_restart_while_none_open(self):
        links = links_of(
            [end_word(5), end_word(140), roi(5, 0, (1, 1, 1, 1)), end_word(5)],
            [end_word(5), end_word(140), end_word(5)],
            [end_word(5), end_word(140), end_word(5)],
            [end_word(5), end_word(140), end_word(5)])
        outcome = model.run_events(links)
        self.assertEqual(outcome.counters["TAG_BEHIND"], 0)
        self.assertEqual(outcome.counters["EVENTS"], 3)
        self.assertEqual(outcome.words, [0x0508000000000000, 0x8C08000000000000,
                                         model.rectangle_word(5, 0, (1, 1, 1, 1)),
                                         model.end_of_event_word(5, 1)])

    def test_wrap(self):
        links = links_of(
            [roi(255, 0, (1, 1, 1, 1)), roi(0, 0, (2, 2, 2, 2)), end_word(0)],
            [end_word(255), roi(0, 0, (2, 2, 2, 2)), roi(255, 1, (1, 1, 1, 1)), end_word(0)],
            [end_word(255), end_word(0)],
            [end_word(255), end_word(0)])
        outcome = model.run_events(links)
        self.assertEqual(outcome.counters["EVENTS"], 2)
        self.assertEqual(outcome.counters["TAG_AHEAD"], 1)
        self.assertEqual(outcome.counters["TAG_BEHIND"], 1)
        self.assertEqual([model.decode_output(word)["tag"] for word in outcome.words],
                         [255, 255, 0, 0])

    def test_clip_drop_tag_not_examined(self):
        links = links_of(
            [end_word(5), roi(5, 0, (9, 8, 0, 0)), roi(200, 0, (0, 0, 300, 400)), end_word(6)],
            [end_word(5), end_word(6)], [end_word(5), end_word(6)], [end_word(5), end_word(6)])
        outcome = model.run_events(links)
        self.assertEqual(outcome.counters["CLIP_DROPS"], 2)
        self.assertEqual(outcome.counters["TAG_BEHIND"], 0)
        self.assertEqual(outcome.counters["EVENTS"], 2)

    def test_end_word_bounds_ignored(self):
        links = links_of(*[[end_word(3, module=9, bounds=(9, 1, 300, -5), reserved=5)]] * 4)
        outcome = model.run_events(links)
        self.assertEqual(outcome.words, [0x0308000000000000])
        self.assertEqual(outcome.counters["CLIP_DROPS"], 0)

    def test_overflow(self):
        rois = [roi(8, 6, (row, row, 0, 0)) for row in range(20)]
        links = links_of(rois + [end_word(8)], [end_word(8)], [end_word(8)], [end_word(8)])
        outcome = model.run_events(links)
        self.assertEqual(outcome.words, [model.full_readout_word(8, 6),
                                         model.end_of_event_word(8, 1)])
        self.assertEqual(outcome.words[0], 0x086400bfc03fc000)
        self.assertEqual(outcome.counters["ROIS"], 16)
        self.assertEqual(outcome.counters["OVERFLOW_DROPS"], 4)
        self.assertEqual(outcome.log, [0x10860008])

    def test_sixteen_fit(self):
        rois = [roi(8, 6, (row, row, 0, 0)) for row in range(16)]
        links = links_of(rois + [end_word(8)], [end_word(8)], [end_word(8)], [end_word(8)])
        outcome = model.run_events(links)
        self.assertEqual(outcome.words, [model.rectangle_word(8, 6, (0, 15, 0, 0)),
                                         model.end_of_event_word(8, 1)])
        self.assertEqual(outcome.counters["OVERFLOW_DROPS"], 0)


if __name__ == "__main__":
    unittest.main()
