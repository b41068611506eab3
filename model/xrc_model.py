"""Reference model of the Vitreous-XRC compactor, window by window."""

MARKER_PATTERN = 0xB8
SKIP_WORD = 0x4747
FRAME_DATA_WORDS = 16
SHIFTS = 32
CHAINS = 8
MISR_BITS = 24
MISR_MASK = (1 << MISR_BITS) - 1
MAX_X = 16
MISR_TAPS = (17, 22, 23)

VERDICT_PASS = 0
VERDICT_FAIL = 1
VERDICT_ABORTED = 2
VERDICT_ABSENT = 3
RECORD_LANES = 7

KIND_DATA = 0
KIND_GOOD = 1
KIND_MISSING = 2
KIND_LOST = 3

SETTLE_CYCLES = 32
DESKEW_SLICES = 32


def popcount(value):
    return bin(value).count("1")


def parity(value):
    return popcount(value) & 1


# misr and x tracker

def misr_step(state, data):
    feedback = (state >> (MISR_BITS - 1)) & 1
    following = (state << 1) & MISR_MASK
    if feedback:
        following |= 1
        for tap in MISR_TAPS:
            following ^= 1 << tap
    for chain in range(CHAINS):
        if (data >> chain) & 1:
            following ^= 1 << (3 * chain)
    return following


def x_vector(x_map, shift):
    vector = 0
    for chain in range(CHAINS):
        vector |= ((x_map[chain] >> shift) & 1) << chain
    return vector


def select_mask(x_map):
    counts = [popcount(chain_map) for chain_map in x_map]
    mask = 0
    while sum(counts[c] for c in range(CHAINS) if not (mask >> c) & 1) > MAX_X:
        open_chains = [c for c in range(CHAINS) if not (mask >> c) & 1]
        worst = max(open_chains, key=lambda c: (counts[c], -c))
        mask |= 1 << worst
    return mask


def compress(slices, x_map, mask):
    misr = 0
    columns = [0] * MAX_X
    count = 0
    overflow = False
    for shift in range(SHIFTS):
        data = (slices[shift] | mask) & 0xFF
        unknown = x_vector(x_map, shift) & ~mask
        misr = misr_step(misr, data)
        columns = [misr_step(column, 0) for column in columns]
        for chain in range(CHAINS):
            if (unknown >> chain) & 1:
                if count == MAX_X:
                    overflow = True
                else:
                    columns[count] ^= 1 << (3 * chain)
                    count += 1
    return misr, columns, overflow


# solver

def solve(columns):
    rows = []
    for row in range(MISR_BITS):
        x_part = 0
        for column in range(MAX_X):
            x_part |= ((columns[column] >> row) & 1) << column
        rows.append((1 << (16 + row)) | x_part)
    used = [False] * MISR_BITS
    for _step in range(MAX_X):
        candidates = [r for r in range(MISR_BITS) if rows[r] & 1 and not used[r]]
        if candidates:
            pivot = candidates[0]
            used[pivot] = True
            for r in range(MISR_BITS):
                if r != pivot and rows[r] & 1:
                    rows[r] ^= rows[pivot]
        rows = [(row & ~0xFFFF) | ((row & 0xFFFF) >> 1) for row in rows]
    return rows, used


def signature(rows, used, misr):
    value = 0
    free = 0
    for r in range(MISR_BITS):
        value |= parity((rows[r] >> 16) & misr) << r
        free |= (0 if used[r] else 1) << r
    return value, free


def window_result(slices, x_map):
    """Signature, X-free mask, masked chains and X overflow of one lane window."""
    mask = select_mask(x_map)
    misr, columns, overflow = compress(slices, x_map, mask)
    rows, used = solve(columns)
    value, free = signature(rows, used, misr)
    return {"signature": value, "free": free, "mask": mask, "misr": misr, "x_overflow": overflow}


def compare(result, expected_rows):
    """Verdict of a lane window and its error bits."""
    if result["x_overflow"]:
        return VERDICT_ABORTED, 0
    error = (result["signature"] ^ expected_rows) & result["free"]
    return (VERDICT_FAIL if error else VERDICT_PASS), error


# stream formats

