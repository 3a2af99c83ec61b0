# READ-CAPTURE FLOPS BESIDE DOUT1
# dout1 settles after the falling edge, so its capture flop has half a
# period. In run F the placer drew the coarse memories' capture flops up to
# 1.7 mm away, and four dout1 pins drove up to 60.83 fF against the macro's
# 27.56 fF limit. Each capture flop is placed here in the first free row
# outside the pin edge, under its pin, and fixed before global placement,
# so that the rest of its unit is drawn towards its own macros. Its net is
# marked dont_touch, since the repairs of run F had put a buffer between
# pin and flop on 175 of the 288 read bits.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clearance [expr {6 * $dbu}] ;# past the tap halo of 5 um

# A read bit that the unit never uses drives nothing once synthesis has
# removed its flop.
proc capture_flop {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set loads [lmap other [$net getITerms] {
        expr {[$other isInputSignal] ? $other : [continue]}
    }]
    if {![llength $loads]} {
        return ""
    }
    if {[llength $loads] > 1 || [[[lindex $loads 0] getInst] findITerm CLK] eq "NULL"} {
        utl::error FLW 961 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] must drive one flop and nothing else"
    }
    return [[lindex $loads 0] getInst]
}

# FREE SITES
# Macros and taps are the only placed cells at this point.
set ::taken [dict create]
proc take {row_y x_min x_max} {
    dict lappend ::taken $row_y [list $x_min $x_max]
}
proc is_free {row_y x_min x_max} {
    if {![dict exists $::taken $row_y]} {
        return 1
    }
    foreach span [dict get $::taken $row_y] {
        lassign $span low high
        if {$x_min < $high && $x_max > $low} {
            return 0
        }
    }
    return 1
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        take [$box yMin] [$box xMin] [$box xMax]
    }
}

# Rows are searched outward from the pin edge; within a row the flop slides
# east and west from under its pin until it fits.
# The repairs may size a fixed flop up in place, so each keeps room for
# the widest drive of its cell (sdfxtp_4 is 11.04 um against 9.66 um).
# Without it, 18 flops sized up after placement overlapped taps (DPL-0033).
proc place_beside {flop pin_x edge_y direction} {
    set width [[$flop getMaster] getWidth]
    regsub {_[0-9]+$} [[$flop getMaster] getName] {_4} widest_name
    set widest [[ord::get_db] findMaster $widest_name]
    if {$widest ne "NULL"} {
        set width [expr {max($width, [$widest getWidth])}]
    }
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$direction > 0 && [$box yMin] >= $edge_y + $::clearance} {
            lappend rows [list [expr {[$box yMin] - $edge_y}] $row]
        } elseif {$direction < 0 && [$box yMax] <= $edge_y - $::clearance} {
            lappend rows [list [expr {$edge_y - [$box yMax]}] $row]
        }
    }
    foreach entry [lsort -integer -index 0 $rows] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        if {$pin_x < [$box xMin] || $pin_x > [$box xMax]} {
            continue
        }
        set start [expr {[$box xMin] + (($pin_x - $width / 2 - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step < 40} {incr step} {
            foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$x < [$box xMin] || $x + $width > [$box xMax]} {
                    continue
                }
                if {[is_free [$box yMin] $x [expr {$x + $width}]]} {
                    $flop setOrient [$row getOrient]
                    $flop setLocation $x [$box yMin]
                    $flop setPlacementStatus FIRM
                    take [$box yMin] $x [expr {$x + $width}]
                    return [expr {abs($x + $width / 2 - $pin_x) + abs([$box yMin] - $edge_y)}]
                }
            }
        }
    }
    utl::error FLW 962 "no free site for [$flop getName] near x = [expr {$pin_x / double([[ord::get_db_block] getDbUnitsPerMicron])}] um"
}

set placed 0
set farthest 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set macro_box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match {dout1*} [[$iterm getMTerm] getName]]} {
            continue
        }
        set flop [capture_flop $iterm]
        if {$flop eq ""} {
            continue
        }
        [$iterm getNet] setDoNotTouch 1
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {[$pin yMax] >= [$macro_box yMax]} {
            set distance [place_beside $flop $pin_x [$macro_box yMax] 1]
        } else {
            set distance [place_beside $flop $pin_x [$macro_box yMin] -1]
        }
        set farthest [expr {max($farthest, $distance)}]
        incr placed
    }
}
utl::info FLW 963 [format "%d read-capture flops fixed beside their dout1 pins, the farthest %.1f um away" \
    $placed [expr {$farthest / double($dbu)}]]
