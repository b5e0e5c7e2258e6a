#!/usr/bin/env bash
# usage: eco/flow/meco_route.sh CONNECTED_ODB CHANGES RESULTS_DIR REPORTS_DIR LOGS_DIR OUT_ODB
# environment: FDP_MECO_TOP_LAYER, FDP_MECO_THREADS
#
# The routing passes of the metal-only ECO. The first pass draws every changed connection with the
# other nets' wires held (meco_route.py). The router's check then looks at every region where the
# pass drew or cut metal (meco_check.py). Each later pass draws again only the nets that the check
# named, with keep-outs round every corner that a pass has missed, and the check runs again on what
# that pass drew. The step fails when the check still finds a miss after the sixth pass.
set -euo pipefail
cd "$(dirname "$0")/../.."

if [[ $# -ne 6 ]]; then
  echo "usage: $0 CONNECTED_ODB CHANGES RESULTS_DIR REPORTS_DIR LOGS_DIR OUT_ODB" >&2
  exit 2
fi
connected=$1
changes=$2
results=$3
reports=$4
logs=$5
out=$6
last=6

input=$connected
pass=1
while true; do
  routed=$results/meco_routed_$pass.odb
  record=$reports/meco_record_$pass.json
  reroute=$reports/meco_reroute_$pass.txt
  env_pass=(FDP_MECO_CONNECTED="$input" FDP_MECO_ROUTED="$routed" FDP_MECO_CHANGES="$changes"
    FDP_MECO_DRC_REPORT="$reports/meco_route_drc_$pass.rpt" FDP_MECO_RECORD="$record")
  if [[ $pass -gt 1 ]]; then
    # the nets that the last check named, and the keep-outs of every check so far, so that a net
    # drawn again does not go back to a corner that an earlier pass missed
    again=$reports/meco_again_$pass.txt
    grep '^net ' "$reports/meco_reroute_$((pass - 1)).txt" > "$again"
    { cat "$reports"/meco_reroute_*.txt | grep "^keepout " || true; } | sort -u >> "$again"
    env_pass+=(FDP_MECO_REROUTE="$again" FDP_MECO_RECORD_IN="$reports/meco_record_$((pass - 1)).json")
  fi
  echo "meco_route.sh: pass $pass from $input"
  env "${env_pass[@]}" openroad -python -exit -no_splash eco/flow/meco_route.py 2>&1 | tee "$logs/6_meco_route_$pass.log"
  test -s "$routed" || { echo "meco_route.sh: pass $pass wrote no database" >&2; exit 1; }

  set +e
  FDP_MECO_ROUTED="$routed" FDP_MECO_RECORD="$record" FDP_MECO_REROUTE="$reroute" \
    FDP_MECO_CHECK_DIR="$reports/meco_check_$pass" \
    openroad -python -exit -no_splash eco/flow/meco_check.py 2>&1 | tee "$logs/6_meco_check_$pass.log"
  status=${PIPESTATUS[0]}
  set -e
  if [[ $status -eq 0 ]]; then
    cp "$routed" "$out"
    echo "meco_route.sh: the check finds nothing on a changed net after pass $pass"
    exit 0
  fi
  if [[ $status -ne 3 ]]; then
    echo "meco_route.sh: the check after pass $pass failed (status $status)" >&2
    exit 1
  fi
  if [[ $pass -ge $last ]]; then
    echo "meco_route.sh: the check still finds misses after pass $pass, the last" >&2
    exit 1
  fi
  input=$routed
  pass=$((pass + 1))
done
