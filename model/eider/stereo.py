"""Stereo unit: blob tests, pairing windows and triangulation."""

from .formats import bitlen

WINDOW_SLOTS = 16
FREE, PENDING, HELD = 0, 1, 2
LEFT, RIGHT = 0, 1

X_MIN = -(1 << 19)
X_MAX = (1 << 19) - 1


def centroid(m00, m10, m01):
    return (m10 * 256) // m00, (m01 * 256) // m00


def shape_ok(m00, m10, m01, m20, m11, m02, ecc_limit):
    a_full = m00 * m20 - m10 * m10
    b_full = m00 * m02 - m01 * m01
    c_full = m00 * m11 - m10 * m01
    total = a_full + b_full
    if total == 0:
        return False
    shift = max(0, bitlen(total) - 24)
    a = a_full >> shift
    b = b_full >> shift
    c = c_full >> shift
    return ((a - b) ** 2 + 4 * c * c) * (1 << 16) <= ecc_limit * (a + b) ** 2


def blob_ok(moments, cfg):
    m00, m10, m01, m20, m11, m02 = moments
    if m00 == 0 or m00 < cfg["min_weight"]:
        return False
    return shape_ok(m00, m10, m01, m20, m11, m02, cfg["ecc_limit"])


def is_candidate(left, right, cfg):
    disparity = left.cx - right.cx
    return (abs(left.cy - right.cy) <= cfg["row_band"]
            and max(cfg["disp_min"], 1) <= disparity <= cfg["disp_max"]
            and abs(left.line - right.line) <= cfg["pair_lines"])


def triangulate(cx_left, cy_left, cx_right, cfg):
    """Return (x, y, z), or None when the point is out of range."""
    disparity = cx_left - cx_right
    if disparity <= 0:
        raise ValueError("triangulation needs a positive disparity")
    z = (cfg["cal_fb"] * 256) // disparity
    if z >= 1 << 19:
        return None
    u = cx_left - cfg["cal_cx"]
    v = cy_left - cfg["cal_cy"]
    x = (u * z * cfg["cal_kf"]) >> 32
    y = (v * z * cfg["cal_kf"]) >> 32
    if not (X_MIN <= x <= X_MAX and X_MIN <= y <= X_MAX):
        return None
    return x, y, z


def project(point, cfg):
    """Ideal Q12.8 centroids (cxL, cyL, cxR, cyR) of a 3D point.

    This is the inverse of triangulate(), rounded to the nearest Q12.8 step,
    so a projected point triangulates back to itself within the error of
    that rounding, which grows with the distance.
    """
    x, y, z = point
    if z <= 0:
        raise ValueError("a point must lie in front of the cameras")
    disparity = cfg["cal_fb"] * 256 / z
    scale = float(1 << 32) / (z * cfg["cal_kf"])
    cx_left = cfg["cal_cx"] + x * scale
    cy_left = cfg["cal_cy"] + y * scale
    cx_right = cx_left - disparity
    return (int(round(cx_left)), int(round(cy_left)),
            int(round(cx_right)), int(round(cy_left)))


class Entry:
    __slots__ = ("cx", "cy", "line", "count", "partner", "state")

    def __init__(self, cx, cy, line):
        self.cx = cx
        self.cy = cy
        self.line = line
        self.count = 0
        self.partner = 0
        self.state = PENDING


class Window:
    def __init__(self):
        self.slots = [None] * WINDOW_SLOTS
        self.position = 0

    def in_arrival_order(self):
        for step in range(WINDOW_SLOTS):
            index = (self.position + step) % WINDOW_SLOTS
            if self.slots[index] is not None:
                yield index, self.slots[index]


