#!/usr/bin/env python3
"""Bit-exact reference model of the touch tracking processor (ttp).

The model works frame by frame. Timing-dependent behaviour (when a frame is
handed over, when a register write lands) is decided by the caller, which
calls the methods in the order in which the events reach the block.
"""

import os
import re

import numpy as np

ROWS = 32
COLS = 64
NODES = ROWS * COLS
BEATS = NODES // 4


def _read_lanes():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "ttp_pkg.sv")
    with open(path) as handle:
        match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read())
    return int(match.group(1))


LANES = _read_lanes()
STRIP = COLS // LANES
LANE_CODES = 254 // LANES

BACKGROUND = 0
UNLABELED = 255
PEAK_LIST = 32
MAX_CONTACTS = 10
INF = (1 << 23) - 1

# register map
REG_ID = 0x00
REG_STATUS = 0x01
REG_SCRATCH = 0x02
REG_TOUCH_THRESHOLD = 0x03
REG_DELTA_GAIN = 0x04
REG_BASELINE_SHIFT = 0x05
REG_IDLE_FRAMES = 0x06
REG_FILTER = 0x07
REG_FG_THRESHOLD = 0x08
REG_PEAK_THRESHOLD = 0x09
REG_CONTACT_MIN_WEIGHT = 0x0A
REG_GATE = 0x0B
REG_GAIN1 = 0x0C
REG_FRAMES_IN = 0x20
REG_FRAMES_HANDED = 0x21
REG_FRAMES_DONE = 0x22
REG_FRAMES_DROPPED = 0x23
REG_CMD_ERRORS = 0x24

ID_VALUE = 0x54545001

GAIN_DEFAULTS = [
    (0x6000, 0x4000), (0x5000, 0x3000), (0x4800, 0x2400), (0x4000, 0x2000),
    (0x3C00, 0x1C00), (0x3800, 0x1800), (0x3400, 0x1400), (0x3000, 0x1000),
]

RW_DEFAULTS = {
    REG_SCRATCH: 0,
    REG_TOUCH_THRESHOLD: 200,
    REG_DELTA_GAIN: 0x10,
    REG_BASELINE_SHIFT: 4,
    REG_IDLE_FRAMES: 100,
    REG_FILTER: 0x4124,
    REG_FG_THRESHOLD: 100,
    REG_PEAK_THRESHOLD: 200,
    REG_CONTACT_MIN_WEIGHT: 64,
    REG_GATE: 768,
}
for _index, (_pos, _vel) in enumerate(GAIN_DEFAULTS):
    RW_DEFAULTS[REG_GAIN1 + _index] = (_vel << 16) | _pos

RW_MASKS = {
    REG_SCRATCH: 0xFFFFFFFF,
    REG_TOUCH_THRESHOLD: 0x7FFF,
    REG_DELTA_GAIN: 0xFF,
    REG_BASELINE_SHIFT: 0xF,
    REG_IDLE_FRAMES: 0xFFFF,
    REG_FILTER: 0xFFFF,
    REG_FG_THRESHOLD: 0x7FFF,
    REG_PEAK_THRESHOLD: 0x7FFF,
    REG_CONTACT_MIN_WEIGHT: 0x7FFFF,
    REG_GATE: 0xFFFF,
}
for _index in range(8):
    RW_MASKS[REG_GAIN1 + _index] = 0xFFFFFFFF

OP_WRITE = 0x01
OP_READ = 0x02

BEAT_HEADER = 0x1
BEAT_CONTACT = 0x2
BEAT_LIFTOFF = 0x3
BEAT_READ = 0x8

# header bits 31:8 hold implementation figures
HEADER_FIGURE_MASK = 0x00000000FFFFFF00

NEIGHBOURS = [(-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1)]


def sat16(value):
    return max(-32768, min(32767, value))


def saturate(value, bits):
    return min(value, (1 << bits) - 1)


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ingest

