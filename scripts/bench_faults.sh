#!/usr/bin/env bash
set -euo pipefail

usage="usage: scripts/bench_faults.sh [CATCH_LIST]"
fail() {
  echo "bench_faults: $*" >&2
  exit 2
}
cd "$(dirname "$0")/.."
catches=${1:-tests/cases/stale_weights_catches.txt}
[ -s "$catches" ] || fail "$catches is missing or empty ($usage)"
for tool in jq verilator make patch timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
build=${BENCH_BUILD:-build/bench-faults}
jobs=${BENCH_JOBS:-6}
rm -rf "$build"
mkdir -p "$build"

# the catch list names every copy once, with the runs that must catch it
declare -A expected
while read -r name runs; do
  [ -n "$name" ] && [ "${name:0:1}" != "#" ] || continue
  [ -n "$runs" ] || fail "$name has no expected run in $catches"
  [ -z "${expected[$name]+set}" ] || fail "$name is listed twice in $catches"
  [ -s "tests/cases/$name.patch" ] || fail "tests/cases/$name.patch is missing or empty"
  expected[$name]=$runs
done < "$catches"
[ ${#expected[@]} -gt 0 ] || fail "$catches lists no copy"
for patch in tests/cases/stale_weights_*.patch; do
  name=$(basename "$patch" .patch)
  [ -n "${expected[$name]+set}" ] || fail "$patch has no line in $catches"
done

files=$(jq -er '.files[]' design.json) || fail "design.json lists no design files"
bench_files=$(jq -er '.bench.files[]' design.json) || fail "design.json lists no bench files"
for file in $files $bench_files tb/models/fakeram_256x128.sv tb/models/ICGx2_ASAP7_75t_L.sv; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
period_ns=$(jq -er '.clocks[0].period_ns' design.json) || fail "design.json gives no clock period"
timescale=$(jq -r '.bench.timescale // "1ns/1ps"' design.json)
top=$(jq -er '.bench.top' design.json) || fail "design.json gives no bench top"
mapfile -t runs < <(jq -er '.bench.plusargs[]' design.json) || fail "design.json lists no runs"
defines=$(jq -r '.bench.defines // [] | if type == "object" then to_entries[] | "+define+\(.key)=\(.value)" else .[] | "+define+\(.)" end' design.json)

# faulty copies of the RTL, and the RTL itself, which must pass every run of the same build
mkdir -p "$build/clean"
cp -r rtl "$build/clean/rtl"
for name in "${!expected[@]}"; do
  copy=$build/$name
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  patch -p1 --forward --batch -d "$copy/rtl" < "tests/cases/$name.patch" > "$copy/patch.log" 2>&1 \
    || fail "tests/cases/$name.patch does not apply, see $copy/patch.log"
done

# builds side by side, at -O1 as sign-off builds the bench
# The bench's test sequence becomes one coroutine of about 150,000 lines, which takes minutes at -O1
# and runs no faster for it, so the largest file is compiled unoptimized first and kept.
build_copy() {
  local copy=$1
  local largest
  verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --output-split-cfuncs 1000 --timescale "$timescale" --top-module "$top" -Mdir "$copy/model" --prefix Vbench -o bench $defines \
    tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv \
    $(echo "$files" | sed "s|^rtl/|$copy/rtl/|") $bench_files > "$copy/build.log" 2>&1 || return 1
  largest=$(ls -S "$copy"/model/*.cpp | grep -v Slow | head -n 1)
  largest=$(basename "${largest%.cpp}").o
  make -C "$copy/model" -f Vbench.mk "$largest" OPT_FAST=-O0 VK_PCH_I_FAST= >> "$copy/build.log" 2>&1 || return 1
  rm -f "$copy/model/Vbench__pch.h.fast.gch"
  make -C "$copy/model" -f Vbench.mk -o "$largest" OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0 >> "$copy/build.log" 2>&1
}
for name in clean "${!expected[@]}"; do
  build_copy "$build/$name" &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
done
wait
for name in clean "${!expected[@]}"; do
  [ -x "$build/$name/model/bench" ] || fail "the bench build of $name failed, see $build/$name/build.log"
done

# every run of every copy, one a core
for name in clean "${!expected[@]}"; do
  for plusargs in "${runs[@]}"; do
    run=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    timeout 120 "$build/$name/model/bench" $plusargs +period_ns="$period_ns" > "$build/$name/run.$run.log" 2>&1 &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
  done
done
wait

# a run catches a copy when it fails or ends without a pass
status=0
for plusargs in "${runs[@]}"; do
  run=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$build/clean/run.$run.log
  if ! grep -q '^BENCH PASS$' "$log" || grep -q -E 'BENCH FAIL|%Error' "$log"; then
    echo "bench_faults: the RTL itself FAILED $run under this build: $(grep -m 1 -E 'BENCH FAIL|%Error' "$log" || tail -n 1 "$log")"
    status=1
  fi
done
[ $status -eq 0 ] || fail "no catch can be trusted while the RTL itself fails"
echo "bench_faults: the RTL itself passed every run"
for name in $(echo "${!expected[@]}" | tr ' ' '\n' | sort); do
  caught=()
  for plusargs in "${runs[@]}"; do
    run=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log=$build/$name/run.$run.log
    if ! grep -q '^BENCH PASS$' "$log" || grep -q -E 'BENCH FAIL|%Error' "$log"; then
      caught+=("$run")
      echo "bench_faults: $name caught by $run: $(grep -m 1 -E 'BENCH FAIL|%Error' "$log" || tail -n 1 "$log")"
    fi
  done
  if [ ${#caught[@]} -eq 0 ]; then
    echo "bench_faults: $name FAILED, no run caught it"
    status=1
    continue
  fi
  for run in ${expected[$name]}; do
    if [[ " ${caught[*]} " != *" $run "* ]]; then
      echo "bench_faults: $name FAILED, $run did not catch it"
      status=1
    fi
  done
done
[ $status -eq 0 ] && echo "bench_faults: every faulty copy was caught by its expected runs"
exit $status
