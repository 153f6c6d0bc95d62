#!/usr/bin/env bash
# Cases for scripts/compare_builds.py on one complete build folder
#
# Two copies of the build must agree. A copy with one cell moved by a site
# in 6_dpl.odb must fail at detail_place and at no earlier stage, and a copy
# without final.gds must fail as missing.
#
# Usage: bash tests/cases/compare_builds_moved_cell.sh BUILD WORK

set -u
cd "$(dirname "$0")/../.."
build=$(realpath "${1:?build folder}")
work=${2:?work folder}
status=0

# Runs the comparison on the two copies and expects exit status STATUS and a
# line matching PATTERN in its log.
expect_failure() {
  local name=$1 expected=$2 pattern=$3 pass_text=$4 fail_text=$5 result
  python3 scripts/compare_builds.py "$work/a" "$work/b" > "$work/$name.log" 2>&1
  result=$?
  if [ "$result" = "$expected" ] && grep -q "$pattern" "$work/$name.log"; then
    echo "PASS $pass_text"
  else
    echo "FAIL $fail_text gave exit status $result"
    cat "$work/$name.log"
    status=1
  fi
}

rm -rf "$work"
mkdir -p "$work/a" "$work/b"
for file in "$build"/*; do
  if [ -f "$file" ]; then
    ln -s "$file" "$work/a/"
    ln -s "$file" "$work/b/"
  fi
done

# Two copies of one build
if python3 scripts/compare_builds.py "$work/a" "$work/b" > "$work/same.log" 2>&1; then
  echo "PASS two copies of one build agree"
else
  echo "FAIL two copies of one build differ"
  tail -5 "$work/same.log"
  status=1
fi

# One cell moved. The link is removed first, so the build itself stays as it is.
rm "$work/b/6_dpl.odb"
cat > "$work/move.tcl" <<EOF
read_db $build/6_dpl.odb
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] isCore] && [\$inst getPlacementStatus] eq "PLACED"} {
    lassign [\$inst getLocation] x y
    \$inst setLocation [expr {\$x + 480}] \$y
    puts "moved [\$inst getName] from (\$x \$y) by 0.48 um"
    break
  }
}
write_db $work/b/6_dpl.odb
EOF
openroad -no_init -exit "$work/move.tcl" > "$work/move.log" 2>&1 || { echo "FAIL cannot write the moved copy"; exit 1; }
grep '^moved ' "$work/move.log"

expect_failure moved 1 '^COMPARE FAIL: first difference at stage detail_place (6_dpl.odb)$' \
  "the moved cell fails the comparison at detail_place" "the moved cell"

# A missing file
rm "$work/b/final.gds"
expect_failure missing 2 '^MISSING .*/b/final.gds$' \
  "a missing final.gds fails the comparison" "a missing final.gds"

exit $status
