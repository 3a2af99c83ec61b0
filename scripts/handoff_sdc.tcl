source [file dirname [info script]]/handoff_common.tcl

set corner [handoff_env CORNER]
set project_sdc [handoff_env SDC]
set odb [handoff_env ODB]
set out [handoff_env OUT]
read_corner_libraries $corner
read_routed_database $odb
read_parasitics [handoff_env SPEF]

# PROJECT CONSTRAINTS
# The functional mode as sign-off reads it, after the tree and with both
# test inputs held low.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [handoff_file $project_sdc]
if {[info commands mean_clock_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
}

# MEAN CLOCK ARRIVAL
set means {}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set mean [mean_clock_arrival $name]
    if {$mean <= 0.0} {
        handoff_fail "$name has no propagated arrival at its registers"
    }
    dict set means $name $mean
    puts [format "handoff: %s mean arrival %.3f ns at %s" $name $mean $corner]
}
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock pin
    puts [format "handoff: %s reference register %s, early %.3f ns, late %.3f ns" $clock $pin \
        [get_property [get_pins $pin] arrival_min_rise] [get_property [get_pins $pin] arrival_max_rise]]
}

# CONSTRAINTS AS READ
file mkdir $out/work
set written $out/work/project_$corner.sdc
write_sdc -digits 4 $written
set stream [open $written]
set commands [split [regsub -all {\\\n\s*} [read $stream] { }] \n]
close $stream

# PORTS
set block [ord::get_db_block]
set inputs {}
set outputs {}
set bus_width {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch [$bterm getIoType] {
        INPUT {lappend inputs $name}
        OUTPUT {lappend outputs $name}
        default {handoff_fail "port $name is neither input nor output"}
    }
    if {[regexp {^(.*)\[[0-9]+\]$} $name -> base]} {
        dict incr bus_width $base
    }
}
set clock_ports [lmap clock [get_clocks *] {get_full_name [lindex [get_property $clock sources] 0]}]

# Whole buses are written as base[*].
proc port_list {names} {
    set counts {}
    foreach name $names {
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> base]} {
            dict incr counts $base
        }
    }
    set patterns {}
    foreach name [lsort -dictionary $names] {
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> base] && [dict get $counts $base] == [dict get $::bus_width $base]} {
            set name "$base\[*\]"
        }
        if {$name ni $patterns} {
            lappend patterns $name
        }
    }
    return "\[get_ports {[join $patterns { }]}\]"
}

# INTERFACES
# A port belongs to the first interface whose pattern matches its name.
set interfaces {
    pixel {^[sm]_pix_}
    band {^[sm]_band_}
    apb {^p(addr|sel|enable|write|wdata|strb|prot|ready|rdata|slverr)}
    test {^(scan_en|test_mode)$}
    scan {^scan_(in|out)\[}
    reset {^(rst_n|presetn)$}
}
proc interface_of {port} {
    foreach {interface pattern} $::interfaces {
        if {[regexp $pattern $port]} {
            return $interface
        }
    }
    handoff_fail "port $port belongs to no interface"
}

# SORTING
set sections {clocks {} drivers {} derates {} slew {} crossings {}}
foreach interface [dict keys $interfaces] {
    dict set sections $interface {}
}
set budgets {}
set driven {}
set loaded {}
set crossing_reason {
    "# Every path between clk and pclk belongs to the APB bridge, whose request"
    "# and acknowledge pass two-flop synchronizers while address and data are"
    "# held stable beside them. One clk period bounds each path."
}
set reset_reason {
    "# Both resets assert asynchronously and release through synchronizers, so"
    "# their paths are bounded rather than timed to a clock edge."
}
foreach command $commands {
    set command [string trim $command]
    if {$command eq "" || [string index $command 0] eq "#"} {
        continue
    }
    set word [lindex [split $command] 0]
    switch -- $word {
        current_design {}
        create_clock -
        set_clock_uncertainty -
        set_propagated_clock {
            dict lappend sections clocks $command
        }
        set_case_analysis {
            if {![regexp {\[get_ports \{(\S+)\}\]$} $command -> port] || [interface_of $port] ne "test"} {
                handoff_fail "case analysis on something other than a test input: $command"
            }
            set reason [dict get {
                scan_en "# scan_en low in functional operation"
                test_mode "# test_mode low, so the resets pass their synchronizers"
            } $port]
            dict lappend sections test $reason $command
        }
        set_timing_derate {
            dict lappend sections derates [regsub {\[get_lib_cells \{[^/\}]+/} $command "\[get_lib_cells \{*/"]
        }
        set_max_transition {
            dict lappend sections slew $command
        }
        set_load {
            if {![regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $command -> load port]} {
                handoff_fail "unexpected load: $command"
            }
            dict set loaded $port $load
        }
        set_driving_cell {
            if {![regexp {^set_driving_cell (.*?) -input_transition_rise 0\.0+ -input_transition_fall 0\.0+ \[get_ports \{(\S+)\}\]$} \
                    $command -> cell port]} {
                handoff_fail "unexpected driving cell: $command"
            }
            dict set driven $port $cell
        }
        set_max_delay -
        set_false_path {
            set sources [regexp -all -inline {get_(?:ports|clocks) \{([^\}]+)\}} $command]
            if {[regexp {^set_\S+ (-hold )?(-ignore_clock_latency )?-from \[get_clocks \{\S+\}\] -to \[get_clocks \{\S+\}\]( \S+)?$} $command]} {
                if {[regexp {^set_false_path -hold} $command]} {
                    dict lappend sections crossings "# no hold relation across the bridge" $command
                } else {
                    dict lappend sections crossings {*}$crossing_reason $command
                    set crossing_reason {"# the same bound in the other direction"}
                }
            } elseif {[regexp {^set_\S+ (-hold )?(-ignore_clock_latency )?-from \[(list )?\[get_ports} $command]
                    && [llength [lmap {- port} $sources {expr {[interface_of $port] eq "reset" ? [continue] : $port}}]] == 0} {
                if {[regexp {^set_false_path -hold} $command]} {
                    dict lappend sections reset "# no hold relation for an asynchronous assertion" $command
                } else {
                    dict lappend sections reset {*}$reset_reason $command
                }
            } else {
                handoff_fail "an exception that has no written reason here: $command"
            }
        }
        set_input_delay -
        set_output_delay {
            if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{(\S+)\}\]$} \
                    $command -> direction value clock options port]} {
                handoff_fail "unexpected port delay: $command"
            }
            set side both
            set reference 0
            foreach option [regexp -all -inline {\-\S+} $options] {
                switch -- $option {
                    -max {set side max}
                    -min {set side min}
                    -add_delay {}
                    -reference_pin {set reference 1}
                    default {handoff_fail "unexpected option $option in: $command"}
                }
            }
            dict set budgets [interface_of $port] $clock $direction $side $port [list $value $reference]
        }
        default {
            handoff_fail "no place in the hand-off SDC for: $command"
        }
    }
}

