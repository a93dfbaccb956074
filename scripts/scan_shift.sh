#!/usr/bin/env bash
set -euo pipefail

usage="usage: scripts/scan_shift.sh DATABASE.odb|NETLIST.v"
design=${1:?$usage}
fail() {
  echo "scan_shift: $*" >&2
  exit 1
}
[ -s "$design" ] || fail "$design is missing or empty"
design_path=$(realpath "$design")
cd "$(dirname "$0")/.."

work=${SCAN_BUILD:-build/scan-sim}/$(basename "$design" | tr . _)
mkdir -p "$work"
models="tb/models/fakeram_256x128.sv tb/models/ICGx2_ASAP7_75t_L.sv"
for file in $models tests/scan/scan_shift_tb.sv tests/scan/chain_map.py scripts/write_netlist.tcl; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
start=$(date +%s)

# netlist, written from a database if one is given
case $design in
  *.odb)
    netlist=$work/netlist.v
    DATABASE=$design_path NETLIST=$netlist openroad -no_init -no_splash -exit -threads 1 scripts/write_netlist.tcl \
      > "$work/netlist.log" 2>&1 || fail "openroad could not write a netlist from $design, see $work/netlist.log"
    ;;
  *.v)
    netlist=$design_path
    ;;
  *)
    fail "$design is neither a database (.odb) nor a netlist (.v)"
    ;;
esac
grep -q '^module rebinner\b' "$netlist" || fail "$design gives no module rebinner"

# scan flops and lockup latches in the netlist
scan_flops=$(grep -c -E '^ +SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist" || true)
lockups=$(grep -c -E '^ +DLLx[0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist" || true)
[ "$scan_flops" -gt 0 ] || fail "$design has no scan flop"
echo "scan_shift: $design, $scan_flops scan flops, $lockups lockup latches"

# A spare flop is in use when one of its pins is on a net other than its
# group's tie net. It has no scan input either way, and its output must reach
# no scan input, so that it stays off the chains.
read -r spare_used spare_left spare_on_chain < <(awk '
  /\.SI\(/ {
    match($0, /\.SI\([^()]*\)/)
    net = substr($0, RSTART + 4, RLENGTH - 5)
    gsub(/ /, "", net)
    scan_input[net] = 1
  }
  statement == "" && !/^ +DFF[HL]QNx[0-9]+_ASAP7_75t_[A-Z]+ +\\?spare_[0-9]+_/ { next }
  {
    statement = statement $0
    if (statement !~ /\) *; *$/) next
    match(statement, /spare_[0-9]+_/)
    tie = substr(statement, RSTART, RLENGTH) "tie_lo"
    state = "left"
    while (match(statement, /\.[A-Za-z0-9_]+\([^()]*\)/)) {
      pin = substr(statement, RSTART + 1, RLENGTH - 2)
      statement = substr(statement, RSTART + RLENGTH)
      net = substr(pin, index(pin, "(") + 1)
      pin = substr(pin, 1, index(pin, "(") - 1)
      gsub(/ /, "", net)
      if (net != "" && net != tie) state = "used"
      if (pin == "QN" && net != "") output[net] = 1
    }
    count[state]++
    statement = ""
  }
  END {
    for (net in output) if (net in scan_input) on_chain++
    print count["used"] + 0, count["left"] + 0, on_chain + 0
  }' "$netlist")
[ -n "$spare_on_chain" ] || fail "cannot read the spare flops of $design"
[ "$spare_on_chain" -eq 0 ] || fail "$spare_on_chain spare flip-flops in use drive a scan input"
spares=$((spare_used + spare_left))
if [ "$spares" -eq 0 ]; then
  echo "scan_shift: no spare flip-flops"
elif [ "$spare_used" -eq 0 ]; then
  echo "scan_shift: $spares spare flip-flops, none in use, which have no scan input, so they are off the chains"
else
  echo "scan_shift: $spares spare flip-flops, $spare_used in use and $spare_left left, which have no scan input and drive none, so they are off the chains"
fi

# Each flop's chain and position, traced from its scan input. The captures
# need the map, and the shift runs without it, so that a broken chain is
# still measured.
status=0
chain_map=$work/chain_map.txt
rm -f "$chain_map"
map_argument=
if ${PYTHON:-python3} tests/scan/chain_map.py "$netlist" "$chain_map" > "$work/chain_map.log" 2>&1; then
  map_argument=+chain_map=$chain_map
else
  status=1
fi
cat "$work/chain_map.log"

# cell models and compile
scripts/cell_models.sh "$netlist" "$work/models" || fail "no cell models for $design"
if ! iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    "$work/models/cells.v" "$work/models/clock_gates.sv" $models "$netlist" tests/scan/scan_shift_tb.sv \
    > "$work/compile.log" 2>&1; then
  grep -E 'error|sorry|give up' "$work/compile.log" | head -20 >&2
  fail "iverilog failed, see $work/compile.log"
fi

# The tester drives both clocks in phase. The runs with cfg_clk 2 ns late and
# 2 ns early show that each lockup latch holds its bit for the later clock.
# They only shift, since every capture holds the data that crosses between the
# clocks and so gives the same result at any phase.
declare -A process
trap 'kill $(jobs -p) 2>/dev/null || true' EXIT
for delay in 0 2 -2; do
  mode=
  [ "$delay" = 0 ] || mode=+shift_only
  timeout 3600 vvp -n "$work/scan_shift.vvp" +scan_flops="$scan_flops" +cfg_delay_ns="$delay" $map_argument $mode \
    > "$work/shift_$delay.log" 2>&1 &
  process[$delay]=$!
done
for delay in 0 2 -2; do
  log=$work/shift_$delay.log
  result=0
  wait "${process[$delay]}" || result=$?
  echo "cfg_clk $delay ns after core_clk:"
  sed 's/^/  /' "$log"
  if [ "$result" -ne 0 ]; then
    echo "scan_shift: vvp exited with $result" >&2
    status=1
  elif grep -q 'SCAN FAIL' "$log" || ! grep -q '^SCAN PASS: .* chains' "$log"; then
    status=1
  elif [ "$delay" = 0 ] && ! grep -q '^SCAN PASS: .* captures' "$log"; then
    status=1
  fi
done
echo "scan_shift: $(( $(date +%s) - start )) s"
[ "$status" -eq 0 ] || fail "scan shift failed on $design"
echo "scan_shift: every chain shifts and every flag captures on $design"
