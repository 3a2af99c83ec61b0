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
[ -f "$netlist" ] || fail "no netlist at $netlist"
for tool in iverilog vvp; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
kit=${PDK_ROOT:-}/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/verilog
sram=$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
for model in $cells/primitives.v $cells/sky130_fd_sc_hd.v $sram; do
    [ -f $model ] || fail "no cell model at $model"
done

# NETLIST
# A database is written out without its physical-only cells.
case $netlist in
*.odb)
    command -v openroad >/dev/null || fail "openroad is not installed"
    cat > $work/write_netlist.tcl <<'EOF'
read_db $::env(DATABASE)
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {__(tapvpwrvgnd|fill|decap|diode)} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
EOF
    DATABASE=$netlist NETLIST=$work/netlist.v openroad -no_init -no_splash -exit -threads 1 \
        $work/write_netlist.tcl > $work/write_netlist.log 2>&1 || fail "openroad could not write the netlist, see $work/write_netlist.log"
    [ -s $work/netlist.v ] || fail "openroad wrote no netlist, see $work/write_netlist.log"
    ;;
*)
    cp "$netlist" $work/netlist.v
    ;;
esac

# SRAM MODEL
# The kit's model is copied with its read messages off and its memory
# declared ahead of its first use, which Icarus needs.
{
    echo '`timescale 1ns / 1ps'
    sed -e 's/parameter VERBOSE = 1 /parameter VERBOSE = 0 /' \
        -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
        -e '/^  reg  csb0_reg;/i\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' $sram
} > $work/sram_model.v
grep -q 'parameter VERBOSE = 0 ' $work/sram_model.v && [ $(grep -c 'mem \[0:RAM_DEPTH-1\]' $work/sram_model.v) -eq 1 ] \
    || fail "the SRAM model no longer takes the run-time patch"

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
