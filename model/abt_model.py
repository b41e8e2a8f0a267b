# ============================================================================
# abt_model.py
# Block-level reference model of Mosbachite-ABT
# ============================================================================

from collections import namedtuple

import abt_arith

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

TILE_COUNT = 16
HEAD_DIM = 64
SCORE_TILE = 64
PASSES = SCORE_TILE // TILE_COUNT
HALF = HEAD_DIM // 2
GROUPS = 128
PACKET_BEATS = 400
OUTPUT_BEATS = 512

MODE_NONE = 0
MODE_CAUSAL = 1
MODE_DIAGONAL = 2
MODE_RESERVED = 3

ScoreTile = namedtuple("ScoreTile", "do v t L D")
Job = namedtuple("Job", "c mode nq nk tiles")
Beat = namedtuple("Beat", "last data")

# ----------------------------------------------------------------------------
# Words and bytes
# ----------------------------------------------------------------------------

def pack_bytes(values):
    word = 0
    for n, value in enumerate(values):
        word |= (value & 0xFF) << (8 * n)
    return word


def unpack_bytes(word, count):
    return [(word >> (8 * n)) & 0xFF for n in range(count)]


def ld_word(l_bits, d_bits):
    return (l_bits << 32) | d_bits


def beat_line(beat):
    return "%x%064x" % (beat.last, beat.data)


def parse_beat_line(line):
    line = line.strip()
    assert len(line) == 65
    return Beat(int(line[0], 16), int(line[1:], 16))


# ----------------------------------------------------------------------------
# Fill packet
# ----------------------------------------------------------------------------

def t_beat(t, g):
    q = g >> 5
    j = 2 * (g % 32)
    values = []
    for key in (j, j + 1):
        values += [t[16 * q + m][key] for m in range(TILE_COUNT)]
    return pack_bytes(values)


def half_row_beat(rows, g):
    row = g >> 1
    half = g % 2
    return pack_bytes(rows[row][HALF * half:HALF * (half + 1)])


def ld_beat(tile, n):
    word = 0
    for w in range(4):
        row = 4 * n + w
        word |= ld_word(tile.L[row], tile.D[row]) << (64 * w)
    return word


def fill_packet(tile):
    data = []
    for g in range(GROUPS):
        data.append(t_beat(tile.t, g))
        data.append(half_row_beat(tile.v, g))
        data.append(half_row_beat(tile.do, g))
        if g % 8 == 7:
            data.append(ld_beat(tile, g // 8))
    assert len(data) == PACKET_BEATS
    return [Beat(int(n == PACKET_BEATS - 1), word) for n, word in enumerate(data)]


# ----------------------------------------------------------------------------
# Memory images
# ----------------------------------------------------------------------------

class Memories:
    """Contents of one buffer of the V, dO, t and L/D macros."""

    def __init__(self):
        self.v = [[None] * 64, [None] * 64]
        self.do = [[None] * 64, [None] * 64]
        self.t = [[None] * 256, [None] * 256]
        self.ld = [None] * 64

    def complete(self):
        words = self.v[0] + self.v[1] + self.do[0] + self.do[1]
        words += self.t[0] + self.t[1] + self.ld
        return all(word is not None for word in words)


def write_packet(beats):
    """Write a packet into memory images, beat by beat as the fill port does."""
    assert len(beats) == PACKET_BEATS
    memories = Memories()
    kinds = ["t", "v", "do"]
    position = 0
    for g in range(GROUPS):
        for kind in kinds:
            word = beats[position].data
            position += 1
            if kind == "t":
                q = g >> 5
                j = 2 * (g % 32)
                for offset in range(2):
                    address = 64 * q + j + offset
                    base = 128 * offset
                    memories.t[0][address] = (word >> base) & ((1 << 64) - 1)
                    memories.t[1][address] = (word >> (base + 64)) & ((1 << 64) - 1)
            elif kind == "v":
                memories.v[g % 2][g >> 1] = word
            else:
                memories.do[g % 2][g >> 1] = word
        if g % 8 == 7:
            word = beats[position].data
            position += 1
            for w in range(4):
                memories.ld[4 * (g // 8) + w] = (word >> (64 * w)) & ((1 << 64) - 1)
    return memories


def read_memories(memories):
    """Read the arrays of a score tile back out of memory images."""
    do = [unpack_bytes(memories.do[0][r], HALF) + unpack_bytes(memories.do[1][r], HALF)
          for r in range(SCORE_TILE)]
    v = [unpack_bytes(memories.v[0][j], HALF) + unpack_bytes(memories.v[1][j], HALF)
         for j in range(SCORE_TILE)]
    t = [[0] * SCORE_TILE for _ in range(SCORE_TILE)]
    for q in range(PASSES):
        for j in range(SCORE_TILE):
            for bank in range(2):
                codes = unpack_bytes(memories.t[bank][64 * q + j], 8)
                for m in range(8):
                    t[16 * q + 8 * bank + m][j] = codes[m]
    L = [word >> 32 for word in memories.ld]
    D = [word & 0xFFFFFFFF for word in memories.ld]
    return ScoreTile(do, v, t, L, D)


def read_packet(beats):
    return read_memories(write_packet(beats))


# ----------------------------------------------------------------------------
# Score tile output
# ----------------------------------------------------------------------------

def masked(diagonal, row, key):
    return diagonal and key > row


def score_pair(tile, c, row, key):
    ds, p = abt_arith.score(tile.do[row], tile.v[key], tile.t[row][key],
                            c, tile.L[row], tile.D[row])
    return (ds << 16) | p


def output_beats(tile, c, diagonal):
    beats = []
    for q in range(PASSES):
        for j in range(SCORE_TILE):
            for g in range(2):
                data = 0
                for p in range(8):
                    row = 16 * q + 8 * g + p
                    if not masked(diagonal, row, j):
                        data |= score_pair(tile, c, row, j) << (32 * p)
                beats.append(data)
    assert len(beats) == OUTPUT_BEATS
    return [Beat(int(b == OUTPUT_BEATS - 1), data) for b, data in enumerate(beats)]


def masked_count(diagonal):
    return sum(masked(diagonal, row, key)
               for row in range(SCORE_TILE) for key in range(SCORE_TILE))


# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------

def job_schedule(mode, nq, nk):
    """Score tiles of a job in the order sent, as (qb, kb, diagonal)."""
    assert 1 <= nq <= 256 and 1 <= nk <= 256
    schedule = []
    for qb in range(nq):
        for kb in range(nk):
            if mode == MODE_CAUSAL:
                if kb <= qb:
                    schedule.append((qb, kb, kb == qb))
            else:
                schedule.append((qb, kb, mode == MODE_DIAGONAL))
    return schedule


def job_words(job):
    shape = ((job.nk - 1) << 8) | (job.nq - 1)
    return [job.c, job.mode, shape, len(job.tiles)]


def job_fill(job):
    beats = []
    for tile in job.tiles:
        beats += fill_packet(tile)
    return beats


def job_output(job):
    schedule = job_schedule(job.mode, job.nq, job.nk)
    assert len(schedule) == len(job.tiles)
    beats = []
    for tile, (_, _, diagonal) in zip(job.tiles, schedule):
        received = read_packet(fill_packet(tile))
        beats += output_beats(received, job.c, diagonal)
    return beats
