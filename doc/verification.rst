.. ============================================================================
.. verification.rst
.. Top-level testbench of Mosbachite-ABT
.. ============================================================================

===============================
Mosbachite-ABT verification
===============================

1 Testbench
===========

The top-level testbench (module abt_tb) drives abt_top through its ports
alone and compares every output beat with the reference model bit for bit.
It was written from the block specification and the interface
specification, without reference to the RTL below the port list of
abt_top. It instantiates the design once as dut and holds scan_en,
scan_mode and scan_in at 0.

The following table lists its modules.

=============== ==================== ==================================================
Module          File                 Function
=============== ==================== ==================================================
abt_tb          tb/abt_tb.sv         clocks, resets, design, jobs and the twelve runs
abt_tb_fill     tb/abt_tb_fill.sv    fill packets, gaps, framing faults, acceptance checks
abt_tb_output   tb/abt_tb_output.sv  out_ready pattern, beat comparison, tile timing
abt_tb_ring     tb/abt_tb_ring.sv    ring packets, register model, ring_out checks
=============== ==================== ==================================================

1.1 Clocks and sampling
-----------------------

core_clk runs at the period given by +period_ns (0.8333 ns in func) and
ring_clk at 5.0 ns, with a start phase taken from +seed so that the two
clocks keep no fixed relation. Every agent drives its inputs and samples
the design's outputs at the falling edge of its clock. Because the design
drives fill_ready, out_valid and ring_out_valid from registers, the values
seen there decide each transfer at the next rising edge. The resets are
changed just after a rising edge of their own clock.

1.2 Resets
----------

Both reset pins are low from time 0. The testbench counts rising edges
while a pin is low and after it rises, and takes the two synchronizer flops
and the distribution register of the block specification, section 9, into
account. The following table gives the windows that follow.

============================================== ==================================================
Window                                         Rule
============================================== ==================================================
before the fourth edge of the first reset      no output is judged
from the fourth edge with core_rst_n low to    fill_ready and out_valid low, queued fill and
the fourth edge after it rises                 expected beats dropped
from the fourth edge with ring_rst_n low to    ring_out_valid low, ring words ignored, register
the third edge after it rises                  model back at its reset values
fourth ring_clk edge after ring_rst_n rises    first ring word is sampled and performed
============================================== ==================================================

A reset pulse lasts its minimum low time from the block specification,
section 9, rounded up to the next edge: 32 core_clk periods for core_rst_n
and 8 ring_clk periods for ring_rst_n at the func periods.

1.3 Checks
----------

The following table lists the checks. Each run stops at its first failure,
printing the context, a line "BENCH FAIL" with the reason, and a $error.

================================= ==========================================================
Check                             Fails when
================================= ==========================================================
beat comparison                   out_data or out_last of a transfer differs from the next
                                  line of expect.hex
beat count                        a beat is offered with none expected, or an expected beat
                                  has not arrived 4000 cycles after the one before it
held beat                         out_valid, out_data or out_last change while out_valid is
                                  high and out_ready low
masked pairs                      a pair that the mask mode masks is not +0 in the output
                                  or in expect.hex
fill acceptance                   a fill beat is taken before its job's start was written,
                                  or beyond the job's packets
reset windows                     fill_ready, out_valid or ring_out_valid high in the
                                  windows of section 1.2
ring forwarding                   ring_out differs from the model one ring_clk cycle after
                                  each word (hop decrement, response bit, read data)
registers                         ID, C, MODE, SHAPE or an unused address reads other than
                                  the model's value
STATUS                            a bit differs from the value the run expects
score tile interval               the interval between out_last beats exceeds 512 cycles
watchdog                          a run passes its cycle limit
================================= ==========================================================

2 Runs
======

Each run is selected by its plusargs and ends with "BENCH PASS" or "BENCH
FAIL" followed by $finish. The following table lists the runs and the
review items of the plan review that each one covers.

=========================== ========= ====================================================== ========
Plusargs                    Case      Checks                                                 Review
=========================== ========= ====================================================== ========
+test=workload              workload  full-rate fill, out_ready high, all beats, prints      R1, R3
                                      FIGURE score_tile_cycles, full-load activity
+test=partial               partial   as workload with every tile diagonal, masked pairs     R3
                                      +0, interval at most 512, partial-load activity
