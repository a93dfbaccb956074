#!/usr/bin/env bash
set -euo pipefail

# Compares every database of two builds of the base, stage by stage. A file
# with another MD5 sum is compared by its content: a database by its DEF, a
# SPEF and a Liberty view without their date lines, the GDS mask by mask.
usage="usage: scripts/compare_builds.sh BEFORE_BUILD AFTER_BUILD"
[ $# -eq 2 ] || { echo "$usage" >&2; exit 2; }
before=$1
after=$2
cd "$(dirname "$0")/.."
work=${COMPARE_WORK:-build/compare}
mkdir -p "$work"
python=${PYTHON_EXE:-python3}

files="1_synth.v 2_scan.odb 2_scan.v 3_floorplan.odb 4_pdn.odb 5_1_global_place.odb 5_2_scan_stitch.odb
  5_3_resize.odb 5_place.odb 6_1_tree.odb 6_2_macro_clock.odb 6_cts.odb 7_global_route.odb 8_route.odb
  9_fill.odb 9_fill.spef 10_eco.odb 10_eco.spef final.odb final.def final.v final.spef final.gds
  rebinner_slow.lib rebinner_fast.lib"

# the hand-off views, when the first build has them
if [ -d "$before/handoff" ]; then
  files="$files $(cd "$before" && ls handoff/* | grep -v -E 'contents.txt$|shift_liberty.tcl$' | tr '\n' ' ')"
fi

undated() {
  grep -v -E '^\*DATE|^ *date *:|^# Created .* [0-9]{4}$' "$1"
}

status=0
for file in $files; do
  if [ ! -s "$before/$file" ] || [ ! -s "$after/$file" ]; then
    echo "$file: FAIL, missing in one build"
    status=1
    continue
  fi
  if cmp -s "$before/$file" "$after/$file"; then
    echo "$file: same MD5 $(md5sum < "$after/$file" | cut -c1-32)"
    continue
  fi
  case $file in
    *.odb)
      for side in before after; do
        database=$([ $side = before ] && echo "$before/$file" || echo "$after/$file")
        echo "read_db $database; write_def $work/$side.${file%.odb}.def" > "$work/def.tcl"
        openroad -no_init -no_splash -exit -threads 1 "$work/def.tcl" > "$work/def.log" 2>&1 \
          || { echo "$file: FAIL, no DEF written, see $work/def.log"; status=1; continue 2; }
      done
      if cmp -s "$work/before.${file%.odb}.def" "$work/after.${file%.odb}.def"; then
        echo "$file: other MD5, same DEF"
      elif cmp -s <(sed '/^PINS /,/^END PINS/d' "$work/before.${file%.odb}.def") \
          <(sed '/^PINS /,/^END PINS/d' "$work/after.${file%.odb}.def"); then
        echo "$file: FAIL, DEF differs in its pins alone, $(diff <(sed -n '/^PINS /,/^END PINS/p' "$work/before.${file%.odb}.def") \
          <(sed -n '/^PINS /,/^END PINS/p' "$work/after.${file%.odb}.def") | grep -c '^>') pin lines"
        status=1
      else
        echo "$file: FAIL, DEF differs in $(diff "$work/before.${file%.odb}.def" "$work/after.${file%.odb}.def" | grep -c '^[<>]') lines"
        status=1
      fi
      ;;
    *.spef | *.lib | *.sdc)
      if cmp -s <(undated "$before/$file") <(undated "$after/$file"); then
        echo "$file: other MD5, differs only in its date"
      elif [ "${file##*.}" = lib ] && cmp -s <(undated "$before/$file" | sort) <(undated "$after/$file" | sort); then
        echo "$file: other MD5, the same lines in another order ($(diff <(undated "$before/$file") <(undated "$after/$file") | grep -c '^>') moved)"
      else
        echo "$file: FAIL, content differs"
        status=1
      fi
      ;;
    *.gds)
      if "$python" scripts/mask_diff.py "$before/$file" "$after/$file" GATE > "$work/masks.txt" 2>&1 \
          && grep -q '^mask_diff: 0 layers differ' "$work/masks.txt"; then
        echo "$file: other MD5, no mask differs"
      else
        echo "$file: FAIL, $(grep -m 1 'layers differ' "$work/masks.txt" || tail -n 1 "$work/masks.txt")"
        status=1
      fi
      ;;
    *)
      echo "$file: FAIL, content differs"
      status=1
      ;;
  esac
done
[ $status -eq 0 ] && echo "compare_builds: the layouts are the same" || echo "compare_builds: FAIL"
exit $status
