proc handoff_fail {message} {
    puts stderr "handoff: $message"
    exit 1
}

proc handoff_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        handoff_fail "$name is not set"
    }
    return $::env($name)
}

proc handoff_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        handoff_fail "cannot read $path, or it is empty"
    }
    return $path
}

# The SRAM has a typical view only, which sign-off also uses at every corner.
proc read_corner_libraries {corner} {
    if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
        handoff_fail "unknown corner '$corner'"
    }
    read_liberty [handoff_file $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
    read_liberty [handoff_file $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
}

# The tree builder escapes the slashes in the names that it derives from a
# clock net inside a module (clknet_0_u_coarse\/g_clk), while the sign-off
# extraction writes those names plain. Every hand-off view takes the plain
# form, so that the netlist and the SPEF name the same nets.
proc read_routed_database {odb} {
    read_db [handoff_file $odb]
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block getName] ne "mce"} {
        handoff_fail "$odb holds no block named mce"
    }
    set renamed 0
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {[regsub -all {\\/} [$object getName] / plain]} {
            $object rename $plain
            incr renamed
        }
    }
    puts "handoff: $renamed escaped names made plain"
}

# A driver without parasitics is allowed only where nothing loads its net
# (an unread input, a tie cell's spare output, a dummy clock load or an
# unread SRAM output). Anything else means the SPEF belongs to another
# database.
#
# The database keeps flat names with plain slashes, so in OpenROAD the SPEF
# is read with its own divider. OpenSTA alone escapes the slashes of names
# from Verilog, as the SPEF reader does with the default divider.
proc read_parasitics {spef} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} [handoff_file $spef]] 1]
    if {$divider eq ""} {
        handoff_fail "$spef has no DIVIDER line"
    }
    if {[namespace exists ::ord]} {
        sta::set_path_divider $divider
        read_spef $spef
        sta::set_path_divider /
    } else {
        read_spef $spef
    }

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set unloaded 0
    set loaded {}
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
            handoff_fail "unannotated driver $name is not in the design"
        }
        if {[get_pins -quiet $name] ne ""} {
            set net [get_nets -quiet -of_objects $driver]
        } else {
            set net [get_nets -quiet $name]
        }
        set loads {}
        if {$net ni {"" NULL}} {
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {[llength $loads]} {
            lappend loaded $name
        } else {
            incr unloaded
        }
    }
    if {[llength $loaded]} {
        handoff_fail "[llength $loaded] loaded drivers have no parasitics in $spef (first [lindex $loaded 0])"
    }
    puts "handoff: [file tail $spef] annotates every loaded net ($unloaded drivers without loads)"
}
