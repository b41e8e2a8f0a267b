# ============================================================================
# test_model.py
# Unit tests of the packet, output and job model
# ============================================================================

import random

import abt_arith as arith
import abt_model as model


def random_tile(seed):
    rng = random.Random(seed)

    def matrix():
        return [[rng.randrange(256) for _ in range(64)] for _ in range(64)]

    def words():
        return [rng.getrandbits(32) for _ in range(64)]

    return model.ScoreTile(matrix(), matrix(), matrix(), words(), words())


# ----------------------------------------------------------------------------
# Fill packet
# ----------------------------------------------------------------------------

def test_packet_round_trip():
    tile = random_tile(10)
    beats = model.fill_packet(tile)
    assert len(beats) == 400
    assert [n for n, beat in enumerate(beats) if beat.last] == [399]
    assert model.read_packet(beats) == tile


def test_packet_layout_samples():
    tile = random_tile(11)
    beats = model.fill_packet(tile)

    # Group 0: t of rows 0 to 15 at keys 0 and 1, then V and dO row 0 half 0
    assert beats[0].data & 0xFF == tile.t[0][0]
    assert beats[0].data >> 64 & 0xFF == tile.t[8][0]
    assert beats[0].data >> 128 & 0xFF == tile.t[0][1]
    assert beats[1].data >> 8 & 0xFF == tile.v[0][1]
    assert beats[2].data >> 248 == tile.do[0][31]

    # Group 1 carries half 1 of row 0
    assert beats[4].data & 0xFF == tile.v[0][32]

    # First L/D beat follows group 7
    assert beats[24].data >> 32 & 0xFFFFFFFF == tile.L[0]
    assert beats[24].data >> 192 & 0xFFFFFFFF == tile.D[3]

    # Group 32 starts pass 1 of t
    assert beats[100].data & 0xFF == tile.t[16][0]


def test_beat_99_completes_first_pass_rows():
    tile = random_tile(12)
    beats = model.fill_packet(tile)
    partial = beats[:100] + [model.Beat(0, 0)] * 300
    received = model.read_packet(partial)
    assert received.do[:16] == tile.do[:16]
    assert received.L[:16] == tile.L[:16]
    assert received.D[:16] == tile.D[:16]
    assert received.do[16] != tile.do[16]


def test_beat_line_format():
    for beat in (model.Beat(1, (1 << 255) | 0xAB), model.Beat(0, 0xAB)):
        line = model.beat_line(beat)
        assert len(line) == 65
        assert line[0] == str(beat.last)
        assert line.endswith("ab")
        assert model.parse_beat_line(line) == beat
    assert model.beat_line(model.Beat(1, 1 << 255))[1] == "8"


# ----------------------------------------------------------------------------
# Output stream
# ----------------------------------------------------------------------------

def test_masked_count_of_diagonal_tile():
    assert model.masked_count(True) == 2016
    assert model.masked_count(False) == 0
    skipped = [(q, j) for q in range(4) for j in range(64) if j > 16 * q + 15]
    assert len(skipped) == 96


def small_tile():
    # Ones everywhere give dP = 64, with t and L set per row and key
    do = [[0x3C] * 64 for _ in range(64)]
    v = [[0x38] * 64 for _ in range(64)]
    t = [[(r + 3 * j) % 256 for j in range(64)] for r in range(64)]
    L = [0x40000000 + (r << 12) for r in range(64)]
    D = [0x42000000 for _ in range(64)]
    return model.ScoreTile(do, v, t, L, D)


def test_output_order_and_masking():
    tile = small_tile()
    c = 0x41F00000
    beats = model.output_beats(tile, c, diagonal=True)
    assert len(beats) == 512
    assert [b for b, beat in enumerate(beats) if beat.last] == [511]
    rng = random.Random(13)
    zero_pairs = 0
    for b, beat in enumerate(beats):
        q, rest = divmod(b, 128)
        j, g = divmod(rest, 2)
        for p in range(8):
            row = 16 * q + 8 * g + p
            pair = beat.data >> (32 * p) & 0xFFFFFFFF
            if j > row:
                assert pair == 0
                zero_pairs += 1
            elif rng.random() < 0.05 or j == row:
                ds, p_bits = arith.score(tile.do[row], tile.v[j], tile.t[row][j],
                                         c, tile.L[row], tile.D[row])
                assert pair == (ds << 16 | p_bits)
                assert p_bits != 0
    assert zero_pairs == 2016


# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------

def test_job_schedules():
    causal = model.job_schedule(model.MODE_CAUSAL, 3, 3)
    assert [(qb, kb) for qb, kb, _ in causal] == [(0, 0), (1, 0), (1, 1), (2, 0), (2, 1), (2, 2)]
    assert [n for n, entry in enumerate(causal) if entry[2]] == [0, 2, 5]

    diagonal = model.job_schedule(model.MODE_DIAGONAL, 2, 3)
    assert len(diagonal) == 6 and all(entry[2] for entry in diagonal)

    for mode in (model.MODE_NONE, model.MODE_RESERVED):
        plain = model.job_schedule(mode, 2, 3)
        assert [(qb, kb) for qb, kb, _ in plain] == [(0, 0), (0, 1), (0, 2), (1, 0), (1, 1), (1, 2)]
        assert not any(entry[2] for entry in plain)

    assert len(model.job_schedule(model.MODE_CAUSAL, 4, 2)) == 1 + 2 + 2 + 2


def test_job_words():
    job = model.Job(0x41F00000, model.MODE_CAUSAL, 3, 5, [None] * 12)
    assert model.job_words(job) == [0x41F00000, 1, 0x0402, 12]