+test=idle                  none      register reset values, forwarding of requests and      R3
                                      responses, no output and fill_ready low for 3000
                                      cycles, idle activity
+test=stalls +seed=1        small     out_ready stalls of 1 to 40 cycles, on both cycles of  R2, R7
                                      a key slot and at pass and tile boundaries, and
                                      random out_ready bursts
+test=fill                  causal    random fill gaps in packets 0 to 2, packets 3 to 5     R1
                                      offered late, interval 512 at tiles 3 to 5
+test=twojobs               twojobs   job B started while A runs, STATUS.pending, later      R6
                                      writes of C, MODE and SHAPE, second start sets
                                      start_lost, every result of both jobs
+test=resets +seed=3        small     random start, core reset and ring reset alone in       R5
                                      mid-traffic, pending start aborted by a core reset,
                                      STATUS.core_reset, both resets together, each at its
                                      minimum length, access in the first cycle after
+test=ring_reset_cycles     small     core reset and ring reset starting in each of the      R5
                                      first eight ring_clk cycles of a start transfer,
                                      start taken at most once, a following job correct,
                                      a start in each of the first seven ring_clk cycles
                                      of a core reset that cancels a pending start
+test=special               special,  special values, full rate, then every job of cvalues   R4
                            cvalues,  and the job of corners
                            corners
+test=framing               small     early fill_last in packet 0 and a missing one on beat
                                      399 of packet 1, STATUS.framing set and cleared by
                                      the next start, output unchanged
+test=expspread             expspread c·t − L over the exp range, random stalls and fill     R4
                                      gaps
+test=stalls +seed=2        causal    random stalls on causal tiles                          R2, R3,
                                                                                             R7
=========================== ========= ====================================================== ========

2.1 Throughput figure
---------------------

The workload run measures the core_clk cycles from the out_last beat of the
first score tile to that of the last, divided by the number of tiles after
the first, and prints it as "FIGURE score_tile_cycles N". The run fails
above 512 cycles (limit L1).

2.2 Late fill
-------------

The block specification, section 6.1, requires the last beat of the next
packet to be accepted at least 5 cycles before the current score tile's
last half-1 read, which is in cycle 511 of the tile. In the fill run the
packet of tile n + 1 is therefore offered from cycle 107 of tile n, so that
at one beat per cycle its last beat is accepted in cycle 506. Cycle 0 is
found from the tile's first output beat, which is valid in cycle 25
(block specification, section 10). The run fails if fill_ready holds the
last beat past cycle 506, or if the interval to tile n + 1 exceeds 512
cycles.

2.3 Start transfers under reset
-------------------------------

In the ring_reset_cycles run, every probe writes CONTROL.start for a job of
one score tile and starts a reset 0 to 7 ring_clk cycles after the start
word is sampled. After a core reset, the job must not run again (no fill
beat is taken and STATUS shows neither pending nor busy for 150 cycles),
whether or not STATUS.aborted is set. After a ring reset, the job either
runs and gives the expected beats, or is lost with STATUS clear, in which
case it is started again. Either way a job then runs to the end and is
compared in full.

The run then checks a start that meets a core reset while an earlier start
is pending (interface specification, section 6). Each probe starts a job
that is given no fill, so the core stays busy, and writes a second start,
which waits with STATUS.pending set. The probe aligns to a ring_clk edge,
holds core_rst_n low for 80 core_clk cycles from the next core_clk edge,
and writes a third start whose data word is sampled offset + 2 ring_clk
edges after the aligning edge, for offsets 0 to 6. A twin probe reads
STATUS at the same point instead, and shows the pending and core_reset
bits that the third start meets. The core reset reaches the ring side in
the same ring_clk cycle in both probes, so the outcome is checked exactly,
as the following table gives.

============================== ============================================
STATUS seen by the twin read   STATUS after the core reset
============================== ============================================
pending 1, core_reset 0        aborted 1, start_lost 1
pending 1, core_reset 1        aborted 1, start_lost 0
pending 0, core_reset 1        aborted 1, start_lost 0
============================== ============================================

The run fails if every offset or none meets the core reset. At 0.8333 ns
offset 0 meets pending alone, offset 1 meets both bits, and offsets 2 to 6
meet core_reset alone. A job of one score tile then runs and is compared.

