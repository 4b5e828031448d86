"""Eider-RTT top level: the unit models chained frame by frame."""

import copy

from . import indexer
from . import pixel_path
from . import pose
from . import result
from . import stereo

BLOCK_ID = 0x52545431

# Control and calibration registers: address, width, reset value
CONTROL_REGISTERS = {
    "control": (0x004, 1, 0),
    "frame_height": (0x008, 12, 3000),
    "thresh_l": (0x00C, 10, 512),
    "thresh_r": (0x010, 10, 512),
    "min_weight": (0x014, 24, 64),
    "ecc_limit": (0x018, 16, 0x5C29),
    "row_band": (0x01C, 20, 0x00200),
    "disp_min": (0x020, 20, 0x00100),
    "disp_max": (0x024, 20, 0x40000),
    "pair_lines": (0x028, 8, 8),
    "cal_cx": (0x02C, 20, 0x7D000),
    "cal_cy": (0x030, 20, 0x5DC00),
    "cal_fb": (0x034, 24, 0x2DC6C0),
    "cal_kf": (0x038, 16, 0x1F40),
    "side_shift": (0x03C, 4, 4),
    "pivot_shift": (0x040, 5, 20),
}

STATUS_REGISTERS = [
    "status", "frames", "blobs", "tainted", "run_drops", "slot_drops",
    "shape_rejects", "pair_rejects", "range_rejects", "targets_dropped",
    "short_frames", "long_frames", "load_errors", "last_counts",
    "last_solve", "last_pass",
]

COUNTERS = STATUS_REGISTERS[1:13]

ADDRESSES = {name: fields[0] for name, fields in CONTROL_REGISTERS.items()}
ADDRESSES["id"] = 0x000
ADDRESSES.update({name: 0x100 + 4 * index for index, name in enumerate(STATUS_REGISTERS)})

OKAY = 0
SLVERR = 2

STEREO_KEYS = ("min_weight", "ecc_limit", "row_band", "disp_min", "disp_max",
               "pair_lines", "cal_cx", "cal_cy", "cal_fb", "cal_kf")

MAP_TABLE = 0
HASH_TABLE = 1
TABLE_WORDS = 1024

# Solve-cycle count, in clk_core cycles, from the last target's stamp at the
# stereo output queue to the registering of the committed run's pose
STAMP_TO_SCAN = 1        # stamp to the start of the target's scan
SCAN_TO_RUN = 1          # write of the new entries to the start of pass 1
END_TO_RUN = 1           # end marker's stamp to pass 1, for a frame with no target
TARGET_SPACING = 260     # least spacing of two targets at the stereo output queue
ITERATIONS_AFTER = 17


def solve_count(found, solved):
    """Lower and upper bound of a frame's solve-cycle count.

    The count is exact when the last target's scan can't meet the scan of
    the target before it. Otherwise the last target may wait for that scan
    or share it, and the bound grows by both scans.
    """
    run = found["pass1_cycles"] + solved["iteration_cycles"]
    scans = found["scan_cycles"]
    if not scans:
        exact = END_TO_RUN + run
        return exact, exact
    lower = STAMP_TO_SCAN + scans[-1] + SCAN_TO_RUN + run
    upper = lower
    if len(scans) > 1 and STAMP_TO_SCAN + scans[-2] + SCAN_TO_RUN >= TARGET_SPACING:
        upper += scans[-2] + scans[-1]
    return lower, upper


def reset_values():
    return {name: fields[2] for name, fields in CONTROL_REGISTERS.items()}


