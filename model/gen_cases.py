#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Testbench vectors from the reference model
# ============================================================================

import argparse
import math
import random
import struct
import sys
import tempfile
from pathlib import Path

import abt_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_FILES = ("jobs.hex", "fill.hex", "expect.hex")

# ----------------------------------------------------------------------------
# Values
# ----------------------------------------------------------------------------

def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32_short(value):
    """FP32 of a value cut to 16 significant bits, so libm noise cannot reach it."""
    if value == 0 or not math.isfinite(value):
        return fp32(value)
    mantissa, exponent = math.frexp(value)
    return fp32(math.ldexp(round(mantissa * 65536), exponent - 16))


def random_e5m2(rng):
    if rng.random() < 0.08:
        return rng.choice([0x00, 0x80])
    return rng.getrandbits(1) << 7 | rng.randrange(11, 18) << 2 | rng.getrandbits(2)


def random_e4m3(rng):
    if rng.random() < 0.08:
        return rng.choice([0x00, 0x80])
    return rng.getrandbits(1) << 7 | rng.randrange(4, 10) << 3 | rng.getrandbits(3)


def e5m2_float(byte):
    field = byte >> 2 & 31
    magnitude = ((4 if field else 0) + (byte & 3)) * 2.0 ** (max(field, 1) - 17)
    return -magnitude if byte >> 7 else magnitude


def e4m3_float(byte):
    field = byte >> 3 & 15
    magnitude = ((8 if field else 0) + (byte & 7)) * 2.0 ** (max(field, 1) - 10)
    return -magnitude if byte >> 7 else magnitude


def t_code(rng, spread):
    code = round(128 * math.tanh(rng.gauss(0.0, spread)))
    return min(max(code, -128), 127) & 0xFF


def signed(code):
    return code - 256 if code >= 128 else code


def matrix(function):
    return [[function(r, j) for j in range(64)] for r in range(64)]


# ----------------------------------------------------------------------------
# Realistic jobs
# ----------------------------------------------------------------------------

def visible(mode, qb, kb, row, key):
    if mode == model.MODE_CAUSAL:
        return kb < qb or (kb == qb and key <= row)
    if mode == model.MODE_DIAGONAL:
        return key <= row
    return True


def row_statistics(rng, c, mode, qb, do, values, t_tiles):
    """L as the log-sum-exp of the row's visible scores, D of the size of dP."""
    nk = len(values)
    c_value = struct.unpack("<f", struct.pack("<I", c))[0]
    L = []
    products = []
    for row in range(64):
        scores = [c_value * signed(t_tiles[kb][row][key]) / 128
                  for kb in range(nk) for key in range(64)
                  if visible(mode, qb, kb, row, key)]
        peak = max(scores)
        spread = math.log(sum(math.exp(score - peak) for score in scores))
        L.append(fp32(peak + round(spread * 256) / 256))
        for key in range(0, 64, 8):
            products.append(sum(e5m2_float(a) * e4m3_float(b)
                                for a, b in zip(do[row], values[0][key])))
    size = math.sqrt(sum(p * p for p in products) / len(products))
    D = [fp32_short(rng.gauss(0.0, size)) for _ in range(64)]
    return L, D


def realistic_job(seed, c_value, mode, nq, nk):
    rng = random.Random(seed)
    c = fp32(c_value)
    do_tiles = [matrix(lambda r, j: random_e5m2(rng)) for _ in range(nq)]
    v_tiles = [matrix(lambda r, j: random_e4m3(rng)) for _ in range(nk)]
    t_all = [[matrix(lambda r, j: t_code(rng, 0.12)) for _ in range(nk)] for _ in range(nq)]
    statistics = [row_statistics(rng, c, mode, qb, do_tiles[qb], v_tiles, t_all[qb])
                  for qb in range(nq)]

    tiles = []
    for qb, kb, _ in model.job_schedule(mode, nq, nk):
        L, D = statistics[qb]
        tiles.append(model.ScoreTile(do_tiles[qb], v_tiles[kb], t_all[qb][kb], L, D))
    return model.Job(c, mode, nq, nk, tiles)


# ----------------------------------------------------------------------------
# Special values
# ----------------------------------------------------------------------------

def special_do(rng):
    do = matrix(lambda r, j: random_e5m2(rng))
    do[1][3] = 0x7C
    do[2][5] = 0xFC
    do[2][40] = 0x7C
    do[3][6] = 0x7C
    do[3][9] = 0xFC
    do[4][10] = 0x7E
    do[5] = [rng.choice([0x00, 0x80]) for _ in range(64)]
    do[6] = [rng.getrandbits(1) << 7 | rng.randrange(1, 4) for _ in range(64)]
    do[7] = [rng.getrandbits(1) << 7 | 0x7B for _ in range(64)]
    do[8][60] = 0xFC
    do[9] = [0x7B] * 32 + [0xFB] * 32
    return do


def special_v(rng, shift):
    v = matrix(lambda r, j: random_e4m3(rng))
    v[1 + shift][3] = 0x00
    v[2 + shift][20] = 0x7F
    v[3 + shift] = [rng.choice([0x00, 0x80]) for _ in range(64)]
    v[4 + shift] = [rng.getrandbits(1) << 7 | rng.randrange(1, 8) for _ in range(64)]
    v[5 + shift] = [rng.getrandbits(1) << 7 | 0x7E for _ in range(64)]
    v[6 + shift][60] = 0x80
    v[7 + shift][33] = 0xFF
    return v


