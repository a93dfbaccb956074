#!/usr/bin/env bash
set -euo pipefail

usage="usage: scripts/cell_models.sh NETLIST.v FOLDER"
netlist=${1:?$usage}
folder=${2:?$usage}
fail() {
  echo "cell_models: $*" >&2
  exit 1
}
[ -s "$netlist" ] || fail "$netlist is missing or empty"
netlist=$(realpath "$netlist")
folder=$(realpath -m "$folder")
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
cd "$(dirname "$0")/.."
[ -s tb/models/ICGx2_ASAP7_75t_L.sv ] || fail "tb/models/ICGx2_ASAP7_75t_L.sv is missing or empty"
mkdir -p "$folder"

# Liberty of every threshold flavor in the netlist, at the typical corner
declare -A flavor_names=([L]=LVT [SL]=SLVT [R]=RVT)
libraries=
for flavor in $(grep -o -E '\b[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' "$netlist" | sed 's/.*_//' | sort -u); do
  name=${flavor_names[$flavor]:-}
  [ -n "$name" ] || fail "$netlist uses cells of an unknown flavor $flavor"
  for group in AO INVBUF OA SIMPLE SEQ; do
    library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${name}_TT_nldm_2*.lib* 2>/dev/null | head -1)
    [ -n "$library" ] || fail "no typical $group Liberty for $name"
    libraries+=" $library"
  done
done
[ -n "$libraries" ] || fail "$netlist has no ASAP7 cells"

# Yosys leaves out the clock gates, whose function is a statetable.
export TMPDIR=/tmp
yosys -q -l "$folder/cells.log" -p "$(printf 'read_liberty -ignore_miss_func %s; ' $libraries) write_verilog -noattr $folder/cells.v" \
  > /dev/null || fail "yosys could not turn the Liberty into cell models, see $folder/cells.log"

# Every other clock gate gets the x2 LVT model, since they differ only in drive.
: > "$folder/clock_gates.sv"
for master in $(grep -o -E '\bICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u); do
  if [ "$master" != ICGx2_ASAP7_75t_L ]; then
    sed "s/\bICGx2_ASAP7_75t_L\b/$master/" tb/models/ICGx2_ASAP7_75t_L.sv >> "$folder/clock_gates.sv"
  fi
done

# every cell of the netlist has a model
models=" $(grep -h -o -E '^module [A-Za-z0-9_]+' "$folder/cells.v" "$folder/clock_gates.sv" tb/models/*.sv | cut -d' ' -f2 | tr '\n' ' ')"
for master in $(grep -o -E '^ +[A-Za-z][A-Za-z0-9_]* ' "$netlist" | tr -d ' ' | sort -u); do
  case $master in
    input|output|inout|wire|assign|reg) continue ;;
  esac
  [[ "$models" == *" $master "* ]] || fail "no model for $master"
done
