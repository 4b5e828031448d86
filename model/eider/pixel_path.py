"""Pixel path of one camera: front end and labeler."""

from .formats import mask

LINE_PIXELS = 4096
LINE_RUNS = 256
SLOTS = 64
M00_BITS = 24
MOMENT_BITS = (24, 36, 36, 48, 48, 48)

# Run stream kinds
RUN = 0
LINK = 1
LINE_END = 2
FRAME_END = 3
FRAME_START = 4

# Frame end flags
FLAG_SHORT = 1
FLAG_PREVIOUS_LONG = 2
FLAG_RUN_OVERFLOW = 4
FLAG_SLOT_OVERFLOW = 8


def weight(value, threshold):
    return value - threshold if value > threshold else 0


def encode_runs(values, threshold):
    """Runs of one line as (x0, x1, sw, swx, swxx), in column order."""
    runs = []
    current = None
    for x, value in enumerate(values[:LINE_PIXELS]):
        w = weight(value, threshold)
        if w:
            if current is None:
                current = [x, x, 0, 0, 0]
            current[1] = x
            current[2] += w
            current[3] += w * x
            current[4] += w * x * x
        elif current is not None:
            runs.append(tuple(current))
            current = None
    if current is not None:
        runs.append(tuple(current))
    return runs


def overlaps(entry_x0, entry_x1, x0, x1):
    return entry_x0 <= x1 + 1 and entry_x1 + 1 >= x0


def pixel_beats(lines):
    """AXI4-Stream beats of one frame as (tuser, tlast, tdata)."""
    beats = []
    for y, line in enumerate(lines):
        if len(line) == 0 or len(line) % 4:
            raise ValueError("line %d has %d pixels" % (y, len(line)))
        count = len(line) // 4
        for b in range(count):
            data = 0
            for i in range(4):
                data |= (line[4 * b + i] & mask(10)) << (10 * i)
            beats.append((int(y == 0 and b == 0), int(b == count - 1), data))
    return beats


class Labeler:
    """Slots, aliases and moments of one camera."""

    def __init__(self):
        self.events = []
        self.counters = {"blobs": 0, "tainted": 0, "slot_drops": 0}
        self.clear()

    def clear(self):
        self.alias = list(range(SLOTS))
        self.open = [False] * SLOTS
        self.touched = [False] * SLOTS
        self.hold = [0] * SLOTS
        self.moments = [[0] * 6 for _ in range(SLOTS)]
        self.taint = [False] * SLOTS
        self.root = None
        self.slot_overflow = False

    def add(self, slot, terms, taint):
        word = self.moments[slot]
        # A carry out of m00 taints the blob, whose sums then wrap unseen
        if word[0] + terms[0] >= 1 << M00_BITS:
            taint = True
        for k, bits in enumerate(MOMENT_BITS):
            word[k] = (word[k] + terms[k]) & mask(bits)
        self.taint[slot] = self.taint[slot] or taint

    def link(self, label):
        resolved = self.alias[label]
        if self.root is None:
            self.root = resolved
        elif resolved != self.root:
            self.merge(resolved, self.root)

    def merge(self, source, target):
        self.add(target, self.moments[source], self.taint[source])
        for slot in range(SLOTS):
            if self.alias[slot] == source:
                self.alias[slot] = target
        self.open[source] = False
        self.hold[source] = 2

    def run(self, y, sw, swx, swxx, taint):
        """Add one run and return (label, has_slot)."""
        terms = (sw, swx, y * sw, swxx, y * swx, y * y * sw)
        slot = self.root
        self.root = None
        if slot is None:
            free = [s for s in range(SLOTS)
                    if not self.open[s] and self.hold[s] == 0]
            if not free:
                self.counters["slot_drops"] += 1
                self.slot_overflow = True
                return 0, False
            slot = free[0]
            self.open[slot] = True
            self.alias[slot] = slot
            self.moments[slot] = [0] * 6
            self.taint[slot] = False
        self.add(slot, terms, taint)
        self.touched[slot] = True
        return slot, True

    def _send(self, slot, line):
        if self.taint[slot]:
            self.counters["tainted"] += 1
        else:
            self.counters["blobs"] += 1
            self.events.append(("blob", line) + tuple(self.moments[slot]))

    def line_end(self, y):
        for slot in range(SLOTS):
            if self.hold[slot]:
                self.hold[slot] -= 1
        for slot in range(SLOTS):
            if self.open[slot] and not self.touched[slot]:
                self.open[slot] = False
                self.hold[slot] = 2
                self._send(slot, y)
            self.touched[slot] = False
        self.events.append(("line_end", y))

    def frame_start(self):
        self.events.append(("frame_start",))

    def frame_end(self, lines, flags):
        for slot in range(SLOTS):
            if self.open[slot]:
                self._send(slot, lines)
        if self.slot_overflow:
            flags |= FLAG_SLOT_OVERFLOW
        self.events.append(("frame_end", lines, flags))
        self.clear()


class CameraPath:
    """Front end and labeler of one camera, kept from frame to frame.

    After process_frame, run_beats holds the frame's run stream as tuples
    (RUN, x0, x1, y, sw, swx, swxx, taint), (LINK, label), (LINE_END, y),
    (FRAME_END, lines, flags) and (FRAME_START,).
    """

    def __init__(self):
        self.previous_long = False
        self.run_beats = []

    def process_frame(self, lines, threshold, frame_height):
        if not lines:
            raise ValueError("a frame has at least one line")
        height = max(frame_height & mask(12), 1)
        count = min(len(lines), height)
        short = len(lines) < height
        long = len(lines) > height

        labeler = Labeler()
        beats = [(FRAME_START,)]
        labeler.frame_start()

        previous = []
        taint_column = None
        run_overflow = False
        run_drops = 0
        for y in range(count):
            current = []
            dropped_column = None
            for x0, x1, sw, swx, swxx in encode_runs(lines[y], threshold):
                taint = False
                for entry_x0, entry_x1, label, has_slot in previous:
                    if not overlaps(entry_x0, entry_x1, x0, x1):
                        continue
                    if has_slot:
                        beats.append((LINK, label))
                        labeler.link(label)
                    else:
                        taint = True
                if taint_column is not None and x1 + 1 >= taint_column:
                    taint = True
                stored = len(current) < LINE_RUNS
                if not stored:
                    taint = True
                    run_drops += 1
                    run_overflow = True
                    if dropped_column is None:
                        dropped_column = x0
                beats.append((RUN, x0, x1, y, sw, swx, swxx, int(taint)))
                label, has_slot = labeler.run(y, sw, swx, swxx, taint)
                if stored:
                    current.append((x0, x1, label, has_slot))
            if y < height - 1:
                beats.append((LINE_END, y))
                labeler.line_end(y)
            previous = current
            taint_column = dropped_column

        flags = 0
        if short:
            flags |= FLAG_SHORT
        if self.previous_long:
            flags |= FLAG_PREVIOUS_LONG
        if run_overflow:
            flags |= FLAG_RUN_OVERFLOW
        beats.append((FRAME_END, count, flags))
        labeler.frame_end(count, flags)
        self.previous_long = long
        self.run_beats = beats

        counters = dict(labeler.counters)
        counters["run_drops"] = run_drops
        counters["short"] = int(short)
        counters["long"] = int(long)
        return labeler.events, counters
