set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# PIN ORDER
# North and south pins run west to east, west pins north to south. Controls
# come before the data bits of each bus.
set north [concat s_pix_tvalid s_pix_tready s_pix_tlast [bits s_pix_tuser 2] [bits s_pix_tdata 32]]

set south [concat \
    m_pix_tvalid m_pix_tready m_pix_tlast [bits m_pix_tuser 2] [bits m_pix_tdata 32] \
    m_band_tvalid m_band_tready m_band_tlast [bits m_band_tdest 3] m_band_tuser [bits m_band_tdata 64] \
    s_band_tvalid s_band_tready s_band_tlast [bits s_band_tdest 3] s_band_tuser [bits s_band_credit 5] \
    [bits s_band_tdata 64]]

set west [concat \
    [bits paddr 12] psel penable pwrite [bits pstrb 4] [bits pprot 3] [bits pwdata 32] \
    pready pslverr [bits prdata 32] \
    presetn pclk clk rst_n \
    test_mode scan_en [bits scan_in 8] [bits scan_out 8]]

set listed [llength [concat $north $south $west]]
if {$listed != [llength [$block getBTerms]]} {
    utl::error FLW 911 "the pin order lists $listed pins, the block has [llength [$block getBTerms]]"
}

# PLACES
# Both stream edges are centred over the macro-free west region, whose east
# end is the first macro column (five macros, four 60 um channels and the
# 40 um east gap). The clock pin sits at the middle of the west edge, level
# with the middle of the strip.
set sram_width [expr {[[[ord::get_db] findMaster $::env(SRAM)] getWidth] / double($dbu)}]
set west_region [expr {[$die xMax] / double($dbu) - 40.0 - 5 * $sram_width - 4 * 60.0}]
set stream_centre [expr {$west_region / 2.0}]
set met2_pitch 0.46
set met3_pitch 0.68
set north_step [expr {10 * $met2_pitch}]
set west_step [expr {7 * $met3_pitch}]

set order [open $::env(RESULTS_DIR)/pin_order.txt w]

set x [expr {$stream_centre - $north_step * ([llength $north] - 1) / 2.0}]
set x [expr {round(($x - 0.23) / $met2_pitch) * $met2_pitch + 0.23}]
foreach pin $north {
    place_pin -pin_name $pin -layer met2 -location [list $x $die_top] -force_to_die_boundary -placed_status
    puts $order [format "north met2 %.2f %s" $x $pin]
    set x [expr {$x + $north_step}]
}

set x [expr {$stream_centre - $north_step * ([llength $south] - 1) / 2.0}]
set x [expr {round(($x - 0.23) / $met2_pitch) * $met2_pitch + 0.23}]
foreach pin $south {
    place_pin -pin_name $pin -layer met2 -location [list $x 0] -force_to_die_boundary -placed_status
    puts $order [format "south met2 %.2f %s" $x $pin]
    set x [expr {$x + $north_step}]
}

set clock_index [lsearch -exact $west clk]
set y [expr {$die_top / 2.0 + $clock_index * $west_step}]
set y [expr {round(($y - 0.34) / $met3_pitch) * $met3_pitch + 0.34}]
foreach pin $west {
    place_pin -pin_name $pin -layer met3 -location [list 0 $y] -force_to_die_boundary -placed_status
    puts $order [format "west met3 %.2f %s" $y $pin]
    set y [expr {$y - $west_step}]
}

close $order

# The placement stage no longer sees this script and would run its own pin
# placer over placed pins, so every pin is made firm.
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
