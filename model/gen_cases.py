#!/usr/bin/env python3
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rmu_model as model
from rmu_model import end_word, input_word

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
COMMAND = "python3 model/gen_cases.py"
TIMINGS = 32


class Streams:

    def __init__(self):
        self.links = [[] for link in range(model.LINKS)]

    def roi(self, link, tag, module, bounds, reserved=0):
        self.links[link].append(input_word(tag, module, *bounds, reserved=reserved))

    def end(self, link, tag, **options):
        self.links[link].append(end_word(tag, **options))

    def event(self, tag, rois, ending=range(model.LINKS)):
        for link, module, bounds in rois:
            self.roi(link, tag, module, bounds)
        for link in ending:
            self.end(link, tag)


def ordinary_roi(generator, largest=100):
    height = generator.randint(1, largest)
    width = generator.randint(1, largest)
    row_start = generator.randint(0, model.ROWS - height)
    column_start = generator.randint(0, model.COLUMNS - width)
    return (row_start, row_start + height - 1, column_start, column_start + width - 1)


def spread(generator, module_rois):
    rois = [(generator.randrange(model.LINKS), module, bounds) for module, bounds in module_rois]
    generator.shuffle(rois)
    return rois


# clip

CLIP_BOUNDS = [
    (767, 767, 10, 20), (768, 800, 10, 20),
    (-5, 0, 10, 20), (-5, -1, 10, 20),
    (10, 20, 255, 300), (10, 20, 256, 300),
    (10, 20, -9, 0), (10, 20, -9, -1),
    (100, 100, 10, 20), (101, 100, 10, 20),
    (10, 20, 50, 50), (10, 20, 51, 50),
    (-2048, 40, 1, 2), (-1, 40, 3, 4), (0, 40, 5, 6),
    (700, 767, 7, 8), (700, 768, 9, 10), (700, 2047, 11, 12),
    (50, 60, 200, 255), (50, 60, 201, 256), (50, 60, 202, 2047),
    (50, 60, -2048, 13), (50, 60, -1, 14), (50, 60, 0, 15),
    (-2048, 2047, -2048, 2047),
    (500, 400, 10, 20), (800, -3, 10, 20), (20, 30, 200, 100), (-1, -2, 10, 20),
    (2047, -2048, 2047, -2048),
    (-100, 50, 10, 20), (-100, -50, 10, 20), (700, 900, 10, 20), (800, 900, 10, 20),
    (10, 20, -100, 50), (10, 20, -100, -50), (10, 20, 200, 400), (10, 20, 300, 400),
    (-2048, -2048, 0, 0), (2047, 2047, 0, 0), (0, 0, -2048, -2048), (0, 0, 2047, 2047),
]


def clip_case():
    streams = Streams()
    tag = 1
    for first in range(0, len(CLIP_BOUNDS), model.MODULES):
        for index, bounds in enumerate(CLIP_BOUNDS[first:first + model.MODULES]):
            streams.roi(index % model.LINKS, tag, index, bounds)
        streams.event(tag, [])
        tag += 1

    # reserved bits and the bounds of end-of-event words are ignored
    streams.roi(2, tag, 4, (30, 40, 30, 40), reserved=7)
    streams.end(0, tag, module=9, bounds=(9, 1, 300, -5), reserved=5)
    streams.end(1, tag, module=15, bounds=(-2048, 2047, 2047, -2048))
    streams.event(tag, [], ending=(2, 3))
    tag += 1

    # every ROI dropped, so only the end-of-event word
    dropped = [bounds for bounds in CLIP_BOUNDS if model.clip(input_word(0, 0, *bounds)) is None]
    streams.event(tag, [(index % model.LINKS, index % model.MODULES, bounds)
                        for index, bounds in enumerate(dropped)])
    return streams.links


# overflow

def overflow_case():
    generator = random.Random(21)
    streams = Streams()

    def rois(count):
        return [ordinary_roi(generator) for index in range(count)]

    # one module alone with 16, 17 and 40
    streams.event(10, spread(generator, [(3, bounds) for bounds in rois(16)]))
    streams.event(11, [(1, 5, bounds) for bounds in rois(17)])
    streams.event(12, [(2, 9, bounds) for bounds in rois(40)])

    # the same inside a dense event
    dense = [(module, bounds) for module in [0] + list(range(3, 16)) for bounds in rois(16)]
    dense = spread(generator, dense)
    dense += [(0, 1, bounds) for bounds in rois(17)]
    dense += [(3, 2, bounds) for bounds in rois(40)]
    generator.shuffle(dense)
    streams.event(13, dense)

    # clip drops and stale words do not fill a module
    for index, bounds in enumerate(rois(16)):
        streams.roi(0, 14, 7, bounds)
        if index % 5 == 2:
            streams.roi(0, 14, 7, (10, 20, 30, 29))
    for index, bounds in enumerate(rois(16)):
        streams.roi(1, 14, 8, bounds)
        if index in (3, 9):
            streams.roi(1, 13, 8, bounds)
    streams.event(14, [])
    return streams.links


