#!/bin/bash
# Sign-off run
set -u -o pipefail

out=${OUT:-build/brp}
logs=build/signoff-own
mkdir -p "$logs"
pending=signoff/pending
failed=()
open=()

# Run one own check, and count a failure as open when signoff/pending lists its key.
run_check() {
  local key=$1
  shift
  echo "signoff: running $key"
  if "$@" > "$logs/$key.log" 2>&1; then
    echo "signoff: $key PASS"
  elif [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
    echo "signoff: $key FAIL, listed in $pending"
    open+=("$key")
  else
    echo "signoff: $key FAIL, see $logs/$key.log"
    failed+=("$key")
  fi
  grep -E "^(fourstate|scan|clock_report|vt_mix|check_floorplan|const_regs|check_views|check_shift): " "$logs/$key.log" | grep -iE "summary|pass|fail|chain" | tail -20
}

# the sign-off command, every check, beside the own checks
echo "signoff: running signoff run signoff/brp.toml"
signoff run signoff/brp.toml -j "${SIGNOFF_JOBS:-8}" --out build/signoff/brp ${SIGNOFF_ARGS:-} > "$logs/signoff.log" 2>&1 &
command_pid=$!

# own checks on the final layout
run_check fourstate make fourstate
run_check check_floorplan make check_floorplan
run_check scan_sim make scan_sim
run_check clock_report make clock_report
run_check vt_mix make vt_mix
run_check const_regs make const_regs
run_check check_views make check_views
run_check check_shift make check_shift

wait $command_pid
command_status=$?
grep -E "^(PASS|FAIL|N/A|SKIP)|SIGNOFF" "$logs/signoff.log"

echo "signoff: own checks open: ${open[*]:-none}"
echo "signoff: own checks failed: ${failed[*]:-none}"
echo "signoff: command $(tail -1 "$logs/signoff.log")"
if [ ${#failed[@]} -gt 0 ] || [ "$command_status" -ne 0 ]; then
  exit 1
fi
