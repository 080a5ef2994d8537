#!/usr/bin/env bash
# Power window self-test on the RTL

set -u
cd "$(dirname "$0")/.."

build_dir=${POWER_WINDOW_BUILD:-build/power_window}
jobs=${POWER_JOBS:-2}
mkdir -p "$build_dir/logs"

# Build the power bench around the RTL
python3 - "$build_dir" <<'EOF' || exit 1
import json, sys
from pathlib import Path

build = Path(sys.argv[1])
design = json.load(open("design.json"))
bench = design.get("bench") or {}
files = list(design["files"]) + [str(model) for model in sorted(Path("tb/models").glob("*.v"))]
files += list(bench.get("files") or ["tb/ppf_tb.sv"]) + ["tb/power_tb.sv"]
options = ["--top-module", "power_tb", "--timescale", bench.get("timescale", "1ns/1ps")]
(build / "verilator.args").write_text("\n".join(options + files) + "\n")
EOF
echo "building the power bench on the RTL in $build_dir"
if ! verilator --binary --timing -Wno-fatal -j "$jobs" -Mdir "$build_dir/obj" -f "$build_dir/verilator.args" \
    > "$build_dir/logs/build.log" 2>&1; then
  tail -n 30 "$build_dir/logs/build.log"
  echo "SELFTEST FAIL"
  exit 1
fi

passed=0
failed=0

# Run one window and compare its errors with the expected ones
# A good window must close with no error. A bad one must report each expected rule and no other.
check() {
  local name=$1
  local plusargs=$2
  shift 2
  local log="$build_dir/logs/$name.log"
  read -ra args <<< "$plusargs"
  "$build_dir/obj/Vpower_tb" "${args[@]}" +saif=none +period_ns=1 > "$log" 2>&1
  local errors
  errors=$(grep -c "POWER WINDOW ERROR" "$log")
  local missing=()
  for rule in "$@"; do
    grep "POWER WINDOW ERROR" "$log" | grep -qF "$rule" || missing+=("$rule")
  done
  if [ $# -eq 0 ] && [ "$errors" -eq 0 ] && grep -q "^POWER WINDOW CLOSED" "$log"; then
    echo "PASS  $name: the window closed with every rule met"
    grep "^POWER WINDOW CLOSED\|^power window:" "$log" | sed "s/^/      /"
    passed=$((passed + 1))
  elif [ $# -gt 0 ] && [ ${#missing[@]} -eq 0 ] && [ "$errors" -eq $# ]; then
    echo "PASS  $name: failed on exactly its $# broken rules"
    grep "POWER WINDOW ERROR" "$log" | sed 's/^/      /'
    passed=$((passed + 1))
  else
    echo "FAIL  $name ($log)"
    for rule in "${missing[@]}"; do
      echo "      not reported: $rule"
    done
    grep "POWER WINDOW ERROR" "$log" | sed 's/^/      reported: /'
    failed=$((failed + 1))
  fi
}

# Check the windows that make power uses
check workload "+test=workload"
check partial "+test=partial"
check idle "+test=idle"

# Give each window a run or a fault that breaks its rules
check full-on-stalls "+test=stalls +seed=3 +power_window=workload" \
  "the pixel source offers no beat" "the scaler is not ready" "the run ended"
check full-on-sizes "+test=sizes +power_window=workload" \
  "the scaler is not ready" "under 0.80"
check full-on-partial "+test=partial +power_window=workload" \
  "the pixel source offers no beat" "has the deringer bypassed" "the run ended"
check partial-on-workload "+test=workload +power_window=partial" \
  "has the deringer on" "not half the port's rate"
check idle-in-traffic "+test=workload +power_window=idle" \
  "a pixel beat or a record is offered" "an SRAM chip enable rose"
check idle-at-reset "+test=idle +power_fault=idle_at_reset" \
  "the block is not configured" "an APB access is made"
check idle-apb-clock-stopped "+test=idle +power_fault=apb_clock_stopped" \
  "apb_clk rose"

echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ]; then
  echo "SELFTEST PASS"
else
  echo "SELFTEST FAIL"
  exit 1
fi
