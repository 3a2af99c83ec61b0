#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/mce/results/sky130hd/mce/base/6_final.odb}
work=build/sims/scan_shift/$(basename "${netlist%.*}")
export TMPDIR=/tmp

fail() {
    echo "scan shift: FAIL, $*"
    exit 1
}

mkdir -p $work
rm -f $work/netlist.v $work/sim.vvp $work/chains.txt $work/*.log
source scripts/sim_inputs.sh

# CHAINS
python3 scripts/scan_chains.py $work/netlist.v --lengths $work/chains.txt > $work/chains.log 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s $work/chains.txt ]; then
    verdict=$(grep -m1 '^scan chains: FAIL, ' $work/chains.log)
    fail "${verdict:+${verdict#scan chains: FAIL, }, }chain trace exit $status, see $work/chains.log"
fi

# SIMULATION
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o $work/sim.vvp \
    tb/scan_shift_tb.sv $work/netlist.v $cells/primitives.v $cells/sky130_fd_sc_hd.v $work/sram_model.v \
    > $work/compile.log 2>&1 || fail "Icarus could not compile the netlist, see $work/compile.log"

timeout 3600 vvp -n $work/sim.vvp +chains=$work/chains.txt > $work/sim.log 2>&1
status=$?
result=$(grep -m1 '^RESULT ' $work/sim.log)
[ $status -eq 0 ] && [ -n "$result" ] || fail "the simulation ended with exit $status and ${result:-no verdict}, see $work/sim.log"
lengths=$(sed -n 's/^scan chains: PASS, 8 chains of \(.*\) flops, clk balance \([0-9]*\)$/lengths \1, clk balance \2/p' $work/chains.log)
echo "scan shift: ${result#RESULT }, $lengths"
[[ $result == "RESULT PASS"* ]] || exit 1