3 Vectors
=========

The reference model writes the vectors with model/gen_cases.py into
tests/cases/NAME/, and "gen_cases.py --check" confirms that the committed
files equal a fresh run. The testbench reads them with $readmemh, using
paths relative to the repository root. The following table gives the files.

============ =================================================================
File         Contents
============ =================================================================
jobs.hex     four words per job: C, MODE, SHAPE and the number of score tiles
fill.hex     one line per fill beat: fill_last, then fill_data[255:0]
expect.hex   one line per output beat: out_last, then out_data[255:0]
============ =================================================================

Most cases are random jobs with realistic row statistics. The cases in the
following table are built for particular paths.

=========== ====== ===================================================================
Case        Tiles  Contents
=========== ====== ===================================================================
special     2      FP8 infinities, NaN, zeros and subnormals, special L and D
expspread   2      c·t − L over the exp range and at its overflow and flush edges
cvalues     11     one job per c: 0.05, 3.0, 700, 1.5e-3, 2.0e5, 0.99999994, −2.5,
                   +0, the subnormal 0x00000123, +infinity and NaN
corners     4      c = 1.0, exp on BF16 rounding points, emax sweep, infinite halves,
                   large negative half-dots
=========== ====== ===================================================================

The normal c values of cvalues have exponent fields from 117 to 144, which
between them set and clear each of the eight bits.

The first three tiles of corners take L and the t codes from a search over
the exp path. With c = 1.0 and L a multiple of 2^-16 below 5 in size, u is
exact and U = 512·k − 2^16·L. Each row gets the L that puts the most t codes
on fractions f where leaving out one partial-product row of r·r moves the
BF16 value of P. For the row of weight 2^5 there are 20 such fractions, and
each tile meets 14 or 15 of them.

In tile 0 of corners, every key has one V exponent e = 1 + (j / 2) mod 15
and uses one half, half 0 for even keys and half 1 for odd keys. Lanes 0
and 1 carry equal products of opposite signs at emax = Ea + e, where Ea is
1, 16 or 30 in passes 0 to 2. Lane 1 + e carries a product of 5 or 7 at
emax − 19, or at 2 where emax is below 21, and D is 0. A larger emax than
the true one drops low bits of that product, which changes dS. Every tile
meets every emax from 2 to 45 in both halves.

In tile 1 of corners, rows of passes 0 and 1 hold one infinite dO element
in half 0 and rows of passes 2 and 3 in half 1, and the other dO elements
are positive. The V elements of one key and half share one sign, so every
row meets keys where the finite half has the opposite sign of the infinite
one. Tile 2 has random dO and V.

Tile 3 of corners gives negative half-dots with \|S\| between 3·2^28 and
2^30. In S − 1 these have bits 28 and 29 clear and bit 30 set, so the upper
carry-select half of S − 1 carries from below bit 28 through bits 28 and 29
into bit 30. Each dO and V element lies at its row's or key's exponent
field (13 to 17 for dO, 5 to 9 for V) or, with a chance of one in ten, one
below it, so most lanes are at emax and most half-dots also have lanes
below it. The sign of a product is the parity of row + key + half, so every
score has one negative and one positive half-dot and every row meets
negative ones in both halves. The t codes are random from −127 to 127, L
lies between −1 and 1 and D has a standard deviation of 4, so P and w are
finite and nonzero. Of the 4096 negative half-dots, 3473 have this carry
path, with 936 values of \|S\| from 2^29.66 to 2^30. Each tile and half gets
83 to 125 of them, and each row and half at least 7.

The testbench checks that each job's tile count agrees with its SHAPE and
MODE, and that out_last in expect.hex falls on beat 511 of each tile. A run
of one score tile uses the first tile of a job with SHAPE 0, whose results
are those of the job's first tile for any mode.

4 Running
=========

tb/run.sh builds the testbench with Verilator (--binary --timing) into
build/tb/ and runs the twelve runs from the repository root, each with
+period_ns=0.8333 appended. Flip-flops and memories start from random
values, as in the gate-level runs. It prints one line per run and a final
line "N passed, N failed", and exits non-zero on any failure. The logs are
kept in build/tb/.

