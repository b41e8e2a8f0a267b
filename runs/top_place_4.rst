.. ============================================================================
.. top_place_4.rst
.. Top placement stopped at an overflow of 0.45
.. ============================================================================

================================================
Run top_place_4: top global placement and sizing
================================================

1 Setup
=======

Global placement of the top stopped at an overflow of 0.45, with the timing
and routability modes off, on the floorplan of top_place_3 (tile views of
tile_place_4, die 562.032 x 433.89 um). Resizing and detailed placement
followed.

2 Result
========

Global placement ended at the set overflow, and the resizer buffered the
high-fanout nets.

::

   235 |   0.4316 |  1.617758e+06 |          |  5.58e-07 |
   global place report_wns   wns max -6728.21
   resizer report_wns        wns max -2053.40
   resizer report_tns        tns max -1975042.75
   Design area 210595 um^2 88% utilization.

The worst paths are the softcap broadcast and the output FIFO.

================================== ========= ==============
Endpoints (first 200 reported)     Count     Worst (ps)
================================== ========= ==============
tile cfg_c pins (all 16 tiles)     184       −2,053.4
u_output_fifo data inputs          16        −1,179.1
================================== ========= ==============

The softcap register in u_core_control drives the cfg_c pins of all 16
tiles through one buffer tree. Its net spans the array and carries 363 fF
after the resizer's max-capacitance buffer, with 2.5 ns of wire delay,
because no repeater was placed along it. The channel windows exist for such
repeaters, but repair after global placement only sized and buffered at the
driver.

Detailed placement of that result did not finish. It logged only its
displacement limit (DPL-0005, ±500 sites and ±100 rows) and was still
searching after 53 minutes, when it was stopped. The cells left at an
overflow of 0.45 have to travel into the thin band, the strips and the
windows, which the legalizer does slowly or not at all.

3 Cause and next step
=====================

The open area of the top is too fragmented for this placer at 52%. Global
placement diverges below an overflow of 0.4 and the legalizer does not
finish from 0.45. The next attempt should give the band a minimum height
of several times the current 5.67 um (the top's utilization would then
fall below 52%), or let the band cells be placed in a first pass with the
channel blockages soft. Both change the floorplan that the plan fixes and
need its review.

The long broadcast nets (cfg_c, and the column spines) need repeaters in
the channel windows, which timing repair after placement or after the tree
can insert. cfg_c is static during a job (interface specification,
section 1), so a multicycle exception with that reason is a further option
for the team, not taken here.

4 Not checked
=============

Hold, the clock tree and routing were not run. Flat timing across the tile
boundary was not run. The check of the floorplan targets passed on the
floorplan database (2_floorplan.odb: 13 SRAMs and 16 tiles, 81 blockages
all present, no cell in a blockage, utilization 0.522, every pin on its
edge, routing to M7, supply pins on M9).
