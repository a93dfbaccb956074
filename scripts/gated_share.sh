#!/usr/bin/env bash
set -euo pipefail

input=${1:?usage: scripts/gated_share.sh NETLIST.v or DATABASE.odb}
if [ ! -s "$input" ]; then
  echo "gated_share: $input is missing or empty" >&2
  exit 2
fi

export GATED_SHARE_INPUT=$input
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}
export DESIGN=${DESIGN:-rebinner}
exec openroad -no_init -no_splash -threads 4 -exit "$(dirname "$0")/gated_share.tcl"
