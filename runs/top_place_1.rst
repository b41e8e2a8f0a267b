.. ============================================================================
.. top_place_1.rst
.. First floorplan and placement attempts of the top
.. ============================================================================

=============================================
Run top_place_1: first top floorplan attempts
=============================================

1 Setup
=======

The top was synthesized with the tile as a black box, and its floorplan,
macro placement, power grid and placement were run on the views written
from the database of tile_place_3 (abstract LEF and one Liberty file per
corner, each from its own session). The outline came from flow/floorplan.py
(560.304 x 429.84 um).

2 Failures and fixes
====================

The first netlist could not be read. read_slang gives the black-boxed tile
every local parameter of its RTL as an instance parameter, and OpenSTA
stops on the instance.

::

   [ERROR STA-0171] .../abt_top/base/1_2_yosys.v line 157838, syntax error

A canonicalize hook (flow/abt_top/synth_blackbox.tcl) now unsets those
parameters on the tile instances.

The pin script then stopped on its own helper, because the flow sources
hooks inside a procedure and the helper's global variables were never set.
The helper now reads the die from the database itself.

The macro placer refused the floorplan although every macro was already
placed and FIRM.

::

   [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

Its default 10 um halo and the channel blockages left it no area for the
standard cells. The halo is now 0, and the blockages are created after
macro placement (flow/abt_top/blockages.tcl), after which the placer logs
"No unfixed macros" and skips.

Global placement then stopped at the start.

::

   [INFO GPL-0016] Core area:                  236582.312 um^2
   [INFO GPL-0017] Fixed instances area:       232875.143 um^2
   [INFO GPL-0018] Movable instances area:       3970.138 um^2
   [ERROR GPL-0301] Utilization 107.094 % exceeds 100%.

The SRAM row's blockage covered the macros too, and a blockage over a
macro was suspected of being counted twice. flow/floorplan.py now blocks
only the pin channels and the halos around each macro. Run top_place_2
showed that this was not the cause.

3 Figures
=========

The following table gives the area that global placement saw.

======================= ===============
Figure                  Value
======================= ===============
Free area for cells     3,707 um²
Top cells with scan     3,970 um²
Planned open area       7,600 um²
======================= ===============

4 Not checked
=============

The power grid was built (61 PDN-0110 warnings of missing M4 to M5 vias at
the edges of the easternmost SRAMs), but not analysed. No placement was
reached, so no timing figure exists for this run.
