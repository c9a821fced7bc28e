#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.steps "$logs"/placed "$logs"/routed "$logs"/layout.done

# a step that outlives its share of the run is stopped and counts as failed
step() {
  local lane=$1 name=$2 minutes=$3
  shift 3
  echo "== $name"
  local start=$SECONDS
  if timeout --kill-after=60 "${minutes}m" "$@"; then
    echo "== $name: passed in $((SECONDS - start)) s"
    echo "passed $name" >> "$logs/$lane.steps"
  else
    echo "== $name: FAILED in $((SECONDS - start)) s"
    echo "failed $name" >> "$logs/$lane.steps"
    return 1
  fi
}

skip() {
  echo "== $2: skipped, $3"
  echo "skipped $2" >> "$logs/$1.steps"
}

simulation() {
  step simulation "model tests" 10 python3 -m pytest -q model/tests
  step simulation "unit tests" 20 make unit
  step simulation "four-state run of the top" 10 make fourstate
  step simulation "signoff lock, design, bench, coverage, mutants" 60 make signoff-quick
}

# the flow at full size through detailed routing
# slack comes from the project's own timing reports on the routed layout,
# which stop on negative slack that signoff/pending does not list. Sign-off
# times the routed layout in the whole run.
layout() {
  step layout "flow through placement" 30 make place && touch "$logs/placed"
  step layout "floorplan and scan targets" 10 make check-floorplan
  step layout "outline from the synthesized netlist" 10 make outline
  if [[ -e "$logs/placed" ]] && step layout "flow through detailed routing" 60 make final; then
    touch "$logs/routed"
    step layout "threshold share of the routed layout" 5 make vt-share
    step layout "rule audit of the routed layout" 5 make audit
    step layout "clock report after the tree's repair" 5 make clock-report
    step layout "timing of the routed layout" 20 make reports
    step layout "equivalence of the routed netlist" 50 make equivalence EQUIV_THREADS=4
  else
    skip layout "threshold share of the routed layout" "no routed layout"
    skip layout "rule audit of the routed layout" "no routed layout"
    skip layout "clock report after the tree's repair" "no routed layout"
    skip layout "timing of the routed layout" "no routed layout"
    skip layout "equivalence of the routed netlist" "no routed layout"
  fi
  touch "$logs/layout.done"
}

# wait for a mark of the layout lane; false if the lane ended without it.
after() {
  until [[ -e "$logs/$1" || -e "$logs/layout.done" ]]; do
    sleep 10
  done
  [[ -e "$logs/$1" ]]
}

# constraints and taps on the placed layout, macros and supplies on the routed one
checks() {
  if after placed; then
    step checks "signoff early" 45 make signoff-early SIGNOFF_JOBS=4
  else
    skip checks "signoff early" "no placed layout"
  fi
}

routed() {
  if after routed; then
    step routed "signoff of macros and supplies on the routed layout" 30 make signoff-routed-layout
  else
    skip routed "signoff of macros and supplies on the routed layout" "no routed layout"
  fi
}

mark() {
  sed -u "s/^/[$1] /" | tee "$logs/$1.log"
}

simulation 2>&1 | mark simulation &
simulation_pid=$!
layout 2>&1 | mark layout &
layout_pid=$!
checks 2>&1 | mark checks &
checks_pid=$!
routed 2>&1 | mark routed &
routed_pid=$!
wait $simulation_pid $layout_pid $checks_pid $routed_pid

passed=$(cat "$logs"/*.steps | grep -c '^passed')
failed=$(cat "$logs"/*.steps | grep -c -v '^passed')
grep -h -v '^passed' "$logs"/*.steps | sed 's/^\([a-z]*\) /\1 step: /'
echo "ci: $passed passed, $failed failed or skipped"
((failed == 0 && passed == 15))
