#!/usr/bin/env bash
# Continuous-integration sequence: sign-off's function checks with mutants, synthesis,
# equivalence, layout of every level through routing and its last fixes,
# early sign-off, the floorplan check, the top bench at 8 and 4 ways, the
# hand-off gate of each routed level
# and equivalence of the routed netlists. Every step runs; the closing line counts them.

set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local log="$log_dir/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "step $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "step $name: FAIL ($((SECONDS - start)) s)"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# A signoff run passes on PASS, OPEN or PARTIAL and fails otherwise.
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run "$@"; code=$?; exit $code' _ "$@"
}

levels="dir_bank txn_tracker ailanthus_dir"
function_checks=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}

# The function checks run one level after another in the background, beside
# synthesis and layout, and are collected before the floorplan check.
function_cores=${CI_FUNCTION_CORES:-8}
(
  for level in $levels; do
    start=$SECONDS
    if signoff run "signoff/$level.toml" --only "$function_checks" -j "$function_cores" \
        --out "build/signoff/ci-function-$level" >"$log_dir/function-$level.log" 2>&1; then
      echo "pass $((SECONDS - start))" >"$log_dir/function-$level.status"
    else
      echo "FAIL $((SECONDS - start))" >"$log_dir/function-$level.status"
    fi
  done
) &
function_job=$!

step synth make synth
step equiv make equiv

for level in dir_bank txn_tracker ailanthus_dir; do
  step "layout-$level" make "ci-layout-$level"
  signoff_step "early-$level" "signoff/$level.toml" --early "$(make -s print-ci-def-$level)" --out "build/signoff/ci-early-$level"
done

wait "$function_job"
for level in $levels; do
  read -r verdict seconds <"$log_dir/function-$level.status" || verdict=missing
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    echo "step function-$level: pass ($seconds s)"
  else
    failed=$((failed + 1))
    failed_steps+=("function-$level")
    echo "step function-$level: FAIL"
    tail -25 "$log_dir/function-$level.log" | sed 's/^/    /'
  fi
done

step floorplan-check make check-floorplan
step bench-narrow make bench-narrow
step flow-gate make check-flow-gate
step equiv-layout make -k equiv-layout

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
