#!/usr/bin/env bash
set -euo pipefail

usage="usage: scripts/hold_causes.sh DATABASE.odb PARASITICS.spef|- [CHAINS.tsv]"
database=${1:?$usage}
spef=${2:?$usage}

# "-" for the parasitics estimates them from the placement
files=("$database")
if [ "$spef" != - ]; then
  files+=("$spef")
fi
for file in "${files[@]}"; do
  if [ ! -s "$file" ]; then
    echo "hold_causes: $file is missing or empty" >&2
    exit 2
  fi
done

export HOLD_CAUSES_DATABASE=$database HOLD_CAUSES_SPEF=$spef
if [ $# -ge 3 ]; then
  export HOLD_CAUSES_LIST=$3
fi
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}
cd "$(dirname "$0")/.."
exec openroad -no_init -no_splash -threads 4 -exit scripts/hold_causes.tcl