def xlist_words(tag, x_map):
    chains = 0
    for chain in range(CHAINS):
        if x_map[chain]:
            chains |= 1 << chain
    words = [(tag & 0xFF) | (chains << 8)]
    words += [x_map[c] for c in range(CHAINS) if (chains >> c) & 1]
    return words


def words_to_beats(words, filler=0):
    padded = list(words) + ([filler] if len(words) % 2 else [])
    return [padded[i] | (padded[i + 1] << 32) for i in range(0, len(padded), 2)]


def parse_xlist(beats):
    words = []
    for beat in beats:
        words += [beat & 0xFFFFFFFF, beat >> 32]
    header = words[0]
    chains = (header >> 8) & 0xFF
    x_map = [0] * CHAINS
    position = 1
    for chain in range(CHAINS):
        if (chains >> chain) & 1:
            x_map[chain] = words[position]
            position += 1
    return header & 0xFF, x_map


def expected_word(tag, rows):
    return ((tag & 0xFF) << 24) | (rows & MISR_MASK)


def result_beats(window, sequence, lanes):
    """lanes: one (verdict, signature, free, mask) tuple a lane; lanes past the list are absent."""
    head = window & 0xFF
    for lane in range(RECORD_LANES):
        verdict = lanes[lane][0] if lane < len(lanes) else VERDICT_ABSENT
        head |= verdict << (8 + 2 * lane)
    head |= (sequence & 0xFF) << 24
    beats = [head]
    for lane, (_verdict, value, free, mask) in enumerate(lanes):
        beats.append(value | (free << 24) | (mask << 48) | (lane << 56))
    return beats


def fail_log_words(window, sequence, verdicts, errors):
    fails = 0
    aborts = 0
    for lane, verdict in enumerate(verdicts):
        if verdict == VERDICT_FAIL:
            fails |= 1 << lane
        if verdict == VERDICT_ABORTED:
            aborts |= 1 << lane
    low = (window & 0xFF) | (fails << 8) | (aborts << 16) | ((sequence & 0xFF) << 24)
    high = 0
    if fails:
        first = (fails & -fails).bit_length() - 1
        high = errors[first] | (first << 24)
    return low, high


# lane framing

def slices_to_words(slices):
    return [slices[2 * j] | (slices[2 * j + 1] << 8) for j in range(FRAME_DATA_WORDS)]


def words_to_slices(words):
    slices = []
    for word in words:
        slices += [word & 0xFF, word >> 8]
    return slices


def frame(window, words):
    return [(MARKER_PATTERN << 8) | (window & 0xFF)] + list(words)


