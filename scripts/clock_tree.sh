#!/usr/bin/env bash
set -euo pipefail

usage="usage: scripts/clock_tree.sh DATABASE.odb PARASITICS.spef"
database=${1:?$usage}
spef=${2:?$usage}
for file in "$database" "$spef"; do
  if [ ! -s "$file" ]; then
    echo "clock_tree: $file is missing or empty" >&2
    exit 2
  fi
done

export CLOCK_TREE_DATABASE=$database CLOCK_TREE_SPEF=$spef
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}
cd "$(dirname "$0")/.."
status=0
for corner in SS FF TT; do
  CLOCK_TREE_CORNER=$corner openroad -no_init -no_splash -threads 4 -exit scripts/clock_tree.tcl || status=$?
  [ "$status" -le 1 ] || exit "$status"
done
exit "$status"
