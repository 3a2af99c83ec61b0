set project [file dirname [file dirname [file normalize [info script]]]]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project/constraints/func.sdc"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$project/build/mce/views"}]
set failures 0

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

proc figure {value} {
    if {![string is double -strict $value]} {
        fail "no figure where a time was expected ('$value')"
        return 0.0
    }
    return $value
}

# ONE CORNER
source $project/scripts/corner_session.tcl
load_corner $corner $views $::env(ODB) $sdc
# Without a SPEF, wires are estimated from the flow's scaled layer values.
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/sky130hd
source $project/flow/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# CLOCK NETWORK
# Walks from the clock port through buffers, inverters and clock gates. Every
# other load is a sink: a register or a macro clock pin.
set buffer_masters [dict create]
proc is_buffer {master} {
    if {![dict exists $::buffer_masters $master]} {
        set cell [get_lib_cells -quiet */$master]
        dict set ::buffer_masters $master [expr {[llength $cell] && ([$cell is_buffer] || [$cell is_inverter])}]
    }
    return [dict get $::buffer_masters $master]
}

proc clock_network {port} {
    set buffers 0
    set dummies 0
    set diodes 0
    set sinks {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sky130_fd_sc_hd__diode_* $master]} {
                # Antenna diodes join clock nets once routed; they have no
                # clock pin and are counted apart from the sinks.
                incr diodes
                continue
            }
            if {[is_buffer $master]} {
                incr buffers
                if {[llength [lmap output [$inst getITerms] {
                    expr {[$output isOutputSignal] && [$output getNet] ne "NULL" ? $output : [continue]}
                }]] == 0} {
                    incr dummies
                }
            } elseif {![string match *dlclkp* $master]} {
                lappend sinks $iterm
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [list $buffers $dummies $diodes $sinks]
}

# ARRIVALS
# The latency of a sink is taken midway between its early and late arrival
# of the rising edge.
set timing_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set timing_pins [sta::sta_to_db_pin $pin] $pin
}
foreach pin [get_pins -of_objects [get_cells -filter is_memory]] {
    dict set timing_pins [sta::sta_to_db_pin $pin] $pin
}

proc latency {iterm} {
    if {![dict exists $::timing_pins $iterm]} {
        fail "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        return 0.0
    }
    set pin [dict get $::timing_pins $iterm]
    set early [figure [get_property $pin arrival_min_rise]]
    set late [figure [get_property $pin arrival_max_rise]]
    return [expr {($early + $late) / 2}]
}

proc statistics {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# PORT REGISTERS
# With SIGNOFF_MODE set the held test inputs open no paths. Every data pin
# counts, so the registers that the stream readies enable (DE) and the
# first flop of each scan chain (SCD) are port registers too, while the
# reset inputs are left out. On run F's final database this gives the 294
# registers of clk that sign-off's clocks check counted; reading D pins
# only and tracing the resets gave 221.
source $project/flow/port_registers.tcl
set port_registers [port_registers]

puts "corner $corner, [file tail $::env(ODB)], [file tail $sdc]"
foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    set port [get_name [lindex [get_property $clock sources] 0]]
    lassign [clock_network $port] buffers dummies diodes sinks
    set latencies {}
    set register_latencies {}
    set port_latencies {}
    foreach iterm $sinks {
        set value [latency $iterm]
        lappend latencies $value
        if {![[[$iterm getInst] getMaster] isBlock]} {
            lappend register_latencies $value
        }
        if {[dict exists $port_registers [$iterm getInst]]} {
            lappend port_latencies $value
        }
    }

    # TREE
    if {!$buffers} {
        fail "$clock_name: no clock buffer between $port and its sinks, so there is no tree"
    }
    if {![llength $latencies]} {
        fail "$clock_name: no registers or macro clock pins"
        continue
    }
    lassign [statistics $latencies] first mean last
    if {$diodes} {
        puts [format "%-5s tree   %6d antenna diodes on the clock nets, not sinks" $clock_name $diodes]
    }
    puts [format "%-5s tree   %6d sinks, %4d buffers (%d of them dummy loads), insertion %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f ns" \
        $clock_name [llength $latencies] $buffers $dummies $first $mean $last [expr {$last - $first}]]

    # PORTS
    if {![llength $port_latencies]} {
        fail "$clock_name: no port registers"
        continue
    }
    # The port delays count from the mean over registers, macros aside.
    lassign [statistics $port_latencies] port_first port_mean port_last
    set register_mean [lindex [statistics $register_latencies] 1]
    set own [expr {max($port_last - $port_mean, $port_mean - $port_first)}]
    set all [expr {max($port_last - $register_mean, $register_mean - $port_first)}]
    puts [format "%-5s ports  %6d registers, arrival %.3f / %.3f / %.3f ns, spread %.3f ns about their mean, %.3f ns about the register mean" \
        $clock_name [llength $port_latencies] $port_first $port_mean $port_last $own $all]
}

# SLACK
set setup [figure [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [figure [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set parasitics [expr {[info exists ::env(SPEF)] ? "SPEF [file tail $::env(SPEF)]" : "placement parasitics"}]
puts [format "slack  setup %.3f ns, hold %.3f ns (%s)" $setup $hold $parasitics]

if {$failures} {
    puts "clock report: $failures failures"
    exit 1
}
