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

# REGIONS
# The west region ends at the macro array, and the strip is split where the
# coarse engine's macros begin.
set array_west [$core xMax]
set coarse_west [$core xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set x [[$inst getBBox] xMin]
    set array_west [expr {min($array_west, $x)}]
    if {[string match u_coarse/* [$inst getName]]} {
        set coarse_west [expr {min($coarse_west, $x)}]
    }
}
set region_names {west strip_west strip_east}

# PORT REGISTERS
# Registers whose D pin a data input reaches, or whose output reaches an
# output, through logic only. Their clock arrivals must lie within 300 ps
# of their mean, and on the shared register taps they did not: on the
# tree of the run of 02:13 UTC on 2026-12-25 (2ca7968), those at the west
# edge and in the frame controller arrived up to 0.64 ns after their mean
# at the slow corner.
# Those on the ungated clock get taps and trees of their own, which the
# group balancing then aligns with the rest. The test inputs and the core
# reset are left out, since they reach no D pin in the functional mode;
# the APB reset reaches the D pin of its synchronizer on clk.
set held_inputs {scan_en test_mode rst_n}
# The functional mode holds the test inputs low, which closes the reset
# bypass muxes; without it the APB reset reached 2,647 registers.
source $::env(FLOW_SCRIPTS)/port_registers.tcl
set_case_analysis 0 [get_ports {scan_en test_mode}]
set port_registers [port_registers $held_inputs]
unset_case_analysis [get_ports {scan_en test_mode}]

# The port registers lie in clusters: the stream outputs along the south
# edge, the frame controller's inputs along the north edge, and the scan
# chains' last flops and the APB reset's synchronizer by the test ports at
# the west edge. One tree over the first two left them 0.55 ns apart at
# the slow corner, and with a tap for each half the west ones, fed from
# 900 um away, still arrived 0.32 to 0.38 ns after the mean. Each cluster
# has its own tap, and the balancing aligns them.
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set sink_kinds {registers gates ports_south ports_north ports_west}
set west_band_x [expr {[$core xMin] + 500 * $dbu}]
set sinks [dict create]
set port_sinks 0
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    lassign [centre $inst] x y
    set region [expr {$x < $array_west ? 0 : ($x < $coarse_west ? 1 : 2)}]
    if {[is_clock_gate $inst]} {
        set kind gates
    } elseif {[dict exists $port_registers $inst]} {
        if {$x < $west_band_x} {
            set kind ports_west
        } else {
            set kind [expr {$y > $core_middle_y ? "ports_north" : "ports_south"}]
        }
        incr port_sinks
    } else {
        set kind registers
    }
    dict lappend sinks [list $region $kind] [list $iterm $x $y]
}
utl::info FLW 956 "[dict size $port_registers] port registers, $port_sinks of them on the ungated clock and their own taps"

# TAPS
# Each region's tap stands at the centroid of its sinks.
set taps {}
foreach region [lsort -unique [lmap key [dict keys $sinks] {lindex $key 0}]] {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach kind $sink_kinds {
        if {![dict exists $sinks [list $region $kind]]} {
            continue
        }
        foreach member [dict get $sinks [list $region $kind]] {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
            incr count
        }
    }
    lappend taps $region [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# TRUNK
# The trunk runs east from the pin at the pin's height and ends midway
# between the outermost taps, so that the branches to them are equally long.
set stage_length [expr {900 * $dbu}] ;# one clkbuf_16 stage, about 0.2 pF of met3
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_x [expr {[$core xMin] + 5 * $dbu}]
set tap_xs [lmap {region tap} $taps {lindex $tap 0}]
set split_x [expr {([tcl::mathfunc::min {*}$tap_xs] + [tcl::mathfunc::max {*}$tap_xs]) / 2}]
set trunk_stages [expr {max(1, int(ceil(double($split_x - $root_x) / $stage_length)))}]

set trunk_nets {}
set ::trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set ::diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set ::buffer_count 0

# ANTENNA DIODES
# A stage of 900 um of met3 broke the side-area rule at the next buffer's
# input after detailed routing (ratio 1,320 against 400 on clock_trunk_0_net
# and clock_trunk_2_net, run F). The antenna rounds after routing then
# routed parts of the trunk again and opened two of its nets. Each stage's
# input gets a diode beside it here, which raises the limit to about 2,770,
# so the trunk is routed once, with its rule, and no later antenna repair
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

set net [place_stage clock_trunk_0 $root_x $trunk_y $root_net]
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
    lappend trunk_nets $net
    set x [expr {$root_x + ($split_x - $root_x) * $stage / double($trunk_stages)}]
    set net [place_stage clock_trunk_$stage $x $trunk_y $net]
}
set split_net $net
lappend trunk_nets $split_net

# BRANCHES
# Every branch has the same number of stages and the same length of wire,
# that of the longest. A shorter branch takes the extra length as steps back
# and forth along x, so that it stays in the strip between the macro rows.
proc branch_stops {from_x from_y to_x to_y length stages} {
    set span_x [expr {$to_x - $from_x}]
    set direction [expr {$span_x >= 0 ? 1 : -1}]
    set extra [expr {$length - abs($span_x) - abs($to_y - $from_y)}]
    set forward [expr {($stages + 1) / 2}]
    if {$extra > 0.05 * $length} {
        set ahead [expr {(2.0 * abs($span_x) + $extra) / (2 * $forward)}]
        set back [expr {$extra / (2.0 * ($stages - $forward))}]
    }
    set stops {}
    set x $from_x
    for {set stage 1} {$stage <= $stages} {incr stage} {
        if {$extra <= 0.05 * $length} {
            set x [expr {$from_x + $span_x * $stage / double($stages)}]
        } elseif {$stage % 2} {
            set x [expr {$x + $direction * $ahead}]
        } else {
            set x [expr {$x - $direction * $back}]
        }
        lappend stops [list $x [expr {$from_y + ($to_y - $from_y) * $stage / double($stages)}]]
    }
    return $stops
}

set branch_length 0
foreach {region tap} $taps {
    lassign $tap x y
    set branch_length [expr {max($branch_length, abs($x - $split_x) + abs($y - $trunk_y))}]
}
set branch_stages [expr {max(2, int(ceil(double($branch_length) / $stage_length)))}]

set tree_nets {}
foreach {region tap} $taps {
    set name [lindex $region_names $region]
    set net $split_net
    set wire 0
    lassign [list $split_x $trunk_y] last_x last_y
    set stage 0
    foreach stop [branch_stops $split_x $trunk_y {*}$tap $branch_length $branch_stages] {
        lassign $stop x y
        set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
        lassign $stop last_x last_y
        set net [place_stage clock_branch_${name}_[incr stage] $x $y $net]
        lappend trunk_nets $net
    }
    utl::info FLW 951 [format "branch %s: %d stages, %.0f um to the tap at (%.0f, %.0f) um" \
        $name $branch_stages [expr {$wire / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}]]

    # Registers, clock gates and port registers get a tap each, so that
    # the register taps can later be delayed to meet the gated branches.
    foreach kind $sink_kinds {
        if {![dict exists $sinks [list $region $kind]]} {
            continue
        }
        set tap_net [place_stage clock_tap_${name}_$kind $x $y $net]
        foreach member [dict get $sinks [list $region $kind]] {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $tap_net
        }
        lappend tree_nets $tap_net
    }
}
utl::info FLW 952 [format "clock trunk: %d stages to the split at x = %.0f um, %d buffers in all" \
    $trunk_stages [expr {$split_x / $dbu}] $::buffer_count]

# ROUTING RULE
# Only met3 and met4, where the trunk runs, are doubled. The lower layers
# keep their own width and spacing for pin access.
create_ndr -name clock_trunk -width {li1 *1 met1 *1 met2 *1 met3 *2 met4 *2 met5 *1} \
    -spacing {li1 *1 met1 *1 met2 *1 met3 *2 met4 *2 met5 *1}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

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
set ::env(CTS_ARGS) [list -sink_clustering_enable -clk_nets [join $::clock_tree_roots]]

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

proc group_arrivals {} {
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
    utl::info FLW 957 "$moved trunk diodes placed beside their buffers"
}

proc finish_clock_trunk {} {
    seat_trunk_diodes
    hang_sram_clocks
    balance_clock_groups
}
