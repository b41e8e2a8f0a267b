.. ============================================================================
.. top_place_2.rst
.. Second top placement attempt, rows cut by the macro halo
.. ============================================================================

=================================================
Run top_place_2: rows lost to the macro row halo
=================================================

1 Result
========

With the SRAM blockages split into channels and halos, and the views of
tile_place_4, the floorplan stage ran through (13 SRAMs and 16 tiles placed
FIRM, 81 blockages, macro placement skipped), and global placement stopped
as before.

::

   [INFO GPL-0016] Core area:                  239576.344 um^2
   [INFO GPL-0017] Fixed instances area:       235992.376 um^2
   [INFO GPL-0018] Movable instances area:       3970.211 um^2
   [ERROR GPL-0301] Utilization 110.777 % exceeds 100%.

2 Cause and fix
===============

The tiles (188,600 um²), the SRAMs (15,600 um²) and the blockages (about
27,900 um²) account for 232,100 um² of the fixed area. The rest, 3,900 um²,
is area without rows. The tap step cuts the rows within the platform's
2 um halo of every macro, which takes 4 um out of the 5.67 um band, the
channel windows and most of the west strip. The top now sets the row halo
to 0.432 um beside a macro and 0.54 um (two rows) above and below it, and
the placement density to 0.64, since the rows left in the open area hold
the top's cells at about 61%.

3 Not checked
=============

No placement was reached. The open area of flow/floorplan.py (7,481 um²)
still counts the row halos as open, as the plan defines top utilization.
