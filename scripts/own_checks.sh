#!/usr/bin/env bash
# The project's own sign-off checks on the final views, each run to its end
#
# Paths default to build/kilim and may be set: BUILD, FINAL_ODB, FINAL_V,
# FINAL_GDS, SPEF_SLOW, SPEF_FAST, CHAINS (the tester's chain definition),
# SIGNOFF_BUILD (the sign-off runs, for their slack figures)
# and WORK for the checks' own files. A failing step whose key (own_STEP)
# stands in signoff/pending, or in the file that CHECK_PENDING names, counts
# as expected. A listed step that passes fails, so the list stays true.

set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/kilim}
odb=${FINAL_ODB:-$build/final.odb}
netlist=${FINAL_V:-$build/final.v}
gds=${FINAL_GDS:-$build/final.gds}
spef_slow=${SPEF_SLOW:-$build/kilim_slow.spef}
spef_fast=${SPEF_FAST:-$build/kilim_fast.spef}
work=${WORK:-$build/own_checks}
pending=${CHECK_PENDING:-signoff/pending}
export THREADS=${THREADS:-4}
mkdir -p "$work"

# Parasitics: the hand-off SPEF of each corner where it exists, else the
# checks estimate them from the global routes and say so.
slow_env=()
fast_env=()
[ -f "$spef_slow" ] && slow_env=("CHECK_SPEF=$spef_slow" "CHECK_SPEF_SLOW=$spef_slow")
[ -f "$spef_fast" ] && fast_env=("CHECK_SPEF_FAST=$spef_fast")

passed=0
failed=0
expected=0
not_applicable=0

listed() {
  [ -f "$pending" ] && grep -qE "^own_$1([[:space:]]|$)" "$pending"
}

# step NAME COMMAND...
step() {
  local name=$1
  shift
  local log=$work/$name.log
  local start status verdict
  start=$(date +%s)
  "$@" > "$log" 2>&1
  status=$?
  echo "== $name ($(($(date +%s) - start)) s, log $log)"
  if ! grep -E '^(PASS|FAIL|N/A|EXPECTED|MISMATCH|     )' "$log"; then
    tail -15 "$log"
  fi
  if [ "$status" = 0 ] && grep -qE '^N/A ' "$log" && ! grep -qE '^PASS ' "$log"; then
    verdict=N/A
  elif [ "$status" = 0 ]; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  if listed "$name"; then
    if [ "$verdict" = FAIL ]; then
      verdict=EXPECTED
    else
      echo "own_$name stands in $pending but the step did not fail"
      verdict=FAIL
    fi
  fi
  case $verdict in
    PASS) passed=$((passed + 1)) ;;
    FAIL) failed=$((failed + 1)) ;;
    N/A) not_applicable=$((not_applicable + 1)) ;;
    EXPECTED) expected=$((expected + 1)) ;;
  esac
  echo "$verdict $name"
}

# Four-state reset simulation of the final netlist
step reset_sim python3 scripts/check_reset_sim.py "$netlist" --workdir "$work/reset_sim"

# Insertion delay and hold-buffer area, slow corner, func mode
step final env CHECK_DB="$odb" "${slow_env[@]}" openroad -no_init -exit scripts/check_final.tcl

# Clock-path slew, where an SDC limits it
step clock_slew env CHECK_DB="$odb" "${slow_env[@]}" "${fast_env[@]}" \
  openroad -no_init -exit scripts/check_clock_slew.tcl

# Flops per shift edge, chain count and lengths, then the whole scan
# structure and a shift through every chain of the final netlist
step scan_targets python3 scripts/check_scan_targets.py "$netlist"
step shift_groups python3 scripts/check_shift_groups.py "$netlist"
chains=${CHAINS:-$build/kilim_chains.txt}
step scan_shift python3 scripts/scan_shift_sim.py "$netlist" "$chains" --workdir "$work/shift"

# Keep-out and TopMetal2 spacing on the filled GDS
step gds "${PYTHON_EXE:-python3}" scripts/check_gds.py "$gds" --odb "$odb"

# Guard band: sign-off's setup and hold in every mode, and every core pin's
# slew and capacitance on the hand-off parasitics, whose extraction is
# sign-off's
signoff_build=${SIGNOFF_BUILD:-build/signoff}
step margins bash -c 'for corner in slow fast; do
    CHECK_DB="$1" CHECK_SPEF="$2/kilim_$corner.spef" CHECK_CORNER=$corner SDC_FILE=constraints/kilim_func.sdc \
      LOADS_OUT="$3/loads_$corner.tsv" openroad -no_init -exit scripts/check_margins.tcl > "$3/loads_$corner.log" 2>&1 ||
      { tail -5 "$3/loads_$corner.log"; exit 1; }
  done
  python3 scripts/check_margins.py --report "$4/kilim/report.json" --report "$4/kilim-shift/report.json" \
    --loads "$3/loads_slow.tsv" --loads "$3/loads_fast.tsv"' margins "$odb" "$build" "$work" "$signoff_build"

# Pin sides, starting utilization and the rest of the floorplan targets
step floorplan env CHECK_DB="$odb" openroad -no_init -exit scripts/check_floorplan.tcl

# Signal and clock routing on Metal1 to Metal5, supplies up to TopMetal2
step routing_layers env CHECK_DB="$odb" openroad -no_init -exit scripts/check_routing_layers.tcl

# Pad table of the final database against the interface document's pinout
step pinout bash -c 'python3 scripts/pinout_table.py "$1" -o "$2/kilim_pinout.txt" &&
  python3 scripts/check_pinout.py "$2/kilim_pinout.txt"' pinout "$odb" "$work"

verdict=PASS
if [ "$failed" != 0 ]; then
  verdict=FAIL
elif [ "$expected" != 0 ]; then
  verdict=OPEN
fi
echo "OWN CHECKS $verdict: $passed passed, $failed failed, $expected expected ($pending)," \
  "$not_applicable not applicable"
[ "$failed" = 0 ]