# DRIVERS AND LOADS
set cells [lsort -unique [dict values $driven]]
if {[lsort [dict keys $driven]] ne [lsort $inputs] || [llength $cells] != 1} {
    handoff_fail "the inputs do not share one driving cell"
}
dict lappend sections drivers "set_driving_cell [lindex $cells 0] \[all_inputs\]"
set loads [lsort -unique [dict values $loaded]]
if {[lsort [dict keys $loaded]] ne [lsort $outputs] || [llength $loads] != 1} {
    handoff_fail "the outputs do not share one load"
}
dict lappend sections drivers "set_load [lindex $loads 0] \[all_outputs\]"

# PORT BUDGETS
# Each budget counted from the mean arrival becomes a plain delay from the
# clock port: the mean is added to an input delay and taken from an output
# delay.
set budgeted {}
dict for {interface clocks} $budgets {
    dict for {clock directions} $clocks {
        set mean [dict get $means $clock]
        set summary {}
        set holds {}
        set lines {}
        dict for {direction sides} $directions {
            foreach side [lsort [dict keys $sides]] {
                set ports [dict get $sides $side]
                set values [lsort -unique [dict values $ports]]
                if {[llength $values] != 1} {
                    handoff_fail "$interface $direction ports on $clock do not share one $side budget"
                }
                lassign [lindex $values 0] budget reference
                set number $budget
                if {$reference} {
                    set number [expr {$direction eq "input" ? $budget + $mean : $budget - $mean}]
                    if {$side eq "min"} {
                        lappend holds [format "%.1f" $budget]
                    } else {
                        lappend summary [format "%.1f ns %s" $budget [expr {$direction eq "input" ? "in" : "out"}]]
                    }
                }
                set option [expr {$side eq "both" ? "" : " -$side"}]
                lappend lines [format "set_%s_delay -clock %s%s %.3f %s" $direction $clock $option $number [port_list [dict keys $ports]]]
                foreach port [dict keys $ports] {
                    dict lappend budgeted $port {*}[expr {$side eq "both" ? {max min} : $side}]
                }
            }
        }
        if {[llength $summary]} {
            set holds [lsort -unique $holds]
            if {[llength $holds] != 1} {
                handoff_fail "$interface ports on $clock do not share one hold budget"
            }
            set lines [linsert $lines 0 [format "# %s and %s ns hold after the mean %s arrival (%.3f ns)" \
                [join $summary ", "] [lindex $holds 0] $clock $mean]]
        }
        dict set sections $interface [concat $lines [dict get $sections $interface]]
    }
}
foreach port [concat $inputs $outputs] {
    if {$port in $clock_ports} {
        continue
    }
    foreach side {max min} {
        if {![dict exists $budgeted $port] || $side ni [dict get $budgeted $port]} {
            handoff_fail "port $port has no $side budget in $project_sdc"
        }
    }
}

# WRITING
set titles {
    clocks CLOCKS drivers "DRIVERS AND LOADS" derates DERATES slew "SLEW LIMIT"
    pixel "PIXEL STREAMS" band "BAND STREAMS" apb "APB" test "TEST INPUTS"
    scan "SCAN CHAINS" reset "RESETS" crossings "CLOCK CROSSINGS"
}
set notes {
    derates {"# The SRAM has a typical view only, which is used at every corner."}
    scan {"# The chains carry no data in functional operation. Their ends are timed"
          "# so that no endpoint is left unconstrained."}
    reset {"# The zero input delay only gives the reset paths a start, because presetn"
           "# also reaches a synchronizer's data input."}
}
proc write_constraints {path drivers} {
    set stream [open $path.tmp w]
    puts $stream "# mce at $::corner, from $::project_sdc on $::odb"
    dict for {section title} $::titles {
        set lines [dict get $::sections $section]
        if {!$drivers} {
            set lines [lsearch -all -inline -not $lines set_driving_cell*]
        }
        if {![llength $lines]} {
            continue
        }
        puts $stream "\n# $title"
        if {[dict exists $::notes $section]} {
            puts $stream [join [dict get $::notes $section] \n]
        }
        puts $stream [join $lines \n]
    }
    close $stream
    file rename -force $path.tmp $path
}

# The timing views are written without the driving cell, because
# write_timing_model would count the clock port's driver into every arc.
write_constraints $out/work/views_$corner.sdc 0
write_constraints $out/mce_$corner.sdc 1