SPECIAL_L = [0x00000123, 0x80400000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001,
             0x00000000, 0x80000000, 0x7F7FFFFF, 0xFF7FFFFF, fp32(300.0), fp32(-300.0),
             fp32(1.0e30), fp32(-1.0e30), fp32(87.336), fp32(-88.72)]

SPECIAL_D = [0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F7FFFFF,
             0xFF7FFFFF, 0x80000000, 0x00800000, 0x80800000]


def special_job():
    rng = random.Random(31)
    c = fp32(30.0)
    do = special_do(rng)
    tiles = []
    for n in range(2):
        v = special_v(rng, 8 * n)
        t = matrix(lambda r, j: rng.randrange(256))
        for row in range(64):
            t[row][10] = 0x80
            t[row][11] = 0x7F
            t[row][12] = 0x00

        # L sweeps c*t - L from below -104 to above +89
        L = [fp32(-130.0 + 250.0 * row / 63 + rng.random() / 8) for row in range(64)]
        D = [fp32(rng.gauss(0.0, 8.0)) for _ in range(64)]
        for index, value in enumerate(SPECIAL_L):
            L[16 + 3 * index + n] = value
        for index, value in enumerate(SPECIAL_D):
            D[2 + 6 * index + n] = value
        tiles.append(model.ScoreTile(do, v, t, L, D))
    return model.Job(c, model.MODE_NONE, 1, 2, tiles)


def expspread_job():
    rng = random.Random(41)
    c = fp32(30.0)
    do = matrix(lambda r, j: random_e5m2(rng))
    tiles = []

    # Tile 0 is a broad sweep, tile 1 sits on the overflow and flush edges
    broad = model.ScoreTile(do, matrix(lambda r, j: random_e4m3(rng)),
                            matrix(lambda r, j: rng.randrange(256)),
                            [fp32(rng.uniform(-120.0, 125.0)) for _ in range(64)],
                            [fp32(rng.gauss(0.0, 4.0)) for _ in range(64)])
    tiles.append(broad)
    edges = []
    for row in range(64):
        edge = 88.72 if row < 32 else -87.34
        edges.append(fp32(-edge + rng.uniform(-0.6, 0.6)))
    t_near_zero = matrix(lambda r, j: rng.randrange(-4, 5) & 0xFF)
    tiles.append(model.ScoreTile(do, matrix(lambda r, j: random_e4m3(rng)), t_near_zero,
                                 edges, [fp32(rng.gauss(0.0, 4.0)) for _ in range(64)]))
    return model.Job(c, model.MODE_NONE, 1, 2, tiles)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def cases():
    return {
        "workload": [realistic_job(1, 30.0, model.MODE_NONE, 1, 17)],
        "partial": [realistic_job(2, 30.0, model.MODE_DIAGONAL, 1, 17)],
        "small": [realistic_job(3, 30.0, model.MODE_NONE, 1, 3)],
        "causal": [realistic_job(4, 30.0, model.MODE_CAUSAL, 3, 3)],
        "twojobs": [realistic_job(5, 30.0, model.MODE_NONE, 1, 2),
                    realistic_job(6, 12.5, model.MODE_CAUSAL, 2, 2)],
        "special": [special_job()],
        "expspread": [expspread_job()],
    }


def write_case(folder, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    words = []
    fill = []
    expect = []
    for job in jobs:
        words += model.job_words(job)
        fill += model.job_fill(job)
        expect += model.job_output(job)
    (folder / "jobs.hex").write_text("".join("%08x\n" % word for word in words))
    (folder / "fill.hex").write_text("".join(model.beat_line(beat) + "\n" for beat in fill))
    (folder / "expect.hex").write_text("".join(model.beat_line(beat) + "\n" for beat in expect))
    return len(fill), len(expect)


def differences(generated, committed):
    found = []
    names = {path.name for path in generated.iterdir()} | {path.name for path in committed.iterdir()}
    for name in sorted(names):
        for file_name in CASE_FILES:
            new = generated / name / file_name
            old = committed / name / file_name
            if not old.exists() or not new.exists() or new.read_bytes() != old.read_bytes():
                found.append("%s/%s" % (name, file_name))
        if (committed / name).is_dir():
            extra = {path.name for path in (committed / name).iterdir()} - set(CASE_FILES)
            found += ["%s/%s" % (name, file_name) for file_name in sorted(extra)]
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors.")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    arguments = parser.parse_args()

    if arguments.check:
        with tempfile.TemporaryDirectory() as scratch:
            for name, jobs in cases().items():
                write_case(Path(scratch) / name, jobs)
            found = differences(Path(scratch), arguments.out)
        for name in found:
            print("differs: %s" % name)
        print("gen_cases check: %s" % ("FAIL" if found else "PASS"))
        return 1 if found else 0

    for name, jobs in cases().items():
        fill_beats, output_beats = write_case(arguments.out / name, jobs)
        print("%-10s %3d jobs %6d fill beats %6d output beats" % (name, len(jobs), fill_beats, output_beats))
    return 0


if __name__ == "__main__":
    sys.exit(main())
