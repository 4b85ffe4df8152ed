import collections

ROWS = 768
COLUMNS = 256
MODULES = 16
LINKS = 4
SLOTS = 16

KIND_RECTANGLE = 0
KIND_FULL = 1
KIND_END = 2

LOG_FULL = 1
LOG_AHEAD = 2
LOG_BEHIND = 3

COUNTER_NAMES = ("EVENTS", "ROIS", "CLIP_DROPS", "OVERFLOW_DROPS", "TAG_AHEAD", "TAG_BEHIND")

InputWord = collections.namedtuple(
    "InputWord", "tag module end row_start row_end column_start column_end")
Outcome = collections.namedtuple("Outcome", "words counters log openings")


class EventNeverCloses(Exception):
    pass


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


# input word

def input_word(tag, module, row_start, row_end, column_start, column_end, end=False, reserved=0):
    return ((tag & 0xFF) << 56
            | (module & 0xF) << 52
            | int(end) << 51
            | (reserved & 0x7) << 48
            | (row_start & 0xFFF) << 36
            | (row_end & 0xFFF) << 24
            | (column_start & 0xFFF) << 12
            | (column_end & 0xFFF))


def end_word(tag, module=0, bounds=(0, 0, 0, 0), reserved=0):
    return input_word(tag, module, *bounds, end=True, reserved=reserved)


def decode_input(word):
    return InputWord(
        tag=(word >> 56) & 0xFF,
        module=(word >> 52) & 0xF,
        end=bool((word >> 51) & 1),
        row_start=signed12(word >> 36),
        row_end=signed12(word >> 24),
        column_start=signed12(word >> 12),
        column_end=signed12(word))


# clipper

def clip(word):
    """Clamped (row start, row end, column start, column end), or None when dropped."""
    fields = decode_input(word)
    row_start, row_end = fields.row_start, fields.row_end
    column_start, column_end = fields.column_start, fields.column_end

    if row_start > ROWS - 1 or row_end < 0 or row_start > row_end:
        return None
    if column_start > COLUMNS - 1 or column_end < 0 or column_start > column_end:
        return None

    return (max(row_start, 0), min(row_end, ROWS - 1),
            max(column_start, 0), min(column_end, COLUMNS - 1))


# output word

def rectangle_word(tag, module, rectangle, kind=KIND_RECTANGLE):
    row_start, row_end, column_start, column_end = rectangle
    return ((tag & 0xFF) << 56
            | (module & 0xF) << 52
            | kind << 50
            | row_start << 40
            | row_end << 30
            | column_start << 22
            | column_end << 14)


def full_readout_word(tag, module):
    return rectangle_word(tag, module, (0, ROWS - 1, 0, COLUMNS - 1), KIND_FULL)


def end_of_event_word(tag, count):
    return (tag & 0xFF) << 56 | KIND_END << 50 | (count & (1 << 36) - 1) << 14


def decode_output(word):
    kind = (word >> 50) & 0x3
    fields = {"tag": (word >> 56) & 0xFF, "module": (word >> 52) & 0xF, "kind": kind}
    if kind == KIND_END:
        fields["count"] = (word >> 14) & ((1 << 36) - 1)
    else:
        fields["rectangle"] = ((word >> 40) & 0x3FF, (word >> 30) & 0x3FF,
                               (word >> 22) & 0xFF, (word >> 14) & 0xFF)
    return fields


# canonical rectangle set

def row_masks(rois):
    masks = [0] * ROWS
    for row_start, row_end, column_start, column_end in rois:
        bits = (1 << (column_end + 1)) - (1 << column_start)
        for row in range(row_start, row_end + 1):
            masks[row] |= bits
    return masks


def maximal_runs(mask):
    runs = []
    while mask:
        low = (mask & -mask).bit_length() - 1
        shifted = mask >> low
        width = (shifted ^ (shifted + 1)).bit_length() - 1
        runs.append((low, low + width - 1))
        mask &= ~(((1 << width) - 1) << low)
    return runs


def canonical_rectangles(rois):
    """Rectangles (row start, row end, column start, column end) in output order."""
    masks = row_masks(rois) + [0]
    rectangles = []
    open_runs = {}
    previous_mask = 0

    for row, mask in enumerate(masks):
        if mask == previous_mask:
            continue
        current = set(maximal_runs(mask))

        # close runs that are not maximal in this row
        for run in [run for run in open_runs if run not in current]:
            rectangles.append((open_runs.pop(run), row - 1) + run)

        for run in current:
            open_runs.setdefault(run, row)
        previous_mask = mask

    return sorted(rectangles, key=output_key)


def output_key(rectangle):
    return (rectangle[1], rectangle[0], rectangle[2])


# event level

def distance(tag, reference):
    return (tag - reference) % 256


def log_entry(kind, tag, link, open_tag, module=0):
    return (kind << 28 | (tag & 0xFF) << 20 | (module & 0xF) << 16
            | (link & 0xF) << 12 | (open_tag & 0xFF))


def event_words(tag, modules, full):
    words = []
    for module in range(MODULES):
        if full[module]:
            words.append(full_readout_word(tag, module))
        elif modules[module]:
            for rectangle in cached_rectangles(tuple(sorted(modules[module]))):
                words.append(rectangle_word(tag, module, rectangle))
    words.append(end_of_event_word(tag, len(words)))
    return words


_rectangle_cache = {}


def cached_rectangles(rois):
    if rois not in _rectangle_cache:
        _rectangle_cache[rois] = canonical_rectangles(rois)
    return _rectangle_cache[rois]


