#!/usr/bin/env bash
# make signoff's steps, run once the tile's flow has ended: the tile's sign-off, its scan shift, its reserved
# M6 bands and the reset simulation beside the top's flow; the top's scan shift beside the top's sign-off;
# flat timing and the IR report, which read both sign-off runs, after it. Every step runs even after a failure,
# except the top's checks when its flow failed, and the script fails if any step did or did not run.
# Each step's output is in build/signoff_steps/NAME.log. MAKE and SIGNOFF name the commands (make, signoff).
set -uo pipefail
cd "$(dirname "$0")/.."

make_cmd=${MAKE:-make}
signoff_cmd=${SIGNOFF:-signoff}
logs=build/signoff_steps
mkdir -p "$logs"
rm -f "$logs"/*.status "$logs"/*.log

steps=(signoff_tile m6_bands scan_shift_tile reset_four_state top_flow scan_shift_top signoff_top flat_timing
       ir_report)

# NAME COMMAND...: one step, with its output in NAME.log and passed or failed in NAME.status
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "$(date -u +%H:%M:%S) $name started"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo passed > "$logs/$name.status"
  else
    echo failed > "$logs/$name.status"
  fi
  echo "$(date -u +%H:%M:%S) $name $(cat "$logs/$name.status") in $((SECONDS - start)) s"
}

passed() {
  [[ $(cat "$logs/$1.status" 2> /dev/null) == passed ]]
}

# beside the top's flow
(
  step signoff_tile "$signoff_cmd" run signoff/oitc_tile.toml --out build/signoff/oitc_tile -j 4
  step m6_bands "$make_cmd" --no-print-directory check-m6-bands
) &
(
  step scan_shift_tile "$make_cmd" --no-print-directory scan-shift SCAN_DB=build/oitc_tile/13_final.odb
  step reset_four_state "$make_cmd" --no-print-directory reset-four-state
) &
step top_flow "$make_cmd" --no-print-directory top-gds
wait

# the top's sign-off needs the tile's run to have passed (its levels check reads it)
if passed top_flow; then
  step scan_shift_top "$make_cmd" --no-print-directory scan-shift SCAN_DB=build/oitc_top/13_final.odb \
    SCAN_TILE=build/oitc_tile/13_final.odb &
  step signoff_top "$signoff_cmd" run signoff/oitc_top.toml --out build/signoff/oitc_top -j 8
  wait
  step flat_timing "$make_cmd" --no-print-directory flat-timing
  step ir_report "$make_cmd" --no-print-directory ir-report
fi

failed=()
for name in "${steps[@]}"; do
  echo "== $name: $(cat "$logs/$name.status" 2> /dev/null || echo 'not run')"
  grep -h "^SIGNOFF \|^SCAN \|^RESET \|^FLAT \|^IR \|^M6 \|^PASS\|^FAIL" "$logs/$name.log" 2> /dev/null | tail -n 8 \
    | sed 's/^/   /'
  passed "$name" || failed+=("$name")
done
if ((${#failed[@]} > 0)); then
  echo "signoff: failed: ${failed[*]}"
  exit 1
fi
echo "signoff: every level and every own check passed"
