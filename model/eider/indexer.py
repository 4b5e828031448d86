"""Indexer and load port reference model."""

import math

from eider.formats import mask, pack, to_signed, unpack

LIST_SIZE = 512
TABLE_WORDS = 1024
WAYS = 4
EMPTY_INDEX = 0x1FF
DIST_MANTISSA = 13
EMPTY_DIST = 0x7FFFF
SIDE_MAX = 4095

# Pipeline depths, in clk_core edges
SCAN_TAIL = 6            # last read of a scan to the write of its new entries
WRITE_BACK_DELAY = 5     # scan read to its write-back
PASS1_WINDOW = 4         # entries read ahead of the triplet pipeline
TRIPLET_DEPTH = 14       # issue to the output stage
PROBE_LATENCY = 4        # key register to hit vector register
LANE_SPACING = 4         # cycles between two pairs of one solver lane
LANES = 1


def probe_latency():
    return PROBE_LATENCY


# Coordinates and list words

def pack_point(point):
    return pack([(value, 20) for value in point])


def unpack_point(word):
    return tuple(to_signed(value, 20) for value in unpack(word, [20, 20, 20]))


def distance_float(square):
    exponent = max(0, square.bit_length() - DIST_MANTISSA)
    return (exponent << DIST_MANTISSA) | (square >> exponent)


def square_distance(first, second):
    return sum((a - b) * (a - b) for a, b in zip(first, second))


def pack_entry(point, neighbors, map_index=None):
    """List word: point, neighbor indices, rank distances, map index, matched flag."""
    (index1, dist1), (index2, dist2) = neighbors
    word = pack([(value, 20) for value in point] + [(index1, 9), (index2, 9),
                                                    (dist1, 19), (dist2, 19)])
    if map_index is not None:
        word |= (map_index << 116) | (1 << 126)
    return word


def unpack_entry(word):
    """Return (point, neighbors, map_index or None) of a list word."""
    fields = unpack(word, [20, 20, 20, 9, 9, 19, 19, 10, 1])
    point = tuple(to_signed(value, 20) for value in fields[:3])
    neighbors = ((fields[3], fields[5]), (fields[4], fields[6]))
    return point, neighbors, fields[7] if fields[8] else None


def pair_word(point, map_word):
    """Pair read word: measured point and, when matched, the map coordinates."""
    if map_word is None:
        return pack_point(point)
    return pack_point(point) | ((map_word & mask(60)) << 64) | (1 << 124)


# Triplet key and hash

def quantize(square, side_shift):
    return min(SIDE_MAX, math.isqrt(square >> (2 * side_shift)))


def triplet_key(side_opp, side_b, side_c):
    low = min(side_b, side_c)
    high = max(side_b, side_c)
    return (side_opp << 24) | (low << 12) | high


def mix(key):
    value = key & mask(36)
    value ^= (value << 11) & mask(36)
    value ^= value >> 7
    value ^= (value << 19) & mask(36)
    value ^= value >> 13
    return value


def unmix(value):
    """Recover a key from its mix, as a host reading back the hash can."""
    value = _undo_right(value, 13)
    value = _undo_left(value, 19)
    value = _undo_right(value, 7)
    value = _undo_left(value, 11)
    return value


