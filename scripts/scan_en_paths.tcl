# Paths from scan_en in the shift mode, at one corner per session.
#
#   ODB=.../6_final.odb SPEF=.../ss_100C_1v60.spef CORNER=slow \
#       openroad -no_init -exit scripts/scan_en_paths.tcl
#
# Reads the final database with the shift mode's SDC and the given SPEF
# (sign-off's extraction of that corner), and prints the worst setup and
# hold slack of the paths that start at scan_en, with their endpoint
# counts. It fails when scan_en starts no timed path (a constant port, as
# under case analysis), when a figure can't be read, or on negative slack.
set project [file dirname [file dirname [file normalize [info script]]]]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project/constraints/shift.sdc"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$project/build/mce/views"}]
set failures 0

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

# SPEF=placement estimates the wires from the placement instead, for a
# trial on a database with a clock tree (4_cts.odb).
if {![info exists ::env(SPEF)] || ($::env(SPEF) ne "placement" && ![file exists $::env(SPEF)])} {
    puts "FAIL  no SPEF of the corner (SPEF)"
    exit 1
}
source $project/scripts/corner_session.tcl
load_corner $corner $views $::env(ODB) $sdc
if {$::env(SPEF) eq "placement"} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/sky130hd
    source $project/flow/setRC.tcl
    estimate_parasitics -placement
} else {
    # The database keeps flat names with plain slashes, so the SPEF is read
    # with its own divider, as the hand-off scripts do.
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
    if {$divider eq ""} {
        puts "FAIL  $::env(SPEF) has no DIVIDER line"
        exit 1
    }
    sta::set_path_divider $divider
    read_spef $::env(SPEF)
    sta::set_path_divider /
}

foreach {side name} {max setup min hold} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set count [llength $paths]
    if {$count == 0} {
        fail "$name: scan_en starts no timed path in [file tail $sdc]"
        continue
    }
    set worst ""
    set worst_path ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            fail "$name: unreadable slack '$slack'"
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_path $path
        }
    }
    if {$worst eq ""} continue
    set endpoint [get_full_name [get_property $worst_path endpoint]]
    puts [format "scan_en %s at %s: %d endpoints, worst slack %.3f ns at %s" \
        $name $corner $count $worst $endpoint]
    if {$worst < 0} {
        fail "$name: negative slack from scan_en"
    }
    report_checks -from [get_ports scan_en] -path_delay $side -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3
}

if {$failures} {
    puts "scan-en: FAIL, $failures failures"
    exit 1
}
puts "scan-en: PASS"