# tags

def tags_case():
    generator = random.Random(31)
    streams = Streams()

    def rois(link, tag, count):
        for index in range(count):
            streams.roi(link, tag, generator.randrange(model.MODULES), ordinary_roi(generator))

    # link 3 sends only end-of-event words
    for link in range(3):
        rois(link, 252, 3)
    streams.event(252, [])

    # link 0 ends 253 early with its first word of 254, link 1 sends stale words
    rois(0, 253, 2)
    rois(0, 254, 1)
    rois(1, 253, 1)
    streams.roi(1, 252, 4, (0, 9, 0, 9))
    rois(1, 253, 1)
    streams.roi(1, 125, 4, (0, 9, 0, 9))
    streams.roi(1, 154, 4, (0, 9, 0, 9))
    rois(2, 253, 2)
    streams.event(253, [], ending=(1, 2, 3))

    # link 1 ends 254 with the end-of-event word of 255
    rois(0, 254, 1)
    rois(1, 254, 2)
    streams.end(1, 255)
    rois(2, 254, 2)
    streams.event(254, [], ending=(0, 2, 3))

    # link 0 ends 255 early with a word of 0
    rois(0, 255, 2)
    rois(0, 0, 1)
    rois(2, 255, 1)
    streams.roi(2, 254, 5, (0, 9, 0, 9))
    rois(2, 255, 1)
    streams.event(255, [], ending=(2, 3))

    rois(0, 0, 1)
    rois(1, 0, 3)
    streams.event(0, [])

    # an empty event, then stale words of it inside the next
    streams.event(1, [])
    rois(2, 2, 1)
    streams.roi(2, 1, 6, (0, 9, 0, 9))
    rois(0, 2, 1)
    streams.end(0, 1)
    streams.event(2, [])

    # stale words of the last two events inside the last
    for link in range(3):
        rois(link, 3, 2)
    streams.roi(2, 2, 6, (0, 9, 0, 9))
    streams.roi(0, 1, 6, (0, 9, 0, 9))
    streams.end(1, 2)
    streams.event(3, [])
    return streams.links


# geometry

def crossing(row_bands=False):
    strips = [(0, 767, 32 * index + 3, 32 * index + 12) for index in range(8)]
    bands = [(96 * index + 40, 96 * index + 50, 1, 254) for index in range(8)]
    if row_bands:
        strips = [(32 * index + 3, 32 * index + 12, 0, 255) for index in range(8)]
        bands = [(1, 766, 32 * index + 10, 32 * index + 20) for index in range(8)]
    return strips + bands


GEOMETRY = {
    "nested": [(100, 300, 50, 200), (150, 250, 80, 120), (100, 150, 50, 100), (290, 300, 190, 200)],
    "touching at one column": [(10, 50, 10, 20), (10, 50, 21, 30), (60, 90, 10, 20),
                               (60, 90, 20, 30), (100, 150, 10, 20), (120, 170, 21, 30)],
    "one column apart": [(10, 50, 10, 20), (10, 50, 22, 30), (100, 150, 10, 20),
                         (120, 170, 22, 30)],
    "duplicates": [(200, 300, 100, 150)] * 4 + [(5, 5, 5, 5)] * 2,
    "single rows and columns": [(5, 5, 0, 255), (0, 767, 7, 7), (767, 767, 255, 255),
                                (0, 0, 0, 0), (400, 400, 100, 100)],
    "full module": [(0, 767, 0, 255), (100, 200, 3, 4), (0, 767, 0, 255)],
    "staircase": [(0, 9, 0, 9), (5, 14, 5, 14), (10, 19, 10, 19), (15, 24, 15, 24)],
    "run kept by other rois": [(0, 10, 0, 15), (5, 20, 0, 7), (5, 20, 8, 15), (21, 30, 0, 15)],
    "touching rows": [(0, 10, 0, 9), (11, 20, 0, 9), (0, 10, 30, 39), (12, 20, 30, 39)],
    "ring": [(0, 9, 0, 9), (10, 19, 0, 2), (10, 19, 7, 9), (20, 29, 0, 9)],
    "comb of columns": [(0, 767, 2 * index, 2 * index) for index in range(16)],
    "rows": [(2 * index, 2 * index, 0, 255) for index in range(8)]
            + [(100 + index, 100 + index, 0, 255) for index in range(8)],
}


def geometry_case():
    generator = random.Random(41)
    streams = Streams()

    patterns = [(module, bounds) for module, rois in enumerate(GEOMETRY.values()) for bounds in rois]
    streams.event(40, spread(generator, patterns))
    streams.event(41, spread(generator, [(6, bounds) for bounds in crossing()]))
    streams.event(42, spread(generator, [(7, bounds) for bounds in crossing(row_bands=True)]))
    return streams.links


