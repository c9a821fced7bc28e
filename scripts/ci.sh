#!/usr/bin/env bash
# Landing checks. Each step counts as passed or failed; any failure fails the run.
# The simulation steps and the layout steps run as two lanes side by side.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"

step() {
  local lane=$1 name=$2
  shift 2
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    echo "== $name: passed in $((SECONDS - start)) s"
    echo "passed $name" >> "$logs/$lane.steps"
  else
    echo "== $name: FAILED in $((SECONDS - start)) s"
    echo "failed $name" >> "$logs/$lane.steps"
  fi
}

# simulation lane
simulation() {
  step simulation "model tests" python3 -m pytest -q model/tests
  step simulation "unit tests" make unit
  step simulation "four-state run of the top" make fourstate
  step simulation "signoff lock, design, bench, coverage, mutants" make signoff-quick
}

# layout lane: the flow at full size through detailed routing
layout() {
  step layout "flow through detailed routing" make final
  step layout "floorplan and scan targets" make check-floorplan
  step layout "outline from the synthesized netlist" make outline
  step layout "signoff early" make signoff-early
  step layout "signoff on the routed layout" make signoff-routed
  step layout "equivalence of the placed netlist" make equivalence NETLIST_STAGE=place
}

rm -f "$logs"/*.steps
simulation > "$logs/simulation.log" 2>&1 &
simulation_pid=$!
layout > "$logs/layout.log" 2>&1 &
layout_pid=$!
wait $simulation_pid $layout_pid

cat "$logs/simulation.log" "$logs/layout.log"
passed=$(cat "$logs"/*.steps | grep -c '^passed')
failed=$(cat "$logs"/*.steps | grep -c '^failed')
grep '^failed' "$logs"/*.steps | sed 's/^.*failed /failed step: /'
echo "ci: $passed passed, $failed failed"
((failed == 0 && passed == 10))
