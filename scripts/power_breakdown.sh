#!/usr/bin/env bash
set -euo pipefail

usage="usage: [DESIGN_JSON=FILE] [BREAKDOWN_ROLES=FILE] scripts/power_breakdown.sh ACTIVITY_FOLDER [PARASITICS.spef]"
activity=${1:?$usage}
spef=${2:-}
fail() {
  echo "power_breakdown: $*" >&2
  exit 2
}
[ -d "$activity" ] || fail "$activity is not a folder"
[ -z "$spef" ] || [ -s "$spef" ] || fail "$spef is missing or empty"
activity=$(realpath "$activity")
spef_path=${spef:+$(realpath "$spef")}
ratio_table=${POWER_RATIO_TABLE:+$(realpath "$POWER_RATIO_TABLE")}
design_path=${DESIGN_JSON:+$(realpath -m "$DESIGN_JSON")}
roles_path=${BREAKDOWN_ROLES:+$(realpath -m "$BREAKDOWN_ROLES")}
build=${BREAKDOWN_BUILD:-$activity/breakdown}
mkdir -p "$build"
build=$(realpath "$build")
cd "$(dirname "$0")/.."

platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
design=${design_path:-design.json}
roles=${roles_path:-scripts/power_roles.txt}
loads="full partial idle"
sram_assumed_mw=4
for file in "$design" "$roles" constraints/func.sdc "$activity/netlist.v"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
for load in $loads; do
  for file in "$activity/$load.saif" "$activity/$load.log" "$activity/$load.power.log"; do
    [ -s "$file" ] || fail "$file is missing or empty"
  done
done
trap 'kill $(jobs -p) 2>/dev/null || true' EXIT

# one analysis per load, all three at a time
export PLATFORM_DIR=$platform DESIGN=$(jq -r '.top' "$design") POWER_NETLIST=$activity/netlist.v
export POWER_SDC=constraints/func.sdc POWER_SPEF=$spef_path POWER_SCOPE=TOP/$(jq -r '.bench.top' "$design")/dut
export BREAKDOWN_ROLES=$roles
declare -A process
for load in $loads; do
  reference=$(awk '/^POWER std_cell_mw/ {print $3}' "$activity/$load.power.log")
  [[ $reference =~ ^[0-9]+\.[0-9]+$ ]] || fail "no standard-cell figure in $activity/$load.power.log"
  BREAKDOWN_LOAD=$load BREAKDOWN_REFERENCE_MW=$reference BREAKDOWN_DETAIL=$build/$load.instances.tsv \
    POWER_SAIF=$activity/$load.saif sta -no_init -no_splash -threads 1 -exit scripts/power_breakdown.tcl \
    > "$build/$load.breakdown.log" 2>&1 &
  process[$load]=$!
done
for load in $loads; do
  wait "${process[$load]}" ||
    fail "breakdown of $load failed, see $build/$load.breakdown.log: $(grep -m 1 '^Error' "$build/$load.breakdown.log")"
  grep -q "^TOTAL $load std_cell_mw" "$build/$load.breakdown.log" || fail "no total in $build/$load.breakdown.log"
  if grep -q -E '^(Error|Warning)' "$build/$load.breakdown.log"; then
    fail "the analysis of $load reported problems, see $build/$load.breakdown.log"
  fi
done

# Every line of a summary must parse, the classes, units and roles must each add up to the
# total, and the roles must hold every cell.
for load in $loads; do
  awk -v load="$load" '
    function bad(message) { print "power_breakdown: " message " in " FILENAME > "/dev/stderr"; failed = 1; exit 2 }
    /^CLASS / { if (NF != 4 || $4 !~ /^[0-9.]+$/) bad("unparsed class line"); classes += $4 }
    /^UNIT / { if (NF != 7 || $5 !~ /^[0-9.]+$/) bad("unparsed unit line"); units += $5 }
    /^MACRO / { if (NF != 6 || $6 !~ /^[0-9.]+$/) bad("unparsed macro line"); macros++ }
    /^SPARE / { if (NF != 6 || $3 !~ /^(used|left)$/ || $5 !~ /^[0-9.]+$/) bad("unparsed spare line"); spares++ }
    /^ROLE / {
      if (NF != 7 || $3 !~ /^(position|tap|sample|shared)$/ || $5 !~ /^[0-9]+$/ || $7 !~ /^[0-9.]+$/) bad("unparsed role line")
      roles += $7; role_cells += $5
    }
    /^TAPS / { if (NF != 3 || $3 !~ /^[0-9]+$/) bad("unparsed tap count"); taps = $3 }
    /^TOTAL / { total = $4; reference = $8; cells = $12 }
    END {
      if (failed) exit 2
      if (macros != 8) bad(macros + 0 " macros instead of 8")
      if (spares != 2) bad(spares + 0 " spare lines instead of 2")
      if (total + 0 <= 0) bad("no total")
      if (reference + 0 <= 0) bad("no power ratio figure")
      if (taps + 0 <= 0) bad("no tap count")
      if (role_cells != cells) bad(sprintf("the roles hold %d of %d cells", role_cells, cells))
      for (i = 1; i <= 4; i++) {
        sum = i == 1 ? classes : i == 2 ? units : i == 3 ? roles : total
        name = i == 1 ? "classes" : i == 2 ? "units" : i == 3 ? "roles" : "cells"
        if (sum - reference > 0.005 * reference || reference - sum > 0.005 * reference) {
          bad(sprintf("a sum over %s of %.4f mW against the power ratio figure of %.4f mW", name, sum, reference))
        }
      }
    }' "$build/$load.breakdown.log" || exit 2
