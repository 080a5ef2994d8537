#!/usr/bin/env bash
# Speedwell-PPF bench runs

set -u
cd "$(dirname "$0")/.."

build_dir=${BENCH_BUILD_DIR:-build/bench}
jobs=${BENCH_JOBS:-4}
mkdir -p "$build_dir/logs"

# Read the file lists, runs and core clock period from design.json
python3 - "$build_dir" <<'EOF' || exit 1
import json, sys, tomllib
from pathlib import Path

build = Path(sys.argv[1])
design = json.load(open("design.json"))
bench = design.get("bench") or {}
files = list(design["files"]) + list(bench.get("files") or ["tb/ppf_tb.sv"])

# The project's own design checks bind into RTL modules. Sign-off's bench may
# not reach inside the design (signoff help function, section design), so they
# are not in design.json's bench files and run only in these bench runs.
files += ["tb/ppf_checks.sv"]
incs = list(design.get("inc") or []) + list(bench.get("inc") or [])
defines = list(design.get("defines") or []) + list(bench.get("defines") or [])

# Add the simulation models that the sign-off configuration names for the macros
for config in sorted(Path("signoff").glob("*.toml")):
    for macro in tomllib.load(open(config, "rb")).get("macro", []):
        if macro.get("name") in (design.get("macros") or []):
            files += [model for model in macro.get("model", []) if model not in files]

# Add the bench's own models (kit cells and macros that the RTL instantiates)
files += [str(model) for model in sorted(Path("tb/models").glob("*.v")) if str(model) not in files]

missing = [name for name in files if not Path(name).is_file()]
if missing:
    print("missing files: " + " ".join(missing))
    sys.exit(1)

options = ["--top-module", bench.get("top", "ppf_tb")]
options += ["--timescale", bench.get("timescale", "1ns/1ps")]
options += ["-I" + name for name in incs]
options += ["-D" + name for name in defines]
(build / "verilator.args").write_text("\n".join(options + files) + "\n")

period = (design.get("clocks") or [{}])[0].get("period_ns") or 1
runs = bench.get("plusargs") or ["+test=workload"]
(build / "runs.txt").write_text("".join(f"{run} +period_ns={period:g}\n" for run in runs))
EOF

# Build with assertions on, since Verilator 5.032 leaves them out without --assert
echo "building the bench in $build_dir"
start=$(date +%s.%N)
if ! verilator --binary --timing --assert -Wno-fatal -j "$jobs" -Mdir "$build_dir/obj" \
        -f "$build_dir/verilator.args" > "$build_dir/logs/build.log" 2>&1; then
  tail -n 30 "$build_dir/logs/build.log"
  echo "bench build failed"
  echo "0 passed, 1 failed"
  exit 1
fi
printf 'built in %.0f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# Run each plusargs entry from the project root
passed=0
failed=0
total_start=$(date +%s.%N)
while read -r line; do
  [ -n "$line" ] || continue
  read -ra args <<< "$line"
  name=$(echo "$line" | sed -e 's/ +period_ns=[^ ]*$//' -e 's/^+//' -e 's/ +/,/g')
  log="$build_dir/logs/${name//[^A-Za-z0-9_=,.-]/_}.log"
  run_start=$(date +%s.%N)
  "$build_dir/obj/Vppf_tb" "${args[@]}" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)

  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  cycles=$(sed -n 's/^FIGURE cycles //p' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-24s %8s cycles %6.1f s\n' "$name" "${cycles:-?}" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-24s %8s cycles %6.1f s  (%s)\n' "$name" "${cycles:-?}" "$seconds" "$log"
    grep -m 3 "ERROR" "$log" | sed 's/^/      /'
  fi
  grep "^FIGURE gsamples_per_s" "$log" | sed 's/^/      /'
done < "$build_dir/runs.txt"

printf 'runs took %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
