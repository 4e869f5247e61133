#!/usr/bin/env python3
"""Two frames of deltas for the tracking domain testbench and the reports
expected for them, per the specification, sections "Filter", "Foreground and
peaks", "Provisional labels", "Statistics", "Tracker" and "Report", at the
register defaults.

The frames carry three single-peaked contacts, one across a lane seam and one
on the panel edge, so no component is split and the second frame matches
every track with no motion. Writes frames.hex (512 beats a frame) and
reports.hex (the beats of both reports, header bits 31:8 zero, since they are
implementation figures).
"""
import importlib.util
import os
import re


def load(name):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", name, "gen.py")
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


filter_gen = load("unit_filter")
stats_gen = load("unit_stats")

def lanes():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "rtl", "ttp_pkg.sv")
    with open(path) as handle:
        return int(re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read()).group(1))


# contacts take slots in label order, and the labels follow the lane count of the package
ROWS, COLS, LANES = 32, 64, lanes()
FG_THRESHOLD, PEAK_THRESHOLD, CONTACT_MIN_WEIGHT = 100, 200, 64
CONTACTS = [(6, 31, 2400), (20, 10, 1800), (29, 60, 2100)]


def deltas():
    frame = [((r * 7 + c * 13) % 41) - 20 for r in range(ROWS) for c in range(COLS)]
    for r0, c0, height in CONTACTS:
        for r in range(ROWS):
            for c in range(COLS):
                d2 = (r - r0) ** 2 + (c - c0) ** 2
                if d2 <= 9:
                    frame[r * COLS + c] += height // (1 + d2)
    return frame


def labels_of(fore):
    width, codes = COLS // LANES, 254 // LANES
    code = [0] * (ROWS * COLS)
    for lane in range(LANES):
        parent = {}
        next_code = lane * codes + 1
        for r in range(ROWS):
            for c in range(lane * width, lane * width + width):
                if not fore[r * COLS + c]:
                    continue
                near = []
                for dr, dc in ((0, -1), (-1, -1), (-1, 0), (-1, 1)):
                    rr, cc = r + dr, c + dc
                    if rr >= 0 and lane * width <= cc < lane * width + width and code[rr * COLS + cc]:
                        near.append(code[rr * COLS + cc])
                if not near:
                    assert next_code < lane * codes + 1 + codes
                    code[r * COLS + c] = next_code
                    next_code += 1
                else:
                    code[r * COLS + c] = min(near)
    # final label: smallest code of each 8-connected component
    final = [0] * (ROWS * COLS)
    seen = set()
    for n in range(ROWS * COLS):
        if not code[n] or n in seen:
            continue
        stack, members = [n], []
        seen.add(n)
        while stack:
            m = stack.pop()
            members.append(m)
            r, c = divmod(m, COLS)
            for dr in (-1, 0, 1):
                for dc in (-1, 0, 1):
                    rr, cc = r + dr, c + dc
                    q = rr * COLS + cc
                    if 0 <= rr < ROWS and 0 <= cc < COLS and code[q] and q not in seen:
                        seen.add(q)
                        stack.append(q)
        smallest = min(code[m] for m in members)
        for m in members:
            final[m] = smallest
    return final


def peaks_of(f, final):
    peaks = []
    for n in range(ROWS * COLS):
        if f[n] < FG_THRESHOLD or f[n] < PEAK_THRESHOLD:
            continue
        r, c = divmod(n, COLS)
        ok = True
        for dr in (-1, 0, 1):
            for dc in (-1, 0, 1):
                rr, cc = r + dr, c + dc
                if (dr or dc) and 0 <= rr < ROWS and 0 <= cc < COLS:
                    q = rr * COLS + cc
                    ok &= f[n] >= f[q] if q < n else f[n] > f[q]
        if ok:
            peaks.append(final[n])
    return peaks


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def main():
    delta = deltas()
    f = filter_gen.filtered(delta, 4, 2, 1, 4)
    final = labels_of([v >= FG_THRESHOLD for v in f])
    peaks = peaks_of(f, final)
    assert sorted(peaks) == sorted(set(peaks)), "a component with two peaks"
    records = stats_gen.records(final, f, peaks)
    contacts = []
    for label in range(1, 255):
        rec = records[label]
        wsum, wx, wy = field(rec, 0, 19), field(rec, 19, 25), field(rec, 44, 24)
        count, peak = field(rec, 68, 8), field(rec, 76, 15)
        if count >= 1 and wsum >= max(1, CONTACT_MIN_WEIGHT):
            contacts.append((label, wsum, 64 * wx // wsum, 64 * wy // wsum, count, peak))
    assert len(contacts) == len(CONTACTS), contacts
    beats = []
    for frame, born in ((0x101, 1), (0x102, 0)):
        beats.append((1 << 60) | (frame << 48) | (len(contacts) << 44))
        for slot, (_, _, x, y, count, peak) in enumerate(contacts):
            beats.append((2 << 60) | (slot << 56) | (born << 55) | (int(count == 255) << 54)
                         | (x << 36) | (y << 20) | (count << 12) | (peak >> 3))
    with open("frames.hex", "w") as out:
        out.write("// generated by gen.py\n")
        for _ in range(2):
            for j in range(512):
                value = 0
                for i in range(4):
                    value |= (delta[4 * j + i] & 0xFFFF) << (16 * i)
                out.write(f"{value:016x}\n")
    with open("reports.hex", "w") as out:
        out.write("// generated by gen.py\n")
        for beat in beats:
            out.write(f"{beat:016x}\n")
    print(len(beats), "beats;", contacts)


if __name__ == "__main__":
    main()
