#!/usr/bin/env bash
set -euo pipefail

usage="usage: scripts/clock_survey.sh DATABASE.odb PARASITICS.spef|- [CORNER]"
database=${1:?$usage}
spef=${2:?$usage}
corner=${3:-SS}

# "-" for the parasitics estimates them from the placement
files=("$database")
if [ "$spef" != - ]; then
  files+=("$spef")
fi
for file in "${files[@]}"; do
  if [ ! -s "$file" ]; then
    echo "clock_survey: $file is missing or empty" >&2
    exit 2
  fi
done

export CLOCK_SURVEY_DATABASE=$database CLOCK_SURVEY_SPEF=$spef CLOCK_SURVEY_CORNER=$corner
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}
cd "$(dirname "$0")/.."
exec openroad -no_init -no_splash -threads 4 -exit scripts/clock_survey.tcl
