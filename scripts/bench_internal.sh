#!/usr/bin/env bash
set -euo pipefail

usage="usage: scripts/bench_internal.sh [RTL_FOLDER [DESIGN_JSON]]"
fail() {
  echo "bench_internal: $*" >&2
  exit 2
}
rtl=${1:-rtl}
[ -d "$rtl" ] || fail "$rtl is not a folder ($usage)"
rtl=$(realpath "$rtl")
design=$(realpath "${2:-$(dirname "$0")/../design.json}")
cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench-internal}
mkdir -p "$build"

# the design's files from the given folder, the bench with the internal checks bound into it
files=$(jq -er '.files[]' "$design" | sed "s|^rtl/|$rtl/|") || fail "$design lists no design files"
bench_files=$(jq -er '.bench.files[]' "$design") || fail "$design lists no bench files"
for file in $files $bench_files tb/rebinner_internal_checks.sv tb/models/fakeram_256x128.sv tb/models/ICGx2_ASAP7_75t_L.sv; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
period_ns=$(jq -er '.clocks[0].period_ns' "$design") || fail "$design gives no clock period"
defines=$(jq -r '.bench.defines // [] | if type == "object" then to_entries[] | "+define+\(.key)=\(.value)" else .[] | "+define+\(.)" end' "$design")

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --timescale "$(jq -r '.bench.timescale // "1ns/1ps"' "$design")" --top-module "$(jq -r '.bench.top' "$design")" \
  -Mdir "$build/model" -o bench $defines \
  tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv $files $bench_files tb/rebinner_internal_checks.sv \
  > "$build/build.log" 2>&1 || fail "the bench build failed, see $build/build.log"

# every run of design.json, three at a time
declare -A process
status=0
index=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  "$build/model/bench" $plusargs +period_ns="$period_ns" > "$build/run.$name.log" 2>&1 &
  process[$name]=$!
  index=$((index + 1))
  if [ $((index % 3)) -eq 0 ]; then
    wait -n || true
  fi
done < <(jq -r '.bench.plusargs[]' "$design")
for name in "${!process[@]}"; do
  wait "${process[$name]}" || true
  if grep -q '^BENCH PASS$' "$build/run.$name.log" && ! grep -q -E 'BENCH FAIL|%Error' "$build/run.$name.log"; then
    echo "bench_internal: $name passed"
  else
    echo "bench_internal: $name FAILED: $(grep -m 1 -E 'BENCH FAIL|%Error' "$build/run.$name.log" || tail -n 1 "$build/run.$name.log")"
    status=1
  fi
done
exit $status
