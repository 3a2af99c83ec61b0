# CONB PADDING
source $::env(FLOW_SCRIPTS)/legalize.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc is_clock_gate {inst} {
    return [string match *dlclkp* [[$inst getMaster] getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK NETS
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
set gated_nets {}
foreach iterm [$root_net getITerms] {
    if {[is_clock_gate [$iterm getInst]]} {
        lappend gated_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
}

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, so their arrival would
# differ from the flops that launch the address and capture dout1. The pins
# are taken off here and hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach net [concat [list $root_net] $gated_nets] {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
}

# PORT REGISTERS
# Their clock arrivals must lie within 300 ps of their mean. On shared
# register taps those at the west edge and in the frame controller arrived
# up to 0.64 ns after their mean at the slow corner (2ca7968), so the port
# registers on the ungated clock get taps of their own, north and south of
# the trunk, which the group balancing aligns with the rest.
# The functional mode holds the test inputs low, which closes the reset
# bypass muxes; without it the APB reset reached 2,647 registers.
source $::env(FLOW_SCRIPTS)/port_registers.tcl
set_case_analysis 0 [get_ports {scan_en test_mode}]
set port_registers [port_registers]
unset_case_analysis [get_ports {scan_en test_mode}]

# TRUNK
# The trunk runs east from the pin at the pin's height, through the strip
# between the macro rows, to the easternmost sink. Its stages are placed as
# clkbuf_16 and become clkinv_16 after the tree is built (see
# invert_clock_trunk).
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_x [expr {[$core xMin] + 5 * $dbu}]
set east_x $root_x
foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} {
        set east_x [expr {max($east_x, [lindex [centre [$iterm getInst]] 0])}]
    }
}
set stage_length [expr {600 * $dbu}] ;# one clkinv_16 stage, about 0.17 pF of met3
set trunk_stages [expr {max(1, int(ceil(double($east_x - $root_x) / $stage_length)))}]

# SINK GROUPS
# Every direct sink of clk joins the trunk stage nearest to it along x, as
# a register, a clock gate or a port register north or south of the trunk.
# Each group gets a tap of its own beside that stage. A gated group thus
# takes its clock from the trunk as early as a register group does, so no
# gate waits for the whole trunk and a tree spread over the region first.
set sinks [dict create]
set port_sinks 0
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    lassign [centre $inst] x y
    set stage [expr {min($trunk_stages, max(0, int(round(double($x - $root_x) / $stage_length))))}]
    if {[is_clock_gate $inst]} {
        set kind gates
    } elseif {[dict exists $port_registers $inst]} {
        set kind [expr {$y > $trunk_y ? "ports_north" : "ports_south"}]
        incr port_sinks
    } else {
        set kind registers
    }
    dict lappend sinks [list $stage $kind] $iterm
}
utl::info FLW 956 "$port_sinks port registers on the ungated clock, on taps of their own"

set ::trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set ::diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set ::buffer_count 0

# ANTENNA DIODES
# A stage of 900 um of met3 broke the side-area rule at the next buffer's
# input after detailed routing (ratio 1,320 against 400 on clock_trunk_0_net
# and clock_trunk_2_net, run F). The antenna rounds after routing then
# routed parts of the trunk again and opened two of its nets. Each stage's
# input gets a diode beside it here, which raises the limit to about 2,770,
# so the trunk is routed once, and no later antenna repair
# has a reason to touch it.
proc place_stage {name x y input_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $::trunk_master $name]
    set output_net [odb::dbNet_create $block "${name}_net"]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output_net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr ::buffer_count

    set diode [odb::dbInst_create $block $::diode_master ${name}_diode]
    [$diode findITerm DIODE] connect $input_net
    $diode setLocation [expr {int($x) - [$::diode_master getWidth]}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
    return $output_net
}

set ::trunk_stage_names {}
set trunk_nets {}
set stage_nets {}
set net $root_net
for {set stage 0} {$stage <= $trunk_stages} {incr stage} {
    set x [expr {$root_x + $stage_length * $stage}]
    set net [place_stage clock_trunk_$stage $x $trunk_y $net]
    lappend ::trunk_stage_names clock_trunk_$stage
    lappend trunk_nets $net
    lappend stage_nets $net
}

