#!/usr/bin/env python3
# Writes the cases of the labeler and watershed unit testbenches. Every .hex file below this
# folder is generated: run this script to remake them, and never edit them by hand.
import os
import random
import sys
from types import SimpleNamespace

import numpy as np

ROWS, COLS = 32, 64
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))
import ttp_model  # noqa: E402
ORDER = [(-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1)]
BACKGROUND, UNLABELED = 0, 255


def inside(r, c):
    return 0 <= r < ROWS and 0 <= c < COLS


def label_pass(f, foreground, P):
    W = COLS // P
    codes = 254 // P
    provisional = [[BACKGROUND] * COLS for _ in range(ROWS)]
    eq = list(range(256))
    used = [0] * P
    unlabeled = 0
    exhausted = False

    for t in range(2048 // P):
        r, o = t // W, t % W
        for lane in range(P):
            c = W * lane + o
            if f[r][c] < foreground:
                provisional[r][c] = BACKGROUND
                continue

            # visited neighbors in the strip: W, NW, N, NE
            neighbors = []
            if o > 0:
                neighbors.append((r, c - 1))
            if r > 0 and o > 0:
                neighbors.append((r - 1, c - 1))
            if r > 0:
                neighbors.append((r - 1, c))
            if r > 0 and o < W - 1:
                neighbors.append((r - 1, c + 1))
            labels = [provisional[y][x] for (y, x) in neighbors
                      if provisional[y][x] not in (BACKGROUND, UNLABELED)]

            # new code
            if not labels:
                if used[lane] < codes:
                    code = lane * codes + 1 + used[lane]
                    used[lane] += 1
                    eq[code] = code
                    provisional[r][c] = code
                else:
                    provisional[r][c] = UNLABELED
                    unlabeled += 1
                    exhausted = True
                continue

            # smallest root, merge of two
            roots = sorted(set(eq[x] for x in labels))
            assert len(roots) <= 2, "three roots cannot meet in 8-connectivity"
            winner = roots[0]
            for loser in roots[1:]:
                for i in range(1, 255):
                    if eq[i] == loser:
                        eq[i] = winner
            provisional[r][c] = winner

    allocated = [False] * 256
    for lane in range(P):
        for j in range(used[lane]):
            allocated[lane * codes + 1 + j] = True
    return provisional, eq, allocated, min(unlabeled, 255), exhausted


def seam_relabel(provisional, eq, P):
    W = COLS // P
    eq = list(eq)

    # seam pairs in seam, row and pair order
    for seam in range(P - 1):
        b = W * (seam + 1)
        for r in range(ROWS):
            for other in (r - 1, r, r + 1):
                if not (0 <= other < ROWS):
                    continue
                a, bb = provisional[r][b - 1], provisional[other][b]
                if a in (BACKGROUND, UNLABELED) or bb in (BACKGROUND, UNLABELED):
                    continue
                root_a, root_b = eq[a], eq[bb]
                if root_a != root_b:
                    winner, loser = min(root_a, root_b), max(root_a, root_b)
                    for i in range(1, 255):
                        if eq[i] == loser:
                            eq[i] = winner

    final = [[eq[x] if x not in (BACKGROUND, UNLABELED) else x for x in row] for row in provisional]
    return final, eq


def components_check(provisional, final):
    # the same labels without the table: components of labeled nodes, each its smallest code
    seen = [[False] * COLS for _ in range(ROWS)]
    for r in range(ROWS):
        for c in range(COLS):
            if seen[r][c] or provisional[r][c] in (BACKGROUND, UNLABELED):
                continue
            stack, component = [(r, c)], []
            seen[r][c] = True
            while stack:
                y, x = stack.pop()
                component.append((y, x))
                for dy, dx in ORDER:
                    yy, xx = y + dy, x + dx
                    if inside(yy, xx) and not seen[yy][xx] and provisional[yy][xx] not in (BACKGROUND, UNLABELED):
                        seen[yy][xx] = True
                        stack.append((yy, xx))
            smallest = min(provisional[y][x] for y, x in component)
            for y, x in component:
                assert final[y][x] == smallest, "relabel differs from the component reference"


def peaks(f, foreground, threshold, P):
    W = COLS // P
    found = []
    for t in range(2048 // P):
        r, o = t // W, t % W
        for lane in range(P):
            c = W * lane + o
            v = f[r][c]
            if v < foreground or v < threshold:
                continue
            ok = True
            for dy, dx in ORDER:
                y, x = r + dy, c + dx
                if not inside(y, x):
                    continue
                earlier = (64 * y + x) < (64 * r + c)
                if earlier and not v >= f[y][x]:
                    ok = False
                if not earlier and not v > f[y][x]:
                    ok = False
            if ok:
                found.append((r, c))
    return found[:32], len(found) > 32


def records(f, final, peak_list):
    result = {}
    for r in range(ROWS):
        for c in range(COLS):
            L = final[r][c]
            if L in (BACKGROUND, UNLABELED):
                continue
            record = result.setdefault(L, dict(count=0, row_min=r, row_max=r, col_min=c, col_max=c,
                                               peak_value=-1, peak_pos=0, peaks=0))
            record['count'] = min(255, record['count'] + 1)
            record['row_min'] = min(record['row_min'], r)
            record['row_max'] = max(record['row_max'], r)
            record['col_min'] = min(record['col_min'], c)
            record['col_max'] = max(record['col_max'], c)
            if f[r][c] > record['peak_value']:
                record['peak_value'] = f[r][c]
                record['peak_pos'] = 64 * r + c
    for (r, c) in peak_list:
        L = final[r][c]
        if L in (BACKGROUND, UNLABELED):
            continue
        result[L]['peaks'] = min(3, result[L]['peaks'] + 1)
    return result


def pack_record(record):
    # the sums stay zero, because the watershed does not read them
    if record is None:
        return 0
    value = 0
    value |= record['count'] << 68
    value |= record['peak_value'] << 76
    value |= record['peak_pos'] << 91
    value |= record['col_min'] << 102
    value |= record['col_max'] << 108
    value |= record['row_min'] << 114
    value |= record['row_max'] << 119
    value |= record['peaks'] << 124
    return value


def watershed(f, final, peak_list, all_records, code_free):
    # expected labels from the reference model
    records = [SimpleNamespace(peaks=all_records[L]['peaks'] if L in all_records else 0) for L in range(256)]
    entries = [dict(row=r, col=c, final=final[r][c]) for (r, c) in peak_list]
    labels, split, exhausted = ttp_model.watershed(np.array(final, dtype=np.int64), np.array(f, dtype=np.int64),
                                                   records, entries, [bool(x) for x in code_free])
    labels = [[int(x) for x in row] for row in labels]

    # Every node of a split label must be resolved. A listed peak of a label with two or more peaks
    # may be, and no other node.
    split_labels = {final[r][c] for r in range(ROWS) for c in range(COLS) if labels[r][c] != final[r][c]}
    required = [[final[r][c] in split_labels for c in range(COLS)] for r in range(ROWS)]
    allowed = [row[:] for row in required]
    for (r, c) in peak_list:
        L = final[r][c]
        if L in all_records and all_records[L]['peaks'] >= 2:
            allowed[r][c] = True
    return labels, split, exhausted, required, allowed


def resolved_words(required, allowed):
    # required nodes in bits 7:0, allowed nodes in bits 15:8, node m of the word in bit m
    words = []
    for a in range(256):
        r, k = a // 8, a % 8
        word = 0
        for m in range(8):
            word |= int(required[r][8 * m + k]) << m
            word |= int(allowed[r][8 * m + k]) << (8 + m)
        words.append(word)
    return words


def words16(f):
    words = []
    for a in range(256):
        r, k = a // 8, a % 8
        word = 0
        for m in range(8):
            word |= (f[r][8 * m + k] & 0xFFFF) << (16 * m)
        words.append(word)
    return words


def words8(labels):
    words = []
    for a in range(256):
        r, k = a // 8, a % 8
        word = 0
        for m in range(8):
            word |= (labels[r][8 * m + k] & 0xFF) << (8 * m)
        words.append(word)
    return words


def write(path, values, digits):
    with open(path, 'w') as out:
        out.write('// generated by gen.py\n')
        for value in values:
            out.write('%0*x\n' % (digits, value))


def label_files(folder, f, foreground, threshold, P):
    os.makedirs(folder, exist_ok=True)
    provisional, eq, allocated, unlabeled, exhausted = label_pass(f, foreground, P)
    final, eq_final = seam_relabel(provisional, eq, P)
    components_check(provisional, final)
    peak_list, overflow = peaks(f, foreground, threshold, P)

    code_free = [0] * 256
    for c in range(1, 255):
        code_free[c] = 0 if (allocated[c] and eq_final[c] == c) else 1

    write(os.path.join(folder, 'prov.hex'), words8(provisional), 16)
    write(os.path.join(folder, 'final.hex'), words8(final), 16)

    # peak list: valid, row, column, final label
    entries = []
    for i in range(32):
        if i < len(peak_list):
            r, c = peak_list[i]
            entries.append((1 << 19) | (r << 14) | (c << 8) | final[r][c])
        else:
            entries.append(0)
    write(os.path.join(folder, 'peaks.hex'), entries, 6)

    # peak count updates: their number, then their labels
    updates = [final[r][c] for (r, c) in peak_list if final[r][c] not in (BACKGROUND, UNLABELED)]
    write(os.path.join(folder, 'pk.hex'), [len(updates)] + updates, 2)

    write(os.path.join(folder, 'code_free.hex'), [sum(b << i for i, b in enumerate(code_free))], 64)
    write(os.path.join(folder, 'flags.hex'), [(int(exhausted) << 1) | int(overflow), unlabeled], 2)
    return final, peak_list, code_free


def make_case(name, f, foreground, threshold, lanes=(8, 4, 2)):
    folder = os.path.join(HERE, name)
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, 'cfg.hex'), [foreground, threshold], 4)
    write(os.path.join(folder, 'filt.hex'), words16(f), 32)

    # label pass files for each lane count, P = 8 in the case folder itself
    for P in lanes:
        folder_p = folder if P == 8 else os.path.join(folder, 'p%d' % P)
        final_p, peak_list_p, code_free_p = label_files(folder_p, f, foreground, threshold, P)
        if P == 8:
            final, peak_list, code_free = final_p, peak_list_p, code_free_p

    all_records = records(f, final, peak_list)
    write(os.path.join(folder, 'records.hex'), [pack_record(all_records.get(L)) for L in range(256)], 32)

    labels, split, exhausted, required, allowed = watershed(f, final, peak_list, all_records, code_free)
    write(os.path.join(folder, 'ws.hex'), words8(labels), 16)
    write(os.path.join(folder, 'ws_flags.hex'), [int(split), int(exhausted)], 1)
    write(os.path.join(folder, 'ws_resolved.hex'), resolved_words(required, allowed), 4)
    expected = labels

    # a single free code, so that later peaks find none
    one_free = [0] * 256
    one_free[[c for c in range(256) if code_free[c]][0]] = 1
    labels, split, exhausted, required, allowed = watershed(f, final, peak_list, all_records, one_free)
    write(os.path.join(folder, 'code_free1.hex'), [sum(b << i for i, b in enumerate(one_free))], 64)
    write(os.path.join(folder, 'ws1.hex'), words8(labels), 16)
    write(os.path.join(folder, 'ws1_flags.hex'), [int(split), int(exhausted)], 1)
    write(os.path.join(folder, 'ws1_resolved.hex'), resolved_words(required, allowed), 4)
    return final, peak_list, expected


