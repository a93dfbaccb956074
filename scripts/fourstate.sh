#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

design=${1:-design.json}
shift $(( $# > 0 ? 1 : 0 ))
work=build/checks/fourstate

fail() {
  echo "fourstate: $*" >&2
  exit 1
}

[ -f "$design" ] || fail "missing $design"
mkdir -p "$work"

# sources from the design description
python3 - "$design" > "$work/sources.f" <<'EOF' || fail "cannot read $design"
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
EOF
models="tb/models/fakeram_256x128.sv tb/models/ICGx2_ASAP7_75t_L.sv"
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
grep -q 'FOURSTATE FAIL' "$work/simulation.log" && fail "unknown control output or incomplete run"
[ "$(tail -n 1 "$work/simulation.log")" = "FOURSTATE PASS" ] || fail "no pass line from the harness"
