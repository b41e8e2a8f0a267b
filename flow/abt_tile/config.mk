# ============================================================================
# config.mk
# OpenROAD-flow-scripts settings of the hardened tile
# ============================================================================

ABT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME     = abt_tile
export DESIGN_NICKNAME = abt_tile
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

ABT_TILE_SOURCES ?= $(ABT_ROOT)/rtl/abt_pkg.sv $(filter-out %/abt_pkg.sv,$(wildcard $(ABT_ROOT)/rtl/*.sv))

export VERILOG_FILES      = $(ABT_TILE_SOURCES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(ABT_ROOT)/constraints/abt_tile_func.sdc
export CORNER             = WC

# LVT comes first, so flops, clock buffers and gates are LVT. SLVT is kept
# out of synthesis on the make command line and serves only repair.
export ASAP7_USE_VT = LVT RVT SLVT

# Hierarchical mapping keeps the units apart and their register names whole.
# The stock full-adder map and ABC's delay script both gave slower pipelines
# on this kit, so both are replaced.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 1

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS      = SS FF
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die and core come from flow/floorplan.py, which sizes them from synthesis
-include $(WORK_HOME)/floorplan/abt_tile.mk

export IO_CONSTRAINTS     = $(ABT_ROOT)/flow/abt_tile/pins.tcl
export POST_FLOORPLAN_TCL = $(ABT_ROOT)/flow/scan_swap.tcl
export PDN_TCL            = $(ABT_ROOT)/flow/abt_tile/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_DETAIL_PLACE_TCL = $(ABT_ROOT)/flow/repair_placed.tcl

export PLACE_DENSITY        = 0.66
export TNS_END_PERCENT      = 100
export SETUP_SLACK_MARGIN   = 0
export HOLD_SLACK_MARGIN    = 10