class LoadParser:
    """Load command parser, following the error and cut rules of the port."""

    def __init__(self):
        self.state = "idle"
        self.bad_run = False
        self.table = 0
        self.address = 0
        self.count = 0
        self.written = 0
        self.start = 0
        self.errors = 0

    def reset(self):
        self.__init__()

    def command_range(self):
        """Table and addresses of a command in progress, or None."""
        if self.state != "data":
            return None
        return self.table, [(self.start + k) % TABLE_WORDS for k in range(self.count)]

    def beat(self, first, last, data, write):
        if first:
            self.bad_run = False
            if self.state == "data":
                self.errors += 1
            self.count = data & 0x7FF
            self.start = (data >> 32) & 0x3FF
            self.table = data >> 62
            self.address = self.start
            self.written = 0
            if self.table > 1:
                self.errors += 1
                self.state = "idle" if last else "reserved"
            elif self.count == 0:
                self.state = "idle" if last else "drain"
            else:
                self.state = "data"
            return
        if self.state == "idle":
            if not self.bad_run:
                self.errors += 1
                self.bad_run = True
            return
        if self.state in ("reserved", "drain"):
            if last:
                self.state = "idle"
            return
        write(self.table, self.address, data)
        self.address = (self.address + 1) % TABLE_WORDS
        self.written += 1
        if last:
            if self.written < self.count:
                self.errors += 1
            self.state = "idle"
        elif self.written == self.count:
            self.errors += 1
            self.state = "drain"


