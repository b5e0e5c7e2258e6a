#!/usr/bin/env bash
# usage: scripts/signoff_steps.sh MAKE_ARGUMENT...
# every step runs even after a failure, so that one run lists every miss
set -uo pipefail
cd "$(dirname "$0")/.."

# the views and the short checks keep two cores each beside the sign-off runs, which are
# held to the rest; a sign-off run takes most of an hour whatever its job count, because
# its drc group alone runs for about 45 minutes
side_cores=2
steps=(signoff-run vt-step signoff-vt views-final views-check measure-clocks measure-utilization measure-vt
  measure-leakage-before measure-leakage measure-power-before measure-power-final measure-ports-final power-target scan-flush xcheck
  check-floorplan)
logs=build/signoff/steps
results=$logs/results

step() {
  local name=$1
  local start=$SECONDS
  shift
  echo "== $name: started $(date +%T)"
  if make --no-print-directory "$name" "$@" > "$logs/$name.log" 2>&1; then
    echo pass > "$results/$name"
    echo "== $name: pass, $((SECONDS - start)) s"
  else
    echo FAIL > "$results/$name"
    echo "== $name: FAIL, $((SECONDS - start)) s, log in $logs/$name.log"
  fi
}

rm -rf "$logs"
mkdir -p "$results"

# beside the ECO's sign-off run: checks that need only the ECO's database or the RTL
{
  step measure-leakage-before "$@" NUM_CORES=$side_cores
  step xcheck "$@"
  step check-floorplan "$@" NUM_CORES=$side_cores
} &
early=$!

# the Vt step chooses its swaps on the sign-off run's extracted parasitics
step signoff-run "$@"
step measure-power-before "$@" NUM_CORES=$side_cores &
before=$!
step vt-step "$@"
wait $before

# beside the Vt step's sign-off run: the views and the checks on the Vt step's database
{
  step views-final "$@" NUM_CORES=$side_cores
  step views-check "$@" NUM_CORES=$side_cores
  step measure-utilization "$@" NUM_CORES=$side_cores
  step measure-vt "$@" NUM_CORES=$side_cores
  step measure-leakage "$@" NUM_CORES=$side_cores
  step scan-flush "$@"
} &
late=$!

# the clock report reads the Vt step's sign-off parasitics
step signoff-vt "$@"
step power-target "$@"
step measure-clocks "$@"
step measure-power-final "$@"
step measure-ports-final "$@"
wait $early $late

for name in "${steps[@]}"; do
  echo "---- $name"
  tail -n 25 "$logs/$name.log" 2>/dev/null
done

failures=()
for name in "${steps[@]}"; do
  if [[ $(cat "$results/$name" 2>/dev/null) != pass ]]; then
    failures+=("$name")
  fi
done
if [[ ${#failures[@]} -gt 0 ]]; then
  echo "make signoff: FAIL in ${failures[*]}"
  exit 1
fi
echo "make signoff: PASS"
