# PORT REGISTERS
# Registers whose D pin an input port reaches, or whose output reaches an
# output port, through combinational logic only. Arcs that case analysis
# disables are not followed, so the caller sets the mode's case analysis
# first. Inputs named in skipped are not traced. Returns a dict keyed by
# the registers' odb instances. Used by the clock tree (flow/clock_trunk.tcl)
# and the clock report (scripts/clock_report.tcl).
proc port_registers {{skipped {}}} {
    set registers [dict create]
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] in $skipped} {
            continue
        }
        foreach pin [get_fanout -from $port -flat -endpoints_only -trace_arcs enabled] {
            if {[get_property $pin lib_pin_name] eq "D"} {
                dict set registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
            }
        }
    }
    foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs enabled] {
        if {[get_property $pin is_register_clock]} {
            dict set registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
        }
    }
    return $registers
}
