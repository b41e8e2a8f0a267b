#!/usr/bin/env python3
# ============================================================================
# tile_vectors.py
# Cycle schedule and expected results for the tile testbench
# ============================================================================

import argparse
import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import abt_arith  # noqa: E402

HALF = 32
ROW_DO_HALF0 = 0
ROW_DO_HALF1 = 1
ROW_LD = 2
ROW_UNUSED = 3

# A preload may start once the pass before the live one has left the
# pipeline, 16 slots after the swap as in the sequencer.
PRELOAD_SLOT = 16

# ----------------------------------------------------------------------------
# Operands
# ----------------------------------------------------------------------------


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def random_do(rng):
    # Mostly finite E5M2 over a moderate range, with rare specials
    if rng.random() < 0.0005:
        return rng.choice([0x7C, 0xFC, 0x7D])
    return (rng.getrandbits(1) << 7) | (rng.randint(8, 20) << 2) | rng.getrandbits(2)


def random_v(rng):
    if rng.random() < 0.05:
        return rng.choice([0x00, 0x80, 0x01, 0x81])
    byte = (rng.getrandbits(1) << 7) | (rng.randint(1, 14) << 3) | rng.getrandbits(3)
    return byte


def random_statistics(rng):
    """L and D of a row, with an occasional special or subnormal value."""
    l_value = fp32(rng.uniform(-5.0, 40.0))
    d_value = fp32(rng.uniform(-2.0, 2.0) * 2.0 ** rng.randint(-6, 6))
    roll = rng.random()
    if roll < 0.015:
        d_value = rng.choice([0x7F800000, 0xFF800000, 0x7FC00000, 0x00000001, 0x80000000])
    elif roll < 0.03:
        l_value = rng.choice([0x7F800000, 0xFF800000, 0x00400000, 0x00000000])
    return l_value, d_value


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------


class Schedule:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.expected = []
        self.c_bits = 0

    def idle(self, active=1, reset=0):
        self.cycles.append({"active": active, "c": self.c_bits, "reset": reset})

    def row_writes(self, row):
        """The four writes of one row, in a random order, one garbage write
        with row_sel 3 among them."""
        do_row, l_value, d_value = row
        writes = [
            (ROW_DO_HALF0, pack_bytes(do_row[:HALF])),
            (ROW_DO_HALF1, pack_bytes(do_row[HALF:])),
            (ROW_LD, (self.rng.getrandbits(192) << 64) | (l_value << 32) | d_value),
            (ROW_UNUSED, self.rng.getrandbits(256)),
        ]
        self.rng.shuffle(writes)
        return writes

    def new_row(self):
        do_row = [random_do(self.rng) for _ in range(2 * HALF)]
        l_value, d_value = random_statistics(self.rng)
        return do_row, l_value, d_value

    def add_write(self, index, write):
        while index >= len(self.cycles):
            self.idle()
        self.cycles[index]["row_we"] = 1
        self.cycles[index]["row_sel"] = write[0]
        self.cycles[index]["row_data"] = write[1]

    def run_pass(self, row, next_row, slots, mask_rate, gap_rate, stop_slot=None):
        do_row, l_value, d_value = row
        preload_cycles = []
        for slot in range(slots):
            if slot == stop_slot:
                return
            # Gaps between slots, as when slots are skipped
            while self.rng.random() < gap_rate:
                self.idle()
            if slot == PRELOAD_SLOT and next_row is not None:
                start = len(self.cycles)
                spread = sorted(self.rng.sample(range(2 * (slots - PRELOAD_SLOT)), 4))
                preload_cycles = [start + offset for offset in spread]

            v_row = [random_v(self.rng) for _ in range(2 * HALF)]
            t_code = self.rng.getrandbits(8)
            if self.rng.random() < 0.05:
                t_code = self.rng.choice([0x00, 0x80, 0x7F, 0x81, 0xFF, 0x01])
            masked = int(self.rng.random() < mask_rate)
            if masked:
                result = 0
            else:
                ds, p = abt_arith.score(do_row, v_row, t_code, self.c_bits, l_value, d_value)
                result = (ds << 16) | p
            self.expected.append(result)

            for half in (0, 1):
                self.cycles.append({
                    "active": 1,
                    "c": self.c_bits,
                    "v_valid": 1,
                    "v_half": half,
                    "v_first": int(slot == 0 and half == 0),
                    "v_data": pack_bytes(v_row[HALF * half:HALF * (half + 1)]),
                    # t and the mask are meaningful only where the interface
                    # says so, so the other beat carries noise
                    "t_data": t_code if half else self.rng.getrandbits(8),
                    "t_mask": masked,
                })

        if next_row is not None:
            for cycle, write in zip(preload_cycles, self.row_writes(next_row)):
                self.add_write(cycle, write)