def _undo_right(value, shift):
    result = value
    for _ in range(36 // shift + 1):
        result = value ^ (result >> shift)
    return result


def _undo_left(value, shift):
    result = value
    for _ in range(36 // shift + 1):
        result = (value ^ (result << shift)) & mask(36)
    return result


def set_and_signature(key):
    value = mix(key)
    return value & 0xFF, value >> 8


def pack_hash(signature, map_index):
    return 1 | (signature << 1) | (map_index << 29)


def unpack_hash(word):
    return word & 1, (word >> 1) & mask(28), (word >> 29) & mask(10)


# Neighbor ranking

def _insert(neighbors, candidate):
    """Insert (index, dist) into a sorted pair; candidates arrive in rising index."""
    first, second = neighbors
    if candidate[1] < first[1]:
        return (candidate, first), True
    if candidate[1] < second[1]:
        return (first, candidate), True
    return neighbors, False


def _rank(candidate):
    return (candidate[1], candidate[0])


def _track(neighbors, candidate):
    """Insert (index, dist) ordered by distance, then index."""
    first, second = neighbors
    if _rank(candidate) < _rank(first):
        return (candidate, first)
    if _rank(candidate) < _rank(second):
        return (first, candidate)
    return neighbors


EMPTY_PAIR = ((EMPTY_INDEX, EMPTY_DIST), (EMPTY_INDEX, EMPTY_DIST))


def nearest_pairs(points):
    """Two nearest neighbors of every point, as the scans leave them."""
    result = []
    for index, point in enumerate(points):
        neighbors = EMPTY_PAIR
        for other, other_point in enumerate(points):
            if other != index:
                dist = distance_float(square_distance(point, other_point))
                neighbors = _track(neighbors, (other, dist))
        result.append(neighbors)
    return result


# Cycle counts

def scan_timing(existing, changed):
    """Edges from a scan's start to the write of its new entries.

    existing is the number of list entries the scan reads, changed the set of
    those whose write-back is due.
    """
    last_read = 0
    for bank in (0, 1):
        reads = list(range(bank, existing, 2))
        edge = 0
        due = {}
        position = 0
        while position < len(reads) or due:
            edge += 1
            if edge in due:
                del due[edge]
                continue
            if position < len(reads):
                entry = reads[position]
                position += 1
                last_read = max(last_read, edge)
                if entry in changed:
                    due[edge + WRITE_BACK_DELAY] = entry
    return last_read + SCAN_TAIL


def pass1_timing(neighbors, lanes=LANES, window=PASS1_WINDOW, depth=TRIPLET_DEPTH):
    """Edges from the start of pass 1 to pass1_done."""
    return pass1_schedule(neighbors, lanes, window, depth)['done']


def pass1_schedule(neighbors, lanes=LANES, window=PASS1_WINDOW, depth=TRIPLET_DEPTH):
    """Edge of every entry's issue and match write, counted from the start.

    neighbors holds ((index1, dist1), (index2, dist2)) for every entry. The
    probe key of an entry issued at edge I is registered at I + 6, and its
    map index at I + 11. At most lanes entries issue in any LANE_SPACING
    consecutive edges, so that every match finds its solver lane free.
    """
    count = len(neighbors)
    if count == 0:
        return {'issue': [], 'write': [], 'done': 1}
    read_next = [0, 1]
    head = 0
    captured = {}
    requests = {}
    output = {}
    issue = []
    write = []
    edge = 0
    while len(write) < count:
        edge += 1
        recent = sum(1 for past in issue[-lanes:] if past > edge - LANE_SPACING)
        ready = (head < count and head in captured and captured[head] < edge
                 and all(done is not None and done < edge
                         for _, _, done in requests[head])
                 and recent < lanes)
        writing = [None, None]
        stage = output.get(edge - 1)
        if stage is not None:
            writing[stage & 1] = stage
        entry_reads = []
        for bank in (0, 1):
            if writing[bank] is not None:
                write.append(edge)
                continue
            entry = read_next[bank]
            if entry < count and entry < head + window:
                read_next[bank] += 2
                entry_reads.append(entry)
                continue
            chosen = None
            for candidate in range(head, min(head + window, count)):
                if candidate not in captured or captured[candidate] >= edge:
                    continue
                for slot, (req_bank, issued, _) in enumerate(requests[candidate]):
                    if req_bank == bank and not issued:
                        chosen = (candidate, slot)
                        break
                if chosen:
                    break
            if chosen:
                candidate, slot = chosen
                req_bank = requests[candidate][slot][0]
                requests[candidate][slot] = (req_bank, True, edge + 1)
        for entry in entry_reads:
            captured[entry] = edge + 1
            (index1, _), (index2, dist2) = neighbors[entry]
            if dist2 == EMPTY_DIST:
                requests[entry] = []
            else:
                requests[entry] = [(index1 & 1, False, None),
                                   (index2 & 1, False, None)]
        if ready:
            output[edge + depth] = head
            issue.append(edge)
            head += 1
    return {'issue': issue, 'write': write, 'done': write[-1]}


# Frame processing

class Indexer:

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.map = [None] * TABLE_WORDS
        self.hash = [None] * TABLE_WORDS
        self.reset_load_port()

    def load(self, table, start, words):
        if table == 0:
            memory = self.map
        elif table == 1:
            memory = self.hash
        else:
            return
        for offset, word in enumerate(words):
            memory[(start + offset) % TABLE_WORDS] = word & mask(64)

    def reset_load_port(self):
        """Return the command parser to its state after a core reset."""
        self._parser = {'state': 'outside', 'stray': False, 'table': 0,
                        'address': 0, 'remaining': 0}

    def load_beats(self, beats):
        """Parse load port beats (first, last, data) and apply their writes.

        Returns the number of load errors. The parser state carries over
        from one call to the next, as on the pins.
        """
        parser = self._parser
        errors = 0
        for first, last, data in beats:
            state = parser['state']
            if first:
                count = data & mask(11)
                reserved = (data >> 63) & 1
                errors += state == 'open'
                parser['stray'] = False
                parser['table'] = (data >> 62) & 1
                parser['address'] = (data >> 32) & mask(10)
                parser['remaining'] = count
                if reserved or (count == 0) != bool(last):
                    errors += 1
                if not reserved and count and not last:
                    parser['state'] = 'open'
                else:
                    parser['state'] = 'outside' if last else 'drop'
            elif state == 'open':
                self.load(parser['table'], parser['address'], [data])
                parser['address'] = (parser['address'] + 1) % TABLE_WORDS
                parser['remaining'] -= 1
                if (parser['remaining'] == 0) != bool(last):
                    errors += 1
                if last:
                    parser['state'] = 'outside'
                elif parser['remaining'] == 0:
                    parser['state'] = 'drop'
            elif state == 'drop':
                if last:
                    parser['state'] = 'outside'
            else:
                errors += not parser['stray']
                parser['stray'] = True
        return errors

    def process_frame(self, targets, side_shift, arrivals=None):
        """Run one frame through the list, the scans and pass 1.

        arrivals optionally gives the edge at which each target was accepted;
        without it every target arrives after the previous scan has ended.
        """
        kept = [tuple(point) for point in targets[:LIST_SIZE]]
        dropped = len(targets) > LIST_SIZE
        points = []
        neighbors = []
        scan_cycles = []
        scan_edges = []
        index = 0
        finish = None
        while index < len(kept):
            group = [index]
            if arrivals is not None:
                begin = arrivals[index] + 1
                if finish is not None:
                    begin = max(begin, finish + 1)
                if index + 1 < len(kept) and arrivals[index + 1] < begin:
                    group.append(index + 1)
            cycles = self._scan(points, neighbors, [kept[i] for i in group])
            scan_cycles.append(cycles)
            if arrivals is not None:
                finish = begin + cycles
                scan_edges.append((begin, finish, len(group)))
            index += len(group)

        entries = []
        matches = []
        probes = []
        for index, point in enumerate(points):
            probe = self._probe(points, neighbors, index, side_shift)
            probes.append(probe)
            map_index = probe['map_index'] if probe else None
            entries.append(pack_entry(point, neighbors[index], map_index))
            if map_index is not None:
                matches.append((index, point, probe['map_point']))

        return {
            'entries': entries,
            'matches': matches,
            'n_targets': len(points),
            'n_matches': len(matches),
            'dropped': dropped,
            'pass1_cycles': pass1_timing(neighbors, self.lanes),
            'scan_cycles': scan_cycles,
            'neighbors': neighbors,
            'probes': probes,
            'scan_edges': scan_edges,
        }

    def pair_words(self, entries):
        """Pair read words of the list, with the map as it is now."""
        words = []
        for entry in entries:
            point, _, map_index = unpack_entry(entry)
            if map_index is None:
                words.append(pair_word(point, None))
                continue
            word = self.map[map_index]
            if word is None:
                raise ValueError('map word %d read while undefined' % map_index)
            words.append(pair_word(point, word))
        return words

    @staticmethod
    def _scan(points, neighbors, new_points):
        existing = len(points)
        first = existing
        trackers = [EMPTY_PAIR for _ in new_points]
        changed = set()
        for entry in range(existing):
            current = neighbors[entry]
            any_change = False
            for offset, point in enumerate(new_points):
                dist = distance_float(square_distance(points[entry], point))
                current, inserted = _insert(current, (first + offset, dist))
                any_change |= inserted
                trackers[offset] = _track(trackers[offset], (entry, dist))
            if any_change:
                neighbors[entry] = current
                changed.add(entry)
        if len(new_points) == 2:
            dist = distance_float(square_distance(new_points[0], new_points[1]))
            trackers[0] = _track(trackers[0], (first + 1, dist))
            trackers[1] = _track(trackers[1], (first, dist))
        for point, tracker in zip(new_points, trackers):
            points.append(point)
            neighbors.append(tracker)
        return scan_timing(existing, changed)

    def _probe(self, points, neighbors, index, side_shift):
        (index1, _), (index2, dist2) = neighbors[index]
        if dist2 == EMPTY_DIST:
            return None
        point = points[index]
        first = points[index1]
        second = points[index2]
        key = triplet_key(quantize(square_distance(first, second), side_shift),
                          quantize(square_distance(point, first), side_shift),
                          quantize(square_distance(point, second), side_shift))
        set_index, signature = set_and_signature(key)
        hits = []
        for way in range(WAYS):
            word = self.hash[(way << 8) | set_index]
            if word is None:
                raise ValueError('hash word %d read while undefined'
                                 % ((way << 8) | set_index))
            valid, stored, map_index = unpack_hash(word)
            if valid and stored == signature:
                hits.append((way, map_index))
        probe = {'key': key, 'set': set_index, 'signature': signature,
                 'hits': hits, 'map_index': None, 'map_point': None}
        if len(hits) == 1:
            map_index = hits[0][1]
            word = self.map[map_index]
            if word is None:
                raise ValueError('map word %d read while undefined' % map_index)
            probe['map_index'] = map_index
            probe['map_point'] = unpack_point(word & mask(60))
        return probe


# Host side: building the hash from a map

def side_bins(square, side_shift, tol):
    root = math.isqrt(square)
    low = min(SIDE_MAX, max(0, root - tol) >> side_shift)
    high = min(SIDE_MAX, (root + tol) >> side_shift)
    return range(low, high + 1)


def triplet_keys(point, first, second, side_shift, tol):
    keys = set()
    for side_opp in side_bins(square_distance(first, second), side_shift, tol):
        for side_b in side_bins(square_distance(point, first), side_shift, tol):
            for side_c in side_bins(square_distance(point, second), side_shift, tol):
                keys.add(triplet_key(side_opp, side_b, side_c))
    return sorted(keys)


def build_hash(map_points, side_shift, tol):
    """Hash words for a map, with the builder's report.

    Every map target's triplet is entered under each key that a measurement
    within tol coordinate steps of the map's sides can give.
    """
    points = [tuple(point) for point in map_points[:TABLE_WORDS]]
    words = [0] * TABLE_WORDS
    report = {'triplets': 0, 'entries': 0, 'dropped': 0,
              'dropped_targets': [], 'keys_per_triplet': {}}
    for index, ((index1, _), (index2, dist2)) in enumerate(nearest_pairs(points)):
        if dist2 == EMPTY_DIST:
            continue
        keys = triplet_keys(points[index], points[index1], points[index2],
                            side_shift, tol)
        report['triplets'] += 1
        count = report['keys_per_triplet'].get(len(keys), 0)
        report['keys_per_triplet'][len(keys)] = count + 1
        for key in keys:
            set_index, signature = set_and_signature(key)
            for way in range(WAYS):
                address = (way << 8) | set_index
                if not words[address] & 1:
                    words[address] = pack_hash(signature, index)
                    report['entries'] += 1
                    break
            else:
                report['dropped'] += 1
                if index not in report['dropped_targets']:
                    report['dropped_targets'].append(index)
    return words, report
