# RELAY STAGES ALONG THEIR PATH
# The advance and take relays are free-running register chains with no
# logic between stages, so global placement has no reason to spread them:
# in a placement of the first relay RTL each chain sat beside its unit and
# the first hop from the decision still spanned 2.6 to 3.7 mm. Once global
# placement has put the chain's source and its loads, stage i of S is moved
# to (i + 1) / (S + 1) of the way between them, and the design repair and
# legalization that follow buffer and settle the hops.
set relay_chains {u_advance_level0 u_advance_level1 u_advance_coarse u_take_request u_take_return u_take_notice}

proc relay_centre {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc relay_input {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set moved 0
foreach chain $relay_chains {
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {[string match "$chain/*" [$inst getName]] && [[$inst getMaster] isSequential]} {
            dict set flops $inst 1
        }
    }
    if {![dict size $flops]} {
        utl::error FLW 978 "relay $chain has no registers"
    }

    # STAGE OF EACH FLOP
    # A flop's stage is the number of relay flops ahead of it. Synthesis
    # leaves no cell between stages, so each D net's driver is the stage
    # before.
    set stages [dict create]
    dict for {inst unused} $flops {
        set stage 0
        set current $inst
        while {1} {
            set net [relay_input $current D]
            if {$net eq "NULL"} {
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![dict exists $flops [$driver getInst]]} {
                break
            }
            set current [$driver getInst]
            incr stage
        }
        dict lappend stages $stage $inst
    }
    set count [dict size $stages]

    # ENDS OF THE PATH
    set sources {}
    foreach inst [dict get $stages 0] {
        set net [relay_input $inst D]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver ne "NULL" && [[$driver getInst] isPlaced]} {
            lappend sources [$driver getInst]
        }
    }
    set sinks {}
    foreach inst [dict get $stages [expr {$count - 1}]] {
        set output [[$inst findITerm Q] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks [$iterm getInst]
            }
        }
    }
    if {![llength $sources] || ![llength $sinks]} {
        utl::error FLW 965 "relay $chain: no placed source or no loads"
    }
    lassign [relay_centre $sources] from_x from_y
    lassign [relay_centre $sinks] to_x to_y

    dict for {stage insts} $stages {
        set fraction [expr {($stage + 1.0) / ($count + 1)}]
        set x [expr {int($from_x + ($to_x - $from_x) * $fraction)}]
        set y [expr {int($from_y + ($to_y - $from_y) * $fraction)}]
        foreach inst $insts {
            $inst setLocation $x $y
            incr moved
        }
    }
    utl::info FLW 966 [format "%s: %d stages from (%.0f, %.0f) to (%.0f, %.0f) um" $chain $count \
        [expr {$from_x / $dbu}] [expr {$from_y / $dbu}] [expr {$to_x / $dbu}] [expr {$to_y / $dbu}]]
}
utl::info FLW 967 "$moved relay registers moved along their paths"
