.. ============================================================================
.. top_place_3.rst
.. Top global placement that does not converge
.. ============================================================================

===============================================
Run top_place_3: global placement diverges
===============================================

1 Result
========

With the smaller row halo the placer accepted the floorplan.

::

   [INFO GPL-0017] Fixed instances area:       232989.508 um^2
   [INFO GPL-0018] Movable instances area:       3970.211 um^2
   [INFO GPL-0019] Utilization:                    60.275 %

It did not converge. Three attempts were stopped by hand, each after the
overflow had turned upward for several hundred iterations.

=========================================== ========================= ==================================
Attempt                                     Lowest overflow           Later
=========================================== ========================= ==================================
density 0.64, timing and routability modes  not reached below 0.77    0.91 at iteration 1,750
density 0.85, timing and routability modes  0.47 at iteration 240     0.82 at 580, wire length x 9
density 0.85, both modes off                0.40 at iteration 240     0.83 at 330, wire length x 4
=========================================== ========================= ==================================

The bins are already small (0.545 x 0.42 um), so their size is not the
cause. The open rows are a 4.6 um band, two strips and 25 small windows
among 232,990 um² of fixed area, and the density penalty drives the last
cells out of them once the overflow falls below about 0.4.

2 Fix
=====

Global placement of the top now stops at an overflow of 0.45, with the
timing and routability modes off (flow/abt_top/config.mk), and detailed
placement legalizes the rest. Run top_place_4 has the result.

3 Not checked
=============

No placed database was written. Whether a channel window, wider or not,
would let the placer converge was not tried.