# TAPS
# The tree builder works below each tap, and it moves the driver of each net
# that it is given to the root of that net's tree. In run F that dragged
# the taps up to 1.8 mm off the branch's end, so the last branch stage drove
# 1.6 pF and took 1 ns. The taps are held FIRM beside their stage until the
# tree is built. Which taps become inverters along with the trunk is decided
# by the number of trunk stages ahead of them.
set tree_nets {}
set ::tap_stages [dict create]
foreach key [lsort -command {apply {{a b} {expr {[lindex $a 0] - [lindex $b 0]}}}} [dict keys $sinks]] {
    lassign $key stage kind
    set x [expr {$root_x + $stage_length * $stage}]
    set name clock_tap_${stage}_$kind
    set tap_net [place_stage $name $x $trunk_y [lindex $stage_nets $stage]]
    dict set ::tap_stages $name [expr {$stage + 1}]
    [$block findInst $name] setPlacementStatus FIRM
    foreach iterm [dict get $sinks $key] {
        $iterm disconnect
        $iterm connect $tap_net
    }

    # The few gates near one stage are driven by their tap directly. A tree
    # over them cost 1.4 to 1.8 ns in run F before any gated register saw
    # the clock, and the slew limit at the register clock pins does not
    # apply to a gate's clock input.
    if {$kind ne "gates"} {
        lappend tree_nets $tap_net
    }
}
utl::info FLW 952 [format "clock trunk: %d stages to x = %.0f um, %d register and port taps, %d buffers in all" \
    [expr {$trunk_stages + 1}] [expr {($root_x + $stage_length * $trunk_stages) / $dbu}] \
    [llength $tree_nets] $::buffer_count]

# ROUTING RULE
# The trunk's nets route at the default width and spacing, like every other
# clock net. A rule of double width and spacing on met3 and met4 was given
# to them up to run G5, and every failure on the routed trunk came with it:
# spacing markers between trunk nets and the supply straps at sign-off (run
# F), the global router's heap underflow (GRT-0183) after the antenna repair
# had taken the rule off trunk nets (GRT-0273; run E and trial e6), and the
# detailed router ripping up all nine trunk nets in the post-route stage and
# leaving five of them open (trial e7). At the default width a 600 um stage
# on met3 has about 50 ohm more resistance, a few picoseconds of delay by
# the Elmore estimate, which the tree balances.

# TREE BUILDER ARGUMENTS
# The tree builder builds only below the nets that it is given, so it
# leaves the trunk alone. Every gated net is listed, because an unlisted
# one gets no tree, and pclk is listed whole for its stock tree.
foreach net $gated_nets {
    if {[llength [$net getITerms]] > 1} {
        lappend tree_nets $net
    }
}

# Register taps and gated nets are the groups whose arrivals are matched
# after the tree is built.
set ::clock_groups {}
foreach net $tree_nets {
    if {![string match clock_tap_*_gates* [$net getName]]} {
        lappend ::clock_groups [$net getName]
    }
}

lappend tree_nets [[$block findBTerm pclk] getNet]
set ::clock_tree_roots [lmap net $tree_nets {$net getName}]
# CTS_ARGS replaces the flow's own arguments, so -repair_clock_nets, which
# the stock script passes, is repeated here. Without it the tree's upper
# nets went unbuffered: in run H4 a clkbuf_16 of u_level1/r_clk drove 14
# pins over 920 um, and its leaf inputs read 1.72 ns of slew at ss; sign-off
# found 83 clock pins over 150 ps at tt.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $::clock_tree_roots]]

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM clock pin joins the nearest leaf net below its own gated net.
# Where that leaf is far from the pin, the pin gets a buffer of its own
# beside it, fed from the net above the leaf, so that it still passes as
# many buffers as the flops do and its slew stays low.
proc is_clock_buffer {inst} {
    return [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]
}

