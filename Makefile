# ============================================================================
# Makefile
# Flow, view and check targets of Mosbachite-ABT
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
BUILD     := build/flow
STAMPS    := $(BUILD)/stamps
STAMP     := python3 flow/stamp.py

RTL_SOURCES      := rtl/abt_pkg.sv $(filter-out rtl/abt_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ABT_TILE_SOURCES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/abt_tile.json'))['files']))")

# The platform's own list is repeated because a command-line value replaces
# it. DFFHQx4 has no scan twin, so it is kept out of synthesis.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# SLVT is left to timing repair, which keeps its share under the limit
SYNTH_DONT_USE := $(DONT_USE_CELLS) *_ASAP7_75t_SL

ORFS_COMMON = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                WORK_HOME=$(CURDIR)/$(BUILD) NUM_CORES=$(NUM_CORES)
TILE_DESIGN = DESIGN_CONFIG=$(CURDIR)/flow/abt_tile/config.mk \
                ABT_TILE_SOURCES="$(abspath $(ABT_TILE_SOURCES))"
TOP_DESIGN  = DESIGN_CONFIG=$(CURDIR)/flow/abt_top/config.mk

ORFS_TILE       = $(ORFS_COMMON) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(TILE_DESIGN)
ORFS_TILE_SYNTH = $(ORFS_COMMON) DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(TILE_DESIGN)
ORFS_TOP        = $(ORFS_COMMON) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(TOP_DESIGN)
ORFS_TOP_SYNTH  = $(ORFS_COMMON) DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(TOP_DESIGN)

TILE_RESULTS := $(BUILD)/results/asap7/abt_tile/base
TILE_REPORTS := $(BUILD)/reports/asap7/abt_tile/base
TOP_RESULTS  := $(BUILD)/results/asap7/abt_top/base
TOP_REPORTS  := $(BUILD)/reports/asap7/abt_top/base
VIEWS        := $(BUILD)/views
FLOORPLAN    := $(BUILD)/floorplan

.PHONY: all synth-tile place-tile views-tile synth-top place-top floorplan early check-floorplan FORCE
all: place-top

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

# Each stage's hash covers the hash of the stage before it, which must be
# brought up to date first, or a change would only be seen one run late.

TILE_VIEWS_FINAL := $(BUILD)/views-final

.PHONY: cts-tile route-tile final-tile views-tile-final

synth-tile: $(STAMPS)/tile_synth.done

$(STAMPS)/tile_synth.hash: FORCE
	@$(STAMP) $@ $(ABT_TILE_SOURCES) constraints/abt_tile_func.sdc constraints/abt_tile_flow.sdc \
	  flow/abt_tile/config.mk "$(SYNTH_DONT_USE)"

$(STAMPS)/tile_synth.done: $(STAMPS)/tile_synth.hash
	$(ORFS_TILE) clean_synth
	$(ORFS_TILE_SYNTH) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

place-tile: $(STAMPS)/tile_place.done

$(STAMPS)/tile_floorplan.hash: $(STAMPS)/tile_synth.hash $(FLOORPLAN)/abt_tile.mk FORCE
	@$(STAMP) $@ $(STAMPS)/tile_synth.hash $(FLOORPLAN)/abt_tile.mk \
	  flow/abt_tile/config.mk flow/abt_tile/pins.tcl flow/abt_tile/pdn.tcl flow/scan_swap.tcl

$(STAMPS)/tile_floorplan.done: $(STAMPS)/tile_floorplan.hash $(STAMPS)/tile_synth.done $(FLOORPLAN)/abt_tile.mk
	$(ORFS_TILE) clean_floorplan
	$(ORFS_TILE) do-floorplan
	touch $@

$(STAMPS)/tile_place.hash: $(STAMPS)/tile_floorplan.hash FORCE
	@$(STAMP) $@ $(STAMPS)/tile_floorplan.hash flow/scan_stitch.tcl flow/repair_placed.tcl

$(STAMPS)/tile_place.done: $(STAMPS)/tile_place.hash $(STAMPS)/tile_floorplan.done
	$(ORFS_TILE) clean_place
	$(ORFS_TILE) do-place
	touch $@

# Each corner's view is written in a session of its own, so that the fast
# view never takes the slow corner's clock-to-output.
views-tile: $(STAMPS)/tile_views.done

$(STAMPS)/tile_views.done: $(STAMPS)/tile_place.done flow/write_views.tcl
	mkdir -p $(VIEWS)
	for corner in SS TT FF; do \
	  ABT_CORNER=$$corner ABT_RESULTS=$(TILE_RESULTS) ABT_VIEWS=$(VIEWS) \
	  ABT_SDC=constraints/abt_tile_func.sdc ABT_DESIGN=abt_tile \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/write_views.tcl \
	    > $(VIEWS)/abt_tile_$$corner.log 2>&1 || exit 1; \
	done
	touch $@

cts-tile: $(STAMPS)/tile_cts.done

$(STAMPS)/tile_cts.hash: $(STAMPS)/tile_place.hash FORCE
	@$(STAMP) $@ $(STAMPS)/tile_place.hash flow/abt_tile/clock_tree.tcl flow/abt_tile/cts_post.tcl

$(STAMPS)/tile_cts.done: $(STAMPS)/tile_cts.hash $(STAMPS)/tile_place.done
	$(ORFS_TILE) clean_cts
	$(ORFS_TILE) do-cts
	touch $@

route-tile: $(STAMPS)/tile_route.done

$(STAMPS)/tile_route.hash: $(STAMPS)/tile_cts.hash FORCE
	@$(STAMP) $@ $(STAMPS)/tile_cts.hash

$(STAMPS)/tile_route.done: $(STAMPS)/tile_route.hash $(STAMPS)/tile_cts.done
	$(ORFS_TILE) clean_route
	$(ORFS_TILE) do-route
	touch $@

final-tile: $(STAMPS)/tile_final.done

$(STAMPS)/tile_final.hash: $(STAMPS)/tile_route.hash FORCE
	@$(STAMP) $@ $(STAMPS)/tile_route.hash flow/abt_tile/final_eco.tcl flow/abt_tile/final_eco_find.tcl flow/abt_tile/final_post.tcl

$(STAMPS)/tile_final.done: $(STAMPS)/tile_final.hash $(STAMPS)/tile_route.done
	$(ORFS_TILE) clean_finish
	$(ORFS_TILE) do-finish do-gds
	touch $@

# The routed tile's views go to a folder of their own, so that the top can
# change over from the placed tile's views in one step.
views-tile-final: $(STAMPS)/tile_views_final.done

$(STAMPS)/tile_views_final.hash: $(STAMPS)/tile_final.hash FORCE
	@$(STAMP) $@ $(STAMPS)/tile_final.hash flow/abt_tile/views.tcl flow/abstract_obs.py constraints/abt_tile_func.sdc

$(STAMPS)/tile_views_final.done: $(STAMPS)/tile_views_final.hash $(STAMPS)/tile_final.done
	mkdir -p $(TILE_VIEWS_FINAL)
	for corner in SS TT FF; do \
	  ABT_CORNER=$$corner ABT_RESULTS=$(TILE_RESULTS) ABT_VIEWS=$(TILE_VIEWS_FINAL) \
	  ABT_SDC=constraints/abt_tile_func.sdc ABT_DESIGN=abt_tile \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/abt_tile/views.tcl \
	    > $(TILE_VIEWS_FINAL)/abt_tile_$$corner.log 2>&1 || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Floorplan sizes
# ----------------------------------------------------------------------------

floorplan: $(FLOORPLAN)/abt_tile.mk

# The outline follows both trial netlists, so the tile waits for the top's
# synthesis too.
$(FLOORPLAN)/abt_tile.mk $(FLOORPLAN)/abt_top.mk $(FLOORPLAN)/abt_top.tcl $(FLOORPLAN)/abt_top.json &: \
    $(STAMPS)/tile_synth.done $(STAMPS)/top_synth.done flow/floorplan.py
	python3 flow/floorplan.py \
	  --tile-stat $(TILE_REPORTS)/synth_stat.txt --tile-netlist $(TILE_RESULTS)/1_2_yosys.v \
	  --top-stat $(TOP_REPORTS)/synth_stat.txt --top-netlist $(TOP_RESULTS)/1_2_yosys.v \
	  --out $(FLOORPLAN)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

synth-top: $(STAMPS)/top_synth.done

$(STAMPS)/top_synth.hash: FORCE
	@$(STAMP) $@ $(RTL_SOURCES) constraints/abt_top_func.sdc \
	  flow/abt_top/config.mk flow/abt_top/synth_blackbox.tcl "$(SYNTH_DONT_USE)"

# The netlist is read into a database only once the tile's views exist
$(STAMPS)/top_synth.done: $(STAMPS)/top_synth.hash
	$(ORFS_TOP) clean_synth
	$(ORFS_TOP_SYNTH) do-yosys-canonicalize do-yosys
	touch $@

place-top: $(STAMPS)/top_place.done

$(STAMPS)/top_floorplan.hash: $(STAMPS)/top_synth.hash $(FLOORPLAN)/abt_top.tcl $(STAMPS)/tile_views_final.done FORCE
	@$(STAMP) $@ $(STAMPS)/top_synth.hash $(FLOORPLAN)/abt_top.mk $(FLOORPLAN)/abt_top.tcl \
	  $(TILE_VIEWS_FINAL)/abt_tile.lef $(TILE_VIEWS_FINAL)/abt_tile_SS.lib $(TILE_VIEWS_FINAL)/abt_tile_TT.lib $(TILE_VIEWS_FINAL)/abt_tile_FF.lib \
	  flow/abt_top/config.mk flow/abt_top/floorplan.tcl flow/abt_top/blockages.tcl flow/abt_top/pins.tcl flow/abt_top/pdn.tcl \
	  flow/abt_top/pdn_trim.tcl flow/scan_swap.tcl

# The power grid's trimming (pdn_trim.tcl) is given here, not in config.mk,
# which the synthesis stage hashes too.
$(STAMPS)/top_floorplan.done: $(STAMPS)/top_floorplan.hash $(STAMPS)/top_synth.done $(STAMPS)/tile_views_final.done
	$(ORFS_TOP) clean_floorplan
	$(ORFS_TOP) do-1_synth do-floorplan POST_PDN_TCL=$(CURDIR)/flow/abt_top/pdn_trim.tcl
	touch $@

$(STAMPS)/top_place.hash: $(STAMPS)/top_floorplan.hash FORCE
	@$(STAMP) $@ $(STAMPS)/top_floorplan.hash flow/scan_stitch.tcl flow/abt_top/scan_stitch.tcl \
	  flow/abt_top/global_place_post.tcl flow/abt_top/wire_rc.tcl flow/abt_top/regions.tcl \
	  flow/abt_top/repair_placed.tcl constraints/abt_top_flow.sdc

$(STAMPS)/top_place.done: $(STAMPS)/top_place.hash $(STAMPS)/top_floorplan.done
	$(ORFS_TOP) clean_place
	$(ORFS_TOP) do-place
	touch $@

.PHONY: cts-top route-top final-top

cts-top: $(STAMPS)/top_cts.done

$(STAMPS)/top_cts.hash: $(STAMPS)/top_place.hash FORCE
	@$(STAMP) $@ $(STAMPS)/top_place.hash flow/abt_top/cts_pre.tcl flow/abt_top/cts_post.tcl \
	  flow/abt_top/clock_htree.tcl flow/abt_top/clock_balance.tcl flow/abt_top/hold_fix.tcl \
	  flow/abt_top/clock_leaf_recluster.tcl flow/abt_top/clock_gate_leaves.tcl flow/abt_top/clock_sram_chain.tcl \
	  flow/abt_top/clock_port_balance.tcl flow/abt_top/clock_port_registers.tcl

$(STAMPS)/top_cts.done: $(STAMPS)/top_cts.hash $(STAMPS)/top_place.done
	$(ORFS_TOP) clean_cts
	$(ORFS_TOP) do-cts
	touch $@

route-top: $(STAMPS)/top_route.done

# Global routing with its repairs, hold repair with the final global
# route, and detailed routing are stages of their own, so that each
# restarts from the saved database before it: the first stage
# (5_1_grt_setup.odb) takes over an hour on the top.
$(STAMPS)/top_grt_setup.hash: $(STAMPS)/top_cts.hash FORCE
	@$(STAMP) $@ $(STAMPS)/top_cts.hash flow/abt_top/grt_pre.tcl flow/abt_top/global_route_congested.tcl \
	  flow/abt_top/route.mk flow/abt_top/regions.tcl flow/abt_top/clock_port_balance.tcl \
	  flow/abt_top/clock_port_registers.tcl

# Global routing is the project's own stage, which keeps its result while
# the top still overflows (flow/abt_top/global_route_congested.tcl).
$(STAMPS)/top_grt_setup.done: $(STAMPS)/top_grt_setup.hash $(STAMPS)/top_cts.done
	$(ORFS_TOP) clean_route
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/abt_top/global_route_congested.tcl RUN_LOG_NAME_STEM=5_1_grt_setup
	test -f $(TOP_RESULTS)/5_1_grt_setup.odb
	touch $@

$(STAMPS)/top_grt.hash: $(STAMPS)/top_grt_setup.hash FORCE
	@$(STAMP) $@ $(STAMPS)/top_grt_setup.hash flow/abt_top/global_route_hold.tcl flow/abt_top/hold_fix.tcl \
	  flow/abt_top/hold_trim.tcl flow/abt_top/clock_port_balance.tcl flow/abt_top/clock_port_registers.tcl

$(STAMPS)/top_grt.done: $(STAMPS)/top_grt.hash $(STAMPS)/top_grt_setup.done
	rm -f $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/route.guide \
	  $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/abt_top/global_route_hold.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -f $(TOP_RESULTS)/5_1_grt.odb
	touch $@

# The detailed route's hook is given here, not in config.mk, which every
# stage of the top hashes: only this stage reads it.
$(STAMPS)/top_route.hash: $(STAMPS)/top_grt.hash FORCE
	@$(STAMP) $@ $(STAMPS)/top_grt.hash flow/abt_top/route.mk flow/abt_top/detail_route_pre.tcl

$(STAMPS)/top_route.done: $(STAMPS)/top_route.hash $(STAMPS)/top_grt.done
	rm -f $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb
	$(ORFS_TOP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/abt_top/detail_route_pre.tcl
	touch $@

final-top: $(STAMPS)/top_final.done

$(STAMPS)/top_final.hash: $(STAMPS)/top_route.hash $(STAMPS)/tile_final.hash FORCE
	@$(STAMP) $@ $(STAMPS)/top_route.hash $(STAMPS)/tile_final.hash flow/abt_top/final_pre.tcl \
	  flow/abt_top/final_rc.tcl flow/abt_top/final_eco_find.tcl

$(STAMPS)/top_final.done: $(STAMPS)/top_final.hash $(STAMPS)/top_route.done $(STAMPS)/tile_final.done
	$(ORFS_TOP) clean_finish
	$(ORFS_TOP) do-finish do-gds
	touch $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The top is judged on its netlist until its placement converges
early: $(STAMPS)/tile_place.done $(STAMPS)/top_synth.done
	signoff run signoff/abt_tile.toml --early $(TILE_RESULTS)/3_place.odb --out build/signoff-early-tile
	signoff run signoff/abt_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff-early-top

check-floorplan: $(STAMPS)/tile_place.done
	openroad -exit -no_init -python flow/check_floorplan.py abt_tile $(TILE_RESULTS)/3_place.odb
	database=$(TOP_RESULTS)/3_place.odb; \
	[ -f $$database ] || database=$(TOP_RESULTS)/2_floorplan.odb; \
	openroad -exit -no_init -python flow/check_floorplan.py abt_top $$database

TOP_VIEWS_FINAL := $(BUILD)/views-top

.PHONY: views-top-final handoff
views-top-final: $(STAMPS)/top_views_final.done

$(STAMPS)/top_views_final.done: $(STAMPS)/top_final.done flow/abt_top/views.tcl $(STAMPS)/tile_views_final.done
	mkdir -p $(TOP_VIEWS_FINAL)
	for corner in SS TT FF; do \
	  ABT_CORNER=$$corner ABT_RESULTS=$(TOP_RESULTS) ABT_VIEWS=$(TOP_VIEWS_FINAL) \
	  ABT_TILE_VIEWS=$(TILE_VIEWS_FINAL) ABT_SDC=constraints/abt_top_func.sdc \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/abt_top/views.tcl \
	    > $(TOP_VIEWS_FINAL)/abt_top_$$corner.log 2>&1 || exit 1; \
	done
	touch $@

# Hand-off views of each level: GDS, LEF, Liberty and SPEF per corner, the
# netlist and the SDC of each mode. The SPEF are those that sign-off
# extracted for each corner, so the views are refused unless each level's
# sign-off run was made on the final database that they come from. Under
# make signoff they wait for both sign-off runs.
HANDOFF         := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_VIEWS    = $(foreach level,abt_tile abt_top,$(addprefix $(HANDOFF)/$(level)/$(level), \
                     .gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) _func.sdc _shift.sdc))

handoff: $(STAMPS)/tile_views_final.done $(STAMPS)/top_views_final.done \
         $(if $(filter signoff,$(MAKECMDGOALS)),signoff-tile signoff-top)
# Sign-off runs of the final databases
	for level in abt_tile abt_top; do \
	  database=$(BUILD)/results/asap7/$$level/base/6_final.odb; \
	  signed=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
	           $(SIGNOFF_RUNS)/$$level/report.json $$database 2> /dev/null); \
	  [ -n "$$signed" ] && [ "$$signed" = "$$(sha256sum < $$database | cut -d ' ' -f 1)" ] || \
	    { echo "handoff: $(SIGNOFF_RUNS)/$$level is not a sign-off run of $$database"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/abt_tile $(HANDOFF)/abt_top

# A missing source does not stop the copies, so that the check below
# names every view that is missing.
	-cp $(TILE_RESULTS)/6_final.gds $(HANDOFF)/abt_tile/abt_tile.gds
	-cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/abt_tile/abt_tile.v
	-cp $(TILE_VIEWS_FINAL)/abt_tile.lef $(HANDOFF)/abt_tile/abt_tile.lef
	-for corner in $(HANDOFF_CORNERS); do \
	  cp $(TILE_VIEWS_FINAL)/abt_tile_$$corner.lib $(HANDOFF)/abt_tile/abt_tile_$$corner.lib; \
	  cp $(SIGNOFF_RUNS)/abt_tile/parasitics/$$corner.spef $(HANDOFF)/abt_tile/abt_tile_$$corner.spef; \
	done
	-cp constraints/abt_tile_func.sdc constraints/abt_tile_shift.sdc $(HANDOFF)/abt_tile/

	-cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/abt_top/abt_top.gds
	-cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/abt_top/abt_top.v
	-cp $(TOP_VIEWS_FINAL)/abt_top.lef $(HANDOFF)/abt_top/abt_top.lef
	-for corner in $(HANDOFF_CORNERS); do \
	  cp $(TOP_VIEWS_FINAL)/abt_top_$$corner.lib $(HANDOFF)/abt_top/abt_top_$$corner.lib; \
	  cp $(SIGNOFF_RUNS)/abt_top/parasitics/$$corner.spef $(HANDOFF)/abt_top/abt_top_$$corner.spef; \
	done
	-cp constraints/abt_top_func.sdc constraints/abt_top_shift.sdc $(HANDOFF)/abt_top/

# Every view written and not empty
	@status=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ -s $$view ]; then echo "handoff: written $$view"; \
	  elif [ -e $$view ]; then echo "handoff: EMPTY   $$view"; status=1; \
	  else echo "handoff: MISSING $$view"; status=1; fi; \
	done; \
	[ $$status -eq 0 ] || echo "handoff: FAIL, views are missing or empty in $(HANDOFF)"; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels to GDS, every sign-off run with the power workloads, then
