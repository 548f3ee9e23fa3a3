#!/usr/bin/env python3

import argparse
import os
import random
import sys
from pathlib import Path

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import pdec_model as model  # noqa: E402
from gen_vectors import VectorSet  # noqa: E402

MODE_CODE = {'rep': 0, 'punct': 1, 'short': 2}
# error kinds of a matcher stream
STREAM_OK, STREAM_SHORT, STREAM_LONG, STREAM_FIRST, STREAM_NO_FIRST = range(5)


def params_line(p):
    return (f"{p.A} {p.E} {int(p.valid)} {p.C} {p.filler} {p.K} {p.E_r} {p.n} "
            f"{MODE_CODE[p.mode]} {int(p.crc_len == 11)} {int(p.n_pc == 3)} {p.n_wm_pc}")


# parameter derivation

def derive_pairs():
    pairs = set()
    for E in (1, 18, 40, 100, 300, 1087, 1088, 2000, 4096, 8192, 8193, 16383):
        for A in range(1, 1101):
            pairs.add((A, E))
    for A in (1, 11, 12, 19, 20, 25, 100, 359, 360, 533, 534, 544, 1012, 1013, 1066, 1067, 2047):
        for E in range(0, 8200):
            pairs.add((A, E))
    for E in (16383, 16000, 9000):
        pairs.add((533, E))
    return sorted(pairs)


def write_params(path):
    pairs = derive_pairs()
    with open(path, 'w') as out:
        out.write(f"{len(pairs)}\n")
        for A, E in pairs:
            out.write(params_line(model.derive(A, E)) + "\n")
    return len(pairs)


# matcher

def matcher_cases(rng):
    """One (A, E) for each reachable mix of mode, N, block count and E mod 8."""
    wanted = {}
    for A in list(range(12, 40)) + list(range(40, 1067, 7)):
        for E in list(range(1, 300)) + list(range(300, 8193, 13)):
            p = model.derive(A, E)
            if not p.valid:
                continue
            key = (p.mode, p.N, p.C, p.E % 8 != 0, p.E_r % 8 != 0)
            wanted.setdefault(key, []).append((A, E))
    cases = []
    for key in sorted(wanted):
        options = wanted[key]
        cases.append(rng.choice(options))
        if len(options) > 1:
            cases.append(rng.choice(options))
    # named corners
    cases += [(12, 18), (12, 1), (533, 1087), (359, 8192), (533, 8192), (1066, 8192),
              (1013, 1100), (1013, 2047), (360, 1089), (19, 8192), (12, 8191), (100, 263)]
    return cases


def stream_llrs(rng, count):
    return [rng.randint(-32, 31) for _ in range(count)]


def expected_buffers(p, llrs):
    return [model.channel_buffer(p, llrs[r * p.E_r:(r + 1) * p.E_r]) for r in range(p.C)]


def write_matcher(path, seed):
    rng = random.Random(seed)
    cases = [(A, E, STREAM_OK) for A, E in matcher_cases(rng)]
    cases += [(533, 1087, STREAM_SHORT), (533, 1087, STREAM_LONG), (100, 300, STREAM_FIRST),
              (1066, 8192, STREAM_SHORT), (12, 40, STREAM_NO_FIRST), (5, 100, STREAM_OK),
              (533, 1087, STREAM_OK), (400, 9000, STREAM_OK)]
    with open(path, 'w') as out:
        out.write(f"{len(cases)}\n")
        for A, E, kind in cases:
            p = model.derive(A, E)
            llrs = stream_llrs(rng, E)
            beats = model.stream_beats(E, llrs)
            if kind == STREAM_SHORT:
                beats = beats[:-3]
                beats[-1] = (beats[-1][0], 1, beats[-1][2])
            elif kind == STREAM_LONG:
                beats = beats[:-1] + [(0, 0, beats[-1][2]), (0, 1, [1] * 8)]
            elif kind == STREAM_FIRST:
                beats[2] = (1, 0, beats[2][2])
            elif kind == STREAM_NO_FIRST:
                beats[0] = (0, beats[0][1], beats[0][2])
            error = int(not model.stream_ok(E, beats))
            out.write(params_line(p) + f" {error} {len(beats)}\n")
            for first, last, lanes in beats:
                out.write(f"{first} {last} " + " ".join(str(x) for x in lanes) + "\n")
            if p.valid and not error:
                for buffer in expected_buffers(p, llrs):
                    out.write(" ".join(str(x) for x in buffer) + "\n")
    return len(cases)


# mask generator

def mask_pairs(rng):
    pairs = [(12, 18 + 3), (12, 40), (19, 8192), (19, 300), (12, 1000), (20, 31), (100, 263),
             (533, 1087), (359, 8192), (533, 8192), (1066, 8192), (1013, 1100), (360, 1089),
             (13, 100), (15, 250), (17, 2000), (200, 500), (300, 972), (44, 64)]
    while len(pairs) < 120:
        A = rng.randint(12, 1066)
        E = rng.randint(1, 8192)
        if rng.random() < 0.3:
            A = rng.randint(12, 19)
        p = model.derive(A, E)
        if p.valid and p.N - len(model.prefrozen(p)) >= p.K + p.n_pc:
            pairs.append((A, E))
    return pairs


# the table and the masks carry the TS 38.212 polar sequence, so they stay in the build area
def write_mask(table_path, case_path, seed):
    rng = random.Random(seed)
    Q = model.polar_sequence()
    with open(table_path, 'w') as out:
        for word in range(256):
            value = 0
            for e in range(4):
                value |= Q[4 * word + e] << (16 * e)
            out.write(f"{value:016x}\n")
    pairs = mask_pairs(rng)
    with open(case_path, 'w') as out:
        out.write(f"{len(pairs)}\n")
        for A, E in pairs:
            p = model.derive(A, E)
            info, pc = model.build_mask(p, Q)
            out.write(params_line(p) + f" {len(info)} {len(pc)}\n")
            out.write(" ".join(str(x) for x in info) + "\n")
            out.write(" ".join(str(x) for x in pc) + "\n")
    return len(pairs)


# partition: a UCI whose stream ends early while the table is held, then one that decodes

def write_abort(folder, seed):
    rng = random.Random(seed)
    Q = model.polar_sequence()
    vectors = VectorSet('abort', Q)
    A, E = 100, 400
    code = model.encode_uci(A, E, [rng.randint(0, 1) for _ in range(A)], Q)
    beats = model.stream_beats(E, [8 if bit == 0 else -8 for bit in code])[:40]
    beats[-1] = (beats[-1][0], 1, beats[-1][2])
    failed = vectors.add(A, E, beats, 'in_last at beat 40 of 50')
    decoded = vectors.add_random(A, E, None, rng)
    assert failed.failed and decoded.beats[-1][2]
    vectors.write(Path(folder))
    return len(vectors.descs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default=os.path.join(HERE, '..', '..', '..', 'build', 'front'))
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    count = write_params(os.path.join(args.out, 'params.txt'))
    print(f"params: {count} descriptors")
    count = write_matcher(os.path.join(args.out, 'matcher.txt'), args.seed)
    print(f"matcher: {count} streams")
    count = write_mask(os.path.join(args.out, 'table.hex'), os.path.join(args.out, 'mask.txt'),
                       args.seed)
    print(f"mask: {count} masks")
    count = write_abort(args.out, args.seed)
    print(f"abort: {count} UCIs")


if __name__ == '__main__':
    main()
