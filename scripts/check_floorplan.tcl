set project [file dirname [file dirname [file normalize [info script]]]]
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc verdict {ok message} {
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

# FLOW SETTINGS
# Plain assignments of config.mk, and the top routing layer of the limits.
set settings [dict create]
set config [open $project/flow/config.mk]
foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
set limits [open $project/signoff/mce.limits.toml]
regexp {\ntop_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
verdict [expr {abs($ratio - 4.5) <= 0.045}] [format "outline %.2f x %.2f um, %.3f:1 with long edges north and south (4.5:1 within 1%%)" $die_width $die_height $ratio]

# UTILIZATION
# Standard cells (taps, diodes, tree and repair buffers included) and
# macros, over the core. Filler cells (CORE SPACER), which a routed database
# carries, are not counted.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_limit 47.0
verdict [expr {$utilization <= $utilization_limit}] [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), at most %.1f%%" \
    $utilization $cell_area $macro_area $core_area $utilization_limit]

# MACROS
# Two rows of five by instance name, west to east: the north row mirrored
# about x so that port 1 faces the strip, the south row unrotated.
set north_names {u_level0/u_ram_0/u_sram u_level0/u_ram_1/u_sram u_level0/u_ram_2/u_sram u_level0/u_ram_3/u_sram u_coarse/u_ram_0/u_sram}
set south_names {u_level1/u_ram_0/u_sram u_level1/u_ram_1/u_sram u_level1/u_ram_2/u_sram u_coarse/u_ram_1/u_sram u_coarse/u_ram_2/u_sram}
verdict [expr {[llength $macros] == 10}] "[llength $macros] macros, 10 planned"

set edge_gap 40.0
set channel 60.0
set tolerance 0.5
set west_region [um [$die xMax]]
foreach row {north south} orientation {MX R0} {
    set previous ""
    foreach name [set ${row}_names] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            verdict 0 "macro $name exists"
            continue
        }
        set box [$inst getBBox]
        set west_region [expr {min($west_region, [um [$box xMin]])}]
        verdict [expr {[$inst getOrient] eq $orientation}] "$name in the $row row is [$inst getOrient], $orientation planned"
        verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name is fixed ([$inst getPlacementStatus])"
        if {$row eq "north"} {
            set gap [um [expr {[$die yMax] - [$box yMax]}]]
            verdict [expr {[um [$box yMin]] > [um [$die yMax]] / 2.0}] "$name lies in the north half"
        } else {
            set gap [um [expr {[$box yMin] - [$die yMin]}]]
            verdict [expr {[um [$box yMax]] < [um [$die yMax]] / 2.0}] "$name lies in the south half"
        }
        verdict [expr {abs($gap - $edge_gap) <= 2.0}] [format "%s lies %.2f um from the %s die edge (%.0f um within 2 um)" $name $gap $row $edge_gap]
        if {$previous ne ""} {
            set space [um [expr {[$box xMin] - [$previous xMax]}]]
            verdict [expr {$space >= $channel - $tolerance}] [format "channel west of %s is %.2f um (at least %.0f um)" $name $space $channel]
        }
        set previous $box
    }
    set east_gap [um [expr {[$die xMax] - [$previous xMax]}]]
    verdict [expr {$east_gap >= $edge_gap - 2.0}] [format "the %s row ends %.2f um from the east die edge" $row $east_gap]
}

# KEEP-OUTS
# No standard cell inside a macro or its 5 um tap halo, and a soft
# blockage over both mouths of each of the four channels.
set halo [expr {round(5.0 * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep_out [$macro getBBox]
        if {[$box xMin] < [$keep_out xMax] + $halo && [$box xMax] > [$keep_out xMin] - $halo \
            && [$box yMin] < [$keep_out yMax] + $halo && [$box yMax] > [$keep_out yMin] - $halo} {
            lappend intruders [$inst getName]
        }
    }
}
verdict [expr {[llength $intruders] == 0}] "[llength $intruders] standard cells inside a macro keep-out [lrange $intruders 0 4]"

set mouths 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr mouths
    }
}
verdict [expr {$mouths >= 8}] "$mouths soft blockages at channel mouths, 8 planned"

# READ CAPTURE
# Every used dout1 pin drives one flop and nothing else, within 40 um of
# the pin (centre of the flop to centre of the pin), and that flop is fixed.
set capture_limit 40.0
set captures 0
set far {}
set loose {}
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {![string match {dout1*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set loads [lmap other [[$iterm getNet] getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
        if {![llength $loads]} {
            continue
        }
        if {[llength $loads] > 1} {
            lappend far "[$macro getName]/[[$iterm getMTerm] getName] drives [llength $loads] pins"
            continue
        }
        set flop [[lindex $loads 0] getInst]
        if {[$flop findITerm CLK] eq "NULL"} {
            lappend far "[$macro getName]/[[$iterm getMTerm] getName] drives [$flop getName], not a flop"
            continue
        }
        set pin [$iterm getBBox]
        set box [$flop getBBox]
        set distance [um [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2) \
            + abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)}]]
        incr captures
        if {$distance > $capture_limit} {
            lappend far [format "%s %.0f um" [$flop getName] $distance]
        }
        if {[$flop getPlacementStatus] ne "FIRM"} {
            lappend loose [$flop getName]
        }
    }
}
verdict [expr {$captures > 0 && ![llength $far]}] \
    "$captures read-capture flops, [llength $far] dout1 pins that drive more than one pin, a cell other than a flop, or a flop farther than [format %.0f $capture_limit] um [lrange $far 0 3]"
verdict [expr {$captures > 0 && ![llength $loose]}] "[llength $loose] read-capture flops not fixed [lrange $loose 0 3]"