def ingest_nodes(raw, baseline, gain, shift, threshold):
    """Delta, touch map and new baselines of one frame, all nodes at once."""
    raw = raw.astype(np.int64)
    baseline = baseline.astype(np.int64)
    diff = raw - baseline
    delta = np.clip((diff * gain) >> 4, -32768, 32767)
    touched = delta > threshold
    updated = np.where(touched, baseline, baseline + (diff >> shift))
    return delta, touched, updated


# filter

def filter_frame(delta, center, edge, corner, shift):
    padded = np.zeros((ROWS + 2, COLS + 2), dtype=np.int64)
    padded[1:-1, 1:-1] = delta

    def at(dr, dc):
        return padded[1 + dr:1 + dr + ROWS, 1 + dc:1 + dc + COLS]

    total = center * at(0, 0)
    total = total + edge * (at(-1, 0) + at(1, 0) + at(0, -1) + at(0, 1))
    total = total + corner * (at(-1, -1) + at(-1, 1) + at(1, -1) + at(1, 1))
    return np.clip(total >> shift, 0, 32767)


# foreground and peaks

def step_order():
    """Nodes in the order the lanes visit them: by step, then by lane."""
    order = []
    for step in range(NODES // LANES):
        row = step // STRIP
        offset = step % STRIP
        for lane in range(LANES):
            order.append((row, STRIP * lane + offset))
    return order


STEP_ORDER = step_order()


def find_peaks(filtered, fg_threshold, peak_threshold):
    peaks = np.zeros((ROWS, COLS), dtype=bool)
    for row in range(ROWS):
        for col in range(COLS):
            value = filtered[row, col]
            if value < fg_threshold or value < peak_threshold:
                continue
            is_peak = True
            for dr, dc in NEIGHBOURS:
                r, c = row + dr, col + dc
                if not (0 <= r < ROWS and 0 <= c < COLS):
                    continue
                other = filtered[r, c]
                before = (r * COLS + c) < (row * COLS + col)
                if before and value < other:
                    is_peak = False
                if not before and value <= other:
                    is_peak = False
            peaks[row, col] = is_peak
    return peaks


# provisional labels, seam merge and relabel

class LabelResult:
    pass


def label_frame(foreground):
    provisional = np.zeros((ROWS, COLS), dtype=np.int64)
    eq = list(range(256))
    allocated = [False] * 256
    next_code = [lane * LANE_CODES + 1 for lane in range(LANES)]
    last_code = [lane * LANE_CODES + LANE_CODES for lane in range(LANES)]
    unlabeled = 0
    exhausted = False

    def merge(roots):
        winner = min(roots)
        for loser in roots:
            if loser == winner:
                continue
            for code in range(1, 255):
                if eq[code] == loser:
                    eq[code] = winner
        return winner

    for row, col in STEP_ORDER:
        if not foreground[row, col]:
            continue
        lane = col // STRIP
        first = STRIP * lane
        found = []
        for dr, dc in ((0, -1), (-1, -1), (-1, 0), (-1, 1)):
            r, c = row + dr, col + dc
            if r < 0 or c < first or c >= first + STRIP:
                continue
            code = int(provisional[r, c])
            if code in (BACKGROUND, UNLABELED):
                continue
            found.append(code)
        if not found:
            if next_code[lane] <= last_code[lane]:
                code = next_code[lane]
                next_code[lane] += 1
                eq[code] = code
                allocated[code] = True
                provisional[row, col] = code
            else:
                provisional[row, col] = UNLABELED
                unlabeled += 1
                exhausted = True
        else:
            roots = sorted({eq[code] for code in found})
            provisional[row, col] = merge(roots)

    # seams
    for lane in range(LANES - 1):
        boundary = STRIP * (lane + 1)
        for row in range(ROWS):
            for other in (row - 1, row, row + 1):
                if not 0 <= other < ROWS:
                    continue
                left = int(provisional[row, boundary - 1])
                right = int(provisional[other, boundary])
                if left in (BACKGROUND, UNLABELED) or right in (BACKGROUND, UNLABELED):
                    continue
                roots = sorted({eq[left], eq[right]})
                if len(roots) == 2:
                    merge(roots)

    final = provisional.copy()
    for row in range(ROWS):
        for col in range(COLS):
            code = int(provisional[row, col])
            if code not in (BACKGROUND, UNLABELED):
                final[row, col] = eq[code]

    result = LabelResult()
    result.provisional = provisional
    result.final = final
    result.eq = eq
    result.allocated = allocated
    result.unlabeled = unlabeled
    result.exhausted = exhausted
    return result


def component_labels(provisional):
    """Final labels without the table: smallest code of each 8-connected component."""
    final = provisional.copy()
    seen = np.zeros((ROWS, COLS), dtype=bool)
    for row in range(ROWS):
        for col in range(COLS):
            if seen[row, col] or int(provisional[row, col]) in (BACKGROUND, UNLABELED):
                continue
            stack = [(row, col)]
            seen[row, col] = True
            members = []
            while stack:
                r, c = stack.pop()
                members.append((r, c))
                for dr, dc in NEIGHBOURS:
                    rr, cc = r + dr, c + dc
                    if 0 <= rr < ROWS and 0 <= cc < COLS and not seen[rr, cc]:
                        if int(provisional[rr, cc]) not in (BACKGROUND, UNLABELED):
                            seen[rr, cc] = True
                            stack.append((rr, cc))
            smallest = min(int(provisional[r, c]) for r, c in members)
            for r, c in members:
                final[r, c] = smallest
    return final


# statistics

class Record:
    __slots__ = ("wsum", "wx", "wy", "count", "peak_value", "peak_pos",
                 "col_min", "col_max", "row_min", "row_max", "peaks")

    def __init__(self):
        for name in self.__slots__:
            setattr(self, name, 0)

    def add(self, row, col, value):
        weight = value >> 4
        if self.count == 0:
            self.col_min = self.col_max = col
            self.row_min = self.row_max = row
            self.peak_value = value
            self.peak_pos = row * COLS + col
        else:
            self.col_min = min(self.col_min, col)
            self.col_max = max(self.col_max, col)
            self.row_min = min(self.row_min, row)
            self.row_max = max(self.row_max, row)
            position = row * COLS + col
            if value > self.peak_value or (value == self.peak_value and position < self.peak_pos):
                self.peak_value = value
                self.peak_pos = position
        self.wsum = saturate(self.wsum + weight, 19)
        self.wx = saturate(self.wx + weight * col, 25)
        self.wy = saturate(self.wy + weight * row, 24)
        self.count = saturate(self.count + 1, 8)

    def pack(self):
        fields = [(self.wsum, 19), (self.wx, 25), (self.wy, 24), (self.count, 8),
                  (self.peak_value, 15), (self.peak_pos, 11), (self.col_min, 6),
                  (self.col_max, 6), (self.row_min, 5), (self.row_max, 5), (self.peaks, 2)]
        word = 0
        shift = 0
        for value, bits in fields:
            word |= (value & ((1 << bits) - 1)) << shift
            shift += bits
        return word


def statistics(labels, filtered, fg_threshold):
    records = [Record() for _ in range(256)]
    for row in range(ROWS):
        for col in range(COLS):
            label = int(labels[row, col])
            if label in (BACKGROUND, UNLABELED):
                continue
            if filtered[row, col] < fg_threshold:
                continue
            records[label].add(row, col, int(filtered[row, col]))
    return records


# watershed

def watershed(labels, filtered, records, peak_list, code_free):
    """Splits every label with two or more listed peaks; returns new labels and flags."""
    result = labels.copy()
    given = [False] * 256
    split = False
    exhausted = False
    for label in range(1, 255):
        if records[label].peaks < 2:
            continue
        own = [entry for entry in peak_list if entry["final"] == label]
        codes = {}
        for index, entry in enumerate(own):
            if index == 0:
                codes[(entry["row"], entry["col"])] = label
                continue
            code = None
            for candidate in range(1, 255):
                if code_free[candidate] and not given[candidate]:
                    code = candidate
                    break
            if code is None:
                exhausted = True
                continue
            given[code] = True
            codes[(entry["row"], entry["col"])] = code
        members = [(r, c) for r in range(ROWS) for c in range(COLS) if int(labels[r, c]) == label]
        successor = {}
        for r, c in members:
            own = int(filtered[r, c])
            best = None
            best_value = own
            for dr, dc in NEIGHBOURS:
                rr, cc = r + dr, c + dc
                if not (0 <= rr < ROWS and 0 <= cc < COLS):
                    continue
                if int(labels[rr, cc]) != label:
                    continue
                # higher in the peak rule's order: larger, or equal and later in raster order
                value = int(filtered[rr, cc])
                later = dr > 0 or (dr == 0 and dc > 0)
                if value < own or (value == own and not later):
                    continue
                if best is None or value > best_value:
                    best_value = value
                    best = (rr, cc)
            successor[(r, c)] = best
        for r, c in members:
            node = (r, c)
            while successor[node] is not None:
                node = successor[node]
            new = codes.get(node, label)
            if new != label:
                split = True
            result[r, c] = new
    return result, split, exhausted


# tracker

def assign(cost):
    """Minimum-cost assignment as the specification writes it."""
    size = len(cost)
    u = [0] * (size + 1)
    v = [0] * (size + 1)
    p = [0] * (size + 1)
    way = [0] * (size + 1)
    for i in range(1, size + 1):
        p[0] = i
        j0 = 0
        minv = [INF] * (size + 1)
        used = [False] * (size + 1)
        while True:
            used[j0] = True
            i0 = p[j0]
            delta = INF
            j1 = 0
            for j in range(1, size + 1):
                if not used[j]:
                    cur = cost[i0 - 1][j - 1] - u[i0] - v[j]
                    if cur < minv[j]:
                        minv[j] = cur
                        way[j] = j0
                    if minv[j] < delta:
                        delta = minv[j]
                        j1 = j
            for j in range(size + 1):
                if used[j]:
                    u[p[j]] += delta
                    v[j] -= delta
                else:
                    minv[j] -= delta
            j0 = j1
            if p[j0] == 0:
                break
        while True:
            j1 = way[j0]
            p[j0] = p[j1]
            j0 = j1
            if j0 == 0:
                break
    # p[j] is the row (track + 1) given to column j (contact + 1)
    return p


class Track:
    __slots__ = ("valid", "px", "py", "vx", "vy", "age")

    def __init__(self):
        self.valid = False
        self.px = self.py = self.vx = self.vy = 0
        self.age = 0


# beats

def header_beat(frame, contacts, liftoffs, flags, unlabeled):
    return ((BEAT_HEADER << 60) | ((frame & 0xFFF) << 48) | ((contacts & 0xF) << 44)
            | ((liftoffs & 0xF) << 40) | ((flags & 0xFF) << 32) | (min(unlabeled, 255) & 0xFF))


def contact_beat(slot, born, large, x, y, count, peak_value):
    return ((BEAT_CONTACT << 60) | ((slot & 0xF) << 56) | (int(born) << 55) | (int(large) << 54)
            | (to_unsigned(x, 16) << 36) | (to_unsigned(y, 16) << 20) | ((count & 0xFF) << 12)
            | ((peak_value >> 3) & 0xFFF))


def liftoff_beat(slot, x, y):
    return ((BEAT_LIFTOFF << 60) | ((slot & 0xF) << 56) | (to_unsigned(x, 16) << 36)
            | (to_unsigned(y, 16) << 20))


def read_beat(address, value):
    return (BEAT_READ << 60) | ((address & 0xFF) << 48) | (value & 0xFFFFFFFF)


class FrameDetail:
    """Intermediate results of one processed frame, for case checks and debugging."""
    pass


class Ttp:
    def __init__(self):
        self.baselines = np.zeros(NODES, dtype=np.int64)
        self.reset_core()

    # resets and power

    def reset_core(self):
        self.regs = dict(RW_DEFAULTS)
        self.baselines_valid = False
        self.frames_in = 0
        self.frames_handed = 0
        self.frames_done = 0
        self.frames_dropped = 0
        self.cmd_errors = 0
        self.idle_count = 0
        self.pm_idle = False
        self.pm_wake = False
        self.asleep = True
        self.reset_tracking()

    def reset_tracking(self):
        self.tracks = [Track() for _ in range(MAX_CONTACTS)]

    def sleep(self):
        self.asleep = True

    def wake(self):
        self.asleep = False
        self.pm_wake = False
        self.reset_tracking()

    def withdraw_sleep(self, committed):
        """pm_sleep_req falls before pm_sleep_ack has risen.

        While the block still waits for its frames the sleep is cancelled and nothing changes. After
        the commit the sequence completes and the block wakes at once, so the tracks are lost.
        """
        if committed:
            self.sleep()
            self.wake()

    # registers

    def read_register(self, address):
        address &= 0xFF
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return (int(self.asleep) | (int(self.pm_idle) << 2) | (int(self.pm_wake) << 3)
                    | (int(self.baselines_valid) << 4))
        if address in RW_MASKS:
            return self.regs[address]
        counters = {
            REG_FRAMES_IN: self.frames_in,
            REG_FRAMES_HANDED: self.frames_handed,
            REG_FRAMES_DONE: self.frames_done,
            REG_FRAMES_DROPPED: self.frames_dropped,
            REG_CMD_ERRORS: self.cmd_errors,
        }
        if address in counters:
            return counters[address] & 0xFFFFFFFF
        return 0

    def write_register(self, address, value):
        address &= 0xFF
        if address in RW_MASKS:
            self.regs[address] = value & RW_MASKS[address]

    def command(self, words):
        """Runs command words (data, last); returns the read response packets."""
        responses = []
        index = 0
        while index < len(words):
            header, last = words[index]
            index += 1
            opcode = (header >> 24) & 0xFF
            address = (header >> 16) & 0xFF
            count = header & 0xFF
            if opcode == OP_WRITE:
                written = 0
                error = False
                while not last:
                    data, last = words[index]
                    index += 1
                    if written < count:
                        self.write_register(address + written, data)
                        written += 1
                    else:
                        error = True
                if written < count:
                    error = True
                if error:
                    self.cmd_errors += 1
            elif opcode == OP_READ:
                if not last:
                    self.cmd_errors += 1
                    while not last:
                        _, last = words[index]
                        index += 1
                if count:
                    packet = []
                    for offset in range(count):
                        at = (address + offset) & 0xFF
                        packet.append((int(offset == count - 1), read_beat(at, self.read_register(at))))
                    responses.append(packet)
            else:
                self.cmd_errors += 1
                while not last:
                    _, last = words[index]
                    index += 1
        return responses

    # configuration snapshots

    def ingest_config(self):
        return {
            "touch_threshold": self.regs[REG_TOUCH_THRESHOLD],
            "delta_gain": self.regs[REG_DELTA_GAIN],
            "baseline_shift": self.regs[REG_BASELINE_SHIFT],
            "idle_frames": self.regs[REG_IDLE_FRAMES],
        }

    def tracking_config(self):
        filt = self.regs[REG_FILTER]
        return {
            "center": filt & 0xF,
            "edge": (filt >> 4) & 0xF,
            "corner": (filt >> 8) & 0xF,
            "shift": (filt >> 12) & 0xF,
            "fg_threshold": self.regs[REG_FG_THRESHOLD],
            "peak_threshold": self.regs[REG_PEAK_THRESHOLD],
            "contact_min_weight": self.regs[REG_CONTACT_MIN_WEIGHT],
            "gate": self.regs[REG_GATE],
            "gain_pos": [self.regs[REG_GAIN1 + k] & 0xFFFF for k in range(8)],
            "gain_vel": [(self.regs[REG_GAIN1 + k] >> 16) & 0xFFFF for k in range(8)],
        }

    # ingest

    def start_frame(self):
        """The afe_sof beat is taken: latch ingest parameters, count, decide handover."""
        self.frames_in += 1
        frame = {
            "number": self.frames_in & 0xFFF,
            "config": self.ingest_config(),
            "load": not self.baselines_valid,
            "handed": self.baselines_valid and not self.asleep,
        }
        if frame["handed"]:
            self.frames_handed += 1
        return frame

    def finish_frame(self, frame, raw):
        """The frame completes: baselines, touch, idle and wake; returns the deltas."""
        raw = np.asarray(raw, dtype=np.int64).reshape(NODES)
        config = frame["config"]
        if frame["load"]:
            self.baselines = raw.copy()
            self.baselines_valid = True
            frame["delta"] = None
            frame["touch"] = False
            return frame
        delta, touched, updated = ingest_nodes(raw, self.baselines, config["delta_gain"],
                                               config["baseline_shift"], config["touch_threshold"])
        self.baselines = updated
        frame["delta"] = delta.reshape(ROWS, COLS)
        frame["touch"] = bool(touched.any())
        if frame["touch"]:
            self.idle_count = 0
            self.pm_idle = False
            if self.asleep:
                self.pm_wake = True
        else:
            self.idle_count = min(self.idle_count + 1, 65535)
            if self.idle_count >= config["idle_frames"]:
                self.pm_idle = True
        return frame

    def abort_frame(self, frame, raw, beats_taken):
        """A frame cut after some beats: the beats taken update baselines as usual."""
        raw = np.asarray(raw, dtype=np.int64).reshape(NODES)
        nodes = min(beats_taken, BEATS) * 4
        config = frame["config"]
        if frame["load"]:
            self.baselines[:nodes] = raw[:nodes]
        else:
            _, _, updated = ingest_nodes(raw[:nodes], self.baselines[:nodes], config["delta_gain"],
                                         config["baseline_shift"], config["touch_threshold"])
            self.baselines[:nodes] = updated
        if frame["handed"]:
            self.drop_frame()

    def single_beat_frame(self, raw):
        """A beat with both afe_sof and afe_eof: its four nodes are processed, and it is never handed over."""
        self.frames_in += 1
        config = self.ingest_config()
        raw = np.asarray(raw, dtype=np.int64).reshape(NODES)[:4]
        if not self.baselines_valid:
            self.baselines[:4] = raw
            return
        _, _, updated = ingest_nodes(raw, self.baselines[:4], config["delta_gain"],
                                     config["baseline_shift"], config["touch_threshold"])
        self.baselines[:4] = updated

    def partial_update_is_noop(self, raw):
        """True when an aborted frame leaves every baseline as it is, wherever it is cut."""
        raw = np.asarray(raw, dtype=np.int64).reshape(NODES)
        config = self.ingest_config()
        _, _, updated = ingest_nodes(raw, self.baselines, config["delta_gain"],
                                     config["baseline_shift"], config["touch_threshold"])
        return bool((updated == self.baselines).all())

    def drop_frame(self):
        self.frames_done += 1
        self.frames_dropped += 1

    # tracking domain

    def process(self, frame, config=None):
        """Runs the tracking passes on a handed frame; returns the report beats and details."""
        if config is None:
            config = self.tracking_config()
        detail = FrameDetail()
        detail.number = frame["number"]
        delta = frame["delta"]
        filtered = filter_frame(delta, config["center"], config["edge"], config["corner"], config["shift"])
        foreground = filtered >= config["fg_threshold"]
        peaks = find_peaks(filtered, config["fg_threshold"], config["peak_threshold"])

        labels = label_frame(foreground)
        reference = component_labels(labels.provisional)
        assert (reference == labels.final).all(), "flat table and component labels disagree"

        peak_list = []
        overflow = False
        for row, col in STEP_ORDER:
            if not peaks[row, col]:
                continue
            if len(peak_list) == PEAK_LIST:
                overflow = True
                break
            provisional = int(labels.provisional[row, col])
            final = provisional if provisional in (BACKGROUND, UNLABELED) else labels.eq[provisional]
            peak_list.append({"row": row, "col": col, "value": int(filtered[row, col]),
                              "provisional": provisional, "final": final})

        records = statistics(labels.final, filtered, config["fg_threshold"])
        for entry in peak_list:
            if entry["final"] not in (BACKGROUND, UNLABELED):
                record = records[entry["final"]]
                record.peaks = min(record.peaks + 1, 3)

        code_free = [False] * 256
        for code in range(1, 255):
            code_free[code] = not (labels.allocated[code] and labels.eq[code] == code)
        final, split, ws_exhausted = watershed(labels.final, filtered, records, peak_list, code_free)
        if split:
            records = statistics(final, filtered, config["fg_threshold"])

        beats, flags = self.track(records, config, labels, overflow, ws_exhausted, frame["number"])
        self.frames_done += 1

        detail.filtered = filtered
        detail.foreground = foreground
        detail.peaks = peaks
        detail.peak_list = peak_list
        detail.labels = labels
        detail.final = final
        detail.records = records
        detail.split = split
        detail.flags = flags
        detail.beats = beats
        return beats, detail

    def track(self, records, config, labels, overflow, ws_exhausted, number):
        minimum = max(1, config["contact_min_weight"])
        candidates = [label for label in range(1, 255)
                      if records[label].count >= 1 and records[label].wsum >= minimum]
        limit = len(candidates) > MAX_CONTACTS
        kept = sorted(candidates, key=lambda label: (-records[label].wsum, label))[:MAX_CONTACTS]
        kept.sort()
        contacts = []
        for label in kept:
            record = records[label]
            contacts.append({
                "label": label,
                "x": (64 * record.wx) // record.wsum,
                "y": (64 * record.wy) // record.wsum,
                "count": record.count,
                "peak_value": record.peak_value,
            })

        gate = config["gate"]
        big = gate + 1
        predicted = []
        for track in self.tracks:
            predicted.append((sat16(track.px + track.vx), sat16(track.py + track.vy)))
        cost = [[big] * MAX_CONTACTS for _ in range(MAX_CONTACTS)]
        for i, track in enumerate(self.tracks):
            if not track.valid:
                continue
            for j, contact in enumerate(contacts):
                distance = abs(predicted[i][0] - contact["x"]) + abs(predicted[i][1] - contact["y"])
                cost[i][j] = min(distance, big)
        p = assign(cost)

        match_of_track = [None] * MAX_CONTACTS
        matched_contact = [False] * MAX_CONTACTS
        for j in range(1, MAX_CONTACTS + 1):
            i = p[j] - 1
            contact = j - 1
            if i < 0:
                continue
            if self.tracks[i].valid and contact < len(contacts) and cost[i][contact] <= gate:
                match_of_track[i] = contact
                matched_contact[contact] = True

        liftoffs = []
        born = [False] * MAX_CONTACTS
        shown = [None] * MAX_CONTACTS
        for i, track in enumerate(self.tracks):
            if not track.valid:
                continue
            contact_index = match_of_track[i]
            if contact_index is None:
                liftoffs.append(liftoff_beat(i, track.px, track.py))
                track.valid = False
                continue
            contact = contacts[contact_index]
            qx, qy = predicted[i]
            age = track.age
            gain_pos = config["gain_pos"][age - 1]
            gain_vel = config["gain_vel"][age - 1]
            error_x = contact["x"] - qx
            error_y = contact["y"] - qy
            track.px = sat16(qx + ((gain_pos * error_x) >> 15))
            track.vx = sat16(track.vx + ((gain_vel * error_x) >> 15))
            track.py = sat16(qy + ((gain_pos * error_y) >> 15))
            track.vy = sat16(track.vy + ((gain_vel * error_y) >> 15))
            track.age = min(age + 1, 8)
            shown[i] = contact
        for j, contact in enumerate(contacts):
            if matched_contact[j]:
                continue
            slot = next(i for i in range(MAX_CONTACTS) if not self.tracks[i].valid)
            track = self.tracks[slot]
            track.valid = True
            track.px, track.py = contact["x"], contact["y"]
            track.vx = track.vy = 0
            track.age = 1
            born[slot] = True
            shown[slot] = contact

        body = []
        large = False
        for i, track in enumerate(self.tracks):
            if not track.valid:
                continue
            contact = shown[i]
            is_large = contact["count"] == 255
            large = large or is_large
            body.append(contact_beat(i, born[i], is_large, track.px, track.py,
                                     contact["count"], contact["peak_value"]))
        flags = (int(labels.exhausted or ws_exhausted) | (int(overflow) << 1)
                 | (int(limit) << 2) | (int(large) << 3))
        words = [header_beat(number, len(body), len(liftoffs), flags, labels.unlabeled)]
        words += liftoffs + body
        beats = [(int(k == len(words) - 1), word) for k, word in enumerate(words)]
        return beats, flags


def describe(beat):
    """One report beat in words, for logs."""
    last, word = beat
    kind = word >> 60
    if kind == BEAT_HEADER:
        return ("header frame %d contacts %d liftoffs %d flags 0x%02x unlabeled %d%s"
                % ((word >> 48) & 0xFFF, (word >> 44) & 0xF, (word >> 40) & 0xF,
                   (word >> 32) & 0xFF, word & 0xFF, " last" if last else ""))
    if kind in (BEAT_CONTACT, BEAT_LIFTOFF):
        x = (word >> 36) & 0xFFFF
        y = (word >> 20) & 0xFFFF
        x = x - 65536 if x & 0x8000 else x
        y = y - 65536 if y & 0x8000 else y
        if kind == BEAT_LIFTOFF:
            return "liftoff slot %d x %.3f y %.3f%s" % ((word >> 56) & 0xF, x / 64, y / 64,
                                                      " last" if last else "")
        return ("contact slot %d born %d large %d x %.3f y %.3f count %d peak %d%s"
                % ((word >> 56) & 0xF, (word >> 55) & 1, (word >> 54) & 1, x / 64, y / 64,
                   (word >> 12) & 0xFF, (word & 0xFFF) * 8, " last" if last else ""))
    if kind == BEAT_READ:
        return "read 0x%02x = 0x%08x%s" % ((word >> 48) & 0xFF, word & 0xFFFFFFFF, " last" if last else "")
    return "beat 0x%016x" % word


def _best_total(cost):
    size = len(cost)
    best = {0: 0}
    for row in range(size):
        following = {}
        for mask, total in best.items():
            for col in range(size):
                if not mask & (1 << col):
                    key = mask | (1 << col)
                    value = total + cost[row][col]
                    if value < following.get(key, INF * size):
                        following[key] = value
        best = following
    return best[(1 << size) - 1]


def _selftest():
    rng = np.random.default_rng(7)
    for _ in range(20):
        foreground = rng.random((ROWS, COLS)) < 0.45
        labels = label_frame(foreground)
        assert (component_labels(labels.provisional) == labels.final).all()
    for _ in range(200):
        cost = [[int(rng.integers(0, 40)) for _ in range(MAX_CONTACTS)] for _ in range(MAX_CONTACTS)]
        p = assign(cost)
        assert sorted(p[1:]) == list(range(1, MAX_CONTACTS + 1))
        total = sum(cost[p[j] - 1][j - 1] for j in range(1, MAX_CONTACTS + 1))
        assert total == _best_total(cost)
    print("model self-test passed")


if __name__ == "__main__":
    _selftest()
