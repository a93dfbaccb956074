#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

design=${1:-design.json}
shift $(( $# > 0 ? 1 : 0 ))

fail() {
  echo "fourstate: $*" >&2
  exit 1
}

[ -f "$design" ] || fail "missing $design"
models="tb/models/fakeram_256x128.sv tb/models/ICGx2_ASAP7_75t_L.sv"

case $design in
  *.json)
    work=build/checks/fourstate
    mkdir -p "$work"

    # sources from the design description
    python3 - "$design" > "$work/sources.f" <<'PYTHON' || fail "cannot read $design"
import json, sys
design = json.load(open(sys.argv[1]))
if design["top"] != "rebinner":
    sys.exit(f"top is {design['top']}, the harness drives rebinner")
for folder in design.get("inc") or []:
    print(f"+incdir+{folder}")
defines = design.get("defines") or {}
if isinstance(defines, dict):
    defines = [name if value is None else f"{name}={value}" for name, value in defines.items()]
for define in defines:
    print(f"+define+{define}")
for path in design["files"]:
    print(path)
PYTHON
    level=RTL
    ;;

  *.v | *.odb)
    work=build/checks/fourstate-$(basename "$design" | tr . _)
    mkdir -p "$work"
    : > "$work/sources.f"

    # netlist, written from a database if one is given
    netlist=$design
    if [ "${design##*.}" = odb ]; then
      netlist=$work/netlist.v
      DATABASE=$design NETLIST=$netlist openroad -no_init -no_splash -exit -threads 1 scripts/write_netlist.tcl \
        > "$work/netlist.log" 2>&1 || fail "openroad could not write a netlist from $design, see $work/netlist.log"
    fi
    [ -s "$netlist" ] || fail "$netlist is missing or empty"
    grep -q '^module rebinner\b' "$netlist" || fail "$netlist has no module rebinner"

    # cell models from Liberty
    scripts/cell_models.sh "$netlist" "$work/models" || fail "no cell models for $netlist"
    models="$work/models/cells.v $work/models/clock_gates.sv $models $netlist"
    level="gate level ($netlist)"
    set -- +stitched "$@"
    ;;

  *)
    fail "$design is neither a design description (.json), a netlist (.v) nor a database (.odb)"
    ;;
esac

# expected ID fields, the sign-off bench's defines; a netlist takes them from design.json
description=design.json
[ "${design##*.}" = json ] && description=$design
jq -er '.bench.defines | if type == "object" then to_entries[] | "+define+\(.key)=\(.value)" else .[] | "+define+\(.)" end' \
  "$description" >> "$work/sources.f" || fail "$description gives the bench no defines"

for file in $models tests/fourstate/*.sv $(grep -v '^+' "$work/sources.f"); do
  [ -f "$file" ] || fail "missing $file"
done

# compile
if ! iverilog -g2012 -o "$work/fourstate.vvp" -s fourstate_tb -c "$work/sources.f" \
    $models tests/fourstate/*.sv > "$work/compile.log" 2>&1; then
  grep -E 'error|sorry|give up' "$work/compile.log" | head -20 >&2
  fail "iverilog failed, see $work/compile.log"
fi

# simulate
status=0
vvp -n "$work/fourstate.vvp" "$@" > "$work/simulation.log" 2>&1 || status=$?
cat "$work/simulation.log"
[ "$status" -eq 0 ] || fail "vvp exited with $status"

# An unknown output at gate level alone can be the pessimism of the cell
# models (an AND-OR mux with an unknown select and equal data gives X), so
# the verdict names the level and the RTL run is the comparison.
if grep -q 'FOURSTATE FAIL' "$work/simulation.log"; then
  if [ "$level" = RTL ]; then
    fail "unknown control output or incomplete run"
  fi
  fail "unknown control output or incomplete run at $level; if the RTL run passes, look for X-pessimism in the cell models before a reset fault"
fi
[ "$(tail -n 1 "$work/simulation.log")" = "FOURSTATE PASS" ] || fail "no pass line from the harness"
echo "fourstate: $level passes"
