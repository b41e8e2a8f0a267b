# ============================================================================
# blockages.tcl
# Hard placement blockages of the top
# ============================================================================

# Created after macro placement. The macro placer counts blockages against
# the area that it needs for the standard cells, and stops with MPL-0065.
source $::env(ABT_FLOORPLAN_DATA)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

# The SRAM row with its pin channels and the plain channels between tiles
# are hard placement blockages. Their windows stay open for the clock tree
# and the result repeaters.
foreach box $abt_blockages {
  lassign $box x1 y1 x2 y2
  odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}
puts "floorplan: [llength $abt_blockages] placement blockages"
