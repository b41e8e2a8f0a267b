# ============================================================================
# route.mk
# Routing settings of the block top, included by config.mk
# ============================================================================

# With the V macros' pin channels widened to 21.06 um (flow/floorplan.py),
# a global route of the tree stage's database ended with no overflow after
# 15 iterations (run top_route_16). Congestion is still allowed, so that a
# route that does not converge keeps its result for the overflow map, and
# the stage repairs on global-routing parasitics.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 0
