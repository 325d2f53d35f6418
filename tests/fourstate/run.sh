#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail

cd "$(dirname "$0")/../.."

# FOURSTATE_RTL and FOURSTATE_OUT point the run at a scratch copy of the RTL
RTL_DIR=${FOURSTATE_RTL:-rtl}
OUT=${FOURSTATE_OUT:-build/fourstate}
mkdir -p "$OUT"

# List the RTL in design.json order, package first
files=("$RTL_DIR/brp_pkg.sv")
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  name=$(basename "$file")
  if [[ $name != brp_pkg.sv ]]; then
    files+=("$RTL_DIR/$name")
  fi
done
files+=(tb/macros/*.sv tests/fourstate/brp_fourstate_tb.sv)

# Compile
echo "fourstate: compiling ${#files[@]} files from $RTL_DIR into $OUT"
status=0
iverilog -g2012 -s brp_fourstate_tb -o "$OUT/brp_fourstate.vvp" "${files[@]}" \
  > "$OUT/compile.log" 2>&1 || status=$?

# Icarus makes such a process sensitive to the whole vector, which changes
# nothing but speed. Any other "sorry" is an unsupported construct and fails.
sensitivity='constant selects in always_\* processes are not fully supported'
notes=$(grep -c "$sensitivity" "$OUT/compile.log" || true)
grep -v "$sensitivity" "$OUT/compile.log" || true
if [[ $status -ne 0 ]]; then
  echo "fourstate: FAIL, iverilog exit status $status"
  exit 1
fi
if grep -v "$sensitivity" "$OUT/compile.log" | grep -q -i -E 'sorry|error'; then
  echo "fourstate: FAIL, unsupported construct or error in compile"
  exit 1
fi
echo "fourstate: compiled, $notes sensitivity notes"

# Simulate
status=0
timeout 120 vvp -n "$OUT/brp_fourstate.vvp" "$@" 2>&1 | tee "$OUT/sim.log" || status=$?
if [[ $status -ne 0 ]]; then
  echo "fourstate: FAIL, vvp exit status $status"
  exit 1
fi
if ! grep -q '^fourstate: PASS$' "$OUT/sim.log"; then
  echo "fourstate: FAIL, no PASS line"
  exit 1
fi
