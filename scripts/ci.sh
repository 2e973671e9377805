#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

logs=build/ci
placed=build/flow/results/asap7/iqc/base/3_3_place_gp.odb
compact_placed=build/flow/results/asap7/iqc/compact/3_3_place_gp.odb
mkdir -p "$logs"
passed=0
failed=0
declare -A process

# STEPS
# Each step runs in the background with its own log. Sign-off runs get their
# own output folders, because a run empties its folder first.
start() {
  local name=$1
  shift
  (
    SECONDS=0
    "$@" > "$logs/$name.log" 2>&1
    status=$?
    echo "$SECONDS" > "$logs/$name.seconds"
    exit $status
  ) &
  process[$name]=$!
}

finish() {
  local name=$1
  local status=0
  wait "${process[$name]}" || status=$?
  local seconds
  seconds=$(cat "$logs/$name.seconds" 2> /dev/null || echo "?")
  if [ "$status" -eq 0 ]; then
    echo "PASS  $name (${seconds} s)"
    grep -E '^OPEN' "$logs/$name.log" | sed 's/^/      /'
    tail -n 1 "$logs/$name.log" | sed 's/^/      /'
    passed=$((passed + 1))
  else
    echo "FAIL  $name (${seconds} s, exit $status), from $logs/$name.log:"
    tail -n 40 "$logs/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# FUNCTION AND FLOW
start function signoff run signoff/iqc.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/iqc.ci
start flow make ci-flow
finish function
finish flow

# PLACED DESIGN
# The compact derivative starts from the released netlist, so its flow runs
# beside the released level's checks once synthesis is done.
if [ -f "$placed" ]; then
  start compact_flow make compact-ci-flow
  start early signoff run signoff/iqc.toml -j 4 --early "$placed" --out build/signoff/iqc.ci-early
  start early_eco signoff run signoff/iqc_eco.toml -j 2 --early "$placed" --out build/signoff/iqc_eco.ci-early
  start floorplan env IQC_PLACED_ODB="$placed" openroad -exit -no_splash scripts/check_floorplan.tcl
  start floorplan_fault bash scripts/check_floorplan_fault.sh "$placed"
  start own_faults env IQC_PLACED_ODB="$placed" bash scripts/own_faults.sh xcheck scan measure leakage
  finish early
  finish early_eco
  finish floorplan
  finish floorplan_fault
  finish own_faults
  finish compact_flow
else
  echo "FAIL  placed design: $placed was not built"
  failed=$((failed + 1))
fi

# COMPACT DERIVATIVE
if [ -f "$compact_placed" ]; then
  start early_compact signoff run signoff/iqc_compact.toml -j 4 --early "$compact_placed" \
    --out build/signoff/iqc_compact.ci-early
  start floorplan_compact env IQC_PLACED_ODB="$compact_placed" IQC_FLOW_CONFIG="flow/config.mk compact/config.mk" \
    openroad -exit -no_splash scripts/check_floorplan.tcl
  finish early_compact
  finish floorplan_compact
else
  echo "FAIL  compact placed design: $compact_placed was not built"
  failed=$((failed + 1))
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