done

# tables
{
  echo "power_breakdown: netlist $activity/netlist.v, parasitics ${spef:-none (pin loads only)}, TT 0.7 V 25 C"
  echo "power_breakdown: activity $activity/{full,partial,idle}.saif"
  echo
  awk '
    /^(CLASS|UNIT|TOTAL) / { load = $2 }
    /^CLASS / { class[$3, load] = $4; if (!seen[$3]++) order[++classes] = $3 }
    /^UNIT / { unit[$3, load] = $5; cells[$3] = $4; if (!seen_unit[$3]++) units_order[++units] = $3 }
    /^TOTAL / { total[load] = $4 }
    END {
      name["clock"] = "clock network"
      split("full partial idle", loads, " ")
      printf "%-28s %6s", "class", ""
      for (l = 1; l <= 3; l++) printf " %10s %6s", loads[l] "_mw", "share"
      printf "\n"
      for (c = 1; c <= classes; c++) {
        label = order[c] in name ? name[order[c]] : order[c]
        printf "%-28s %6s", label, ""
        for (l = 1; l <= 3; l++) printf " %10.3f %5.1f%%", class[order[c], loads[l]], 100 * class[order[c], loads[l]] / total[loads[l]]
        printf "\n"
      }
      printf "%-28s %6s", "total", ""
      for (l = 1; l <= 3; l++) printf " %10.3f %5.1f%%", total[loads[l]], 100
      printf "\n\n%-28s %6s", "unit", "cells"
      for (l = 1; l <= 3; l++) printf " %10s %6s", loads[l] "_mw", "share"
      printf "\n"
      for (u = 1; u <= units; u++) {
        label = units_order[u]
        gsub("_", " ", label)
        printf "%-28s %6d", label, cells[units_order[u]]
        for (l = 1; l <= 3; l++) printf " %10.3f %5.1f%%", unit[units_order[u], loads[l]], 100 * unit[units_order[u], loads[l]] / total[loads[l]]
        printf "\n"
      }
    }' "$build"/{full,partial,idle}.breakdown.log
  echo
  awk '
    /^ROLE / {
      if (!seen[$4]++) order[++roles] = $4
      group[$4] = $3; cells[$4] = $5; registers[$4] = $6; power[$4, $2] = $7
    }
    /^TAPS / { taps = $3 }
    /^TOTAL / { total[$2] = $4 }
    function row(label, cell_count, register_count, values) {
      printf "%-30s %6d %9d", label, cell_count, register_count
      for (l = 1; l <= 3; l++) printf " %10.3f %5.1f%%", values[loads[l]], 100 * values[loads[l]] / total[loads[l]]
      printf "\n"
    }
    function subtotal(g) {
      for (l = 1; l <= 3; l++) values[loads[l]] = group_power[g, loads[l]]
      row("  all of them", group_cells[g], group_registers[g], values)
    }
    END {
      split("full partial idle", loads, " ")
      heading["position"] = "each position"
      heading["tap"] = "each tap, " taps " taps"
      heading["sample"] = "each output sample"
      heading["shared"] = "neither"
      printf "%-30s %6s %9s", "role", "cells", "registers"
      for (l = 1; l <= 3; l++) printf " %10s %6s", loads[l] "_mw", "share"
      printf "\n"
      for (r = 1; r <= roles; r++) {
        role = order[r]
        g = group[role]
        if (g != last) {
          if (last != "") subtotal(last)
          print heading[g]
          last = g
        }
        label = role
        gsub("_", " ", label)
        for (l = 1; l <= 3; l++) {
          values[loads[l]] = power[role, loads[l]]
          group_power[g, loads[l]] += power[role, loads[l]]
          sum[loads[l]] += power[role, loads[l]]
        }
        group_cells[g] += cells[role]
        group_registers[g] += registers[role]
        row("  " label, cells[role], registers[role], values)
        all_cells += cells[role]
        all_registers += registers[role]
      }
      subtotal(last)
      row("total", all_cells, all_registers, sum)

      printf "\n%-30s %9s %10s %10s %10s\n", "per tap, of " taps " taps", "registers", "full_mw", "partial_mw", "idle_mw"
      for (r = 1; r <= roles; r++) {
        role = order[r]
        if (group[role] != "tap") continue
        label = role
        gsub("_", " ", label)
        printf "%-30s %9.2f", label, registers[role] / taps
        for (l = 1; l <= 3; l++) printf " %10.4f", power[role, loads[l]] / taps
        printf "\n"
      }
      printf "%-30s %9.2f", "all tap roles", group_registers["tap"] / taps
      for (l = 1; l <= 3; l++) printf " %10.4f", group_power["tap", loads[l]] / taps
      printf "\n"
    }' "$build"/{full,partial,idle}.breakdown.log
  echo
  awk '
    /^SPARE / { cells[$3] = $4; power[$3, $2] = $5 }
    /^TOTAL / { total[$2] = $4 }
    END {
      split("full partial idle", loads, " ")
      label["used"] = "in use"
      label["left"] = "left, tie cells included"
      printf "%-28s %6s", "spare cells", "cells"
      for (l = 1; l <= 3; l++) printf " %10s %6s", loads[l] "_mw", "share"
      printf "\n"
      split("used left", states, " ")
      for (s = 1; s <= 2; s++) {
        printf "%-28s %6d", label[states[s]], cells[states[s]]
        for (l = 1; l <= 3; l++) printf " %10.4f %5.2f%%", power[states[s], loads[l]], 100 * power[states[s], loads[l]] / total[loads[l]]
        printf "\n"
      }
    }' "$build"/{full,partial,idle}.breakdown.log
  echo
  echo "SRAM estimate from the typical-only fakeram_256x128 view, 8 macros, against the $sram_assumed_mw mW per macro of the IR-drop analysis"
  awk -v assumed="$sram_assumed_mw" '
    /^MACRO / {
      total[$2] += $6; leakage[$2] += $5
      if ($6 > most[$2]) most[$2] = $6
      count[$2]++
    }
    END {
      printf "%-10s %10s %12s %12s %12s %12s\n", "load", "sram_mw", "per_macro_mw", "most_mw", "leakage_mw", "assumed_mw"
      split("full partial idle", loads, " ")
      for (l = 1; l <= 3; l++) {
        load = loads[l]
        printf "%-10s %10.3f %12.3f %12.3f %12.3f %12.3f\n", load, total[load], total[load] / count[load], most[load], leakage[load], assumed * count[load]
      }
    }' "$build"/{full,partial,idle}.breakdown.log
} | tee "$build/breakdown.txt"

