.. ============================================================================
.. tile_power_1.rst
.. Power of the W = 16 tile in the three workloads
.. ============================================================================

===================================================
Run tile_power_1: tile power in the three workloads
===================================================

The tile's final database of run tile_signoff_4 (W = 16, after the hold
ECO of tile_eco_2) was given to the sign-off power check once for each
workload of the top-level testbench:

::

   signoff run signoff/abt_tile.toml -j 4 --only power -D workload=test=W \
     --out build/signoff/power-tile-W        (W = workload, partial, idle)

Each run is SIGNOFF PARTIAL, since it holds only the power check, which
passed in each. The power is the tile's standard cells at TT, mode func,
with the parasitics that sign-off extracted, at 1.2 GHz.

========= ========= ======== ========== ============= ======== =============
Workload  Total mW  Clock mW Sequential Combinational Leakage  Against full
                             mW         mW            mW       load
========= ========= ======== ========== ============= ======== =============
full      13.887    3.573    3.636      6.678         0.089    100%
partial   6.814     1.838    1.601      3.374         0.095    49.1%
idle      0.464     0.291    0.127      0.047         0.108    3.3%
========= ========= ======== ========== ============= ======== =============

The requirement's ratios (at most 65% partial, at most 15% idle) bind the
block's standard-cell power, 16 tiles and the top's own cells together
(flow/metrics/power_ratio.py). The top has no routed W = 16 database yet,
so the block's ratios are not measured; the tile's own ratios above are
figures, not the bar.