# longest module

# Seven strips over every row, three of them across a block boundary, and nine bands over columns 1 to
# 254 that cross them one after another. Each band add merges seven runs, and each band remove updates
# four tree words, searches the two blocks that the band alone covered, and walks 14 coverage changes.
BOUND_STRIPS = [(19, 28), (60, 70), (92, 101), (124, 134), (156, 165), (188, 198), (220, 229)]
BOUND_BANDS = [(80 * index + 20, 80 * index + 30) for index in range(9)]


def bound_case():
    generator = random.Random(71)
    streams = Streams()
    rois = [(0, model.ROWS - 1) + columns for columns in BOUND_STRIPS]
    rois += [rows + (1, model.COLUMNS - 2) for rows in BOUND_BANDS]
    streams.event(44, spread(generator, [(9, bounds) for bounds in rois]))
    return streams.links


# random

def random_case():
    generator = random.Random(51)
    streams = Streams()

    def extent(size):
        width = generator.choice([generator.randint(1, 4), generator.randint(1, 100),
                                  generator.randint(1, size)])
        start = generator.randint(-40, size + 10 - width)
        if generator.random() < 0.04:
            return start + width, start
        return start, start + width - 1

    for tag in range(100, 106):
        rois = []
        for module in range(model.MODULES):
            for index in range(generator.choice([0, 0, 1, 2, 3, 5, 8, 16])):
                rois.append((generator.randrange(model.LINKS), module,
                             extent(model.ROWS) + extent(model.COLUMNS)))
        if tag == 103:
            module = generator.randrange(model.MODULES)
            rois = [roi for roi in rois if roi[1] != module]
            rois += [(1, module, extent(model.ROWS) + extent(model.COLUMNS)) for index in range(19)]
        generator.shuffle(rois)
        streams.event(tag, rois)
    return streams.links


# workload

def workload_case():
    generator = random.Random(61)
    streams = Streams()
    for tag in range(32, 42):
        rois = [(module, ordinary_roi(generator))
                for module in range(model.MODULES) for index in range(model.SLOTS)]
        generator.shuffle(rois)
        streams.event(tag, [(index // 64, module, bounds)
                            for index, (module, bounds) in enumerate(rois)])
    return streams.links


CASE_LIST = [
    ("clip", clip_case, "clipper drop rules at each edge and one past it, and every clamp"),
    ("overflow", overflow_case, "modules of 16, 17 and 40 ROIs alone and inside a dense event"),
    ("tags", tags_case, "tags ahead and behind, wrap to 0, empty events, stale words inside an event"),
    ("geometry", geometry_case, "nested, touching, duplicate, single-line, full and crossing ROIs"),
    ("bound", bound_case, "the longest module found for the engine cycle bound, alone in its event"),
    ("random", random_case, "six events of random ROIs with clamps and clip drops"),
    ("workload", workload_case, "ten dense events of 16 modules of 16 ROIs, 64 ROIs a link"),
]


def comparable_log(log):
    return collections.Counter(log)


def check_timing(name, links, outcome):
    for open_tag, tags in outcome.openings:
        if any(tag is not None and tag != open_tag for tag in tags):
            raise SystemExit("case %s opens %d with heads %s" % (name, open_tag, tags))

    for seed in range(TIMINGS):
        try:
            other = model.run_events(links, random.Random(seed))
        except model.EventNeverCloses as error:
            raise SystemExit("case %s depends on timing (seed %d): %s" % (name, seed, error))
        if (other.words, other.counters) != (outcome.words, outcome.counters) \
                or comparable_log(other.log) != comparable_log(outcome.log):
            raise SystemExit("case %s depends on timing (seed %d)" % (name, seed))


def write_hex(path, values, digits=16):
    with open(path, "w") as stream:
        for value in values:
            stream.write("%0*x\n" % (digits, value))


def write_case(name, links):
    outcome = model.run_events(links)
    check_timing(name, links, outcome)

    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    for link, words in enumerate(links):
        write_hex(os.path.join(folder, "link%d.hex" % link), [len(words)] + words)
    write_hex(os.path.join(folder, "expect.hex"), [len(outcome.words)] + outcome.words)
    write_hex(os.path.join(folder, "counters.hex"),
              [outcome.counters[counter] for counter in model.COUNTER_NAMES], digits=8)
    return outcome


def main():
    lines = ["# written by %s" % COMMAND]
    for name, build, description in CASE_LIST:
        links = build()
        outcome = write_case(name, links)
        lines.append("%s %s" % (name, description))
        print("%-9s links %s, expect %d, %s" % (
            name, "/".join(str(len(words)) for words in links), len(outcome.words),
            " ".join("%s=%d" % item for item in outcome.counters.items())))

    with open(os.path.join(CASES, "index.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