def build(rng, jobs, passes, min_slots, max_slots, reset_job, reset_length):
    schedule = Schedule(rng)
    for _ in range(8):
        schedule.idle()

    c_values = [fp32(30.0), fp32(-12.5), fp32(rng.uniform(1.0, 60.0)), 0x00000000]
    for job in range(jobs):
        schedule.c_bits = c_values[job % len(c_values)]
        mask_rate = [0.0, 0.3, 0.5][job % 3]
        gap_rate = [0.0, 0.2, 0.05][job % 3]

        # Pass 0 rows go in before the first slot
        rows = [schedule.new_row() for _ in range(passes)]
        for write in schedule.row_writes(rows[0]):
            schedule.add_write(len(schedule.cycles), write)
            for _ in range(rng.randint(0, 2)):
                schedule.idle()
        for _ in range(rng.randint(1, 4)):
            schedule.idle()

        # A reset job stops in pass 1 before its preload starts, with slots
        # in flight
        if job == reset_job:
            schedule.run_pass(rows[0], rows[1], rng.randint(min_slots, max_slots), mask_rate, gap_rate)
            schedule.run_pass(rows[1], None, max_slots, mask_rate, gap_rate, stop_slot=rng.randint(3, 14))
            for _ in range(reset_length):
                schedule.idle(reset=1)
            # The tile's own reset register holds for one more cycle
            schedule.idle()
            continue

        for index in range(passes):
            next_row = rows[index + 1] if index + 1 < passes else None
            slots = rng.randint(min_slots, max_slots)
            schedule.run_pass(rows[index], next_row, slots, mask_rate, gap_rate)

        # The job drains before c changes, and the tile may stop its clock
        for _ in range(24):
            schedule.idle()
        if job % 2 == 1:
            for _ in range(rng.randint(1, 6)):
                schedule.idle(active=0)
            schedule.idle()
    for _ in range(8):
        schedule.idle()
    return schedule


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cycles")
    parser.add_argument("expected")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--passes", type=int, default=4)
    parser.add_argument("--min-slots", type=int, default=20)
    parser.add_argument("--max-slots", type=int, default=64)
    parser.add_argument("--reset-job", type=int, default=2)
    parser.add_argument("--reset-length", type=int, default=4)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    schedule = build(rng, arguments.jobs, arguments.passes, arguments.min_slots, arguments.max_slots,
                     arguments.reset_job, arguments.reset_length)

    # One line per cycle: reset, active, v_valid, v_half, v_first, t_mask,
    # t_data, row_we, row_sel, cfg_c, v_data, row_data
    with open(arguments.cycles, "w") as file:
        for cycle in schedule.cycles:
            file.write("%x %x %x %x %x %x %02x %x %x %08x %064x %064x\n" % (
                cycle.get("reset", 0), cycle.get("active", 1), cycle.get("v_valid", 0), cycle.get("v_half", 0),
                cycle.get("v_first", 0), cycle.get("t_mask", 0), cycle.get("t_data", 0),
                cycle.get("row_we", 0), cycle.get("row_sel", 0), cycle["c"],
                cycle.get("v_data", 0), cycle.get("row_data", 0)))
    with open(arguments.expected, "w") as file:
        for result in schedule.expected:
            file.write("%08x\n" % result)
    print(f"{len(schedule.cycles)} cycles, {len(schedule.expected)} slots")


if __name__ == "__main__":
    main()