Verilator stops a run at its first $error, so a failing run ends with the
simulator's own stop message after the "BENCH FAIL" line.

5 Results
=========

The following table gives the result of the twelve runs on the current RTL
(tb/run.sh, built with Verilator into a scratch folder), with the
simulator's run time for each run.

=========================== ====== ========= =========================================
Run                         Result Time (s)  Figures
=========================== ====== ========= =========================================
test=workload               pass   1.7       score_tile_cycles 512, 8704 beats
test=partial                pass   1.3       8704 beats
test=idle                   pass   0.4       3435 cycles, no output
test=stalls,seed=1          pass   0.6       87 stalls, 1536 beats
test=fill                   pass   0.9       3072 beats
test=twojobs                pass   0.7       2560 beats
test=resets,seed=3          pass   1.3       3980 beats
test=ring_reset_cycles      pass   2.9       8704 beats, 14 start probes in reset
test=special                pass   2.0       17 tiles in 13 jobs, 8704 beats
test=framing                pass   0.9       3072 beats
test=expspread              pass   0.4       1024 beats
test=stalls,seed=2          pass   1.0       179 stalls, 3072 beats
=========================== ====== ========= =========================================

The twelve runs take 14.2 s together. The special run needs 16,030 of its
24,000 watchdog cycles.

6 Mutants
=========

The mutant check of the sign-off tool draws 30 mutants over all modules and
20 in control logic, and runs the twelve runs against each. It was last run
with the following command.

    signoff run signoff/abt_top.toml --only mutants --out build/survivors2/mutants -j 4

The following table gives its result in each run, with the cases added
before that run.

====== ============================================ =========== =============
Run    Cases added                                  All modules Control logic
====== ============================================ =========== =============
1      none                                         25 of 30    18 of 20
2      cvalues, corners tiles 0 to 2, start probes  29 of 30    18 of 20
3      corners tile 3                               30 of 30    18 of 20
Bar                                                 26          14
====== ============================================ =========== =============

Runs 2 and 3 took 716 s and 629 s. The following table lists the mutants
that survived run 1 or run 2 and are caught now, with the run that catches
each. Each was also built by hand into a copy of the RTL, in the tile that
the draw chose, and tb/run.sh failed on it in that run alone.

==================================================== ==================== ==========================
Mutant                                               Caught by            First failure on the copy
==================================================== ==================== ==========================
abt_exp, row 5 of r·r left out (tile 1)              special (corners)    P 3e70 for 3e71, row 1
abt_scale_t, bit 3 of the c exponent stuck at 0      special (cvalues)    c = 0.05, row 15
(tile 15)
abt_fp32_add of dP, infinity sign always from h1     special (corners)    dS +inf for −inf, row 2
(tile 2)
abt_job_request, start_lost without the core reset   ring_reset_cycles    STATUS 0c for 08 at
term                                                                      offset 1
abt_halfdot_leading_one, emax bit 0 set for 36 to    special (corners)    emax 36, row 36
39 (tile 4)
abt_halfdot_adder, u_high_plain of g_sum[1],         special (corners)    dS bf32 for be3b, row 7,
propagate bit 12 at level 0 stuck at 0 (tile 7)                           key 0 of tile 3
==================================================== ==================== ==========================

The adder mutant clears the group propagate of bits 28 and 29 of S − 1,
so a carry from bits 16 to 27 no longer reaches bit 30. S − 1 is used only
for a negative sum, and the mutant shows only when \|S\| lies between 3·2^28
and 2^30 and the carry-save pair of S − 1 carries through those two bits,
which no random case reached. On the copy, the special run failed at the
first output beat of tile 3 of corners, and the other eleven runs passed.

Two mutants survive, both in control logic. They are the reset value of
the tile's hold register and the enable of the first stage of
abt_one_minus_t2 stuck at 1. The wrong reset value holds the tile only in
the first cycle after its reset, when no tile input can be valid yet, and
the stuck enable loads the weight register in cycles whose result is never
used. No test was found that shows either of them at the ports.

7 Not covered
=============

The latency of limit L8 starts at an SRAM read, which the ports do not
show, so the testbench does not measure it. Scan shift is not exercised
here. Whether a start that meets a reset is taken or aborted depends on the
clock phases and is accepted either way, as the interface specification,
section 6, allows.
