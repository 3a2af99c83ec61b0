#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/mce/results/sky130hd/mce/base/6_final.odb}
case_dir=${2-tests/cases/small64}
work=build/sims/four_state/$(basename "${netlist%.*}")
export TMPDIR=/tmp

fail() {
    echo "four-state: FAIL, $*"
    exit 1
}

mkdir -p $work
rm -f $work/netlist.v $work/sim.vvp $work/*.log
source scripts/sim_inputs.sh

# SIMULATION
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s four_state_tb -o $work/sim.vvp \
    tb/four_state_tb.sv $work/netlist.v $cells/primitives.v $cells/sky130_fd_sc_hd.v $work/sram_model.v \
    > $work/compile.log 2>&1 || fail "Icarus could not compile the netlist, see $work/compile.log"

frame=()
[ -n "$case_dir" ] && frame=(+case=$case_dir)
timeout 3600 vvp -n $work/sim.vvp "${frame[@]}" > $work/sim.log 2>&1
status=$?
result=$(grep -m1 '^RESULT ' $work/sim.log)
[ $status -eq 0 ] && [ -n "$result" ] || fail "the simulation ended with exit $status and ${result:-no verdict}, see $work/sim.log"
echo "four-state: ${result#RESULT }"
[[ $result == "RESULT PASS"* ]] || exit 1
