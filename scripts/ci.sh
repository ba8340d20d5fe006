#!/usr/bin/env bash
# runs every CI step, even after a failure, and ends with a count of passed and failed steps
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
  grep -h "^SIGNOFF \|^PASS \|^FAIL \|^ERROR \|^OPEN \|passed\b" "build/ci/$name.log" | tail -40 | sed 's/^/   /' || true
}

step lock signoff lock
step model_tests make --no-print-directory model-test
step function_top signoff run signoff/oitc_top.toml --only lock,design,bench,coverage,mutants --out build/ci/function_top
step function_tile signoff run signoff/oitc_tile.toml --only lock,design,bench --out build/ci/function_tile
step reset_four_state make --no-print-directory reset-four-state
step tile_layers3 make --no-print-directory tile-layers3
step tile_flow make --no-print-directory ci-flow
step scan_shift_tile make --no-print-directory scan-shift
step early_tile signoff run signoff/oitc_tile.toml --early build/oitc_tile/7_stitch.odb --out build/ci/early_tile
step top_synth make --no-print-directory ci-top-synth
step early_top signoff run signoff/oitc_top.toml --early build/ci/oitc_top/1_synth.v --out build/ci/early_top

if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