class Top:
    """Transaction-level model of the whole block."""

    def __init__(self, lanes=pose.LANES):
        self.lanes = lanes
        self.registers = reset_values()
        self.indexer = indexer.Indexer(lanes)
        self.parser = LoadParser()
        self._reset_core_state()

    def _reset_core_state(self):
        self.left = pixel_path.CameraPath()
        self.right = pixel_path.CameraPath()
        self.stereo = stereo.Stereo()
        self.pose = pose.PoseSolver(lanes=self.lanes)
        self.frame_count = 0
        self.counters = {name: 0 for name in COUNTERS}
        self.last_counts = 0
        self.last_solve = 0
        self.last_pass = 0

    def clone(self):
        """Deep copy that shares the solve step's module."""
        step_model = self.pose.step_model
        return copy.deepcopy(self, {id(step_model): step_model})

    # Resets

    def core_reset(self):
        """Core reset alone: units idle, counters clear, a load in progress is cut."""
        cut = self.parser.command_range()
        if cut is not None:
            table, addresses = cut
            for address in addresses:
                self._forget(table, address)
        self.parser.reset()
        self._reset_core_state()

    def cfg_reset(self):
        self.registers = reset_values()

    def _forget(self, table, address):
        words = self.indexer.map if table == MAP_TABLE else self.indexer.hash
        words[address] = None

    # Configuration port

    def write(self, address, data, strobe=0xF):
        for name, (register_address, width, _) in CONTROL_REGISTERS.items():
            if register_address == address:
                old = self.registers[name]
                merged = 0
                for lane in range(4):
                    source = data if (strobe >> lane) & 1 else old
                    merged |= source & (0xFF << (8 * lane))
                self.registers[name] = merged & ((1 << width) - 1)
        return OKAY

    def read(self, address):
        address &= 0xFFC
        if address == 0x000:
            return BLOCK_ID, OKAY
        for name, (register_address, _, _) in CONTROL_REGISTERS.items():
            if register_address == address:
                return self.registers[name], OKAY
        if 0x100 <= address <= 0x13C:
            return self.status_word((address - 0x100) // 4), OKAY
        return 0, SLVERR

    def status_word(self, index):
        name = STATUS_REGISTERS[index]
        if name == "status":
            return 1
        if name == "load_errors":
            return self.parser.errors & 0xFFFFFFFF
        if name == "last_counts":
            return self.last_counts
        if name == "last_solve":
            return self.last_solve
        if name == "last_pass":
            return self.last_pass
        return self.counters[name] & 0xFFFFFFFF

    # Load port

    def load_beat(self, first, last, data):
        self.parser.beat(first, last, data, self._write_word)

    def _write_word(self, table, address, data):
        self.indexer.load(table, address, [data])

    # Frames

    def stereo_config(self):
        return {key: self.registers[key] for key in STEREO_KEYS}

    def frame(self, left_lines, right_lines, keep=None, late=None, cut=False, map_change=None):
        """Process one frame; returns its packet and figures, or None when disabled.

        keep, when given, is the number of the frame's targets that reach the
        indexer, the others being dropped at the stereo output queue. late
        holds register values written during the frame that the solver still
        takes, because it registers PIVOT_SHIFT when its first pass ends.
        cut means that the last line is partial and a start of frame cut it.
        map_change, given as (index, word, first_pass), is a load word to the
        map during the frame's run, seen from pass first_pass on (1 to 16, or
        17 when only the result's target beats see it).
        """
        regs = self.registers
        if not regs["control"] & 1:
            return None
        height = regs["frame_height"]

        # A cut partial line ends the frame without a line end of its own,
        # as the last line of a full frame does, so the frame is run at its
        # own height and then flagged short
        if cut:
            if len(left_lines) >= max(height, 1):
                raise ValueError("a cut frame must end before FRAME_HEIGHT")
            height = len(left_lines)
        left_events, left_counts = self.left.process_frame(left_lines, regs["thresh_l"], height)
        right_events, right_counts = self.right.process_frame(right_lines, regs["thresh_r"], height)
        if cut:
            for events, counts in ((left_events, left_counts), (right_events, right_counts)):
                kind, lines, flags = events[-1]
                events[-1] = (kind, lines, flags | pixel_path.FLAG_SHORT)
                counts["short"] = 1
        targets, flags, stereo_counts = self.stereo.process_frame(
            left_events, right_events, self.stereo_config())

        queue_drops = 0
        if keep is not None and keep < len(targets):
            queue_drops = len(targets) - keep
            targets = targets[:keep]
            flags |= 0x10

        # A map word rewritten during the run is seen from its first pass on
        change_index = change_word = None
        first_pass = ITERATIONS_AFTER
        if map_change is not None:
            change_index, change_word, first_pass = map_change
            if first_pass <= 1:
                self.indexer.map[change_index] = change_word & ((1 << 64) - 1)
        found = self.indexer.process_frame(targets, regs["side_shift"])
        list_drops = max(0, len(targets) - indexer.LIST_SIZE)
        if found["dropped"]:
            flags |= 0x10
        old_words = self.indexer.pair_words(found["entries"])
        if change_index is not None:
            self.indexer.map[change_index] = change_word & ((1 << 64) - 1)
        new_words = self.indexer.pair_words(found["entries"])

        def pass_entries(number):
            return new_words if number >= first_pass else old_words

        pivot_shift = (late or {}).get("pivot_shift", regs["pivot_shift"])
        solved = self.pose.solve_frame(found["matches"], old_words, found["n_targets"],
                                       pivot_shift, pass_entries)

        lower, upper = solve_count(found, solved)
        beats = result.packet(self.frame_count, found["n_targets"], found["n_matches"], flags,
                              new_words, solved["pose_r"], solved["pose_t"],
                              solved["flags"], min(lower, result.SOLVE_CYCLES_MAX))

        counts = self.counters
        counts["frames"] += 1
        for camera in (left_counts, right_counts):
            counts["blobs"] += camera["blobs"]
            counts["tainted"] += camera["tainted"]
            counts["run_drops"] += camera["run_drops"]
            counts["slot_drops"] += camera["slot_drops"]
            counts["short_frames"] += camera["short"]
            counts["long_frames"] += camera["long"]
        counts["shape_rejects"] += stereo_counts["shape_rejects"]
        counts["pair_rejects"] += stereo_counts["pair_rejects"]
        counts["range_rejects"] += stereo_counts["range_rejects"]
        counts["targets_dropped"] += queue_drops + list_drops
        self.last_counts = (found["n_targets"] | (found["n_matches"] << 16)
                            | ((solved["flags"] & 0x3) << 26))
        self.last_pass = solved["pass_cycles"] | (solved["step_cycles"] << 16)
        self.frame_count += 1

        return {
            "beats": beats,
            "targets": targets,
            "n_targets": found["n_targets"],
            "matches": found["matches"],
            "n_matches": found["n_matches"],
            "flags": flags,
            "pose_r": solved["pose_r"],
            "pose_t": solved["pose_t"],
            "pose_flags": solved["flags"],
            "solve_lower": min(lower, result.SOLVE_CYCLES_MAX),
            "solve_upper": min(upper, result.SOLVE_CYCLES_MAX),
            "run_cycles": found["pass1_cycles"] + solved["iteration_cycles"],
            "left_counts": left_counts,
            "right_counts": right_counts,
            "stereo_counts": stereo_counts,
        }