def offset_stream(words, offset, fill=0):
    """Pin words of a word stream delayed by offset bits (bit 0 is the earliest)."""
    bits = [(fill >> b) & 1 for b in range(offset)]
    for word in words:
        bits += [(word >> b) & 1 for b in range(16)]
    return [sum(bits[16 * j + b] << b for b in range(16)) for j in range(len(bits) // 16)]


class Aligner:
    """Receiver of one lane: word alignment, skip removal and marker checks.

    Entries are (kind, payload) with the kinds of the elastic buffer. While
    hunting it follows one candidate at a time, at the lowest matching offset.
    """

    def __init__(self):
        self.previous = 0
        self.state = "hunt"
        self.offset = 0
        self.number = 0
        self.markers = 0
        self.remaining = 0
        self.misses = 0

    def push(self, word):
        entries = []
        combined = (word << 16) | self.previous
        self.previous = word
        if self.state == "hunt":
            for k in range(16):
                aligned = (combined >> k) & 0xFFFF
                if aligned >> 8 == MARKER_PATTERN:
                    self.state = "candidate"
                    self.offset = k
                    self.number = aligned & 0xFF
                    self.markers = 1
                    self.remaining = FRAME_DATA_WORDS
                    break
            return entries
        aligned = (combined >> self.offset) & 0xFFFF
        if self.remaining:
            self.remaining -= 1
            if self.state == "locked":
                entries.append((KIND_DATA, aligned))
            return entries
        if aligned == SKIP_WORD:
            return entries
        expected = (self.number + 1) & 0xFF
        if self.state == "candidate":
            if aligned == (MARKER_PATTERN << 8) | expected:
                self.number = expected
                self.markers += 1
                self.remaining = FRAME_DATA_WORDS
                if self.markers == 3:
                    self.state = "locked"
                    self.misses = 0
                    entries.append((KIND_GOOD, expected))
            else:
                self.state = "hunt"
            return entries
        self.number = expected
        self.remaining = FRAME_DATA_WORDS
        if aligned == (MARKER_PATTERN << 8) | expected:
            self.misses = 0
            entries.append((KIND_GOOD, expected))
        else:
            self.misses += 1
            if self.misses == 2:
                self.state = "hunt"
                entries.append((KIND_LOST, 0))
            else:
                entries.append((KIND_MISSING, expected))
        return entries


def windows_from_entries(entries):
    """Closed windows of an entry list: (number, data words, open_ok, close_ok)."""
    windows = []
    current = None
    for kind, payload in entries:
        if kind == KIND_DATA:
            if current is not None:
                current[1].append(payload)
            continue
        if current is not None:
            complete = len(current[1]) == FRAME_DATA_WORDS
            windows.append((current[0], current[1], current[2], kind == KIND_GOOD and complete))
        current = None if kind == KIND_LOST else [payload, [], kind == KIND_GOOD]
    return windows


# deskew

def join_lanes(frame_starts, settle_lane=None):
    """Window from which each lane is released, given the window numbers of the
    frame starts that each lane holds, oldest first, when the active set forms.

    The active set starts at the first frame start of the first lane (or of
    settle_lane). A lane joins at that window if it holds it; a lane whose
    frames are all older waits, and a lane that only holds newer frames joins
    at its oldest one when the active set reaches it.
    """
    lanes = list(frame_starts)
    first = settle_lane if settle_lane is not None else next(i for i, s in enumerate(lanes) if s)
    start = lanes[first][0]
    joins = []
    for starts in lanes:
        later = [w for w in starts if ((w - start) & 0xFF) < 128]
        if not later:
            joins.append(None)
        else:
            joins.append(min(later, key=lambda w: (w - start) & 0xFF))
    return joins


def later(a, b):
    return 1 <= ((a - b) & 0xFF) <= 127


def start_active_set(presented, enabled=None, full_after=DESKEW_SLICES - 1):
    """Start of a new active set, when no lane is active.

    presented[i] lists (cycle, window) for every frame start that reaches the
    head of waiting lane i, in order of cycle. The earliest (the lowest lane on
    a tie) opens the settle time at its window W, and a later window presented
    before the start opens it again at that window. The set starts SETTLE_CYCLES
    after the opening, or earlier in the cycle in which every enabled lane
    presents W, or in which a lane that presents W has been full_after cycles at
    its head (full, with a slice in every cycle). Lanes that present W by then
    join at W. No lane holds back the start: every other enabled lane joins at
    its first frame start of a window later than W, as the pause at the frame
    starts of the running set waits for it within the skew budget.

    Returns (W, start cycle, window at which each lane joins or None).
    """
    lanes = [list(starts) for starts in presented]
    enabled = enabled if enabled is not None else [True] * len(lanes)
    events = sorted((cycle, lane, window)
                    for lane, starts in enumerate(lanes) if enabled[lane]
                    for cycle, window in starts)
    opened, _lane, window = events[0]
    while True:
        holding = []
        for lane, starts in enumerate(lanes):
            cycles = [cycle for cycle, number in starts if number == window and cycle >= opened]
            holding.append(cycles[0] if cycles and enabled[lane] else None)
        start = opened + SETTLE_CYCLES
        if full_after is not None:
            start = min([start] + [cycle + full_after for cycle in holding if cycle is not None])
        if all(holding[lane] is not None for lane in range(len(lanes)) if enabled[lane]):
            start = min(start, max(cycle for cycle in holding if cycle is not None))
        newer = [(cycle, number) for cycle, _lane, number in events
                 if opened < cycle < start and later(number, window)]
        if not newer:
            break
        opened, window = newer[0]

    joins = []
    for lane, starts in enumerate(lanes):
        if not enabled[lane]:
            joins.append(None)
        elif holding[lane] is not None and holding[lane] <= start:
            joins.append(window)
        else:
            after = [number for _cycle, number in starts if later(number, window)]
            joins.append(after[0] if after else None)
    return window, start, joins