def run_events(links, timing=None):
    """Output words, counters, log entries and openings of a core fed with links.

    Every link is enabled, no timeout fires and merged_ready is high, so the output
    is fixed by the order in which the bucket writer examines words. With timing left
    at None the writer takes one word at a time in round-robin order and every link
    always has its next word at its head. A random.Random passed as timing instead
    weights the links at random and decides, when an event opens, which heads have
    already arrived. A link that has ended its part is not read until the event
    closes. Each opening is listed with the tag of every link's first word that
    could open an event, clip drops passed over.

    Some outcomes depend on arrival timing. gen_cases.py keeps every one of them out
    of the output words and counters of its cases, and replays each case with random
    timings to confirm it:

    An event takes the oldest tag among the heads present when it opens, so heads
    with different tags at an opening give different events. The generator requires
    every listed tag of an opening to equal the event's tag.

    A word whose tag lies strictly between the last closed tag and the next event's
    tag is ahead if examined before the opening and behind after it. Generated tags
    advance by one, so no word carries a skipped tag.

    A link that never ends its part leaves the event to the timeout. Every link of a
    generated case ends every event, with its own end-of-event word or an ahead word
    that carries the next event's tag.

    Which ROI of a full module is the 17th depends on the interleaving of links. The
    output and counters do not, but the link in the log entry does, so the ROIs of an
    overflowing module come from one link.

    A word whose tag is equal to or behind the last closed tag opens an event of its
    own if it is examined while no event is open, and is dropped as behind once the
    next event has opened. The generator sends such words only inside a link's part
    of an open event.
    The log order between links is free.

    Link disables and enables, the timeout and the engine enables are left to the
    testbench, because their effect depends on when they reach the core. A link that
    the timeout cuts off from an event owes its late words of that event and of every
    event that closes while it stays cut off, whatever the jumps and restarts of the
    tags between them, and the core drops its words with an owed tag whether an event
    is open or not. With no timeout no link owes an event, so no
    word is dropped while no event is open and every word with the open tag is
    current.
    """
    positions = [0] * LINKS
    ended = [False] * LINKS
    ahead_counted = [False] * LINKS
    arrived = [False] * LINKS
    event_open = False
    open_tag = None
    last_closed = None
    counters = dict.fromkeys(COUNTER_NAMES, 0)
    words = []
    log = []
    openings = []
    modules = full = None
    pointer = 0
    if timing is not None:
        weights = [timing.choice([0.1, 1, 1, 10]) for link in range(LINKS)]
        presence = timing.choice([0.0, 0.3, 0.7, 1.0])

    def head(link):
        return links[link][positions[link]] if positions[link] < len(links[link]) else None

    def advance(link):
        positions[link] += 1
        ahead_counted[link] = False
        arrived[link] = False

    def candidate_tag(word):
        if word is None:
            return None
        fields = decode_input(word)
        if not fields.end and clip(word) is None:
            return None
        return fields.tag

    def first_candidate(link):
        for word in links[link][positions[link]:]:
            if candidate_tag(word) is not None:
                return candidate_tag(word)
        return None

    while True:
        eligible = [link for link in range(LINKS)
                    if head(link) is not None and not (event_open and ended[link])]
        if not eligible:
            if event_open:
                raise EventNeverCloses("event %d: links %s never end their part" % (
                    open_tag, [link for link in range(LINKS) if not ended[link]]))
            break

        # choose the link whose word is taken
        if timing is None:
            link = min(eligible, key=lambda candidate: (candidate - pointer) % LINKS)
            pointer = (link + 1) % LINKS
        else:
            link = timing.choices(eligible, [weights[candidate] for candidate in eligible])[0]
        arrived[link] = True
        word = head(link)
        fields = decode_input(word)
        bounds = None if fields.end else clip(word)

        if not fields.end and bounds is None:
            counters["CLIP_DROPS"] += 1
            advance(link)
            continue

        # open an event
        if not event_open:
            if last_closed is None:
                open_tag = fields.tag
            else:
                present = [other for other in range(LINKS)
                           if other == link or arrived[other] or timing is None
                           or timing.random() < presence]
                tags = [candidate_tag(head(other)) for other in present]
                tags = [tag for tag in tags if tag is not None]
                open_tag = min(tags, key=lambda tag: distance(tag, last_closed))
                for other in present:
                    arrived[other] = head(other) is not None
            openings.append((open_tag, [first_candidate(other) for other in range(LINKS)]))
            event_open = True
            ended = [False] * LINKS
            modules = [[] for module in range(MODULES)]
            full = [False] * MODULES

        # tag check against the open event
        offset = distance(fields.tag, open_tag)
        if offset == 0 and fields.end:
            ended[link] = True
            advance(link)
        elif offset == 0:
            module = fields.module
            if len(modules[module]) < SLOTS:
                modules[module].append(bounds)
                counters["ROIS"] += 1
            else:
                if not full[module]:
                    log.append(log_entry(LOG_FULL, fields.tag, link, open_tag, module))
                full[module] = True
                counters["OVERFLOW_DROPS"] += 1
            advance(link)
        elif offset <= 127:
            ended[link] = True
            if not ahead_counted[link]:
                counters["TAG_AHEAD"] += 1
                log.append(log_entry(LOG_AHEAD, fields.tag, link, open_tag))
                ahead_counted[link] = True
        else:
            counters["TAG_BEHIND"] += 1
            log.append(log_entry(LOG_BEHIND, fields.tag, link, open_tag))
            advance(link)

        # close the event
        if all(ended):
            words.extend(event_words(open_tag, modules, full))
            counters["EVENTS"] += 1
            last_closed = open_tag
            event_open = False

    counters = {name: value & 0xFFFFFFFF for name, value in counters.items()}
    return Outcome(words, counters, log, openings)
