#!/usr/bin/env bash
# usage: scripts/signoff_steps.sh MAKE_ARGUMENT...
# every step runs even after a failure, so that one run lists every miss
set -uo pipefail
cd "$(dirname "$0")/.."

# The three sign-off runs share the cores, and the views and the short checks keep two of them.
# A sign-off run takes most of an hour whatever its job count, because its drc group alone runs for
# about 45 minutes, so the Vt step and its sign-off run go beside the ECO's sign-off run, and the
# metal-only ECO of release 1.2 and its sign-off run beside both.
side_cores=2
run_cores=5
# the ECO's sign-off run starts about 40 minutes after the other two and outlasts them, so it takes
# the cores that they give back
meco_cores=12
steps=(signoff-run vt-step signoff-vt views-final views-check measure-clocks measure-utilization measure-vt
  measure-leakage-before measure-leakage measure-power-before measure-power-final measure-ports-final power-target scan-flush xcheck
  check-floorplan
  meco-synth meco-xcheck meco-eco meco-scope signoff-meco meco-views meco-views-check meco-check-floorplan meco-vt meco-scan-flush
  meco-power-target meco-clocks meco-ports meco-lef-same)
# release 1.1's views stand apart, and build/views holds release 1.2's hand-off views
views_1_1=VIEWS_DIR=build/views-1.1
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

# a step of another lane, by its result file
wait_for() {
  while [[ ! -f $results/$1 ]]; do
    sleep 20
  done
}

rm -rf "$logs"
mkdir -p "$results"

# checks that need only the ECO's database or the RTL, and the synthesis of the patched copy
{
  step measure-leakage-before "$@" NUM_CORES=$side_cores
  step xcheck "$@"
  step check-floorplan "$@" NUM_CORES=$side_cores
  step meco-xcheck "$@"
  step meco-synth "$@" NUM_CORES=$side_cores
} &
early=$!

# the ECO's sign-off run, then the power split on its parasitics and activity
{
  step signoff-run "$@" NUM_CORES=$run_cores
  step measure-power-before "$@" NUM_CORES=$side_cores
} &
eco=$!

# the Vt step reads the ECO's own extraction; the clock report reads the Vt step's sign-off parasitics
step vt-step "$@" NUM_CORES=$run_cores
{
  step views-final "$@" NUM_CORES=$side_cores $views_1_1
  step views-check "$@" NUM_CORES=$side_cores $views_1_1
  step measure-utilization "$@" NUM_CORES=$side_cores
  step measure-vt "$@" NUM_CORES=$side_cores
  step measure-leakage "$@" NUM_CORES=$side_cores
  step scan-flush "$@"
} &
late=$!

# release 1.2 on the Vt step's database: the ECO waits for the patched synthesis that its sign-off
# run compares with. The ECO's router runs at five threads, as on r17's last database, so that it draws the same wires.
{
  step meco-eco "$@" NUM_CORES=5
  step meco-scope "$@"
  wait_for meco-synth
  {
    step meco-views "$@" NUM_CORES=$side_cores
    step meco-views-check "$@" NUM_CORES=$side_cores
    wait_for views-final
    step meco-lef-same "$@"
    step meco-check-floorplan "$@"
    step meco-vt "$@" NUM_CORES=$side_cores
    step meco-scan-flush "$@"
  } &
  step signoff-meco "$@" NUM_CORES=$meco_cores
  step meco-power-target "$@"
  step meco-clocks "$@" &
  step meco-ports "$@"
  wait
} &
meco=$!
step signoff-vt "$@" NUM_CORES=$run_cores
step power-target "$@"
wait $eco
step measure-clocks "$@"
step measure-power-final "$@"
step measure-ports-final "$@"
wait $early $late $meco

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
