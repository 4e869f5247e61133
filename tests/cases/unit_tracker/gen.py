#!/usr/bin/env python3
"""Stimulus and expected beats for the tracker unit testbench.

Runs the tracker algorithm of the specification (section Tracker) over a
sequence of frames and writes three files beside this script, which are
generated and must not be edited by hand:

  config.hex   one trk_cfg_t per frame
  records.hex  256 statistics records per frame (labels 0 to 255)
  expect.hex   per frame a summary word and 20 beat slots
  expect_reset.hex   the same with the tracks cleared by a reset before
                     frame RESET_FRAME

Run it from anywhere: python3 gen.py
"""

import os
import random

FRAMES_MAX = 96
BEATS_MAX = 20
RESET_FRAME = 20
INF = (1 << 23) - 1
SLOTS = 10

GAIN_POS = [0x6000, 0x5000, 0x4800, 0x4000, 0x3C00, 0x3800, 0x3400, 0x3000]
GAIN_VEL = [0x4000, 0x3000, 0x2400, 0x2000, 0x1C00, 0x1800, 0x1400, 0x1000]

# widths of the fields of stats_record_t, least significant first
REC_FIELDS = [("wsum", 19), ("wx", 25), ("wy", 24), ("count", 8),
              ("peak_value", 15), ("peak_pos", 11), ("col_min", 6),
              ("col_max", 6), ("row_min", 5), ("row_max", 5), ("peaks", 2)]


def sat16(value):
    return max(-32768, min(32767, value))


def signed_fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


class Config:
    def __init__(self, gate=768, min_weight=64, gain_pos=None, gain_vel=None):
        self.gate = gate
        self.min_weight = min_weight
        self.gain_pos = list(gain_pos or GAIN_POS)
        self.gain_vel = list(gain_vel or GAIN_VEL)

    def packed(self):
        # trk_cfg_t, most significant member first
        value = 0
        fields = [(4, 2), (4, 4), (4, 1), (4, 4), (15, 100), (15, 200),
                  (19, self.min_weight), (16, self.gate)]
        for width, field in fields:
            value = (value << width) | (field & ((1 << width) - 1))
        for gains in (self.gain_pos, self.gain_vel):
            for index in reversed(range(8)):
                value = (value << 16) | gains[index]
        return value


def record(wsum=0, wx=0, wy=0, count=0, peak_value=0, peak_pos=0):
    return {"wsum": wsum, "wx": wx, "wy": wy, "count": count,
            "peak_value": peak_value, "peak_pos": peak_pos, "col_min": 0,
            "col_max": 0, "row_min": 0, "row_max": 0, "peaks": 1}


