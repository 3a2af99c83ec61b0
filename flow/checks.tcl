set block [ord::get_db_block]

# SUPPLIES
global_connect

set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} {
    utl::error FLW 921 "[llength $open_supplies] supply pins on no net, first [lindex $open_supplies 0]"
}

foreach net {VPWR VGND} {
    check_power_grid -net $net
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        utl::error FLW 922 "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        utl::error FLW 923 "macro $name is in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 924 "macro $name reaches outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 925 "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# PLACEMENT
# Only once the cells are placed, at the end of the placement stage.
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![$inst isFixed]} {
        set placed 1
        break
    }
}
# check_placement stops the flow itself (DPL-0033) on an illegal cell.
if {$placed} {
    check_placement -verbose
}

# CONSTRAINTS
# The committed SDC is read again here, so that a name matching nothing stops
# the flow instead of passing as a warning in the log.
utl::redirectStringBegin
read_sdc $::env(CONSTRAINTS_SDC)
set messages [utl::redirectStringEnd]
set unmatched [lsearch -all -inline -regexp [split $messages "\n"] {not found|no valid objects}]
if {[llength $unmatched]} {
    utl::error FLW 926 "constraints that match nothing:\n[join $unmatched "\n"]"
}

utl::redirectStringBegin
check_setup -verbose -no_clock -multiple_clock -unconstrained_endpoints -no_output_delay -loops -generated_clocks
set findings [string trim [utl::redirectStringEnd]]
if {$findings ne ""} {
    utl::error FLW 927 "timing setup is incomplete:\n$findings"
}
utl::info FLW 928 "supplies, [llength $macros] macros and constraints checked"
