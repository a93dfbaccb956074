#!/usr/bin/env bash
set -euo pipefail

usage="usage: [DESIGN_JSON=FILE] scripts/power_ratio.sh NETLIST.v [PARASITICS.spef]"
netlist=${1:?$usage}
spef=${2:-}
fail() {
  echo "power_ratio: $*" >&2
  exit 2
}
[ -s "$netlist" ] || fail "$netlist is missing or empty"
[ -z "$spef" ] || [ -s "$spef" ] || fail "$spef is missing or empty"
netlist_source=$(realpath "$netlist")
spef_path=${spef:+$(realpath "$spef")}
design_path=${DESIGN_JSON:+$(realpath -m "$DESIGN_JSON")}
cd "$(dirname "$0")/.."

# A metal revision runs the bench of its patched copy, whose design file names
# the copy's bench, since the base's bench checks the revision in ID.
design=${design_path:-design.json}

build=${POWER_BUILD:-build/power}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
export TMPDIR=/tmp
for file in "$design" constraints/func.sdc tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv \
  tests/power/activity.cpp tests/power/activity.vlt; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$build"
declare -A process
trap 'kill $(jobs -p) 2>/dev/null || true' EXIT

# Simulation and analysis read one copy, since the flow may rewrite its netlist meanwhile.
netlist_path=$build/netlist.v
cp "$netlist_source" "$netlist_path"

# The bench marks each window by content (activity_window), 12,288 cycles in every run.
# full: beats of chunks 12 to 19 of the first view at the highest measured four-row load, pitch 1.098
# partial: beats of chunks 4 to 11 of the partial run's third view, pitch 0.4375
# idle: after the idle run's only chunk, both halves free and the fill streams quiet
# load, run as signoff names it, kind of window, highest share of full load
runs="
full test=workload,seed=1 loaded -
partial test=partial,seed=2 loaded 0.65
idle test=idle,seed=10 idle 0.15
"

# A list of other points may replace these (POWER_RUNS, same columns, the
# first row full).
if [ -n "${POWER_RUNS:-}" ]; then
  [ -s "$POWER_RUNS" ] || fail "$POWER_RUNS is missing or empty"
  runs=$(grep -v -E '^\s*(#|$)' "$POWER_RUNS")
  [ "$(head -n 1 <<< "$runs" | cut -d' ' -f1)" = full ] || fail "the first row of $POWER_RUNS is not the full load"
fi

# bench and packages from the design file
bench_files=$(jq -er '.bench.files[]' "$design") || fail "$design lists no bench files"
packages=$(jq -er '.files[]' "$design" | xargs grep -l -E '^\s*package\b' || true)
timescale=$(jq -r '.bench.timescale // "1ns/1ps"' "$design")
defines=$(jq -r '.bench.defines // [] | if type == "object" then to_entries[] | "+define+\(.key)=\(.value)" else .[] | "+define+\(.)" end' "$design")
period_ns=$(jq -er '.clocks[0].period_ns' "$design") || fail "$design gives no clock period"

# cell models from the typical Liberty, which leaves out the clock gates
libraries=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT,RVT}_TT_nldm_2*.lib*)
read_libraries=$(printf 'read_liberty -ignore_miss_func %s; ' $libraries)
yosys -q -l "$build/cells.log" -p "$read_libraries write_verilog -noattr $build/cells.v" >/dev/null ||
  fail "yosys could not turn the Liberty into cell models, see $build/cells.log"

# Every other ICG size and flavor in the netlist gets the x2 LVT model, since they differ only in drive.
: > "$build/clock_gates.sv"
for master in $(grep -o -E '\bICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' "$netlist_path" | sort -u); do
  if [ "$master" != ICGx2_ASAP7_75t_L ]; then
    sed "s/\bICGx2_ASAP7_75t_L\b/$master/" tb/models/ICGx2_ASAP7_75t_L.sv >> "$build/clock_gates.sv"
  fi
done

# gate-level model of the bench
echo "power_ratio: building the gate-level bench on $netlist"
verilator --cc --exe --build --timing --trace-saif --trace-underscore -j 3 \
  --x-assign fast --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  --timescale "$timescale" --top-module "$(jq -r '.bench.top' "$design")" \
  -Mdir "$build/model" -o activity $defines \
  tests/power/activity.vlt "$build/cells.v" "$build/clock_gates.sv" \
  tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv \
  "$netlist_path" $packages $bench_files tests/power/activity.cpp \
  > "$build/model.log" 2>&1 || fail "the gate-level build failed, see $build/model.log"

# one run of the bench for each load, all at once
while read -r load name kind limit; do
  [ -n "$load" ] || continue
  plusargs="+${name//,/ +}"
  "$build/model/activity" $plusargs +period_ns="$period_ns" +activity_saif="$build/$load.saif" \
    > "$build/$load.log" 2>&1 &
  process[$load]=$!
