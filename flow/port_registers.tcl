# PORT REGISTERS
# Registers with a data pin (D, DE, SCD and the like) that an input port
# reaches through combinational logic, and registers whose output reaches
# an output port. Arcs that case analysis disables are not followed, so the
# caller sets the mode's case analysis first. Inputs named in skipped are
# not traced. Returns a dict keyed by the registers' odb instances. Used by
# the clock tree (flow/clock_trunk.tcl) and the clock report
# (scripts/clock_report.tcl).
#
# Inputs that reach an asynchronous reset or set pin are left out. Their
# paths are bounded by set_max_delay -ignore_clock_latency, so no budget of
# theirs counts from the mean clock arrival.
proc port_registers {{skipped {}}} {
    set async_pins [dict create]
    foreach pin [all_registers -async_pins] {
        dict set async_pins [get_full_name $pin] 1
    }
    set registers [dict create]
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] in $skipped} {
            continue
        }
        set endpoints [get_fanout -from $port -flat -endpoints_only -trace_arcs enabled]
        set asynchronous 0
        foreach pin $endpoints {
            if {[dict exists $async_pins [get_full_name $pin]]} {
                set asynchronous 1
                break
            }
        }
        if {$asynchronous} {
            continue
        }
        foreach pin $endpoints {
            set cell [get_cells -of_objects $pin]
            if {![llength [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]]} {
                continue
            }
            dict set registers [sta::sta_to_db_inst $cell] 1
        }
    }
    foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs enabled] {
        if {[get_property $pin is_register_clock]} {
            dict set registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
        }
    }
    return $registers
}