# the own measurements. Any failure stops make with its status.
SIGNOFF_RUNS := build/signoff
WORKLOADS    := workload partial idle

.PHONY: signoff signoff-tile signoff-top power-runs measure
signoff: signoff-tile signoff-top power-runs measure handoff

signoff-tile: $(STAMPS)/tile_final.done
	signoff run signoff/abt_tile.toml -j $(NUM_CORES) --out $(SIGNOFF_RUNS)/abt_tile

signoff-top: $(STAMPS)/top_final.done $(STAMPS)/tile_views_final.done
	signoff run signoff/abt_top.toml -j $(NUM_CORES) --out $(SIGNOFF_RUNS)/abt_top

power-runs: $(STAMPS)/top_final.done
	for workload in $(WORKLOADS); do \
	  signoff run signoff/abt_tile.toml -j $(NUM_CORES) --only power -D workload=test=$$workload \
	    --out $(SIGNOFF_RUNS)/power-tile-$$workload || exit 1; \
	  signoff run signoff/abt_top.toml -j $(NUM_CORES) --only power -D workload=test=$$workload \
	    --out $(SIGNOFF_RUNS)/power-top-$$workload || exit 1; \
	done

measure: $(STAMPS)/top_final.done power-runs
	bash flow/metrics/final.sh
	bash tests/scan/run.sh abt_tile $(TILE_RESULTS)/scan_chains.txt $(TILE_RESULTS)/6_final.odb
	bash tests/scan/run.sh abt_top $(TOP_RESULTS)/scan_chains.txt $(TOP_RESULTS)/6_final.odb \
	  $(TILE_RESULTS)/6_final.v --abstract abt_tile=$(TILE_RESULTS)/scan_chains.txt
	bash tests/reset/run.sh
	bash tests/coverage/run.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash tests/run_all.sh
