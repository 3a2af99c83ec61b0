# Paths from scan_en in the shift mode, at one corner per session.
#
#   ODB=build/signoff/mce/layout/final.odb \
#   SPEF=build/signoff/mce/parasitics/ss_100C_1v60.spef CORNER=slow \
#       openroad -no_init -exit scripts/scan_en_paths.tcl
#
# Reads sign-off's copy of the final database with the shift mode's SDC and
# sign-off's extraction of that corner, and prints the worst setup and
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
if {$::env(SPEF) eq "placement"} {
    load_corner $corner $views $::env(ODB) $sdc
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/sky130hd
    source $project/flow/setRC.tcl
    estimate_parasitics -placement
} else {
    load_corner $corner $views $::env(ODB) $sdc $::env(SPEF)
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
