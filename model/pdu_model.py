from collections import deque
from dataclasses import dataclass, field

SIZE = 24
POSITIONS = SIZE * SIZE
FRAME_BEATS = 9
WINDOW_SIZE = 13
TAG_COUNT = 16
SLOT_COUNT = 5
SLOT_WORDS = 92
DATA_ROWS = 23
BIN_COUNT = 8
BIN_BYTES = 2048
QUEUE_ROUNDS = 64
CONTROL_DEFAULT = 0x0003
REGISTER_ID = 0x50D1

KIND_EVENT = 0
KIND_LOCAL = 1
KIND_RETURNED = 2
KIND_ROUND_END = 3

RULE_SPACE = 1
RULE_TIME = 2
RULE_HOOK = 4


# site grid

def position(x, y):
    return SIZE * y + x


def basis(x, y):
    return (x + y) & 1


def is_present(x, y):
    if not (0 <= x < SIZE and 0 <= y < SIZE):
        return False
    if 1 <= x <= 22 and 1 <= y <= 22:
        return True
    if y in (0, 23):
        return 1 <= x <= 22 and basis(x, y) == 1
    if x in (0, 23):
        return 1 <= y <= 22 and basis(x, y) == 0
    return False


PRESENT_SITES = tuple((x, y) for y in range(SIZE) for x in range(SIZE) if is_present(x, y))
PRESENT_MASK = sum(1 << position(x, y) for x, y in PRESENT_SITES)


def diagonal_neighbours(x, y):
    return [(x + dx, y + dy) for dy in (-1, 1) for dx in (-1, 1)
            if 0 <= x + dx < SIZE and 0 <= y + dy < SIZE]


def neighbourhood(site):
    return [site] + diagonal_neighbours(*site)


def raster_key(site):
    return (site[1], site[0])


def data_qubit(a, b):
    return (min(a[0], b[0]), min(a[1], b[1]))


# frames and beats

def frame_from_sites(sites):
    frame = 0
    for x, y in sites:
        frame ^= 1 << position(x, y)
    return frame


