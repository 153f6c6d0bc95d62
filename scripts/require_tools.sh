#!/usr/bin/env bash
# Tools, Python modules and kit folders that make signoff uses
#
# Every missing item is named, and the exit status is 1 if there is any.
# The run takes hours, and a tool missing at its end would waste them.

set -u

missing=()

# programs
for tool in openroad yosys klayout signoff iverilog vvp verilator python3 sha256sum; do
  command -v "$tool" >/dev/null 2>&1 || missing+=("program $tool")
done

# Python modules of the scripts that python3 runs
if command -v python3 >/dev/null 2>&1; then
  for module in pytest numpy klayout.db tomllib; do
    python3 -c "import $module" >/dev/null 2>&1 || missing+=("python3 module $module")
  done
fi

# The GDS check runs on PYTHON_EXE where it is set.
if [ -n "${PYTHON_EXE:-}" ]; then
  if [ -x "$PYTHON_EXE" ]; then
    "$PYTHON_EXE" -c "import klayout.db" >/dev/null 2>&1 || missing+=("$PYTHON_EXE module klayout.db")
  else
    missing+=("PYTHON_EXE $PYTHON_EXE")
  fi
fi

# flow and kit
[ -f "${FLOW_HOME:-/nonexistent}/Makefile" ] || missing+=("OpenROAD-flow-scripts at FLOW_HOME=${FLOW_HOME:-}")
[ -d "${PDK_ROOT:-/nonexistent}/ihp-sg13g2" ] || missing+=("ihp-sg13g2 under PDK_ROOT=${PDK_ROOT:-}")

if [ ${#missing[@]} -gt 0 ]; then
  for item in "${missing[@]}"; do
    echo "REQUIRE FAIL missing $item"
  done
  exit 1
fi
echo "REQUIRE PASS every tool, module and kit folder that make signoff uses is present"
