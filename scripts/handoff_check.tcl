source [file dirname [info script]]/handoff_common.tcl

set corner [handoff_env CORNER]
set out [handoff_env OUT]

# NETLIST WITH ITS PARASITICS
# This runs in OpenSTA alone, as a top would read the views. OpenROAD's
# reader escapes the slashes of flat names taken from Verilog, which the
# SPEF writes plain.
read_corner_libraries $corner
read_verilog [handoff_file $out/mce.v]
link_design mce
read_parasitics $out/mce_$corner.spef

# STANDALONE SDC
read_sdc [handoff_file $out/mce_$corner.sdc]
sta::redirect_string_begin
check_setup -verbose
set problems [string trim [sta::redirect_string_end]]
if {$problems ne ""} {
    puts $problems
    handoff_fail "check_setup finds problems with mce_$corner.sdc"
}
puts [format "handoff: %s on mce.v, setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# PORT PATHS
# The budgets count from the mean arrival here, so these slacks show what
# the block itself leaves on the hand-off budgets.
foreach {label side direction} {
    "inputs, setup" max from
    "inputs, hold" min from
    "outputs, setup" max to
    "outputs, hold" min to
} {
    set ports [expr {$direction eq "from" ? [all_inputs] : [all_outputs]}]
    set paths [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1]
    set worst {}
    foreach path $paths {
        lappend worst [sta::time_sta_ui [$path slack]]
    }
    if {![llength $worst]} {
        handoff_fail "no timed path for the $label"
    }
    puts [format "handoff: %s %s worst slack %.3f ns" $corner $label [tcl::mathfunc::min {*}$worst]]
}

# TIMING VIEW
read_liberty [handoff_file $out/mce_$corner.lib]
set cell [get_lib_cells -quiet mce_$corner/mce]
if {$cell eq ""} {
    handoff_fail "mce_$corner.lib holds no cell mce"
}
# A bus is listed by its name and by each of its bits, and only the bits count.
set view_ports [lmap port [get_lib_pins -of_objects $cell] {get_name $port}]
set view_ports [lsort [lmap port $view_ports {
    expr {[lsearch -glob $view_ports "$port\\\[*"] >= 0 ? [continue] : $port}
}]]
set design_ports [lsort [lmap port [get_ports *] {get_name $port}]]
if {$view_ports ne $design_ports} {
    handoff_fail "mce_$corner.lib has [llength $view_ports] ports against [llength $design_ports] in mce.v"
}
puts "handoff: mce_$corner.lib reads back with the netlist's [llength $design_ports] ports"