def blob(x, y, wsum=900, count=9, peak=None):
    """Record whose centroid is near (x, y) in 1/64 node pitch."""
    wx = min((x * wsum) // 64, (1 << 25) - 1)
    wy = min((y * wsum) // 64, (1 << 24) - 1)
    if peak is None:
        peak = min(32767, wsum * 2)
    return record(wsum, wx, wy, count, peak, min(2047, (y // 64) * 64 + x // 64))


def pack_record(fields):
    value = 0
    position = 0
    for name, width in REC_FIELDS:
        assert 0 <= fields[name] < (1 << width), (name, fields[name])
        value |= fields[name] << position
        position += width
    return value


def hungarian(cost):
    """Minimum-cost assignment exactly as written in the specification."""
    n = SLOTS
    u = [0] * (n + 1)
    v = [0] * (n + 1)
    p = [0] * (n + 1)
    way = [0] * (n + 1)
    for i in range(1, n + 1):
        p[0] = i
        j0 = 0
        minv = [INF] * (n + 1)
        used = [False] * (n + 1)
        while True:
            used[j0] = True
            i0 = p[j0]
            delta = INF
            j1 = 0
            for j in range(1, n + 1):
                if not used[j]:
                    cur = cost[i0 - 1][j - 1] - u[i0] - v[j]
                    assert signed_fits(cur, 24)
                    if cur < minv[j]:
                        minv[j] = cur
                        way[j] = j0
                    if minv[j] < delta:
                        delta = minv[j]
                        j1 = j
            for j in range(n + 1):
                if used[j]:
                    u[p[j]] += delta
                    v[j] -= delta
                else:
                    minv[j] -= delta
            assert all(signed_fits(value, 24) for value in u + v)
            j0 = j1
            if p[j0] == 0:
                break
        while True:
            j1 = way[j0]
            p[j0] = p[j1]
            j0 = j1
            if j0 == 0:
                break
    return p


class Tracker:
    def __init__(self):
        self.valid = [False] * SLOTS
        self.px = [0] * SLOTS
        self.py = [0] * SLOTS
        self.vx = [0] * SLOTS
        self.vy = [0] * SLOTS
        self.age = [0] * SLOTS

    def frame(self, records, cfg):
        threshold = max(1, cfg.min_weight)
        candidates = [label for label in range(1, 255)
                      if records[label]["count"] >= 1
                      and records[label]["wsum"] >= threshold]
        contact_limit = len(candidates) > 10
        kept = sorted(candidates, key=lambda label: (-records[label]["wsum"], label))[:10]
        kept.sort()

        contacts = []
        for label in kept:
            rec = records[label]
            x = (64 * rec["wx"]) // rec["wsum"]
            y = (64 * rec["wy"]) // rec["wsum"]
            assert x < 8192 and y < 8192
            contacts.append({"x": x, "y": y, "count": rec["count"],
                             "peak": rec["peak_value"] >> 3})
        large = any(contact["count"] == 255 for contact in contacts)

        big = cfg.gate + 1
        qx = [0] * SLOTS
        qy = [0] * SLOTS
        cost = [[big] * SLOTS for _ in range(SLOTS)]
        for i in range(SLOTS):
            if not self.valid[i]:
                continue
            qx[i] = sat16(self.px[i] + self.vx[i])
            qy[i] = sat16(self.py[i] + self.vy[i])
            for j, contact in enumerate(contacts):
                distance = abs(qx[i] - contact["x"]) + abs(qy[i] - contact["y"])
                cost[i][j] = distance if distance <= cfg.gate else big

        p = hungarian(cost)
        match = [None] * SLOTS
        contact_taken = [False] * len(contacts)
        for j in range(1, SLOTS + 1):
            i = p[j] - 1
            if self.valid[i] and j - 1 < len(contacts) and cost[i][j - 1] <= cfg.gate:
                match[i] = j - 1
                contact_taken[j - 1] = True

        lifted = []
        born = [False] * SLOTS
        source = [None] * SLOTS
        for i in range(SLOTS):
            if not self.valid[i]:
                continue
            if match[i] is None:
                lifted.append((i, self.px[i], self.py[i]))
                self.valid[i] = False
                continue
            contact = contacts[match[i]]
            age = self.age[i]
            gp = cfg.gain_pos[age - 1]
            gv = cfg.gain_vel[age - 1]
            ex = contact["x"] - qx[i]
            ey = contact["y"] - qy[i]
            assert signed_fits(ex, 17) and signed_fits(ey, 17)
            self.px[i] = sat16(qx[i] + ((gp * ex) >> 15))
            self.vx[i] = sat16(self.vx[i] + ((gv * ex) >> 15))
            self.py[i] = sat16(qy[i] + ((gp * ey) >> 15))
            self.vy[i] = sat16(self.vy[i] + ((gv * ey) >> 15))
            self.age[i] = min(age + 1, 8)
            source[i] = match[i]

        for j, contact in enumerate(contacts):
            if contact_taken[j]:
                continue
            slot = self.valid.index(False)
            self.valid[slot] = True
            self.px[slot] = contact["x"]
            self.py[slot] = contact["y"]
            self.vx[slot] = 0
            self.vy[slot] = 0
            self.age[slot] = 1
            born[slot] = True
            source[slot] = j

        beats = []
        for slot, x, y in lifted:
            beats.append((0x3 << 60) | (slot << 56) | ((x & 0xFFFF) << 36)
                         | ((y & 0xFFFF) << 20))
        for slot in range(SLOTS):
            if not self.valid[slot]:
                continue
            contact = contacts[source[slot]]
            beats.append((0x2 << 60) | (slot << 56) | (int(born[slot]) << 55)
                         | (int(contact["count"] == 255) << 54)
                         | ((self.px[slot] & 0xFFFF) << 36)
                         | ((self.py[slot] & 0xFFFF) << 20)
                         | (contact["count"] << 12) | contact["peak"])
        return {"contacts": sum(self.valid), "liftoffs": len(lifted),
                "limit": contact_limit, "large": large, "beats": beats}


def empty_frame():
    return [record() for _ in range(256)]


def place(frame, label, rec):
    frame[label] = rec


def scenario(rng):
    """List of (config, records) frames."""
    frames = []
    default = Config()

    # no candidate at all, only filtered-out records
    frame = empty_frame()
    place(frame, 3, record(wsum=5000, wx=5000 * 10, wy=5000 * 10, count=0))
    place(frame, 4, blob(1000, 1000, wsum=63))
    frames.append((default, frame))

    # births: three contacts, and a record exactly at the weight limit
    def three(step, labels=(5, 17, 40)):
        frame = empty_frame()
        place(frame, labels[0], blob(500 + 40 * step, 600 + 10 * step, wsum=2000))
        place(frame, labels[1], blob(2500 - 30 * step, 900, wsum=1500, count=255))
        place(frame, labels[2], blob(1200, 1500 + 50 * step, wsum=64, count=3))
        return frame

    for step in range(10):
        labels = (5, 17, 40) if step % 3 else (60, 12, 33)
        frames.append((default, three(step, labels)))

    # the middle contact lifts off, the others stay
    frame = three(10)
    frame[17] = record()
    frames.append((default, frame))

    # gate miss: the first contact jumps, lifts off and is born again in the
    # freed slot, and a fourth contact is born in the next free slot
    frame = three(11)
    frame[17] = record()
    place(frame, 5, blob(3900, 100, wsum=2000))
    place(frame, 90, blob(2000, 1900, wsum=700))
    frames.append((default, frame))
    for step in range(2):
        frame = empty_frame()
        place(frame, 5, blob(3900, 100 + 20 * step, wsum=2000))
        place(frame, 90, blob(2000 - 20 * step, 1900, wsum=700))
        frames.append((default, frame))
    frames.append((default, empty_frame()))

    # crossing pair on one row, assignment by prediction keeps them apart
    for step in range(9):
        frame = empty_frame()
        left = 1000 + 150 * step
        right = 2200 - 150 * step
        labels = (7, 8) if step % 2 else (8, 7)
        place(frame, labels[0], blob(left, 1000, wsum=1200))
        place(frame, labels[1], blob(right, 1000, wsum=1200))
        frames.append((default, frame))
    frames.append((default, empty_frame()))

    # equal costs: two tracks and two contacts symmetric to them
    frame = empty_frame()
    place(frame, 20, blob(1000, 1000, wsum=1000))
    place(frame, 21, blob(1200, 1000, wsum=1000))
    frames.append((default, frame))
    frame = empty_frame()
    place(frame, 30, blob(1100, 950, wsum=1000))
    place(frame, 31, blob(1100, 1050, wsum=1000))
    frames.append((default, frame))
    frame = empty_frame()
    place(frame, 30, blob(1100, 1000, wsum=1000))
    place(frame, 31, blob(1100, 1000, wsum=1000))
    place(frame, 32, blob(1100, 1000, wsum=1000))
    frames.append((default, frame))
    frames.append((default, empty_frame()))

    # more than ten candidates, with equal wsum across the cut
    labels = [200, 3, 150, 77, 9, 250, 1, 254, 128, 64, 33, 99, 180]
    weights = [900, 900, 3000, 900, 900, 3000, 1500, 1500, 2000, 3000, 3000, 1200, 3000]
    frame = empty_frame()
    for index, label in enumerate(labels):
        place(frame, label, blob(300 * index + 100, 150 * index + 50, wsum=weights[index]))
    frames.append((default, frame))
    frame = empty_frame()
    for index, label in enumerate(labels):
        place(frame, label, blob(300 * index + 130, 150 * index + 60, wsum=800))
    frames.append((default, frame))

    # zero weight limit, saturated sums, and a full panel of contacts
    lenient = Config(min_weight=0)
    frame = empty_frame()
    place(frame, 2, record(wsum=0, count=5))
    place(frame, 11, record(wsum=1, wx=63, wy=31, count=1, peak_value=7))
    place(frame, 12, record(wsum=(1 << 19) - 1, wx=(1 << 25) - 1, wy=(1 << 24) - 1,
                            count=255, peak_value=32767))
    frames.append((lenient, frame))
    frames.append((default, empty_frame()))

    # wide gate and large gains drive positions and velocities into saturation
    wild = Config(gate=65535, gain_pos=[0xFFFF] * 8, gain_vel=[0xFFFF] * 8)
    for step in range(12):
        frame = empty_frame()
        x = 0 if step % 2 else 4032
        y = 1984 if step % 3 else 0
        place(frame, 44, blob(x, y, wsum=1000))
        frames.append((wild, frame))
    frames.append((default, empty_frame()))

    # exactly ten candidates, then eleven
    for number in (10, 11):
        frame = empty_frame()
        for index in range(number):
            place(frame, 100 + 7 * index, blob(350 * index + 200, 1000, wsum=500 + index))
        frames.append((default, frame))
    frames.append((default, empty_frame()))

    # equal running minimums in the assignment: the first column must win
    exact = 1024
    for tracks, contacts in [([(1200, 1100), (1100, 1200)], [(1000, 1100), (1400, 1100), (1200, 1200)]),
                             ([(1100, 1100), (1300, 1200)], [(1400, 1100), (1300, 1000)])]:
        for positions, first in ((tracks, 50), (contacts, 60)):
            frame = empty_frame()
            for offset, (x, y) in enumerate(positions):
                place(frame, first + offset, blob(x, y, wsum=exact))
            frames.append((default, frame))
        frames.append((default, empty_frame()))

    # a contact exactly at the gate is matched, one beyond it is born
    frame = empty_frame()
    place(frame, 90, blob(1000, 1000, wsum=exact))
    place(frame, 91, blob(3000, 1000, wsum=exact))
    frames.append((default, frame))
    frame = empty_frame()
    place(frame, 92, blob(1500, 1268, wsum=exact))
    place(frame, 93, blob(3500, 1269, wsum=exact))
    frames.append((default, frame))
    frames.append((default, empty_frame()))

    # random walks with births, deaths and crowding
    positions = {}
    for step in range(FRAMES_MAX - len(frames)):
        gate = rng.choice([768, 768, 300, 2000])
        cfg = Config(gate=gate, min_weight=rng.choice([64, 64, 0, 500]),
                     gain_pos=[rng.randrange(0x8000) for _ in range(8)],
                     gain_vel=[rng.randrange(0x4000) for _ in range(8)])
        for key in list(positions):
            if rng.random() < 0.1:
                del positions[key]
        while len(positions) < rng.randrange(14) and len(positions) < 14:
            positions[rng.randrange(1, 255)] = (rng.randrange(4033), rng.randrange(1985))
        frame = empty_frame()
        moved = {}
        for label, (x, y) in positions.items():
            x = max(0, min(4032, x + rng.randrange(-200, 201)))
            y = max(0, min(1984, y + rng.randrange(-200, 201)))
            new_label = rng.randrange(1, 255) if rng.random() < 0.3 else label
            while new_label in moved:
                new_label = rng.randrange(1, 255)
            moved[new_label] = (x, y)
            wsum = rng.choice([rng.randrange(40, 6000), 1500])
            place(frame, new_label, blob(x, y, wsum=wsum,
                                         count=rng.choice([rng.randrange(1, 255), 255])))
        positions = moved
        frames.append((cfg, frame))
    return frames


def write_expected(path, frames, reset_frame):
    tracker = Tracker()
    with open(path, "w") as handle:
        handle.write("// generated by gen.py, do not edit\n")
        for index, (cfg, records) in enumerate(frames):
            if index == reset_frame:
                tracker = Tracker()
            summary = tracker.frame(records, cfg)
            beats = summary["beats"]
            word = (summary["contacts"] | (summary["liftoffs"] << 4)
                    | (int(summary["limit"]) << 8) | (int(summary["large"]) << 9)
                    | (len(beats) << 16))
            handle.write("// frame %d\n" % index)
            handle.write("%016x\n" % word)
            for slot in range(BEATS_MAX):
                handle.write("%016x\n" % (beats[slot] if slot < len(beats) else 0))


def main():
    rng = random.Random(20250117)
    frames = scenario(rng)
    assert len(frames) == FRAMES_MAX
    here = os.path.dirname(os.path.abspath(__file__))
    note = "// generated by gen.py, do not edit\n"
    with open(os.path.join(here, "config.hex"), "w") as config_file, \
            open(os.path.join(here, "records.hex"), "w") as record_file:
        for handle in (config_file, record_file):
            handle.write(note)
        for cfg, records in frames:
            config_file.write("%085x\n" % cfg.packed())
            for rec in records:
                record_file.write("%032x\n" % pack_record(rec))
    write_expected(os.path.join(here, "expect.hex"), frames, None)
    write_expected(os.path.join(here, "expect_reset.hex"), frames, RESET_FRAME)


if __name__ == "__main__":
    main()