def frame_sites(frame):
    sites = []
    while frame:
        low = frame & -frame
        p = low.bit_length() - 1
        sites.append((p % SIZE, p // SIZE))
        frame ^= low
    return sites


def frame_beats(frame):
    return [(frame >> (64 * k)) & ((1 << 64) - 1) for k in range(FRAME_BEATS)]


def beats_frame(beats):
    frame = 0
    for k, beat in enumerate(beats):
        frame |= (beat & ((1 << 64) - 1)) << (64 * k)
    return frame


# quadrants and windows

def quadrant_south(quadrant):
    return (quadrant >> 1) & 1


def quadrant_east(quadrant):
    return quadrant & 1


def window_origin(quadrant):
    return (11 * quadrant_east(quadrant), 11 * quadrant_south(quadrant))


def in_window(quadrant, x, y):
    x0, y0 = window_origin(quadrant)
    return x0 <= x < x0 + WINDOW_SIZE and y0 <= y < y0 + WINDOW_SIZE


def is_owned(quadrant, x, y):
    east = quadrant_east(quadrant)
    south = quadrant_south(quadrant)
    return 12 * east <= x < 12 * east + 12 and 12 * south <= y < 12 * south + 12


def owner(x, y):
    return 2 * int(y >= 12) + int(x >= 12)


def quad_rows(frame, quadrant):
    x0, y0 = window_origin(quadrant)
    rows = []
    for r in range(WINDOW_SIZE):
        value = 0
        for c in range(WINDOW_SIZE):
            if (frame >> position(x0 + c, y0 + r)) & 1:
                value |= 1 << c
        rows.append(value)
    return rows


def rows_sites(rows, quadrant):
    x0, y0 = window_origin(quadrant)
    sites = set()
    for r, value in enumerate(rows):
        for c in range(WINDOW_SIZE):
            if (value >> c) & 1:
                sites.add((x0 + c, y0 + r))
    return sites


# records

def event_record(tag, x, y):
    return ((tag & 15) << 28) | (basis(x, y) << 25) | ((y & 31) << 20) | ((x & 31) << 15)


def decode_event_record(record):
    return {
        "tag": (record >> 28) & 15,
        "kind": (record >> 26) & 3,
        "basis": (record >> 25) & 1,
        "y": (record >> 20) & 31,
        "x": (record >> 15) & 31,
        "low": record & 0x7FFF,
    }


def correction_record(tag, kind, basis_bit, row, half, mask):
    return (((tag & 15) << 28) | ((kind & 3) << 26) | ((basis_bit & 1) << 25)
            | ((row & 31) << 20) | ((half & 1) << 19) | (mask & 0xFFF))


def decode_correction_record(record):
    return {
        "tag": (record >> 28) & 15,
        "kind": (record >> 26) & 3,
        "basis": (record >> 25) & 1,
        "row": (record >> 20) & 31,
        "half": (record >> 19) & 1,
        "zero": (record >> 12) & 0x7F,
        "mask": record & 0xFFF,
    }


def round_end_record(tag):
    return ((tag & 15) << 28) | (KIND_ROUND_END << 26)


def describe_record(record):
    kind = (record >> 26) & 3
    if kind == KIND_EVENT:
        fields = decode_event_record(record)
        return "evt tag %d basis %d (x %d, y %d)" % (fields["tag"], fields["basis"], fields["x"], fields["y"])
    if kind == KIND_ROUND_END:
        return "end tag %d" % ((record >> 28) & 15)
    fields = decode_correction_record(record)
    return "cor tag %d kind %d basis %d row %d half %d mask %03x" % (
        fields["tag"], fields["kind"], fields["basis"], fields["row"], fields["half"], fields["mask"])


# bins and east beats

def bin_of(x, y):
    return 4 * int(y >= 12) + x // 6


def bin_byte(x, y):
    return (y % 12) * 6 + (x % 6)


def bin_site(bin_index, byte):
    south = bin_index >> 2
    column = bin_index & 3
    return (6 * column + byte % 6, 12 * south + byte // 6)


def job_beat(tag, escalated, last, bin_index, event_bytes, generation):
    assert len(event_bytes) <= 4
    data = 0
    for i, byte in enumerate(event_bytes):
        data |= (byte & 0x7F) << (8 * i)
    return (((tag & 15) << 44) | (int(escalated) << 43) | (int(last) << 42)
            | ((bin_index & 7) << 39) | (len(event_bytes) << 36) | ((generation & 15) << 32) | data)


def decode_job_beat(beat):
    count = (beat >> 36) & 7
    return {
        "tag": (beat >> 44) & 15,
        "escalated": (beat >> 43) & 1,
        "last": (beat >> 42) & 1,
        "bin": (beat >> 39) & 7,
        "count": count,
        "generation": (beat >> 32) & 15,
        "bytes": [(beat >> (8 * i)) & 0xFF for i in range(count)],
        "unused": (beat & 0xFFFFFFFF) >> (8 * count) if count < 4 else 0,
    }


def return_beat(tag, escalated, bin_index, done, record, generation):
    present = record is not None
    return (((tag & 15) << 44) | (int(escalated) << 43) | ((bin_index & 7) << 40)
            | (int(done) << 39) | (int(present) << 38) | ((generation & 15) << 34)
            | ((record or 0) & 0xFFFFFFFF))


def decode_return_beat(beat):
    return {
        "tag": (beat >> 44) & 15,
        "escalated": (beat >> 43) & 1,
        "bin": (beat >> 40) & 7,
        "done": (beat >> 39) & 1,
        "present": (beat >> 38) & 1,
        "generation": (beat >> 34) & 15,
        "record": beat & 0xFFFFFFFF,
    }


def reorder_word_index(basis_bit, row, half):
    return basis_bit * 46 + row * 2 + half


def descriptor_word(tag, crossing, bin_index, start, count):
    return ((tag & 15) << 28) | (int(crossing) << 27) | ((bin_index & 7) << 24) | ((start & 0x7FF) << 13) | ((count & 0x7F) << 6)


# partition

def is_isolated(rounds, region, allowed):
    for index, events in enumerate(rounds):
        for site in region:
            if site in events and (index, site) not in allowed:
                return False
    return True


def decide_round(quadrant, rounds, live, rule_enable):
    # rounds[0] is the retired round t - 1, rounds[1] the decided round t, rounds[-1] the incoming round
    t_events = rounds[1]
    candidates = sorted((s for s in live if s in t_events and is_owned(quadrant, *s)), key=raster_key)
    cancelled = set()
    space_pairs = []
    time_sites = []

    for a in candidates:
        if a in cancelled:
            continue

        if rule_enable & RULE_SPACE:
            for b in diagonal_neighbours(*a):
                if b in cancelled or b not in t_events or b not in live or not is_owned(quadrant, *b):
                    continue
                region = set(neighbourhood(a)) | set(neighbourhood(b))
                if is_isolated(rounds, region, {(1, a), (1, b)}):
                    space_pairs.append(tuple(sorted((a, b), key=raster_key)))
                    cancelled.update((a, b))
                    break
            if a in cancelled:
                continue

        if rule_enable & RULE_TIME and a in rounds[2]:
            if is_isolated(rounds, neighbourhood(a), {(1, a), (2, a)}):
                time_sites.append(a)
                cancelled.add(a)

    residual = [s for s in candidates if s not in cancelled]
    return residual, space_pairs, time_sites


def local_corrections(quadrant, tag, space_pairs):
    half = quadrant_east(quadrant)
    masks = {}
    for a, b in space_pairs:
        column, row = data_qubit(a, b)
        key = (row, basis(*a))
        masks[key] = masks.get(key, 0) ^ (1 << (column - 12 * half))
    return [correction_record(tag, KIND_LOCAL, key[1], key[0], half, masks[key])
            for key in sorted(masks) if masks[key]]


@dataclass
class QuadRound:
    quadrant: int
    tag: int
    events: list
    corrections: list
    space_pairs: list = field(default_factory=list)
    time_sites: list = field(default_factory=list)

    def event_beats(self):
        if not self.events:
            return [(0, 0, 1)]
        beats = []
        for i in range(0, len(self.events), 2):
            pair = self.events[i:i + 2]
            keep = 3 if len(pair) == 2 else 1
            data = pair[0] | ((pair[1] << 32) if len(pair) == 2 else 0)
            beats.append((keep, data, int(i + 2 >= len(self.events))))
        return beats

    def correction_beats(self):
        if not self.corrections:
            return [(0, 0, 1)]
        return [(1, record, int(i == len(self.corrections) - 1)) for i, record in enumerate(self.corrections)]


@dataclass
class WindowRound:
    valid: bool = False
    tag: int = 0
    events: frozenset = frozenset()
    live: set = field(default_factory=set)


class QuadModel:

    def __init__(self, quadrant, width=4):
        if not 2 <= width <= 5:
            raise ValueError("W must be 2 to 5")
        self.quadrant = quadrant
        self.width = width
        self.reset()

    def reset(self):
        self.previous = None
        self.retired = frozenset()
        self.window = [WindowRound() for _ in range(self.width)]

    def push_rows(self, rows, tag, rule_enable=RULE_SPACE | RULE_TIME):
        syndrome = rows_sites(rows, self.quadrant)
        if self.previous is None:
            self.previous = syndrome
            return None
        incoming = frozenset(syndrome ^ self.previous)
        self.previous = syndrome

        oldest = self.window[0]
        decided = None
        if oldest.valid:
            rounds = [self.retired] + [w.events for w in self.window] + [incoming]
            residual, space_pairs, time_sites = decide_round(self.quadrant, rounds, oldest.live, rule_enable)
            for site in time_sites:
                self.window[1].live.discard(site)
            decided = QuadRound(
                quadrant=self.quadrant,
                tag=oldest.tag,
                events=[event_record(oldest.tag, x, y) for x, y in residual],
                corrections=local_corrections(self.quadrant, oldest.tag, space_pairs),
                space_pairs=space_pairs,
                time_sites=time_sites,
            )

        self.retired = oldest.events if oldest.valid else frozenset()
        self.window = self.window[1:] + [WindowRound(True, tag & 15, incoming, set(incoming))]
        return decided

    def push_frame(self, frame, tag, rule_enable=RULE_SPACE | RULE_TIME):
        return self.push_rows(quad_rows(frame, self.quadrant), tag, rule_enable)


def run_quad(quadrant, width, frames, tags=None, rule_enables=None):
    # frames[0] is the reference frame; frames[1 + n] is real round n
    model = QuadModel(quadrant, width)
    decided = []
    for index, frame in enumerate(frames):
        real = index - 1
        tag = 0 if real < 0 else (tags[real] if tags else real & 15)
        enable = RULE_SPACE | RULE_TIME
        if rule_enables is not None and real >= 0:
            enable = rule_enables[real]
        result = model.push_frame(frame, tag, enable)
        if result is not None:
            decided.append(result)
    return decided


# top

@dataclass
class Controls:
    space: bool = True
    time: bool = True
    hook: bool = False
    escalate_all: bool = False

    @classmethod
    def from_register(cls, value):
        return cls(bool(value & 1), bool(value & 2), bool(value & 4), bool(value & 8))

    @property
    def rule_enable(self):
        return int(self.space) | (int(self.time) << 1) | (int(self.hook) << 2)


@dataclass
class Job:
    tag: int
    escalated: bool
    bin: int
    generation: int
    events: list
    beats: list
    round_index: int = 0

    @property
    def key(self):
        return (self.tag, int(self.escalated), 0 if self.escalated else self.bin)

    def sites(self):
        return [bin_site(b, byte) for b, byte in self.events]


def job_beats(tag, escalated, groups, generation):
    beats = []
    for bin_index, event_bytes in groups:
        for i in range(0, len(event_bytes), 4):
            beats.append([tag, escalated, 0, bin_index, event_bytes[i:i + 4], generation])
    if not beats:
        beats.append([tag, escalated, 0, 0, [], generation])
    beats[-1][2] = 1
    return [job_beat(*beat) for beat in beats]


def return_beats(job, records, done_with_record=True):
    beats = []
    for i, record in enumerate(records):
        done = done_with_record and i == len(records) - 1
        beats.append(return_beat(job.tag, job.escalated, job.bin, done, record, job.generation))
    if not records or not done_with_record:
        beats.append(return_beat(job.tag, job.escalated, job.bin, True, None, job.generation))
    return beats


@dataclass
class MergedRound:
    tag: int
    records: list
    crossing: list
    starts: list
    counts: list


@dataclass
class OpenRound:
    tag: int
    words: list
    outstanding: dict
    decided: bool = False


class PduModel:

    def __init__(self, width=4, generation=0, control=CONTROL_DEFAULT):
        if not 2 <= width <= 5:
            raise ValueError("W must be 2 to 5")
        self.width = width
        self.generation = generation & 15
        self.control = control & 0xFFFF
        self.quad_rounds = [[] for _ in range(4)]
        self.merged = []
        self.jobs = []
        self.south = []
        self.stale_returns = []
        self.unmatched_returns = []
        self.bin_memory = [bytearray(BIN_BYTES) for _ in range(BIN_COUNT)]
        self.queue_memory = [0] * 512
        self._reset_core()

    def _reset_core(self):
        self.quads = [QuadModel(q, self.width) for q in range(4)]
        self.dropping = True
        self.beats = []
        self.pending = deque()
        self.reference_sent = False
        self.round_count = 0
        self.bin_pointer = [0] * BIN_COUNT
        self.closed_count = 0
        self.previous_residual = None
        self.slot_rounds = deque()
        self.open_rounds = {}
        self.outstanding = {}
        self.framing_errors = 0
        self.stale_count = 0
        self.unmatched_count = 0
        self.released_count = 0
        self.merged_count = 0
        self.framing_flag = False
        self.stale_flag = False
        self.unmatched_flag = False

    # inputs

    def core_reset(self):
        self._reset_core()
        self.generation = (self.generation + 1) & 15

    def write_control(self, value):
        self.control = value & 0xFFFF

    def ring_reset(self):
        self.control = CONTROL_DEFAULT

    def north_beat(self, data, last):
        if self.dropping:
            if last:
                self.dropping = False
            return
        self.beats.append(data & ((1 << 64) - 1))
        count = len(self.beats)
        if last and count < FRAME_BEATS or count == FRAME_BEATS and not last:
            self.framing_errors += 1
            self.framing_flag = True
            self.beats = []
            self.dropping = True
            return
        if count == FRAME_BEATS:
            frame = beats_frame(self.beats)
            self.beats = []
            if not self.reference_sent:
                self.reference_sent = True
                for quad in self.quads:
                    quad.push_frame(frame, 0)
            else:
                self.pending.append(frame)
                self._pump()

    def north_frame(self, frame):
        beats = frame_beats(frame)
        for k, beat in enumerate(beats):
            self.north_beat(beat, k == FRAME_BEATS - 1)

    def east_return(self, beat):
        fields = decode_return_beat(beat)
        if fields["generation"] != self.generation:
            self.stale_count += 1
            self.stale_flag = True
            self.stale_returns.append(beat)
            return
        key = (fields["tag"], fields["escalated"], 0 if fields["escalated"] else fields["bin"])
        job = self.outstanding.get(key)
        if job is None:
            self.unmatched_count += 1
            self.unmatched_flag = True
            self.unmatched_returns.append(beat)
            return
        entry = self.open_rounds[job.tag]
        if fields["present"]:
            record = decode_correction_record(fields["record"])
            # a row above 22 would reach another word or another round's slot, and column 23 does not exist
            mask = record["mask"] & (0x7FF if record["half"] else 0xFFF)
            if record["row"] < DATA_ROWS:
                word = reorder_word_index(record["basis"], record["row"], record["half"])
                entry.words[word] ^= mask
        if fields["done"]:
            del self.outstanding[key]
            del entry.outstanding[key]
            self._release()
            self._pump()

    def answer_jobs(self, decoder=None, done_with_record=True):
        for job in list(self.outstanding.values()):
            records = decoder(job) if decoder else []
            for beat in return_beats(job, records, done_with_record):
                self.east_return(beat)

    # distributor

    def _pump(self):
        while self.pending:
            n = self.round_count
            if n >= self.width:
                if len(self.slot_rounds) >= SLOT_COUNT:
                    return
                tag = (n - self.width) & 15
                self.slot_rounds.append(tag)
                self.open_rounds[tag] = OpenRound(tag, [0] * SLOT_WORDS, {})
            frame = self.pending.popleft()
            controls = Controls.from_register(self.control)
            self.round_count += 1
            decided = [quad.push_frame(frame, n & 15, controls.rule_enable) for quad in self.quads]
            if decided[0] is not None:
                self._close_round(decided, controls)

    # merge, bins, tracker, dispatcher

    def _close_round(self, decided, controls):
        tag = decided[0].tag
        for q, result in enumerate(decided):
            self.quad_rounds[q].append(result)

        records = sorted((r for result in decided for r in result.events),
                         key=lambda r: ((r >> 20) & 31, (r >> 15) & 31))
        sites = [((r >> 15) & 31, (r >> 20) & 31) for r in records]
        self.merged_count = (self.merged_count + len(records)) & 0xFFFF

        residual = set(sites)
        previous = self.previous_residual or set()
        crossing = [False] * BIN_COUNT
        groups = [[] for _ in range(BIN_COUNT)]
        for x, y in sites:
            b = bin_of(x, y)
            groups[b].append(bin_byte(x, y))
            if controls.escalate_all:
                crossing[b] = True
            for nx, ny in diagonal_neighbours(x, y):
                if (nx, ny) in residual and bin_of(nx, ny) != b:
                    crossing[b] = True
            if any(site in previous for site in neighbourhood((x, y))):
                crossing[b] = True
        self.previous_residual = residual

        starts = list(self.bin_pointer)
        for b in range(BIN_COUNT):
            for byte in groups[b]:
                self.bin_memory[b][self.bin_pointer[b]] = byte
                self.bin_pointer[b] = (self.bin_pointer[b] + 1) % BIN_BYTES

        counts = [len(g) for g in groups]
        base = 8 * (self.closed_count % QUEUE_ROUNDS)
        for b in range(BIN_COUNT):
            self.queue_memory[base + b] = descriptor_word(tag, crossing[b], b, starts[b], counts[b])
        self.closed_count += 1
        self.merged.append(MergedRound(tag, records, crossing, starts, counts))

        entry = self.open_rounds[tag]
        for result in decided:
            for record in result.corrections:
                fields = decode_correction_record(record)
                entry.words[reorder_word_index(fields["basis"], fields["row"], fields["half"])] ^= fields["mask"]

        round_index = len(self.merged) - 1
        jobs = []
        for b in range(BIN_COUNT):
            if counts[b] and not crossing[b]:
                jobs.append(Job(tag, False, b, self.generation, [(b, byte) for byte in groups[b]],
                                job_beats(tag, 0, [(b, groups[b])], self.generation), round_index))
        escalated = [(b, groups[b]) for b in range(BIN_COUNT) if counts[b] and crossing[b]]
        jobs.append(Job(tag, True, 0, self.generation, [(b, byte) for b, g in escalated for byte in g],
                        job_beats(tag, 1, escalated, self.generation), round_index))
        for job in jobs:
            self.jobs.append(job)
            self.outstanding[job.key] = job
            entry.outstanding[job.key] = job
        entry.decided = True
        self._release()

    # reorder

    def _release(self):
        while self.slot_rounds:
            tag = self.slot_rounds[0]
            entry = self.open_rounds[tag]
            if not entry.decided or entry.outstanding:
                break
            for word, mask in enumerate(entry.words):
                if mask:
                    basis_bit, rest = divmod(word, 46)
                    row, half = divmod(rest, 2)
                    self.south.append(correction_record(tag, KIND_LOCAL, basis_bit, row, half, mask))
            self.south.append(round_end_record(tag))
            self.released_count = (self.released_count + 1) & 0xFFFF
            self.slot_rounds.popleft()
            del self.open_rounds[tag]

    # views

    def bin_word(self, bin_index, word):
        memory = self.bin_memory[bin_index]
        return int.from_bytes(memory[4 * word:4 * word + 4], "little")

    def bin_round_bytes(self, bin_index, start, count):
        memory = self.bin_memory[bin_index]
        return [memory[(start + i) % BIN_BYTES] for i in range(count)]

    def registers(self):
        status = int(self.framing_flag) | (int(self.stale_flag) << 1) | (int(self.unmatched_flag) << 2) | (self.generation << 4)
        return {
            0x00: REGISTER_ID,
            0x01: self.control,
            0x10: status,
            0x11: self.released_count,
            0x12: self.framing_errors & 0xFFFF,
            0x13: self.stale_count & 0xFFFF,
            0x14: self.unmatched_count & 0xFFFF,
            0x15: self.merged_count,
        }
