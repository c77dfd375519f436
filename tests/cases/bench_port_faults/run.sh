#!/bin/bash
# ============================================================================
# run.sh    bench self-check: each port fault must be caught
# ============================================================================
#
# Usage: tests/cases/bench_port_faults/run.sh [BUILD_DIR]
# Builds the testbench around vrs_fault_top, runs every fault of the file
# expected with the run that should catch it, and fails unless the expected
# message appears in the faulty run and not in the clean run of that test.

set -u

case_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$case_dir/../../.." && pwd)
build=${1:-$(mktemp -d /tmp/vrs_faults.XXXXXX)}
mkdir -p "$build"
cd "$root"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

python3 - > "$build/rtl.f" <<'PY'
import glob, json
design = json.load(open("designs/vrs_top.json"))
for name in design["files"]:
    if name != "rtl/top/vrs_top.sv":
        print(name)
for name in sorted(glob.glob("rtl/models/*.sv")):
    print(name)
PY
sed 's/^module vrs_top\([ #(]\)/module vrs_top_core\1/' rtl/top/vrs_top.sv > "$build/vrs_top_core.sv"

verilator --binary --timing -Wno-fatal --top-module vrs_tb \
  -f "$build/rtl.f" "$build/vrs_top_core.sv" "$case_dir/vrs_fault_top.sv" -f tb/vrs_tb.f \
  --Mdir "$build/obj" -j 8 --build-jobs 8 > "$build/build.log" 2>&1 \
  || { echo "build failed, see $build/build.log"; exit 2; }

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

missed=0
count=0
while read -r number test seed pattern; do
  count=$((count + 1))
  clean="$build/clean_$test.log"
  if [ ! -f "$clean" ]; then
    "$build/obj/Vvrs_tb" +test="$test" +seed="$seed" +period_ns=1.0 +print_limit=100000 > "$clean" 2>&1
  fi
  log="$build/fault_$number.log"
  "$build/obj/Vvrs_tb" +test="$test" +seed="$seed" +period_ns=1.0 +fault="$number" +print_limit=100000 > "$log" 2>&1
  if grep -qF "$pattern" "$log" && ! grep -qF "$pattern" "$clean" && ! tail -5 "$log" | grep -q "^BENCH PASS"; then
    verdict=caught
  else
    verdict=MISSED
    missed=$((missed + 1))
  fi
  printf "fault %-3s %-10s %-7s %s\n" "$number" "$test" "$verdict" "$pattern"
done < "$case_dir/expected"

echo "$count faults, $missed missed"
[ "$missed" -eq 0 ]
