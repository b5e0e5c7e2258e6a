#!/usr/bin/env bash
# usage: [FDP_XCHECK_BUILD=folder] scripts/xcheck.sh [rtl folder | rtl files...]
set -euo pipefail

sources=()
for source in "$@"; do
  sources+=("$(realpath -m "$source")")
done
cd "$(dirname "$0")/.."

fail() {
  echo "xcheck: FAIL: $*" >&2
  exit 1
}

for tool in yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# design sources
if (( ${#sources[@]} == 0 )); then
  sources=(rtl)
fi
if (( ${#sources[@]} == 1 )) && [[ -d ${sources[0]} ]]; then
  folder=${sources[0]%/}
  design=("$folder/fdp_pkg.sv")
  for file in "$folder"/*.sv; do
    [[ $file == "$folder/fdp_pkg.sv" ]] || design+=("$file")
  done
else
  design=("${sources[@]}")
fi
for file in "${design[@]}"; do
  [[ -f $file ]] || fail "missing source $file"
done

models=(tb/models/*.sv)
blackboxes=()
for model in "${models[@]}"; do
  blackboxes+=(--blackboxed-module "$(basename "$model" .sv)")
done

build=${FDP_XCHECK_BUILD:-build/xcheck}
mkdir -p "$build"
rm -f "$build/fdp.v" "$build/xcheck.vvp" "$build/sim.log"

# Icarus 13 cannot elaborate the RTL (enum assignments without a cast, unpacked
# array elements assigned in generate loops, concurrent assertions), so the
# check runs on a flat Yosys netlist. The SRAM and clock gate cells stay
# instances and are simulated from their models in tb/models.
# opt -keepdc keeps the X behaviour of the RTL instead of folding don't-cares,
# and bwmuxmap lowers the bitwise muxes that write_verilog cannot express.
# The RTL assertions are removed because Icarus fails them on any X operand.
timeout 50 yosys -q -l "$build/yosys.log" -p "
  read_slang -j 1 ${design[*]} ${models[*]} --top fdp ${blackboxes[*]};
  hierarchy -top fdp;
  proc;
  flatten;
  opt -keepdc;
  bwmuxmap;
  chformal -remove;
  write_verilog -noattr $build/fdp.v
" > /dev/null 2>&1 || { grep -m 5 -i 'error' "$build/yosys.log"; fail "yosys did not write the netlist, see $build/yosys.log"; }

timeout 30 iverilog -g2012 -o "$build/xcheck.vvp" -s fdp_xcheck_tb \
  "$build/fdp.v" "${models[@]}" tb/fdp_xcheck_tb.sv > "$build/iverilog.log" 2>&1 \
  || { cat "$build/iverilog.log"; fail "iverilog did not compile the testbench"; }

status=0
timeout 30 vvp -n "$build/xcheck.vvp" > "$build/sim.log" 2>&1 || status=$?
grep '^XCHECK' "$build/sim.log" || true
if (( status != 0 )); then
  fail "simulation exited with status $status, see $build/sim.log"
fi
if [[ $(grep -v '^$' "$build/sim.log" | tail -1) != "XCHECK PASS" ]]; then
  fail "unknown control outputs or a failed access, see $build/sim.log"
fi
echo "xcheck: PASS"