# figures with their activity sources, when the power ratio table is given
[ -n "$ratio_table" ] || exit 0
[ -s "$ratio_table" ] || fail "$ratio_table is missing or empty"
{
  echo "Standard-cell and SRAM power at TT 0.7 V 25 C, netlist $activity/netlist.v, parasitics ${spef:-none}"
  echo "SRAM figures are estimates from the typical-only fakeram_256x128 view. The IR-drop analysis assumes $sram_assumed_mw mW per SRAM."
  echo
  printf '%-8s %-24s %-22s %7s %7s %7s %12s %9s %14s %14s\n' \
    load run window_ns cycles beats fills std_cell_mw of_full sram_est_mw sram_assumed_mw
  for load in $loads; do
    run=$(awk -v load="$load" '$1 == "load" && $2 == "run" { header = 1; next } header && $1 == load { print $2; exit }' "$ratio_table")
    [ -n "$run" ] || fail "no run for $load in $ratio_table"
    read -r _ _ from to _ _ cycles _ beats _ fills _ < <(grep '^ACTIVITY window' "$activity/$load.log") ||
      fail "no window summary in $activity/$load.log"
    [[ $cycles =~ ^[0-9]+$ && $beats =~ ^[0-9]+$ && $fills =~ ^[0-9]+$ ]] || fail "unparsed window summary in $activity/$load.log"
    awk -v load="$load" -v run="$run" -v window="$from-$to" -v cycles="$cycles" -v beats="$beats" -v fills="$fills" \
      -v assumed="$sram_assumed_mw" '
      /^TOTAL / { total[$2] = $4 }
      /^MACRO / { sram[$2] += $6; macros[$2]++ }
      END {
        printf "%-8s %-24s %-22s %7d %7d %7d %12.3f %9.3f %14.3f %14.3f\n", load, run, window, cycles, beats, fills,
          total[load], total[load] / total["full"], sram[load], assumed * macros[load]
      }' "$build"/{full,partial,idle}.breakdown.log
  done
} > "$build/figures.txt"
cat "$build/figures.txt"
