#!/usr/bin/env bash
# Landing checks. Each step counts as passed or failed; any failure fails the run.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED in $((SECONDS - start)) s"
  fi
}

step "model tests" python3 -m pytest -q model/tests
step "unit tests" make unit
step "four-state run of the top" make fourstate
step "signoff lock, design, bench, mutants" make signoff-quick
step "flow to placement" make place
step "floorplan and scan targets" make check-floorplan
step "signoff early" make signoff-early
step "equivalence" make equivalence

if ((failed > 0)); then
  printf 'failed step: %s\n' "${failures[@]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
