.. ============================================================================
.. top_signoff_2.rst
.. Whole sign-off run of the top and the flat measurements
.. ============================================================================

=========================================================
Run top_signoff_2: whole sign-off run of the top layout
=========================================================

1 Run
=====

The layout is the one of run top_signoff_1: 6_final.odb, SPEF, netlist and
merged GDS written on the first detailed-routing pass of run top_route_12.
Nothing in the design, the layout or the configuration changed between the
two runs. This run is the first in which every check of the top ran in one
call:

::

   signoff run signoff/abt_top.toml -j 12 --record --out build/signoff/abt_top

It took 5,848 s, most of it in drc (511 of 2,552 windows). A first attempt
at -j 10 was ended by the kernel's out-of-memory handler after about 27
minutes: the sign-off process held 29.7 GB while the routing check traced
the layout, and two flat sta sessions of about 15 GB were running beside
it. The whole run therefore needs the machine without flat runs beside it.

The power runs of the partial and idle workloads (`--only power` with
`-D workload=test=partial` and `test=idle`) and the measurement scripts of
flow/metrics/final.sh ran in the same session on the same databases. The
layout picture, congestion map and worst paths are those of
runs/top_signoff_1.rst, since the layout is the same.

.. image:: top_signoff_1.png

2 Results
=========

The run's verdict was SIGNOFF FAIL: 21 checks passed, 7 were open (on the
pending list), and goals and record failed only because signoff/pending
still held rows for them from top_signoff_1, where they had not been
judged. Each check found its pending row with nothing left to fail under
it. The rows were removed after the run. The run wrote the top's 14 figures
to runs/signoff.csv for the first time.

============ ======= ==================================================================
Check        Result  Figure
============ ======= ==================================================================
lock         pass
size         pass    23,866 synthesized cells
placement    pass    cell area 7,100.6 um², die 251,295 um²
structure    pass    64 listed latches (the lockup latches), 1 unread input (scan_mode)
grid         pass
crossings    pass
design       pass
equiv        pass    with scan_en = 0, scan_mode = 0, tile scan_in = 0
bench        pass    16 of 16 items
coverage     pass    18 points in constant functions not counted
gatesim      pass    24 of 24 items
rtl          pass
power        pass    513.89 mW (full workload, TT)
parasitics   pass
corners      pass
macros       pass
mutants      pass    survivors 20 (all modules), 93 and 105 (control), the three of
                     the verification plan, section 6.1
constrained  pass
exceptions   pass    the false path to the scan data inputs (func SDC) has its proof in
                     flow/metrics/scan_paths.tcl (section 4)
sdc          pass
levels       pass
electrical   open    4,176 slew pins at SS (u_broadcast row gate ICG ENA 2.564 ns), 27
                     capacitance pins (174.6 fF against 46.08 fF)
slack        open    func setup −1,461.4 ps at SS, −1,027.5 at TT, −789.0 at FF; hold
                     −332.2 ps at SS, −329.3 at TT, −329.9 at FF; shift setup
                     −633.4 ps at SS; output hold −11.6 ps at FF (21 of 309)
ir           open    VDD 2.23% (15.6 mV, tile 4), VSS 2.15% (15.0 mV, tile 14)
clocks       open    port skew 312.2 ps at SS; clock slew 303.8 ps at TT
                     (scan_lockup_11_0)
lvs          open    1,128 shorts between nets
routing      open    4 of 49 items pass; shorts, cut shorts and spacing on M2 to M7
drc          open    24 of 27 rules fail on 511 of 2,552 windows
goals        fail    only the stale pending row (see above)
record       fail    only the stale pending row; 14 figures written
antenna      n/a     the kit has no antenna rules
frozen       n/a     nothing frozen
rebuilt      n/a     no rebuilt view listed
faults       n/a     no fault listed
============ ======= ==================================================================

The figures and open items equal those of run top_signoff_1, where the
checks ran in groups. Their diagnosis by class is in runs/top_signoff_1.rst,
section 3.

3 Flat measurements on the final netlists
=========================================

flow/metrics/final.sh read both levels' final netlists and SPEF into one sta
session per corner and mode (1,020,123 leaf instances, about 15 GB and 30
to 50 minutes each).

=========== ============ ============ ============ ============ ============ ============
Mode/corner Setup WNS    Setup into   Setup out of Hold WNS     Hold into    Hold out of
            (ps)         tiles (ps)   tiles (ps)   (ps)         tiles (ps)   tiles (ps)
=========== ============ ============ ============ ============ ============ ============
func SS     −1,461.4     −684.4       −68.8        −332.2       +142.4       −171.1
func FF     −789.0       −297.1       +181.9       −329.9       +14.1        −165.9
shift SS    −633.4       +4,098.4     +3,981.7     −332.2       +142.4       −171.1
shift FF    −317.1       +4,360.8     +4,015.2     −329.9       +14.1        −165.9
=========== ============ ============ ============ ============ ============ ============

The flat worst slacks equal sign-off's at the same corner and mode, so the
tile's timing views do not hide a path of the top. No register pin was
left untimed in any of these runs. In shift mode the setup misses are the
job configuration's bound into the column drive registers, as in sign-off.

Shift mode at SS first ran with the SDC's case on scan_en at the port. The
timer then disabled the clock arc of every ASAP7 clock gate whose test pin
was held at 1, and 163,912 register pins were untimed (setup +450.9 ps and
hold −68.1 ps over the rest). flow/metrics/flat_design.tcl now moves that
case to the 83,986 loads of scan_en's buffer tree and leaves the 1,021
clock-gate pins free. The rerun timed every register.

The other steps of final.sh gave the following results.

============== =========================================================== ========
Step           Figure                                                      Bar
============== =========================================================== ========
utilization    tile 63.08% of its core; top 30.94% of the open rows of      none
               the band, east column and west strip
slvt_share     tile 2.01%, top 4.00%, block 2.09%                          ≤ 28%
gated_share    tile 99.94%, top 95.31%, block 99.55%                       ≥ 92%
latency        26 cycles (case small)                                      ≤ 32
power_ratio    partial / idle: tile 48.9% / 1.7%, top 82.0% / 8.6%, block  65%, 15%
               53.3% / 2.6%
scan_paths     83,986 scan flip-flops with SE held at 0 in func mode; 64    all
               lockup latches driving only scan inputs
insertion      679.6 to 1,173.8 ps, skew 494.2 ps (func SS, top_signoff_1)  595, 100
============== =========================================================== ========

4 Notes
=======

- power_ratio.py failed on its first reading of the final power runs: it
  took the power check's figures as plain numbers, whereas signoff writes
  each as a record with a value. It now reads the value, and a case with
  plain numbers makes it fail.
- The top's power in its own cells under the partial workload is 82.0% of
  full load. The broadcast draws 21.75 of its 27.04 mW there, and the clock
  tree and buffers outside the modules draw 15.51 of 18.58 mW
  (power/instances.tsv of the two runs).
- scan_paths.tcl is new in this run. It proves the func SDC's one exception
  inside a clock, the false path for setup to the scan data inputs.