class Stereo:
    """Reference model of eider_stereo, one frame per call."""

    def process_frame(self, left_events, right_events, cfg):
        self.cfg = dict(cfg)
        self.windows = [Window(), Window()]
        self.targets = []
        self.flags = 0
        self.counters = {"shape_rejects": 0, "pair_rejects": 0,
                         "range_rejects": 0}

        streams = [self._frame_events(left_events),
                   self._frame_events(right_events)]
        last_line = [-1, -1]
        done = [False, False]
        turn = LEFT
        while not all(done):
            event = next(streams[turn])
            kind = event[0]
            if kind == "blob":
                line = event[1]
                if line < last_line[turn]:
                    raise ValueError("blob lines must not decrease")
                last_line[turn] = line
                self._blob(turn, line, event[2:8])
            elif kind == "line_end":
                if turn == RIGHT:
                    self._retire(event[1])
                if not done[1 - turn]:
                    turn = 1 - turn
            elif kind == "frame_end":
                self.flags |= event[2] & 0xF
                done[turn] = True
                turn = 1 - turn
            else:
                raise ValueError("unknown event %r" % (event,))
        self._retire(None)
        for window in self.windows:
            assert all(slot is None for slot in window.slots)
        return self.targets, self.flags, dict(self.counters)

    @staticmethod
    def _frame_events(events):
        # Skip beats ahead of the frame start, and end a frame that has no
        # frame end as the unit does when the next frame start arrives.
        started = False
        for event in events:
            if event[0] == "frame_start":
                if started:
                    break
                started = True
            elif started:
                yield event
                if event[0] == "frame_end":
                    return
        if not started:
            raise ValueError("a frame needs a frame start")
        yield ("frame_end", 0, 1)

    def _blob(self, camera, line, moments):
        if not blob_ok(moments, self.cfg):
            self.counters["shape_rejects"] += 1
            return
        cx, cy = centroid(*moments[:3])
        window = self.windows[camera]
        other = self.windows[1 - camera]

        # Push out the oldest entry of a full window
        if window.slots[window.position] is not None:
            self._leave_unpaired(camera, window.position)

        entry = Entry(cx, cy, line)
        for index, candidate in other.in_arrival_order():
            if candidate.state != PENDING:
                continue
            if camera == LEFT:
                match = is_candidate(entry, candidate, self.cfg)
            else:
                match = is_candidate(candidate, entry, self.cfg)
            if not match:
                continue
            if candidate.count == 0:
                candidate.partner = window.position
            candidate.count = min(candidate.count + 1, 2)
            if entry.count == 0:
                entry.partner = index
            entry.count = min(entry.count + 1, 2)

        window.slots[window.position] = entry
        window.position = (window.position + 1) % WINDOW_SLOTS

    def _leave_unpaired(self, camera, index):
        window = self.windows[camera]
        entry = window.slots[index]
        window.slots[index] = None
        self.counters["pair_rejects"] += 1
        if entry.count == 0:
            return
        other = self.windows[1 - camera]
        partner = other.slots[entry.partner]
        if partner is not None and partner.state == HELD \
                and partner.partner == index:
            other.slots[entry.partner] = None
            self.counters["pair_rejects"] += 1

    def _retire(self, line_end):
        pair_lines = self.cfg["pair_lines"]
        for camera in (LEFT, RIGHT):
            window = self.windows[camera]
            other = self.windows[1 - camera]
            for index, entry in list(window.in_arrival_order()):
                if window.slots[index] is not entry:
                    continue
                if entry.state != PENDING:
                    continue
                if line_end is not None and entry.line + pair_lines > line_end:
                    continue
                partner = other.slots[entry.partner]
                linked = (partner is not None and entry.count == 1
                          and partner.partner == index)
                if linked and partner.state == HELD:
                    window.slots[index] = None
                    other.slots[entry.partner] = None
                    if camera == LEFT:
                        self._pair(entry, partner)
                    else:
                        self._pair(partner, entry)
                elif linked and partner.count == 1:
                    entry.state = HELD
                else:
                    self._leave_unpaired(camera, index)

    def _pair(self, left, right):
        target = triangulate(left.cx, left.cy, right.cx, self.cfg)
        if target is None:
            self.counters["range_rejects"] += 1
        else:
            self.targets.append(target)
