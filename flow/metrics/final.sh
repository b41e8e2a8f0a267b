#!/bin/bash
# ============================================================================
# final.sh
# Own measurements on the final databases of both levels
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

# Step names given as arguments run only those steps (so that the flat
# corners, which take about 15 GB and 45 minutes each, can run side by
# side in separate calls); no argument runs every step.
only=" $* "

tile=build/flow/results/asap7/abt_tile/base
top=build/flow/results/asap7/abt_top/base
views=build/flow/views-final
out=build/metrics/final
power=build/signoff
mkdir -p "$out"

passed=0
failed=0
missed=""

# A step passes only on exit status 0. Every figure line goes to the
# summary, so a miss is printed with its value.
step() {
  local name=$1
  shift
  if [ "$only" != "  " ] && [[ "$only" != *" $name "* ]]; then
    return 0
  fi
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    missed="$missed $name"
    echo "FAIL  $name, see $out/$name.log"
  fi
  grep -E '^(PASS|FAIL) ' "$out/$name.log" | sed 's/^/      /'
}

flat() {
  local corner=$1 mode=$2 script=$3 name=$4
  mkdir -p "$out/$name"
  env ABT_CORNER=$corner ABT_MODE=$mode ABT_TOP_NETLIST=$top/6_final.v ABT_TILE_NETLIST=$tile/6_final.v \
    ABT_TOP_SPEF=$top/6_final.spef ABT_TILE_SPEF=$tile/6_final.spef ABT_CLOCKS=propagated \
    ABT_OUT=$out/$name sta -no_splash -exit flow/metrics/$script
}

# The same session on the netlists alone, for checks that need no delays
netlists() {
  local corner=$1 mode=$2 script=$3 name=$4
  mkdir -p "$out/$name"
  env ABT_CORNER=$corner ABT_MODE=$mode ABT_TOP_NETLIST=$top/6_final.v ABT_TILE_NETLIST=$tile/6_final.v \
    ABT_TOP_SPEF=none ABT_TILE_SPEF=none ABT_CLOCKS=propagated \
    ABT_OUT=$out/$name sta -no_splash -exit flow/metrics/$script
}

odb_python() {
  openroad -no_splash -no_init -exit -python "$@"
}

# ----------------------------------------------------------------------------
# Flat timing and insertion
# ----------------------------------------------------------------------------

for corner in SS FF; do
  for mode in func shift; do
    step flat_${mode}_$corner flat $corner $mode flat_timing.tcl flat_${mode}_$corner
  done
done
step insertion flat SS func insertion.tcl insertion
step scan_paths netlists SS func scan_paths.tcl scan_paths

# ----------------------------------------------------------------------------
# Utilization, Vt and clock gating
# ----------------------------------------------------------------------------

step utilization_tile odb_python flow/metrics/utilization.py abt_tile $tile/6_final.odb
step utilization_top odb_python flow/metrics/utilization.py abt_top $top/6_final.odb
step slvt_share odb_python flow/metrics/vt_share.py --tile $tile/6_final.odb --top $top/6_final.odb
step gated_share odb_python flow/metrics/gated_share.py --tile $tile/6_final.odb --top $top/6_final.odb

# ----------------------------------------------------------------------------
# Latency and power ratios
# ----------------------------------------------------------------------------

step latency bash flow/metrics/latency.sh --out $out/latency
step power_ratio python3 flow/metrics/power_ratio.py \
  --tile-full $power/power-tile-workload --tile-partial $power/power-tile-partial --tile-idle $power/power-tile-idle \
  --top-full $power/power-top-workload --top-partial $power/power-top-partial --top-idle $power/power-top-idle

echo "$passed passed, $failed failed${missed:+:$missed}"
if [ $((passed + failed)) -eq 0 ]; then
  echo "FAIL  no step matched: $*"
  exit 1
fi
[ "$failed" -eq 0 ]
