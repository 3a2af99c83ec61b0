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