proc tree_leaves {net} {
    set leaves {}
    set children {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [is_clock_gate $inst]} {
            continue
        }
        if {![is_clock_buffer $inst]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
            lappend children $output
        }
    }
    if {![llength $children]} {
        return [list $net]
    }
    foreach child $children {
        lappend leaves {*}[tree_leaves $child]
    }
    return $leaves
}

proc hang_sram_clocks {} {
    set block [ord::get_db_block]
    foreach pin $::sram_clock_pins {
        lassign $pin inst_name pin_name net_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set best inf
        foreach leaf [tree_leaves [$block findNet $net_name]] {
            foreach other [$leaf getITerms] {
                lassign [centre [$other getInst]] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $leaf
                }
            }
        }
        set dbu [$block getDbUnitsPerMicron]
        set leaf_driver [[$nearest getFirstOutput] getInst]
        if {$best < 200 * $dbu || ![is_clock_buffer $leaf_driver]} {
            $iterm connect $nearest
            utl::info FLW 953 [format "%s/%s on %s, %.0f um away" $inst_name $pin_name [$nearest getName] \
                [expr {$best / $dbu}]]
            continue
        }
        set parent [[$leaf_driver findITerm A] getNet]
        set name "[string map {/ _} $inst_name]_$pin_name"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] clock_$name]
        set output_net [odb::dbNet_create $block clock_${name}_net]
        $output_net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $output_net
        $iterm connect $output_net

        # beside the pin, outside the macro and its tap halo
        set macro [[$iterm getInst] getBBox]
        set clearance [expr {8 * $dbu}]
        if {$pin_y - [$macro yMin] < $clearance} {
            set pin_y [expr {[$macro yMin] - $clearance - 3 * $dbu}]
        } elseif {[$macro yMax] - $pin_y < $clearance} {
            set pin_y [expr {[$macro yMax] + $clearance}]
        } elseif {$pin_x - [$macro xMin] < $clearance} {
            set pin_x [expr {[$macro xMin] - $clearance - 10 * $dbu}]
        } else {
            set pin_x [expr {[$macro xMax] + $clearance}]
        }
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        utl::info FLW 953 [format "%s/%s through its own buffer on %s" $inst_name $pin_name [$parent getName]]
    }
}

# STRAY SINKS
# The tree builder hangs a few registers straight on a net of its tree
# that also feeds clock buffers, up to 1.2 mm from that net's driver. They
# arrive one buffer early and with a slow edge: u_cfg_reset/q had 579 ps
# of clock slew at tt in run F's sign-off, on a net whose other loads lay
# 1.2 mm east. Each such register moves to the nearest leaf net of the
# same group.
proc is_tree_buffer {inst} {
    return [expr {[is_clock_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"}]
}

proc tree_nets_below {net} {
    set nets [list $net]
    set index 0
    while {$index < [llength $nets]} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [is_tree_buffer $inst]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
        incr index
    }
    return $nets
}

proc move_stray_sinks {} {
    set block [ord::get_db_block]
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [sta::sta_to_db_pin $pin] 1
    }
    set moved 0
    foreach name $::clock_groups {
        set nets [tree_nets_below [$block findNet $name]]
        set leaves [tree_leaves [$block findNet $name]]
        if {[llength $nets] == [llength $leaves]} {
            continue
        }
        foreach net $nets {
            if {$net in $leaves} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![dict exists $clock_pins $iterm] || [is_clock_gate $inst]} {
                    continue
                }
                lassign [centre $inst] x y
                set nearest ""
                set best inf
                foreach leaf $leaves {
                    lassign [centre [[$leaf getFirstOutput] getInst]] leaf_x leaf_y
                    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
                    if {$distance < $best} {
                        set best $distance
                        set nearest $leaf
                    }
                }
                $iterm disconnect
                $iterm connect $nearest
                incr moved
            }
        }
    }
    utl::info FLW 958 "$moved registers moved from inner tree nets to leaf nets"
}

