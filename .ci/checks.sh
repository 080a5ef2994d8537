#!/usr/bin/env bash
# CI checks
set -u
cd "$(dirname "$0")/.."

# Share the machine between the flow and the function checks
flow_cores=${FLOW_CORES:-8}
function_cores=${FUNCTION_CORES:-6}
ci_build=build/ci
mkdir -p "$ci_build"

passed=0
failed=0
failures=()
ci_start=$SECONDS
declare -A background_pid
declare -A background_start

# Count one finished step
count() {
  local name=$1
  local status=$2
  local start=$3
  if [ "$status" -eq 0 ]; then
    echo "== $name: pass ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "== $name: FAIL ($((SECONDS - start)) s)"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Run one step in the foreground
step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  "$@"
  count "$name" $? "$start"
}

# Start one step in the background, with its output in its own log
start() {
  local name=$1
  shift
  echo "== $name: $* (in the background, log $ci_build/$name.log)"
  background_start[$name]=$SECONDS
  "$@" > "$ci_build/$name.log" 2>&1 &
  background_pid[$name]=$!
}

# Wait for a background step and show the end of its log
collect() {
  local name=$1
  echo "== $name: waiting"
  wait "${background_pid[$name]}"
  local status=$?
  tail -n 15 "$ci_build/$name.log"
  count "$name" "$status" "${background_start[$name]}"
}

# Reference model
step model python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# Start the function checks beside the flow
# Lock, design rules, bench, coverage and mutants read only the sources, so they share no file with the flow.
start function signoff run signoff/ppf.toml --only lock,design,bench,coverage,mutants -j "$function_cores" \
  --out build/signoff/function

# Flow through global placement, then the chains on a legalized copy of its database
step flow make place-gp FLOW_CORES="$flow_cores"
step stitch make stitch-gp

# Early sign-off on the stitched copy, on the cores that the flow has left
# It calls signoff directly, because two makes at once would race on the flow's stamp files.
stitched=build/flow/results/asap7/ppf/base/3_3_place_gp_stitched.odb
start early signoff run signoff/ppf.toml --early "$stitched" -j "$flow_cores" --out build/signoff/early-stitched

# Floorplan and scan check on the stitched copy, and the self-tests of the project's own checks
step floorplan make check-floorplan-stitched
step floorplan-selftest make check-floorplan-selftest
step scan-rules-selftest make check-floorplan-scan-selftest
step sources-selftest make check-sources-selftest
step vt-mix-selftest make vt-mix-selftest
step power-window-selftest make power-window-selftest POWER_JOBS=1
step worst-paths-selftest make worst-paths-selftest

collect early
collect function

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "CI took $((SECONDS - ci_start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
