#!/usr/bin/env bash
# CI items in order, each run to its end and counted
#
# Each item's output goes to its own log, and a failed item is printed from
# its log tail. A sign-off item is judged by its verdict line, never by its
# exit status alone.

set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
build=${BUILD:-build/kilim}
signoff_build=${SIGNOFF_BUILD:-build/signoff}
unit_build=${UNIT_BUILD:-build/unit}
logs=$(dirname "$build")/ci
make_args=(--no-print-directory "THREADS=$threads" "BUILD=$build" "SIGNOFF_BUILD=$signoff_build")
mkdir -p "$logs" "$unit_build"
unit_build=$(cd "$unit_build" && pwd)

number=0
passed=0
failed=0
flow_ok=1
started=$(date +%s)

# item NAME JUDGE COMMAND...
# JUDGE is "status" (exit status 0), "verdict=V1,V2" (exit status 0 and a
# last SIGNOFF line that names one of the verdicts) or "flow" (as status,
# and items that need the placed database then fail unrun). A "placed:"
# ahead of it marks an item that needs the placed database.
item() {
  local name=$1 judge=$2
  shift 2
  number=$((number + 1))
  local log start status verdict seconds
  log=$logs/$(printf '%02d' "$number")_$(echo "$name" | tr -c 'a-z0-9\n' '_' | tr -s '_' | sed 's/_$//').log
  start=$(date +%s)
  local ok=1 note=""
  if [[ $judge == placed:* ]]; then
    judge=${judge#placed:}
    if [ "$flow_ok" = 0 ]; then
      judge=unrun
    fi
  fi
  if [ "$judge" = unrun ]; then
    echo "not run: the flow failed" > "$log"
    ok=0
    note="not run, the flow failed"
  else
    "$@" > "$log" 2>&1
    status=$?
    if [ "$status" != 0 ]; then
      ok=0
      note="exit status $status"
    fi
    case $judge in
      verdict=*)
        verdict=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -1 | awk '{print $2}')
        if [ -z "$verdict" ]; then
          ok=0
          note="no verdict line"
        elif [[ ",${judge#verdict=}," != *",$verdict,"* ]]; then
          ok=0
          note="SIGNOFF $verdict"
        elif [ "$ok" = 1 ]; then
          note="SIGNOFF $verdict"
        fi
        ;;
      flow)
        if [ "$ok" = 0 ]; then
          flow_ok=0
        fi
        ;;
    esac
  fi
  seconds=$(($(date +%s) - start))
  if [ "$ok" = 1 ]; then
    passed=$((passed + 1))
    printf '%2d PASS %-44s %5d s  %s\n' "$number" "$name" "$seconds" "$note"
  else
    failed=$((failed + 1))
    printf '%2d FAIL %-44s %5d s  %s\n' "$number" "$name" "$seconds" "$note"
    tail -15 "$log" | sed 's/^/     | /'
    echo "     log: $log"
  fi
}

# An --only run is no sign-off, so PARTIAL is its best verdict, and OPEN
# leaves only misses that stand in signoff/pending.
item "function sign-off (lock, design, bench, coverage, mutants)" verdict=PASS,PARTIAL,OPEN \
  signoff run signoff/kilim.toml --only lock,design,bench,coverage,mutants --out "$signoff_build/ci-function" -j "$threads"

item "model tests" status python3 -m pytest -q -p no:cacheprovider tests/model

for script in tests/unit/run_*.sh; do
  unit=$(basename "$script" .sh)
  unit=${unit#run_}
  item "unit test $unit" status env BUILD_DIR="$unit_build/$unit" KILIM_SCRATCH="$unit_build" bash "$script"
done

item "scan script negative tests" status make "${make_args[@]}" scan-negative

item "flow to detailed placement" flow make "${make_args[@]}" place
item "floorplan and scan targets" placed:status make "${make_args[@]}" check
item "floorplan check on broken databases" placed:status make "${make_args[@]}" check-negative

# The early run's best verdict is PARTIAL, and pending rows do not count.
item "early sign-off of the placed database" placed:verdict=PARTIAL \
  signoff run signoff/kilim.toml --early "$build/6_dpl.odb" --out "$signoff_build/ci-early" -j "$threads"

item "shift groups, chains and shift simulation" placed:status make "${make_args[@]}" scan-check
item "own sign-off checks on made-up inputs" placed:status make "${make_args[@]}" checks-negative

echo "make test took $(( ($(date +%s) - started) / 60 )) min $(( ($(date +%s) - started) % 60 )) s, logs in $logs"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
