# LAYER PARASITICS
# The flow estimates wires before routing from the platform's layer values
# (its setRC.tcl), which read low for this block, so its repairs sized
# drivers against loads that routing then exceeded. Each value is scaled
# here, per corner, to the extraction that sign-off times:
# - On the routed database of the freeze run, the extracted wire
#   capacitance of 555 sampled nets was 1.19 times their placement estimate
#   from the platform's values (runs/post-route-sizing.rst).
# - Sign-off extracts the slow corner with the kit's maximum rules and the
#   fast corner with its minimum rules. On a routed test block these gave
#   1.083 and 0.876 times the capacitance, and 1.132 and 0.919 times the
#   resistance, of the platform's extraction rules
#   (runs/layer-parasitics.rst).
# So capacitance is scaled by 1.19 x 1.083 = 1.29 at the slow corner and by
# 1.19 x 0.876 = 1.04 at the fast one, and resistance by 1.13 and 0.92.
# Routed resistance against the estimate was not measured, so resistance
# takes the rules' ratio alone.
#
# The platform's file is read rather than copied, so its values stay its
# own. The flow sources this file in place of it (LAYER_PARASITICS_FILE),
# after the corners are defined.
set layer_rc_scale {
    slow {capacitance 1.29 resistance 1.13}
    fast {capacitance 1.04 resistance 0.92}
}

set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_lines [split [read $platform_rc] "\n"]
close $platform_rc

# A session may define one corner only (scripts/clock_report.tcl); the
# corners that it does not define are skipped.
set scaled_corners {}
set scaled_layers 0
set scaled_vias 0
foreach corner [dict keys $layer_rc_scale] {
    if {[sta::find_scene $corner] eq "NULL"} {
        continue
    }
    lappend scaled_corners $corner
    set cap_scale [dict get $layer_rc_scale $corner capacitance]
    set res_scale [dict get $layer_rc_scale $corner resistance]
    foreach line $platform_lines {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)\s*$} \
                $line -> layer cap res]} {
            set_layer_rc -corner $corner -layer $layer \
                -capacitance [expr {$cap * $cap_scale}] -resistance [expr {$res * $res_scale}]
            incr scaled_layers
        } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> via res]} {
            set_layer_rc -corner $corner -via $via -resistance [expr {$res * $res_scale}]
            incr scaled_vias
        } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-layer\s+(\S+)\s*$} $line -> kind layer]} {
            # The estimate of an unrouted wire takes the layer's values of
            # this corner, as set above.
            set_wire_rc -corner $corner $kind -layer $layer
        } elseif {[regexp {^\s*(#.*)?$} $line]} {
            continue
        } else {
            utl::error FLW 980 "flow/setRC.tcl cannot read the platform's line '$line'"
        }
    }
}
if {![llength $scaled_corners]} {
    utl::error FLW 985 "flow/setRC.tcl: the session defines neither the slow nor the fast corner"
}
# Six layers and five vias at each corner.
set corner_count [llength $scaled_corners]
if {$scaled_layers != 6 * $corner_count || $scaled_vias != 5 * $corner_count} {
    utl::error FLW 981 "flow/setRC.tcl scaled $scaled_layers layer and $scaled_vias via values at $corner_count corners, expected 6 and 5 at each"
}
set scale_text {}
foreach corner $scaled_corners {
    set scale [dict get $layer_rc_scale $corner]
    lappend scale_text "$corner C x[dict get $scale capacitance] R x[dict get $scale resistance]"
}
utl::info FLW 982 "layer RC scaled: [join $scale_text {, }]"
