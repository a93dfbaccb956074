#!/usr/bin/env bash
set -euo pipefail

input=${1:?usage: scripts/vt_mix.sh NETLIST.v or DATABASE.odb}
if [ ! -s "$input" ]; then
  echo "vt_mix: $input is missing or empty" >&2
  exit 2
fi

export VT_MIX_INPUT=$input
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}
export DESIGN=${DESIGN:-rebinner}
exec openroad -no_init -no_splash -exit "$(dirname "$0")/vt_mix.tcl"
