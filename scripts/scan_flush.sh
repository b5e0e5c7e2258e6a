#!/usr/bin/env bash
# usage: [FDP_SCAN_BUILD=folder] scripts/scan_flush.sh [DATABASE [CHAIN_REPORT]]
#   scripts/scan_flush.sh
#   scripts/scan_flush.sh build/flow/results/asap7/fdp/base/6_final.odb
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

database=${1:-build/flow/results/asap7/fdp/base/3_place.odb}
report=${2:-$(dirname "$database" | sed 's|/results/|/reports/|')/scan_chains.txt}
build=${FDP_SCAN_BUILD:-build/scanflush}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
jobs=${FDP_SCAN_JOBS:-8}

for tool in openroad verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$database" "$report" tb/fdp_scan_tb.sv scripts/liberty_models.py scripts/scan_chain_taps.py; do
  [[ -f $file ]] || fail "missing $file"
done
[[ -d $kit/lib/NLDM ]] || fail "missing the kit Liberty folder $kit/lib/NLDM"
database=$(realpath "$database")
report=$(realpath "$report")

mkdir -p "$build"
rm -rf "$build/obj" "$build/fdp.v" "$build/cells.v" "$build/scan_chains.svh" "$build"/*.log
echo "database $database"
echo "chains   $report"

# netlist
cat > "$build/write_netlist.tcl" << EOF
read_db {$database}
write_verilog {$PWD/$build/fdp.v}
EOF
timeout 300 openroad -exit -no_splash -no_init -threads 1 "$build/write_netlist.tcl" > "$build/openroad.log" 2>&1 \
  || fail "openroad did not write the netlist, see $build/openroad.log"
[[ -s $build/fdp.v ]] || fail "openroad wrote no netlist, see $build/openroad.log"

# cell models and chain taps
timeout 300 python3 scripts/liberty_models.py "$build/fdp.v" tb/models "$build/cells.v" \
  || fail "no models for the netlist cells"
timeout 300 python3 scripts/scan_chain_taps.py "$report" "$build/fdp.v" "$build/scan_chains.svh" \
  || fail "chain report does not match the netlist"

# build
start=$(date +%s)
timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module fdp_scan_tb -o fdp_scan_tb --Mdir "$build/obj" "+incdir+$build" \
  "$build/fdp.v" "$build/cells.v" tb/models/*.sv tb/fdp_scan_tb.sv > "$build/verilator.log" 2>&1 \
  || { tail -20 "$build/verilator.log"; fail "verilator did not build the testbench, see $build/verilator.log"; }
echo "built in $(( $(date +%s) - start )) s"

# shift
start=$(date +%s)
status=0
timeout 600 "$build/obj/fdp_scan_tb" +verilator+seed+1 +verilator+rand+reset+2 > "$build/sim.log" 2>&1 || status=$?
echo "simulated in $(( $(date +%s) - start )) s"
grep -E '^(chain|  |shifted)' "$build/sim.log"
(( status == 0 )) || fail "simulation exited with status $status, see $build/sim.log"
grep -q -E '%Error|%Fatal' "$build/sim.log" && fail "simulation reported an error, see $build/sim.log"
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$build/sim.log" | tail -1)
[[ -n $verdict ]] || fail "simulation gave no verdict, see $build/sim.log"
[[ $verdict == "SCAN PASS" ]] || fail "${verdict#SCAN FAIL }"
echo "SCAN PASS"