# GROUP ARRIVALS
# The gated branches pass a clock gate and a tree of their own, so they
# arrive later than the registers on the taps. Each early group is delayed
# at its root by a chain of clock buffers until its mean arrival at the slow
# corner matches a target one buffer later than the latest group, so that
# every group has a last buffer to trim.
proc group_sinks {net} {
    set sinks {}
    foreach leaf [tree_leaves $net] {
        foreach iterm [$leaf getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && ![is_clock_buffer $inst] && ![is_clock_gate $inst]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# The chains are legalized before every measurement. Measured stacked on
# their driver, chains of up to 20 buffers came out 0.9 ns slower once the
# repair's legalization had spread them over some 50 um (trial t6 of the
# clock-tree closure record), and the port registers ended 0.35 ns about
# their mean.
proc group_arrivals {} {
    detailed_placement
    estimate_parasitics -placement
    set arrival [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set arrival [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
    }
    set means [dict create]
    foreach name $::clock_groups {
        set total 0.0
        set count 0
        foreach iterm [group_sinks [[ord::get_db_block] findNet $name]] {
            if {[dict exists $arrival $iterm]} {
                set total [expr {$total + [dict get $arrival $iterm]}]
                incr count
            }
        }
        if {$count} {
            dict set means $name [expr {$total / $count}]
        }
    }
    return $means
}

proc pad_group {name} {
    set block [ord::get_db_block]
    set root [$block findNet $name]
    set driver [$root getFirstOutput]
    set index [incr ::pad_count]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] clock_pad_$index]
    set pad_net [odb::dbNet_create $block clock_pad_${index}_net]
    $pad_net setSigType CLOCK
    $driver disconnect
    $driver connect $pad_net
    [$pad findITerm A] connect $pad_net
    [$pad findITerm X] connect $root
    $pad setLocation {*}[centre [$driver getInst]]
    $pad setPlacementStatus PLACED
}

proc unpad_group {name} {
    set block [ord::get_db_block]
    set root [$block findNet $name]
    set pad [[$root getFirstOutput] getInst]
    set pad_net [[$pad findITerm A] getNet]
    set driver [$pad_net getFirstOutput]
    odb::dbInst_destroy $pad
    $driver disconnect
    odb::dbNet_destroy $pad_net
    $driver connect $root
}

proc balance_clock_groups {} {
    set first_step 0.2 ;# ns, one clkbuf_4 at the slow corner
    set pads 0
    set means [group_arrivals]
    set target [expr {[tcl::mathfunc::max {*}[dict values $means]] + $first_step}]
    set steps [dict map {name mean} $means {set first_step}]
    set ::pad_count 0

    # The first round aims short of the target, because a long chain adds
    # up the error of the estimated buffer delay. Later rounds use each
    # group's own measured delay per buffer.
    for {set round 1} {$round <= 4} {incr round} {
        set padded {}
        dict for {name mean} $means {
            set share [expr {($target - $mean) / [dict get $steps $name]}]
            set count [expr {$round == 1 ? int(0.85 * $share) : int($share + 0.25)}]
            if {$count < 1} {
                continue
            }
            for {set pad 0} {$pad < $count} {incr pad} {
                pad_group $name
            }
            incr pads $count
            dict set padded $name [list $mean $count]
        }
        if {![dict size $padded]} {
            break
        }
        set means [group_arrivals]
        # A step read below half a buffer is taken for noise of the
        # estimate, and the first step stands: with a floor of 0.05 ns, one
        # group that barely moved took three more buffers in the third
        # round and ended 0.7 ns late (group means 1.058 ns apart, clock
        # tree of 86001c3).
        dict for {name record} $padded {
            lassign $record mean count
            set measured [expr {([dict get $means $name] - $mean) / $count}]
            dict set steps $name [expr {$measured >= 0.5 * $first_step ? $measured : $first_step}]
        }
        set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
        utl::info FLW 954 [format "round %d: %d groups delayed, group means now %.3f ns apart" \
            $round [dict size $padded] $spread]
    }

    # A group that ends more than half a buffer past the target loses
    # buffers again. Without this, three port-register groups ended 0.15 to
    # 0.45 ns late and set the skew (trial t5 of the clock-tree closure
    # record).
    for {set round 1} {$round <= 2} {incr round} {
        set trimmed 0
        dict for {name mean} $means {
            set step [dict get $steps $name]
            set excess [expr {int(($mean - $target) / $step + 0.5)}]
            for {set pad 0} {$pad < $excess} {incr pad} {
                set driver [[[[ord::get_db_block] findNet $name] getFirstOutput] getInst]
                if {![string match clock_pad* [$driver getName]]} {
                    break
                }
                unpad_group $name
                incr pads -1
                incr trimmed
            }
        }
        if {!$trimmed} {
            break
        }
        set means [group_arrivals]
        utl::info FLW 959 [format "%d clock buffers taken out again, group means now %.3f ns apart" $trimmed \
            [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]]
    }

    # Whole buffers are rounded down, which leaves a group up to three
    # quarters of a buffer delay early. The last buffer of each delayed
    # group is then tried as a slower cell, and the cell nearest the target
    # is kept.
    set last_pads [dict create]
    dict for {name mean} $means {
        set driver [[[[ord::get_db_block] findNet $name] getFirstOutput] getInst]
        if {[string match clock_pad* [$driver getName]]} {
            dict set last_pads $name $driver
        }
    }
    set choices [dict create sky130_fd_sc_hd__clkbuf_4 $means]
    foreach cell {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
            sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s15_1} {
        dict for {name pad} $last_pads {
            $pad swapMaster [[ord::get_db] findMaster $cell]
        }
        dict set choices $cell [group_arrivals]
    }
    dict for {name pad} $last_pads {
        set best_cell ""
        set best_miss inf
        dict for {cell trial} $choices {
            set miss [expr {abs($target - [dict get $trial $name])}]
            if {$miss < $best_miss} {
                set best_miss $miss
                set best_cell $cell
            }
        }
        $pad swapMaster [[ord::get_db] findMaster $best_cell]
    }
    set means [group_arrivals]
    set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
    utl::info FLW 955 [format "%d clock buffers added, group means %.3f ns apart" $pads $spread]
}

# DIODES BESIDE THEIR BUFFERS
# The tree builder moves the tap buffers towards their sinks, up to 2.3 mm
# in run F's placement, so each stage's diode is brought back beside the
# input that it protects before the last legalization.
proc seat_trunk_diodes {} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $::diode_master || ![regexp {^(.*)_diode$} [$inst getName] -> buffer_name]} {
            continue
        }
        lassign [[$block findInst $buffer_name] getLocation] x y
        $inst setLocation [expr {$x - [$::diode_master getWidth]}] $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    utl::info FLW 969 "$moved trunk diodes placed beside their buffers"
}