done <<< "$runs"
window_cycles=
while read -r load name kind limit; do
  [ -n "$load" ] || continue
  wait "${process[$load]}" || fail "run $name failed, or its window never opened or closed, see $build/$load.log"
  read -r _ _ from to _ _ cycles _ beats _ fills _ < <(grep '^ACTIVITY window' "$build/$load.log") ||
    fail "run $name printed no window summary, see $build/$load.log"
  window_cycles=${window_cycles:-$cycles}
  if [ "$cycles" -ne "$window_cycles" ]; then
    fail "the $load window of $name is $cycles cycles long, the first one $window_cycles"
  fi
  if [ "$kind" = loaded ] && [ $((100 * beats)) -lt $((99 * cycles)) ]; then
    fail "the $load window of $name is not at full rate: $beats beats in $cycles cycles"
  fi
  if [ "$kind" = idle ] && [ $((beats + fills)) -ne 0 ]; then
    fail "the $load window of $name is not idle: $beats beats and $fills fill words in $cycles cycles"
  fi
  echo "$from-$to $cycles $beats $fills" > "$build/$load.window"
done <<< "$runs"

# standard-cell power of each run at the typical corner
export PLATFORM_DIR=$platform DESIGN=$(jq -r '.top' "$design") POWER_NETLIST=$netlist_path
export POWER_SDC=constraints/func.sdc POWER_SPEF=$spef_path POWER_SCOPE=TOP/$(jq -r '.bench.top' "$design")/dut
while read -r load name kind limit; do
  [ -n "$load" ] || continue
  POWER_SAIF=$build/$load.saif sta -no_init -no_splash -threads 1 -exit scripts/power_ratio.tcl \
    > "$build/$load.power.log" 2>&1 &
  process[$load]=$!
done <<< "$runs"
while read -r load name kind limit; do
  [ -n "$load" ] || continue
  wait "${process[$load]}" || fail "power analysis of $load failed, see $build/$load.power.log"
  grep -q '^POWER std_cell_mw' "$build/$load.power.log" || fail "no power figure in $build/$load.power.log"
  grep -q -E '^SPARES cells [0-9]+ mw [0-9.]+ used [0-9]+ used_mw [0-9.]+ left [0-9]+ left_mw [0-9.]+$' "$build/$load.power.log" ||
    fail "no spare cell figures in $build/$load.power.log"
done <<< "$runs"

# table
echo "power_ratio: netlist $netlist, parasitics ${spef:-none (pin loads only)}, TT 0.7 V 25 C, constraints/func.sdc"
full_mw=$(awk '/^POWER/ {print $3}' "$build/full.power.log")
awk -v full="$full_mw" 'BEGIN { exit !(full + 0 > 0) }' || fail "full-load power is $full_mw mW"
printf '%-8s %-22s %-20s %6s %6s %6s %-22s %11s %6s  %s\n' \
  load run window_ns cycles beats fills activity std_cell_mw ratio target
status=0
while read -r load name kind limit; do
  [ -n "$load" ] || continue
  read -r window cycles beats fills < "$build/$load.window"
  mw=$(awk '/^POWER/ {print $3}' "$build/$load.power.log")
  ratio=$(awk -v p="$mw" -v f="$full_mw" 'BEGIN { printf "%.3f", p / f }')
  verdict=
  if [ "$limit" != - ]; then
    if awk -v r="$ratio" -v l="$limit" 'BEGIN { exit !(r <= l) }'; then
      verdict="at most $limit, pass"
    else
      verdict="at most $limit, FAIL"
      status=1
    fi
  fi
  printf '%-8s %-22s %-20s %6d %6d %6d %-22s %11.3f %6s  %s\n' \
    "$load" "$name" "$window" "$cycles" "$beats" "$fills" "$build/$load.saif" "$mw" "$ratio" "$verdict"
done <<< "$runs"

# Spare lines begin with the script's name, since the breakdown reads the rows
# of the table above by their first word.
while read -r load name kind limit; do
  [ -n "$load" ] || continue
  awk -v load="$load" '/^POWER/ { total = $3 } /^SPARES/ { split($0, spares) }
    END {
      printf "power_ratio: spare cells at %s load, %d in use with %.4f mW (%.2f%%), %d left (tie cells included) with %.4f mW of leakage (%.2f%%)\n",
        load, spares[7], spares[9], 100 * spares[9] / total, spares[11], spares[13], 100 * spares[13] / total
    }' "$build/$load.power.log"
done <<< "$runs"
echo "power_ratio: the spare cells are counted in std_cell_mw of every load"
exit $status
