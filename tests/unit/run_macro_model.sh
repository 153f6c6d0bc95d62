#!/usr/bin/env bash
# Macro models: clean traffic passes, every same-word case fails in Verilator
# (error stop) and gives unknown data in Icarus, and an enable in scan shift
# fails on every port.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${KILIM_SCRATCH:-/var/cache/kilim/unit}/macro_model
rm -rf "$work"
mkdir -p "$work"
cd "$work"

models=("$root"/tb/models/*.v)
tb="$root/tests/unit/macro_model_tb.sv"

verilator --binary --timing -j 4 --top-module macro_model_tb -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --Mdir vl "${models[@]}" "$tb" > build.log 2>&1 || { cat build.log; exit 1; }
iverilog -g2012 -o icarus.vvp -s macro_model_tb "${models[@]}" "$tb" > icarus_build.log 2>&1 \
  || { cat icarus_build.log; exit 1; }

fail=0

./vl/Vmacro_model_tb > clean.log 2>&1 || true
if grep -q "^PASS" clean.log && ! grep -qi "error" clean.log; then
  echo "ok   verilator clean traffic"
else
  echo "FAIL verilator clean traffic"
  cat clean.log
  fail=1
fi

vvp -n icarus.vvp > icarus_clean.log 2>&1 || true
if grep -q "^PASS" icarus_clean.log && ! grep -qi "error" icarus_clean.log; then
  echo "ok   icarus clean traffic"
else
  echo "FAIL icarus clean traffic"
  cat icarus_clean.log
  fail=1
fi

for macro in 0 1 2 3; do
  for kind in 0 1 2; do
    log=bad_${macro}_${kind}.log
    if ./vl/Vmacro_model_tb +bad_macro=$macro +bad_kind=$kind > "$log" 2>&1; then
      status=0
    else
      status=$?
    fi
    if [ "$status" -ne 0 ] && grep -q "macro_model_tb.u_macro_${macro}: same-word access on both ports at address 17" "$log"; then
      echo "ok   verilator same-word macro $macro kind $kind fails"
    else
      echo "FAIL verilator same-word macro $macro kind $kind did not fail (status $status)"
      cat "$log"
      fail=1
    fi

    log=icarus_bad_${macro}_${kind}.log
    vvp -n icarus.vvp +bad_macro=$macro +bad_kind=$kind > "$log" 2>&1 || true
    if grep -q "same-word access on both ports at address 17" "$log" \
       && grep -q "CONFLICT DATA UNKNOWN macro $macro kind $kind" "$log"; then
      echo "ok   icarus same-word macro $macro kind $kind fails, data unknown"
    else
      echo "FAIL icarus same-word macro $macro kind $kind"
      cat "$log"
      fail=1
    fi
  done
done

# an enable on any port while the chains shift
for macro in 0 1 2 3 4; do
  ports="0 1"
  [ "$macro" = 4 ] && ports=0
  for port in $ports; do
    name=$(echo ab | cut -c$((port + 1)))
    log=shift_${macro}_${port}.log
    if ./vl/Vmacro_model_tb +shift_macro=$macro +shift_port=$port > "$log" 2>&1; then
      status=0
    else
      status=$?
    fi
    if [ "$status" -ne 0 ] && grep -q "u_macro_${macro}.*port $name enabled in scan shift" "$log" \
       && ! grep -q "ENABLE IN SHIFT REACHED" "$log"; then
      echo "ok   verilator enable in shift macro $macro port $name fails"
    else
      echo "FAIL verilator enable in shift macro $macro port $name did not fail (status $status)"
      cat "$log"
      fail=1
    fi

    log=icarus_shift_${macro}_${port}.log
    vvp -n icarus.vvp +shift_macro=$macro +shift_port=$port > "$log" 2>&1 || true
    if grep -q "u_macro_${macro}.*port $name enabled in scan shift" "$log"; then
      echo "ok   icarus enable in shift macro $macro port $name reported"
    else
      echo "FAIL icarus enable in shift macro $macro port $name not reported"
      cat "$log"
      fail=1
    fi
  done
done

exit $fail
