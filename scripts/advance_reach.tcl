set project [file dirname [file dirname [file normalize [info script]]]]
set reach_um [expr {[info exists ::env(REACH_UM)] ? $::env(REACH_UM) : 1500}]
set failures 0

# STAGE COUNTS FROM THE PACKAGE
set package [open $project/rtl/mce_pkg.sv]
set package_text [read $package]
close $package
foreach name {ADVANCE_STAGES TAKE_STAGES} {
    if {![regexp "localparam int $name = (\\d+);" $package_text -> value]} {
        puts "FAIL  $name not found in rtl/mce_pkg.sv"
        exit 1
    }
    set stage_count($name) $value
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# REGISTER CENTRES BY NAME
set centres {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set box [$inst getBBox]
    dict set centres [$inst getName] [list \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc group {pattern} {
    set found {}
    dict for {name centre} $::centres {
        if {[regexp $pattern $name]} {
            lappend found $centre
        }
    }
    return $found
}

# Farthest pair of registers between two groups, Manhattan distance.
proc farthest {from to} {
    set worst 0.0
    foreach a $from {
        foreach b $to {
            set distance [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
            if {$distance > $worst} {
                set worst $distance
            }
        }
    }
    return $worst
}

# RELAY STAGES BY CONNECTION
# Synthesis flattens the relay's array under names that do not give the
# stage, so a relay flop's stage is the number of relay flops before it,
# found through the buffers that repair put on the way.
proc driving_flop {net} {
    for {set step 0} {$step < 50} {incr step} {
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[[$driver getMaster] isSequential]} {
            return [$driver getName]
        }
        if {![regexp {__(buf|clkbuf|dlygate)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

proc relay_stages {instance count} {
    set flops {}
    foreach inst [$::block getInsts] {
        if {[string match "$instance/*" [$inst getName]] && [[$inst getMaster] isSequential]} {
            dict set flops [$inst getName] $inst
        }
    }
    set stages {}
    for {set i 0} {$i < $count} {incr i} {
        lappend stages {}
    }
    dict for {name inst} $flops {
        set depth 0
        set current $inst
        while {$depth <= $count} {
            set data "NULL"
            foreach iterm [$current getITerms] {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    set data [$iterm getNet]
                }
            }
            set before [driving_flop $data]
            if {$before eq "" || ![dict exists $flops $before]} {
                break
            }
            incr depth
            set current [dict get $flops $before]
        }
        if {$depth >= $count} {
            puts "FAIL  $instance: $name is $depth relay flops deep, more than the $count stages"
            incr ::failures
            continue
        }
        lset stages $depth [concat [lindex $stages $depth] [list [dict get $::centres $name]]]
    }
    return $stages
}

# CHAINS
# Each chain is a start group, a relay and an end group. u_frame_ctrl/advance
# stands for the decision logic beside it.
set decision {^u_frame_ctrl/advance\$}
set chains {}
foreach unit {level0 level1 coarse band_tx band_rx collapse} {
    dict set chains "advance to $unit" [list $decision u_advance_$unit $stage_count(ADVANCE_STAGES) \
        "^u_$unit/(u_ram_\[0-9\]/)?advance\\\$"]
}
dict set chains "take request" [list {^u_coarse/take_request} u_take_request $stage_count(TAKE_STAGES) \
    {^u_band_rx/return_valid}]
dict set chains "take return" [list {^u_band_rx/return_(valid|sample)} u_take_return $stage_count(TAKE_STAGES) \
    {^u_coarse/g_store\\?\[[2-4]\\?\]\.g_upper\.g_take\.take_(entry|write)}]
dict set chains "take notice" [list {^u_coarse/take_(notice|issue)} u_take_notice $stage_count(TAKE_STAGES) \
    $decision]

# HOPS
puts [format "%-22s %4s %10s" chain hop um]
dict for {chain plan} $chains {
    lassign $plan start relay count finish
    set groups [list [group $start] {*}[relay_stages $relay $count] [group $finish]]
    set names [list $start {*}[lrepeat $count $relay] $finish]
    set previous {}
    for {set hop 0} {$hop < [llength $groups]} {incr hop} {
        set registers [lindex $groups $hop]
        if {[llength $registers] == 0} {
            puts "FAIL  $chain: no register in group $hop ([lindex $names $hop])"
            incr failures
            break
        }
        if {$hop > 0} {
            set distance [farthest $previous $registers]
            puts [format "%-22s %4d %10.1f" $chain $hop $distance]
            if {$distance > $reach_um} {
                puts "FAIL  $chain: hop $hop spans [format %.0f $distance] um, more than $reach_um um"
                incr failures
            }
        }
        set previous $registers
    }
}

if {$failures != 0} {
    puts "FAIL  advance reach: $failures failures"
    exit 1
}
puts "PASS  advance reach: every hop within $reach_um um"
