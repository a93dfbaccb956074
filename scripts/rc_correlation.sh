#!/usr/bin/env bash
set -euo pipefail

usage="usage: scripts/rc_correlation.sh GLOBAL_ROUTE.odb ROUTED.odb PARASITICS.spef OUTPUT_FOLDER [WIRE_RC.tcl]"
global_route=$(realpath -m "${1:?$usage}")
routed=$(realpath -m "${2:?$usage}")
spef=$(realpath -m "${3:?$usage}")
output=$(realpath -m "${4:?$usage}")
wire_rc=${5:+$(realpath -m "$5")}
for file in "$global_route" "$routed" "$spef" ${wire_rc:+"$wire_rc"}; do
  if [ ! -s "$file" ]; then
    echo "rc_correlation: $file is missing or empty" >&2
    exit 2
  fi
done

cd "$(dirname "$0")/.."
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}
export CLOCK_LAYERS=$(sed -n 's/^CLOCK_LAYERS := //p' flow/settings.mk)
export ROUTE_ADJUSTMENT=$(sed -n 's/^ROUTE_ADJUSTMENT := //p' flow/settings.mk)
if [ -z "$CLOCK_LAYERS" ] || [ -z "$ROUTE_ADJUSTMENT" ]; then
  echo "rc_correlation: CLOCK_LAYERS or ROUTE_ADJUSTMENT not found in flow/settings.mk" >&2
  exit 2
fi
export RC_OUTPUT=$output RC_GLOBAL_ROUTE_DATABASE=$global_route RC_ROUTED_DATABASE=$routed RC_SPEF=$spef
mkdir -p "$output"

run() {
  local name=$1
  shift
  if ! env "$@" openroad -no_init -no_splash -threads 4 -exit scripts/rc_correlation.tcl > "$output/$name.log" 2>&1; then
    tail -20 "$output/$name.log" >&2
    echo "rc_correlation: step $name failed" >&2
    exit 2
  fi
}

run extracted RC_STEP=extracted
run estimate RC_STEP=estimate RC_NAME=estimate RC_WIRE_RC=
estimates=estimate
if [ -n "$wire_rc" ]; then
  run corrected RC_STEP=estimate RC_NAME=corrected RC_WIRE_RC="$wire_rc"
  estimates="estimate corrected"
fi
RC_STEP=compare RC_ESTIMATES="$estimates" openroad -no_init -no_splash -exit scripts/rc_correlation.tcl
