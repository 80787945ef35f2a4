from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
MASK48 = (1 << 48) - 1

KIND_NONE = 0
KIND_CONDITIONAL = 1
KIND_UNCONDITIONAL = 2
KIND_INDIRECT = 3

LINE_UOPS = 6
LINE_SLOTS = 2
LINES_PER_WINDOW = 3


def payload(address, index):
    value = ((address << 3) | index) & MASK64
    value = (value * 0x9E3779B97F4A7C15) & MASK64
    return value ^ (value >> 31)


def parity(value):
    return bin(value).count("1") & 1


@dataclass
class Instruction:
    end: int
    uops: int
    kind: int = KIND_NONE
    target: int = 0


@dataclass
class Window:
    address: int
    instructions: list
    predictions: dict = field(default_factory=dict)
    alternates: dict = field(default_factory=dict)

    def starts(self):
        offsets = [0] + [instruction.end + 1 for instruction in self.instructions[:-1]]
        return dict(zip(offsets, self.instructions))

    @property
    def last_end(self):
        # below 31 when the bytes after it begin an instruction that ends in the next window
        return self.instructions[-1].end if self.instructions else -1

    def predict(self, start, alternate=False):
        # Predictions sit at fixed positions, so every stream that covers an offset ends at the
        # same place and a line has one content whichever miss built it. A test switches the
        # alternates on to look up lines built without them.
        positions = dict(self.predictions)
        if alternate:
            positions.update(self.alternates)
        for end in sorted(positions):
            if end >= start:
                return True, end, positions[end]
        return False, 0, 0


@dataclass
class Slot:
    end: int
    kind: int
    index: int
    target: int


@dataclass
class Line:
    window: int
    start: int
    end: int
    uops: list
    slots: list
    mark: bool = False

    @property
    def count(self):
        return len(self.uops)

    @property
    def ends_stream(self):
        return self.end == 31 or self.mark


@dataclass
class Fetch:
    address: int
    taken: bool
    end: int
    target: int

    @property
    def start(self):
        return self.address & 31

    @property
    def stream_end(self):
        return self.end if self.taken else 31


def window_stream(window, start, stream_end):
    # instructions that end in the window, from start up to the first that ends at or past stream_end
    stream = []
    for offset, instruction in window.starts().items():
        if offset >= start:
            stream.append((offset, instruction))
            if instruction.end >= stream_end:
                break
    return stream


def closed_empty(window, start, stream_end):
    # the stream ends with an empty beat when nothing that ends in the window follows its last instruction
    stream = window_stream(window, start, stream_end)
    return not stream or stream[-1][1].end == window.last_end < 31


def stream_uops(window, start, stream_end):
    uops = []
    for offset, instruction in window_stream(window, start, stream_end):
        for index in range(instruction.uops):
            uops.append(payload(window.address + offset, index))
    return uops


def cut_lines(window, start, stream_end):
    lines = []
    current = None
    for offset, instruction in window_stream(window, start, stream_end):
        if current is not None:
            full = len(current.uops) + instruction.uops > LINE_UOPS
            third_branch = instruction.kind != KIND_NONE and len(current.slots) == LINE_SLOTS
            if full or third_branch:
                lines.append(current)
                current = None
        if instruction.uops > LINE_UOPS:
            break
        if current is None:
            current = Line(window.address, offset, offset, [], [])
        for index in range(instruction.uops):
            current.uops.append(payload(window.address + offset, index))
        current.end = instruction.end
        if instruction.kind != KIND_NONE:
            current.slots.append(Slot(instruction.end, instruction.kind, len(current.uops) - 1, instruction.target))
    if current is not None:
        lines.append(current)
    stream = window_stream(window, start, stream_end)
    if lines and closed_empty(window, start, stream_end) and lines[-1].end == stream[-1][1].end:
        lines[-1].mark = True
    return lines[:LINES_PER_WINDOW]


@dataclass
class LineResult:
    delivered: int
    stop: bool
    redirect: tuple = None
    taken_slots: tuple = ()


def line_result(line, fetch, redirect_disable=False, bad_slots=()):
    slots = [slot for number, slot in enumerate(line.slots) if number not in bad_slots]
    predicted = None
    if fetch.taken:
        predicted = next((slot for slot in slots if slot.end == fetch.end), None)

    if not redirect_disable:
        for slot in slots:
            if slot.kind != KIND_UNCONDITIONAL:
                continue
            if predicted is None or slot.end < fetch.end:
                return LineResult(slot.index + 1, True, (1, slot.target), (slot,))

    if predicted is not None:
        redirect = None
        direct = predicted.kind in (KIND_CONDITIONAL, KIND_UNCONDITIONAL)
        if direct and predicted.target != fetch.target and not redirect_disable:
            redirect = (2, predicted.target)
        return LineResult(predicted.index + 1, True, redirect, (predicted,))

    if fetch.taken and (line.start <= fetch.end <= line.end or (line.ends_stream and fetch.end >= line.start)):
        redirect = None
        if not redirect_disable:
            after = line.window + 32 if line.ends_stream else line.window + line.end + 1
            redirect = (0, after & MASK48)
        return LineResult(line.count, True, redirect)

    more = not line.ends_stream and (not fetch.taken or fetch.end > line.end)
    return LineResult(line.count, not more)


@dataclass
class Outcome:
    beats: list
    redirect: tuple
    miss_start: int


def lookup(fetch, present, redirect_disable=False):
    # present maps a start offset to the line stored there
    beats = []
    offset = fetch.start
    for _ in range(LINES_PER_WINDOW):
        line = present.get(offset)
        if line is None:
            return Outcome(beats, None, offset)
        result = line_result(line, fetch, redirect_disable)
        beats.append((line, result))
        if result.stop:
            return Outcome(beats, result.redirect, None)
        offset = line.end + 1
    return Outcome(beats, None, offset)


def expected_stream(window, fetch, outcome):
    uops = []
    for line, result in outcome.beats:
        uops.extend(line.uops[:result.delivered])
    if outcome.miss_start is not None:
        uops.extend(stream_uops(window, outcome.miss_start, fetch.stream_end))
    return uops


def tag_entry(line):
    entry = 1
    entry |= (line.window >> 11) << 1
    entry |= line.start << 38
    entry |= line.end << 43
    entry |= line.count << 48
    entry |= ((1 << len(line.slots)) - 1) << 51
    return entry | parity(entry) << 53


def slot_field(slot):
    return slot.end | slot.kind << 5 | slot.index << 7 | (slot.target & MASK48) << 10


def data_rows(line):
    # unused micro-ops and slots are left zero here, which the interface does not require
    uops = line.uops + [0] * (LINE_UOPS - line.count)
    slots = [slot_field(slot) for slot in line.slots] + [0] * (LINE_SLOTS - len(line.slots))
    row_a = 0
    for index in range(4):
        row_a |= uops[index] << (64 * index)
    row_b = uops[4] | uops[5] << 64 | slots[0] << 128 | slots[1] << 186
    for index in range(LINE_UOPS):
        row_b |= parity(uops[index]) << (244 + index)
    row_b |= parity(slots[0]) << 250
    row_b |= parity(slots[1]) << 251
    row_b |= int(line.mark) << 252 | int(line.mark) << 253
    return row_a, row_b