def empty():
    return [[0] * COLS for _ in range(ROWS)]


def blob(f, r0, c0, amplitude, sigma):
    for r in range(ROWS):
        for c in range(COLS):
            d2 = (r - r0) ** 2 + (c - c0) ** 2
            v = int(amplitude / (1.0 + d2 / (sigma * sigma)) ** 2)
            f[r][c] = min(32767, f[r][c] + v)


def main():
    source = random.Random(20251222)
    foreground, threshold = 200, 600

    # random blobs, some touching across seams, and small noise
    for i in range(3):
        f = empty()
        for _ in range(source.randint(4, 9)):
            blob(f, source.uniform(0, 31), source.uniform(0, 63), source.randint(800, 6000),
                 source.uniform(1.2, 3.0))
        for r in range(ROWS):
            for c in range(COLS):
                f[r][c] = min(32767, f[r][c] + source.randint(0, 40))
        make_case('random%d' % i, f, foreground, threshold)

    # one component across seam 0
    f = empty()
    for c in range(6, 13):
        f[10][c] = 500
        f[12][c] = 500
    for c in range(10, 13):
        f[11][c] = 500
    make_case('seam', f, foreground, threshold)

    # A chain across all seams gives seam merges in consecutive cycles, each on the root that
    # the one before produced. Zig-zags on the seams add more pairs.
    f = empty()
    for c in range(6, 58):
        f[10][c] = 300 + c
    for seam in range(7):
        b = 8 * (seam + 1)
        for r in range(14, 30):
            f[r][b - 1 if r % 2 == 0 else b] = 400
    for seam in range(7):
        b = 8 * (seam + 1)
        f[3][b - 2] = 400
        f[3][b + 1] = 400
        f[4][b - 1] = 400
        f[4][b] = 400
        f[2][b - 1] = 400
        f[2][b] = 400
    make_case('seam_chain', f, foreground, threshold)

    # a merge in one cycle and a lookup of its loser in the next, in lane 0
    f = empty()
    f[0][0] = 300
    f[0][2] = 300
    for c in range(0, 4):
        f[1][c] = 300
    f[0][5] = 300
    f[0][7] = 300
    f[1][4] = 300
    f[2][5] = 300
    f[2][6] = 300
    f[2][7] = 300
    f[1][7] = 300
    make_case('merge_next', f, foreground, threshold)

    # label exhaustion by a checkerboard in lane 2 (columns 16 to 23)
    f = empty()
    for r in range(0, ROWS, 2):
        for c in range(16, 24, 2):
            f[r][c] = 700 + r + c
    for r in range(20, 24):
        for c in range(40, 46):
            f[r][c] = 900 - 10 * abs(r - 21) - 10 * abs(c - 42)
    make_case('exhaust', f, foreground, threshold)

    # A plateau of equal values gives one peak, its last node in raster order. A second plateau
    # lies across a seam with a raised rim.
    f = empty()
    for r in range(5, 9):
        for c in range(3, 10):
            f[r][c] = 1000
    for r in range(4, 10):
        for c in (2, 10):
            f[r][c] = 500
    for r in range(18, 22):
        for c in range(20, 28):
            f[r][c] = 800 if (r, c) != (21, 27) else 700
    make_case('plateau', f, foreground, threshold)

    # merged contacts side by side, and one above the other
    f = empty()
    blob(f, 8, 20, 4000, 2.0)
    blob(f, 8, 26, 3500, 2.0)
    blob(f, 20, 45, 3000, 2.0)
    blob(f, 26, 45, 3600, 2.0)
    make_case('pairs', f, foreground, threshold)

    # three in one component, with equal peak heights
    f = empty()
    blob(f, 10, 10, 3000, 1.8)
    blob(f, 10, 15, 3000, 1.8)
    blob(f, 14, 12, 3000, 1.8)
    make_case('triple', f, foreground, threshold)

    # Ridges rise over 10 rows toward a peak, and one crosses two lane seams. Each is merged
    # with a second contact.
    f = empty()
    for i in range(11):
        f[21 - i][5 + (i % 3)] = 300 + 100 * i
        f[21 - i][6 + (i % 3)] = 250 + 100 * i
    blob(f, 23, 6, 3000, 1.3)
    for i in range(11):
        f[2 + i][60 - (i % 2)] = 400 + 100 * i
        f[2 + i][61 - (i % 2)] = 350 + 100 * i
    blob(f, 1, 59, 2000, 0.8)
    for i in range(22):
        c = 30 + i
        r = 12 + (i % 4 if (i // 4) % 2 == 0 else 3 - i % 4)
        f[r][c] = 400 + 60 * i
        f[r + 1][c] = 350 + 60 * i
    blob(f, 13, 27, 3000, 1.5)
    make_case('ridge', f, foreground, threshold)

    # a spiral ridge whose chain turns many times
    f = empty()
    path = []
    r0, r1, c0, c1 = 2, 29, 2, 61
    while r0 <= r1 and c0 <= c1:
        for c in range(c0, c1 + 1):
            path.append((r0, c))
        for r in range(r0 + 1, r1 + 1):
            path.append((r, c1))
        for c in range(c1 - 1, c0 - 1, -1):
            path.append((r1, c))
        for r in range(r1 - 1, r0 + 1, -1):
            path.append((r, c0))
        if r0 + 4 <= r1 - 4 and c0 + 4 <= c1 - 4:
            for c in range(c0 + 1, c0 + 4):
                path.append((r0 + 2, c))
            path.append((r0 + 3, c0 + 4))
        r0, r1, c0, c1 = r0 + 4, r1 - 4, c0 + 4, c1 - 4
    for i, (r, c) in enumerate(path):
        f[r][c] = min(32767, 300 + 40 * i)
    f[path[0][0]][path[0][1] - 1] = 5000
    f[path[0][0]][path[0][1] - 2] = 4000
    f[path[0][0] + 1][path[0][1] - 2] = 3000
    make_case('spiral', f, foreground, threshold)

    # Two merged contacts whose tops clamp at 32,767 on five nodes each, a plus across the word
    # columns 7 and 0 and a row. Each flat top must drain to its listed peak, its last node.
    f = empty()
    blob(f, 12, 8, 30000, 2.5)
    blob(f, 12, 17, 30000, 2.5)
    plus = [(11, 8), (12, 7), (12, 8), (12, 9), (13, 8)]
    row = [(12, c) for c in range(15, 20)]
    for r, c in plus + row:
        f[r][c] = 32767
    final, peak_list, labels = make_case('flat_top', f, foreground, threshold)
    assert peak_list == [(12, 19), (13, 8)], peak_list
    for top in (plus, row):
        assert len({labels[r][c] for r, c in top}) == 1
    assert labels[12][19] != labels[13][8]

    # more than 32 peaks
    f = empty()
    for i in range(40):
        blob(f, 2 + 4 * (i // 10), 3 + 6 * (i % 10), 2000, 0.7)
    make_case('overflow', f, foreground, threshold)

    print('generated')


if __name__ == '__main__':
    main()