# PINS
# Each port on its planned edge, stream ports over the west region, and
# every pin where the committed pin order puts it.
set sides [dict create]
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        verdict 0 "pin $name is placed"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } else {
        set side east
    }
    if {[string match s_pix_* $name]} {
        set planned north
    } elseif {[regexp {^(m_pix|m_band|s_band)_} $name]} {
        set planned south
    } else {
        set planned west
    }
    dict lappend sides $planned [list $name $side $x $y]
    if {$side ne $planned} {
        verdict 0 "pin $name is on the $side edge, $planned planned"
    } elseif {$planned ne "west" && $x >= $west_region} {
        verdict 0 [format "pin %s at x = %.2f um lies east of the west region (%.2f um)" $name $x $west_region]
    }
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
        verdict 0 "pin $name is on $layer, above $top_layer"
    }
}
foreach planned {north south west} {
    verdict 1 "[llength [dict get $sides $planned]] pins planned for the $planned edge checked"
}

set order_file $project/[string map {$(FLOW_SCRIPTS) flow} [dict get $settings PIN_ORDER_FILE]]
set moved {}
set listed 0
if {[file exists $order_file]} {
    set order [open $order_file]
    foreach line [split [string trim [read $order]] "\n"] {
        lassign $line side layer position name
        incr listed
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            lappend moved $name
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set actual [um [expr {$side eq "west" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]]
        if {abs($actual - $position) > 0.01} {
            lappend moved $name
        }
    }
    close $order
}
verdict [expr {$listed == $signal_pins && [llength $moved] == 0}] \
    "pins against the committed order $order_file: $listed listed, [llength $moved] moved [lrange $moved 0 4]"

# ROUTING LAYERS
# Signals stop at the limits' top layer, and met5 is left to the supply.
set max_layer [dict get $settings MAX_ROUTING_LAYER]
verdict [expr {$max_layer eq $top_layer}] "MAX_ROUTING_LAYER is $max_layer, the limits' top layer is $top_layer"
set high_wires 0
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set path_itr [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $wire_path]} {
        while {[$path_itr getNextShape $path_shape]} {
            if {[[$path_shape cget -layer] getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
}
verdict [expr {$high_wires == 0}] "$high_wires signal wire shapes above $top_layer"

# SCAN
# Every scan flop's enable on scan_en and its data in exactly one chain.
# Chains are traced from scan_in[i] to scan_out[i] through buffers.
proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            # Non-inverting buffers only: bufinv, which the resizer adds,
            # inverts and drives Y.
            if {[regexp {__(buf|bufbuf|clkbuf|dlygate[0-9a-z]*|dlymetal[0-9a-z]*)_[0-9]+$} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } else {
                lappend found [list iterm $iterm]
            }
        }
        foreach bterm [$current getBTerms] {
            lappend found [list bterm $bterm]
        }
    }
    return $found
}

set scan_flops {}
set clock_gates 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    } elseif {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        incr clock_gates
    }
}
set enabled 0
foreach load [loads_through_buffers [[$block findBTerm scan_en] getNet]] {
    lassign $load kind iterm
    if {$kind eq "iterm" && [[$iterm getMTerm] getName] eq "SCE"} {
        incr enabled
    }
}
verdict [expr {$enabled == [llength $scan_flops] + $clock_gates}] \
    "$enabled scan enables on scan_en, for [llength $scan_flops] scan flops and $clock_gates clock gates"

set plain_flops {}
foreach inst [$block getInsts] {
    if {[regexp {__e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend plain_flops [$inst getName]
    }
}
verdict [expr {[llength $plain_flops] == 0}] "[llength $plain_flops] flops without scan [lrange $plain_flops 0 4]"

set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set end ""
    while {1} {
        set loads [loads_through_buffers $net]
        set next ""
        foreach load $loads {
            lassign $load kind term
            if {$kind eq "bterm" && [$term getName] eq "scan_out\[$chain\]"} {
                set end $term
            } elseif {$kind eq "iterm" && [[$term getMTerm] getName] eq "SCD"} {
                set next [$term getInst]
            }
        }
        if {$next eq "" || [llength $members] > [llength $scan_flops]} {
            break
        }
        lappend members $next
        set net [[$next findITerm Q] getNet]
    }
    set chained [expr {$chained + [llength $members]}]
    lappend lengths [llength $members]
    if {[llength $members] == 0 || $end eq ""} {
        verdict 0 "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] ([llength $members] flops traced)"
        continue
    }
    set first [lindex $members 0]
    set last [lindex $members end]
    set first_x [um [lindex [$first getLocation] 0]]
    set last_x [um [lindex [$last getLocation] 0]]
    verdict [expr {$first_x < $west_region && $last_x < $west_region}] \
        [format "chain %d of %d flops starts at x = %.0f um and ends at x = %.0f um, in the west region" $chain [llength $members] $first_x $last_x]
    verdict [expr {![regexp {/meta\$} [$last getName]]}] "chain $chain ends on [$last getName], no synchronizer's first stage"
}
verdict [expr {$chained == [llength $scan_flops]}] "$chained of [llength $scan_flops] scan flops on the chains"
set clk_lengths [lrange $lengths 0 6]
set mean [expr {[tcl::mathop::+ {*}$clk_lengths] / 7.0}]
set spread [expr {$mean > 0 ? ([tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]) / $mean : 1.0}]
verdict [expr {$spread <= 0.10}] [format "clk chains of %s flops, spread %.1f%% of the mean (at most 10%%)" $clk_lengths [expr {100 * $spread}]]

# VERDICT
if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
