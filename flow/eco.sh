#!/usr/bin/env bash
# ECO rounds on the routed database, each judged on parasitics extracted
# again after its reroute
#
# Needs BUILD_DIR, THREADS, SDC_FILE (the flow SDC) and FUNC_SDC_FILE. A
# round repairs setup and design rules at the slow corner and hold at the
# fast one, then every corner is extracted and checked for slew,
# capacitance and fanout misses, setup at the slow corner and hold at the
# fast one. Rounds repeat while misses remain, up to eco_rounds; what is
# left after the last stands in the log and in sign-off's reports. A later
# round that stops keeps the database of the round before, which is
# complete, since each step writes its database only at its end.
set -euo pipefail
cd "$(dirname "$0")/.."

openroad=(openroad -no_init -exit)
eco_rounds=4

extract() {
  VIEW_CORNER=$1 VIEW_INPUT=$2 SDC_FILE=$FUNC_SDC_FILE "${openroad[@]}" flow/finish.tcl
}

repair() {
  ECO_INPUT=$1 ECO_STEP=setup "${openroad[@]}" flow/eco.tcl &&
    ECO_INPUT=$1 ECO_STEP=hold "${openroad[@]}" flow/eco.tcl
}

# first round on the detailed route
extract slow 8_2_route.odb
extract fast 8_2_route.odb
repair 8_2_route

previous=""
previous_kinds=""
for round in $(seq 1 $eco_rounds); do
  misses=0
  kinds=""
  for corner in slow typ fast; do
    extract $corner 9_eco.odb
    ECO_STEP=check ECO_CORNER=$corner "${openroad[@]}" flow/eco.tcl
    read -r count pins clocks slack < "$BUILD_DIR/9_eco_misses_$corner.txt"
    misses=$((misses + count))
    kinds="$kinds $corner:$pins/$clocks/$slack"
  done
  echo "ECO round $round: $misses misses on the extracted reroute (pins/clock pins/slack:$kinds)"
  if [ "$misses" = 0 ] || [ "$round" = "$eco_rounds" ]; then
    break
  fi

  # A round that left as many misses of the same kinds as the one before
  # stops the ECO, since those are misses that repair does not reach. A
  # round that traded one kind for another goes on.
  if [ -n "$previous" ] && [ "$misses" -ge "$previous" ] && [ "$kinds" = "$previous_kinds" ]; then
    echo "ECO round $round left as many misses as round $((round - 1)); the ECO stops here"
    break
  fi
  previous=$misses
  previous_kinds=$kinds
  cp "$BUILD_DIR/9_eco.odb" "$BUILD_DIR/9_eco_kept.odb"
  if ! repair 9_eco; then
    echo "ECO round $((round + 1)) stopped; the database of round $round stands"
    cp "$BUILD_DIR/9_eco_kept.odb" "$BUILD_DIR/9_eco.odb"
    break
  fi
done