# TRUNK INVERTERS
# At the slow corner a clkinv_16 stage of 600 um takes about 0.4 ns, where
# the clkbuf_16 stages of 720 um in run F took about 0.6 ns. The trunk is
# placed as buffers all the same, because the flow clones every clock inverter beside its loads
# before the tree builder runs (repair_clock_inverters). Here, once the
# tree is built, each trunk stage becomes an inverter, and so does each tap
# behind an odd number of stages, so every sink sees an even number.
proc invert_stage {name} {
    set block [ord::get_db_block]
    set buffer [$block findInst $name]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm X] getNet]
    set location [$buffer getLocation]
    odb::dbInst_destroy $buffer
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16] $name]
    [$inverter findITerm A] connect $input_net
    [$inverter findITerm Y] connect $output_net
    $inverter setLocation {*}$location
    $inverter setPlacementStatus PLACED
}

proc invert_clock_trunk {} {
    foreach name $::trunk_stage_names {
        invert_stage $name
    }
    set taps 0
    dict for {name stages} $::tap_stages {
        if {$stages % 2} {
            invert_stage $name
            incr taps
        }
        [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
    }
    utl::info FLW 957 "[llength $::trunk_stage_names] trunk stages and $taps taps made inverters"
}

proc finish_clock_trunk {} {
    move_stray_sinks
    invert_clock_trunk
    seat_trunk_diodes
    hang_sram_clocks
    balance_clock_groups
}
