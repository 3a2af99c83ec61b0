source $::env(FLOW_SCRIPTS)/relays.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The coarse engine's region (flow/coarse_region.tcl) holds only global
# placement. It is taken off here, before the repairs and legalization.
if {[info exists ::env(COARSE_REGION_DENSITY)] && $::env(COARSE_REGION_DENSITY) ne ""} {
    set region [$block findRegion coarse_region]
    if {$region eq "NULL"} {
        utl::error FLW 1003 "the coarse region of flow/coarse_region.tcl is missing after global placement"
    }
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Walks back from a clock pin through clock gates and buffers to the port.
proc clock_source {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# SCAN CHAINS
# Seven chains on clk and one on pclk. Each clk chain takes one horizontal
# band of the block: it runs east through the upper half of its band and
# back west through the lower half, so it starts and ends in the west region
# beside the test ports. A chain never ends on a synchronizer's first stage,
# because that flop's output may be metastable.
set chains {clk {} pclk {}}
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni {clk pclk}} {
        utl::error FLW 941 "scan flop [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    dict lappend chains $clock [list $inst $x $y]
}

set clk_flops [lsort -integer -index 2 [dict get $chains clk]]
set band_count 7
set ordered {}
for {set band 0} {$band < $band_count} {incr band} {
    set first [expr {$band * [llength $clk_flops] / $band_count}]
    set last [expr {($band + 1) * [llength $clk_flops] / $band_count - 1}]
    set members [lrange $clk_flops $first $last]
    set middle [expr {[llength $members] / 2}]
    set outward [lsort -integer -index 1 [lrange $members $middle end]]
    set inward [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$middle - 1}]]]
    lappend ordered [concat $outward $inward]
}
set pclk_flops [dict get $chains pclk]
set outward [lsort -integer -index 1 [lrange $pclk_flops 0 [expr {[llength $pclk_flops] / 2 - 1}]]]
set inward [lsort -integer -decreasing -index 1 [lrange $pclk_flops [expr {[llength $pclk_flops] / 2}] end]]
lappend ordered [concat $outward $inward]

set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set lengths {}
for {set chain 0} {$chain < [llength $ordered]} {incr chain} {
    set members [lindex $ordered $chain]
    set last_name [[lindex $members end 0] getName]
    if {[regexp {/meta\$} $last_name]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    # scan_in drives the first flop, after the port buffer if there is one
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach iterm [$previous getITerms] {
        if {[string match *__buf_* [[[$iterm getInst] getMaster] getName]]} {
            set previous [output_net [$iterm getInst] X]
        }
    }
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
    }

    # The RTL ties scan_out low. The tie cell is dropped and the port's
    # driver takes the last flop's output instead.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        set port_buffer [$driver getInst]
        set tie_net [[$port_buffer findITerm A] getNet]
        [$port_buffer findITerm A] disconnect
        [$port_buffer findITerm A] connect $previous
    } else {
        set tie_net $port_net
        if {$driver ne ""} {
            $driver disconnect
        }
        set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$port_buffer findITerm A] connect $previous
        [$port_buffer findITerm X] connect $port_net
        set pin_box [lindex [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBoxes] 0]
        $port_buffer setLocation [expr {[$pin_box xMax] + 10 * $dbu}] [$pin_box yMin]
        $port_buffer setPlacementStatus PLACED
    }
    if {$tie_net ne "NULL" && $tie_net ne $port_net} {
        set left [$tie_net getITerms]
        if {[llength $left] == 1} {
            set tie [[lindex $left 0] getInst]
            odb::dbNet_destroy $tie_net
            if {[llength [lmap iterm [$tie getITerms] {expr {[$iterm getNet] eq "NULL" || [$iterm isSpecial] ? [continue] : $iterm}}]] == 0} {
                odb::dbInst_destroy $tie
            }
        }
    }
    lappend lengths [llength $members]
}
utl::info FLW 942 "scan chains stitched, lengths $lengths"

# SRAM INPUT BUFFERS
# The SRAM asks for a 0.04 ns slew on its address and mask pins, which no
# cell meets, so every driven address, mask and select pin gets its own
# buffer beside it. Pins tied to a constant keep their tie cell.
set sram_buffer [$db findMaster sky130_fd_sc_hd__buf_4]
set row [expr {round(2.72 * $dbu)}]
set clearance [expr {round(6.0 * $dbu)}] ;# just past the tap halo
set edge_band [expr {round(5.0 * $dbu)}]
set inserted 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} {
        continue
    }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {![regexp {^(addr|wmask|csb|web)} $pin] || $net eq "NULL"} {
            continue
        }
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match *conb* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} {
            continue
        }
        set suffix [regsub -all {[\[\]]} $pin {_}]
        set buffer [odb::dbInst_create $block $sram_buffer "[$inst getName]/buffer_$suffix"]
        set buffered [odb::dbNet_create $block "[$inst getName]/buffered_$suffix"]
        $iterm disconnect
        $iterm connect $buffered
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y - [$macro yMin] < $edge_band} {
            set y [expr {[$macro yMin] - $clearance - 2 * $row}]
        } elseif {[$macro yMax] - $y < $edge_band} {
            set y [expr {[$macro yMax] + $clearance}]
        } elseif {$x - [$macro xMin] < $edge_band} {
            set x [expr {[$macro xMin] - $clearance - 3 * $row}]
        } else {
            set x [expr {[$macro xMax] + $clearance}]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr inserted
    }
}
utl::info FLW 943 "$inserted SRAM input buffers placed beside their pins"
